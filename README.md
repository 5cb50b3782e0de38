# kyushu-dba

The cooperative dynamic bandwidth allocation (DBA) engine of an XGS-PON OLT. Each engine serves four PON ports and 1,024 T-CONTs. For every upstream frame it merges cooperative transport interface (CTI) hints from the fronthaul MAC with DBRu buffer reports from the burst receivers, applies each T-CONT's fixed, assured and non-assured shares, and sends 64-bit allocation structures to the four framers. SLA tables and counters are reached over AHB-Lite on the fabric clock. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts, with two reconciliation lanes, four BWmap builders and 12 SRAM macros.

![Routed engine (run routed-release), metals M2 to M9 drawn from the GDS](runs/routed-release.png)

Release 1.0 is signed off in both revisions, and is rebuilt from commit b20de11 as its release note says (`doc/release.rst`). This section and the two tables below give release 1.0. The base revision at 1.30 ns is signed off: run signoff-release gave SIGNOFF PASS in `func` and `shift` at SS, TT and FF on the layout of run routed-release, which `make final` built from an empty `build/` with the RTL of commit e9dbdfe and the flow of commit 5808f5e. The project's own checks passed on the same database (place check, target check, scan shift simulation, four-state reset simulation). The pending list holds one row, the hold-buffer count, which is an aim of the implementation plan and not a sign-off limit. The ECO revision at 1.25 ns is built from this base by one ECO round and signed off too; its figures are under ECO revision.

Later commits carry release 1.0.1, the RTL of commit f73d3d7 laid out again with release 1.0's outline and pins. Both of its revisions are signed off (runs signoff-1.0.1c and signoff-eco-1.0.1c, SIGNOFF PASS); release 1.0.1 has no release note yet and `signoff run --release` has not been run on it. Its figures are under Release 1.0.1.

## RTL freeze

The RTL was frozen at commit 1ff6269 and has changed twice since, each time for a failing test of the locked testbench. Commit e9dbdfe (release 1.0) keeps the read response through a core reset, so that a read caught by the reset never ends OKAY with 0. Commit f73d3d7 (release 1.0.1) ages the tag of a report that a pass used through the read bypass (DBA engine interface, Reconciliation, step 7), and puts a port into discard at once when a pass start copies a `READY_WAIT` below the cycles that its structure has already waited (DBA engine interface, Framer wait). Any further RTL change needs a reason from a report, a review finding or a failing test.

The outline of release 1.0 is pinned in the flow from commit eecf1ff: a core of 330.588 x 88.020 um from (1.080, 2.160) um and a die of 332.748 x 92.340 um (30,726 um2, within its limit of 30,766 um2), 0.432 um narrower than the 333.180 x 92.340 um of the freeze. The north and south pin spans are pinned to release 1.0's from commit 6b85c5e (`DBA_PIN_SPANS`). The footprint check holds the LEF abstract's outline and every pin to release 1.0's record (`signoff/footprint-1.0.json`); it passes on the placed database of `make ci`, on the floorplan of run routed-1.0.1b and on the routed abstract of run routed-1.0.1c. With the RTL of commit f73d3d7 synthesis gives 61,253 cells of 9,814.5 um2 with scan flops, 52.39% of the free area against the target of 52%.

## Targets and results

Figures of the base revision come from run routed-release and its sign-off run signoff-release (both on the flow of commit 5808f5e and the RTL of commit e9dbdfe), and from the target check of commit cd452b1 on the same database, unless a row says otherwise. The engine is flat, so the sign-off command's timing is its flat timing. Figures of the ECO revision are under ECO revision.

