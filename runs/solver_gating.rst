Clock gating of the idle solver
===============================

Release 1.0.1 left one target open: the virus drew 1.197 times the sustained
workload's standard-cell power (101.04 against 84.39 mW) in the routed power
run, under the specification's 1.20. The solver had no clock gate, so its
registers were clocked in every cycle, although no pass runs in the
sustained window. We measured what that costs, put six clock gates on the
solver, laid the top out again with the partition unchanged, and measured
again. The sustained workload fell to 76.18 mW, the virus stayed at 101.07
mW, and the ratio is now 1.327.

The figures of the layout, power and IR drop come from the release 1.1 run,
``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``dbb6709`` (run record *Release run from a clean checkout*), whose
databases, power and unit tables equal those of the working build. The
figures before the change come from the release 1.0.1 run of ``bd4d79c``.
The mutant runs ran in the working build at the commits that added them
(``87b0bc9``, ``566f356`` and ``6f765ad``).

What the idle solver cost
-------------------------

``make unit-power UNIT_POWER_BUILD=<release 1.0.1 build>`` splits the
instance powers of release 1.0.1's routed power run by unit. The netlists
keep no hierarchy for logic, so a logic cell counts to a unit when
everything its outputs reach is that unit's registers, and a clock buffer
counts when every leaf below it is the unit's. The bound of what gating the
solver can save is its ungated registers, its own logic and its own clock
buffers.

.. list-table::
   :header-rows: 1

   * - solver, release 1.0.1 (mW)
     - sustained
     - virus
   * - 4,222 registers of the top's 7,697, none behind a gate
     - 5.984
     - 7.166
   * - logic, 15,224 cells
     - 0.067
     - 3.016
   * - 32 clock buffers that serve only the solver
     - 0.843
     - 0.843
   * - bound
     - 6.893
     - 11.025
   * - share of the top's standard-cell power
     - 42.4% of 16.270
     - 48.8% of 22.595
   * - not in the bound: 86 clock buffers shared with other units
     - 1.855
     - 1.855

In the sustained window the solver's logic draws almost nothing, so nearly
all of its 6.9 mW is clock power into idle registers. The partition stays
as it is in this release. Its own ungated registers in the sustained window
are the bound of a next step:

.. list-table::
   :header-rows: 1

   * - partition unit
     - ungated registers
     - mW per partition (mean, range of eight)
   * - ``u_rotator``
     - 338
     - 0.818 (0.801 to 0.829)
   * - ``u_layer``
     - 248
     - 0.555 (0.552 to 0.557)
   * - ``u_pilot``
     - 263
     - 0.397
   * - ``u_port``
     - 183
     - 0.274
   * - ``u_input``
     - 106
     - 0.192
   * - partition's own
     - 4
     - 0.006
   * - all
     - 1,142
     - 2.242 (2.225 to 2.253), 17.9 mW for eight

Most of these are pipeline stages that load in every cycle of a data
symbol, so gating them would save little in a saturated workload.

The change
----------

The solver's lanes, fit, residual, sequencer and its ramps with the status
each get a ``bsc_clock_gate`` (section Clock gating of the specification).
All six take ``clock_open``, which is high in the cycle that starts a pass,
through the pass from SETUP to CLOSE, and for 48 more cycles from a 6-bit
``drain_q``. The drain lets an aborted pass's divider and lanes run down and
returns ``pass_done`` and ``overrun`` to 0 as they did on a free clock. Only
the pass state and ``drain_q`` (10 registers) keep the free clock; 4,218
registers are gated. ``scan_en`` is each gate's test enable.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
   * - ``u_ramp_gate`` (pending and committed ramps, counts, pulses)
     - 1,170
   * - ``u_fit_gate``
     - 850
   * - ``u_lane0_gate``
     - 783
   * - ``u_lane1_gate``
     - 693
   * - ``u_residual_gate``
     - 532
   * - ``u_sequencer_gate``
     - 190

Function
--------

The locked testbench passed in all its runs (16 of 16 items) and line and
branch coverage passed, in the sign-off
command's own bench and coverage checks of the release run. Its equivalence
check passed on the synthesized top (6 items) and its RTL check on the
routed netlist (7 items); as before, 145 of 23,877 compare points in the
solver rest on 20,000 random cycles and not on a proof (152 of 23,859 in
release 1.0.1). The sign-off command's mutant check passed. It draws its
mutants anew from the changed design, and its survivors lie in the
multiplier, lane 1's normalization and the partition's copy timer and pilot
index, none in the new logic.

