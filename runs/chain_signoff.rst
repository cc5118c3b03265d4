The partition to GDS and its first whole sign-off
=================================================

``make finish-chain`` took ``bsc_chain`` through the clock tree, routing,
fill and the GDS merge in about a minute on 8 threads, and
``make signoff-chain`` ran the sign-off command whole on the result.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold
     - FF setup
     - FF hold
   * - placement (ideal clocks)
     - +56.7
     - +7.9
     - +141.6
     - -5.2
   * - clock tree, before repair
     - +0.4
     - -34.7
     - +126.2
     - -26.4
   * - clock tree, repaired
     - +24.0
     - +16.1
     - +128.9
     - +5.5
   * - global route, repaired
     - +20.8
     - +19.0
     - +131.6
     - +6.6
   * - final, extracted
     - +27.6
     - +18.8
     - +133.8
     - +6.0
   * - sign-off
     - +35.0
     - +18.7
     - +147.6
     - +5.6

All in ps, TNS 0 from the repaired tree on. The tree has 992 LVT buffers,
14.3 ps of skew and 211.6 ps of insertion delay at SS in sign-off; clock slew
at TT is 33.5 ps (limit 60). Global routing had no overflow with a 0.25
adjustment on M2 to M6, and detailed routing left no marker. About 3,830
hold buffers went in, mostly on the scan links between neighbouring flops.

The first detailed route left four markers where the two stacked SRAMs of a
column abutted and their edge M4 pins and obstructions broke spacing. A gap
of 0.096 um between them cleared all four.

From the sign-off report (``build/signoff/bsc_chain/report.json``)::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    ERROR bench        0 of 1 items passed
    figures: synth_cells=20359 die_area_um2=13102 core_area_um2=12076 cell_area_um2=4734
             setup_slack_ns=0.035021

Bench, gate simulation, coverage, mutants, power and IR could not run in this
sign-off, because the testbench did not build at that moment; they are
listed as open. The record check failed because ``runs/signoff.csv`` had no
row yet. The hold margin at FF (+5.6 ps) is thin against the 4 to 6 ps that
flat timing at a top can take away.

Runs: ``make finish-chain`` and ``make signoff-chain`` on 2026-12-25, two
whole sign-off runs with the same figures.
