Power of the routed block for the sustained workload and the power virus
=========================================================================

We simulated the routed netlists of both levels at gate level over a window
of each workload and read the activity of every cell pin into the power run.
Over the windows of half a symbol in the next section, the virus draws 1.197
times the standard-cell power of the sustained workload (101.04 against
84.39 mW), just under the 1.20 that the specification asks for in its section
"Workloads and power", so ``make power-routed`` fails. A partition draws
9.81 mW of standard-cell power in the virus window, against 7.28 mW in the
sign-off's own figure, which averages the whole virus run. Measured again
with every gated clock branch held to its gate's simulated activity, the
figures stand (run record *Gated clocks in the power runs*). Release 1.1 put
clock gates on the idle solver and measured 76.18 and 101.07 mW, ratio 1.327
(run record *Clock gating of the idle solver*). The sections from
"The first run" on record the first run, whose windows were the first 2,048
cycles of symbol 4 and gave 1.322.

The first version of this run annotated only the registers from the RTL dump
and let the timer propagate activity through the logic. That gave about one
toggle per net and cycle and put 35 mW into each partition in the virus, so
the IR maps drawn from it overstated every drop.

Windows of half a symbol
------------------------

Each window now opens a set number of clk cycles after the first accepted
transfer of symbol tag 4 (``+window_offset`` in the wrapper) and lasts 4,096
cycles, half a symbol:

.. list-table::
   :header-rows: 1

   * - run
     - cycles of symbol 4
     - start
     - what the window holds
   * - workload
     - 0 to 4,096
     - 17,903.268 ns
     - bins 0 to 2,047 of each carrier, of which 464 are guard bins
   * - virus
     - 1,024 to 5,120
     - 26,305.044 ns
     - the layer arm write and 4,096 of the residual's 5,247 cycles

Where the virus spends its symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We traced the solver, the command path and the first partition's banks in an
RTL run of ``+test=virus`` (seed 1). Symbols 2, 3 and 4 run alike. In clk
cycles after the first transfer of symbol 4:

.. list-table::
   :header-rows: 1

   * - cycles
     - event
   * - 2
     - flip to the layer weights committed in symbol 3 and to the ramps of
       the pass over symbol 2, copied into the shadow banks at cycle 9
   * - 2 to 962
     - solver pass over symbol 3 begins with the sum reads, the angles and
       the fit of chain 0
   * - 115 to 925
     - the 16 shadow weight writes, one every 54 cycles
   * - 962 to 6,208
     - residual, 4,096 snapshot word reads with the sum reads of chains 1
       to 7 slipped in between
   * - 1,535
     - layer arm write, the commit of symbol 4
   * - 6,250 to 6,276
     - ramp shadow and arm writes, end of the pass
   * - 6,276 to 8,192
     - solver idle
   * - 8,194
     - flip to the weights armed at 1,535 (cycle 2 of symbol 5)

The first version of this record put the virus's commit about 7,900 cycles
into the symbol.
That is when the testbench, which polls over the register bus, saw the
result of the pass over symbol 3. So the first window (0 to 2,048) did hold a
commit, but only the first 1,086 cycles of the residual. The residual alone
takes 5,247 cycles, so no window of 4,096 cycles can hold all of it.

Why these windows
~~~~~~~~~~~~~~~~~

We compared windows with the estimate's own steps: one RTL dump of the virus
from 4,096 cycles into symbol 3 to 512 cycles into symbol 5 and one of the
workload over symbol 4, each cut to the window, read onto the synthesized
netlists of the partition (``22e19f8125ba``) and the top (``891d6226550f``)
at the typical corner. The
timer propagates the register activity through the logic here, so only the
differences between rows mean anything.

.. list-table::
   :header-rows: 1

   * - window
     - virus (mW)
     - workload (mW)
   * - symbol 4, 0 to 2,048 (first run)
     - 258.4
     - 166.8
   * - symbol 4, 0 to 4,096
     - 260.5
     - 206.1
   * - symbol 4, 1,024 to 5,120
     - 262.7
     -
   * - symbol 4, 2,048 to 6,144
     - 262.5
     - 246.8
   * - symbol 4, 4,096 to 8,192
     - 257.6
     -
   * - symbol 3 from 6,144 to symbol 4 at 2,048
     - 211.4
     -
   * - symbol 3, 1,024 to 5,120
     - 254.3
     -
   * - whole symbol 4
     - 259.0
     - 205.9

