Bolsena-BSC design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Only faults
that could be shown with a failing case were kept. Rows R1 to R14 come from
the first review. Rows S1 to S5 come from a second review of the fixed plan,
which looked again at the solver's fit, the layer commit and the resets. Rows T1
and T2 are weaknesses that testbench work found later. Rows F1 to F5 come from
a review of the changes at RTL freeze (the partition's outline, the top's clock
tree, hold repair and the IR hot-spot ECO), which read the requirements, the
plan and the locked limits together with the first full pass's figures.
Rows G1 to G5 come from a review of two changes that closure made beyond that
plan, the routed clock balance of the top and the hold repair; four more
cases that it worked through did not hold. Rows H1 to H6 come from a review
of the IR hot-spot ECO as built, which went beyond the plan in three places
(M8 straps over the whole top, no spine buffer moved, four partition straps
tied to one M6 pin only); the cases in H7 did not hold. Row P1 comes from
a look at the routed power run after release 1.0, whose record said that
the timer clocks every register whatever its clock gate does. Row P2 comes
from the power by unit of release 1.0.1, which found the idle solver clocked
in every cycle. Rows P3 and P4 come from the plan for metal-only revisions
of release 1.2. Row P5 comes from a review of the register file after
release 1.2, which read the interface's register, reset and solver-bus
sections against the register file and its clock crossings and priced each
fix as a metal-only change with release 1.2's spares; it found one mismatch
and no bus hang that the interface does not already state. Rows P6 to P8
come from a review of release 1.2.1, which worked core and register resets
through the partitions' pilot capture and the register file's status bits,
and read the sign-off configurations against the requirements' corners. Each
fix is now part of the specification (*Bolsena-BSC specification*) or of
*Bolsena-BSC interface*.

