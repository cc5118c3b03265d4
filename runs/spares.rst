Spare cells and the revision byte
=================================

Release 1.1 had no spare cell at either level, and the ID register's
revision byte was a constant folded into the register file's read logic, so
any fix after the base layers would have needed new base-layer masks, and a
metal revision would have read back as the base one (review rows P3 and
P4). Release 1.2 places groups of spare cells on a grid over both levels
and takes ID[7:0] from tie-cell pairs, then lays out both levels again. The
design and the rules are in section Spare cells and metal ECOs of the
specification. This record gives the layout figures, what went wrong on the
way, and what each fix gained.

The figures come from the release 1.2 run of ``0ff0a3d`` (run record
*Release run from a clean checkout*, section Release 1.2), unless a line
names a working run. The figures before the change come from the release 1.1
run of ``dbb6709``.

The spares in the layout
------------------------

``make spare-report`` on the final and ECO databases of both levels:

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - spare area
     - largest distance to a group
   * - partition
     - 38 (30 over the datapath, 8 between the SRAM columns)
     - 608
     - 77.0 um2, 1.7% of 4,478 um2 of cells
     - 19.2 um (plan 20 um), at the west edge of the strip between the
       SRAMs
   * - top
     - 56 (26 over the solver and the register file, 4 of them on
       ``reg_clk``)
     - 896
     - 113.5 um2, 1.9% of 5,868 um2 of cells
     - 24.3 um (plan 25 um), on the spine's south edge at x = 540 um

Every spare is where the placement stage put it, in its own cell, with each
input on its group's tie cell and no load on any gate output, on all four
databases, and the top's revision ties give 0x01 side by side at x = 247 to
253 um, beside the register file's read path. Both reach figures sit within
1 um of the plan, because the plan is half a pitch in each direction and the
rows run to the edges of the grid's cells. The partition's starting
utilization stays 53.0%, and with the spares it is 55.2% placed and 56.2%
routed (release 1.1: 54.4% and 56.2%; the new tree and repair left fewer
buffers than the spares added).

Both checks were seen to fail: ``make spare-report-bad`` on a small layout
with a spare missing, moved and resized, a floating input, a loaded output,
a tie net that reaches logic, a corner too far from a group and two bad
revision bits (9 failures found, exit 1), and ``make base-compare-bad`` on
the partition's GDS with one cell moved (12 of the 13 base layers differ)
and on a layer map without the gate layer.

What went wrong on the way
--------------------------

The first sign-off of the partition stopped in its crossings check: the
synthesis of the final netlist could not add the cell ``spare_g00_tie_low``
because a net of the same name already stood in the netlist. The tie nets
are now ``spare_gNN_tied_low``. The partition's bench did not build either,
because the register file now instantiates ``bsc_revision`` and its tie
cells, which the partition's design files do not use; its bench file list
names the module and two small models of the tie cells. The locked
testbench's own file list predates the module, so the power and mutant runs
take their RTL from the module tree instead.

The scan restitch after the clock tree removes every repeater left without
a load on the old links, and it took the spare inverters and buffers with
them. It now leaves dont-touch cells alone.

Spare flops that stayed on the clock while the tree was built each got a
short branch of their own, since each stands alone on its grid point:

.. list-table::
   :header-rows: 1

   * - register spread of clk at SS
     - release 1.1
     - spares as sinks
     - release 1.2
   * - partition, own registers
     - 16.2 ps
     - 20.4 ps
     - 17.5 ps
   * - top, own registers
     - 20.0 ps
     - 27.3 ps
     - 22.8 ps
   * - flat, both levels
     - 20.9 ps
     - 35.1 ps, FAIL
     - 24.9 ps

In the partition the spare flops now leave the clock before the tree is
built and join the nearest free-running leaf net of their clock after it.
At the top that leaf was over 100 um away at the spine's ends, and a spare
flop there came 70 ps late, so the top's spare flops stay sinks of its tree.
Spare flops hold no function, so their arrival stays out of the spread
bound and out of the top's balance targets, and the flat report lists them
apart (490.8 to 516.0 ps at SS in the working run, within the same 30 ps).

The flat spread still came out at 34.4 ps after that, because the tree
reached ``u_chain2``'s clock pin 27 ps before the balance target, and the
smallest buffer that keeps the slew aim took up only 14.5 ps. The top's
clock balance now puts a second buffer in front of such a pin, sized like
the first; the copies' mean latencies then lie within 7 ps of each other.