In the virus every bin of every chain carries full-scale data in every cycle
of symbols 1 to 4, so windows differ only in what the solver and the command
path are doing. The window from 1,024 draws the most of the windows of
4,096 cycles we tried, because the residual runs through every one of its
cycles, with both CORDIC lanes and the energy sums busy. Windows that take in
the angles or the idle tail draw less, and so does the same window in
symbol 3, which runs with other random weights. The window across the boundary from symbol 3 draws
far less again. It spends 1,916 cycles with the solver idle, and its
registers toggle 3% less than in the window from 4,096, but we did not trace
why the estimate puts a 20% drop on that. Symbol 5 carries only 96 transfers
before the input stops, so a window that runs on into it loses the data path.
A commit is 17 bus writes, a flip and a copy, too little to show in these
figures.
The window from 1,024 holds the arm write, which is the commit itself, but
not the shadow writes before it nor the flip at the next boundary.

The sustained workload's window was changed as well. Its first 2,048 cycles
carry bins 0 to 1,023 of each carrier in turn, so 45% of them carry guard
bins with zero data, against 23% over the symbol (928 of 4,096). The
estimate puts that quarter 19% under the whole symbol, while the first half
matches it to 0.1%. The specification describes the sustained workload by its
real occupancy, and symbol 4 of the workload has no pass and no commit, so
the first half represents it.

Run and results
~~~~~~~~~~~~~~~

``make power-routed`` in the working tree at commit ``90d47f0``, with the
window changes not yet committed, under ``nice -n 10`` while the machine also
ran a whole sign-off. The gate-level bench was rebuilt for the new wrapper in
under three minutes, and the two windows were run one after the other, the
workload in 10 minutes and the virus in 15, since its window closes 5,120
cycles into symbol 4. Each power run took under a minute. An earlier run of
the same windows at ``95eba11``, on a wrapper that differed only in a range
check of the plusargs, gave the same summary to the last digit. To tell the
window from the layout, we also ran the first run's two windows of 2,048
cycles by hand on the same netlists, with the same bench and power script.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - first windows, current netlists
     - half-symbol windows
   * - netlists, partition and top
     - ``ae4b1deae90a``, ``640af2e15694``
     - ``163f80c3b138``, ``c53d06879ed3``
     - ``163f80c3b138``, ``c53d06879ed3``
   * - pins annotated
     - 98.28%
     - 98.16%
     - 98.16%
   * - toggles per signal and cycle, workload and virus
     - 0.074, 0.110
     - 0.076, 0.112
     - 0.089, 0.115
   * - workload, whole block (mW)
     - 75.61
     - 75.47
     - 84.39
   * - virus, whole block (mW)
     - 99.95
     - 98.97
     - 101.04
   * - virus, one partition (mW)
     - 9.71
     - 9.74
     - 9.81
   * - virus / workload
     - 1.322
     - 1.311
     - 1.197

The standard-cell power of the whole block in mW, from
``build/power/routed/summary.txt``:

.. list-table::
   :header-rows: 1

   * - run
     - sequential
     - combinational
     - clock
     - all
     - of which switching
   * - workload
     - 26.91
     - 40.09
     - 17.39
     - 84.39
     - 38.21
   * - virus
     - 30.41
     - 53.23
     - 17.39
     - 101.04
     - 47.79
   * - virus / workload
     - 1.130
     - 1.328
     - 1.000
     - 1.197
     - 1.251

The partitions draw 8.35 to 8.63 mW each in the workload and 9.59 to
9.98 mW in the virus, and the top's own cells 16.27 and 22.60 mW. The 32
SRAMs draw 99.33 and 99.39 mW in their typical view, outside every figure
above.

.. code-block:: text

   workload_s4: window of 4096 cycles from 17903.268 ns, cycles 0 to 4096 after the first transfer of symbol tag 4, bench errors before its end 0, simulator exit 0
   virus_s4: window of 4096 cycles from 26305.044 ns, cycles 1024 to 5120 after the first transfer of symbol tag 4, bench errors before its end 0, simulator exit 0
   ratio virus_s4/workload_s4 1.197 (at least 1.20)
   power: the virus draws 1.197 times the sustained standard-cell power, under 1.20

``make power-routed`` therefore fails. The sustained workload's share of
guard bins carries the change, not the layout, since the first windows still
give 1.311 on the current netlists. The virus's window moved its own figure
by 2% (98.97 to 101.04 mW), in line with the estimate, and no other window
we tried draws more in the estimate, so another placement would not lift the
ratio over 1.20.

Open after this run:

- The ratio of 1.197 is under the specification's 1.20.
- The IR maps (``make ir-maps``) take the instance powers of these runs and
  have not been redrawn from them.
- The claim that the virus's window is its worst rests on the RTL estimate.
  At gate level only the two pairs in the table above were run.
- There is one seed. The virus's power also depends on the random weights
  in force in the symbol, which the testbench draws anew for every commit.

The first run
-------------

``make power-routed`` in the working tree at commit ``2d65372``, with the
power scripts not yet committed. The netlists and wires were the
partition's ``build/bsc_chain/final.v`` (sha256 ``ae4b1deae90a``) and
``final.spef``, and the top's ``build/bsc/final.v`` (``640af2e15694``) and
``final.spef``, which the top's layout had rewritten at 09:30 that day.

