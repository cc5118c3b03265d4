Closure at the locked outline
=============================

The locked limits now carry the outline as goals on ``die_area_um2``: 13,600
to 14,450 um2 for the partition and at most 161,000 um2 for the top. This
record covers the four changes that came with it: the partition's outline,
hold repair at its cause, the top's clock tree and its spread, and the
closure of both levels again. The flow runs below were made in the working
checkout between commits 5fc0f59 and 49eb597, one stage after the other at 8
threads (partition) and 4 threads (top). The layouts are deterministic at a
fixed thread count, so the release run from a clean checkout of e4c2684
rebuilt the same databases (*Release run from a clean checkout*, the run
from 49eb597). The
figures below are those of the final layouts unless a column says otherwise.

Partition outline
-----------------

The first full pass sized the core from the synthesized netlist, whose flops
are plain DFFHQN cells. The scan swap at the floorplan stage puts in the
larger SDFH cells, and the layout report measured 56.9% at the floorplan
stage. ``flow/floorplan.py`` now counts every flop but the synchronizer
stages at its scan twin's size and builds the die as the 1:2 rectangle:

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - locked outline
   * - cells as placement starts, um2
     - (not counted)
     - 4,059
   * - die, um
     - 81.970 x 159.840
     - 83.808 x 167.616
   * - die area, um2 (goal 13,600 to 14,450)
     - 13,102
     - 14,047
   * - die height over width
     - 1.950
     - 2.000
   * - floorplan-stage utilization (layout report)
     - 56.9%
     - 53.0%
   * - final utilization, cells and SRAMs over the core
     - 62.3%
     - 56.3%
   * - top die, um (goal at most 161,000 um2)
     - 735.8 x 196.8 (144,822 um2)
     - 750.464 x 204.660 (153,590 um2)

``make check-chain`` now reads the floorplan DEF as well and fails outside
52.5 to 53.5% and off the 1:2 aspect. The bad floorplan case shows both::

    FAIL outline: die height over width is 1.0000, not 2
    FAIL start: floorplan-stage utilization 0.4533 lies outside 0.525 to 0.535

The same check also runs on the final layout (``make check-chain-final``), so
the chains stitched after the tree are checked there too.

Hold repair
-----------

The first pass put 3,736 hold cells into the partition, 3,122 of them
straight in front of a scan input. A scan link of that layout, at FF on the
final SPEF, read::

    clkbuf_leaf_32_clk/Y (BUFx4)   79.9   launch branch
    u_icg/GCLK                     90.6
    clkbuf_leaf_3__06918_/Y       105.9
    ...value[31]/CLK              106.8
    ...value[31]/QN               139.4
    hold3367/Y (BUFx4)            157.4
    ...value[33]/SI               157.4   data arrival
    clkbuf_leaf_20_clk/Y (BUFx12)  94.3   capture branch
    u_icg/GCLK                    112.7
    ...value[33]/CLK              130.5
    clock uncertainty               8.0
    clock reconvergence pessimism  -4.3
    library hold time               4.7
    slack (MET)                    18.5

The two neighbours of the chain hung on different branches from the second
level of the tree down, so about 100 ps of clock path was unshared. The 5%
OCV on it and 24 ps of skew took the link to about +0.5 ps without the
buffer, under the flow's 5 ps hold margin. Stitched by place alone, nearly
every link was like this. ``flow/chain/scan_restitch.tcl`` now stitches the
chains again after the clock tree, in a walk of the tree that visits each
branch's nearest child first, so neighbours share their leaf buffer. Both
levels use it. The kit's delay cells (HB1 to HB4) are freed for hold repair
alone, so one cell can stand for a string of buffers.

The first version of the new stitching broke the partition's logic. Walking
back from ``scan_out`` to the last flop, it passed repeaters that also drove
logic (a ``load_slew`` buffer with seven loads behind ``scan_out[2]``, an
inverter of the datapath behind ``scan_out[3]``) and moved their inputs to
the new last flop. The release run from a clean checkout of 1e0a335 showed
it::

    FAIL  equiv  registers: 427 of 6534 registers' next states differ from the synthesised netlist
    FAIL  gatesim  13 of 24 items passed