The open outputs of the spare gates are drivers without a net, which the
timer lists as unannotated: 2.1% of the flat design's drivers, over the
reports' 1% bound, with none of them driving a load. The flat timing and
layout reports now bound the unannotated drivers that have loads, and
``make flat-timing-bad`` also runs with a partition SPEF that lost one net
in twenty.

The partition's IR hot-spot ECO
-------------------------------

On the first partition with spares, the worst VDD drop sat at the end of a
rail beside the east SRAM, under the buffer that drives the SRAM's clock
pin. Every place for an M5 strap there cut a clock gate's output net, which
ran on M4 right over the rail, so the ECO took only 1.1% off VDD. The
grid's VDD strap through the SRAM's halo stood 0.25 um past the rail's end.
The ECO now carries such a rail on M2 to a strap of its net in the halo,
up to 1 um away, and joins it with the grid's via stack.

Straps that ran beside a clock net above the leaves made a branch's groups
1.4 ps later, and the ECO's bound on the register spread failed. Refusing
every such place left five VDD hot spots without a strap on the final
partition (VDD 18.7% lower). A strap may now run beside one such net, not
two. A move of 0.43 um shifted its group by 0.58 ps once routed, against an
estimate of 0.01 ps, so leaf buffers now move at most five sites. The bound
on the spread's growth was 0.2 ps, set when the flat spread stood 0.2 ps
under its bound; it is 1 ps now that it stands 5.1 ps under it.

.. list-table::
   :header-rows: 1

   * - partition ECO, estimate at the sign-off's instance powers
     - VDD
     - VSS
     - spread of clk at SS
   * - first layout with spares, before the changes
     - 2.21 -> 2.19 mV, 1.1% lower
     - 3.24 -> 1.75 mV, 46.0% lower
     - 20.41 -> 20.67 ps
   * - release 1.2
     - 2.07 -> 1.52 mV, 26.6% lower
     - 2.15 -> 1.39 mV, 35.6% lower
     - 19.16 -> 19.52 ps

Every slack stays within 0.1 ps of the frozen one, and each moved group
within 0.3 ps. Signed off, the ECO of the release run takes VDD from 0.218%
to 0.162% (25.6% lower) and VSS from 0.257% to 0.144% (43.8% lower). A
working run with straps beside one clock net at most had reached only 17.4%
on VDD at sign-off, because its worst spot after the ECO, ``clkbuf_leaf_1_clk``,
had no strap, so two nets are now allowed; the estimate had shown 26.6% for
both, since its worst spot lay elsewhere.

The top's ECO needed no change. It takes VDD from 1.399% to 1.075% (23.2%
lower) and VSS from 1.299% to 1.036% (20.3% lower), the narrowest margin of
the four, as in release 1.1.

Power
-----

.. list-table::
   :header-rows: 1

   * - routed power, standard cells (mW)
     - sustained
     - virus
     - ratio
   * - release 1.1
     - 76.18
     - 101.07
     - 1.327
   * - release 1.2
     - 79.85
     - 104.79
     - 1.312
   * - of which the 5,760 spare cells
     - 1.00
     - 1.00
     -
   * - change in clock power
     - +2.54
     - +2.47
     -

Both workloads draw about 3.7 mW more. The spare flops' clock pins take
1.0 mW, the same in both, since their D is tied. The clock trees take 2.5 mW
more: the partition's tree was built anew with its spare flops on the
leaves, and the top's reaches 112 spare flops at 56 places along the spine.
The rest is logic, 0.3 mW. The same absolute rise in both workloads brings
the ratio from 1.327 to 1.312, still over 1.20. The estimate on the
synthesized netlists, which hold no spares, is 1.293 (1.294). The spares
leak 6.8 uW of the block's 0.65 mW of leakage in the routed run (TT), 0.72
uW in each partition and 1.07 uW at the top in the sign-off's own run.

Open points
-----------

- Both reach figures lie within 1 um of the plan (19.2 against 20 um, 24.3
  against 25 um), so a grid that moves by a site could fail the check.
- The top's spare flops are sinks of its tree, not of its leaves. The spare
  flops of both levels arrive between 494.8 and 520.1 ps at SS in the ECO
  databases, against 493.9 to 518.4 ps for the registers, so a fix that
  uses one is timed anew.
- The restitch after the clock tree orders every chain anew, spare flops
  included, so a spare flop's scan neighbours are those of the routed
  database, listed in the final netlist, not those of placement.
- The frozen top's IR map at virus power reads 2.03% on VDD, over the
  top's 2.0% share; the frozen sign-off gives 1.399%, the ECO's map 1.52%.
- The locked testbench's file list does not name ``bsc_revision``; the
  sign-off configurations and our own runs take the RTL from the design
  description and the module tree.