Gate-level run
~~~~~~~~~~~~~~

The testbench runs as in the estimate (``+test=workload`` and
``+test=virus``, seed 1, clk at 0.9042 ns) under the wrapper
``tests/power/bsc_power_tb.sv``, with the two routed netlists in place of the
RTL of ``bsc`` and ``bsc_chain``. ``flow/power/gate_bench.py`` builds the file
list: the kit's cell models as ``flow/sim_netlist.py`` prepares them for the
scan and reset runs, the testbench's SRAM model, the netlists, the RTL
package and the testbench. The testbench's own clock gate and AND models are
left out, since the kit's cells of the same names take their place.

The simulator compiles the whole block once (about three minutes) and runs
it without cell delays, in two states, with every register at a random value
until the reset clears it. It writes a SAIF of every signal, cell pins
included, from the first accepted transfer of symbol tag 4.
``flow/power/gate_activity.py`` cuts that SAIF to the window, because the
simulator gives the duration and the time at 0 from time zero while it counts
toggles and the time at 1 from the dump's start. The raw file is then
deleted.

We shortened each window to its first 2,048 clk cycles, a quarter of symbol
4. Tracing all 3.8 million signals slows the run to about seven cycles a
second, so the whole symbol would take about 20 minutes a run on top of the
way to it. The windows opened at 17,903.268 ns (workload) and 25,379.348 ns
(virus), as in the estimate.

Power run
~~~~~~~~~

``flow/power/routed.tcl`` reads the ASAP7 typical libraries, both netlists,
the top's constraints with every clock propagated, the top's SPEF and the
partition's SPEF once per copy, and then the SAIF with ``read_saif -scope
bsc_power_tb/tb/dut``. It counts the pins of every leaf cell whose activity
comes from the SAIF and stops under 95%. Each cell's power goes into a list
with its group (sequential, combinational, clock), which the summary adds up
per level and checks against the report's own groups to within 0.1%.

.. list-table::
   :header-rows: 1

   * - run
     - pins annotated
     - share
     - toggles per signal and cycle
     - bench errors in the run
   * - workload
     - 1,024,441 of 1,042,343
     - 98.28%
     - 0.074
     - 0
   * - virus
     - 1,024,441 of 1,042,343
     - 98.28%
     - 0.110
     - 0

The pins left out are clock pins above the clock gates, see below.

Results of the first run
------------------------

Standard-cell power in mW at the typical corner (``build/power/routed/summary.txt``).
A partition is the mean of the eight copies:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - sequential
     - combinational
     - clock
     - all
     - of which switching
   * - workload
     - top's own cells
     - 8.59
     - 3.58
     - 3.41
     - 15.57
     - 4.95
   * - workload
     - one partition
     - 2.12
     - 3.68
     - 1.70
     - 7.50
     - 3.52
   * - workload
     - whole block
     - 25.56
     - 33.05
     - 17.00
     - 75.61
     - 33.12
   * - virus
     - top's own cells
     - 9.93
     - 8.95
     - 3.41
     - 22.29
     - 8.93
   * - virus
     - one partition
     - 2.49
     - 5.52
     - 1.70
     - 9.71
     - 4.76
   * - virus
     - whole block
     - 29.86
     - 53.08
     - 17.01
     - 99.95
     - 46.99
   * - virus / workload
     - whole block
     - 1.168
     - 1.606
     - 1.000
     - 1.322
     - 1.419

The partitions draw 7.35 to 7.61 mW each in the workload and 9.52 to 9.91 mW
in the virus, so the eight copies stay within 4% of each other. The virus
adds its power almost all in the combinational logic of the partitions and
of the top, where the full-scale random data and the solver pass switch the
multipliers. The clock trees draw the same 17.0 mW in both runs. That is
the tree above the clock gates and the gates themselves, which toggle at the
clock's rate in any workload, while every branch below a gate takes its
simulated activity (run record *Gated clocks in the power runs*). Leakage is
0.7 mW.
The 32 SRAMs draw 99.3 mW in their typical view and are left out of every
figure above.

The report lines of the whole block (W):

