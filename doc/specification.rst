=========================
Bolsena-BSC specification
=========================

Bolsena-BSC is the beam-squint compensating receive combiner of an FR2
handset modem. The modem's four antenna modules give eight dual-polarized
subarrays, and each subarray is steered by phase shifters, so the phase of
its receive chain walks across a 400 MHz carrier. The block takes the FFT
output of the eight chains, estimates each chain's delay and phase offset
from the pilots, removes that phase ramp, applies two layer weights per chain
and adds the eight chains into two layers. The modem has two such blocks.

The block is built in ASAP7 at 1,105.92 MHz, nine times the 122.88 MHz
sample base, as one top level (``bsc``) and eight copies of one hardened
chain partition (``bsc_chain``). It takes one subcarrier of every chain per
clock. A symbol of both carriers is 8,192 transfers, and at 120 kHz spacing a
symbol with its cyclic prefix lasts about 8.9 us, or about 9,860 cycles, so
the block keeps up with two 400 MHz carriers.

Ports, registers and what happens where requests meet are specified in
*Bolsena-BSC interface*. Figures marked (est.) are planning estimates. The
first synthesis replaces them with measured counts, and every measured figure
names the run that made it.

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - own cells, synthesized
     - memories
   * - top
     - ``bsc``
     - 1
     - about 28,350
     - none
   * - chain partition
     - ``bsc_chain``
     - 8, ``u_chain0`` to ``u_chain7``
     - about 20,350
     - four ``fakeram_256x64``

The partition is instantiated with no parameter override, so all eight copies
share one layout. The planned sizes were 26,000 cells for a partition and
16,000 for the top. The measured ones above come from the synthesis of the
closure run at the locked outline (run record *Closure at the locked
outline*): 20,363 cells in the partition and 28,352 at the top, of which the
solver takes about 17,900. The synthesized block holds about 191,000
instances and 32 SRAMs, and the routed block about 250,000, hold buffers and
clock trees included. The cell ceilings of the limits stay as they were.

The first synthesis of both levels gave the partition 16,231 cells at 16
subbands and 20,264 at 32, and the top's own logic about 28,700 at either
value. ``SUBBANDS`` is therefore 32, which brings the partition nearest its
estimate. The run record *First synthesis and the choice of SUBBANDS* gives
the counts.

The sizing parameter is ``SUBBANDS`` in ``bsc_pkg``, the number of fit
subbands per carrier. It was 16 for the first synthesis and could then be set
to 8, 16 or 32, whichever came nearest the estimates. It moves the partition's size
most, because each partition keeps two banks of 2 x ``SUBBANDS`` subband sums
of 40 bits, which is 2,560 flops at 16 subbands. Throughput does not depend
on it.

Data path and latency
=====================

Every cycle the FFT may offer one subcarrier of all eight chains (12-bit I and
Q each) with a symbol tag and a carrier tag. Symbol s of both carriers arrives
completely, in any interleaving of the carriers, before any subcarrier of
symbol s+1. The data path never stalls.

The table counts register stages from the accepting edge e at the FFT port,
which loads the top's input register. The partition's own edges are counted
from its input register edge n = e+1.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at
     - place
     - operation
   * - 1
     - e
     - spine, under the FFT pins
     - input register
   * - 2
     - e+1 (n)
     - partition, at its port edge
     - input register, after a crossing of up to about 700 um
   * - 3
     - e+2
     - partition
     - subcarrier counter, boundary detection, bank bits, phase accumulators
   * - 4
     - e+3
     - partition
     - sine table read
   * - 5
     - e+4
     - partition
     - interpolation to cosine and sine
   * - 6, 7
     - e+5, e+6
     - partition
     - data times rotator
   * - 8, 9
     - e+7, e+8
     - partition
     - two layer weights, ``out_data`` register at the port edge
   * - 10
     - e+9
     - spine, between the two partitions of a pair
     - first adder level (0+1, 2+3, 4+5, 6+7)
   * - 11
     - e+10
     - spine
     - second and third adder levels
   * - 12
     - e+11
     - spine, east half
     - rounding and saturation to 16-bit I and Q
   * - 13
     - e+12
     - spine, under the equalizer pins
     - output register, which is the head of the output FIFO

The data waits three cycles beside the rotator while the phase becomes a
cosine and sine. ``layer_valid`` rises after edge e+12, so the equalizer can
take the result at edge e+13, which is the 13 cycles of the interface. The
limit is 15, so two cycles are left for crossing registers that placement may
call for. Any such register goes into the spine, where it changes neither the
partition nor its budgets.

The output register is loaded directly while the FIFO is empty, so the FIFO
costs no latency. ``fft_ready`` is a registered function of a credit count
that covers every accepted subcarrier until the equalizer takes it, so
nothing is lost whatever ``layer_ready`` does. At the 13-cycle latency, 13
credits are in use in steady traffic, and the FIFO holds 14 entries so that
``fft_ready`` stays high. A crossing register added later needs one more
entry.

Pilots and the solver
=====================

Pilot capture
-------------

Every eighth subcarrier of a pilot symbol is a pilot, and ``PILOT_MASK`` says
which symbol tags carry pilots. The partition derotates each pilot against its
QPSK sequence, packs two pilots into one SRAM word and adds the occupied ones
into the sum of their subband. Symbol s writes SRAM bank s mod 2 of its
carrier and sum bank s mod 2. The solver reads bank s mod 2 during symbol s+1
while s+1 fills the other bank, so a single-port SRAM never sees a write and a
solver read in the same bank. The bank is the parity of a symbol counter that
toggles at each boundary.

The partial symbol after a core reset is combined as usual but captures no
pilots and starts no pass, because its subcarrier index, QPSK index and SRAM
address would all be wrong. After a core reset the first change of symbol
tag synchronizes both carriers, whether or not a carrier had a transfer in
the partial symbol. A carrier's first transfer after that boundary carries
the new tag and restarts k, so the symbol captures pilots on both carriers
and the top starts its pass at the next boundary as for any other pilot
symbol.

Guard band
----------

