Release run from a clean checkout
=================================

Release 1.3
-----------

Release 1.3 mends two faults of release 1.2.1's RTL (review rows P6 and P7)
and judges power and drop at SS (row P8), so both levels were laid out again
from synthesis. ``make -j2 -k signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
started at 10:01 in a fresh clone of 0207275 beside the locked limits, with
an empty ``build/`` and an empty home folder. Its sign-off phases passed:

.. list-table:: Sign-off in the release run
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain``
     - 15 min 44 s
     - SIGNOFF PASS, 28 passed
   * - ``bsc_chain_eco``
     - 20 min 56 s
     - SIGNOFF PASS, 29 passed (frozen included)
   * - ``bsc``
     - 34 min 37 s
     - SIGNOFF PASS, 29 passed (levels included)
   * - ``bsc_eco``
     - 30 min 38 s
     - SIGNOFF PASS, 30 passed (frozen and levels included)

The scripts that followed went wrong in the build, not in the design. With
``-j2``, ``unit-power`` started before the routed power run had written its
instance powers (``unit-power: build/power/routed/workload_s4_instances.txt
is missing``), and the sub-make of ``ir-maps`` simulated the gate-level
windows again while the routed power run's sub-make was doing the same, so
one deleted the other's raw SAIF:

.. code-block:: text

   activity: build/power/gate/workload_s4_raw.saif: the simulator wrote no SAIF
   make[2]: *** [flow/power.mk:195: build/power/gate/workload_s4.saif] Error 1
   make[2]: *** Deleting file 'build/power/gate/workload_s4.saif'

The run was stopped at 108 min, after all four sign-offs. 2a7fe0c makes the
routed power reports order-only prerequisites of ``unit-power``, and 0d9a26c
runs the scripts of ``make signoff`` in four groups, the checks one at a
time. Both change only the Makefile and ``flow/power.mk``, which no stage's
checksum reads, so the clone was moved to 0d9a26c and the four groups were
run in it by hand, exactly as ``make signoff`` runs them there (22 min 22 s).
Every stage before them kept its checksum, and no database was rebuilt.

All of the project's scripts passed but one. The combined drop of the frozen
databases at 1.25 times virus power is 3.051% on VDD, over the 3% of the
specification (``signoff/pending``, row ``combined_ir``):

.. code-block:: text

   workload     rail partition from         top from         sum   x1.25   x1.25  limit  result
   virus_s4     VDD      0.287 map        2.153 map        2.440   3.051   19.22   3.00  FAIL
   virus_s4     VSS      0.319 map        1.908 map        2.227   2.784   17.54   3.00  PASS
   virus_s4 top power: map 171.45 mW, sign-off 147.40 mW
   combined IR: FAIL, 1 rail over 3.00% at 1.25 times power

The map figures rest on the routed power run, 16% above sign-off's own power
at the top, and the check takes the larger. Sign-off's figures give 2.33%.
The same maps put the frozen top at 2.15% on VDD, over its 2.0% share (the
maps report it, sign-off's 1.635% judges it). The ECO databases, which are
the hand-off, hold 2.118% on VDD and 2.115% on VSS. At the typical corner
release 1.2's frozen databases had passed at 2.90% and 2.53%, with the
frozen top's VDD map already over its share (2.03%), so the corner took a
thin margin away.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``bsc_chain``
     - ``bsc_chain_eco``
     - ``bsc``
     - ``bsc_eco``
   * - setup slack at SS
     - +38.7 ps
     - +38.5 ps
     - +6.2 ps
     - +7.1 ps
   * - hold slack at FF
     - +7.2 ps
     - +7.3 ps
     - +8.5 ps
     - +8.5 ps
   * - IR drop at virus power at SS, VDD
     - 0.227%
     - 0.171% (24.5% lower)
     - 1.635%
     - 1.256% (23.2% lower)
   * - IR drop at virus power at SS, VSS
     - 0.2405%
     - 0.160% (33.5% lower)
     - 1.516%
     - 1.209% (20.2% lower)
   * - power at SS, sign-off's own run
     - 16.76 mW
     - 16.76 mW
     - 147.40 mW
     - 147.40 mW
   * - cell area
     - 4,541 um2
     - 4,541 um2
     - 5,909 um2
     - 5,909 um2
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 99.2%
     - 99.1% / 99.2%
     - 99.2% / 98.7%
     - 99.2% / 98.7%

The top's setup slack fell from +18.0 ps in release 1.2 to +6.2 ps. Its worst
path runs from ``u_solver.pilot_last_q`` into the fit's offset register, as
in flat timing, and the layout of the new netlist placed the solver a little
differently; it is still positive at every corner. Power at SS is about 6%
lower than the typical corner's figure of release 1.2 (147.40 against
156.91 mW), since the lower supply cuts switching power more than the
higher temperature raises leakage (0.77 mW at the top). The drops are higher
all the same, because a drop at 0.63 V is a larger share of the supply:

.. list-table:: Drop at virus power, sign-off, before and after release 1.3
   :header-rows: 1

   * - database
     - release 1.2, TT, 0.7 V (VDD / VSS)
     - release 1.3, SS, 0.63 V (VDD / VSS)
   * - ``bsc_chain``
     - 0.218% / 0.257%
     - 0.227% / 0.2405%
   * - ``bsc_chain_eco``
     - 0.162% / 0.144%
     - 0.171% / 0.160%
   * - ``bsc``
     - 1.399% / 1.299%
     - 1.635% / 1.516%
   * - ``bsc_eco``
     - 1.075% / 1.036%
     - 1.256% / 1.209%

