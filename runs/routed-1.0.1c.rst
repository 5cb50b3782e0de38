Base revision of release 1.0.1, its tree balanced at the port registers after routing
======================================================================================

The base revision of release 1.0.1 was built again from the detailed routing of run routed-1.0.1b. ``make final`` with the flow of commit 1aa9764 ran the post-route repair, the hold round, the slew swap and the final report and GDS. The stages up to detailed routing have the same hashes as in run routed-1.0.1b and were not run again: that run's build folder was copied, and ``make`` found their stamps. The flow changed only in the post-route repair (``flow/route_repair.tcl`` and ``flow/tree_balance.tcl``, commits dc1cd8e and 1aa9764). Each stage ran once from its start with the committed scripts, with 14 threads for the repair, the hold round and their routing. The sign-off figures are under Sign-off (run signoff-1.0.1c).

Port skew of run routed-1.0.1b
------------------------------

Sign-off of routed-1.0.1b failed on ``core_clk`` port skew only (78.7 ps at SS against 65 ps, latest ``u_hint.beat_data[77]``). It was traced on that run's databases with ad hoc OpenROAD sessions that are not committed: slow-corner Liberty, the functional SDC with propagated clocks, and parasitics either extracted with the platform's rules or read from the flow's SPEF. Port registers were found as the tree's port-register check finds them (655 on ``core_clk`` and 88 on ``ahb_hclk``; sign-off counts 683 on ``core_clk``, so these figures differ from sign-off's by a few ps).

- On the detailed routing (``5_2_route.odb``, before the post-route repair) the latest port register arrived 72.8 ps after the port registers' mean of 462.4 ps at SS. The late ones sit on six leaves at the hint intake (``clkbuf_leaf_80`` to ``_83``, ``_90`` and ``_91``, at x = 293 to 328 um), fed by the level-4 buffers ``clkbuf_4_10__f_core_clk_regs`` and ``clkbuf_4_11__f_core_clk_regs`` at x = 270 and 272 um. From the output of ``clkbuf_4_10__f`` (433.8 ps) to the output of ``clkbuf_leaf_83`` (533.5 ps) took 100 ps, where a leaf buffer takes about 35 ps.
- The tree's port balance (``balance_port_registers`` in ``flow/clock_leaves.tcl``, on estimated wires) had hung 30 of the hint intake's port registers straight on ``clknet_4_10__leaf_core_clk_regs``, beside its six leaf buffers. Their pins read 135.7 ps of slew at SS once routed. The first layout of release 1.0.1 (run routed-1.0.1) had one register on such a net.
- The post-route repair then upsized ``clkbuf_4_10__f`` and moved it 51.0 um to the middle of its sinks, for that slew. Its output arrival at SS went from 433.8 to 512.6 ps, since the level-3 net now reached 57 um further, and the output of ``clkbuf_leaf_83`` from 533.5 to 565.7 ps.

With the routed database's global-route parasitics, moving the six late leaves' inputs one level up, to ``clknet_3_5_0_core_clk_regs``, took the latest port register from +67.4 to +29.2 ps of the mean; giving the 30 registers a leaf buffer of their own as well, +30.3 ps. Hanging the 30 registers on a leaf buffer alone left +66.1 ps.

First try (commit dc1cd8e)
--------------------------

The post-route repair lifted the late leaves (``lift_late_leaves``: a leaf whose latest port register is over 40 ps after the mean takes its input from the net above its driver, where the arrival estimate brings it nearer the mean) and no longer moved a clock driver that feeds other clock buffers:

.. code-block:: text

   Port registers, before the lift: core_clk mean 462.4 ps over 655 registers, latest u_hint.beat_data\[77\]$_DFFE_PP_ +72.8 ps, earliest gen_builder\[0\].u_builder.alloc_data\[52\]$_DFFE_PP_ -21.7 ps
   Port registers: leaf clkbuf_leaf_83_core_clk_regs, +71.7 to +72.8 ps, lifted from clknet_4_10__leaf_core_clk_regs to clknet_3_5_0_core_clk_regs (62.1 ps earlier estimated)
   Port registers: 6 late leaves lifted
   Route repair: clock net clknet_4_10__leaf_core_clk_regs, 120.8 ps, driver clkbuf_4_10__f_core_clk_regs BUFx8_ASAP7_75t_L: BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L, not moved (feeds clock buffers)

On its routed result (``5_4_route_repair.odb``, extracted in an ad hoc session) the latest port register was +33.6 ps of the mean at SS and +28.3 ps at TT, but the 30 registers left on ``clknet_4_10__leaf_core_clk_regs`` read up to 99.9 ps of clock-pin slew at TT (the 12 worst 96.6 to 99.9 ps; the session listed no more), against 60 ps. The run was stopped in its hold round.

Second try (commit 1aa9764)
---------------------------

Where the repair's slew step finds register pins on a net that also feeds clock buffers, those registers now get a leaf buffer of their own at their middle, fed from that net (``split_branch_registers``), instead of the driver's move.

.. code-block:: text

   Port registers: 6 late leaves lifted
   Branch split: 30 registers of clknet_4_10__leaf_core_clk_regs on clkbuf_branch_0 (BUFx12_ASAP7_75t_L)
   Branch split: 1 registers of clknet_4_11__leaf_core_clk_regs on clkbuf_branch_1 (BUFx8_ASAP7_75t_L)
   Route repair: 14 clock drivers upsized, 3 moved, 2 branch nets' registers on leaf buffers of their own
   Route repair: 801 cells added, 1584 nets changed, wires taken off 70811 nets

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to detailed routing
     - those of run routed-1.0.1b (same stage hashes, not run again): 61,253 cells after synthesis, 61,326 placed, 16 chains of 949 and 950 flops with 4 lockup latches (chains 7 to 10), detailed routing with 0 violations
   * - Post-route repair, on extracted wires
     - before: setup +40.6 ps at SS, hold -10.3 ps at FF; port registers of ``core_clk`` at 462.4 ps mean, latest +72.8 ps; 6 late leaves lifted to ``clknet_3_5_0_core_clk_regs``; 14 clock drivers upsized, 3 of them moved (macro clock buffers); the registers of the two branch nets ``clknet_4_10__leaf_core_clk_regs`` (30) and ``clknet_4_11__leaf_core_clk_regs`` (1) on leaf buffers of their own; 3 slew misses (3 buffers); 781 hold endpoints (796 hold buffers); 8 cells swapped to SLVT for setup; 801 cells added, 1,584 nets changed
   * - Routing of the repair's changed nets
     - 1,578 nets with 22 clock nets among them; attempt 1 (14.5 min) left 5 router violations against held wires, which released those 5 nets; attempt 2 routed 1,759 nets in 13.6 min with 0 violations; the rule check found 22 markers between routed and held nets, fix 1 routed their 24 nets again and left 1, fix 2 routed its 2 nets again and left none; 4 markers between two routed nets listed, not counted; wire comparison with ``5_2_route.odb``: 951 nets differ, 801 new, 0 outside the 1,772 routed nets; routed: setup +82.2 ps at SS, hold -38.5 ps at FF (TNS -71.0 ps)
   * - Hold round (``make route-hold``)
     - 80 hold endpoints under 10 ps at FF, 33 hold buffers in the repair's log; 53 new or resized cells legalized, 105 nets changed; attempt 1 routed 115 nets in 2.5 min with 0 violations; the rule check found 2 markers between routed and held nets, one fix session routed their 3 nets again, and the check then found none; 63 nets differ from the repaired database, all among the 117 routed; routed: setup +81.7 ps at SS, hold +7.2 ps at FF
   * - Slew swap
     - no pin over 304 ps at SS, no driver swapped
   * - Final report and GDS
     - 71,952 cells, 11,145.3 um2

The ad hoc session on the repaired and routed database (``5_4_route_repair.odb``) read the latest port register 44.1 ps after the mean at SS (``u_hint.beat_data[65]``, on the new leaf ``clkbuf_branch_0``) and 40.6 ps at TT, and the worst register clock pin 59.3 ps of slew at TT (``gen_lane[1].u_lane.table_rdata[31]``, as in run routed-1.0.1b).

Hold buffers
------------

``make hold-buffers`` on the final database: 6,735 hold buffers on 15,191 scan flops (44.3%), against 6,569 (43.2%) in run routed-1.0.1b and 5,997 (39.5%) in release 1.0. By stage: 5,378 after the tree, 508 at global routing, 796 in the post-route repair and 53 in the hold round. By the endpoint class that they feed: 2,205 on scan links, 373 on D pins, 208 on macro inputs and 3,949 ahead of data logic. The lift takes the registers under six leaves about 60 ps earlier, and the repair placed 199 more hold buffers than in run routed-1.0.1b.

Sign-off (run signoff-1.0.1c)
-----------------------------

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine.toml --record -j 6`` on ``6_final.odb`` and its GDS, then the own checks. The pending rows ``dba_engine:clocks`` and ``dba_engine_eco:clocks`` were removed before it.

.. code-block:: text

   SIGNOFF PASS dba_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass port_skew/func/SS/core_clk: 0.059172 ns (at most 0.065), gen_lane[0].u_lane.file_wmask[144]$_SDFF_PP0_/CLK at 0.5118, mean 0.4526; 0 of 683 port registers over
   pass port_skew/func/TT/core_clk: 0.047768 ns (at most 0.065), gen_lane[0].u_lane.file_wmask[144]$_SDFF_PP0_/CLK at 0.3849, mean 0.3371; 0 of 683 port registers over
   pass port_skew/func/FF/core_clk: 0.041535 ns (at most 0.065), gen_lane[0].u_lane.file_wmask[144]$_SDFF_PP0_/CLK at 0.314, mean 0.2725; 0 of 683 port registers over
   pass slew/func/TT: 59.287 ps (at most 60), gen_lane[1].u_lane.table_rdata[31]$_DFF_P_/CLK; 0 of 15195 pins over
   PASS  routing      6 of 6 items passed, 1179 s

Setup WNS in ``func`` was +86.2 ps at SS, +199.8 ps at TT and +222.2 ps at FF (``shift`` +4,865.1, +4,885.9, +4,898.6 ps), hold WNS +24.2, +17.0 and +7.2 ps in both modes, TNS 0. IR drop 2.13% on VDD and 2.20% on VSS, power 98.35 mW on the workload at TT (macros 90.97, clock network 3.52), cell area 11,145.3 um2 over 71,952 cells. The routing check found no marker (0 of 72,491 nets open) and the router no violation; the deck ran 258 rules on 68 of 340 windows with no judged marker (19,805 markers in 17 rules that stock blocks break too were not judged). Equivalence with the synthesized netlist proved all 15,191 registers, and against the RTL 52 of 48,803 compare points rest on random simulation. LVS, gate-level bench (22 of 22), coverage (99.65% lines, 98.81% branches) and mutants (93.3%, control 100%) passed.

The latest port register at sign-off is ``gen_lane[0].u_lane.file_wmask[144]``, which the lift's port-register set (655 registers, found as the tree's check finds them) does not hold: sign-off counts 683 port registers. It stands 59.2 ps after the mean at SS, 5.8 ps inside the base's limit and 3.3 ps inside the ECO revision's 62.5 ps.

The target check (own check) at SS: ``core_clk`` registers at 483.2 ps mean (433.1 to 605.0 ps, spread 171.9 ps), 290.4 ps at FF; 3,163 clock cells of 523.1 um2; 4.3% SLVT (3,082 of 71,952 cells); 0 of 17,214 endpoints under 50 ps of setup slack.

Own checks and views
--------------------

``scripts/signoff_all.sh`` then ran the own checks on the same database: place check (9 of 9 items), target check (2 corners passed), scan shift simulation of all 16 chains and four-state reset simulation passed. ``make views`` rebuilt the base views from the final database and GDS, and ``make view-check`` passed (32 items, 14 not judged). The footprint check passed on the routed abstract of ``6_final.odb`` (``make footprint-check DB=.../6_final.odb``): outline and 719 pins as in release 1.0.

Pictures
--------

``routed-1.0.1c.png`` is drawn from the GDS by ``scripts/gds_image.py`` with the metals M2 to M9. No units picture or congestion map was made for this run.