The walk now stops at the first net that has other loads, and only the scan
path's own load leaves it. The partition's netlist is then proved equal to
the RTL (``make equiv-chain``), the top passes sign-off's equiv check, and
the scan shift, which now runs on the final netlists, passes at both levels.
The top's tree came out differently once the stitching changed, so the
figures of the top below are those of the layout after the fix.

At the top a second cause showed. The global routes priced the spine's clock
trunks 130 to 170 ps late and its two main branches 54 ps apart, where the
routed tree had them 15 ps apart, and hold repair on those estimates put 825
buffers on paths that then missed setup. One routed combiner path carried
three HB2 cells (123 ps) with 9 ps of setup left. The top's explicit hold
repair after global routing now runs on the placement's estimates, as after
the tree. The setup repair on the global routes still inserts hold buffers
of its own (270 at the top in the final layout). Where a routed path still
misses setup behind hold cells, the ECO stage makes them faster as far as
hold allows, and then sizes the path's logic: the FFT valid input into the
output FIFO's credit count carried three buffers and an HB3 cell on its
input stem for the first stage's hold, and went from -21.3 ps to a positive
slack (the top's worst setup path is now +9.4 ps, elsewhere).

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - locked outline, final
   * - ``bsc_chain`` hold cells, area
     - 3,736, 292.7 um2
     - 414, 29.1 um2
   * - ``bsc`` hold cells, area
     - 3,531, 286.1 um2
     - 854, 65.7 um2
   * - cells in front of a scan input (partition / top)
     - 3,122 / 1,183
     - 50 / 18
   * - partition flow, setup at SS / hold at FF
     - +30.4 / +5.2 ps
     - +32.9 / +8.5 ps
   * - top flow, setup at SS / hold at FF
     - +11.4 / +5.9 ps
     - +9.4 / +8.1 ps

The partition's remaining hold cells sit at the SRAMs' inputs (170, the
fakeram's 50 ps of hold), on functional paths into flops (82) and on scan
links between leaf groups (50). At the top, 382 of the 854 end at flop data
pins, mostly the FFT inputs' first stage, whose budget starts at a minimum
input delay of 0. By stage the top took 376 cells after the tree, 270 after
global routing and 207 in the ECO stage, where the router pads endpoints
that meet hold by less than its coupling allowance.

Top clock tree
--------------

The layout report had the top's clk registers from 342.6 to 550.4 ps at SS.
The eight early "registers" were the partition clock pins u_chain0/clk to
u_chain7/clk: ``all_registers -clock_pins`` lists them because the
partition's timing view models its clk pin as a register clock pin, and the
report counted them once as registers and once as partition pins. They are
reached early on purpose, by the partition's own tree (about 207 ps at SS).
The report now keeps them apart, and flat timing measures every register of
the block. On the first pass's layout that gave 15.9 ps for the spine's own
registers and 25.6 ps flat.

At the new outline the tree, balanced to 10.2 ps on estimated wires, comes
out of routing with its branches apart. In the first layout (with the
stitching fault above) the spine's registers spread 30.2 ps and the flat set
36.9 ps: the west branch came 15 ps after the east one, and the partitions'
registers 10 to 20 ps before the spine's.

.. list-table::
   :header-rows: 1

   * - branch, first layout at the outline
     - registers
     - tree stage
     - global routes
     - routed
   * - clkbuf_3_0_0_clk (west, nine levels)
     - 3,790
     - 542.0
     - 700.6
     - 532.6
   * - clkbuf_3_1_0_clk (east, ten levels)
     - 2,617
     - 542.4
     - 646.1
     - 517.9

These did not help:

- the RC that the tree is estimated on (``set_wire_rc -clock`` with M3, M6
  or the platform's value): the router prices trunks by their own layers,
  and the tree came out the same
- ``-max_skew`` of 5, 10 and 30 ps: the tree's own skew stayed 10.2 ps
- the router's own routed-tree repair: its rounds gave no lower skew and
  were taken back
- a delay cell behind each early branch: the new nets had no parasitics
  when the cell was chosen, and each cell added 26 to 50 ps

The top's ECO stage (``flow/top/clock_balance.tcl``) now sizes the buffers
that head branches, on the extracted wires, in two rounds. On that first
layout it sized down the early branches towards the spine's median and
brought the spine to 15.0 ps and the flat set to 28.3 ps. The final layout,
after the stitching fix, came out the other way: the spine's registers
spread 22.5 ps and the partitions' registers came in late, at 494.6 to
527.0 ps, u_chain0 10 ps after the other copies (flat 37.2 ps). Every
partition pin's buffer was already at its earliest size (BUFx6f; every other
size is 2 to 28 ps later), so the partitions can only be made later. The
balance therefore has two targets:

- the partition pins' buffers, sized either way, meet the latest partition
  or the spine's target, whichever is later (519.8 ps here)
- the spine's branches move only when their own spread leaves the
  partitions less than 10 ps of the bound, towards the spine's upper
  quartile or half the bound below the partitions, whichever is later
  (504.8 ps here), because each move shifts the register that the port
  budgets count from

A size is taken within the tree's 60 ps slew aim at SS, or the slew that the
branch has where that is higher. A first version kept a fifth of the aim in
hand and left the flat set at 30.7 ps, since the large leaves could not be
slowed within 48 ps.

.. list-table::
   :header-rows: 1

   * - spread at SS, clk
     - first full pass
     - first layout at the outline, after the ECO
     - final layout, before the ECO
     - final layout
   * - spine's own registers
     - 15.9 ps (534.5 to 550.4)
     - 15.0 ps
     - 22.6 ps (489.7 to 512.3)
     - 13.2 ps (498.7 to 511.9)
   * - flat, spine and partitions
     - 25.6 ps
     - 28.3 ps
     - 37.2 ps (489.7 to 527.0)
     - 29.8 ps (498.7 to 528.5)
   * - partition copies' means
     - 546.9 to 554.4 ps
     - 521.4 to 534.1 ps
     - 504.2 to 520.4 ps
     - 518.9 to 521.9 ps

The flat figure keeps 0.2 ps to the bound. ``make layout-report`` and ``make flat-timing`` fail above 30 ps, and the
miss stands in ``signoff/pending``. Their bad inputs, a flat summary with one
partition register 50 ps later and a 50 ps wire on one register's clock
pin, give::

    FAIL flat spread of clk 75.6 ps, above 30 ps
    FAIL func_slow: flat spread of clk 63.1 ps

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - run
     - first full pass
     - locked outline
   * - func, setup at SS
     - +11.4 ps
     - +9.4 ps
   * - func, hold at FF
     - +5.2 ps
     - +7.8 ps
   * - shift, setup at SS / hold at FF
     - +163.5 / +5.2 ps
     - +74.6 / +8.1 ps
   * - hold inside a partition copy at FF
     - +5.2 ps
     - +8.5 ps

The worst flat setup path now lies in the solver's divider at the top
(``remainder_q`` to ``saturate_q``, +9.4 ps); the partitions' outputs into
the combiner keep +15.5 ps after the partitions' clocks came 15 ps later.
Setup shrank by 2 ps against the first pass, because the wider spine and the
later partitions took what the fewer hold cells gave back. Shift setup is
the reset bound ``rst_n`` to ``fft_ready``, which lost 89 ps to the wider
spine and keeps 75 ps.

What was not checked
--------------------

The partition pins' slew is measured only for information: no limit in the
constraints applies, and the partition view's pin limit is 300 ps. The ECO
judges a partition's registers by the view's insertion delay at the pin's
slew, which agreed with flat timing within 2 ps where it was compared.