| Target | Requirement | Result | Run or source |
|---|---|---|---|
| Core clock | 1.30 ns (base), 1.25 ns (ECO) | base: setup WNS in `func` +42.1 ps SS, +201.0 ps TT, +223.4 ps FF; in `shift` +4,865.2, +4,885.7, +4,898.2 ps; TNS 0 | signoff-release |
| Hold | met at every corner, both modes | +19.9 ps SS, +12.4 ps TT, +2.7 ps FF, TNS 0, alike in `func` and `shift` | signoff-release |
| Fabric clock | 2.0 ns | met in `func` (within the setup WNS above) | signoff-release |
| Endpoints under 50 ps of setup slack (DR8) | under 5% of instances | 2 of 17,216 endpoints (0.00% of 70,685 cells) | target check on routed-release |
| Port skew (DR9) | within 5% of the period (65 ps; 62.5 ps for the ECO) | core_clk 43.6 ps SS, 35.4 ps TT, 29.6 ps FF; ahb_hclk 1.5, 1.2, 1.0 ps; no port register over | signoff-release |
| Clock-pin slew | 60 ps at TT | 51.9 ps, no pin over | signoff-release |
| Clock insertion and skew | recorded | core_clk 471.5 ps mean, skew 205.8 ps over all sinks (slow); 280.4 ps, 136.3 ps (fast); ahb_hclk 75.6 and 43.1 ps, skew 2.6 and 1.9 ps; sign-off: core_clk port registers at 441.0 ps mean (SS), clock skew 149.6 ps | target check on routed-release, signoff-release |
| Hold buffers | under a third of the flops (aim) | 5,997 on 15,193 flops (39.5%): 2,103 on scan links, 239 on D pins, 79 on macro inputs, 3,576 ahead of data logic (open) | `make hold-buffers` on routed-release |
| Cells | about 50,000 as placed | 60,576 after synthesis, 60,599 placed, 70,685 routed without fill and taps | routed-release |
| Lanes | 2 to 4 | 2 | implementation plan, Lane count |
| Pass over 1,024 T-CONTs | 1,024 cycles (512 for four lanes, scaled to two) | 1,024 cycles | bench, workload run |
| Report to merged credit | at most 11 cycles | 3 cycles | bench, lead run |
| SLVT share | at most 35% (base plan 25%) | 4.4% routed | target check on routed-release |
| Starting utilization | 52% of the free area | 52.00% | floorplan step, routed-release |
| Outline aspect | about 4 | 3.76 (330.588 x 88.020 um core); die area 30,726 um2 against at most 30,766 | place check and signoff-release |
| Scan | 16 chains within 10% | 16 chains of 949 and 950 flops, 4 lockup latches, all shifted in simulation | scan shift simulation and place check on routed-release |
| Reset | no control output unknown after reset (DR12) | passes | four-state simulation |
| Macro pins facing their logic | every macro | 12 of 12 | place check, routed-release |
| Coverage | 90% of lines and branches, in CI | 99.65% of lines, 98.81% of branches | signoff-release |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), control 20 of 20 (100%) | signoff-release |
| IR drop | at most 3% per rail | 2.14% VDD, 2.20% VSS (15.4 mV) | signoff-release |
| Power | reported | 98.29 mW in `func` at TT (macros 90.97) | signoff-release |
| DRC | no class of error beyond a stock block's | no judged marker in the 68 of 340 windows that the deck ran; 0 router violations | signoff-release |
| LVS | clean | clean | signoff-release |
| Electrical | Liberty's slew and capacitance limits | met (worst slew 0.289 ns at SS) | signoff-release |
| Hand-off views | LEF pins and edges, port timing of the models | view check passed, 32 items (14 not judged, listed in its report) | `make view-check` on routed-release |

The two surviving mutants change no output. Mutant 5 holds the clock gate of counter 0 open, and the counter then loads its own value, since it adds nothing. Mutant 28 writes a stale row of builder 1's map buffer at a moment when that row is never read, because the buffer never fills all 24 rows. `signoff/pending` holds only the hold-buffer row, which sign-off does not judge. ASAP7 has no antenna rules, so the antenna check has nothing to judge.

## ECO revision

The ECO revision at 1.25 ns is signed off: run signoff-eco-release (`signoff run signoff/dba_engine_eco.toml`) gave SIGNOFF PASS in `func` and `shift` at SS, TT and FF on the layout of run eco-release, one ECO round (`make eco`, the ECO scripts of commits caaac8b and 5808f5e) on the repaired base of run routed-release. The own checks passed on its database at 1.25 ns, and the views of both revisions passed the view check.