A 400 MHz carrier at 120 kHz carries at most 264 resource blocks, so 3,168 of
the 4,096 bins hold data and 464 guard bins at each end are empty.
``OCCUPIED`` holds the first and the last occupied bin, 464 and 3,631 after
reset. A pilot is occupied when its bin lies in that range, and the fit uses
occupied pilots only:

- A subband sum adds the occupied pilots of the subband.
- A subband with no occupied pilot is left out of the angles, the unwrap and
  the fit.
- A partly filled subband stands at the mean bin of its occupied pilots, and
  its weight in the fit is its number of occupied pilots.
- The residual pass reads back occupied pilots only.

Without these rules the empty guard subbands, whose sums are zero and whose
angle is meaningless, pull the fit. With 16 subbands of 32 pilots, the reset
occupancy gives on each carrier:

.. list-table::
   :header-rows: 1

   * - subbands
     - occupied pilots
     - bins
     - frequency used
     - weight
   * - 0 and 15
     - none
     - none
     - left out
     - none
   * - 1
     - 6 (n = 58 to 63)
     - 464 to 504
     - 484
     - 6
   * - 2 to 13
     - 32 each
     - 256b to 256b + 248
     - 256b + 124
     - 32
   * - 14
     - 6 (n = 448 to 453)
     - 3,584 to 3,624
     - 3,604
     - 6

On carrier 1, SPACING (3,333 after reset) is added to each frequency. The
partitions use ``OCCUPIED`` for their sums during a pilot symbol, while the
solver latches it when the pass for that symbol starts. Software should
therefore change it only while no pilot symbol is being captured or solved,
or one pass will see sums and settings that disagree.

Solver pass
-----------

A pass starts at the first transfer of symbol s+1 when symbol s was a
complete pilot symbol and ``CONTROL.solver_enable`` is set. The solver latches
the threshold, the spacing and the occupancy at that moment, so a write
during a pass applies from the next pass. The pass reads every used subband
sum over the solver bus and takes its angle with a CORDIC in vectoring mode.
It unwraps the angles along frequency, brings carrier 1 onto the line of
carrier 0 and fits phase against frequency by weighted least squares. The
residual pass then rereads every snapshot word, rotates both pilots of the
word by the fitted phase in two CORDIC lanes, and adds up the in-phase and
quadrature energies. A chain passes when its quadrature energy is under
T / 65,536 times its in-phase energy, so the test judges the fit and not the signal
level. The exact definitions are in section Arithmetic.

The bus returns one 64-bit word per cycle, which is one subband sum or one
snapshot word, and a read issued in cycle t returns in cycle t+6. This sets
the budget:

.. list-table::
   :header-rows: 1

   * - step
     - cycles (est.)
   * - angles, 8 chains x 2 carriers x 16 subbands = 256 sum reads, plus
       read and CORDIC latency
     - 290
   * - unwrap, carrier alignment and fit, 8 chains
     - 300
   * - residual, 8 chains x 512 words at one word per cycle, plus latency
     - 4,120
   * - shadow ramp writes (3 per accepted chain) and the arm write
     - 50
   * - total, against 8,192 cycles in the shortest symbol
     - 4,760

Each chain that passes gets its new ramp written to its shadow and armed, and
the ramp is in force from the next symbol boundary, which is the second
boundary after the pilot symbol. A chain over the threshold keeps its ramp
and counts a reject.

A pass still running at the first transfer of symbol s+2 is stopped before
bank s mod 2 is written again. Its results are discarded and
``OVERRUN_COUNT`` counts it. ``CONTROL.solver_slow`` makes the residual pass
wait one cycle after each word, which stretches the residual to about 8,200
cycles and the pass to about 8,800, so with saturated input every pass
overruns. It is a test setting only. Clearing ``solver_enable`` stops no
pass that has started.

Commits
=======

Groups and banks
----------------

The ramp (two start phases and a slope) and the two layer weights are
separate groups in each partition. Each group has two banks, an active-bank
bit and an arm bit. Writes go to the shadow bank. An armed group flips its
bank bit at the next symbol boundary, and both bank bits travel with every
subcarrier, so a flip takes effect exactly at the boundary as the data sees
it. A commit of one group never brings in a half-written shadow of the other,
and both groups may flip at the same boundary. After a flip the new active
set is copied into the new shadow bank, so the shadow again starts from the
weights in force.

Layer commit
------------

Software writes the ``WEIGHT`` registers and then sets
``CONTROL.layer_commit``. The rules are:

- The register file keeps two weight sets apart: the committed set, which is
  in force in the core, and the pending set, which is what software has
  written since. A read of ``WEIGHT`` returns the pending value.
- Each weight write goes to the partitions' shadow banks, and each commit to
  their arm bits, as soon as the solver bus is free, unless the core is in
  reset. During a pass the host's access waits for that free cycle.
- A commit is one write to the layer arm address with all eight ``sol_sel``
  bits set, so every partition is armed in the same cycle and all eight flip
  at the same boundary.
- ``STATUS.commit_pending`` is 1 from the commit until the flip and the copy
  are complete, and clears within 16 ``reg_clk`` cycles after the copy,
  when the register file has a status snapshot taken after it. While it is 1, a weight write or a second commit waits,
  because a shadow write to an armed group lands in the armed set.
- When the commit completes, the pending set becomes the committed set.
- After a core reset the register file loads the committed set as the active
  set, with direct writes while ``fft_ready`` is still 0, and writes the
  pending set into the shadows before ``fft_ready`` rises.
- After a register reset alone the register file sends its reset values as
  pending settings and commits the layer weights, and they all take effect
  together at the next symbol boundary. ``STATUS.settings_lost`` is sticky
  and tells software that the defaults are in force.

Flip and copy timing
--------------------

Counted from the edge n at which the partitions sample the first subcarrier
of the new symbol, the flip logic at edge n+1 sees an arm sampled at edge n
or earlier. The last subcarrier of the old symbol, sampled at n-1, leaves the
layer multipliers at edge n+6, so the copy may start at edge n+7. It is
complete by edge n+16 (``COPY_CYCLES``). Starting it earlier would overwrite
weights that subcarriers in flight still need.

A write to a shadow or arm address during the copy would be lost or mixed
into the copy. The top's bus register adds one edge, and ``symbol_start`` is
1 in the cycle that ends at edge n. The top therefore issues no shadow or arm
write in the cycle in which ``symbol_start`` is 1 nor in the 15 cycles after
it. The solver reads for its first few hundred cycles, so this window never
delays a pass.

