Gated clocks in the power runs
==============================

The record of the routed power run said that the timer gives every clock pin
its clock's activity, so that the registers behind a closed clock gate would
count as clocked every cycle in both workloads. That would overstate both
figures and understate the ratio of the virus to the sustained workload. We
listed every clock gate with the registers behind it, printed the activity
that each power run holds on every pin below each gate, and compared it with
the gate-level run. The statement was wrong. Below each gate the power run
already takes the simulated activity, and only the tree above the gates
toggles at the clock's rate. Measured again on release 1.0's databases, with
nothing else changed, the virus still draws 1.197 times the sustained
workload's standard-cell power (101.04 against 84.39 mW), and every IR figure
stands as it was.

What was run
------------

``make power-routed gated-clocks`` and ``make gated-clocks-bad`` at commit
``bb3cc71``, on the routed netlists, wires and gate-level SAIFs of the
release 1.0 run (partition netlist ``163f80c3b138``, top ``c53d06879ed3``).
The gate-level bench was rebuilt from the same files and both windows were
simulated again (sustained from the first transfer of symbol 4, virus from
1,024 cycles into it, 4,096 cycles each, seed 1). Both SAIFs and every power
figure came out equal to release 1.0's to the last digit. The estimate on the
synthesized netlists was run again for its list of gated branches.
``make ir-maps combined-ir ir-maps-eco combined-ir-eco`` then redrew the maps
of the frozen and the ECO databases from the new instance powers.

Both power runs now write each clock gate, the clock pins that its output
reaches through the clock buffers below it, and the activity that the run
holds on each of those pins. ``flow/power/gated_clocks.py`` reads the gate's
output toggles from the SAIF of the same run and fails when any pin of the
branch departs from them by more than 0.002 transitions a cycle or 1%, and
when a gate's clock input is not at its clock's rate.

Where the clock gates are
-------------------------

From ``build/power/routed/gated.txt``. Each partition holds 6,534 registers
and the top 7,697. Duty is the share of the window's cycles in which a gate's
output pulses, the mean over the group's gates, per cycle of the gate's own
clock. Power is that of the branch's buffers and registers, per partition
for the partition's rows.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - registers behind them
     - share of the level's registers
     - duty, sustained
     - duty, virus
     - branch power, sustained (mW)
     - branch power, virus (mW)
   * - partition, pilot subband sums
     - 128
     - 5,120
     - 78.4%
     - 0
     - 0.00006
     - 0.018
     - 0.092
   * - partition, ramp shadow banks
     - 6
     - 144
     - 2.2%
     - 0.00012
     - 0
     - 0.001
     - 0.000
   * - partition, layer shadow banks
     - 4
     - 128
     - 2.0%
     - 0
     - 0
     - 0.000
     - 0.000
   * - top, output FIFO entries
     - 13
     - 897
     - 11.7%
     - 0.077
     - 0.077
     - 0.400
     - 0.464
   * - top, output FIFO head
     - 1
     - 73
     - 0.9%
     - 1.000
     - 1.000
     - 0.211
     - 0.228
   * - top, register file pending set
     - 16
     - 512
     - 6.7%
     - 0
     - 0
     - 0.003
     - 0.008
   * - top, register file committed set
     - 1
     - 512
     - 6.7%
     - 0
     - 0
     - 0.002
     - 0.002
   * - top, status crossing
     - 1
     - 39
     - 0.5%
     - 0.019
     - 0.019
     - 0.001
     - 0.001

The subband sum gates stay closed through the sustained window, since
symbol 4 of the workload carries no pilots. In the virus window a quarter of
them open once, at the end of their subband. The shadow banks are written
by the copy that follows each flip, nine cycles into the symbol. That copy
falls inside the sustained window, where it opens the three gates of one
ramp bank once, and before the virus window. The FIFO's head register loads on every transfer while
the FIFO is empty, which is always the case with ``layer_ready`` high, and the
entries open for the rest. The register file's and the status crossing's
gates run on ``reg_clk`` and barely open.

