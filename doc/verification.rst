Bolsena-BSC verification plan
=============================

The combiner is checked against its specification at three levels. A Python
reference model gives the expected results. A self-checking top-level
testbench, written from the specification and the model rather than from
the RTL, runs the design through its workloads, its registers and its resets.
The sign-off command then runs that testbench on the RTL and on the netlists,
measures coverage and mutants, and checks equivalence, timing and layout. A
few scripts of our own cover the targets that the command does not measure.

The rules of the specification (*Bolsena-BSC specification*) and of
*Bolsena-BSC interface* are the reference. Where the RTL and a check
disagree, the specification decides which one is wrong, and the check is not
bent to fit the RTL.

Reference model
===============

``model/bsc_model.py`` is bit-true wherever section Arithmetic of the
specification defines the data path to the bit: the pilot sequence,
derotation, snapshot words, subband sums with the occupancy rule, the sine
table, rotation, layer weights and the combiner. It computes the solver in
real numbers as that section defines it, and its ``Block`` class follows the
commit rules at the level of transfers and register accesses.
``model/channel.py`` makes chain channels with a given delay, phase,
amplitude and noise, with the guard bins empty.

The model has its own tests, which run in CI in under 20 s:

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - sine table
     - symmetry and end points of the quarter-wave table
   * - rotation and saturation
     - a known vector, and the corner cases of every ``sat``
   * - pilot sequence
     - the first values of the LFSR for a few carriers and tags
   * - noise-free fit
     - delay and phase come back within the solver tolerances
   * - guard subbands
     - a chain at a constant 3 rad with empty edge subbands gives slope 0
       and phase 3 rad and passes a tight threshold (review row S1)
   * - ratio test
     - a strong chain with a 3 degree fit error and a weak blocked chain
       with a random fit fall on the right sides of the threshold (R5)
   * - carrier alignment
     - a delay that wraps many turns is brought across the carrier spacing

Each of these tests must be seen to fail once on a deliberately broken
function before it is trusted, and the breakage is never committed.

``tests/gen_cases.py`` uses the model to write the bench's case files into
``tests/cases/``, such as the pilot bins of a pilot symbol with the expected
ramps and decisions. Each case file names the command that generated it.

Testbench
=========

The testbench ``bsc_tb`` drives the FFT, equalizer and register ports and
checks every output against the model's arithmetic. Its scoreboard computes
each output subcarrier from the inputs, the ramp in force and the layer
weights in force. The ramp in force is read back from the ``RAMP`` registers
after each commit, or is zero after a core reset, and the scoreboard applies
a commit exactly at the boundary where it takes effect. A wrong bit in any
output fails the run. Checkers that are always on:

- No transfer completes on the FFT, equalizer or register port while the
  domain behind it is in reset.
- Outputs come in input order with the tags of their input.
- ``reg_ack`` is 1 for exactly one cycle per access, and ``reg_rdata`` is 0
  for a write.
- Every control output is known, and has its reset value, once reset has
  acted.

