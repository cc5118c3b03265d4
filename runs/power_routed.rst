Power of the routed block for the sustained workload and the power virus
=========================================================================

We simulated the routed netlists of both levels at gate level over the two
power windows and read the activity of every cell pin into the power run. The
virus draws 1.322 times the standard-cell power of the sustained workload,
above the 1.20 that the specification asks for in its section
"Workloads and power". A partition draws 9.71 mW of standard-cell
power in the virus window, against 7.28 mW in the sign-off's own figure,
which averages the whole virus run.

The first version of this run annotated only the registers from the RTL dump
and let the timer propagate activity through the logic. That gave about one
toggle per net and cycle and put 35 mW into each partition in the virus, so
the IR maps drawn from it overstated every drop.

What was run
------------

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

The pins left out are the clock pins of registers and clock gates, see below.

Results
-------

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
multipliers. The clock trees draw the same 17.0 mW in both runs, because the
timer takes each clock pin's activity from its clock. Leakage is 0.7 mW.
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

- Each window is the first 2,048 cycles of symbol 4, a quarter of the
  symbol, cut for run time. The virus's weight commit, about 7,900 cycles
  into the symbol, falls outside it.
- There is one seed per workload, and the run is two-state from a random
  start, so no net is unknown in the window (0 of 3,777,371 signals).
- Zero delay, so glitches are left out, as they are in the sign-off's figure.
- 17,902 pins (1.7%) are the clock pins of registers and clock gates. The
  SAIF covers them, but the timer takes their activity from the clock, so
  they count as unannotated here. Every other cell pin takes its activity from
  the SAIF.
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
missing and when the ratio is under 1.20. ``make power-routed-bad`` shows
each of them failing:

.. code-block:: text

   power: workload_s4_power.log: no power report, so the run is missing
   power: the virus draws 1.000 times the sustained standard-cell power, under 1.20
   pins annotated 0 of 1042343
   power: the annotated share is under 0.95, so no power is reported
   pins annotated 140233 of 1042343
   power: the annotated share is under 0.95, so no power is reported
   power-routed-bad: the routed power run failed on each bad input as expected

The third case reads the workload's SAIF one level too high in the
testbench, so no cell pin gets its activity. The fourth reads a copy of it
without the eight partitions, so only the top's own cells are annotated.
