Runs
====

Each row is one flow run that decided something. Timing is at the slow corner in ``func`` at 1.30 ns unless a cell names another, with ideal clocks before the clock tree. Area is the standard-cell area without taps and fill. Overflow and DRC come from global and detailed routing; DRC here is the router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - rebuild-1.0.1
     - 31e0e42 (base to GDS), e1c91dd (ECO rounds and both sign-offs); the same base stage hashes
     - 2
     - both revisions from an empty build folder, every stage run; full sign-off of each (signoff-rebuild-1.0.1: SIGNOFF PASS with the record check; signoff-eco-rebuild-1.0.1: SIGNOFF PASS with the record check; every recorded figure equal)
     - +86.2; +28.0 (1.25 ns)
     - 0
     - +7.2; +9.6 (FF, both modes)
     - 0
     - 0 from the router; 0 in sign-off
     - 11,145
   * - routed-1.0.1c
     - 1aa9764 (RTL f73d3d7; stages to detailed routing those of routed-1.0.1b)
     - 2
     - post-route repair with the port registers' late leaves lifted and the branch nets' registers on leaf buffers of their own, hold round, GDS; full sign-off (signoff-1.0.1c: SIGNOFF PASS, core_clk port skew 59.2 ps)
     - +86.2
     - 0
     - +7.2 (FF, both modes)
     - 0
     - 0 from the router; 0 in sign-off
     - 11,145
   * - eco-1.0.1c
     - 1aa9764
     - 2
     - two ECO rounds at 1.25 ns (timing, then hold) on routed-1.0.1c, GDS, full sign-off (signoff-eco-1.0.1c: SIGNOFF PASS, core_clk port skew 59.4 ps)
     - +28.0 (1.25 ns)
     - 0
     - +9.6 (FF, both modes)
     - 0
     - 0 from the router; 0 in sign-off
     - 11,148 (39 cells touched)
   * - routed-1.0.1b
     - 3cf5c62 (RTL f73d3d7; stamps renamed for 02dd7cd)
     - 2
     - GDS from an empty flow folder with release 1.0's pins, the post-route repair routing only its changed nets with the rule check, and the hold round; full sign-off (signoff-1.0.1b: SIGNOFF FAIL on clocks, core_clk port skew 78.7 ps)
     - +86.5
     - 0
     - +4.1 (FF, both modes)
     - 0
     - 0 from the router; 0 in sign-off
     - 11,128
   * - eco-1.0.1b
     - 02dd7cd, 7dfb0eb
     - 2
     - two ECO rounds at 1.25 ns (timing, then hold) on routed-1.0.1b, GDS, full sign-off (signoff-eco-1.0.1b: SIGNOFF FAIL on clocks, the same port skew)
     - +50.0 (1.25 ns)
     - 0
     - +4.3 (FF, both modes)
     - 0
     - 0 from the router; 0 in sign-off
     - 11,131 (55 cells touched)
   * - routed-1.0.1
     - ba0d669 (RTL f73d3d7)
     - 2
     - GDS from an empty build with the hold round, full sign-off (signoff-1.0.1: SIGNOFF FAIL on routing, 9 markers)
     - +84.3
     - 0
     - +9.9 (FF, both modes)
     - 0
     - 0 from the router; 9 in sign-off
     - 11,135
   * - eco-1.0.1
     - 2feba2b (first run ba0d669)
     - 2
     - ECO round at 1.25 ns on routed-1.0.1, GDS, full sign-off (signoff-eco-1.0.1: SIGNOFF FAIL on routing, 23 markers); the first run stopped in routing on a held clock wire
     - +65.2 (1.25 ns)
     - 0
     - +9.7 (FF, both modes)
     - 0
     - 0 from the router; 23 in sign-off
     - 11,138 (22 cells touched)
   * - eco-clock-wires-small
     - fd4ef84
     - not the engine
     - ORFS gcd: changed-net route with the clock nets held, clock wire check and its cases
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - 6 clock nets held
   * - cts-gate-clones, trial M (the 1.1 candidate, flow of commit e6363b6)
     - 2661a2b
     - 2
     - global routing and repair, on release 1.0's placed database
     - +55.6
     - 0
     - +0.9 (flow, both corners)
     - 0
     - not routed
     - 10,568
   * - cts-gate-clones, trial K
     - 72bc60d
     - 2
     - global routing and repair, on release 1.0's placed database
     - +57.7
     - 0
     - +6.1 (flow, both corners)
     - 0
     - not routed
     - 10,565
   * - cts-gate-clones, trial J
     - 6c4e961
     - 2
     - global routing and repair, on release 1.0's placed database
     - +50.4
     - 0
     - -10.6 (flow, both corners)
     - 0
     - not routed
     - 10,638
   * - cts-gate-clones, trial H
     - e8d566f
     - 2
     - global routing and repair, on release 1.0's placed database
     - +103.7
     - 0
     - +8.1 (flow, both corners)
     - 0
     - not routed
     - 10,676
   * - measure-1.0
     - b20de11
     - 2
     - final report and GDS, from an empty build (release 1.0's figures at every stage)
     - +42.1
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 11,019
   * - eco-changed-nets-engine
     - a80e71b (scripts), on measure-1.0's repaired base
     - 2
     - a 7-cell ECO routed on 14 nets, every other wire held
     - +42.1
     - 0
     - +2.7 (FF)
     - not run
     - 0
     - not read
   * - rebuild-release
     - 697a717
     - 2
     - post-route repair, from an empty build (the same figures as routed-release at every stage reached)
     - +42.1
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - not read
   * - eco-changed-nets
     - 697a717 with two edits to the ECO scripts, not landed
     - 2
     - ECO round on routed-release, second pass of detailed routing; stopped
     - not reached
     - not reached
     - not reached
     - 0
     - 2,048 after the first pass, about 1,900 when stopped
     - 62 nets routed, 30 of them with their wires taken off
   * - trial-pinned-outline
     - 697a717 with the core width pinned, not landed
     - 2
     - clock tree and its hold repair
     - +60.4 after the tree
     - 0
     - +7.9 after repair (5,115 hold buffers)
     - not routed
     - not routed
     - die 333.180 x 92.340 um, 51.89% of the free area
   * - eco-release
     - caaac8b, 5808f5e
     - 2
     - ECO round at 1.25 ns on routed-release, GDS, full sign-off (signoff-eco-release: SIGNOFF PASS)
     - +53.5 (1.25 ns)
     - 0
     - +7.9 (FF, both modes)
     - 0
     - 0
     - 70,716 cells without fill and taps, 33 touched
   * - routed-release
     - 5808f5e (RTL e9dbdfe)
     - 2
     - GDS from an empty build, full sign-off (signoff-release: SIGNOFF PASS)
     - +42.1
     - 0
     - +2.7 (FF, both modes)
     - 0
     - 0
     - 11,019 (70,685 cells without fill and taps)
   * - routed-repair
     - 483dea4, b858864
     - 2
     - GDS after post-route repair and slew swap, full sign-off (signoff-repair: SIGNOFF PASS)
     - +93.6
     - 0
     - +2.6 (FF, both modes)
     - 0
     - 0
     - 11,118 (71,707 cells without fill and taps)
   * - routed-shared-bay
     - 3f6301c
     - 2
     - GDS, full sign-off (signoff-shared-bay)
     - +86.0
     - 0
     - -3.1 (FF, both modes)
     - 0
     - 0
     - 11,084 (71,384 cells without fill and taps)
   * - routed-clock-leaves
     - 40ed8c9
     - 2
     - GDS, sign-off timing only
     - +85.7
     - 0
     - +0.9 (both modes)
     - 0
     - 9 router violations, 1 short
     - not read
   * - routed-clock-layers
     - a542a1a
     - 2
     - GDS, full sign-off (signoff-routed-clock-layers)
     - +88.0
     - 0
     - +3.8 (FF, both modes)
     - 0
     - 11 router violations, 3 shorts
     - 12,150 (sign-off's cell area)
   * - routed-two-lanes
     - 7166240
     - 2
     - GDS, full sign-off (signoff-routed-two-lanes)
     - +33.6
     - 0
     - -1.1 (func, FF); -474.5 (shift, SS)
     - 0
     - 40 router violations, 9 shorts; 194 M6.W.2 markers in the deck
     - 12,316 (sign-off's cell area)
   * - placement-no-fences
     - 1ff6269
     - 2
     - clock tree; global routing stopped (route-two-lanes)
     - +172.4 (placed); +56.6 after the tree
     - 0
     - -17.8 placed; -37.5 after the tree
     - 1,251 with the stock adjustment
     - not routed
     - 9,793
   * - cts-two-lanes-hung
     - 3995984
     - 2
     - clock tree with lane fences
     - -0.1
     - not reported
     - -23.3
     - about 8,000 (placement-no-fences)
     - not routed
     - not reported
   * - trial-four-lanes
     - 0d31018
     - 4
     - detailed placement
     - -148.9
     - -2,635
     - -17.4
     - not routed
     - not routed
     - 16,461
   * - cts-four-lanes
     - 0d31018
     - 4
     - clock tree
     - +49.8
     - 0
     - -140.3 (fast)
     - not routed
     - not routed
     - about 18,200 (hold buffers +10.6%)
   * - cts-two-lanes
     - 1ff6269
     - 2
     - clock tree, stopped in hold repair
     - not reported
     - not reported
     - -129.5 (fast, RSZ-0060)
     - not routed
     - not routed
     - not reported
   * - placement-two-lanes
     - a43c223
     - 2
     - detailed placement
     - +202.6
     - 0
     - -15.9
     - not routed
     - not routed
     - 9,807

The hold figures are before hold repair, which the flow makes after the clock tree.

Records: ``rebuild-1.0.1.rst`` (both revisions of release 1.0.1 rebuilt from an empty build folder with the flow of this commit, and their sign-offs), ``routed-1.0.1c.rst`` (the base of release 1.0.1 from routed-1.0.1b's detailed routing with the tree balanced at the port registers after routing, how that run's port skew was traced, and its sign-off, SIGNOFF PASS), ``eco-1.0.1c.rst`` (the two ECO rounds on that base, with their sign-off), ``routed-1.0.1b.rst`` (the base of release 1.0.1 laid out again with release 1.0's pins, the changed-net post-route repair and the rule check, with its sign-off), ``eco-1.0.1b.rst`` (the two ECO rounds on that base, with their sign-off), ``routed-1.0.1.rst`` (the base of release 1.0.1 from an empty build, with its hold round), ``signoff-1.0.1.rst`` (its full sign-off, FAIL on routing), ``eco-1.0.1.rst`` (the ECO round on that base: the first run stopped in routing, the mended run and its sign-off, FAIL on routing), ``eco-clock-wires-small.rst`` (the clock nets held through the ECO route, and the clock wire check, on gcd), ``measure-1.0.rst`` (release 1.0 built again from an empty build and measured with the 1.1 scripts), ``cts-gate-clones.rst`` (twelve clock trees and a power probe for release 1.1, judged after the tree and after global routing), ``eco-changed-nets-small.rst`` (the ECO route of the changed nets beside held wires, on ORFS's gcd and on this block), ``rebuild-release.rst`` (the base built again from an empty build, to the post-route repair), ``eco-changed-nets.rst`` (the ECO round routing only the changed nets, stopped), ``trial-pinned-outline.rst`` (the outline of the freeze pinned, to the clock tree), ``routed-release.rst`` (the base revision from an empty build with the RTL of commit e9dbdfe, through every stage to GDS), ``signoff-release.rst`` (its full sign-off, SIGNOFF PASS, with the worst paths in ``signoff-release-paths.txt``), ``eco-release.rst`` (the ECO round at 1.25 ns on that base), ``signoff-eco-release.rst`` (the ECO revision's full sign-off, SIGNOFF PASS, with the worst paths in ``signoff-eco-release-paths.txt``), ``routed-repair.rst`` (post-route repair of clock-pin slew, data slew and hold on extracted wires, every net routed again from its guides, and the slew swap), ``signoff-repair.rst`` (its full sign-off, SIGNOFF PASS, with the worst paths in ``signoff-repair-paths.txt``, written by ``scripts/path_excerpt.py``), ``routed-shared-bay.rst`` (shared SRAM bays, halved M5 straps, balanced clock gates, scan chains reordered by leaf, routed to zero violations), ``signoff-shared-bay.rst`` (its full sign-off), ``routed-clock-leaves.rst`` (the clock leaves moved and split, with its sign-off timing), ``routed-clock-layers.rst`` (the frozen RTL to GDS again, with short supply via stacks and the clock settings), ``signoff-routed-clock-layers.rst`` (its full sign-off), ``signoff-shift-bounds.rst`` (the shift constraints' crossing bounds, timed on the layout of routed-two-lanes), ``routed-two-lanes.rst`` (placement to GDS of the frozen RTL), ``signoff-routed-two-lanes.rst`` (its full sign-off, with every miss), ``placement-no-fences.rst`` and ``route-two-lanes.rst`` (fences removed, global-route layer adjustment), ``cts-two-lanes-hung.rst`` (macro clocks and hold cells), ``trial-four-lanes.rst`` (lane count and the budget loop), ``cts-four-lanes.rst`` (hold, skew and the framer-wait counter), ``cts-two-lanes.rst`` (macro clock latency and hold) and ``placement-two-lanes.rst`` (timing closed at placement, macro orientation open). Pictures: ``routed-1.0.1c.png`` (drawn from the GDS), ``routed-1.0.1b.png`` (drawn from the GDS), ``routed-1.0.1.png`` (drawn from the GDS), ``routed-1.0.1-units.png`` (routed cells by unit) and ``routed-1.0.1-congestion.png`` (the flow's congestion map, scaled down), ``routed-release.png`` (drawn from the GDS), ``routed-release-units.png`` (routed cells by unit) and ``routed-release-congestion.png`` (the flow's congestion map, scaled down), ``routed-repair.png`` (drawn from the GDS) and ``routed-repair-units.png`` (routed cells by unit), ``routed-shared-bay.png`` (drawn from the GDS), ``routed-shared-bay-units.png`` (routed cells by unit with halos and pin edges, made by ``scripts/layout_image.tcl`` and ``scripts/layout_image.py``) and ``routed-shared-bay-congestion.png`` (the flow's congestion map, scaled down), ``routed-clock-leaves.png``, ``routed-clock-layers.png`` and ``routed-two-lanes.png``, drawn from the GDS by ``scripts/gds_image.py``; ``placement-four-lanes.png``, ``placement-two-lanes.png`` and ``placement-no-fences.png``, made by ``scripts/layout_image.tcl`` and ``scripts/layout_image.py`` from the placed databases.

``signoff.csv`` is generated: ``signoff run signoff/dba_engine.toml --record`` writes it, and the sign-off's ``record`` check compares later runs with it. Its ``dba_engine`` rows were written by run signoff-1.0.1c and its ``dba_engine_eco`` rows by run signoff-eco-1.0.1c (release 1.0.1); the file at commit b20de11 holds release 1.0's rows. ``stage_hashes.txt`` is generated too: ``make stage-record`` writes the final stage hashes of both revisions that the flow gives, and ``make record-check`` compares them with the flow of a checkout. It was written at commit e1c91dd, whose flow built the layouts of run rebuild-1.0.1, whose figures equal those recorded.
