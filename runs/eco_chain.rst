Partition IR hot-spot ECO
=========================

The frozen partition passes sign-off, but its worst virus drop sits at the
ends of the row rails beside the SRAMs, where the M1 and M2 rails run up to
2.65 um past the last M5 strap of their net and a clock leaf buffer draws its
current at the far end. The sign-off read 0.316% on VSS and 0.247% on VDD. We
added short M5 straps over these rail ends and moved a few clock leaf buffers
by up to ten sites, on top of the frozen routed database and without touching
the netlist. Our estimate of the worst drop falls from 3.05 to 1.52 mV (VSS
-53.5%, VDD -30.4%), and setup and hold stay as they were.

``make ir-eco-chain`` runs the stage (``flow/eco/chain_eco.tcl``) on
``build/bsc_chain/final.odb`` and writes ``build/bsc_chain_eco/final.{odb,def,v,spef,gds}``,
``hot_spots.txt``, ``straps.txt``, ``moved_cells.txt`` and ``summary.txt``.
``make abstract-chain-eco`` writes the views for the top and
``make pictures-ir-eco-chain`` draws the maps below. ``make ir-eco-chain-bad`` shows
that the summary fails on an ECO without gain and on a missing timing run.
The frozen layout is named by its full path, so make never rebuilds it. The
run recorded here used the instance powers of the frozen database's release
sign-off (``CHAIN_ECO_POWERS`` set to that run's ``power/instances.tsv``),
because the default path under ``build/signoff`` held an older run.

How the stage works
-------------------

The stage first runs the partition's IR method (``flow/power/ir.tcl``, M6
pins tiled as sources) on the frozen database at the sign-off's instance
powers, with each SRAM at its 2.5 mW budget on top of its table entry. Every
pin whose drop is at least half of its rail's worst is a hot pin, and the hot
pins are grouped into the strap spans they sit in. The 14 hot spots, with the
worst pin of each:

.. list-table::
   :header-rows: 1

   * - cell
     - rail
     - place (um)
     - drop (mV)
     - why
   * - clkbuf_leaf_78_clk
     - VSS
     - 62.478, 85.860
     - 3.05
     - rail end 2.65 um past the last strap, shared with clkbuf_leaf_44_clk
   * - clkbuf_leaf_78_clk
     - VDD
     - 62.478, 85.590
     - 2.19
     - rail end 2.45 um past the last strap
   * - clkbuf_leaf_55_clk
     - VSS
     - 62.478, 43.740
     - 2.15
     - rail end 2.65 um past the last strap
   * - clkbuf_leaf_55_clk
     - VDD
     - 62.478, 44.010
     - 2.12
     - rail end 2.45 um past the last strap
   * - clkbuf_leaf_50_clk
     - VDD
     - 21.384, 86.130
     - 1.84
     - rail end 1.76 um past the last strap
   * - clkbuf_leaf_50_clk
     - VSS
     - 21.384, 86.400
     - 1.62
     - rail end 1.57 um past the last strap
   * - clkbuf_leaf_56_clk
     - VDD
     - 21.492, 44.010
     - 1.58
     - rail end 1.76 um past the last strap
   * - clkbuf_leaf_54_clk
     - VDD
     - 61.452, 40.770
     - 1.21
     - rail end 2.45 um past the last strap
   * - clkbuf_leaf_1_clk and five more
     - VDD
     - between straps
     - 1.55 to 1.10
     - inside a 2.7 um span

The rows between the SRAM pairs run from 20.898 to 62.910 um. The grid's
straps beside the SRAM edges (at 19.704 and 62.904 um for VSS) lie outside
the rows or at their very end, so they take no stack from these rails. That
is why all the worst pins sit at x = 21.4 and 62.5 um, at the top edge of the
SRAMs (y = 86) and between the two SRAMs of a side (y = 44).