The bench runs once for each plusarg in the table, at most twelve runs, all
of them together in under 50 s of simulation. ``clk`` runs at the period
given by ``+period_ns`` and ``reg_clk`` at 8.138 ns, with its phase to
``clk`` changed from run to run. A run passes when its last line is
``BENCH PASS`` and nothing failed. The bench has a watchdog, reaches nothing
inside the design, and also runs in the simulator in four states.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - stimulus
     - what it covers
   * - ``+test=workload``
     - The sustained workload of the specification: saturated input,
       ``layer_ready`` high, tags 0 to 13 with pilots in one symbol of
       fourteen, typical amplitudes, real occupancy.
     - Bit-true outputs, the throughput, latency and commit figures below,
       and the activity for the sustained power (R7, R12, S1).
   * - ``+test=virus``
     - The power virus: full-scale random data in every bin, pilots in
       every symbol, the solver in every symbol and a layer-weight commit
       every symbol.
     - Bit-true outputs across a commit at every boundary (S3) and the
       activity for the virus power and the IR sign-off (R7).
   * - ``+test=backpressure``
     - Random ``layer_ready`` with long and short stalls.
     - No loss, order and tags kept, ``fft_ready`` independent of
       ``fft_valid`` and low in time to protect the FIFO.
   * - ``+test=registers``
     - Every register, unlisted addresses, weight writes and layer commits,
       and solver ramp commits landing while a weight update is half done.
     - Reset values and access types, R1 (both groups apart, both commits
       on one boundary), S2 (a weight write or commit while a commit is
       pending waits, and all chains switch at the same subcarrier), S3.
   * - ``+test=solver``
     - Strong and weak chains with good and random fits, a threshold write
       during a pass, the real occupancy and a noise-free chain.
     - Accept and reject (R5), settings latched per pass (R9), the guard
       subbands (S1), ``RAMP`` within the solver tolerances, outputs
       bit-true with the read-back ramp.
   * - ``+test=overrun``
     - ``CONTROL.solver_slow`` with back-to-back pilot symbols.
     - ``OVERRUN_COUNT`` and no commit from a stopped pass (R10).
   * - ``+test=reset_symbol``
     - ``rst_n`` alone at its minimum length in mid-traffic and in
       mid-symbol, settings written during the reset, weights written but
       not committed before it.
     - The partial symbol captures no pilots and starts no pass (R8), the
       pilot symbol after a partial symbol of one carrier is captured on
       both and every chain commits the channel's ramp (P6), settings in
       force after the resend (R3), committed and pending weights restored
       (S4), an access in the first cycle after the release.
   * - ``+test=reg_reset``
     - ``reg_rst_n`` alone at its minimum length while traffic runs.
     - ``STATUS.settings_lost``, the core keeps running, the reset values
       take effect together at a boundary (S5), an access in the first cycle
       after the release.
   * - ``+test=reset_both``, ``+test=reset_both +seed=2``
     - Both resets together at their minimum lengths, from a random start
       state after random traffic and settings, with two seeds.
     - Every counter and control output known and at its reset value (R4),
       the weights and settings after the resend (S4, S5).
   * - ``+test=reset_phase``
     - Each reset asserted at several phases of its clock in mid-traffic.
     - No transfer completes in reset on any of the three handshakes (R2).
   * - ``+test=reset_crossing``
     - ``reg_rst_n`` and ``rst_n`` asserted in each cycle of a transfer
       across the register crossing.
     - The crossing drops the pending request and recovers from every
       offset.
   * - ``+then=reset_order`` (after ``reset_both``)
     - Both resets low, released in each order.
     - STATUS reads exactly 0x10 with ``rst_n`` released first and 0x11
       with ``reg_rst_n`` first, and ID gives the revision of the
       revision package (P5).
   * - ``+then=core_reset_alone`` (after ``reset_phase``)
     - ``rst_n`` alone while the register file runs, then a W1C of
       core_reset.
     - core_reset set by the reset and cleared by the write (P5).
   * - ``+then=core_reset_resend`` (after ``reg_reset``)
     - A minimum-width core reset (8 ``clk`` cycles) landing at several
       points of the resend after a register reset.
     - core_reset set each time (P5).
   * - ``+then=core_reset_leftover`` (after ``reset_crossing``)
     - Both resets, ``rst_n`` released first, then a minimum-width core
       reset in the cycle before and after the leftover announcement ends,
       then a W1C.
     - core_reset set by the new reset and cleared by the write (P5).
   * - ``+then=reset_one_carrier`` (after ``backpressure``)
     - A core reset while the FFT streams, leaving the last 25 bins of
       carrier 0, of carrier 1, or a single transfer of either in the
       partial symbol (the last round with a symbol without pilots after
       it), then a pilot symbol with clean ramps on every chain.
     - One pass, every chain accepted with ramps within the solver
       tolerances, and the outputs bit-true with them (P6).
   * - ``+then=core_reset_then_reg_reset`` (after ``reset_both +seed=2``)
     - Traffic at full rate, ``rst_n`` low for 8 cycles, then ``reg_rst_n``
       low 2, 30, 100 and 200 ``reg_clk`` cycles into the core's resend;
       then both resets with ``reg_rst_n`` falling 0.6 to 3 ns before
       ``rst_n`` rises, 16 times at random phases.
     - STATUS reads exactly 0x10 each time (P7).

