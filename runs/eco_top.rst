IR hot-spot ECO of the top
==========================

The frozen top meets its 2.0% share at virus power, with its worst drops on
the north edge of the spine. Sign-off gave 1.522% on VDD (10.7 mV at
``clkbuf_leaf_43_clk``, 410.238, 198.18 um) and 1.321% on VSS (9.25 mV at
``clkbuf_leaf_33_clk``, 383.13, 199.53 um), and the goal is 20% less on each
rail, at most 1.217%. ``make ir-eco-top`` takes the frozen routed database
``build/bsc/final.odb``, adds M8 and M7 supply straps with their via arrays,
routes again the signal nets that the new M7 straps cut, and writes the final
views to ``build/bsc_eco/``, assembled with the partition's ECO views from
``build/bsc_chain_eco/``. No cell is added, removed, resized or moved.

Our estimate predicts 1.064% on VDD and 0.970% on VSS after the ECO, against
the sign-off's 1.522% and 1.321% before. Timing stays met in both modes at
both corners, within 2.4 ps of the frozen figures, and the flat clk spread
falls from 29.8 to 27.5 ps. The whole sign-off of the ECO database
(``signoff/bsc_eco.toml``) in the release run gave SIGNOFF PASS with 1.104%
on VDD and 1.014% on VSS, 27.5% and 23.2% under the frozen drops.

The run below is from commit 0bd945e with the files of this stage
uncommitted.

Cause
-----

The bumps stand on a 50 um grid with VDD and VSS alternating, so each M9
strap takes bumps only in every other row. Half of the straps of each rail
have their northmost bump at y = 127 um and the other half at y = 177 um.
The spine's cells along the north edge, about 200 um up, draw their current
either 70 um up an M9 strap or 25 to 50 um along an M8 strap from the
neighbouring column's bump at 177 um. At 0.401 ohm per square a 1.6 um strap
has 0.25 ohm per um, so those runs decide the drop. The hottest cells are
the 12-fold clock leaf buffers of clk, which draw up to 25 uW each.

Hot spots
---------

The stage lists the hot spots in ``build/bsc_eco/hot_spots.txt`` from our
estimate of the frozen database. Cells within 10% of a rail's worst drop are
grouped into one spot per 20 um, and the grid around each spot is found by
query. Each M9 column is named with its source point nearest to the cell.

.. list-table::
   :header-rows: 1

   * - rail
     - cell
     - place (um)
     - drop (mV)
     - grid
     - path to the nearest source
   * - VDD
     - ``clkbuf_leaf_47_clk``
     - 418.12, 197.10
     - 11.32
     - M8 196.27, M7 418.34, M9 372.4 and 422.4
     - 46 um along M8, 14 um along M9
   * - VDD
     - ``clkbuf_leaf_90_clk``
     - 307.31, 202.50
     - 10.89
     - M8 196.27, M7 310.34, M9 272.4 and 322.4
     - 35 um along M8, 19 um along M9
   * - VDD
     - ``clkbuf_leaf_15_clk``
     - 333.29, 201.42
     - 10.57
     - M8 196.27, M7 331.94, M9 322.4 and 372.4
     - 39 um along M8, 18 um along M9
   * - VDD
     - ``clkbuf_leaf_57_clk``
     - 447.23, 201.96
     - 10.29
     - M8 196.27, M7 450.74, M9 422.4 and 472.4
     - 25 um along M8, 19 um along M9
   * - VSS
     - ``clkbuf_leaf_33_clk``
     - 383.13, 199.53
     - 10.34
     - M8 201.27, M7 380.54, M9 378.0 and 428.0
     - 45 um along M8, 16 um along M9
   * - VSS
     - ``clkbuf_leaf_86_clk``
     - 293.71, 202.23
     - 9.52
     - M8 201.27, M7 294.14, M9 278.0 and 328.0
     - 34 um along M8, 19 um along M9
   * - VSS
     - ``clkbuf_leaf_36_clk``
     - 391.82, 180.63
     - 9.48
     - M8 181.27, M7 391.34, M9 378.0 and 428.0
     - 36 um along M8, 1 um along M9

Sign-off's VDD spot ``clkbuf_leaf_43_clk`` lies 8 um from
``clkbuf_leaf_47_clk`` and falls into its spot. The cells within 15% of
either rail's worst drop span x = 274.54 to 461.11 um of the spine, and the
stage calls this the hot region.

Straps and vias
---------------

The M8 grid has 1.6 um straps at a 5 um pitch, VDD and VSS alternating, so
each gap between two straps is 3.4 um wide. M8 asks for 1.0 um between wide
shapes, so a 1.4 um strap fits in the middle of every gap. One more fits
between the last VSS strap (201.27 um) and the die's north edge. The new M8
straps run across the whole die, over the partitions as well, and alternate
between the rails from the north edge down, VDD first.