Mutants of the new enable logic
-------------------------------

``make mutants-gates`` builds fourteen mutants of ``clock_open``, the drain
counter and each gate's enable, and runs each through the twelve bench runs
(2 min 24 s at four runs at a time). The run fails when an outcome differs
from the expected one in the table, and ``make mutants-gates-bad`` shows it
does.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
     - reason, or check that sees it
   * - ``no_start``: start dropped from ``clock_open``
     - killed, 5 runs
     - the start's settings and clear are lost
   * - ``no_busy``: busy dropped
     - killed, 5 runs
     - SETUP's edge is lost
   * - ``no_drain``: drain dropped
     - killed, 6 runs
     - ``pass_done`` and ``overrun`` stay high
   * - ``drain_at_start``: drain loaded at the start only
     - killed, 6 runs
     - as ``no_drain``
   * - ``sequencer_busy``: its gate on busy alone
     - killed, 5 runs
     - as ``no_start``
   * - ``ramp_busy``: its gate on busy alone
     - killed, 6 runs
     - as ``no_drain``
   * - ``open``: enable tied high
     - survives
     - function unchanged; ``make gated-clocks-open``, below
   * - ``drain_stuck``: the drain never counts down
     - survives
     - gates open after the first pass; ``make gated-clocks-open``
   * - ``scan_lane0``: lane 0's test enable tied low
     - survives
     - the bench never shifts; ``make scan-sim-mutant``, below
   * - ``lane0_busy``, ``lane1_busy``, ``residual_busy``: gate on busy
     - survive (misses)
     - the unit is empty at a pass's end and an abort clears it on an edge
       the gate passes, so no sequence at the pins tells it apart
   * - ``fit_busy``: gate on busy
     - survives (miss)
     - the fit is idle at the start edge, and a division cut off by an
       abort ends within the next pass's first 32 cycles
   * - ``drain_one``: 1 drain cycle
     - survives (miss)
     - as ``fit_busy``; no bench run aborts a pass during a division

Five survivors (``lane0_busy``, ``lane1_busy``, ``residual_busy``,
``fit_busy``, ``drain_one``) are misses that neither the locked bench nor an
own check can see. That they cannot change function rests on reading the
RTL, not on a proof.

The two mutants that hold the gates open are caught by ``make gated-clocks``,
which now also fails where a solver gate pulses in the sustained window.
``make gated-clocks-open`` synthesizes each one, runs the power estimate's
sustained window on it and runs the check:

.. code-block:: text

   drain_stuck:
   FAIL workload_s4: u_solver.u_fit_gate.u_icg: its output pulses in 1.00016 of the cycles, where the unit is idle for the whole window
   gated clocks: FAIL, 0 pins of gated branches do not hold their gate's simulated activity, 6 gates open in a window where the unit is idle
   open:
   gated clocks: workload_s4: no clock gate matches u_solver.*

The other five gates give the same line for ``drain_stuck``. With the
enable tied high, synthesis removes the six gates, so the check stops
because the gates it must hold shut are missing. The ratio alone would not
be enough here: the estimate's sustained figure rises by 6.91 mW for
``drain_stuck`` and 5.77 mW for ``open``, which leaves its ratio near 1.25,
above the bar. Both runs took 6 min 31 s side by side.

``make scan-sim-mutant`` lays out the top of ``scan_lane0`` (2 min) and
runs the scan shift simulation of its final netlist, which fails on the two
chains through lane 0:

.. code-block:: text

   FAIL scan shift chain 33: scan_out is x at cycle 3201, expected 1
   FAIL scan shift chain 32: scan_out is x at cycle 3202, expected 0
   scan shift: 35 chains, longest 3202 flops, 3522 cycles, 63315 bits compared, 158 mismatches, 322 unknown

The top laid out again
----------------------

The partition was not touched. Its files in the release 1.1 build equal
release 1.0.1's:

.. list-table::
   :header-rows: 1

   * - partition file
     - SHA-256 (first 12)
   * - synthesized netlist
     - ``22e19f8125ba``
   * - routed netlist
     - ``163f80c3b138``
   * - DEF, frozen
     - ``8d44f68cc3a7``
   * - DEF, ECO
     - ``b825b275e583``
   * - GDS, frozen
     - ``d9581ee0f95b``
   * - GDS, ECO
     - ``2df3693cb491``

