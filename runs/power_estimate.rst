Power estimate of the sustained workload and the power virus
============================================================

We estimated the standard-cell power of the whole block on the synthesized
netlists, before any work on the grid, for the two testbench runs that the
specification names in its section "Workloads and power". The virus draws
1.256 times the standard-cell power of the sustained workload, above the 1.20
that the specification asks for. With the solver's clock gated, release 1.1
estimates 1.294, and the estimate now gives clock gate outputs the clock
tree's slew (run record *Clock gating of the idle solver*).

What was run
------------

``make power-estimate`` on 2026-12-25, in the working tree at commit
``d732810``, with the testbench as it stood there (the package and test files
had edits not yet committed). The netlists were the partition's
``build/bsc_chain/synth/bsc_chain.v`` (sha256 ``22e19f8125ba``) and the top's
``build/bsc/synth/bsc.v`` (``ecf9ef10864c``), read together so that the eight
partitions sit inside the top.

The runs ``+test=workload`` and ``+test=virus`` (seed 1, clk at 0.9042 ns)
ran on the RTL under the wrapper ``tests/power/bsc_power_tb.sv``, which
dumps the design from the first accepted transfer of symbol tag 4 for 8,192
clk cycles, one whole symbol at a transfer every cycle, and then ends the
run. In the workload that symbol follows the pilot symbol (tag 2) and the
solver pass over it, and the new ramp is in force from its first transfer,
so the solver is idle. In the virus the pass over symbol 3 runs and a weight
commit is made inside the window. The windows opened at 17,903.268 ns and
25,379.348 ns, and neither run reported a bench error before its window
closed.

``flow/power/activity.py`` matches each register, clock gate output and SRAM
output of the netlists to its RTL bit, through the register names that
synthesis keeps, and writes a SAIF under the netlist's own instance names.
OpenSTA then reads the ASAP7 typical libraries (LVT, SLVT and the SRAM's
view) and the top's constraints, takes the SAIF with ``read_saif -scope
bsc_power_tb/tb/dut`` and reports the power. Every input port and every
matched state pin has an entry, and the combinational nets take their
activity from those by propagation. Inputs without an entry would take 0.1
per clock cycle. No global activity is set, because a global value replaces
the propagation.

Results
-------

Standard-cell power is the report's total less its macro group, so the SRAMs
are left out (mW):

.. list-table::
   :header-rows: 1

   * - run
     - internal
     - switching
     - leakage
     - total
   * - sustained workload (symbol 4)
     - 130.06
     - 75.38
     - 0.44
     - 205.88
   * - power virus (symbol 4)
     - 162.87
     - 95.30
     - 0.41
     - 258.59
   * - virus / sustained
     -
     -
     -
     - 1.256

The report lines behind them (W):

.. code-block:: text

   workload_s4
   Sequential           3.181617e-02 2.244827e-03 1.558042e-04 3.421680e-02  11.2%
   Combinational        9.778011e-02 7.309847e-02 2.817078e-04 1.711603e-01  56.1%
   Clock                4.711555e-04 3.795581e-05 3.911931e-06 5.130232e-04   0.2%
   Macro                9.520023e-02 0.000000e+00 4.124799e-03 9.932502e-02  32.5%
   Total                2.252616e-01 7.538292e-02 4.564810e-03 3.052093e-01 100.0%
   virus_s4
   Sequential           3.603796e-02 3.061782e-03 1.532750e-04 3.925301e-02  11.0%
   Combinational        1.264136e-01 9.219906e-02 2.571995e-04 2.188698e-01  61.1%
   Clock                4.714521e-04 3.870681e-05 3.911848e-06 5.140707e-04   0.1%
   Macro                9.525240e-02 0.000000e+00 4.124799e-03 9.937720e-02  27.8%
   Total                2.581270e-01 9.529990e-02 4.539067e-03 3.579659e-01 100.0%

Most of the difference is in the combinational logic (+47.7 mW), which in the
virus sees full-scale random data in every bin and runs the pilot path and
the solver as well. The registers add 5.0 mW. The clock group
holds only the clock gates, since the netlist has no clock tree.

Both runs matched all 63,153 state pins of the netlists, and the tool
annotated 61,105 of them (96.8%). The other 2,048 are the read-data outputs
of the 32 SRAMs, which the tool takes no activity from, because it starts
no propagation at a macro's clocked output. The logic between the SRAM read
ports and the read registers therefore counts as idle. In the workload the
SRAMs are not read inside the window, while in the virus they are, so the
virus is understated there. In the workload 21,504 state pins hold an
unknown value through the window: the subband sums of the bank that its only
pilot symbol did not write (20,480) and the read data of the SRAMs not read
since reset (1,024). They hold still in the netlist as well and count as
idle.

Each SRAM draws 3.10 mW in its typical view (2.98 mW internal and 0.13 mW
leakage), the same in both runs, which is 99.3 mW for the 32. The IR budget
counts 2.5 mW for each, 80 mW in all.

What is an estimate
-------------------

- The netlists are synthesized, so clocks are ideal, there is no clock tree
  and switching power counts pin loads only, without wires. The clock tree
  draws about the same in both runs, so every milliwatt it adds to both
  lowers the ratio, and 57.7 mW would bring it down to 1.20.
- The SRAM model is typical only, and the SRAM read path is understated in
  the virus as above.
- Activity is propagated through the logic by probability from the
  registers and inputs, so glitches are not counted.
- One window of one seed for each run. The sustained workload is given by its
  steady symbol. Its run has a single pilot symbol, straight after reset with
  a zero ramp, and windows opened at its tags 2 and 3 (8,000 cycles, run once
  with the same rules) drew 127.4 and 129.0 mW, below the steady symbol, so
  they cannot stand for a pilot symbol in steady operation. If the pilot
  symbol and the symbol of its pass drew as much as the virus symbol, the
  mean over fourteen symbols would be 213.4 mW and the ratio 1.21. This bound
  is not checked.
- The runs end at the window's close, so the bench's own verdict is not part
  of them.

Checks of the estimate
----------------------

The estimate stops when fewer than 95% of the state pins are annotated, when
a run never closes its window, when a run's report is missing and when the
ratio is under 1.20. ``make power-estimate-bad`` shows each of them failing:

.. code-block:: text

   power: run workload_s9 ended before its window closed
   state pins annotated 55602 of 63153
   power: the annotated share is under 0.95, so no power is reported
   power: workload_s4_power.log: no power report, so the run is missing
   power: the virus draws 1.000 times the sustained standard-cell power, under 1.20
   power-estimate-bad: the estimate failed on each bad input as expected

The second case is a dump without the unpacked arrays, which leaves 5,503
registers unmatched, and the last one compares the workload's report with
itself. The full estimate takes about seven minutes with the two runs side by
side, almost all of it in the tool's power report.

Gated clocks
------------

The netlists have no clock tree, so each clock gate drives its registers
directly, and the timer gives those clock pins the activity that the SAIF
holds for the gate's output (origin ``propagated``), not the clock's. The
same list and check as in the routed run (``make gated-clocks``) passed on
both runs of the estimate at commit ``bb3cc71``, 1,136 gates and 45,169
pins, so the estimate counts a closed gate's registers as idle and needed no
change. Its figures stood at 205.86 and 259.02 mW, ratio 1.258 (run record
*Gated clocks in the power runs*).