| ECO figure | Requirement | Result | Run |
|---|---|---|---|
| Instances touched | at most 5% of the start database's, fill and taps not counted | 33 of 70,697 (0.05%): 31 added (20 slew buffers, 11 hold buffers), 2 resized, 0 removed, 0 moved | eco-release |
| Setup WNS in `func` at 1.25 ns | met at SS, TT and FF | +53.5 ps SS, +150.9 ps TT, +173.4 ps FF; `shift` +4,865.2, +4,885.7, +4,898.2 ps; TNS 0 | signoff-eco-release |
| Hold WNS | met at every corner, both modes | +19.4 ps SS, +14.0 ps TT, +7.9 ps FF, TNS 0, alike in `func` and `shift` | signoff-eco-release |
| Port skew | within 62.5 ps at each corner | core_clk 44.0 ps SS, 35.7 ps TT, 29.9 ps FF; ahb_hclk 1.5, 1.1, 1.0 ps | signoff-eco-release |
| SLVT share | at most 35% | 4.5% (3,151 of 70,716 cells) | target check on eco-release |
| Endpoints under 50 ps of setup slack at 1.25 ns | under 5% of instances | 0 of 17,216 | target check on eco-release |
| Frozen against the base | logic, pins, pin order, outline, clock tree, V7 to M9 | 0 changes in each. The clock tree check compares cells, places and sinks only. The round took the wires off every signal net, the clock nets included, and routed them all again, so the clock figures moved with no clock cell changed: mean `core_clk` insertion at SS 471.5 to 473.1 ps, skew over all sinks 205.8 to 203.8 ps, port skew 43.6 to 44.0 ps | signoff-eco-release |
| Equivalence with the RTL | proved | `equiv` and `rtl` passed; 52 of 48,807 compare points rest on 64 random runs of 20,000 cycles, not on a proof (53 in the base) | eco-release-equiv (`make eco-equiv`), signoff-eco-release |
| Electrical, clock-pin slew, IR, LVS, DRC | as for the base | met; slew 0.291 ns worst at SS; clock pins 52.2 ps at TT; IR 2.19% VDD, 2.24% VSS; 0 router violations; LVS clean; no judged DRC marker in 68 of 340 windows | signoff-eco-release |
| Power | reported | 100.21 mW in `func` at TT at 1.25 ns (macros 92.62) | signoff-eco-release |
| Hand-off views | LEF pins and edges, port timing of the models | view check passed, 32 items (14 not judged) | `make view-check FLOW_VARIANT=eco` on eco-release |

## Release 1.0.1

Release 1.0.1 lays out the RTL of commit f73d3d7 again on release 1.0's outline and pins, keeps the clock tree's wires through the ECO rounds, and balances the routed tree at the port registers. The flow of this commit is release 1.0.1's, and `make signoff` rebuilds both revisions from an empty `build/`: run rebuild-1.0.1 did so and signed them off, SIGNOFF PASS for the base with its record check passed and every figure of `runs/signoff.csv` equal to the rebuild's, and SIGNOFF PASS for the ECO revision, likewise (`runs/rebuild-1.0.1.rst`). The record check (`make record-check`, in CI) holds the flow's stage hashes of both revisions to those of the recorded layouts (`runs/stage_hashes.txt`). The base revision was built by `make final` with the flow of commit 1aa9764 (run routed-1.0.1c): the post-route repair, the hold round, the slew swap and the final report ran from their start with the committed scripts, on the detailed routing of run routed-1.0.1b, whose stages have the same hashes and were not run again. Sign-off run signoff-1.0.1c gave SIGNOFF PASS in `func` and `shift` at SS, TT and FF, and the own checks passed on the same database. The ECO revision at 1.25 ns was built on that base by `make eco` (run eco-1.0.1c: the rounds `eco-timing` and `eco-hold`, then the final report and GDS, each from its start), and sign-off run signoff-eco-1.0.1c gave SIGNOFF PASS; its own checks, the clock wire check among them, passed.

