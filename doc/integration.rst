Bolsena-BSC integration notes
=============================

Bolsena-BSC (``bsc``) is handed to chip integration as a hard block of
750.464 x 204.660 um in ASAP7. It abuts the FFT and the equalizer on its north edge
and takes its register port and test pins on its west edge. The modem has
two of them, each with its own ports, register port and test pins. Inside,
the block holds a spine of top-level logic along the north edge and eight
chain partitions below it. *Bolsena-BSC specification* derives its
floorplan, clocks and budgets, and *Bolsena-BSC interface* specifies its
ports and registers.

Views
=====

The Makefile builds every view from a clean checkout. None of them is
committed to the repository.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - The block with its eight partitions and the kit's standard cells
       merged in. The kit has only an abstract view of ``fakeram_256x64``,
       so the 32 SRAMs appear as references without geometry, and the chip
       must supply the memory's layout.
   * - LEF
     - Outline, pins, routing obstructions and the supply pins on M9.
   * - Liberty
     - Timing view of the block at the slow, fast and typical corners,
       with the clock insertion delay of its trees. The views are written
       with the ``func`` clocks and with ``scan_en`` and ``scan_mode`` left
       free, so the scan arcs stay in them.
   * - netlist
     - Verilog of the top and of the partition after routing, with the scan
       chains stitched.
   * - SPEF
     - Parasitics of the top and of the partition, one extraction of each
       with the kit's rules.
   * - SDC
     - The ``func`` and ``shift`` modes of each level, each in one file
       that reads on its own.
   * - pin order
     - ``flow/top/pin_order.txt``, the order that the pin script used on the
       north and west edges.
   * - IR maps
     - Static drop of VDD and VSS for the sustained workload and for the
       power virus.
   * - timing reports
     - Each level in each mode at each corner.

The kit's SRAM model is typical only, so every figure that rests on the SRAM
timing is an estimate.

Hand-off
========

``make handoff`` gathers the views and reports of the IR hot-spot ECO
databases of both levels into ``build/handoff``. It
first checks that every input exists, and where one is missing it names the
make target that builds it and stops before anything is copied, so the folder
never holds a partial set. The block's own LEF and Liberty views and the
hand-off constraints are rewritten on the way when their inputs have
changed. Everything else,
including the sign-off, power and IR runs, is taken as it stands.
``MANIFEST.txt`` gives the commit, the number of files changed or added since
that commit, and the SHA-256 of every file, so a copy can be checked with
``grep -v '^#' MANIFEST.txt | sha256sum -c``. Both levels' GDS files are
written without time stamps, so a rebuild of the same commit gives the same
checksums for them, and the manifest shows whether a rebuilt layout matches.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``bsc/bsc.gds``, ``bsc_chain/bsc_chain.gds``
     - Layout of each level. The top's holds the eight partitions.
   * - ``bsc/bsc.lef``, ``bsc_chain/bsc_chain.lef``
     - Outline and pins of each level. Every occupied layer is blocked over
       the whole outline.
   * - ``bsc/bsc_slow.lib``, ``bsc_fast.lib``, ``bsc_typical.lib`` and the
       same three for ``bsc_chain``
     - Timing view of each level at each corner. Each corner is written in a
       session with only that corner loaded, because with several corners
       loaded the fast view takes the slow clock-to-output and hides hold
       misses above it.
   * - ``bsc/bsc.v``, ``bsc_chain/bsc_chain.v``
     - Routed netlist without fillers. The top instantiates ``bsc_chain``
       eight times.
   * - ``bsc/bsc.spef``, ``bsc_chain/bsc_chain.spef``
     - Parasitics of each level.
   * - ``bsc/pin_order.txt``, ``bsc_chain/pin_order.txt``
     - Pin order of each level.
   * - ``bsc/signoff_report.json``, ``bsc_chain/signoff_report.json``
     - Sign-off report of each ECO level, with its verdict, timing and
       other figures.
   * - ``bsc/timing/``, ``bsc_chain/timing/``
     - Sign-off's setup and hold reports of each level in each mode
       (``func``, ``shift``) at each corner (SS, TT, FF), for example
       ``bsc/timing/func_SS_setup.rpt``.
   * - ``bsc/eco_moved_cells.txt``, ``bsc_chain/eco_moved_cells.txt``
     - Every cell that the IR hot-spot ECO moved, with its old and new
       place.
   * - ``bsc/spares.csv``, ``bsc_chain/spares.csv``
     - Every spare cell of each level, with its group, cell, place and
       orientation, for a metal-only fix.
   * - ``bsc/revision_ties.csv``
     - Place of the tie-cell pair of each revision bit of the ID register,
       and which cell drives the bit now.
   * - ``reports/spare_report.txt``
     - The spare report of both levels' final and ECO databases: counts,
       groups, largest distance to a group and the revision byte's wiring.
   * - ``constraints/bsc_func.sdc``, ``bsc_shift.sdc``
     - The ``func`` and ``shift`` modes of the top, described under
       Hand-off constraints.
   * - ``constraints/bsc_chain_func.sdc``, ``bsc_chain_shift.sdc``
     - The same modes of the partition, for timing it alone.
   * - ``ir/summary.txt`` and eight PNG maps
     - Static drop of VDD and VSS at both ECO levels for the sustained
       workload (``workload_s4``) and the power virus (``virus_s4``), with
       each worst drop against its limit.
   * - ``ir/combined.txt``
     - Drop of both levels added, at 1.25 times the power of each workload,
       against 3%.
   * - ``power/summary.txt``
     - Power of the routed block in both workloads.
   * - ``reports/flat_timing.txt``
     - Timing across the hierarchy of the ECO databases in each mode at
       each corner, with the clock spread of the registers.
   * - ``reports/layout_report.txt``
     - Utilization at each stage, clock latency and clock-pin slew of both
       frozen levels, which the ECO changes only by its moved buffers.
   * - ``reports/vt_mix.txt``
     - Share of each Vt at each level and in the whole block.