Which activity the timer gives a clock pin
------------------------------------------

Lines of ``build/power/routed/workload_s4_gated.txt``, in transitions per ns
(a ``clk`` cycle is 0.9042 ns, so 2.2119 is two transitions a cycle):

.. code-block:: text

   gate u_chain0/u_pilot.g_sum_bank[0].g_sum_carrier[0].g_sum[0].u_gate.u_icg u_chain0/_06791_ clk 0.9042000000000001 0.000000e+00 0.000 saif 2.211900e+00 clock
   pin u_chain0/u_pilot.g_sum_bank[0].g_sum_carrier[0].g_sum[0].u_gate.u_icg u_chain0/clkbuf_leaf_0__06791_/A buffer 0.000000e+00 0.000 saif
   gate u_out_fifo.g_entry[0].u_gate.u_icg _08805_ clk 0.9042000000000001 1.701420e-01 0.038 saif 2.211900e+00 clock
   pin u_out_fifo.g_entry[0].u_gate.u_icg clkbuf_leaf_0__08805_/A buffer 1.701420e-01 0.038 saif

The clock input of each gate, on the tree from the clock port, takes two
transitions a cycle from its clock (origin ``clock``). The gate's output and
every pin below it take the SAIF's value (origin ``saif``), zero for a closed
gate and 0.154 transitions a cycle for the FIFO entry, which pulses in 7.7%
of the cycles. A probe on one partition showed the same rule for a value set
by hand, which holds below a gate and is ignored above it, and the estimate's
timer follows it too. The tools notes, section "Clock pins in the power
runs", give the probe's lines.

So the clock group of 17.39 mW, equal in both workloads to the last digit,
is the tree above the gates and the gates themselves, which no workload
changes. The gated branches draw under 1.5 mW in either.

Clock power above and below the gates
-------------------------------------

From the check's split of the instance powers (mW, eight partitions added).
The last column is the bad input of ``make gated-clocks-bad``, which sets
every pin below every gate to its clock's rate after the SAIF is read, as a
timer that ignored the gates would.

.. list-table::
   :header-rows: 1

   * - part
     - sustained
     - virus
     - sustained, branches at the clock's rate
   * - partitions, clock tree above the gates
     - 12.762
     - 12.762
     - 12.762
   * - partitions, clock gates
     - 1.212
     - 1.212
     - 14.763
   * - partitions, clock buffers below the gates
     - 0.025
     - 0.028
     - 37.257
   * - partitions, registers behind the gates
     - 0.130
     - 0.714
     - 55.330
   * - partitions, other registers
     - 17.933
     - 19.308
     - 17.933
   * - top, clock tree above the gates
     - 3.231
     - 3.231
     - 3.231
   * - top, clock gates
     - 0.054
     - 0.054
     - 0.265
   * - top, clock buffers below the gates
     - 0.103
     - 0.103
     - 0.858
   * - top, registers behind the gates
     - 0.513
     - 0.599
     - 1.677
   * - top, other registers
     - 8.336
     - 9.793
     - 8.336

On one partition the pilot banks' branch draws 0.018 mW in the sustained
window, against 11.226 mW with its pins at the clock's rate. Their gates'
duty is zero, so what is left is the leakage of the 5,120 registers and 803
buffers. The tree above the gates and the other registers keep their
figures in both runs. The clock gates themselves rise in the bad input only
because their outputs then drive the branch's wires every cycle.

Measured again
--------------

Standard-cell power in mW at the typical corner, by group and level. Release
1.0 is the run of commit ``83fd425`` (run record *Release run from a clean
checkout*, section Release 1.0), this run is at ``bb3cc71`` on the same
databases, and the last columns are the bad input above for both windows.