| Base figure | Requirement | Release 1.0.1 (routed-1.0.1c, signoff-1.0.1c) | Release 1.0 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS: 28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable | PASS |
| Footprint against release 1.0 | outline and pins kept | outline and 719 pins as in release 1.0 (footprint check on the floorplan of run routed-1.0.1b, which this run shares, and on its routed abstract) | the record |
| Setup WNS in `func` | met at 1.30 ns | +86.2 ps SS, +199.8 ps TT, +222.2 ps FF; `shift` +4,865.1, +4,885.9, +4,898.6 ps; TNS 0 | +42.1, +201.0, +223.4 ps |
| Hold WNS, both modes | met at every corner | +24.2 ps SS, +17.0 ps TT, +7.2 ps FF | +19.9, +12.4, +2.7 ps |
| Port skew `core_clk` | within 65 ps | 59.2 ps SS, 47.8 ps TT, 41.5 ps FF, no port register over (latest `gen_lane[0].u_lane.file_wmask[144]`, 511.8 ps against a mean of 452.6 ps at SS); `ahb_hclk` 2.3, 1.8, 1.7 ps | 43.6, 35.4, 29.6 ps |
| Clock insertion (target check) | recorded | `core_clk` registers 483.2 ps mean at SS (433.1 to 605.0 ps, spread 171.9 ps), 290.4 ps at FF; 3,163 clock cells of 523.1 um2; SLVT 4.3% (3,082 of 71,952 cells); 0 of 17,214 endpoints under 50 ps of setup slack | 471.5 ps over all sinks |
| Clock-pin slew | 60 ps at TT | 59.3 ps (`gen_lane[1].u_lane.table_rdata[31]`), no pin over | 51.9 ps |
| Hold buffers | under a third of the flops (aim) | 6,735 on 15,191 flops (44.3%), open | 5,997 on 15,193 (39.5%) |
| Cells, area | about 60,000 as placed | 61,253 after synthesis, 61,326 placed, 71,952 routed; 11,145.3 um2 | 60,576, 60,599, 70,685; 11,019 um2 |
| Routing and DRC | no class of error beyond a stock block's | 0 router violations, 0 routing markers, 0 of 72,491 nets open; no judged DRC marker in 68 of 340 windows | the same |
| IR drop | at most 3% per rail | 2.13% VDD, 2.20% VSS | 2.14%, 2.20% |
| Power | reported | 98.35 mW in `func` at TT (macros 90.97, clock network 3.52) | 98.29 mW |
| Electrical | Liberty's limits | met, worst slew 0.288 ns at SS | met, 0.289 ns |
| Equivalence, LVS, crossings | as for release 1.0 | passed; 15,191 of 15,191 registers proved against the synthesized netlist; against the RTL 52 of 48,803 compare points rest on random simulation; LVS clean | passed |
| Bench on RTL and netlist, coverage, mutants | as for release 1.0 | 15 of 15 tests, the gate-level bench 22 of 22 items; 99.65% lines, 98.81% branches; mutants 93.3%, control 100% | the same |
| Scan | 16 chains within 10% | 16 chains of 949 and 950 flops, 4 lockup latches (chains 7 to 10) | 4 lockup latches |
| Own checks | pass | place check, target check, scan shift simulation of all 16 chains and four-state reset simulation passed | passed |
| Hand-off views | view check | base views rebuilt, view check passed (32 items, 14 not judged) | passed |