In the hot region each 4.856 um gap between the M7 straps takes one more
0.544 um strap, from the spine's lowest row (169.29 um) to the north edge, of
the rail other than its west neighbour's. A gap is left out where a clock
wire of the spine runs on M7 within 0.1 um of the new strap, so that no clock
net is routed again, and where a partition's own M7 supply shape reaches into
the spine (x = 372.688 um). The via arrays copy the grid's own at the same
cut pitch (0.078 um for M6/M7 and M7/M8, 0.114 um for M8/M9), with 18 and 12
cut rows across the 1.4 um M8 straps.

.. list-table::
   :header-rows: 1

   * - added
     - VDD
     - VSS
     - where
   * - M8 straps, 1.4 um
     - 21
     - 20
     - every gap of the grid, y = 3.77 to 203.77 um, whole die width
   * - M7 straps, 0.544 um
     - 13
     - 13
     - x = 280.37 to 459.11 um, y = 169.29 to 204.66 um
   * - M8/M9 via arrays
     - 615
     -
     - both rails, at every crossing of a new M8 strap with its rail's M9
   * - M7/M8 via arrays
     - 3,082
     -
     - both rails, new M8 on old M7 and new M7 on every M8 of its rail
   * - M6/M7 via arrays
     - 156
     -
     - both rails, new M7 on the spine's M6 straps of its rail

The new M7 straps cut 128 signal nets (``rerouted_nets.txt``), none of them a
clock net. They were routed again from their stored guides. The detailed
router finished with no violations, and the rule check of the whole layout
(``reports/final_drc.rpt``) finds none. The wire length grew from 444,344 to
444,401 um and the via count from 399,338 to 399,647.

Moved cells
-----------

None. ``moved_cells.txt`` says so and why: the flat clk spread at the slow
corner was 29.8 ps against the 30 ps bound, a moved leaf buffer changes the
wires of its whole group, and the straps alone bring both rails well below
the goal.

IR estimate
-----------

Our estimate (``flow/eco/top_ir.tcl``) runs the layout tool's IR solver on
the database with the sign-off's instance powers of the frozen top at virus
power (18.02 mW in the spine's own cells), each partition at the 17.324 mW
of the partition's own sign-off run, the bump sources of the sign-off
configuration and 0.401 ohm per square on M7 to M9. Each rail takes about
four seconds.

On the frozen database the estimate finds the same hot spots as the
sign-off but reads the spine 6% higher on VDD and 12% higher on VSS. At the
partitions' supply points it reads lower, 6.2 mV at ``u_chain0`` on VDD
where the sign-off finds 9.58 mV (1.369%), and 6.1 mV at ``u_chain5`` on VSS
against 8.91 mV (1.273%). Both partition figures are above the goal, so the
spine alone would not have been enough, and the M8 straps cover the whole
die. The stage is judged on the estimate's own gain, at least 20% on each
rail. For the table we also scaled the estimate by its ratio to the sign-off
before the ECO, and, with a first version of the comparison script, scaled
every pin of the sign-off's frozen run by the estimate's ratio at that pin.
That second prediction is no longer part of the stage, and the ECO's own
sign-off run gives the real figures (run record *Release run from a clean
checkout*, section Release 1.0).

.. list-table::
   :header-rows: 1

   * - rail
     - estimate before
     - estimate after
     - sign-off before
     - predicted (scaled worst)
     - predicted (each pin)
     - goal
   * - VDD
     - 11.32 mV, 1.617%
     - 7.92 mV, 1.131%
     - 1.522%
     - 1.064%
     - 1.057%
     - 1.218%
   * - VSS
     - 10.34 mV, 1.478%
     - 7.59 mV, 1.085%
     - 1.321%
     - 0.970%
     - 0.970%
     - 1.057%

The straps over the partitions lower the estimate at their supply points by
about 27%, so the partitions are predicted at 0.99% (``u_chain0``, VDD) and
0.93% (``u_chain5``, VSS). The worst pins after the ECO stay in the spine at
the same clock leaf buffers (``clkbuf_leaf_48_clk`` on VDD,
``clkbuf_leaf_33_clk`` on VSS).

.. figure:: ../doc/pictures/eco_top_vdd_before.png

   VDD drop of the spine before the ECO, blue none, red 11.3 mV

.. figure:: ../doc/pictures/eco_top_vdd_after.png

   VDD drop of the spine after the ECO, on the same scale

.. figure:: ../doc/pictures/eco_top_vss_before.png

   VSS drop of the spine before the ECO, red 10.3 mV

.. figure:: ../doc/pictures/eco_top_vss_after.png

   VSS drop of the spine after the ECO, on the same scale

Timing
------

``flow/eco/top_timing.tcl`` times both databases on their extracted wires,
the frozen one with the frozen partition views and the ECO with the
partition's ECO views, in each sign-off mode at both corners (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - slow
     - 9.4
     - 9.3
     - 27.1
     - 27.0
   * - func
     - fast
     - 215.6
     - 214.2
     - 7.8
     - 7.9
   * - shift
     - slow
     - 74.6
     - 72.2
     - 27.1
     - 27.0
   * - shift
     - fast
     - 221.6
     - 220.2
     - 8.1
     - 8.1

The sign-off's figures are +18.6 ps setup and +7.7 ps hold for the frozen
database, and +19.6 ps and +7.7 ps for the ECO.

The flat timing (``flow/reports/flat_timing.py``) of the ECO top with the
partition's ECO gives a flat clk spread of 27.5 ps at the slow corner, down
from 29.8 ps, with setup +9.3 and hold +7.9 ps. The new straps add
capacitance to the clock wires beside and under them, so the latency of
clk at the top's registers grows by 4.8 ps (498.7 to 503.5 ps at the
earliest register) and at the partitions' registers by about 2 ps.