The last column names the testbench run by its plusarg or the flow run that
covers the row. *Bolsena-BSC verification plan* describes both.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - Chain 3's layer 0 weight has been written but not its layer 1 weight
       when a solver ramp commit flips the single bank bit. The
       half-written set and a layer 1 weight two commits old come into
       force, and the next flip brings back weights that were replaced.
     - Ramp and layer weights are separate groups, each with its own shadow,
       arm bit and bank bit, and both bank bits travel with the data. After
       a flip the new active set is copied into the new shadow.
     - ``+test=registers`` (a weight write half done while ramp commits
       land, and both commits on one boundary)
   * - R2
     - serious
     - ``rst_n`` falls 200 ps after an edge. A synchronously reset
       ``fft_ready`` is still 1 at the next edge, so the FFT hands over a
       subcarrier that the reset then drops. ``reg_ack`` (up to 8.1 ns) and
       ``layer_valid`` fail the same way.
     - The three handshake outputs are gated at the port by the
       synchronizer's asynchronously asserted output.
     - ``+test=reset_phase`` (each reset asserted at several clock phases
       in mid-traffic, with a checker that no transfer completes in reset)
   * - R3
     - serious
     - Software programs the core while ``rst_n`` is held and ``reg_clk``
       runs. The writes are dropped or acknowledged without effect, and the
       core later runs on reset values. A later ``rst_n`` pulse alone also
       clears the core's copies without notice.
     - The register file is the master copy. Accesses during a core reset
       complete there, ``STATUS.core_reset`` records the reset, and every
       core setting is sent again before ``fft_ready`` rises.
     - ``+test=reset_symbol`` (settings written during the reset and checked
       after it, a reset after set-up, an access in the first cycle after the
       release)
   * - R4
     - serious
     - A counter behind its own clock gate gets ``rst_n`` while its enable
       is low. The gate passes no edge, the synchronous reset never lands,
       and the counter is unknown from power-up.
     - ``bsc_clock_gate`` ORs the domain's synchronized reset into its
       enable.
     - Four-state reset simulation with no unknown control output, and
       ``+test=reset_both`` from a random start state
   * - R5
     - serious
     - The residual summed the Im parts of the pilots, which grow with the
       amplitude. A strong chain with a 3 degree fit error sums about
       110,000 and a blocked chain with a random fit about 42,000, so no
       fixed threshold separates them.
     - Ratio test: Im energy under T times Re energy, both added up in the
       residual pass.
     - Model tests, and ``+test=solver`` (strong and weak chains, good and
       random fits)
   * - R6
     - serious
     - At the block's estimated 1.3 to 1.6 W/mm2 and 50 um checkerboard
       bumps, the kit's measured case gives the top 2.2 to 2.7% with point
       sources. The planned top share of 1.8% could not hold, while the
       partition's share was three times its measured 0.2%.
     - Shares of 0.4% in the partition and 2.0% at the top. One VDD and one
       VSS M9 strap per bump column, sources along each strap under each
       bump, and the worst-placed partition checked.
     - IR runs at both levels on the virus, and the bump script's sources
       checked against the pin and strap geometry
   * - R7
     - serious
     - Both workloads ran valid every cycle at full scale, so clocks, flops
       and multipliers switched alike. Only the pilot path and the solver
       differed, under 10% of the power, so the 20% margin could not be
       shown.
     - The sustained workload uses the real occupancy (3,168 of 4,096 bins,
       the rest zero) and pilots in one symbol of fourteen.
     - Power estimate of ``+test=workload`` and ``+test=virus`` on the
       synthesized netlist, then on the routed database
   * - R8
     - minor
     - After a core reset in mid-symbol the first transfer counts as
       subcarrier 0, so the pilots, the QPSK index and the SRAM address are
       wrong for the rest of the symbol.
     - The partial symbol after a core reset captures no pilots and starts
       no pass, and the first change of tag synchronizes both carriers
       (row P6).
     - ``+test=reset_symbol`` (reset in mid-symbol), ``+test=reset_one_carrier``
   * - R9
     - minor
     - A threshold write lands halfway through a pass, so chains 0 to 3 and
       4 to 7 are judged against different thresholds.
     - The solver latches its settings when a pass starts.
     - ``+test=solver`` (threshold written during a pass)
   * - R10
     - minor
     - A pass still running when symbol s+2 starts reads a bank that is
       being written again.
     - The pass is stopped at the first transfer of s+2, discarded and
       counted as an overrun.
     - ``+test=overrun`` (``CONTROL.solver_slow``)
   * - R11
     - minor
     - With ``scan_en`` held at 1 in the flow, the timer propagated no clock
       through the clock gates, so gated registers were untimed in shift and
       shift hold misses would first appear at sign-off.
     - The flow leaves ``scan_en`` free. Only the sign-off modes hold it.
     - Sign-off timing in ``shift`` at both corners
   * - R12
     - minor
     - The output FIFO had no stage in the latency table and cost one of the
       two spare cycles.
     - The output register is the FIFO's head and is loaded directly while
       the FIFO is empty.
     - ``+test=workload`` (figure ``latency_cycles``, at most 15)
   * - R13
     - minor
     - The SRAM view used for power kept its 0.129 mW leakage, so each SRAM
       counted 2.63 mW instead of 2.5 mW.
     - The copy drops the internal and leakage power.
     - Power report lists 2.5 mW for each SRAM
   * - R14
     - minor
     - The equalizer group in the middle of the north edge split the FFT
       group, so the abutting FFT would span the edge with a gap.
     - FFT group contiguous from the west corner, equalizer group at the
       east end.
     - Pin script output and the top's floorplan check of pin sides and
       order
   * - S1
     - serious
     - With the real occupancy, subbands 0 and 15 hold no occupied pilot,
       and their zero sums give meaningless angles that enter the unwrap and
       the fit. Subbands 1 and 14 hold 6 of 32 pilots but stood at their
       centre bin with full weight.
     - ``OCCUPIED`` gives the occupied range. Subbands with no occupied pilot
       are left out, and partly filled ones stand at the mean bin of their
       occupied pilots with their pilot count as weight.
     - Model test of the guard subbands, ``+test=solver`` (real occupancy,
       a noise-free chain fits exactly) and ``+test=workload``
   * - S2
     - serious
     - Weight writes after the commit bit went into the armed set, and the
       partitions were armed one at a time, so a boundary falling between
       two arm writes flipped some partitions a symbol before the others.
     - One arm write reaches all eight partitions in the same cycle. Weight
       writes wait while a commit is pending, and
       ``STATUS.commit_pending`` shows it.
     - ``+test=registers`` (a weight write waits while a commit is pending,
       and all chains switch at the same subcarrier)
   * - S3
     - serious
     - The copy after a flip started at the boundary and overwrote the old
       bank while subcarriers of the old symbol were still on their way to
       the layer multipliers.
     - The copy starts only after the last old-bank subcarrier has passed
       the multipliers and is done 16 cycles after the boundary. No shadow
       or arm write is issued until it is done.
     - ``+test=virus`` (a commit every symbol with every output checked
       bit for bit) and ``+test=registers``
   * - S4
     - serious
     - The register file kept only the last written weights, so the resend
       after a core reset could not restore the committed weights. The core
       came back with weights that software had written but not committed.
     - The committed and pending sets are kept apart. The committed set is
       loaded as the active set before ``fft_ready`` rises, and the pending
       set goes to the shadow.
     - ``+test=reset_phase`` (commit, write new weights, reset the core,
       check both sets) and ``+test=reset_both``
   * - S5
     - serious
     - After a register reset alone the register file returned to reset
       values while the core kept its old settings, so software read back
       values that were not in force.
     - The reset values are sent again and applied together at a symbol
       boundary, and the sticky ``STATUS.settings_lost`` tells software.
     - ``+test=reg_reset`` and ``+test=reset_both``
   * - T1
     - minor
     - Found while testing: a second register reset before any symbol
       boundary, with the FFT idle, holds the register port. The first
       reset's resend leaves a layer commit armed, and the second resend's
       weight writes wait for its flip.
     - None in the RTL: the interface states that accesses behind a commit
       wait for the next boundary. The port resumes at the first transfer
       of the next symbol.
     - ``+test=reset_crossing`` takes a core reset between register resets
       and so does not show it; no run holds the port on purpose
   * - T2
     - minor
     - Found while testing: the interface names the counters and LAST_PASS
       as copies of the core, but the register file added up the events
       that the core reports and kept them through a core reset alone.
     - The register file clears its counters, LAST_PASS and its copy of
       STATUS.solver_busy while the core is in reset.
     - ``+test=overrun`` ends with a core reset alone after its overruns
       and reads every counter back as zero
   * - F1
     - none
     - Balancing every top register about 220 ps after the partition clock
       pins looked as if it would push ``fft_ready`` (450 ps output budget)
       and the layer outputs (360 ps) past their budgets, counted from the
       clock pin.
     - The case does not hold. The budgets count from the mean register
       arrival, as sign-off measures them, so they move with a balanced
       tree, and the port registers stay at that mean.
     - Sign-off's port budgets and port skew on the rebuilt top, and flat
       timing (run record *Closure at the locked outline*)
   * - F2
     - serious
     - Spreading a clock leaf buffer by placement padding and legalization
       moves the flops beside it at 58% density. Their pins leave their
       routed wires, and if only the clock nets are routed again the
       layout has opens, while a frozen-placement rule that allows only
       named buffers to move fails.
     - The ECO moves buffers into free sites only, with every other
       instance fixed, routes again every net whose pins moved, lists
       every moved cell, and its frozen table keeps ports, pins, outline,
       netlist and logic but not placement. Timing is redone at every mode
       and corner, because a moved leaf buffer shifts its whole group.
     - The ECO's own sign-off at both levels (routing, LVS, frozen, slack)
       and ``make flat-timing-eco`` (run record *Release run from a clean checkout*, section Release 1.0)
   * - F3
     - minor
     - A partition at the upper bound of its area goal (14,450 um2) with a
       40 um spine gives a top of about 160,400 um2, over the first bound
       of 158,000 um2 for the top.
     - The top's goal is at most 161,000 um2.
     - Sign-off's goals at the top (153,590 um2 in the run record *Closure
       at the locked outline*)
   * - F4
     - minor
     - A 1:2 core with the same margins on all sides gives a die of
       84.8 x 165.4 um, 1:1.95, while the die is the outline the top abuts.
     - The die is the 1:2 rectangle (83.808 x 167.616 um), and the core
       keeps 53% by taking the remainder of the height as the north margin.
     - The floorplan check of the die's aspect and of the floorplan-stage
       utilization (52.98%), seen to fail on the bad floorplan case
   * - F5
     - minor
     - The partition's own IR run feeds every M6 supply pin as an ideal
       source, so a new M6 strap over a hot spot would lower the
       partition's figure on paper while the top may not feed it.
     - The partition's ECO straps go on M5 with vias to the existing M6
       pins. A new M6 pin is placed only under a top M7 strap that the
       top's ECO joins with vias, and both frozen tables list it.
     - The ECO's IR runs at both levels, ``make combined-ir-eco`` and the
       views check of ``make ir-eco-top`` (run record *Release run from a clean checkout*, section Release 1.0)
   * - G1
     - serious
     - The scan shift simulation ran on the placement netlists, while the
       chains are stitched again after the clock tree: only 269 of the
       partition's 6,534 scan flops kept their predecessor, so the chains of
       the GDS were never shifted.
     - The scan shift runs on the final netlists of both levels.
     - ``make scan-sim`` on the final netlists (4 chains of 1,632 to 1,634
       flops, 3,199, 3,198 and 1,280 at the top), and ``make scan-sim-bad``
   * - G2
     - minor
     - The top's hold after global routing was said to be judged on the
       placement's estimates, but the setup repair on the global routes
       inserts hold buffers of its own on those routes.
     - The specification and the run record now say so and count the cells
       by stage (270 of the top's 910 come from that step).
     - Run record *Closure at the locked outline*
   * - G3
     - minor
     - The ECO's hold repair after the clock balance found no endpoint that
       missed hold, and its cells pad endpoints that meet hold narrowly.
     - The run record calls them padding; they stay, as they cost no setup.
     - Run record *Closure at the locked outline*
   * - G4
     - minor
     - A resized clock buffer's input net was said to keep its wires, but the
       router takes off and reroutes the wires of the input nets it changes,
       trunks included, so the spread after the ECO differs from its
       estimate.
     - The spread is judged on the final layout, by flat timing and the
       layout report, which fail above 30 ps.
     - ``make flat-timing``, ``make layout-report``
   * - G5
     - minor
     - The ECO's slew guard (48 ps) is judged before the new route, and one
       partition pin came out at 69.8 ps in the first layout at the outline.
     - The guard is the tree's 60 ps aim at SS, or the branch's slew where
       that is higher. Sign-off's clock slew check (60 ps at TT) covers the
       register pins; no limit applies to the partition pins, whose worst
       is 49.1 ps at SS in the final layout, and flat timing includes its
       effect.
     - Sign-off's clocks check; ``make layout-report`` (partition pins' worst
       slew)
   * - H1
     - serious
     - In a clean ``make signoff`` the top's ECO checked for the partition's
       ECO views before any rule had built them, so the run stopped there.
     - The top's ECO stage waits for the partition's ECO views and GDS.
     - ``make signoff`` from a clean checkout (run record *Release run from a clean checkout*, section Release 1.0)
   * - H2
     - minor
     - Sign-off's ``ir_drop_pct`` is the worse rail, so the ECO's goal of
       0.2529% would pass a partition VDD drop of 0.25%, only 2% under the
       frozen 0.247%, and at the top a VSS drop 9% under the frozen one.
     - An own check holds each rail of each level to 20% less drop than the
       frozen database, from both sign-off reports.
     - ``make ir-eco-goals``, ``make ir-eco-goals-bad``
   * - H3
     - minor
     - The hand-off took the layout report and the routed power of the
       frozen levels beside the ECO's SPEF and flat timing.
     - The integration notes say which database each report comes from. The
       ECO keeps the netlists, so the routed power differs only by the
       straps' coupling to signal wires. The layout report keeps the frozen
       levels, since it also gives utilization at each stage.
     - Integration notes, section Hand-off
   * - H4
     - minor
     - Sign-off's frozen table compares signal pins only, so a new M6 supply
       pin in the partition would pass its frozen check and lower its own
       drop on paper.
     - The top's ECO compares every pin of the partition's ECO LEF,
       supplies included, with the frozen one and stops on a difference.
     - ``make ir-eco-top`` (views check), ``make ir-eco-top-bad``
   * - H5
     - minor
     - The ECO stages' own summaries (the IR estimate, timing and latency
       shifts) were not part of ``make signoff``, and the latency bound of
       0.3 ps covers only the moved buffers' groups, while three other
       groups moved by up to 0.45 ps beside new straps.
     - Both summaries run before each ECO's sign-off. The bound stays on the
       moved groups; the straps' effect on the others is judged by flat
       timing and its clock spread.
     - ``make ir-eco-chain``, ``make ir-eco-top``, ``make flat-timing-eco``
   * - H6
     - minor
     - A run record still described a target clash that the renamed
       targets had removed, and one target was misspelled as phony.
     - Both corrected.
     - Run record *IR hot-spot ECO of the top*
   * - H7
     - none (cases do not hold)
     - Checked and found sound: exactly the 14 listed buffers moved; both
       netlists equal the frozen ones; the new M5 and M8 straps keep their
       layers' spacing and their via arrays fit; every partition strap
       lands on an M6 pin of its net; the top's M7 straps stay above the
       partitions; the flat spread at SS fell to 27.5 ps.
     - None needed.
     - Sign-off's frozen, routing and drc checks of both ECO levels;
       ``make flat-timing-eco``
   * - P1
     - minor (case does not hold)
     - The routed power record said that the timer gives every clock pin its
       clock's activity. Were that so, the 5,120 pilot sum registers of each
       partition, behind gates that stay closed through the sustained
       window, would count as clocked every cycle. Both workloads would gain
       about 100 mW and the ratio would fall from its true value.
     - The power runs already take the simulated activity below each gate
       and the clock's rate only above the gates; with the branches forced to
       the clock's rate the figures become 192.50 and 208.19 mW, ratio 1.082.
       Both runs now list every gated branch with the activity they hold,
       an own check fails where a pin below a gate departs from its gate's
       simulated activity, and the record was corrected. The ratio stays
       1.197.
     - ``make gated-clocks``, ``make gated-clocks-bad`` (run record *Gated
       clocks in the power runs*)
   * - P2
     - serious
     - The solver had no clock gate, so its 4,222 registers were clocked in
       every cycle of every symbol, with or without a pass. In the sustained
       window, which holds no pass, they drew 5.98 mW and the clock buffers
       that serve only them 0.84 mW, out of the top's 16.27 mW, and the
       virus drew only 1.197 times the sustained power.
     - Six clock gates on 4,218 of the solver's registers, all open from the
       start of a pass to 48 cycles after its end (section Clock gating of
       the specification). The sustained workload fell from 84.39 to 76.18
       mW and the ratio rose to 1.327. An own check fails where a solver
       gate opens in the sustained window.
     - all bench runs; ``make mutants-gates``, ``make gated-clocks``,
       ``make gated-clocks-open`` (run record *Clock gating of the idle
       solver*)

   * - P3
     - serious
     - Neither level had a spare cell. A logic fault found after the base
       layers are made, such as a missing term in the register file's
       commit decode, could only be fixed with a new base-layer mask set for
       the partition, the top or both.
     - Groups of 16 spare cells on a grid over both levels' rows, denser in
       the partition's datapath and over the top's solver and register
       file: gates in two drives, an AOI, an OAI, an AO22 as mux, an XOR and
       two scan flops on the level's clock, inputs on the group's tie cell
       and outputs open, fixed after global placement and held by
       dont-touch (section Spare cells and metal ECOs of the
       specification).
     - ``make spare-report`` on the final and ECO databases of both levels,
       ``make spare-report-bad``; ``make base-compare``,
       ``make base-compare-bad``; scan shift simulation through the chains
       that hold the spare flops
   * - P4
     - serious
     - The ID register's revision byte (ID[7:0] = 0x01) was a synthesized
       constant folded into the read logic. After a metal revision software
       would read 0x42534301 as before and could not tell the revised
       silicon from the base one.
     - Each bit of ID[7:0] comes from its own pair of tie cells placed side
       by side beside the register file's read path, with the bit's net on
       the cell that gives its value, so any revision value is set by metal
       and vias alone. The reset value stays 0x42534301.
     - bench runs that read the ID; ``make spare-report`` (revision wiring
       and value of both top databases); equivalence of the top's netlists
       with the RTL
   * - P5
     - medium
     - The review of the register file after release 1.2 (finding M1): both
       resets low, ``rst_n`` released first, then ``reg_rst_n``. STATUS read
       0x00000011 where the register table gives 0x00000010 and the Resets
       text says core_reset stays clear. The core's reset flag, raised by
       ``rst_n`` and cleared only by an acknowledge that the register reset
       holds at 0, was still up when the register file left reset, and its
       announcement set core_reset with no qualifier. A driver that checks
       STATUS at boot took the boot as failed.
     - core_reset is set by the announcement only while no decision after a
       register reset and no resend is due, or by the core seen held in
       reset (section Register file status of the specification). A core
       reset shorter than one ``reg_clk`` cycle that starts more than two
       ``clk`` cycles before the register file's synchronizer releases
       counts with the register reset.
     - bench runs ``reset_order``, ``core_reset_alone``,
       ``core_reset_resend``, ``core_reset_leftover`` and the exact STATUS
       checks after both resets; four-state reset simulation of the
       netlists in both release orders; equivalence of the netlists with
       the RTL
   * - P6
     - serious
     - A core reset while the FFT streams, then only the last 25 bins of
       carrier 0 of a symbol without pilots, then a full pilot symbol with
       clean ramps on every chain. The partition let a carrier capture
       pilots only after it had seen its own tag change, so carrier 1
       captured nothing, while the top started the pass at that symbol's
       end as for any pilot symbol. The solver read carrier 1's sums and
       words from a bank that the symbol never wrote: chains 0 to 6 were
       rejected and chain 7 committed a ramp 195 LSB off in slope.
     - One rule at both levels: after a core reset the first change of tag
       synchronizes both carriers, whether or not a carrier had a transfer
       in the partial symbol (section Pilot capture of the
       specification).
     - ``+test=reset_one_carrier`` (25 bins of either carrier, one transfer
       of either, one followed by a symbol without pilots),
       ``+test=reset_symbol``, failing on release 1.2.1's RTL (``make
       bench-base``); the model's test of the same cases
   * - P7
     - minor
     - Traffic at full rate, ``rst_n`` low for 8 cycles, then ``reg_rst_n``
       low for 4 ``reg_clk`` cycles while the core's resend still runs.
       STATUS read 0x00000011 against 0x00000010, because a term of the
       set logic marked a core found waiting for its resend, although its
       reset had ended before the register file left reset. The same
       happened in about a third of the cases with ``reg_rst_n`` falling
       just before ``rst_n`` rises and released after it.
     - The term is removed. The resend runs as before.
     - ``+test=core_reset_then_reg_reset`` (both inputs, at several points
       of the resend and at random ``reg_clk`` phases), failing on release
       1.2.1's RTL (``make bench-base``)
   * - P8
     - medium
     - The requirements give the IR-drop limit at SS, 0.63 V, 100 C, but no
       sign-off configuration set a corner for power, so every level's
       power and drop ran at the typical corner (0.7 V, 25 C), and so did
       the routed power runs, the IR maps and the combined drop.
     - Power and drop at SS on every level, in the sign-off and in the
       project's power, map, combined-drop and IR hot-spot ECO runs.
     - sign-off of every level (drop at SS); ``make ir-maps``, ``make
       combined-ir`` and their ECO runs