The view writer drops every exception given with ``-to``. The views therefore
keep the combinational arc from ``reg_rst_n`` to ``reg_ack``, at least
450 ps in the slow view of ``make abstract-top``, which the block's own
constraints exclude. The chip should set the same false path.

A hand-off taken while a sign-off is running can leave out both sign-off
reports with ``make handoff HANDOFF_WITHOUT_SIGNOFF=1``. The manifest then
states that they are missing. ``make handoff-bad`` shows that the hand-off
stops and copies nothing when the routed power summary is missing.

Hand-off constraints
====================

Each level has one SDC for each mode, and each file reads on its own. It
sources no other file and calls no procedure outside the timer.
``make handoff-sdc`` writes the files from the project's constraints of the
mode, read on the level's final layout at SS and FF, and keeps their text,
comments and exceptions as they are. Two things change. The project's
constraints ask the sign-off command's ``at_mean_arrival`` for the reference
pin of each clock, and a hand-off file names the pin that it chose instead.
That procedure also sets the clocks propagated once the trees are built, so
each file does this itself. The branches that only the flow takes stay in
the text and do nothing, because each file sets its mode's variables first.

The port budgets count from the mean clock arrival at the registers, not
from the clock pin of the block. Every input and output delay therefore
names a reference pin, the clock pin of the register whose arrival lies
nearest the mean of its tree at both corners. On the first full pass, for
example, the partition's ``func`` file holds the line

.. code-block:: tcl

   set at_clk {-clock clk -reference_pin {u_pilot.pack[41]$_DFFE_PP_/CLK}}

and gives every port delay with ``{*}$at_clk``. The top's files name a
register of the top for ``clk`` and one for ``reg_clk``, because the
partitions are timed through their views there. The partition's files name a
register inside ``bsc_chain`` and apply when the partition is timed alone
with its own netlist and SPEF. A reference pin belongs to the routed
netlist, so each file fits only the netlist and SPEF of the same hand-off.

The sign-off command reads the project's constraints in a session of its own
for each corner and picks the register nearest the mean at that corner
alone. A hand-off file keeps one register for both corners, so port paths
can time slightly apart from the sign-off report. On the first full pass the
``func`` files moved them by at most 3.7 ps against the project's
constraints read one corner at a time, in the partition's setup at FF. At
the top the largest move was 3.6 ps, in the hold of the outputs at FF.