The top went through every stage again with the outline, pins and grid
unchanged. Synthesis gave 28,310 cells, 7,703 of them registers. The stages
ran as before and needed no change of script or setting:

.. list-table::
   :header-rows: 1

   * - stage (slow corner, ps)
     - release 1.0.1 setup WNS / TNS
     - release 1.1 setup WNS / TNS
     - release 1.1 hold WNS
   * - placement
     - -16.5 / -53.0
     - -13.4 / -37.0
     - -8.0
   * - clock tree
     - -70.1 / -73.5
     - -67.4 / -841.0
     - 17.7
   * - repaired after global routing
     - -11.9 / -11.9
     - 5.0 / 0.0
     - 6.2
   * - final
     - 9.4 / 0.0
     - 11.3 / 0.0
     - 26.6 (8.4 at FF)

Global routing ended 21 tracks over the adjusted capacity on 21 gcell edges
(20 in release 1.0.1), and 16 after the repair's rerouting, all on edges
with free tracks. Detailed routing ended with no violation. The
clock tree stage had more failing endpoints than before (TNS -841 against
-73.5 ps). Its worst paths were the same ones, ``rst_n`` and ``scan_mode``
to ``fft_ready`` and ``layer_valid`` (-65 to -67 ps), which repair after
global routing fixes as in every earlier run. The worst setup paths of the
final database are inside the solver's multiplier and CORDIC lanes (11.3
ps), as before.

.. figure:: ../doc/pictures/bsc_top_final.png
   :alt: routed top of release 1.1, the spine along the north edge above the eight partitions

   The routed top of release 1.1 (750.464 x 204.660 um), drawn by ``make
   picture-top``: the spine with the solver along the north edge, the eight
   partitions below it.

The gates' enables meet setup at SS with 162 ps to spare, on the path from
the symbol boundary's tag compare in the input stage.

The IR hot-spot ECO was applied to the new routed top by its own script,
and its frozen table was taken anew from the new top's sign-off power:

.. code-block:: text

   VDD  before      8.94   1.277     3.14    414.18  199.26  clkbuf_leaf_28__08813_
   VDD  after       6.08   0.868     1.99    328.59  204.12  load_slew7208
   VDD  goal               1.218           scaled after 1.035%, estimate 32.0% lower
   VSS  before      8.65   1.236     2.68     46.92   84.67  u_chain0
   VSS  after       6.48   0.926     1.84     46.92   84.67  u_chain0
   VSS  goal               1.057           scaled after 0.990%, estimate 25.1% lower

Power
-----

``make power-routed`` on the new top and the same partition netlists, with
the same windows (sustained from the first transfer of symbol 4, virus from
1,024 cycles into it, 4,096 cycles each), seed 1 and the locked testbench.
Standard cells, mW:

.. list-table::
   :header-rows: 1

   * - level and group
     - sustained 1.0.1
     - sustained 1.1
     - virus 1.0.1
     - virus 1.1
   * - top, registers
     - 8.85
     - 2.90
     - 10.39
     - 10.33
   * - top, logic
     - 4.03
     - 3.80
     - 8.81
     - 8.54
   * - top, clock
     - 3.39
     - 1.35
     - 3.39
     - 3.76
   * - top, all
     - 16.27
     - 8.06
     - 22.60
     - 22.63
   * - eight partitions
     - 68.12
     - 68.12
     - 78.44
     - 78.44
   * - block
     - 84.39
     - 76.18
     - 101.04
     - 101.07
   * - ratio virus / sustained (at least 1.20)
     - 1.197
     -
     - 1.327
     -

The sustained workload saved 8.21 mW. That is more than the bound of 6.89
mW, because the bound left out the 86 clock buffers that the solver shared
with other units. Those buffers now drive six gates instead of 4,222
registers, and the top's tree above the gates fell from 3.23 to 1.19 mW.
Of the solver, 0.11 mW is left in the sustained window (its logic and the
five buffers that still serve it alone).

The virus moved by +0.03 mW. Its window holds a pass throughout, so the six
gates are open in every cycle (duty 1.0003) and every solver register still
sees every edge. The registers moved by -0.06 mW and the logic by -0.27 mW,
because the solver was synthesized and placed again. The clock rose by 0.37
mW: the tree above the gates fell by 2.05 mW, but the solver's branches
below its gates draw 2.33 mW and the six gates 0.09 mW, since each branch is
now a tree of its own.