The layouts are not the same between the columns, so the table mixes the
corner with the new netlists; the shares hold at both. The ECO goals were set
from the frozen sign-off of the working build before 0207275: 0.1924%
for the partition and 1.3076% for the top, 20% under the worse rail.

The scripts' figures: power estimate ratio 1.303 and routed ratio 1.296
(91.45 against 70.59 mW of standard cells over half-symbol windows), gated
clocks PASS on both runs, flat timing +4.7 ps setup and +6.9 ps hold with a
flat clk spread of 26.3 ps at SS (29.8 ps at FF, which the bound does not
judge), SLVT 11.0% of the partition, 10.3% of the top and 10.9% of the block,
every spare group complete at both levels (19.22 um and 24.50 um to the
nearest), scan shift and four-state reset simulation PASS at both levels
(ID 0x42534303), ``make bench-base`` failing each new run on release 1.2.1's
RTL as it must, and ``make handoff`` with 66 files. The four GDS files equal
the working build's:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256 (first 12 digits)
   * - ``bsc_chain``
     - ``693ad1a51cf8``
   * - ``bsc``
     - ``58d23e84ef57``
   * - ``bsc_chain_eco``
     - ``9bce15410370``
   * - ``bsc_eco``
     - ``fd5753dcdc15``

``signoff run --release`` on the release run's databases, beside its later
stages at three jobs each, gave SIGNOFF PASS for ``bsc_chain`` (29 passed)
and ``bsc_chain_eco`` (30 passed), and then for ``bsc`` (30 passed, 79 min)
and ``bsc_eco`` (31 passed, 80 min). The release bars of the sign-off do
not include the project's scripts, so they leave the frozen combined drop
open.

A dry run of ``.ci/run`` on c1062ea, whose code later commits leave as it
is, passed in 13 min 37 s in a clean clone with an empty home folder.

Release 1.2.1
-------------