``make handoff-sdc`` checks every file before the hand-off takes it. The
file is read alone on the routed netlist in a fresh session, and its worst
setup and hold slack at SS and FF, over all paths and over the paths from
the inputs and to the outputs, must be within 0.1 ps of those of the
project's constraints. A warning while the file is read fails it, and so
does a ``source``, a call of ``at_mean_arrival`` or a path into the sign-off
command's folder. A warning of the first timing update that the project's
constraints give as well is listed and not failed. At the top this is the
timer's note that the case analysis on ``scan_en`` and ``scan_mode`` stops
at the partitions' timing views, which keep the scan arcs.
``make handoff-sdc-bad`` shows the check failing on the partition's ``func``
file with the sign-off command's SDC file sourced again, 10 ps more setup
uncertainty and a port that does not exist.

Placing the block
=================

The block is placed R0 so that its north edge faces the FFT and the
equalizer. The FFT's pins must meet the FFT group from the west corner, in
the bit-interleaved order of the pin-order file, and the equalizer's pins
the equalizer group at the east end. The block uses every layer from M1 to M9
over its whole area, so chip-level wires go around it. The block's own grid
ends in M9 straps, one VDD and one VSS strap under each column of a
50 um checkerboard of bumps. The top's IR run assumes that grid centred on
the block. A chip that places the bumps elsewhere relative
to the block must repeat that run.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - notes
   * - ``clk``
     - 1,105.92 MHz in ``func``, 100 MHz in ``shift``
     - Core clock, nine times the 122.88 MHz sample base. It enters on the
       north edge beside the equalizer group.
   * - ``reg_clk``
     - 122.88 MHz in ``func``, 100 MHz in ``shift``
     - Register clock, asynchronous to ``clk``. It enters on the west edge.
   * - ``rst_n``
     - at least 8 ``clk`` cycles low
     - Core reset, active low, asserted asynchronously.
   * - ``reg_rst_n``
     - at least 4 ``reg_clk`` cycles low
     - Register reset, active low, asserted asynchronously.

The block's timing assumes 27 ps of setup and 8 ps of hold uncertainty on
both clocks. Each clock's insertion delay into the block is in the Liberty
view, so the chip's clock tree can balance the block against its neighbours.
Inside the block the top's tree delivers ``clk`` to each partition's clock
pin early by the partition's own insertion delay, so the registers of the
spine and of the partitions receive the clock together, within 30 ps at SS.
The port budgets count from that mean register arrival.

Both resets are synchronized inside the block, so the chip may assert them
at any time and release them without regard to the clocks. Either may be used
alone, and *Bolsena-BSC interface*, section Resets, gives what happens.
``fft_ready``, ``layer_valid`` and ``reg_ack`` fall as soon as their
domain's reset pin falls, which is the only time they change away from a
clock edge. After a core reset ``fft_ready`` stays low until the register
file has sent every setting again, and after a register reset the register
port waits until the defaults are back in the core. In ``scan_mode`` the
reset pins drive the resets directly.

Boundary timing
===============

The block is closed against the port budgets of *Bolsena-BSC
specification*, section Port budgets: 450 ps from the FFT, 360 ps to and
from the equalizer and 3.7 ns each way on the register port, with a
``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output. Every FFT
input is captured by a register under its pin, and every equalizer output
and ``fft_ready`` come from a register under their pins, so the block adds
little wire to the chip's side of these paths.

Power
=====

The block has one supply net, VDD, and one ground net, VSS, both reached on
its M9 straps. It is timed, and its power and drop are judged, at SS,
0.63 V, 100 C. The chip's bumps stand at a 50 um pitch over the whole block, VDD and
VSS alternating in a checkerboard, and each bump column has one VDD and one
VSS strap on M9 under the bumps' footprint. Below them the top has M8 straps
every 10 um, M7 straps every 10.8 um down to the spine's own M5 and M6
straps and to each partition's M6 supply pins, and the partitions have M5
straps every 2.7 um over M1 and M2 rails.

The specification allows a static drop of 3% per rail at 1.25 times the
power of the virus, which is 2.4% at the virus power. The two levels add, so
the partition may take 0.4% and the top 2.0%, each in its own sign-off run.
The partition's run feeds it at every M6 supply pin, and the top's run
feeds the top at points under each bump and draws each partition's own
power through its M6 pins.