.. include:: arithmetic.rst

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 904.2 ps (1,105.92 MHz)
     - 10 ns
   * - register
     - ``reg_clk``
     - 8.138 ns (122.88 MHz), asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in both
modes. In ``func`` the scan controls are 0. In ``shift`` ``scan_en`` and
``scan_mode`` are 1, and both clocks shift at 100 MHz from their own ports.
Timing is signed off at SS, 0.63 V, 100 C with 5% OCV for setup and hold, and
at FF for hold.

Clock structure
---------------

``clk`` has its pin on the north edge beside the equalizer group, at about
x = 550 um, because the FFT group must stay contiguous. A trunk takes it to
the root of the top's tree at the middle of the spine (x = 364 um), and from
there the tree runs east and west along the spine to the spine's registers
and to each partition's clock pin. Each partition builds its own tree from
its pin. The top's tree delivers each partition clock pin early by the
partition's insertion delay, taken from the partition's timing view, so
registers at both levels see the same latency and the port budgets below
hold as written. The port budgets count from the mean register arrival, so
the port registers stay at that mean and the budgets move with the tree.

The registers of each clock at the top, the partitions' registers included,
are held to a spread of 30 ps at SS. The partition clock pins are the one
group kept apart on purpose: they come about 207 ps before the registers,
which is the partition's own tree. The tree builder balances on estimated
wires, and once routed its branches can come 15 ps apart, and the
partitions' registers 10 to 20 ps early or late. The top's ECO stage sizes
the buffers that head branches on the extracted wires, in two rounds, within
the tree's 60 ps slew aim at SS. The buffers that drive partition pins are
sized either way and meet the latest partition or the spine's target,
whichever is later, because a partition pin's buffer can often only make it
later. The spine's own branches move only when their spread leaves the
partitions less than 10 ps of the bound, because each move shifts the
register that the port budgets count from; they then go towards the spine's
upper quartile or half the bound below the partitions. The flat timing
script and the layout report measure the spread and fail above 30 ps.

``reg_clk`` has a small tree of its own at the west end of the spine, where
the register file sits.

Clock gating
------------

Clock gates are ASAP7 ICG cells behind ``bsc_clock_gate``. The gate's test
enable is ``scan_en``, so every gated register shifts. The gate's enable also
takes the domain's synchronized reset, so a synchronous reset reaches the
registers behind a closed gate. A register goes behind a gate where it holds
its value for long stretches and loads on a condition that is known a cycle
ahead, and the gate's enable is that load condition.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - gates
     - registers
     - gate open
   * - partition
     - pilot subband sums
     - 128
     - 5,120
     - the sum's load, one cycle at the end of its subband in a pilot
       symbol
   * - partition
     - ramp shadow bank
     - 6
     - 144
     - a ramp word write or the copy after a flip
   * - partition
     - layer shadow bank
     - 4
     - 128
     - a layer word write (shadow or active) or the copy after a flip
   * - top
     - output FIFO entries and head
     - 14
     - 970
     - an entry write, a head load
   * - top
     - register file, pending and committed layer weights
     - 17
     - 1,024
     - a host word write, a host commit
   * - top
     - status crossing hold
     - 1
     - 39
     - a status capture
   * - top
     - solver lanes 0 and 1
     - 2
     - 1,476
     - a pass, as below
   * - top
     - solver fit
     - 1
     - 850
     - a pass
   * - top
     - solver residual
     - 1
     - 532
     - a pass
   * - top
     - solver sequencer
     - 1
     - 190
     - a pass
   * - top
     - solver ramps and status
     - 1
     - 1,170
     - a pass

Register counts are those of the synthesized netlists. The solver's six
gates share one enable, ``clock_open``. It is high in the cycle of a pass's
start (``symbol_start`` with a pass due), through every cycle of the pass
from SETUP to CLOSE, which takes in the last shadow ramp write and the arm
write, and for 48 cycles after the pass ends or is stopped (``drain_q``).
The 48 cycles let an aborted pass's divider (32 cycles) and CORDIC lanes run
down and bring ``pass_done`` and ``overrun`` back to 0, as they did with a
free clock. Only the pass state (``state_q``, ``fit_start_q``) and
``drain_q``, 10 registers, keep the free clock. The solver has no register
that loads outside a pass: the threshold, spacing and occupancy are latched
at the start, and the pending ramps, the committed ramps and the pass counts
hold between passes because their gate is shut. The solver therefore draws
no clock power in a symbol without a pass.

The registers the table leaves out run on the free clock. Most of them are
pipeline stages that load every cycle of a symbol (the partitions' input,
rotator and layer stages, the combiner, the bus and the input stage).

Crossings
---------

The register file is in the ``reg_clk`` domain. Core settings cross to the
``clk`` domain by a request and acknowledge handshake, and the data stays
stable while the request is open. Status, counters and ramps cross back the
same way. The solver and the core side of these crossings sit at the west end
of the spine beside the register file, so the wide copies of the ramps,
counters and status stay local, and a read can be up to 16 ``reg_clk``
cycles old. Every request and acknowledge passes a two-stage
synchronizer (``bsc_sync``). Each data path of a crossing is bounded to 0.9 ns
and has no hold check, which is safe because the data is held stable for at
least two cycles of the receiving clock before the synchronized request
arrives.