Release 1.2.1 is the metal revision 0x02 of release 1.2's top (run record
*Metal revision 0x02 of the top*). ``make -j2 -k signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` builds release 1.2 again from
0ff0a3d under ``build/base``, signs off its partition frozen and after its
ECO, applies the revision to the top and signs it off, then runs the own
scripts. Each run below started in a fresh clone beside the locked limits,
with an empty ``build/`` and an empty home folder.

.. list-table:: Release runs
   :header-rows: 1

   * - clone
     - outcome
   * - 40f587f, 20:32
     - stopped after 4 minutes: the base check's bad case had no
       dependency on the base build, ran first under ``-j2`` and read every
       file as missing (fixed in 1f61d45)
   * - 140f147, 20:38
     - stopped at 31 minutes: the IR maps' sub-make looked for the current
       sources' top layout, which a working run had just shown (fixed in
       a2b0cd1)
   * - a2b0cd1, 21:09
     - failed at 22 minutes: a sign-off process of the run before survived
       its stop and wrote into the new clone's ``build/base`` through the
       ``build`` link, so the base top's run refused its folder
   * - 96a4ec7, 21:36
     - base GDS equal to release 1.2's, ``bsc_chain`` and ``bsc_chain_eco``
       SIGNOFF PASS and every own script passed, but the kernel killed
       ``bsc_metal``'s sign-off for lack of memory five minutes in, because
       ``signoff run --release`` of three configurations had been started
       beside the run. ``combined-ir-metal`` and ``handoff-metal`` were then
       not made.
   * - 96a4ec7, 23:00
     - the release run: 93 min, exit 0, every target made

In the fourth run the base's four GDS files matched release 1.2's
checksums, and the revised top's GDS (``8c2d3f7eb431``) equals the working
build's:

.. code-block:: text

   bsc_chain/final.gds: OK
   bsc/final.gds: OK
   bsc_chain_eco/final.gds: OK
   bsc_eco/final.gds: OK
   metal: the base's GDS equal release 1.2's
   SIGNOFF PASS bsc_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsc_chain_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   mask_compare: 48 layers compared, masks that differ: M2, M3, M4, V1, V2, V3
   base_compare: PASS, all 13 base layers are identical
   spare_report: PASS (0 failures, 55 of 56 groups complete) build/bsc_metal/final.def
   flat timing: all runs read, no negative slack, flat clock spread within 30 ps
   ratio virus_s4/workload_s4 1.312 (at least 1.20)
   ir: every level is within its limit at virus power

``signoff run --release`` on that clone's databases gave SIGNOFF PASS for
``bsc_chain`` (29 passed) and ``bsc_chain_eco`` (30 passed), and on
``bsc_metal`` every check passed but ``record``, since the killed run had
written no row for it.

The fifth run, of the same commit in a new clone, is the release run. It ran
with nothing else beside it until its sign-off of ``bsc_metal`` had passed
its mutants, and it made every target of ``make signoff``:

.. list-table:: Sign-off in the release run
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain`` (release 1.2's partition, frozen)
     - 18 min 5 s
     - SIGNOFF PASS, 28 passed
   * - ``bsc`` (release 1.2's top, power and drop only)
     - 8 min 56 s
     - SIGNOFF PARTIAL, 2 passed, as intended
   * - ``bsc_chain_eco`` (release 1.2's partition after its ECO)
     - 18 min 36 s
     - SIGNOFF PASS, 29 passed (frozen included)
   * - ``bsc_metal`` (the revised top)
     - 38 min 39 s
     - SIGNOFF PASS, 30 passed (frozen and levels included)

The top's configurations ``bsc`` and ``bsc_eco`` are release 1.2's and were
signed off in its run. Here the base top's run is limited to its power and
drop checks, which the top's IR ECO reads; its layers are checked by the GDS
checksums and by ``bsc_metal``'s ``[frozen]`` table.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``bsc_chain_eco``
     - ``bsc_metal``
   * - setup slack at SS
     - +37.2 ps
     - +18.0 ps
   * - hold slack at FF
     - +8.2 ps
     - +5.5 ps
   * - IR drop at virus power (sign-off, worse rail)
     - 0.162%
     - 1.075%
   * - ``[frozen]``
     - 6 items (netlist and logic kept)
     - 17 items; 0 cells added, moved or resized, 11 nets rerouted
   * - mutants caught (all, control)
     - 29 of 30, 17 of 20
     - 28 of 30, 18 of 20

The sign-off's ``cells_removed`` figure of ``bsc_metal`` is 2. They are the
two tie cells that revision bits 0 and 1 left: they stay placed, and the
placement and base-layer items find no change, but with their outputs open
they carry no net. Flat timing gives +12.5 ps setup and +5.8 ps hold with a
clk spread of 24.6 ps; the routed power is 79.88 and 104.83 mW (ratio
1.312); the combined drop at 1.25 times virus power is 2.19% on VDD and
1.84% on VSS (map figures, 1.31% and 1.38% for the sustained workload); the
spare report passes with 55 of 56 groups complete and 24.11 um to the
nearest complete group. ``make handoff-metal`` wrote 68 files.

The GDS files of all five databases are the same in this run, the fourth
run and the working build:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256 (first 12 digits)
   * - ``bsc_chain`` (base)
     - ``311f2d01e0bc``
   * - ``bsc`` (base)
     - ``7b92a84db1b3``
   * - ``bsc_chain_eco`` (base)
     - ``5ec51bff6785``
   * - ``bsc_eco`` (base)
     - ``bf1ebab69f25``
   * - ``bsc_metal``
     - ``8c2d3f7eb431``

The first four are release 1.2's. ``signoff run --release`` on the release
run's databases gave SIGNOFF PASS for ``bsc_chain`` (29 passed) and
``bsc_chain_eco`` (30 passed). The run on ``bsc_metal``, started beside the
release run's last stages with three jobs, had passed 26 checks (lock to
gatesim, frozen, drop and slack among them) and was still in its mutants when
work on the release stopped, so its verdict with the release bars is not on
record. The fourth run's ``--release`` on the same databases passed every
check but ``record``, which then had no row.

Release 1.2
-----------

Release 1.2 adds spare groups to both levels and takes the ID register's
revision byte from tie cells (review rows P3 and P4, run record *Spare cells
and the revision byte*). Both levels were laid out again: the partition from
its placement stage, where the spares go in, and the top from synthesis.

``make -k signoff SIGNOFF_FLAGS=--record`` started at 14:42 in a fresh clone
of 3098e6a beside the locked limits, with an empty ``build/`` and an empty
home folder. It passed the sign-off of the frozen partition and, while the
frozen top's sign-off ran, a working run showed that the partition's IR ECO
took only 17.4% off VDD at sign-off. 0ff0a3d lets a strap run beside two
clock nets above the leaves and changes nothing else. The clone was moved
to 0ff0a3d before any ECO stage ran, and since make had read the old
settings when it started, it was stopped once the frozen top's sign-off had
passed and started again in the same clone as ``make -k signoff
SIGNOFF_FLAGS=--record -o signoff-chain -o signoff-top``, so that the two
frozen sign-offs were not run twice. Every stage before the ECOs reads files
that 0ff0a3d leaves as they were, and their checksums held, so the clone's
frozen databases are those that a clean run of 0ff0a3d builds. The four GDS
files equal those of the working build at 0ff0a3d.

.. list-table:: Sign-off of the four configurations
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain`` (frozen)
     - 16 min 58 s
     - SIGNOFF PASS, 28 passed
   * - ``bsc`` (frozen)
     - about 38 min (its ``time`` line was lost when make was stopped)
     - SIGNOFF PASS, 29 passed
   * - ``bsc_chain_eco``
     - 16 min 52 s
     - SIGNOFF PASS, 29 passed (frozen included)
   * - ``bsc_eco``
     - about 36 min
     - SIGNOFF PASS, 30 passed (frozen and levels included)

.. list-table:: Figures of the frozen and ECO databases
   :header-rows: 1

   * - figure
     - ``bsc_chain``
     - ``bsc_chain_eco``
     - ``bsc``
     - ``bsc_eco``
   * - setup slack at SS
     - +37.1 ps
     - +37.2 ps
     - +18.0 ps
     - +18.0 ps
   * - hold slack at FF
     - +8.2 ps
     - +8.2 ps
     - +5.6 ps
     - +5.5 ps
   * - IR drop at virus power, VDD
     - 0.218%
     - 0.162% (25.6% lower)
     - 1.399%
     - 1.075% (23.2% lower)
   * - IR drop at virus power, VSS
     - 0.257%
     - 0.144% (43.8% lower)
     - 1.299%
     - 1.036% (20.3% lower)
   * - power, sign-off's own run
     - 17.70 mW
     - 17.70 mW
     - 156.91 mW
     - 156.92 mW
   * - cell area
     - 4,478 um2
     - 4,478 um2
     - 5,868 um2
     - 5,868 um2
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 99.2%
     - 99.1% / 99.2%
     - 98.9% / 98.5%
     - 98.9% / 98.5%

The top's hold slack at FF fell from +8.2 to +5.5 ps against release 1.1.
Its worst hold path is a scan link between two entries of the output FIFO
(``u_out_fifo.g_entry[9].stored[54]`` to ``g_entry[2].stored[55]``); the
flow's hold margin is 5 ps. The top ECO's VSS reduction is again the
narrowest margin, 20.3% against the 20% goal.

Own scripts:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift and four-state reset simulation, final netlists
     - PASS at both levels, every chain whole with its spare flops
   * - power estimate, synthesized netlists
     - 258.77 against 200.08 mW, ratio 1.293, PASS
   * - routed power, gate-level activity over half-symbol windows
     - 104.79 against 79.85 mW of standard cells, ratio 1.312, PASS
   * - gated clocks, routed run and estimate
     - PASS, every pin of 1,142 gated branches (51,399 and 49,387 pins)
       holds its gate's simulated activity in both workloads, and the
       solver's six gates stay shut in the sustained window
   * - IR maps of the frozen databases at virus power
     - partition 0.30% / 0.31%, top 2.03% / 1.72% (VDD / VSS); the top's VDD
       map is over its 2.0% share, reported and not failed (the frozen
       top's sign-off gives 1.399%)
   * - IR maps of the ECO databases at virus power
     - partition 0.22% / 0.20%, top 1.52% / 1.27%, every level within its
       share, drawn with 20.38 mW for the busiest partition and 184.79 mW
       at the top
   * - combined IR at 1.25 times power, frozen
     - virus 2.90% / 2.53%, sustained 1.62% / 1.91%, PASS
   * - combined IR at 1.25 times power, ECO
     - virus 2.18% / 1.84%, sustained 1.31% / 1.38%, PASS
   * - per-rail drop of the ECO against the frozen database
     - partition 25.6% / 43.8% lower, top 23.2% / 20.3% lower, PASS
   * - flat timing, frozen
     - setup +12.8 ps (func, SS), hold +5.8 ps (FF), clk spread 24.9 ps
       (spare flops listed apart, 25.2 ps), PASS
   * - flat timing, ECO
     - setup +12.5 ps (func, SS), hold +5.8 ps (FF), clk spread 24.6 ps,
       PASS
   * - Vt mix
     - SLVT 11.3% of the partition, 9.9% of the top's own cells, 11.1% of
       the block's 224,947 cells, PASS
   * - layout report, frozen levels
     - PASS; partition 53.0% at the floorplan, 55.2% placed, 56.2% routed
   * - spare report, final and ECO databases of both levels
     - PASS; 38 and 56 complete groups, 19.2 and 24.3 um at most from a
       group, revision ties wired to 0x01
   * - spare report and base-layer compare, bad cases
     - both fail as expected
   * - hand-off
     - 66 files from the ECO databases under ``build/handoff``, the spare
       lists and the spare report among them, the manifest naming 0ff0a3d
       with one file changed since (``runs/signoff.csv``)

The GDS files of this run have the same SHA-256 as those of the working
build at 0ff0a3d, and ``make base-compare`` finds their 13 base layers
identical:

.. list-table::
   :header-rows: 1

   * - GDS
     - this run and the working build
     - base-layer compare
   * - ``bsc_chain``
     - ``311f2d01e0bc``
     - PASS, 13.3 s
   * - ``bsc``
     - ``7b92a84db1b3``
     - PASS, 55.0 s
   * - ``bsc_chain_eco``
     - ``5ec51bff6785``
     - PASS, 13.5 s
   * - ``bsc_eco``
     - ``bf1ebab69f25``
     - PASS, 60.3 s

Since these files are equal byte for byte, the compare shows no more than
their equality here. Between the frozen partition and its ECO it fails on 6
of the 13 layers, in a box from (54.4, 68.3) to (56.4, 147.7) um that holds
exactly the two clock leaf buffers that the ECO moved: the IR ECO is not a
metal-only change, as its moved cells say.

``signoff run --release`` then ran on each of the four configurations in the
same clone, each with its own output folder, each started once the main run
had recorded that configuration's figures:

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain``
     - about 31 min
     - SIGNOFF PASS, 29 passed (record included)
   * - ``bsc``
     - about 64 min
     - SIGNOFF PASS, 30 passed (levels and record included)
   * - ``bsc_chain_eco``
     - about 32 min
     - SIGNOFF PASS, 30 passed (frozen and record included)
   * - ``bsc_eco``
     - about 44 min
     - SIGNOFF PASS, 31 passed (frozen, levels and record included)

They ran beside the main run and beside each other, so their times are
longer than its own, and are read from their logs' start and end. As
before, each plain run counts one check fewer, ``record``.
``signoff/pending`` is empty, so nothing of the project stands open beside
these verdicts. A CI run of fb4da72 from a clean clone with an empty home
folder passed in 16 min under the load of a release run.


Release 1.1
-----------

``make -k signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
dbb6709 beside the locked limits, with an empty ``build/`` and an empty home
folder, and ended after 137 min 29 s with exit 0: every target passed. The release differs
from 1.0.1 by the solver's six clock gates (review row P2). The partition's
RTL is unchanged, and its netlists, DEFs and GDS files equal release 1.0.1's
(run record *Clock gating of the idle solver*). The top was laid out again
from synthesis, and the IR hot-spot ECO was applied to it by its own script
with its frozen table taken from the new top's sign-off. A first start from
cec3e2e was stopped during the top's sign-off, because the top ECO still
scaled its estimate by release 1.0's frozen drops and its moved-cells file
gave release 1.0's clock spread margin as its reason; both were fixed in
65f2bd1 and dbb6709.

.. list-table:: Sign-off of the four configurations
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain`` (frozen)
     - 15 min 47 s
     - SIGNOFF PASS, 28 passed
   * - ``bsc`` (frozen)
     - 32 min 43 s
     - SIGNOFF PASS, 29 passed
   * - ``bsc_chain_eco``
     - 17 min 25 s
     - SIGNOFF PASS, 29 passed (frozen included)
   * - ``bsc_eco``
     - 36 min 38 s
     - SIGNOFF PASS, 30 passed (frozen and levels included)

Each plain run counts one check fewer than its ``--release`` run below, and
the same held in release 1.0.1 (28, 29, 29, 30 against 29, 30, 30, 31) and
in release 1.0. The check is ``record``: with ``--record`` it writes the
run's figures to ``runs/signoff.csv`` and is not applicable, while
``--release`` compares the figures with that file and counts it as passed.

.. list-table:: Figures of the frozen and ECO databases
   :header-rows: 1

   * - figure
     - ``bsc_chain``
     - ``bsc_chain_eco``
     - ``bsc``
     - ``bsc_eco``
   * - setup slack at SS
     - +38.2 ps
     - +38.3 ps
     - +18.0 ps
     - +18.3 ps
   * - hold slack at FF
     - +8.1 ps
     - +8.1 ps
     - +8.2 ps
     - +8.2 ps
   * - IR drop at virus power, VDD
     - 0.247%
     - 0.181% (26.8% lower)
     - 1.369%
     - 1.051% (23.2% lower)
   * - IR drop at virus power, VSS
     - 0.316%
     - 0.188% (40.4% lower)
     - 1.269%
     - 1.012% (20.3% lower)
   * - power, sign-off's own run
     - 17.32 mW
     - 17.32 mW
     - 153.38 mW
     - 153.39 mW
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 99.2%
     - 99.1% / 99.2%
     - 98.9% / 98.5%
     - 98.9% / 98.5%

The frozen top's worst drops now sit at the supply pins of partitions 0 and
5 (1.369% and 1.269%), where release 1.0.1's sat at clock leaf buffers on
the spine's north edge (1.522% and 1.321%). The sign-off's own virus run
spans the whole test, in which the solver is idle part of the time, and with
its clock gated the block draws 153.38 mW there against 156.62 mW. The ECO's
straps bring both rails more than 20% under the frozen drops, VSS by the
narrowest margin (20.3%).

Own scripts:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift and four-state reset simulation, final netlists
     - PASS at both levels, with the solver's gates transparent in shift
   * - power estimate, synthesized netlists
     - 258.88 against 200.10 mW, ratio 1.294, PASS
   * - routed power, gate-level activity over half-symbol windows
     - 101.07 against 76.18 mW of standard cells, ratio 1.327, PASS
   * - gated clocks, routed run and estimate
     - PASS, every pin of 1,142 gated branches (56,195 and 49,387 pins)
       holds its gate's simulated activity in both workloads, and the
       solver's six gates stay shut in the sustained window
   * - power by unit
     - written; the solver's own power in the sustained window is 0.11 mW
   * - IR maps of the frozen databases at virus power
     - partition 0.31% / 0.44%, top 1.96% / 1.67% (VDD / VSS); the
       partition's VSS map is over its 0.4% share, reported and not failed
   * - IR maps of the ECO databases at virus power
     - partition 0.22% / 0.20%, top 1.33% / 1.21%, every level within its
       share, drawn with 20.00 mW for the busiest partition and 181.07 mW
       at the top
   * - combined IR at 1.25 times power, frozen
     - virus 2.84% / 2.64%, sustained 1.59% / 2.04%, PASS
   * - combined IR at 1.25 times power, ECO
     - virus 1.94% / 1.77%, sustained 1.18% / 1.37%, PASS
   * - per-rail drop of the ECO against the frozen database
     - partition 26.8% / 40.4% lower, top 23.2% / 20.3% lower, PASS
   * - flat timing, frozen
     - setup +11.3 ps (func, SS), hold +8.4 ps (FF), clk spread 20.9 ps,
       PASS
   * - flat timing, ECO
     - setup +11.2 ps (func, SS), hold +8.3 ps (FF), clk spread 20.8 ps,
       PASS
   * - Vt mix
     - SLVT 11.1% of the partition, 7.8% of the top's own cells, 10.5% of
       the block's 222,390 cells, PASS
   * - layout report, frozen levels
     - PASS; spine's clk spread within 30 ps
   * - hand-off
     - 62 files from the ECO databases under ``build/handoff``, the manifest
       naming dbb6709 with one file changed since (``runs/signoff.csv``,
       which ``--record`` rewrote and which is committed after the run)

The GDS files of this run have the same SHA-256 as those of the working
build, which laid out the same files (the top's GDS written by ``make
gds-top``, the ECO top's by ``make ir-eco-top``). The partition's equal
release 1.0.1's:

.. list-table::
   :header-rows: 1

   * - GDS
     - this run
     - working build
   * - ``bsc_chain``
     - ``d9581ee0f95b``
     - ``d9581ee0f95b``
   * - ``bsc``
     - ``0741009736ea``
     - ``0741009736ea``
   * - ``bsc_chain_eco``
     - ``2df3693cb491``
     - ``2df3693cb491``
   * - ``bsc_eco``
     - ``b32aa75d134c``
     - ``b32aa75d134c``

``signoff run --release`` then ran on each of the four configurations in the
same clone, each with its own output folder, each started once the main run
had recorded that configuration's figures:

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain``
     - 30 min 17 s
     - SIGNOFF PASS, 29 passed (record included)
   * - ``bsc``
     - 67 min 8 s
     - SIGNOFF PASS, 30 passed (levels and record included)
   * - ``bsc_chain_eco``
     - 34 min 40 s
     - SIGNOFF PASS, 30 passed (frozen and record included)
   * - ``bsc_eco``
     - 53 min 3 s
     - SIGNOFF PASS, 31 passed (frozen, levels and record included)

They ran beside the main run, so their times are longer than its own.
``signoff/pending`` is empty, so nothing of the project stands open beside
these verdicts. A CI run of 91b8043 from a clean clone with an empty home
folder passed in 14 min 48 s, and one of 597a412, which holds every script
of this release, in 15 min 30 s.

Release 1.0.1
-------------

``make -k signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
bd4d79c beside the locked limits, with an empty ``build/`` and an empty home
folder, and ended after 129 min 10 s with exit 2: ``make -k`` ran every
target, and only ``power-routed`` failed, on the ratio. The release differs
from 1.0 by the gated clock check in both power runs (``make
gated-clocks``), the exact power in the IR maps and the combined table, and
GDS files written without time stamps. Nothing in the design or its layout
scripts changed, and the final DEFs of all four databases equal release
1.0's (``8d44f68cc3a7``, ``8bcae526e0b7``, ``b825b275e583``,
``387defa37f8d``). Every figure of the sign-off equals release 1.0's, so
``--record`` left ``runs/signoff.csv`` as it was.

.. list-table:: Sign-off of the four configurations
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain`` (frozen)
     - 15 min 48 s
     - SIGNOFF PASS, 28 passed
   * - ``bsc`` (frozen)
     - 31 min 52 s
     - SIGNOFF PASS, 29 passed
   * - ``bsc_chain_eco``
     - 15 min 57 s
     - SIGNOFF PASS, 29 passed (frozen included)
   * - ``bsc_eco``
     - 32 min 2 s
     - SIGNOFF PASS, 30 passed (frozen and levels included)

Setup and hold slack, IR drop, power, mutants and coverage are those of the
table in section Release 1.0. The own scripts gave:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift and four-state reset simulation
     - PASS at both levels
   * - power estimate, synthesized netlists
     - ratio 1.258, PASS
   * - routed power
     - **FAIL**: virus 101.04 mW against 84.39 mW of standard cells, ratio
       1.197 against 1.20 (``signoff/pending``)
   * - gated clocks, routed run and estimate
     - PASS, every pin of 1,136 gated branches (51,801 and 45,169 pins)
       holds its gate's simulated activity in both workloads
   * - IR maps, frozen and ECO, at virus power
     - frozen partition 0.31% / 0.44% (VSS over its share, reported), top
       1.92% / 1.72%; ECO partition 0.22% / 0.20%, top 1.32% / 1.25%, drawn
       with 19.98 mW for the busiest partition and 181.04 mW at the top
   * - combined IR at 1.25 times power, ECO
     - virus 1.924% / 1.821%, sustained 1.595% / 1.526%, PASS
   * - per-rail drop of the ECO against the frozen database
     - partition 26.8% / 40.4% lower, top 27.5% / 23.2% lower, PASS
   * - flat timing, ECO
     - setup +9.3 ps (func, SS), hold +7.9 ps (FF), clk spread 27.5 ps, PASS
   * - Vt mix and layout report
     - SLVT 11.0% of the block's 222,808 cells, PASS; layout report PASS
   * - hand-off
     - 62 files from the ECO databases, manifest naming bd4d79c with no
       file changed since

The GDS files of this run have the same SHA-256 as a second build of the
same commit in the working tree, where the top's GDS was written twice and
the ECO top's once from the same DEFs and partition layouts. The
partition's GDS files also equal those of release 1.0, which were already
written without time stamps:

.. list-table::
   :header-rows: 1

   * - GDS
     - this run
     - second build
   * - ``bsc_chain``
     - ``d9581ee0f95b``
     - ``d9581ee0f95b``
   * - ``bsc``
     - ``1651394c4d27``
     - ``1651394c4d27`` (twice)
   * - ``bsc_chain_eco``
     - ``2df3693cb491``
     - ``2df3693cb491``
   * - ``bsc_eco``
     - ``e45235042eb9``
     - ``e45235042eb9``

``signoff run --release`` then ran on each of the four configurations in the
same clone, each with its own output folder, the first three while the main
run went on:

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain``
     - 30 min 22 s
     - SIGNOFF PASS, 29 passed (record included)
   * - ``bsc``
     - 61 min 39 s
     - SIGNOFF PASS, 30 passed (levels and record included)
   * - ``bsc_chain_eco``
     - 41 min 9 s
     - SIGNOFF PASS, 30 passed (frozen and record included)
   * - ``bsc_eco``
     - 60 min 45 s
     - SIGNOFF PASS, 31 passed (frozen, levels and record included)

As in release 1.0, the release bars do not read the project's own rows of
``signoff/pending``, so the routed power ratio stays open beside these
verdicts, and release 1.0.1 is not signed off. A CI run of 26072a6 from a
clean clone with an empty home folder passed in 15 min 8 s; the later
commits change documents only.

Release 1.0
-----------

``make -k signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
83fd425 beside the locked limits, with an empty ``build/`` and an empty home
folder, and ended after 125 min 9 s with exit 2: ``make -k`` ran every target, and only
``power-routed`` failed, on the ratio. It rebuilt both levels from the
RTL to GDS, ran the whole sign-off of the frozen partition and top, applied
the IR hot-spot ECO to each routed database (partition first, the top
assembled with the partition's ECO views and GDS), ran the whole sign-off of
both ECO databases, and then the project's own scripts and the hand-off. The
frozen and ECO databases equal those of the working build (final DEFs
``8d44f68cc3a7`` and ``8bcae526e0b7`` frozen, ``b825b275e583`` and
``387defa37f8d`` after the ECO). An earlier start from 0bd945e, before the
ECO stages were committed, gave SIGNOFF PASS for both frozen levels and was
stopped. A second start from 83fd425 without ``--record`` was stopped
after ten minutes, because the ECO levels' record check needs their rows in
``runs/signoff.csv``.

.. list-table:: Sign-off of the four configurations
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain`` (frozen)
     - 15 min 30 s
     - SIGNOFF PASS, 28 passed
   * - ``bsc`` (frozen)
     - 29 min 38 s
     - SIGNOFF PASS, 29 passed
   * - ``bsc_chain_eco``
     - 14 min 39 s
     - SIGNOFF PASS, 29 passed (frozen included)
   * - ``bsc_eco``
     - 33 min 13 s
     - SIGNOFF PASS, 30 passed (frozen and levels included)

The record check was not applicable in this run, since ``--record`` wrote
the figures to ``runs/signoff.csv`` instead of comparing them; the
``--release`` runs below compared them.

.. list-table:: Figures of the frozen and ECO databases
   :header-rows: 1

   * - figure
     - ``bsc_chain``
     - ``bsc_chain_eco``
     - ``bsc``
     - ``bsc_eco``
   * - setup slack at SS
     - +38.2 ps
     - +38.3 ps
     - +18.6 ps
     - +19.6 ps
   * - hold slack at FF
     - +8.1 ps
     - +8.1 ps
     - +7.7 ps
     - +7.7 ps
   * - IR drop at virus power, VDD
     - 0.247%
     - 0.181% (26.8% lower)
     - 1.522%
     - 1.104% (27.5% lower)
   * - IR drop at virus power, VSS
     - 0.316%
     - 0.188% (40.4% lower)
     - 1.321%
     - 1.014% (23.2% lower)
   * - goal on the worse rail
     -
     - at most 0.2529%
     -
     - at most 1.2179%
   * - power, sign-off's own run
     - 17.32 mW
     - 17.32 mW
     - 156.62 mW
     - 156.63 mW
   * - cells moved, nets routed again
     -
     - 14, 141
     -
     - 0, 171
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.1% / 99.2%
     - 99.1% / 99.2%
     - 98.9% / 98.5%
     - 98.9% / 98.5%

Own scripts:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift simulation, final netlists
     - PASS at both levels, every chain shifts its pattern intact
   * - four-state reset simulation
     - PASS at both levels, no control output unknown after reset
   * - power estimate, synthesized netlists
     - ratio 1.258, PASS
   * - routed power, gate-level activity over half-symbol windows
     - **FAIL**: virus 101.04 mW against 84.39 mW of standard cells, ratio
       1.197 against 1.20 (``signoff/pending``)
   * - IR maps of the frozen databases at virus power
     - partition 0.31% / 0.44%, top 1.92% / 1.72% (VDD / VSS); the
       partition's VSS map is over its 0.4% share, reported and not failed
   * - IR maps of the ECO databases at virus power
     - partition 0.22% / 0.20%, top 1.32% / 1.25%, every level within its
       share
   * - combined IR at 1.25 times power, frozen
     - virus 2.79% / 2.69%, sustained 2.20% / 2.16%, PASS
   * - combined IR at 1.25 times power, ECO
     - virus 1.92% / 1.82%, sustained 1.60% / 1.53%, PASS
   * - per-rail drop of the ECO against the frozen database
     - partition 26.8% / 40.4% lower, top 27.5% / 23.2% lower, PASS
   * - flat timing, frozen
     - setup +9.4 ps (func, SS), hold +7.8 ps (FF), clk spread 29.8 ps, PASS
   * - flat timing, ECO
     - setup +9.3 ps (func, SS), hold +7.9 ps (FF), clk spread 27.5 ps, PASS
   * - Vt mix
     - SLVT 11.1% of the partition, 10.7% of the top's own cells, 11.0% of
       the block's 222,808 cells, PASS
   * - layout report, frozen levels
     - PASS; spine's clk spread within 30 ps
   * - hand-off constraints
     - each of the four SDCs stands alone and reads back within 0.1 ps of
       the project's worst slacks
   * - hand-off
     - 62 files from the ECO databases under ``build/handoff`` with their
       manifest

``signoff run --release`` then ran on each of the four configurations in the
same clone, each with its own output folder, after ``runs/signoff.csv`` held
the run's figures:

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - ``bsc_chain``
     - 30 min 2 s
     - SIGNOFF PASS, 29 passed (record included)
   * - ``bsc_chain_eco``
     - 30 min 13 s
     - SIGNOFF PASS, 30 passed (frozen and record included)
   * - ``bsc``
     - 49 min 22 s
     - SIGNOFF PASS, 30 passed (levels and record included)
   * - ``bsc_eco``
     - 51 min 14 s
     - SIGNOFF PASS, 31 passed (frozen, levels and record included)

The four ran two at a time beside the end of the main run, so their times
are longer than the main run's. The release bars do not read the project's
own rows of ``signoff/pending``, so the routed power ratio, which is such a
row, stays open beside these verdicts.

The hand-off of this run holds 62 files from the ECO databases, its manifest
naming 83fd425 with one file changed since (``runs/signoff.csv``, which
``--record`` rewrote and which is committed after the run). A CI run of
1d5b451 from a clean clone with an empty home folder passed in 15 min 6 s.

Run from 49eb597, at the locked outline
---------------------------------------

``make -k signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
49eb597 beside the locked limits (so the lock check compared them and
passed), with an empty ``build/`` and an empty home folder, and ended with
exit 0 after 75 min 29 s. ``-k`` lets every script run even if one fails;
none did. It rebuilt both levels from the RTL to GDS at the locked outline,
the top's ECO stage included, ran the whole sign-off of the partition and
then of the top, and then the project's own scripts. The layouts equal those
of the working build (the final DEFs' sha256 agree), so the figures of the
run record *Closure at the locked outline* hold for them.

Three earlier starts of this run were stopped. The first (1e0a335) showed the
scan stitching fault that the closure record describes (equiv and gatesim
failed on the partition). The second (e4c2684) and third (5daf484) were
stopped for the top's clock balance and, in the third, for sign-off's ir
check, which found the committed bump sources still at the old die's
positions: ``make sources-top`` rewrote them, and the top's sign-off now
checks them first.

The partition (16 min 3 s)::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS bsc_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top (32 min 1 s)::

    PASS  ir           2 of 2 items passed, 850 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``bsc_chain``
     - ``bsc``
     - first full pass (partition, top)
   * - setup slack at SS
     - +38.2 ps
     - +18.6 ps
     - +35.4, +14.1 ps
   * - hold slack at FF
     - +8.1 ps
     - +7.7 ps
     - +5.0, +6.7 ps
   * - die area (goal)
     - 14,048 um2 (13,600 to 14,450)
     - 153,590 um2 (at most 161,000)
     - 13,102, 144,822 um2
   * - IR drop at virus power, VDD / VSS
     - 0.247% / 0.316% (0.4%)
     - 1.522% / 1.321% (2.0%)
     - 0.203% / 0.217%, 1.421% / 1.450%
   * - power, sign-off's own run
     - 17.32 mW
     - 156.62 mW, the partitions included
     - 17.29, 156.97 mW
   * - clock skew at the registers
     - 14.3 ps
     - 21.3 ps
     - 12.4, 15.7 ps
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - the same
   * - coverage, lines / branches
     - 99.1% / 99.2%
     - 98.9% / 98.5%
     - the same

Every slack grew. The partition gained hold from the scan chains stitched in
the tree's order, and the top gained setup from hold cells that no longer sit
on its critical paths; flat setup shrank by 2 ps (below). The partition's VSS
drop rose from 0.217% to 0.316%, at a clock leaf buffer as before
(clkbuf_leaf_78_clk); the cause was not analysed here, and the IR hot-spot
ECO is to take it up.

Own scripts:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift simulation, final netlists
     - every chain of both levels shifts its pattern intact
   * - four-state reset simulation
     - no control output unknown after reset, at both levels
   * - power estimate, synthesized netlists
     - ratio 1.258
   * - routed power, gate-level activity (2,048-cycle windows)
     - virus 98.97 mW against 75.47 mW of standard cells, ratio 1.311
   * - IR maps at virus power
     - partition 0.31% / 0.44%, top 1.67% / 1.54% (VDD / VSS); the
       partition's VSS map is over its 0.4% share, and the script reports it
       without failing, as sign-off judges IR (listed in ``signoff/pending``)
   * - flat timing
     - setup +9.4 ps (func, SS), hold +7.8 ps (FF), clk spread 29.8 ps
   * - Vt mix
     - SLVT 11.1% of the partition, 10.7% of the top's own cells, 11.0% of
       the block's 222,808 cells
   * - layout report
     - partition 53.0% at the floorplan, 56.2% routed; spine's clk spread
       13.2 ps, flat 29.8 ps
   * - hand-off
     - 35 files under ``build/handoff`` with their manifest, the constraints
       among them stand-alone

``make combined-ir`` then ran in the same clone on the run's reports and
maps: at 1.25 times virus power the block drops 2.47% on VDD and 2.47% on
VSS (map figures, above sign-off's), 2.15% and 2.11% for the sustained
workload, all within 3%. Not run: the sign-off command's ``--release`` bars.

First full pass, from 904e02c
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
904e02c, with an empty ``build/`` and an empty home folder. It rebuilt both
levels from the RTL to GDS, the top's ECO stage included, ran the whole
sign-off of the partition and then of the top, and then the project's own
scripts. The clone has no copy of the locked limits beside it, so the lock
check printed N/A there; the limits in ``signoff/`` are the locked ones, and
the lock check passes in the working checkout.

Sign-off
~~~~~~~~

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
~~~~~~~~~~~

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