Under the power virus the block draws about 147 mW at SS in sign-off's own
power run (the eight partitions at 16.8 mW each, the 32 SRAMs counted at 2.5
mW each), and its routed standard cells 91 mW in the gate-level virus window,
against 71 mW in the sustained workload's window (run record *Release run
from a clean checkout*, section Release 1.3). The solver's clock is gated,
so a symbol without a solver pass draws less than one with it.

The hand-off is taken from the IR hot-spot ECO of both levels, which added
straps and vias over the hot spots of the frozen design and moved 8 clock
leaf buffers inside the partition by up to five sites (specification, section
IR hot-spot ECO). The netlists, pins and outline are those of the frozen
design. ``bsc_chain/eco_moved_cells.txt`` and ``bsc/eco_moved_cells.txt``
list every moved cell, and ``ir/combined.txt`` gives the combined drop of
both levels at 1.25 times the power of each workload. In the release run of
release 1.3, sign-off read 0.171% on VDD and 0.160% on VSS in the partition
and 1.256% and 1.209% at the top, and the combined drop at 1.25 times virus
power was 2.118% and 2.115% from the IR maps, whose powers are higher than
sign-off's. The frozen design before the ECO reached 3.051% on VDD there,
over the 3% limit, which is why the hand-off is the ECO's.

Test
====

The block has 35 scan chains, each with its own ``scan_in`` and ``scan_out``
pin on the west edge, shifted at 100 MHz on both clocks with ``scan_en`` and
``scan_mode`` at 1. In functional use ``scan_en`` and ``scan_mode`` must be
tied to 0 and ``scan_in`` to any fixed value. ``scan_mode`` holds the SRAMs
disabled, so the SRAMs are not covered by scan, and the block has no memory
self-test.

Metal-only revisions
====================

Both levels carry groups of spare cells for a fix in metal alone, and the ID
register's revision byte (ID[7:0]) is set by which tie cell each bit's net
reaches. A metal revision must leave every layer below M1 as it was. ``make
base-compare A=old.gds B=new.gds`` compares those layers of two GDS files and
fails on any difference, so the chip can check a revised block against the
base one before it replaces it. Software tells the layouts apart by
ID[7:0].

Release 1.2.1 was a metal revision of release 1.2 (ID 0x42534302).
Release 1.3 (ID 0x42534303) has new base layers at both levels, since its
fix reaches the partition's pilot capture, so it replaces release 1.2.1 as
a whole block and shares no mask with it. *Bolsena-BSC interface* lists each
revision's change under Revisions.

Instantiation
=============

The block has no parameters. An instance looks like this:

.. code-block:: systemverilog

   bsc u_bsc0 (
     .clk           (core_clk),
     .rst_n         (core_rst_n),
     .reg_clk       (ctrl_clk),
     .reg_rst_n     (ctrl_rst_n),
     .fft_valid     (fft0_valid),
     .fft_ready     (fft0_ready),
     .fft_data      (fft0_data),       // [191:0], chain c at [24c+23:24c]
     .fft_symbol    (fft0_symbol),     // [3:0]
     .fft_carrier   (fft0_carrier),
     .layer_valid   (eq0_valid),
     .layer_ready   (eq0_ready),
     .layer_data    (eq0_data),        // [63:0], layer l at [32l+31:32l]
     .layer_symbol  (eq0_symbol),      // [3:0]
     .layer_carrier (eq0_carrier),
     .reg_req       (bsc0_reg_req),
     .reg_write     (bsc0_reg_write),
     .reg_addr      (bsc0_reg_addr),   // [11:0]
     .reg_wdata     (bsc0_reg_wdata),  // [31:0]
     .reg_ack       (bsc0_reg_ack),
     .reg_rdata     (bsc0_reg_rdata),  // [31:0]
     .scan_en       (test_scan_en),
     .scan_mode     (test_scan_mode),
     .scan_in       (bsc0_scan_in),    // [34:0]
     .scan_out      (bsc0_scan_out)    // [34:0]
   );

After both resets the block runs with its register defaults: unit layer
weights, zero ramps, the solver enabled, pilots in symbols with tag 2 and the
occupancy of a full 400 MHz carrier. ``STATUS.settings_lost`` reads 1 until
software clears it. Software then sets ``PILOT_MASK`` for the tags that carry
pilots, the carrier spacing and the threshold, writes the layer weights and
commits them.