Resets
======

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. Each is asserted asynchronously and released
through a two-stage synchronizer (``bsc_reset_sync``) in the spine. All other
registers use the synchronized reset synchronously, because ASAP7's scan flops
have no asynchronous reset. Each partition's ``rst_n`` comes from a register
of its own in the spine, next to its pins. ``fft_ready``, ``layer_valid`` and
``reg_ack`` are gated at the port by the synchronizer's asynchronously
asserted output, so no handshake completes at the first edge after a pin
falls. In ``scan_mode`` the synchronizers are bypassed and the pins drive the
resets directly.

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - keeps running
     - after the release
   * - ``rst_n`` alone
     - Core pipeline, FIFO, solver, partitions (ramps 0, weights 1.0, pilot
       mask and occupancy at reset values) and the ``clk`` side of the
       crossings. Data in flight is lost.
     - The register file. Accesses to core settings complete there, and
       ``STATUS.core_reset`` is set.
     - The register file loads the committed weights as active, the pending
       weights as shadow and every other setting. ``fft_ready`` rises when
       this resend is complete. The first symbol is partial.
   * - ``reg_rst_n`` alone
     - Register file (both weight sets 1.0, every setting at its reset value)
       and the ``reg_clk`` side of the crossings.
     - The core, with the settings it had.
     - The reset values are sent as pending settings and the layer weights
       committed, all in force at the next symbol boundary.
       ``STATUS.settings_lost`` is set. Accesses wait until the reset values
       and the layer commit have been sent. The commit then waits for the
       next symbol boundary like any other.
   * - both
     - Everything.
     - Nothing.
     - As ``rst_n`` alone, with the register file at its reset values.

Each domain shows the other an "in reset" flag through a synchronizer. The
flag is set by the domain's reset and stays set until the other side has
acknowledged it, not only while the reset lasts, so the other side sees it
however short the reset was. The side that sees the flag drops its open
request, and the register file uses the core's flag to set
``STATUS.core_reset`` and to start the resend.

Register file status
--------------------

``STATUS.core_reset`` is set in the ``reg_clk`` domain by

.. code-block:: text

   set = core_down & ~need_core_resend_q & ~need_decision_q
       | core_held

``core_down`` is the core's reset announcement and ``core_held`` the core
seen held in reset. An announcement that is already up when the register
file leaves reset arrives while ``need_decision_q`` is still set, and one
cycle later ``need_core_resend_q`` is set until the announcement ends, so the
announcement left over from a core reset that ended during the register reset
sets nothing. A core reset that starts while the register file runs raises a
new announcement with both flags clear, and one that the register file sees
held sets the bit whatever the announcement does. A core that is still
waiting for its resend when the register file leaves reset sets nothing,
since its reset ended before that edge. The resend still runs.

Minimum reset length
--------------------