Checks and run times
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition ECO LEF against the frozen one (outline, 225 pins)
     - equal
   * - cells added, removed, resized or moved
     - none of 738,453
   * - detailed routing, rule check of the whole layout
     - 0 violations
   * - antenna check
     - 0 violations
   * - floorplan, supply strap and scan check of the top on the ECO DEF
     - 83 passed, 0 failed
   * - bump sources of the sign-off configuration against the ECO DEF
     - match
   * - sign-off ``--only frozen,routing,grid``
     - PASS, 6, 6 and 7 items
   * - ``make ir-eco-top-bad``: LEF with a moved outline and pin, a 50% goal
     - fails with the expected lines

The stage's make targets took 53 s on 4 threads: the ECO stage 10 s, the GDS merge
9 s, each IR estimate about 5 s and the eight timing sessions the rest. The
partial sign-off took 4 min 21 s.

Sign-off of the ECO database
----------------------------

The release run (run record *Release run from a clean checkout*, section
Release 1.0) rebuilt both levels and both ECOs from a clean checkout. Its
ECO top equals the one above (``final.def`` sha256 ``387defa37f8d``), and
``signoff/bsc_eco.toml``, with the partition's ECO views, GDS and sign-off
report, gave::

    PASS  frozen       6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS bsc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off figures, frozen and ECO
   :header-rows: 1

   * - figure
     - frozen (``bsc``)
     - ECO (``bsc_eco``)
   * - VDD drop at virus power
     - 1.522% (10.7 mV at clkbuf_leaf_43_clk)
     - 1.104% (7.73 mV at clkbuf_leaf_43_clk), 27.5% lower
   * - VSS drop at virus power
     - 1.321% (9.25 mV at clkbuf_leaf_33_clk)
     - 1.014% (7.10 mV at ``u_chain5``), 23.2% lower
   * - power at virus activity
     - 156.62 mW
     - 156.63 mW
   * - setup slack, SS
     - +18.6 ps
     - +19.6 ps
   * - hold slack, FF
     - +7.7 ps
     - +7.7 ps
   * - cells moved, nets routed again
     -
     - 0, 171

The worst VSS drop after the ECO sits at a partition's supply pins
(``u_chain5``), which the M8 straps over the partitions lowered less than
the spine. The estimate's own gain (30.1% and 26.6%) was larger than
sign-off's on both rails.

Databases
---------

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 12)
   * - ``build/bsc/final.odb`` (frozen)
     - ded96d87b8a0
   * - ``build/bsc/final.def`` (frozen)
     - 8bcae526e0b7
   * - ``build/bsc_chain_eco/abstract/bsc_chain.lef``
     - a97c7ab91e6e
   * - ``build/bsc_chain_eco/final.gds``
     - 2df3693cb491
   * - ``build/bsc_eco/final.odb``
     - a70a6d119cda
   * - ``build/bsc_eco/final.def``
     - 387defa37f8d
   * - ``build/bsc_eco/final.v``
     - c53d06879ed3
   * - ``build/bsc_eco/final.spef``
     - 056e9ea92b8e
   * - ``build/bsc_eco/final.gds``
     - fbba0b12710b

The GDS records the time it was written, so its checksum changes from run to
run while the database and DEF stay the same.

Open points
-----------

- The instance powers are those of the frozen top. The ECO keeps the
  netlist, but the clock nets' extra capacitance raises their switching
  power a little, which the estimate leaves out.
- The stage reads the frozen top's sign-off instance powers and the
  partition's sign-off report (``TOP_ECO_SIGNOFF``, by default
  ``build/signoff``), so it runs after the frozen levels' sign-off. Without
  them it stops at its first step with the missing file named.
- ``ir-eco-top-bad`` is not part of ``make ci``, since it needs the ECO's own
  IR runs.