.. list-table::
   :header-rows: 1

   * - level, group
     - sustained, release 1.0
     - sustained, this run
     - virus, release 1.0
     - virus, this run
     - sustained, at clock rate
     - virus, at clock rate
   * - block, sequential
     - 26.91
     - 26.91
     - 30.41
     - 30.41
     - 83.28
     - 85.82
   * - block, combinational
     - 40.09
     - 40.09
     - 53.23
     - 53.23
     - 40.09
     - 53.23
   * - block, clock
     - 17.39
     - 17.39
     - 17.39
     - 17.39
     - 69.13
     - 69.13
   * - block, all
     - 84.39
     - 84.39
     - 101.04
     - 101.04
     - 192.50
     - 208.19
   * - one partition, all
     - 8.51
     - 8.51
     - 9.81
     - 9.81
     - 21.76
     - 22.94
   * - top's own cells, all
     - 16.27
     - 16.27
     - 22.60
     - 22.60
     - 18.40
     - 24.69
   * - virus / sustained
     - 1.197
     -
     - 1.197
     -
     - 1.082
     -

The ratio stays 1.197, under the specification's 1.20, and
``make power-routed`` fails as before. Had the timer counted the closed
gates at the clock's rate, both figures would have been about twice as high
and the ratio 1.082, so the run was never understating it for that reason.
The difference between the workloads lies in the data path
(combinational +13.14 mW, registers +3.50 mW), while the clock tree and the
gates draw 17.26 mW in both.

The estimate
------------

The estimate on the synthesized netlists has no clock tree, so each gate
drives its registers directly. Its run holds every register behind a gate at
the value that ``flow/power/activity.py`` derives for the gate's output from
the RTL dump (origin ``propagated``), and ``make gated-clocks`` passes on it
as well (1,136 gates, 45,169 pins). It needs no change, and its figures stand
at 205.86 and 259.02 mW, ratio 1.258.

IR maps
-------

The maps were redrawn from the new instance powers and gave every drop of
release 1.0 again (run record *Release run from a clean checkout*, section
Release 1.0). The maps now carry the power that they were drawn with,
summed from the instance list, since the tool's own line rounds it to three
digits. Beside them is the sign-off's power figure, on which its own IR run
rests (mW, with the SRAMs at 2.5 mW each in the maps and in the sign-off):

.. list-table::
   :header-rows: 1

   * - level
     - map, sustained
     - map, virus
     - sign-off, virus
   * - partition (busiest copy in the map)
     - 18.63
     - 19.98
     - 17.32
   * - top with its eight partitions
     - 164.39
     - 181.04
     - 156.62 (frozen), 156.63 (ECO)

Each drop from a map rests on the map's power, and each sign-off drop on the
sign-off's. The combined drop takes the larger of the two at each level,
which is the map's at both levels of both databases. On the ECO databases
the virus gives 1.924% (VDD) and 1.821% (VSS) at 1.25 times its power, and
the sustained workload 1.595% and 1.526%, as in release 1.0.

Checks of the run
-----------------

.. code-block:: text

   gated clocks: PASS, every pin of 1136 gated branches (51801 pins) holds its gate's simulated activity in workload_s4, virus_s4
   gated clocks: PASS, every pin of 1136 gated branches (45169 pins) holds its gate's simulated activity in workload_s4, virus_s4

``make gated-clocks-bad`` shows the check failing on the run with every
gated branch at its clock's rate and on a list cut short:

.. code-block:: text

   FAIL workload_s4: u_chain0/_06791_: 2.0000 transitions a cycle in the power run against 0.0000 at its gate in the simulation, the clock's own activity
   gated clocks: FAIL, 105714 pins of gated branches do not hold their gate's simulated activity
   gated clocks: workload_s4_gated.txt: no end line, so the list is cut off
   gated-clocks-bad: the check failed on each bad input as expected

The routed run's count of annotated pins now also counts pins whose activity
is set by hand, so that the bad input gets as far as the check.

Open and unchecked
------------------

- The ratio of 1.197 stays under 1.20, with its row in ``signoff/pending``.
  The stimulus and the windows are the specification's and were not
  changed.
- That a value set by hand is ignored on the ungated tree was seen in a probe
  on one partition, not in a run that ``make`` repeats.
- The duty comes from toggle counts over the window, so a gate that opens
  for a few cycles shows as a small mean. The run has one seed.