The sign-off allows twelve bench runs, so each ``+then`` test runs in the
same simulation after the first test ends, from idle settings and with its
own random streams; each also runs alone as ``+test=NAME``. The points where
the core resets land are ``reg_clk`` edge counts after the release, measured
once on the RTL (the resend runs from about edge 6 to edge 129, and the
leftover announcement ends at edge 8). The bench does not check that a
later RTL keeps those timings. The resend after a core reset alone ends at
about edge 230, so the register resets of ``core_reset_then_reg_reset``
land inside it, and the test fails if ``fft_ready`` has already risen.
``make bench-base`` runs ``reset_symbol``, ``reset_one_carrier`` and
``core_reset_then_reg_reset`` on release 1.2.1's RTL from the repository's
history, where each must fail on the check that its fault breaks: the
acceptance or a ramp of the pass after the partial symbol, or a STATUS read.
The last round of ``reset_one_carrier`` passes there too, because the
symbol without pilots synchronizes the other carrier. At the specified clocks the core's reset synchronizer
stretches a minimum-width reset to 9 or 10 ``clk`` cycles, so ``core_held``
almost always sees it: a copy of the register file without the
announcement's term in the set passed every new test, so no run shows that
term on its own.

The workload run prints three figures, which the sign-off command holds to
the goals of the specification:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - goal
   * - ``subcarriers_per_kcycle``
     - 1000 x accepted transfers / cycles of the measured window
     - at least 1000
   * - ``latency_cycles``
     - longest time from the accepting edge to ``layer_valid`` with the
       result
     - at most 15
   * - ``commit_boundaries``
     - symbol boundaries from the end of a pilot symbol to the first
       subcarrier that uses its ramp
     - at most 2

Assertions in the RTL
---------------------

Some rules are only visible inside the design, and the bench may not reach
there. They must be written as assertions in the RTL, so that every bench
run that exercises them fails if one fires:

- The data of a register crossing does not change while its request is open.
  The crossing's maximum-delay constraint rests on this.
- The top issues no shadow or arm write on the solver bus in the cycle in
  which ``symbol_start`` is 1 nor in the 15 cycles after it.
- The solver's arm write never falls in a cycle with ``symbol_start`` at 1.

Sign-off checks of function
===========================

The sign-off command runs the bench on the RTL, on the synthesized netlist
and on the final netlist, from random start states and from all ones. From
the first landing whose bench passes, it also draws mutants of the RTL and
requires the bench to catch 26 of 30 over all modules and 14 of 20 more in
control logic. A surviving mutant gets a better test, and the design is never
changed to remove one. From RTL freeze on, the bench must reach 90% of the
RTL's lines and branches. Every coverage exclusion carries its reason.

A run that fails stays in the bench and is listed as a miss in
``tb/pending`` with its cause, and so does a surviving mutant until its
better test lands.

Equivalence is proved on every landing: the last netlist of the partition's
flow, after the scan flops are swapped in, is proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs removed. The sign-off command
proves the final netlist of each level against the synthesized one and the
RTL.

Our own scripts
===============