``rst_n`` must stay low for at least 8 cycles of ``clk`` (7.2 ns). We count
the register stages from the pin to the deepest register of the core:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` edges
   * - first edge after the fall, which may sample the synchronizer's falling
       output inside its setup window and so may not count
     - 1
   * - the synchronizer's two stages, counted as if the pin passed through
       them so that the figure does not rest on their asynchronous clear
     - 2
   * - the partition's reset register in the spine
     - 1
   * - the partition's registers take the reset
     - 1
   * - margin, so that a pipeline stage added to the reset distribution
       after placement leaves the figure unchanged
     - 3
   * - total
     - 8

``reg_rst_n`` must stay low for at least 4 cycles of ``reg_clk`` (32.6 ns):

.. list-table::
   :header-rows: 1

   * - step
     - ``reg_clk`` edges
   * - first edge after the fall
     - 1
   * - the synchronizer's two stages
     - 2
   * - the register file and its crossing flags take the reset
     - 1
   * - total
     - 4

The ``reg_clk`` domain is small and sits at the west end beside its
synchronizer, so it needs no distribution stage and no margin for one.

Neither figure counts the crossing handshakes or the resend. Both run after
the release, because the in-reset flag is held until the other side has
acknowledged it, and a request on the other side is dropped whenever the
flag arrives. They add to
the time before ``fft_ready`` rises or an access completes, not to the low
time of the pin.

Floorplan
=========

A spine under the north edge carries all of the top's logic. The eight
partitions hang below it in one row, 0 to 7 from west to east, each with its
port edge touching the spine, with 10 um channels between them. Every
interleaved FFT bit drops straight into the spine and runs east or west to
its partition, and the top's logic stays out of the channels.

Partition outline
-----------------

The average cell area comes from the kit's cell sizes (row height 0.27 um,
site width 0.054 um). We expect a partition to be about one fifth flops, one
quarter adder and XOR cells and the rest simple gates and buffers:

.. list-table::
   :header-rows: 1

   * - cells
     - example cells (um2)
     - share (est.)
     - area per cell (um2)
   * - scan flops
     - SDFHx1 0.365
     - 20%
     - 0.365
   * - adder and XOR cells
     - FAx1 0.204, HAxp5 0.131, XOR2xp5 0.131
     - 25%
     - 0.165
   * - two-input gates, inverters, buffers
     - NAND2xp5 0.058, AOI22xp5 0.087, INVx1 0.044, BUFx2 0.073
     - 55%
     - 0.075
   * - average
     -
     -
     - 0.155

We round this up to 0.16 um2 for hold buffers and larger drives. The partition
then needs:

- cells: 26,000 x 0.16 = 4,160 um2 (est.)
- SRAMs: 4 x 16.72 x 42 um = 2,809 um2
- at 53% starting utilization: 6,969 / 0.53 = 13,149 um2
- at 1:2: width sqrt(13,149 / 2) = 81.1 um

The flow sizes the core from the netlist that placement starts from, with
every flop but the synchronizer stages counted at the size of the scan flop
that replaces it after the floorplan. With the measured 20,363 cells that is
4,059 um2 of cells and 2,809 um2 of SRAMs, 6,868 um2 in all:

- core at 53%: 6,868 / 0.53 = 12,958 um2
- die, the outline the top abuts: the 1:2 rectangle W x 2W
- core: the die less 2.16 um on the west, east and south sides, and its
  height cut to whole rows, so that the north margin takes the rest
- W = 83.808 um gives a core of 79.488 x 163.080 um (12,963 um2) in a die of
  83.808 x 167.616 um (14,047 um2), with a north margin of 2.376 um

The floorplan stage then measures 52.98% of cells and SRAMs over the core.
The floorplan check fails outside 52.5 to 53.5% and when the die is not 1:2.
The first full pass sized the core from the synthesized flops, which are
smaller, and started at 56.9% in a die of 81.97 x 159.84 um. The short edge
faces north, and all ports lie on it. The partition routes on M1 to M6.

The four SRAMs sit at the south end in two columns, flush with the west and
east core edges and with the south edge, two high. The kit's SRAM has its
signal pins on its west side, so the east column is placed R0 and the west
column MY, and all pins face the middle. The SRAMs carry a 2 um placement halo
on the sides that face cells. That leaves a 43.6 um wide band of cells between
the columns and a full-width band of 76 um above them, where the multipliers
sit near the port edge and away from the SRAMs.

Spine height
------------

The spine's 16,000 cells (est.) take about 2,700 um2 at about 0.17 um2 each,
a little more than the partition's average because the FIFO is mostly flops.
That fills only about a tenth of the spine, so routing and not the cells sets
its height. We count the signals that run east and west across the worst cut,
which lies over the east end of partition 2. The count places the first
adder of each pair in the channel between its two partitions, and the solver
with the register file at the west end of the spine:

.. list-table::
   :header-rows: 1

   * - signals
     - wires (est.)
   * - FFT bits on their way from the pins to partitions on the other side
       of the cut (the interleaving spreads each chain's 24 bits along the
       whole group)
     - 96
   * - tags, valid, ``fft_ready`` and the reset to the partition registers
     - 8
   * - combiner: partition 2's products into its pair adder (72), sum 2+3 to
       the second level (76), sum 0 to 3 to the last adder (80)
     - 228
   * - solver bus: 44 broadcast bits, 64 read return bits, the select lines
       of partitions 3 to 7
     - 113
   * - scan chains of partitions 3 to 7, ``scan_en`` and ``scan_mode``
     - 42
   * - total
     - 487

The long runs use the horizontal layers M4 (48 nm pitch, 20.8 tracks per um)
and M6 (64 nm pitch, 15.6 tracks per um), 36.4 tracks per um together. Half
of them are left for the spine's local wiring, the drops into each
partition's 223 pins, the clock trunk and the spine's own M6 straps, which
leaves 18.2 tracks per um and a height of 487 / 18.2 = 27 um. We take 38 um,
which keeps about 30% of these tracks free for detours and for the crowding
around the solver and the FIFO, and makes the die 200 um high. The solver
stays at the west end for the same reason: in the middle of the spine, the
copies of its 576 ramp bits and its counters on their way to the register
file would more than double this cut.

Die
---

The die is 728 x 200 um:

- width: 5 + 8 x 81 + 7 x 10 + 5 = 728 um, with a half channel of 5 um at
  each end, so that every partition sits in the same 91 um slot
- height: 162 um of partition plus 38 um of spine = 200 um, with the
  partitions' south edges on the die's south edge

The built die is 750.464 x 204.660 um (153,590 um2, against the goal of at
most 161,000 um2). The partition's 83.808 um width makes the row
5 + 8 x 83.808 + 7 x 10 + 5 = 750.5 um wide, and the spine is 36 um high
over a 1 um south margin.

The top routes signals on M2 to M7 and keeps M8 and M9 for the supply.

Top pins
--------

The north edge carries the two wide interfaces, each in the pin order of the
block that abuts it, and the core clock and reset:

.. list-table::
   :header-rows: 1

   * - group, from west to east
     - pins
     - span
   * - FFT data: pin j carries ``fft_data[24c+b]`` with c = j mod 8 and
       b = j div 8, so chain 0 bit 0, chain 1 bit 0 up to chain 7 bit 0,
       then chain 0 bit 1 (b runs over I bits 0 to 11, then Q bits 0 to 11)
     - 192
     - from the west corner
   * - ``fft_valid``, ``fft_ready``, ``fft_symbol[3:0]``, ``fft_carrier``
     - 7
     - to x = 546 um, about 2.75 um pitch for the whole FFT group
   * - ``clk``, ``rst_n``
     - 2
     - from about x = 550 um
   * - equalizer data: pin j carries ``layer_data[32l+b]`` with l = j mod 2
       and b = j div 2
     - 64
     -
   * - ``layer_valid``, ``layer_ready``, ``layer_symbol[3:0]``,
       ``layer_carrier``
     - 7
     - to the east corner, about 2.4 um pitch from ``clk`` on

The north pins are on M5. The FFT group is contiguous and covers three
quarters of the edge, so the abutting FFT meets one group without a gap, and
the tags and handshake of each group follow its data.

The west edge carries 153 pins within the spine's span, from north to south:
``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[11:0]``,
``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``,
``scan_mode``, and then ``scan_in[i]`` and ``scan_out[i]`` in pairs for
i = 0 to 34. That is about 0.24 um a pin on M4 and M6. The pin script writes
the order it used to a committed file, and the floorplan check compares the
placed pins with it.

Partition pins
--------------

The partition has 223 pins on its 81 um north edge, about 0.36 um apart:

.. list-table::
   :header-rows: 1

   * - group, from west to east
     - pins
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``scan_mode``
     - 10
   * - ``sol_sel``, ``sol_req``, ``sol_write``, ``sol_addr[9:0]``,
       ``sol_wdata[31:0]``, ``sol_rdata[63:0]``
     - 109
   * - ``rst_n``, ``clk``
     - 2
   * - ``in_valid``, ``in_symbol[3:0]``, ``in_carrier``, ``in_data[23:0]``
     - 30
   * - ``out_data[71:0]``
     - 72

The clock pin lies near the middle of the edge, at about 44 um. Partitions
0, 2, 4 and 6 are placed R0 and 1, 3, 5 and 7 mirrored (MY), so the
``out_data`` pins of each pair face the channel between them, where their
first adder sits.

Port budgets
============

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the block
     - left inside
   * - ``fft_*`` inputs
     - 450 ps input delay
     - 454 ps to the stage 1 register under the pins
   * - ``fft_ready``
     - 450 ps output delay
     - 454 ps from its register under the pins
   * - ``layer_*`` outputs
     - 360 ps output delay
     - 544 ps from the FIFO head under the pins
   * - ``layer_ready``
     - 360 ps input delay
     - 544 ps into the FIFO's read and credit logic
   * - ``reg_*``
     - 3.7 ns each way
     - 4.4 ns of the 8.138 ns period
   * - ``scan_*`` in ``shift``
     - 4.0 ns each way
     - 6.0 ns of the 10 ns period

Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs drive 5 fF.

Partition ports
---------------

Every data port of the partition is registered at its port edge, and the top
carries the long wires. Each budget is a share of the 904.2 ps period, given
to the partition as its input or output delay:

.. list-table::
   :header-rows: 1

   * - ports
     - outside (top)
     - inside (partition)
     - reason
   * - ``in_*``
     - 60%, 542.5 ps
     - 40%, 361.7 ps
     - The top drives them from its stage 1 register across up to about
       700 um, about 300 ps (est.) at the slow corner with repeaters. The
       partition has only a port buffer and its input register.
   * - ``out_data``
     - 60%, 542.5 ps
     - 40%, 361.7 ps
     - The top has up to about 100 um of wire and the 19-bit first adder
       before its register. The partition has only the clock-to-output of
       its output register and a port buffer.
   * - ``sol_*`` inputs
     - 60%, 542.5 ps
     - 40%, 361.7 ps
     - The bus register sits with the solver at the west end of the spine,
       up to about 700 um away. The partition registers them at the port.
   * - ``sol_rdata``
     - 70%, 632.9 ps
     - 30%, 271.3 ps
     - The top runs up to about 700 um and ORs the eight buses before its
       return register. The partition drives it from a register and a port
       buffer.
   * - ``rst_n``
     - 50%, 452.1 ps
     - 50%, 452.1 ps
     - The top's reset register for the partition sits next to its pins.
       The partition fans the reset out to every register.
   * - ``scan_en``, ``scan_mode``
     - 50%, 452.1 ps
     - 50%, 452.1 ps
     - The top's spine tree reaches the partition pin, and the partition's
       own tree reaches every scan flop and clock gate.
   * - ``scan_in``, ``scan_out`` in ``func``
     - 25%, 226.1 ps
     - 75%, 678.2 ps
     - Only a bound: these pins carry data only while shifting.
   * - ``scan_*`` in ``shift``
     - 50%, 5.0 ns
     - 50%, 5.0 ns
     - The tester takes 4.0 ns and the top's wires under 1 ns. The partition
       needs a buffer tree for ``scan_en`` to every scan flop and clock gate.

The partition side of each data port needs about 120 ps (est.) with the 27 ps
uncertainty, so every split leaves at least 150 ps of room on each side. The
SRAM model of the kit is typical only, so SRAM paths carry a 10% derate on
its 218 ps read time and their figures are estimates.

Power grid and IR drop
======================

Bumps stand at a 50 um pitch over the whole block, VDD and VSS alternating in
a checkerboard. Each bump column therefore has one VDD and one VSS M9 strap,
each meeting its own net's bumps every 100 um. The top's grid has M8 straps
across the M9 straps, and M7 straps down to the partitions' M6 supply pins
and to the spine's own grid. The partition's grid has M1 and M2 rails and M5
and M6 straps, with its supply pins on M6, and its M5 straps cross the SRAMs'
M4 supply pins. The spine has M1 and M2 rails and M5 and M6 straps like a
partition.

In the partition the M5 straps stand every 2.7 um and the M6 straps every
5.4 um. The rails are only 18 nm wide and reach M5 through stacks of single
cuts, so the distance between M5 straps sets most of the partition's drop.
The first pitch of 5.4 um gave 0.75% at the hot spots over the logic, and
halving it brought the drop to 0.22% for about 15% of the M5 tracks (run
record *Partition IR drop: denser M5 straps*).

The requirement is a static drop within 3% per rail at 1.25 times the power
of the virus workload. Static drop is linear in current, so this is 2.4% at
the virus power. The drops of the two levels add, so the 2.4% is split:

.. list-table::
   :header-rows: 1

   * - level
     - share at virus power
     - at 0.63 V
     - fed from
   * - partition
     - 0.4%
     - 2.5 mV
     - its own M6 supply pins
   * - top
     - 2.0%
     - 12.6 mV
     - the bumps

The top takes most of the drop because it carries the 50 um bump spacing,
while the partition is fed from M6 pins all over its area. At the block's
estimated 1.3 to 1.6 W/mm2 the virus draws 190 to 230 mW (est.) over the
0.146 mm2 die, of which the 32 SRAMs count 80 mW at 2.5 mW each. The power
run uses a copy of the SRAM's view without its internal and leakage power,
so that 2.5 mW is the whole figure for each SRAM.

The top's IR run feeds each rail at points along each M9 strap under each
bump's footprint, not at single points, because point sources overstate the
drop where the current enters the strap. The bump grid's position relative to
the chip is not known, so the bump script centres it on the die.
Partitions stand at a 91 um pitch against the 50 um bumps, so each sits at a
different offset to them, and the worst-placed partition sets the figure.

IR hot-spot ECO
===============

The frozen design passes its drop shares, but the power virus leaves hot
spots that the ECO clears on the routed databases of both levels. It changes
only the grid, its vias and the places of a few clock leaf buffers, so the
netlist, the ports, the pins and the outline stay as they are, and the
frozen design's scripts still rebuild the database that the ECO starts
from. The partition's ECO runs first, and the top's ECO is assembled with the
partition's ECO views and GDS. Each level's ECO has its own sign-off
configuration with the same limits, a frozen table on the frozen routed
database, and a goal of a worst drop at virus power at least 20% below the
frozen one.

In the partition the worst drops sit at the ends of the M1 and M2 rails
beside the SRAMs. There the grid's M5 straps stand just outside the rows,
so a rail runs up to 2.65 um past the last strap of its net, and a clock
leaf buffer at its far end draws the whole clock current through it. The
ECO adds short M5 straps of the grid's width over these rail ends, with the
grid's own via stacks down to the rails and vias up to the existing M6
supply pins. No M6 pin is added, because the partition's own IR run feeds
every M6 pin as a source, and a new one would lower that figure without a
feed from the top. Clock leaf buffers that share a hot span move into free
sites nearby, by at most five sites, with every other instance fixed and
every net whose pins moved routed again. A strap keeps clear of clock nets
above the leaves, since a clock gate's net routed anew shifted its groups by
up to 5.5 ps, and it runs within 0.2 um of at most two of them, since the
added load made a branch's groups up to 1.4 ps later. Where no strap can go at a
rail end beside an SRAM, the rail is carried on M2 for up to 1 um into the
SRAM's halo, to the grid's strap of its net there, and joined to it with the
grid's via stack.

At the top the worst drops sit on the spine's north edge, 15 to 30 um above
the last row of bumps and up to 60 um along the edge from a bump of the same
net, so the current runs far on M8 and M9. The ECO adds an M8 strap in every
gap of the M8 grid, 1.4 um wide so that it keeps M8's wide-metal spacing,
and M7 straps over the spine's hot region where they cut no clock wire, each
with its via arrays at the grid's cut pitches. The bumps stay where they
are. Spine leaf buffers do not move, because a moved buffer changes the
clock spread of the whole block, which stood only 0.2 ps under its 30 ps
bound when the ECO was designed (20.9 ps on the frozen top of release 1.1).

The block's combined drop, the partition's worst plus the top's worst on
each rail at 1.25 times the power of each workload, must stay within 3%.
``make combined-ir-eco`` computes it from the ECO levels' sign-off figures
and IR maps.

Spare cells and metal ECOs
==========================

A fault found after the base layers are made must be fixable in metal alone,
so both levels carry groups of spare cells, and the ID register's revision
byte can be changed by metal. A metal-only fix reconnects spares with new
wires and vias from M1 up, and the base layers (everything below M1) stay as
they are. ``make base-compare A B`` compares the base layers of two GDS files
and fails on any difference.

Every group holds the same 16 cells in two abutted rows:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use in a fix
   * - ``SDFHx1`` scan flop
     - 2
     - a register, or a retiming stage
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input gate, or an inverter with one input tied high
   * - ``INVx2``, ``INVx4``
     - 1 each
     - inversion, a small driver
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repeater or a hold delay
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an and-or term in one stage
   * - ``AO22x1``
     - 1
     - a two-input mux with the group's inverter on the select, since the kit
       has no mux cell
   * - ``XOR2x1``
     - 1
     - a compare or parity bit, or a programmable inversion
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's constant 0 and a spare constant 1

All are LVT, like the level's registers and most of its logic, so a fix uses
no SLVT share and spares leak little. A group covers 4.0 x 0.54 um, and its
cells 2.03 um2.
Every input of the gates and both flops' D inputs are joined to the group's
tie-low cell, which is shared by the group, and never to a supply rail, so a
fix cuts a wire instead of a rail connection. Gate outputs and the tie-high
output are left open.

The flops take the level's clock on their clock pins, from a leaf of the
clock tree, so a fix that uses one needs only its D and QN wires and sees the
same latency as its neighbours. In the partition their clock pins are
taken off while the tree is built and then joined to the nearest
free-running leaf net of their clock. Left on the clock, a lone spare flop
got a short branch of its own and became the partition's earliest
register, 4 to 6 ps before the rest. At the top the nearest leaf can be
over 100 um away at the spine's ends, so the top's spare flops stay sinks
of the tree. Spare flops hold no function, so their clock arrival is kept
out of the 30 ps bound on each clock's register spread and out of the
top's clock balance, and the flat timing report lists it apart. Their only
paths are scan links, which the sign-off times like any other, and a metal
fix that uses a spare flop is timed anew. At the top a group over the register file
takes ``reg_clk`` and the rest take ``clk``. Their scan enable is ``scan_en``
and they are stitched into the chains of their clock like every other scan
flop, with D tied low, so each spare flop is shifted and observed by scan and
meets the rule that every flop except the synchronizer stages is on a chain.
The kit's scan flops have no reset pin. A fix that needs a reset gates D
with the domain's synchronized reset through a spare NAND or NOR, as the
level's own registers do.

Groups stand on a regular grid over each level's standard-cell rows, denser
where fixes are likeliest:

.. list-table::
   :header-rows: 1

   * - level
     - region
     - grid
     - groups
   * - partition
     - north of the SRAMs (rotator, layer multipliers, ports)
     - 6 x 5, pitch about 13.2 x 15.4 um
     - 30
   * - partition
     - between the SRAM columns (pilot path, SRAM control)
     - 2 x 4, pitch about 21 x 21.5 um
     - 8
   * - top
     - spine over the solver and the register file
     - two rows, 18 um column pitch
     - 22
   * - top
     - rest of the spine
     - two rows, 36 um column pitch
     - 34

No group goes beside an SRAM (its rows are cut round the SRAMs and their
halo) or into the top's channels, which have no rows. The top's dense span
runs over the middle 90% of the solver's and the register file's registers,
found after global placement, so it follows the placer. The planned distance
from any point of the rows to the nearest complete group is at most 20 um in
the partition and 25 um at the top, from half a column pitch plus half a row
pitch less half a group. A wire of that length on M2 to M4 adds a few
picoseconds, so a fix in a path with some slack needs no new repeater.

The spares take 1.7% of the partition's standard-cell area and 1.9% of
the top's. We aimed for 1 to 3%: enough for a fix of a few dozen gates in any
one region, while the partition's rows stay at their 53% starting
utilization and the top's spine keeps its margin for the tree and repair.

Spares are created after global placement, so the placer has already spread
the logic and the groups fall on free sites nearest their grid points, and
are fixed (FIRM) there. Detailed placement, repair, the clock tree and the IR
ECOs' placement steps then work round them. The gates and tie cells are
dont-touch, as are the tie nets, so repair neither sizes, buffers nor removes
them, and the scan restitch after the clock tree leaves them alone when it
takes unloaded repeaters off the old links. The flops are not dont-touch,
because the tree builder must connect their clock pins and stops on a
dont-touch sink. Fixed, they cannot move. The placement stage sets these
holds with the database's own calls (``setPlacementStatus FIRM`` on every
spare, ``setDoNotTouch`` on gates, ties and tie nets), which
``detailed_placement``, ``repair_design``, ``repair_timing``,
``clock_tree_synthesis`` and the ECOs' legalization honour. The restitch orders every chain
anew along the tree, spare flops included, so only their SI and QN links
change. ``make spare-report`` reads each level's final and ECO databases and
fails on a spare that is missing, moved or resized, an input that floats or
is not on a tie cell, a gate output that drives anything, a spare flop whose
output reaches anything but a scan input, or a distance over the plan.

The spare list of each level (instance, cell, place) is part of the
hand-off.

Revision byte
-------------

ID[7:0] is the revision, one value for each layout: release 1.2 read
0x42534301, its metal revision (release 1.2.1) 0x42534302, and release 1.3,
with new base layers, reads 0x42534303. Each of the eight bits has its own tie-high and tie-low cell
(module ``bsc_revision``), placed side by side where the placer put them
beside the register file's read path, and fixed. The bit's net runs to the
cell that gives its value and the other cell's output is open. A metal
revision moves a bit's net from one cell's output to the other's, which
changes M1 and the vias above it only. Synthesis keeps both cells of every
bit and their nets as signals, so no constant is folded into the read
logic, and layout holds them dont-touch. ``make spare-report`` checks each
bit's wiring and the value that it gives against the RTL's.

Release 1.2.1 was a metal revision of release 1.2's top on three spare gates
and two revision ties (run record *Metal revision 0x02 of the top*). Its
scripts stay in ``flow/metal/`` and run at commit a781897.

Workloads and power
===================

Two testbench runs give the activity for power:

.. list-table::
   :header-rows: 1

   * - workload
     - traffic
   * - sustained
     - Saturated input (``fft_valid`` every cycle, ``layer_ready`` high) for
       several symbols with tags 0 to 13, pilots in one symbol of fourteen,
       typical amplitudes and the real occupancy (3,168 data bins, the 928
       guard bins zero).
   * - virus
     - Full-scale random data in every bin of all chains, pilots in every
       symbol on both carriers, the solver and residual pass in every
       symbol, and a layer-weight commit every symbol.

The virus must draw at least 20% more standard-cell power than the sustained
workload, and it is the workload of the IR sign-off. The difference comes
mostly from the data path. In the sustained workload the rotator and layer
multipliers see zero data in 23% of the cycles and typical amplitudes toggle
fewer high-order bits, while the pilot path and the solver, which run in one
symbol of fourteen instead of every symbol, add under 10%. Running both
workloads valid every cycle at full scale would leave only the pilot path and
solver apart, which is not enough.

We estimate the ratio first on the first synthesized netlist, with the
activity of both runs over whole symbols, before any work on the grid. The
ratio is measured again on the routed database, and the run table in
``runs/`` keeps both figures with their runs.

On the routed database each workload is simulated at gate level over 4,096
cycles, half a symbol, because tracing every pin runs at a few cycles a
second. The sustained workload's window starts at the first transfer of
symbol 4 and carries that symbol's share of guard bins. The virus's window
starts 1,024 cycles into symbol 4, so that it holds the layer-weight commit
and 4,096 of the residual pass's 5,247 cycles, with both CORDIC lanes and
the energy sums busy. Of the windows compared on the synthesized netlists,
this one drew the most power.

Clock gates stop the clocks of 5,120 of a partition's 6,534 registers (the
pilot subband sums, whose gates open for one cycle at the end of their
subband and not at all in a symbol without pilots), of the shadow banks, the
output FIFO, the register file and the status crossing, and of 4,218 of the
solver's 4,228 registers (section Clock gating). Both power runs count every
branch below a gate at the activity that the simulation gives the gate's
output, and the clock tree above the gates at the clock's rate, and ``make
gated-clocks`` fails where a pin below a gate departs from its gate's
activity.

No pass runs in the sustained workload's window, which opens after the pass
of its first pilot symbol and that pass's commit, so the solver's six gates
stay shut from its start to its end.
``make gated-clocks`` also fails if any of them opens in that window. The
virus window holds a pass throughout, so the solver's gates stay open in it
and the virus draws what it drew before the solver was gated. Gating the
idle solver is what lifts the ratio above 1.20. Without it the solver's
registers and the clock buffers that serve them drew about 8 mW of the
sustained workload's 84 mW and the ratio stayed under 1.20.

The spare groups draw the same power in both workloads: their flops' clock
pins about 1.0 mW over the block, their leakage 6.8 uW at TT, since every
input is tied and no output switches. The clock trees that reach the spare
flops add about 2.5 mW more to each. A fix that brings a spare into use adds
its own activity, which the power runs then measure like any other cell's.

Test and scan
=============

Every flop except the synchronizer stages is a scan flop, and the kit's scan
flops have no asynchronous reset. There are 35 chains, all with their own pins
on the west edge:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - where
   * - 4c to 4c+3
     - ``clk``
     - partition ``u_chain<c>``, c = 0 to 7
   * - 32, 33
     - ``clk``
     - top
   * - 34
     - ``reg_clk``
     - top

No chain crosses a clock domain or ends on a synchronizer's first stage. The
chains are stitched by location after the first global placement, and
stitched again after the clock tree in the order of the tree: a walk from the
root visits each branch's nearest child first, so neighbours in a chain hang
on the same leaf buffer and a link's hold check sees only the leaf's own wire
as unshared clock path. Each chain keeps its pins, and the flops of each
clock are shared out again among that clock's chains. The longest chain sets
the shift time at 100 MHz. We expect the top's chains to
be longer than a partition's (est.), and the first synthesis gives their
lengths.

Hold is repaired after the clock tree and after global routing, with the
kit's delay cells (HB1 to HB4) freed for hold repair alone, so that one cell
can stand for a string of buffers. At the top, the hold repair after global
routing is judged on the placement's estimates, because the global routes
price the spine's clock trunks 130 to 170 ps late; the setup repair on the
global routes still adds hold buffers of its own. On a routed path that then
misses setup, the top's ECO stage makes the hold cells faster, as far as
hold allows, and then sizes the path's logic. The run record *Closure at the
locked outline* gives the counts before and after.

``scan_mode`` bypasses the reset synchronizers and holds the SRAMs' chip
enable low, so the SRAMs are not tested by scan. The clock gates' test enable
is ``scan_en``, and ``scan_en`` gets a buffer tree of its own. The flow's
constraints leave ``scan_en`` free, so that shift paths through gated
registers are timed and get hold repair. Only the sign-off modes hold the
scan controls by case analysis.

Threshold voltage
=================

The design uses LVT cells, which are free. SLVT cells may be used where LVT
cannot meet timing, for at most 28% of the instances at each level and over
the whole block (about 62,700 of the planned 224,000). We plan for about 15%,
so that later repair and ECOs have room.
