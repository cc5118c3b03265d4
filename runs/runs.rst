Runs
====

``runs/signoff.csv`` holds the figures of the last whole sign-off run of
each configuration; the sign-off command writes it with ``--record``.

One row for each run that reached a stage and decided something. Slacks are
in ps at SS (hold at FF where the run had both corners; before the clock tree
at SS with ideal clocks). Area is standard-cell area unless marked. The
records beside this table give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, SUBBANDS 16 and 32
     - both
     - synthesis
     - (estimate only)
     -
     -
     -
     -
     - partition 16,231 / 20,264 cells, top 28,632 / 28,729 cells
     - ``first_synthesis.rst``
   * - first partition placement (SUBBANDS 16)
     - ``bsc_chain``
     - detailed placement
     - +21.7
     - 0
     - -7.7 (ideal clocks)
     - not routed
     - not routed
     - 2,619 um2 cells, 57.0% utilization
     - ``placement.rst``
   * - first top placement, stand-in partition views
     - ``bsc``
     - detailed placement
     - -399.0 (-48.3 outside scan)
     - -16,117
     - -19.7
     - not routed
     - not routed
     - 20.4% of the spine
     - ``placement.rst``
   * - partition placement, SUBBANDS 32
     - ``bsc_chain``
     - detailed placement
     - +53.9
     - 0
     - +7.7 (ideal clocks)
     - not routed
     - not routed
     - 59.0% utilization
     - ``placement.rst``
   * - top placement, real partition views
     - ``bsc``
     - detailed placement
     - +0.9
     - 0
     - -7.2 (ideal clocks)
     - not routed
     - not routed
     - 21.7% of the spine
     - ``placement.rst``
   * - partition to GDS and sign-off
     - ``bsc_chain``
     - GDS, whole sign-off
     - +35.0 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - 0 router markers; deck clean
     - 4,734 um2 cells, 62.9% utilization
     - ``chain_signoff.rst``
   * - top to GDS, reset pins on the mean arrival
     - ``bsc``
     - GDS
     - -351 (sign-off timing: reset bound), -194 (clk group)
     - -14,200
     - +28.4 SS, +8.3 FF
     - 0
     - 0
     - 23.8% of the spine
     - ``top_route.rst``
   * - top to GDS, reset pins on their source edge
     - ``bsc``
     - GDS
     - -10.8 (one combiner path)
     - -10.8
     - +27.3 SS, +8.3 FF
     - 0
     - 0
     - 23.8% of the spine
     - ``top_route.rst``
   * - power estimate, sustained workload and virus
     - whole block
     - synthesized netlists, TT
     - 
     -
     -
     -
     -
     - 205.88 mW and 258.59 mW standard-cell power, ratio 1.256
     - ``power_estimate.rst``
   * - top ECO on the routed database
     - ``bsc``
     - GDS
     - +12.0 (sign-off timing), +4.7 (flow)
     - 0
     - +7.1 at FF (sign-off timing)
     - 0
     - 0
     - two hold buffers removed
     - ``top_route.rst``
   * - partition whole sign-off with the finished bench
     - ``bsc_chain``
     - whole sign-off
     - +35.0
     - 0
     - +5.6 at FF
     - 0
     - deck clean
     - 25 checks pass; ir 0.752% / 0.579% against 0.4%, mutants 24/30 and 11/20
     - ``chain_signoff.rst``, ``mutants_round2.rst``
   * - top whole sign-off
     - ``bsc``
     - whole sign-off
     - not negative (slack 42 of 42)
     - 0
     - not negative
     - 0
     - see the record
     - ir, power, lvs, grid, routing, clocks, crossings, gatesim, coverage pass
     - ``top_signoff.rst``
   * - partition M5 straps at 2.7 um, SRAMs at 2.5 mW
     - ``bsc_chain``
     - GDS, power, IR, timing and layout checks
     - +35.4 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0 router markers; deck clean
     - 4,709 um2 cells, 62.3% utilization; IR 0.203% / 0.217%
     - ``chain_ir.rst``
   * - partition whole sign-off, third bench round
     - ``bsc_chain``
     - whole sign-off
     - +35.4
     - 0
     - +5.0 at FF
     - 0
     - deck clean
     - 26 checks pass; mutants 29/30 and 17/20; gatesim fails test=registers on the bench's own partition
     - ``mutants_round3.rst``, ``signoff.csv``
   * - top rebuilt on the new partition views, counter fix (T2)
     - ``bsc``
     - GDS
     - +11.4 (flow)
     - 0
     - +5.9 at FF (flow)
     - 0
     - 0
     - 6,002 um2 of spine cells, 77.0% of the core with the partitions
     - ``layout_report.rst``
   * - flat timing of the routed levels
     - whole block
     - routed netlists and SPEF
     - +11.4 (func, SS)
     - 0
     - +5.2 at FF
     - 
     - 
     - 0.13% of nets without parasitics, none with a load
     - ``flat_timing.rst``
   * - routed power, gate-level activity
     - whole block
     - routed netlists, TT
     - 
     -
     -
     -
     -
     - 75.61 mW and 99.95 mW standard-cell power, ratio 1.322; IR maps within both shares
     - ``power_routed.rst``, ``ir_maps.rst``
   * - ``make signoff`` from a clean checkout
     - both levels
     - GDS, whole sign-off of both levels, own scripts
     - +35.4 partition, +14.1 top
     - 0
     - +5.0 partition, +6.7 top at FF
     - 0
     - 0
     - SIGNOFF PASS at both levels; IR 0.217% and 1.450%; every script passes
     - ``release.rst``, ``top_signoff.rst``
   * - partition at the locked outline, scan stitched again, delay cells
     - ``bsc_chain``
     - GDS (flow), whole sign-off
     - +32.9 (sign-off +38.2)
     - 0
     - +8.5 at FF (sign-off +8.1)
     - 0
     - 0
     - 83.808 x 167.616 um die, 53.0% at the floorplan stage, 414 hold cells (29.1 um2)
     - ``closure.rst``
   * - top, first layout at the outline (stitching fault in it)
     - ``bsc``
     - GDS (flow)
     - +6.9, then +23.7 with hold on placement estimates
     - 0
     - +8.6 at FF
     - 0
     - 0
     - clk spread 30.2 ps own, 36.9 ps flat; 15.0 and 28.3 ps after the routed balance
     - ``closure.rst``
   * - top at the outline, after the stitching fix, before the balance's two targets
     - ``bsc``
     - GDS (flow, ECO stage)
     - +12.2
     - 0
     - +8.7 at FF
     - 0
     - 0
     - clk spread 22.6 ps own, 37.2 ps flat (partitions late)
     - ``closure.rst``
   * - top at the outline, final flow
     - ``bsc``
     - GDS (flow, ECO stage)
     - +9.4
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 750.464 x 204.660 um die, 854 hold cells (65.7 um2), clk spread 13.2 ps own, 29.8 ps flat
     - ``closure.rst``
   * - ``make -k signoff`` from a clean checkout of 49eb597
     - both levels
     - GDS, whole sign-off of both levels, own scripts
     - +38.2 partition, +18.6 top; flat +9.4
     - 0
     - +8.1 partition, +7.7 top, flat +7.8 at FF
     - 0
     - 0
     - SIGNOFF PASS at both levels; IR 0.316% and 1.522%; combined 2.47% at 1.25 times virus power; every script passes
     - ``release.rst``, ``closure.rst``
   * - routed power over half-symbol windows
     - whole block
     - routed netlists, TT
     -
     -
     -
     -
     -
     - 84.39 mW and 101.04 mW standard-cell power, ratio 1.197 (under 1.20)
     - ``power_routed.rst``
   * - partition IR hot-spot ECO
     - ``bsc_chain``
     - ECO on the routed database, whole sign-off
     - +38.3 (sign-off)
     - 0
     - +8.1 at FF (sign-off)
     - 0
     - 0
     - 9 M5 straps, 14 leaf buffers moved, 141 nets routed again; IR 0.181% / 0.188% (frozen 0.247% / 0.316%)
     - ``eco_chain.rst``
   * - top IR hot-spot ECO
     - ``bsc``
     - ECO on the routed database, whole sign-off
     - +19.6 (sign-off)
     - 0
     - +7.7 at FF (sign-off)
     - 0
     - 0
     - 41 M8 and 26 M7 straps, no cell moved, 171 nets routed again; IR 1.104% / 1.014% (frozen 1.522% / 1.321%)
     - ``eco_top.rst``
   * - release 1.0, ``make -k signoff`` from a clean checkout of 83fd425
     - both levels and both ECOs
     - GDS, ECOs, whole sign-off of four configurations, own scripts
     - +38.3 partition, +19.6 top; flat +9.3
     - 0
     - +8.1 partition, +7.7 top, flat +7.9 at FF
     - 0
     - 0
     - SIGNOFF PASS for all four; combined 1.92% at 1.25 times virus power; routed power ratio 1.197 fails
     - ``release.rst``
   * - routed power measured again with every gated clock branch checked
     - whole block
     - routed netlists of release 1.0, TT
     -
     -
     -
     -
     -
     - 84.39 mW and 101.04 mW, ratio 1.197 (unchanged, under 1.20); 1,136 gates, branches below them under 1.5 mW; 192.50 and 208.19 mW, ratio 1.082, with the branches at the clock's rate
     - ``power_gated_clocks.rst``
   * - release 1.0.1, ``make -k signoff`` from a clean checkout of bd4d79c
     - both levels and both ECOs
     - GDS, ECOs, whole sign-off of four configurations, own scripts
     - +38.3 partition, +19.6 top; flat +9.3
     - 0
     - +8.1 partition, +7.7 top, flat +7.9 at FF
     - 0
     - 0
     - SIGNOFF PASS for all four, figures equal to release 1.0; gated clocks PASS; routed power ratio 1.197 fails; GDS equal between two builds
     - ``release.rst``
   * - power by unit of release 1.0.1, before the solver's clock gates
     - whole block
     - routed power run of release 1.0.1, TT
     -
     -
     -
     -
     -
     - solver 4,222 of 7,697 top registers, bound 6.89 mW of the top's 16.27 mW sustained (11.03 of 22.60 mW virus); partition's ungated registers 2.24 mW each
     - ``solver_gating.rst``
   * - solver gate enable mutants, RTL bench
     - ``bsc``
     - fourteen mutants, twelve bench runs each
     -
     -
     -
     -
     -
     - 6 killed, 8 survive as expected; 2 held-open mutants fail ``gated-clocks``; 5 misses
     - ``solver_gating.rst``
   * - top laid out again with the solver gated
     - ``bsc``
     - synthesis to GDS and the IR hot-spot ECO, partition unchanged
     - +11.3 (final, SS)
     - 0
     - +8.4 at FF
     - 21 before repair
     - 0
     - 28,310 cells at synthesis; flat clk spread 20.9 ps frozen
     - ``solver_gating.rst``
   * - routed power with the solver gated
     - whole block
     - routed netlists of the new top, TT
     -
     -
     -
     -
     -
     - 76.18 mW and 101.07 mW standard-cell power, ratio 1.327; estimate 1.294
     - ``solver_gating.rst``
   * - release 1.1, ``make -k signoff`` from a clean checkout of dbb6709
     - both levels and both ECOs
     - GDS, ECOs, whole sign-off of four configurations, own scripts
     - +38.3 partition, +18.3 top; flat +11.2
     - 0
     - +8.1 partition, +8.2 top, flat +8.3 at FF
     - 0
     - 0
     - SIGNOFF PASS for all four and every own script; routed power ratio 1.327; GDS equal to the working build's
     - ``release.rst``
   * - first layout with spare groups, spare flops as sinks of the tree
     - both levels
     - GDS, whole sign-off of both frozen levels, own scripts
     - +39.2 partition, +31.5 top (sign-off)
     - 0
     - +8.1 partition, +5.5 top at FF
     - 0
     - 0
     - both sign-offs pass but for the record; flat clk spread 35.1 ps fails (spare flops earliest at both levels, copies' means 14.7 ps apart); partition ECO 1.1% off VDD
     - ``spares.rst``
   * - spare flops on the nearest leaf at both levels
     - both levels
     - clock tree to GDS
     - +10.6 top (final, SS)
     -
     - +5.5 top at FF
     - 0
     - 0
     - a top spare flop 70 ps late at the spine's east end; flat spread 90.2 ps fails
     - ``spares.rst``
   * - partition's spare flops on leaves, top's as sinks, second buffer at early partition pins
     - both levels
     - clock tree to GDS, flat timing
     - +12.8 top (final, SS); flat +12.8
     - 0
     - flat +5.8 at FF
     - 0
     - 0
     - flat clk spread 24.9 ps with spare flops apart (34.4 ps before the second buffer)
     - ``spares.rst``
   * - partition IR ECO on the final partition, four settings
     - ``bsc_chain``
     - ECO, routing, extraction and the IR estimate
     - within 0.1 of frozen
     - 0
     - within 0.1
     - 0
     - 0
     - VDD 18.7% to 26.6% lower; moves of up to ten sites shifted a group 0.58 ps; spread growth 0.17 to 0.36 ps
     - ``spares.rst``
   * - partition ECO sign-off with straps beside one net above the leaves
     - ``bsc_chain_eco``
     - whole sign-off
     - +37.2
     - 0
     - +7.4 at FF
     - 0
     - 0
     - VDD 0.218% -> 0.180% (17.4% lower), VSS 44.1% lower; led to two nets allowed
     - ``spares.rst``
   * - release 1.2, ``make -k signoff`` of 0ff0a3d in a clean clone (started again after its frozen sign-offs)
     - both levels and both ECOs
     - GDS, ECOs, whole sign-off of four configurations, own scripts
     - +37.2 partition, +18.0 top; flat +12.5
     - 0
     - +8.2 partition, +5.5 top, flat +5.8 at FF
     - 0
     - 0
     - SIGNOFF PASS for all four and every own script; routed power ratio 1.312; GDS and base layers equal to the working build's
     - ``release.rst``
   * - metal revision 0x02, first route of the changed nets, held wires cut at 5 um
     - ``bsc`` (revision)
     - routing of 11 nets
     - (not timed)
     -
     -
     - 0
     - 28 (all on held shapes cut at the window's edge)
     - held wires taken out to 10 um, only violations on changed nets count
     - ``metal.rst``
   * - metal revision 0x02, whole-layout rule check
     - ``bsc`` (revision)
     - routing, splice, rule check
     - +12.5 (flow, SS)
     - 0
     - +5.8 at FF (flow)
     - 0
     - 0, but a new wire inside a clock net's non-default spacing
     - held wires of nets with a non-default rule widened by its spacing; warning gone
     - ``metal.rst``
   * - metal revision 0x02 in the working build of 04a0ec9
     - ``bsc`` (revision), partition of release 1.2
     - GDS, frozen check, own scripts
     - +12.5 (flow, SS)
     - 0
     - +5.8 at FF (flow); +54.9 through the new term
     - 0
     - 0
     - masks M2 to M4 and V1 to V3 changed; base layers equal; equivalent to the new RTL; routed power ratio 1.312
     - ``metal.rst``
   * - release 1.2.1, ``make -j2 -k signoff`` of 96a4ec7 in a clean clone (the fifth start; see the record)
     - release 1.2's partition and ECO, the revised top
     - base rebuilt from 0ff0a3d, metal stages, whole sign-off of three configurations, own scripts
     - +37.2 partition, +18.0 top; flat +12.5
     - 0
     - +8.2 partition, +5.5 top, flat +5.8 at FF
     - 0
     - 0
     - SIGNOFF PASS for ``bsc_chain``, ``bsc_chain_eco`` and ``bsc_metal`` and every own script; base GDS equal to release 1.2's; masks M2 to M4 and V1 to V3 changed; power ratio 1.312; combined drop 2.19% / 1.84%
     - ``release.rst``
   * - release 1.3 working build (new RTL, power and drop at SS), before 0207275
     - both levels and both ECOs
     - GDS, whole sign-off of the four configurations
     - +38.7 partition, +6.2 top, +7.1 top ECO
     - 0
     - +7.2 partition, +8.5 top at FF
     - 0
     - 0
     - frozen drop at SS 0.2405% partition, 1.6346% top, which set the ECO goals at 0.1924% and 1.3076%; ECO 0.1714% and 1.2559%
     - ``release.rst``
   * - release 1.3, ``make -j2 -k signoff`` of 0207275 in a clean clone, scripts at 0d9a26c in the same clone (see the record)
     - both levels and both ECOs
     - GDS, whole sign-off of four configurations, own scripts
     - +38.5 partition, +7.1 top; flat +4.7
     - 0
     - +7.3 partition, +8.5 top, flat +6.9 at FF
     - 0
     - 0
     - SIGNOFF PASS for all four; every own script but the frozen combined drop (3.051% VDD, pending); ECO combined 2.118% / 2.115%; power ratio 1.296 at SS
     - ``release.rst``