| ECO figure | Requirement | Release 1.0.1 (eco-1.0.1c, signoff-eco-1.0.1c) | Release 1.0 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS: 29 checks passed; antenna, rebuilt, levels, faults and record not applicable | PASS |
| Instances touched | at most 5% of the start database's, fill and taps not counted | 39 of 71,964 (0.05%) over both rounds: 32 added (26 slew buffers, 1 load-splitting buffer, 5 hold buffers), 7 resized, 3 moved, 0 removed | 33 of 70,697 (0.05%) |
| Setup WNS in `func` at 1.25 ns | met at SS, TT and FF | +28.0 ps SS, +149.7 ps TT, +172.2 ps FF; `shift` +4,865.1, +4,885.9, +4,898.6 ps; TNS 0 | +53.5, +150.9, +173.4 ps |
| Hold WNS | met at every corner, both modes | +24.3 ps SS, +17.0 ps TT, +9.6 ps FF, TNS 0 | +19.4, +14.0, +7.9 ps |
| Port skew | within 62.5 ps at each corner | core_clk 59.4 ps SS, 48.0 ps TT, 41.7 ps FF, no port register over; ahb_hclk 2.3, 1.8, 1.7 ps | 44.0, 35.7, 29.9 ps |
| Frozen against the base | logic, pins, pin order, outline, clock tree, V7 to M9 | 0 changes in each (the clock tree compared as cells, places and sinks) | 0 changes in each |
| Clock wires against the base (own check `clock-wires`) | every clock net kept | PASS: 3,165 clock nets, 15 of them without a wire in the base, 0 faults | every clock net routed again |
| Nets routed by the rounds | the changed ones | first round 74 (with one fix session), 72,411 held; hold round 7, 72,474 held | every signal net, 85.8 min |
| Target check at 1.25 ns | SLVT at most 35%, endpoints under 50 ps under 5% | SLVT 4.3% (3,105 of 71,984 cells); 49 of 17,214 endpoints under 50 ps of setup slack (0.07% of the cells) | 4.5%, 0 of 17,216 |
| Equivalence with the RTL | proved | `equiv` and `rtl` passed on the hold round's netlist; 52 of 48,803 compare points on random simulation | 52 of 48,807 |
| Electrical, clock-pin slew, IR, LVS, DRC, routing | as for the base | met; worst slew 0.260 ns at SS; clock pins 57.0 ps at TT; IR 2.18% VDD, 2.25% VSS; LVS clean; no judged DRC marker in 68 of 340 windows; 0 routing markers, 0 router violations | met |
| Power | reported | 100.26 mW in `func` at TT at 1.25 ns (macros 92.62, clock network 3.65) | 100.21 mW |
| Own checks, views | pass | place check, target check at 1.25 ns, scan shift and four-state reset simulations and the clock wire check passed; ECO views rebuilt, view check passed (32 items, 14 not judged) | passed |

Release 1.0.1 changes, against release 1.0:

- RTL (commit f73d3d7): the two faults above, each found by a locked test that failed before the change and passes after it at 1.30 and 1.25 ns.
- Constraints: `constraints/shift.sdc` and both sign-off configurations name the ready register as the synthesized netlist has it (`u_cfg.core_ready$_SDFF_PP0_`), the flow's strict constraint read judges each pattern of a list alone, and the reset crossing's reason says that both edges of each reset pass through two flops.
- Footprint: the outline and the north and south pin spans are pinned to release 1.0's (`DBA_PIN_SPANS`), and the footprint check compares the abstract with release 1.0's record.
- Post-route repair (`flow/route_repair.tcl`, `flow/tree_balance.tcl`): a clock leaf whose latest port register arrives over 40 ps after the port registers' mean on the extracted wires takes its input a level up the tree, where the arrival estimate brings it nearer the mean; a clock driver whose net also feeds clock buffers is upsized but not moved, and the registers on its net get a leaf buffer of their own. The repair then routes only the nets that it changed, beside the held wires of the routed database (`eco/route_changed.tcl` with the clock tree free), and a hold round at 1.30 ns follows (`make route-hold`).
- Changed-net route: after routing, the router's rule check runs around the routed nets with every wire ordinary again, and the nets of each marker between a routed net and a held wire are routed again from that result, with a routing keep-out over markers against a kept clock wire, until none is left. Markers between two routed nets are listed, not counted.
- ECO rounds: they keep every clock net, its buffers and its wires, route only the changed nets, keep new cells from under the clock wires on M1 and M2, and the ECO sign-off compares each clock net's wires with the base's (own check `clock-wires`). A second round repairs hold alone after the first (`make eco-hold`).

Earlier layouts of release 1.0.1 and their sign-offs (runs routed-1.0.1 and routed-1.0.1b, with their ECO rounds) did not pass sign-off; their records stay under `runs/`, and `runs/routed-1.0.1c.rst` says how the port skew of run routed-1.0.1b was traced.