.. code-block:: text

   workload_s4
   Sequential           2.330256e-02 2.071487e-03 1.872402e-04 2.556129e-02  14.6%
   Combinational        1.267828e-02 1.993522e-02 4.345163e-04 3.304802e-02  18.9%
   Clock                5.788121e-03 1.111312e-02 1.031741e-04 1.700441e-02   9.7%
   Macro                9.520017e-02 4.577574e-07 4.124800e-03 9.932543e-02  56.8%
   Total                1.369691e-01 3.312028e-02 4.849731e-03 1.749391e-01 100.0%
   virus_s4
   Sequential           2.595067e-02 3.716860e-03 1.887239e-04 2.985626e-02  15.0%
   Combinational        2.053989e-02 3.216289e-02 3.786934e-04 5.308147e-02  26.6%
   Clock                5.790382e-03 1.111514e-02 1.031700e-04 1.700869e-02   8.5%
   Macro                9.523051e-02 2.640471e-05 4.124800e-03 9.938172e-02  49.9%
   Total                1.475115e-01 4.702129e-02 4.795388e-03 1.993281e-01 100.0%

Against the first version of this run, on the same windows of one symbol each:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - registers annotated, logic propagated
     - every pin annotated
   * - partition, virus, switching
     - 16.1
     - 4.76
   * - partition, virus, combinational
     - 28.3
     - 5.52
   * - partition, virus, all standard cells
     - 35.2
     - 9.71
   * - whole block, virus
     - 312.89
     - 99.95
   * - whole block, workload
     - 251.01
     - 75.61
   * - virus / workload
     - 1.247
     - 1.322

Comparison with the sign-off
----------------------------

The sign-off's power check on the same partition layout (``build/bsc_chain/final.def``,
sha256 ``0114c39f7983``), in ``build/signoff/chain_probe2/report.json``,
gives the partition's standard cells 7.28 mW in the virus:

.. list-table::
   :header-rows: 1

   * - partition, virus (mW)
     - this run
     - sign-off
   * - sequential
     - 2.49
     - 2.16
   * - combinational
     - 5.52
     - 3.43
   * - clock
     - 1.70
     - 1.69
   * - all standard cells
     - 9.71
     - 7.28
   * - of which switching
     - 4.76
     - 3.35

The clock trees agree, and the rest of the gap is in the data logic. The
sign-off averages the whole virus run of 40,202 ns, which includes the reset,
the first symbols and the pilot with the datapath partly idle, while our
window holds only full traffic in symbol 4, so our figure is the higher one
and is the right one for the IR maps. Our workload figure of 7.50 mW per
partition is close to the sign-off's virus average.

What is an estimate or unchecked
--------------------------------

- Each window of the first run is the first 2,048 cycles of symbol 4, a
  quarter of the symbol, cut for run time. In the virus it holds a layer
  commit but only the first 1,086 cycles of the residual, and in the
  workload it holds twice the symbol's share of guard bins. The windows of
  half a symbol above replace it.
- There is one seed per workload, and the run is two-state from a random
  start, so no net is unknown in the window (0 of 3,777,371 signals).
- Zero delay, so glitches are left out, as they are in the sign-off's figure.
- 17,902 pins (1.7%) are clock pins on the tree above the clock gates:
  buffer inputs and the clock pins of the gates and of the registers that no
  gate stops. The SAIF covers them, but the timer takes their activity from
  the clock, which gives the same two transitions a cycle, so they count as
  unannotated here. Every other cell pin, those below the gates included,
  takes its activity from the SAIF.
- 350 drivers have no parasitics in the SPEF read, and their nets count with
  pin loads only.
- The SRAMs use the kit's typical view, and the whole run is at the typical
  corner.
- The testbench changed twice while this record was written. The workload
  run was repeated on the testbench of commit ``1084ee3`` and gave the same
  report to the last digit. The virus run is on the testbench of
  ``2d65372``, and a later edit of ``tb/bsc_tb.sv`` in the working tree
  makes the next ``make power-routed`` rebuild and repeat both runs.
- The first attempt stopped at 974,224 of 1,042,343 pins (93.5%), because
  the top's layout rewrote ``build/bsc/final.v`` during the simulation. The
  stage now sums its netlists and testbench files and rebuilds when their
  content changes.

Checks of the run
-----------------

The run stops when fewer than 95% of the pins are annotated, when a run is
missing, when a window opens at another offset than its run asks for and
when the ratio is under 1.20. ``make power-routed-bad`` shows each of them
failing, here after the run of half-symbol windows:

.. code-block:: text

   power: workload_s4_power.log: no power report, so the run is missing
   power: the virus draws 1.000 times the sustained standard-cell power, under 1.20
   activity: build/power/gate/workload_s4_sim.log: the window opens 0 cycles into symbol tag 4, expected 1
   pins annotated 0 of 989833
   power: the annotated share is under 0.95, so no power is reported
   pins annotated 135035 of 989833
   power: the annotated share is under 0.95, so no power is reported
   power-routed-bad: the routed power run failed on each bad input as expected

The third case asks for an offset that the workload's log does not give, as
a bench built before the offset existed would ignore it and open the window
at the transfer. The fourth reads the workload's SAIF one level too high in
the testbench, so no cell pin gets its activity. The fifth reads a copy of
it without the eight partitions, so only the top's own cells are annotated.
