Release run from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
904e02c, with an empty ``build/`` and an empty home folder. It rebuilt both
levels from the RTL to GDS, the top's ECO stage included, ran the whole
sign-off of the partition and then of the top, and then the project's own
scripts. The clone has no copy of the locked limits beside it, so the lock
check printed N/A there; the limits in ``signoff/`` are the locked ones, and
the lock check passes in the working checkout.

Sign-off
--------

The partition (20 min 36 s)::

    SIGNOFF PASS bsc_chain: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top (37 min 55 s)::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS bsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``bsc_chain``
     - ``bsc``
   * - setup slack at SS
     - +35.4 ps
     - +14.1 ps
   * - hold slack at FF
     - +5.0 ps
     - +6.7 ps
   * - IR drop at virus power, VDD / VSS
     - 0.203% / 0.217% (limit 0.4%)
     - 1.421% / 1.450% (limit 2.0%)
   * - power at virus, sign-off's own run
     - 17.29 mW
     - 156.97 mW, the eight partitions included
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.1% / 99.2%
     - 98.9% / 98.5%
   * - router markers, deck markers judged
     - 0, 0
     - 0, 0
   * - clock skew at the registers
     - 12.4 ps
     - 15.7 ps

The figures equal those of the runs in the working build to the last digit
(``runs/signoff.csv`` came out unchanged), since the flow repeats exactly
at its fixed thread count.

The first attempt of this run stopped at the top's sign-off: a clean build
had not yet written the partition's typical-corner view when the top's run
started, and every timing and power check ended with an error on the missing
file. The top's sign-off target now waits for all three views.

Own scripts
-----------

Every script passed, and ``make signoff`` ended with exit 0 after 86 min
35 s:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift simulation
     - every chain of both levels shifts its pattern intact
   * - four-state reset simulation
     - no control output unknown after reset, at both levels
   * - power estimate, synthesized netlists
     - virus 259.19 mW against 205.93 mW, ratio 1.259
   * - routed power, gate-level activity (2,048-cycle windows)
     - virus 99.95 mW against 75.61 mW of standard cells, ratio 1.322
   * - IR maps at virus power
     - partition 0.26% / 0.25%, top 1.66% / 1.53% (VDD / VSS); sustained
       workload 0.26% / 0.25% and 1.33% / 1.15%
   * - flat timing
     - setup +11.4 ps (func, SS), hold +5.2 ps (FF), no violating endpoint
   * - Vt mix
     - SLVT 9.7% of the partition, 9.8% of the top's own cells, 9.7% of the
       block's 249,228 cells
   * - layout report
     - partition 56.9% at the floorplan, 62.3% routed; no clock-path slew
       limit in the constraints
   * - hand-off
     - 39 files under ``build/handoff`` with their manifest

By the rule of the verification plan, one such run with SIGNOFF PASS at
every level and every script passing signs the design off. Not run: the
sign-off command's ``--release`` bars, and the lock comparison inside the
clone (see above).