`eco/route.tcl`, which routed every signal net in release 1.0's ECO round (commit 5808f5e), stays in the tree and runs only with `ECO_ROUTE=route`. `flow/route_repair.tcl` still routes every signal net when it is given `DBA_REPAIR_OUTPUT` instead of `DBA_REPAIR_REPAIRED`, as release 1.0's flow (commit 5808f5e) and run routed-1.0.1 (commit ba0d669) ran it; `make route-repair` no longer does.

## Release 1.1

Release 1.1 builds on release 1.0.1, with the RTL of commit f73d3d7, the testbench and reference model as locked, the locked limits, and the footprint of release 1.0 (pinned outline, pins, pin order and edge spans, checked by the footprint check). It rebuilds the clock tree of `core_clk` and the hold repair of both revisions. Run measure-1.0 measured release 1.0 with the scripts that measure 1.1, and run cts-gate-clones tried twelve clock trees on the placed database of release 1.0 and judged them after the tree and after global routing, with one more run as a power probe. No 1.1 tree has been routed in detail, so every 1.1 figure below is an estimate of the flow before detailed routing. The last candidate, trial M, is the flow of commit e6363b6 (its tree first at commit 2661a2b). The flow of this commit is release 1.0.1's, so `make` here does not build trial M.

| Figure | Release 1.0 (run measure-1.0) | Trial H | Trial M (commit e6363b6) |
|---|---|---|---|
| Register clock pins at SS, mean (spread) | 471.6 ps (157.9 ps) routed; 494.3 ps (124.5 ps) after global routing | 403.4 ps (82.4 ps) after global routing | 410.2 ps (121.5 ps) after global routing |
| Register clock pins at FF, mean (spread) | 280.4 ps (109.4 ps) routed; 293.1 ps (75.9 ps) after global routing | 258.2 ps (60.3 ps) | 262.6 ps (90.9 ps) |
| Clock network on the workload's gate duties, after the tree | 3.55 mW (sign-off on the routed layout 3.52 mW of 98.289 mW) | 6.36 mW | 4.42 mW |
| Clock gates, clock cells | 262, 3,308 cells of 540.5 um2 | 1,094, 2,069 cells of 456.7 um2 | 451, 2,152 cells of 338.9 um2 |
| Hold buffers after the tree, after global routing | 4,873, 5,455 | 3,262, 3,671 | 3,734, 4,093 |
| Setup WNS at SS after global routing | +90.9 ps | +103.7 ps | +55.6 ps |
| Standard-cell area after global routing | 10,962.9 um2 | 10,675.7 um2 | 10,567.9 um2 |

Trial H cloned the gates into 1,094 leaf-sized groups and balanced every register to within 10 ps, which gave the lowest insertion and hold count, but it gated at the leaves and so drew 6.36 mW in its clock network on the workload, where most gates are closed. Trial M keeps 451 gates high in the tree, each with leaf buffers of its own, and brings the clock network to 4.42 mW, still above release 1.0's 3.55 mW by the same estimate. Its registers' mean arrival after global routing is 410.2 ps at SS; release 1.0's routed mean was 4.6% under its own figure at that stage, which would put trial M near 391 ps routed, under the aim of 400 ps, but that ratio is release 1.0's. Its setup WNS after global routing is 35 ps under release 1.0's. Neither trial meets every aim before routing, and none is routed, so release 1.1 is open.

The trials above ran on release 1.0's RTL (commit e9dbdfe) and on the flow before the hold round of release 1.0.1, so none of their figures is of the RTL of commit f73d3d7.

## Open items