Each hot span then gets an M5 strap of its net, 0.12 um wide like the grid's,
with the grid's own vias: VIA23, VIA34 and VIA45 with the M3 fill at each
rail of the net that it crosses, and the M5 to M6 via at each M6 pin. The
place is chosen within the span, first to cut no clock net above the leaves,
then to keep 0.2 um from clock wires, then as near to the hot pin as the other
straps allow. The first runs showed why: a strap that ran beside a clock
gate's net added 1 fF to it and made its eight leaf groups 1.3 ps later at
the slow corner, and a clock gate's net that lost its wires and was routed
anew shifted its groups by up to 5.5 ps. Where every strap
from pin to pin would cut such a net, the strap runs from one pin to the hot
rail only. Stacks at rails other than the hot one go only where they cut no
clock wire. A hot pin already within 1 um of a strap gets none.

.. list-table:: Straps added
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
     - rail stacks
     - runs
     - leaf clock nets cut
   * - VSS
     - 62.382
     - 83.529 to 85.920
     - 4
     - from the pin below to the hot rail
     - 1
   * - VDD
     - 62.718
     - 83.913 to 85.650
     - 4
     - from the pin below to the hot rail
     - 0
   * - VSS
     - 62.526
     - 40.329 to 46.017
     - 11
     - pin to pin
     - 0
   * - VDD
     - 62.718
     - 40.713 to 46.401
     - 9
     - pin to pin
     - 0
   * - VDD
     - 21.000
     - 83.913 to 86.190
     - 5
     - from the pin below to the hot rail
     - 0
   * - VSS
     - 21.720
     - 86.340 to 89.217
     - 6
     - from the hot rail to the pin above
     - 0
   * - VDD
     - 20.964
     - 40.713 to 46.401
     - 11
     - pin to pin
     - 0
   * - VDD
     - 54.558
     - 35.313 to 38.670
     - 6
     - from the pin below to the hot rail
     - 0
   * - VDD
     - 42.756
     - 127.113 to 132.801
     - 9
     - pin to pin
     - 1

No M6 pin was added. The new shapes cut 107 signal nets, two of them leaf
clock nets, which lost their wires and were routed again with the
incremental global route and the detailed router.

The clock leaf buffers are the buffers of the clock tree, through its clock
gates, that drive no other buffer (892 in the partition). One of them moves
when another leaf buffer shares a strap span on either of its rails, or when
it sat at a hot spot and is still more than 1 um from a strap. With the fill
taken out, a move goes to the nearest free site in its own row, at most
0.54 um away, that leaves the buffer alone in its spans and no farther from
the straps. A move is kept only if every leaf group on the buffer's input net
stays within 0.1 ps of its latency at both corners on placement-estimated
wires. The moved cells are then legalised with every other instance locked,
and their nets keep the wires away from the moved pins, which the router
extends. Fill goes back in as in the finish stage.

.. list-table:: Moved leaf buffers (um)
   :header-rows: 1

   * - cell
     - old x
     - new x
     - row y
     - reason
   * - clkbuf_leaf_0__06885_
     - 44.010
     - 43.956
     - 76.680
     - shared a span
   * - clkbuf_leaf_0__06917_
     - 54.810
     - 54.756
     - 67.230
     - shared a span
   * - clkbuf_leaf_1__06871_
     - 49.410
     - 49.356
     - 30.780
     - shared a span
   * - clkbuf_leaf_1__06882_
     - 46.710
     - 46.656
     - 76.140
     - shared a span
   * - clkbuf_leaf_2__06802_
     - 24.786
     - 25.110
     - 74.250
     - shared a span
   * - clkbuf_leaf_2__06834_
     - 25.218
     - 24.948
     - 64.530
     - shared a span
   * - clkbuf_leaf_2__06886_
     - 44.226
     - 43.740
     - 90.720
     - shared a span
   * - clkbuf_leaf_2__06918_
     - 60.372
     - 59.940
     - 108.270
     - shared a span
   * - clkbuf_leaf_3__06850_
     - 57.672
     - 57.456
     - 29.160
     - shared a span
   * - clkbuf_leaf_4__06800_
     - 30.564
     - 30.240
     - 90.450
     - shared a span
   * - clkbuf_leaf_4__06831_
     - 30.078
     - 30.294
     - 78.300
     - shared a span
   * - clkbuf_leaf_4__06857_
     - 54.270
     - 54.810
     - 93.420
     - shared a span
   * - clkbuf_leaf_4__06879_
     - 49.572
     - 49.356
     - 109.890
     - shared a span
   * - clkbuf_leaf_54_clk
     - 61.128
     - 60.966
     - 40.500
     - hot spot far from a strap