``make gated-clocks`` passed with the new gates in its table:

.. code-block:: text

   level  gates registers  share   workload_s4 duty      mW      virus_s4 duty      mW  unit
   top        1       850  11.0%   0.00000  0.00000   0.003   1.00034  1.00034   1.720  u_solver.u_fit_gate
   top        1       783  10.2%   0.00000  0.00000   0.003   1.00034  1.00034   2.104  u_solver.u_lane0_gate
   top        1       693   9.0%   0.00000  0.00000   0.002   1.00034  1.00034   1.874  u_solver.u_lane1_gate
   top        1      1170  15.2%   0.00000  0.00000   0.004   1.00034  1.00034   2.188  u_solver.u_ramp_gate
   top        1       532   6.9%   0.00000  0.00000   0.002   1.00034  1.00034   1.151  u_solver.u_residual_gate
   top        1       190   2.5%   0.00000  0.00000   0.001   1.00034  1.00034   0.375  u_solver.u_sequencer_gate
   gated clocks: PASS, every pin of 1142 gated branches (56195 pins) holds its gate's simulated activity in workload_s4, virus_s4, gates of u_solver.* shut for the whole of workload_s4

The estimate
------------

``make power-estimate`` on the synthesized netlists (8,192-cycle windows,
TT): 205.86 and 259.02 mW with SRAMs before, ratio 1.258; 200.10 and 258.88
mW after, ratio 1.294. The first run after the change failed the gated-clock
check: the estimate held five of the solver's gated branches at 42 to 84% of
their simulated toggle rate in the virus window. The timer limits a net's
activity by its transition time, and before the clock tree a solver gate
drives 532 to 1,170 registers with a slew of 0.9 to 1.8 ns. The estimate
now gives each gate's output the tree's 60 ps slew target before it reads
the SAIF, and the check passes. That run's virus figure was 256.89 mW
(ratio 1.284). The earlier gates drive at most 73 registers each, so release
1.0.1's estimate did not meet this.

IR drop
-------

``make ir-maps combined-ir ir-maps-eco combined-ir-eco`` redrew the maps of
both workloads from the routed power run's instance powers, on the frozen
and on the ECO databases. The maps rest on the routed run's power (virus
20.00 mW for the busiest partition and 181.07 mW at the top, sustained 18.62
and 156.18 mW). The sign-off's drops rest on its own run (17.32 and 153.39 mW). The combined
drop adds the partition's and the top's worst drops on each rail at 1.25
times each workload's power, from the maps, which read higher than the
sign-off's:

.. list-table::
   :header-rows: 1

   * - combined drop at 1.25 times power (%)
     - 1.0.1 frozen
     - 1.1 frozen
     - 1.0.1 ECO
     - 1.1 ECO
   * - virus, VDD
     - 2.789
     - 2.840
     - 1.924
     - 1.935
   * - virus, VSS
     - 2.692
     - 2.637
     - 1.821
     - 1.767
   * - sustained, VDD
     - 2.203
     - 1.585
     - 1.595
     - 1.184
   * - sustained, VSS
     - 2.155
     - 2.039
     - 1.526
     - 1.367

Every rail holds the 3% limit. The top's map at virus power puts its worst
drop at a buffer of lane 0's gated branch on the spine's north edge (1.96%
VDD frozen, 1.33% after the ECO, against a 2.0% share). The sustained workload's top drop fell the most (VDD map 1.45% to
0.96% frozen), because the solver's registers no longer draw clock power
there. The partition's frozen VSS map stays at 0.44%, over its 0.4% share,
reported and not failed, as before; the ECO brings it to 0.20%.

The sign-off's own drops of the top fell from 1.522% and 1.321% to 1.369%
and 1.269% on the frozen database, and the ECO takes them to 1.051% and
1.012%, 23.2% and 20.3% lower, so ``make ir-eco-goals`` passes on both
rails (run record *Release run from a clean checkout*, section Release
1.1).

Not checked
-----------

- The five surviving mutants above that no check can see.
- Duty rests on one window and one seed per workload, as before.
- The clock tree stage's larger TNS was read from its worst paths only; the
  endpoints between -67 ps and 0 were not listed one by one.