- Release 1.1 is not routed on this machine. No 1.1 figure after detailed routing exists here, so the aims of 1.1 on the routed layout (mean insertion at register clock pins at most 400 ps at SS, port skew within 62.5 ps, clock-pin slew within 60 ps at TT, setup WNS at least +50 ps at SS after the post-route repair with no endpoint under 50 ps, hold buffers under a third of the flops) are not shown, nor is its sign-off, its ECO revision, its views or its integration notes. A base sign-off of trial M built from a clean checkout of commit e6363b6 elsewhere, not run here, was reported to fail on register clock-pin slew at TT: 66.6 ps at `u_hint.hint[59]`, 10 of 15,195 pins over 60 ps, in `func` and `shift`; it read 10,733 um2 of cells, setup slack +116.6 ps and 603,740 um of wire.
- Clock power of the 1.1 candidate: 4.42 mW for the clock network on the workload's gate duties after the tree, against 3.55 mW for release 1.0 by the same estimate (run cts-gate-clones, trial M). In trial J, of the same structure, the free registers' own buffers took 0.88 mW, and without them (trial L, a probe) the clock network read 4.08 mW.
- Hold buffers: 6,735 on 15,191 flops (44.3%) in release 1.0.1's base (run routed-1.0.1c) and 5,997 (39.5%) in release 1.0, over the plan's aim of a third (pending row `hold-buffers`). The post-route repair's lift takes the registers under six leaves about 60 ps earlier, and placed 199 more hold buffers than the repair of run routed-1.0.1b.
- Port skew margin: the latest `core_clk` port register at sign-off, `gen_lane[0].u_lane.file_wmask[144]`, stands 59.2 ps after the mean at SS in the base (run signoff-1.0.1c) and 59.4 ps in the ECO revision (run signoff-eco-1.0.1c), 3.1 ps inside the ECO revision's 62.5 ps. The post-route repair's lift judges 655 port registers, found as the tree's port-register check finds them, where sign-off counts 683, so it does not see that register.
- The changed-net route's rule check counts only markers between a routed net and a held wire. Markers between two nets that it routed are listed and left to the router's judgement, as in full routing (4 corner-spacing markers in the base's post-route repair, run routed-1.0.1c); sign-off's routing check then found none in the base.
- The report bounds of the interface specification (reports to one T-CONT from different ports accepted 25 or more cycles apart stay in order; the lead with other reports for the lane is at most 32 cycles) are derived from the report queues by hand. A bounded formal run on the intake found nothing beyond them within about 40 cycles of reset, the full proof timed out, and the bench does not test either bound.
- Weaknesses: the Liberty models leave OCV derates and output hold out (view check report); sign-off's DRC ran 68 of 340 windows; the target check timed parasitics annotated straight after extraction until commit cd452b1, so the insertion delay, skew and margin figures of records before run routed-release are low.
- Release 1.0 is made: `signoff run --release` gave SIGNOFF PASS on both configurations from clean clones beside the locked limits, on the same databases as the record runs. The base (`signoff/dba_engine.toml`, clone of commit c9524c2, run release-base) passed 29 checks, with the lock and the record, and its own checks passed again. The ECO revision (`signoff/dba_engine_eco.toml`, clone of commit f32fc9f, run release-eco) passed 30 checks. The deliverables and how to rebuild them are in the release note (`doc/release.rst`), which is release 1.0's. Release 1.0.1 is signed off in both revisions but not yet made: it has no release note, and `signoff run --release` has not been run on its configurations.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `dba_engine` |
| `macros/` | behavioural models of the two kit macros |
| `model/` | transaction-level reference model |
| `tb/` | self-checking testbench (`dba_engine_tb`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `scripts/` | the place check, target check, scan and reset simulations, their cases runners, the sign-off driver and the layout pictures |
| `eco/` | ECO rounds at 1.25 ns on the base's routed database and their make rules |
| `tests/` | bad inputs that the project's own checks must reject |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | implementation plan, interface specification, design review, integration notes, release note |
| `runs/` | run records and pictures |

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and Python 3. `.ci/run` checks for them and installs any missing Debian package that it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage and lock check through `signoff`, the record check and its bad cases, the flow through global placement with its own checks, `signoff run --early` on the placed database, the place check, the footprint check and their bad cases, the scan shift simulation's and the four-state reset simulation's bad cases |
| `make bench` | `signoff run signoff/dba_engine.toml --only lock,design,bench,mutants,coverage` |
| `make record-check`, `make record-check-cases`, `make stage-record` | the two revisions' final stage hashes of this checkout's flow (`make stage-hashes`) against `runs/stage_hashes.txt`, those of the layouts whose figures `runs/signoff.csv` records, so that a flow input changed without a new record fails CI; its bad inputs (a changed record, flow script or ECO setting, no record); and the writing of the record |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make route-repair`, `make route-hold`, `make slew-swap`, `make final` | the flow stages, to GDS; a stage reruns only when the content of its inputs changes |
| `make place-check`, `make check-cases` | the floorplan and scan check and its bad inputs |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim`, `make scan-sim-cases` | shift simulation through all 16 chains of a placed or routed netlist, and its bad inputs |
| `make xreset`, `make xreset-cases` | four-state reset simulation in Icarus (no control output unknown after reset), and its bad inputs |
| `make target-check` | insertion delay and skew over all sinks and over register clock pins alone, cell area, SLVT share, endpoints under 50 ps and hold cells on paths under 100 ps of setup slack, at each corner |
| `make route-repair` | post-route repair: the port registers' late clock leaves lifted a level up the tree, register clock-pin slew, data slew and hold at 10 ps margin on extracted wires (`flow/route_repair.tcl`, `flow/tree_balance.tcl`), then only the changed nets routed beside every other wire, the rule check around them with fix sessions, and fill (`eco/route_changed.tcl`) |
| `make slew-swap` | SLVT twins for the LVT drivers of nets within 5% of a slew limit on extracted wires, with footprint, pins and wires kept (`flow/slew_swap.tcl`) |
| `make route-hold` | hold round at 1.30 ns on the repaired database: hold cells where hold is under 10 ps at FF, the clock tree kept, only the changed nets routed beside every other wire (`eco/repair.tcl`, `eco/route_changed.tcl`) |
| `make hold-buffers` | hold buffers of a database by the endpoint class that they feed and by the stage whose database first holds them |
| `make footprint-check`, `make footprint-cases` | the LEF abstract's outline and pins against release 1.0's record (a miss listed in `signoff/pending` stays open), and its bad inputs, edited from an abstract that `scripts/footprint_record_lef.py` writes from the record |
| `make clock-power`, `make clock-power-cases`, `make gate-activity` | the workload's clock-network power estimated on a database before or after routing from the gates' enable duty, its bad inputs, and the duty table from the workload bench |
| `make views`, `make views FLOW_VARIANT=eco` | the hand-off views of a routed revision in `build/views/<variant>/`: GDS, LEF abstract, netlists with and without supplies, SPEF, the `func` and `shift` SDC, and Liberty timing models at SS, TT and FF |
| `make views-gds`, `views-lef`, `views-verilog`, `views-spef`, `views-sdc`, `views-liberty` | one kind of view |
| `make view-check`, `make view-check-cases` | the LEF abstract and the SS and FF models against the routed database and its flat port timing, and their bad inputs |
| `make eco`, `make eco-equiv`, `make eco-signoff` | the ECO round at 1.25 ns on the base's database after its hold round (`make eco-timing`), a round of hold repair alone on its result (`make eco-hold`), the final report and GDS, the equivalence run and the ECO revision's sign-off |
| `make eco-clock-wires`, `make eco-wire-cases`, `make eco-cases` | the ECO revision's clock wires against the base's; the bad inputs of the wire comparison, the clock wire check and the touched count |
| `make signoff-base` | rebuilds the base to GDS, then runs `signoff run signoff/dba_engine.toml` in full and the own checks on it (`scripts/signoff_all.sh`) |
| `make signoff` | `make signoff-base`, then the ECO revision to GDS, `signoff run signoff/dba_engine_eco.toml` in full and the own checks on it at 1.25 ns, the clock wire check among them |

`NUM_CORES` (default 8) sets the flow's threads up to global placement, the clock tree and global routing; detailed routing (`ROUTE_CORES`), the post-route repair and slew swap (`REPAIR_CORES`) and the ECO round (`ECO_THREADS`) use 14, one routing at a time under a lock. Runs repeat exactly at a fixed thread count. Build results go to `build/`, which is not committed. The routed layout picture is drawn from the GDS by `klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image=PNG`.