Results
-------

The IR figures are our own estimate with the method above on both databases,
at the sign-off's instance powers (17.32 mW at TT, 0.7 V).

.. list-table:: Worst virus drop, estimate
   :header-rows: 1

   * - rail
     - frozen
     - ECO
     - change
   * - VDD
     - 2.19 mV (0.312%) at clkbuf_leaf_78_clk
     - 1.52 mV (0.218%) at clkbuf_leaf_1_clk
     - -30.4%
   * - VSS
     - 3.05 mV (0.436%) at clkbuf_leaf_78_clk
     - 1.42 mV (0.203%) at clkbuf_leaf_56_clk
     - -53.5%

Our estimate reads higher than the sign-off's solver, and not by a fixed
factor. On the frozen database the sign-off over our figure is 0.71 to 0.74
at the SRAM's right edge (clkbuf_leaf_78_clk and clkbuf_leaf_55_clk), 0.92 to
0.95 at its left edge (clkbuf_leaf_50_clk and clkbuf_leaf_56_clk) and 0.81 to
0.83 at clkbuf_leaf_1_clk. Worst after the ECO are clkbuf_leaf_1_clk on VDD
and clkbuf_leaf_56_clk on VSS, which project to about 1.27 and 1.32 mV
(0.18% and 0.19%), and to at most 1.45 mV (0.21%) with the highest factor
seen. The goal is at most 0.2529%.

.. figure:: ../doc/pictures/eco_chain_vss.png

   VSS virus drop, frozen on the left and ECO on the right, both on the
   frozen worst drop's scale (3.05 mV red), 1.08 um a pixel

.. figure:: ../doc/pictures/eco_chain_vdd.png

   VDD virus drop in the same way (2.19 mV red)

Timing comes from ``flow/eco/chain_timing.tcl`` on each database with its own
SPEF, in the sign-off modes' constraints, with the finish stage's corners.