These scripts cover targets of the specification that the sign-off command
does not measure. Each must be seen to fail once on a bad input, which is
kept under ``tests/cases/`` or made by a ``*-bad`` make target that expects
the failure.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - script
     - what it checks
     - bad input
   * - partition floorplan check (``make check-chain``, and
       ``make check-chain-final`` on the final layout)
     - Floorplan-stage utilization of 52.5 to 53.5% and a 1:2 die,
       utilization, SRAM halos, all ports on the north edge, SRAM
       orientation (west column MY, east R0, flush, at the south end),
       routing layers M1 to M6, every flop but synchronizer stages a scan
       flop, every chain whole.
     - a placed partition with a square die, a pin on the west edge and a
       low utilization
   * - top floorplan check
     - Pin sides, and pin order against the committed pin-order file,
       partition placement and orientation, channels of at most 10 um,
       signals on M2 to M7, supply straps on M7 to M9.
     - a top with two FFT pins swapped
   * - scan shift simulation
     - A pattern shifted through each of the 35 chains of the final netlists
       in ``shift`` comes out intact after the chain's length.
     - a netlist with one chain broken
   * - four-state reset simulation
     - From an all-unknown start, both resets at their minimum lengths leave
       no control output unknown (``fft_ready``, ``layer_valid``,
       ``reg_ack`` and every partition's ``sol_rdata``).
     - a counter behind a clock gate without the reset in its enable (R4)
   * - flat timing (``make flat-timing``, ``make flat-timing-eco``)
     - The top and the eight partitions timed together, each partition with
       its own routed netlist and parasitics, in both modes at both corners;
       fails on a negative slack, a partition that is not linked, a
       constraint warning, more than 1% of nets without parasitics, or a
       spread of a clock's registers (the top's and the partitions'
       together) over 30 ps at SS.
     - a top netlist without ``u_chain5`` and a constraint file with a
       950 ps setup uncertainty, a pin that does not exist and a 50 ps wire
       on one register's clock pin
   * - power ratio (``make power-estimate``, ``make power-routed``)
     - Standard-cell power of the virus at least 1.20 times that of the
       sustained workload, on the synthesized netlists and on the routed
       ones.
     - a missing run, and the same workload given twice
   * - gated clocks (``make gated-clocks``)
     - Every pin below each clock gate carries, in both power runs and both
       workloads, the activity that the simulation gives the gate's output,
       and each gate's clock input toggles at its clock's rate. Lists the
       gates with the registers behind them and their duty.
     - the routed run with every gated branch set to its clock's rate, a
       list cut short, and the virus window claimed idle
   * - idle solver gates (``make gated-clocks``, ``make gated-clocks-open``)
     - No solver gate opens in the sustained window, which holds no pass.
       The two mutants that hold the gates open, which the bench cannot
       see, are synthesized and run through the estimate's sustained window,
       and the check must fail on each.
     - the mutants themselves
   * - gate enable mutants (``make mutants-gates``)
     - Fourteen mutants of the solver's gate enables, each run through the
       twelve bench runs, must give the outcome that their table expects,
       killed or surviving with its reason. The mutant that ties a gate's
       test enable low is laid out and must fail the scan shift simulation
       (``make scan-sim-mutant``).
     - a table entry whose text is not in the RTL, and a wrong expected
       outcome
   * - power by unit (``make unit-power``)
     - Splits the routed power run by unit, with each unit's registers
       with and without a gate, its own logic and clock buffers, and the
       bound of what gating the solver can save. Measures, judges nothing,
       and stops on any input it cannot read.
     - an instance list cut in a line, one cut between lines, and a clock
       sink list without its end line
   * - IR maps (``make ir-maps``)
     - Static drop maps of both workloads at both levels, on the final
       databases; reported against the levels' shares, not judged.
     - a missing database and a missing power run
   * - threshold voltage mix (``make vt-mix``)
     - SLVT cells at most 28% of instances at each level and over the block.
     - a partition netlist with every LVT cell mapped to SLVT
   * - layout report (``make layout-report``)
     - Utilization at floorplan, placement and the end, clock latency and
       skew at both levels with the partition pins kept apart, and the slew
       at every clock pin; fails above 30 ps of spread of the top's
       registers of a clock, its own or flat with the partitions', and where
       the constraints set a clock-path slew limit, which it does not judge.
     - a partition SPEF cut after its header, a clock-path slew limit and a
       flat summary with one partition register 50 ps later
   * - combined IR drop (``make combined-ir``, ``make combined-ir-eco``)
     - The partition's worst drop plus the top's on each rail, for both
       workloads, times 1.25, at most 3%; the larger of sign-off's and the
       map's figure of each level, for the frozen and the ECO databases.
     - the top's drop raised over the sum, and missing or unreadable maps
       and reports
   * - hand-off constraints (``make handoff-sdc``)
     - Each level's mode SDC with its reference pins written out sources
       nothing, names no file of the sign-off command, reads back without warnings and gives the
       project's worst slacks within 0.1 ps.
     - a partition SDC that sources the sign-off command's SDC file again, with more setup
       uncertainty and a port that does not exist
   * - bump sources
     - The IR source points lie on the M9 straps of their own rail, under
       the footprints of that rail's bumps.
     - a source file with one rail's points on the other rail's strap
   * - partition IR hot-spot ECO (``make ir-eco-chain``)
     - Our IR estimate at the frozen sign-off's instance powers falls by at
       least 20% on the worse rail, setup and hold stay met in both modes at
       both corners on the extracted ECO database, and each moved buffer's
       clock groups shift by at most 0.3 ps.
     - an ECO without gain and a missing timing run
       (``make ir-eco-chain-bad``)
   * - top IR hot-spot ECO (``make ir-eco-top``)
     - The partition's ECO LEF has the frozen outline and every pin of the
       frozen one, supplies included, and our IR estimate falls by at least
       20% on each rail.
     - a LEF with a moved outline and pin, and a 50% goal
       (``make ir-eco-top-bad``)
   * - ECO drop of each rail (``make ir-eco-goals``)
     - Each rail of each level at least 20% under the frozen database's
       drop, from the sign-off reports of both databases.
     - a VSS drop only 10% lower and an unreadable item
       (``make ir-eco-goals-bad``)

   * - spare report (``make spare-report``)
     - On the final and ECO databases of both levels, every spare of the
       placement stage's list is there, at its place, in its cell, with every
       gate input and flop D on a tie cell, no load on a gate output, each
       spare flop's output reaching only scan inputs, and no point of the
       rows farther from a complete group than planned (20 um in the
       partition, 25 um at the top). At the top each revision bit has both
       tie cells side by side and the wiring gives the RTL's revision value.
     - a small layout with a spare missing, one moved, one resized, a
       floating input, a gate output with a load, a tie net that reaches
       logic, a corner 27 um from a group and two bad revision bits
       (``make spare-report-bad``)
   * - base-layer compare (``make base-compare A=... B=...``)
     - The 13 layers below M1 of two GDS files are equal; fails on any
       difference, a layer that the kit's layer map lacks, and a layer with
       no shape in either file.
     - the partition's GDS with one cell moved, and a layer map without the
       gate layer (``make base-compare-bad``)

The constraints set no slew limit on clock paths, so the layout report
gives the worst clock-pin slew at each corner for information. If a limit is
added, the report fails until it also checks every clock pin against it.

Continuous integration
======================

Every landing runs, in about 20 minutes:

- the model's tests
- the sign-off command's lock, design and bench checks, with mutants from the
  first passing bench and coverage from RTL freeze
- the partition's flow through global placement, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply
- the equivalence proof of that netlist against the RTL
- the sign-off command's early checks on each level's placed design or
  synthesized netlist
- the partition's floorplan and scan check, and the spare report's bad case

``make signoff`` rebuilds every level from a clean checkout to GDS and runs
the sign-off command and our own scripts. It runs outside CI. The design is
signed off when one such run passes at every level and every script passes.
Until then each miss stands in ``signoff/pending`` with its figure.

Status
======

Both levels have routed databases and whole sign-off runs. The figures of
each run stand in the run table in ``runs/`` and in the README's table of
targets, and every open item in ``signoff/pending`` with its figure. The RTL
froze once the partition's own mutant draw passed and the last fix from a
testbench finding (review row T2) was in.