.. list-table:: Worst slack on extracted wires (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup frozen
     - setup ECO
     - hold frozen
     - hold ECO
   * - func
     - slow
     - 32.9
     - 32.9
     - 13.3
     - 13.4
   * - func
     - fast
     - 131.0
     - 132.3
     - 8.5
     - 8.5
   * - shift
     - slow
     - 2782.0
     - 2782.0
     - 13.3
     - 13.4
   * - shift
     - fast
     - 2859.7
     - 2861.0
     - 8.5
     - 8.5

Our func setup at the slow corner (32.9 ps) is below the sign-off's 38.2 ps
for the frozen database, as the finish stage's figure was, so the table
compares like with like. The clock skew reports are unchanged (107.6 ps setup
skew at the slow corner, 78.3 ps at the fast one), and so is the network
latency range at the slow corner (184.7 to 231.4 ps against 184.8 to
231.4 ps).

Every leaf group's mean clock arrival was compared between the two
databases. The groups of the moved buffers shift by at most 0.26 ps
(clkbuf_leaf_54_clk +0.264 ps slow, +0.161 ps fast). Three groups shift by
more than 0.3 ps, all beside a new strap or below a cut leaf net:
clkbuf_leaf_2__06901_ (+0.449 ps), clkbuf_leaf_3__06901_ (+0.414 ps) and
clkbuf_leaf_5__06834_ (-0.322 ps). The spread of the register clock arrivals
at the slow corner goes from 16.20 to 16.19 ps.

Checks on the ECO database:

- The netlist written by the stage is byte for byte the frozen one
  (``final.v``), and the cell report counts the same 23,432 logic cells.
- The rule check of the whole layout finds no violation, and the router ends
  at none. The placement check and the stage checks (SRAMs, supply pins,
  both grids connected) pass.
- Sign-off's ``frozen``, ``routing`` and ``grid`` checks pass on the ECO
  DEF and GDS::

      PASS  grid         7 of 7 items passed, 36 s
      PASS  frozen       6 of 6 items passed, 67 s
      PASS  routing      6 of 6 items passed, 109 s

- The abstract LEF is the frozen one but for its header, and the Liberty
  views read worst setup and hold slacks of 32.9 and 11.2 ps (slow), 120.3
  and 3.4 ps (fast) and 97.8 and 9.7 ps (typical), against 32.9 and 11.1,
  119.0 and 3.4, and 95.7 and 9.7 ps from the frozen database.

The stage takes 37 s with four threads, the GDS 3 s, each IR and timing run
about 2 s, and the views 8 s. The three sign-off
checks took 1 min 51 s.

Sign-off of the ECO database
----------------------------

The release run (run record *Release run from a clean checkout*, section
Release 1.0) rebuilt the frozen partition and this ECO from a clean checkout
and ran the whole sign-off of both. Its ECO database equals the one above
(``final.def`` sha256 ``b825b275e583``). ``signoff/bsc_chain_eco.toml`` gave::

    PASS  frozen       6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS bsc_chain_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, frozen and ECO
   :header-rows: 1

   * - figure
     - frozen (``bsc_chain``)
     - ECO (``bsc_chain_eco``)
   * - VDD drop at virus power
     - 0.247% (1.73 mV at clkbuf_leaf_50_clk)
     - 0.181% (1.27 mV at clkbuf_leaf_1_clk), 26.8% lower
   * - VSS drop at virus power
     - 0.316% (2.21 mV at clkbuf_leaf_78_clk)
     - 0.188% (1.32 mV at clkbuf_leaf_56_clk), 40.4% lower
   * - power at virus activity
     - 17.324 mW
     - 17.324 mW
   * - setup slack, SS
     - +38.2 ps
     - +38.3 ps
   * - hold slack, FF
     - +8.1 ps
     - +8.1 ps
   * - cells moved, nets routed again
     -
     - 14, 141

The goal of at most 0.2529% holds with room, and each rail is more than 20%
under its frozen drop (``make ir-eco-goals``). Sign-off read the frozen
drop at 0.71 to 0.95 times our estimate, depending on the pin, and after the
ECO it reads 0.83 (VDD) and 0.93 (VSS) times our worst pins.

Databases
---------

The run was made on commit 0bd945e with the ECO's own files added to the
working tree.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - frozen ``final.odb``
     - f3f5935a378b368eb950478c5383ca0bb4aad39b4d43bb170f22341115bd0351
   * - frozen ``final.def``
     - 8d44f68cc3a7ef0101b6a0b6757dae661c91064b17971c7e61e58340f3b69efb
   * - sign-off ``instances.tsv``
     - c3351fa535e2c017207d23bc4b45421888c99a1cf61ace43995ed35d2f9a4152
   * - ECO ``final.odb``
     - 693621e645ec1103da6c5df665f6fe2654ed13ca85ee28c4269a95062d0b9156
   * - ECO ``final.def``
     - b825b275e583cc0e40c549f1d730234c8a0e1d15c97d6754dce7453c8c50a35f
   * - ECO ``final.v`` (as frozen)
     - 163f80c3b138028d8d3687e0fd4c1401e6b0998ffb1c282dff0f7e8670b34d97
   * - ECO ``final.spef``
     - 0163d405300b2b33f53e14484a2adc9955ae8e9fb201d5a8602a1294a332bf8c
   * - ECO ``final.gds``
     - 2df3693cb491e3050ea3df63dcab9cecb3b91492dbc62b258c4cc664d0ea5477

Two runs of the stage gave the same DEF.

Open points
-----------

- Four of the nine straps run from one M6 pin to the hot rail instead of
  from pin to pin, because every full strap at those places cut or ran
  beside a clock net above the leaves. Each still reaches an M6 pin of its
  net, and the grid check passes.
- 311 leaf buffers share a strap span with another leaf buffer and stay
  where they are, among them clkbuf_leaf_44_clk and clkbuf_leaf_78_clk at
  the worst hot spot. No free site within ten sites left them alone in their
  spans. Longer moves shifted their groups by up to 0.9 ps once routed, far
  more than the placement estimate showed.
- Three leaf groups move by 0.32 to 0.45 ps, beyond the 0.3 ps we hold the
  moves to. Flat timing of both ECO levels judges their effect on the
  block's clock spread (run record *Release run from a clean checkout*,
  section Release 1.0).
- The latency check during the moves uses placement-estimated wires. The
  routed check comes after the stage, in ``summary.txt``.
- Only the virus workload was mapped.
