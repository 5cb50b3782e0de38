# kyushu-dba

The cooperative dynamic bandwidth allocation (DBA) engine of an XGS-PON OLT. Each engine serves four PON ports and 1,024 T-CONTs. For every upstream frame it merges cooperative transport interface (CTI) hints from the fronthaul MAC with DBRu buffer reports from the burst receivers, applies each T-CONT's fixed, assured and non-assured shares, and sends 64-bit allocation structures to the four framers. SLA tables and counters are reached over AHB-Lite on the fabric clock. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts, with two reconciliation lanes, four BWmap builders and 12 SRAM macros.

![Routed engine (run routed-release), metals M2 to M9 drawn from the GDS](runs/routed-release.png)

The base revision at 1.30 ns is signed off: run signoff-release gave SIGNOFF PASS in `func` and `shift` at SS, TT and FF on the layout of run routed-release, which `make final` built from an empty `build/` with the RTL of commit e9dbdfe and the flow of commit 5808f5e. The project's own checks passed on the same database (place check, target check, scan shift simulation, four-state reset simulation). The pending list holds one row, the hold-buffer count, which is an aim of the implementation plan and not a sign-off limit. The ECO revision at 1.25 ns is built from this base by one ECO round and signed off too; its figures are under ECO revision.

## RTL freeze

The RTL was frozen at commit 1ff6269 and has changed once since, at commit e9dbdfe. The testbench's core reset sweep showed at a 1.25 ns core period that a read caught by a core reset could end OKAY with 0, because the core cleared its read response while the AHB slave could still take it. The response registers now have no reset. Any further RTL change needs a reason from a report, a review finding or a failing test.

The floorplan script derives the outline from the synthesized area at 52% of the free area (implementation plan, RTL freeze). With the RTL of commit e9dbdfe (60,576 cells, 9,742.0 um2 with scan flops) it gives a core of 330.588 x 88.020 um from (1.080, 2.160) um and a die of 332.748 x 92.340 um (30,726 um2), 0.432 um narrower than the 333.180 x 92.340 um of the freeze. The die stays within its limit of 30,766 um2. The outline is not pinned in the flow, which is listed as a weakness below.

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
| Frozen against the base | logic, pins, pin order, outline, clock tree, V7 to M9 | 0 changes in each | signoff-eco-release |
| Equivalence with the RTL | proved | `equiv` and `rtl` passed; 52 of 48,807 compare points rest on 64 random runs of 20,000 cycles, not on a proof (53 in the base) | eco-release-equiv (`make eco-equiv`), signoff-eco-release |
| Electrical, clock-pin slew, IR, LVS, DRC | as for the base | met; slew 0.291 ns worst at SS; clock pins 52.2 ps at TT; IR 2.19% VDD, 2.24% VSS; 0 router violations; LVS clean; no judged DRC marker in 68 of 340 windows | signoff-eco-release |
| Power | reported | 100.21 mW in `func` at TT at 1.25 ns (macros 92.62) | signoff-eco-release |
| Hand-off views | LEF pins and edges, port timing of the models | view check passed, 32 items (14 not judged) | `make view-check FLOW_VARIANT=eco` on eco-release |

## Open items

- Hold buffers at 39.5% of the flop count, over the plan's aim of a third.
- Weaknesses: the floorplan script sizes the outline from the synthesized area, so an RTL change moves it (0.432 um narrower with the RTL of commit e9dbdfe) where it should be pinned, and a flow with the outline of the freeze pinned, run to the clock tree only, placed 5,115 hold buffers there against 4,873 (run trial-pinned-outline); the post-route repair's hold step spends setup slack down to zero and took the base's setup WNS at SS from +134.8 ps to +42.1 ps through HB4xp67 cells on the worst path; the Liberty models leave OCV derates and output hold out (view check report); sign-off's DRC ran 68 of 340 windows; the post-route repair and the ECO round route every signal net again (about 80 minutes each with 14 threads), since the router, given only the 62 changed nets of the ECO round beside the kept wires, still passed over the whole die and left 2,048 violations after its first pass and about 1,900 when it was stopped in the second (run eco-changed-nets); the target check timed parasitics annotated straight after extraction until commit cd452b1, so the insertion delay, skew and margin figures of records before run routed-release are low.
- Release 1.0 is made: `signoff run --release` gave SIGNOFF PASS on both configurations from clean clones beside the locked limits, on the same databases as the record runs. The base (`signoff/dba_engine.toml`, clone of commit c9524c2, run release-base) passed 29 checks, with the lock and the record, and its own checks passed again. The ECO revision (`signoff/dba_engine_eco.toml`, clone of commit f32fc9f, run release-eco) passed 30 checks. The deliverables and how to rebuild them are in the release note (`doc/release.rst`). Neither release run rebuilt the flow: each clone's `build/` pointed at the databases that `make final` and `make eco` had built from an empty `build/` with the same flow inputs. A second build of the base from an empty `build/` at commit 697a717 (run rebuild-release) gave the same figures at every stage up to the post-route repair, where it was stopped, so its slew swap, final stage and sign-off were not repeated.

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
| `make ci` | the test command: bench, mutants, coverage and lock check through `signoff`, the flow through global placement with its own checks, `signoff run --early` on the placed database, the place check and its bad cases, the scan shift simulation's and the four-state reset simulation's bad cases |
| `make bench` | `signoff run signoff/dba_engine.toml --only lock,design,bench,mutants,coverage` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make route-repair`, `make slew-swap`, `make final` | the flow stages, to GDS; a stage reruns only when the content of its inputs changes |
| `make place-check`, `make check-cases` | the floorplan and scan check and its bad inputs |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim`, `make scan-sim-cases` | shift simulation through all 16 chains of a placed or routed netlist, and its bad inputs |
| `make xreset`, `make xreset-cases` | four-state reset simulation in Icarus (no control output unknown after reset), and its bad inputs |
| `make target-check` | insertion delay, skew, SLVT share and endpoints under 50 ps of the routed database, at each corner |
| `make route-repair` | post-route repair: register clock-pin slew, data slew and hold at 10 ps margin on extracted wires, then every signal net routed again from its guides, and fill (`flow/route_repair.tcl`) |
| `make slew-swap` | SLVT twins for the LVT drivers of nets within 5% of a slew limit on extracted wires, with footprint, pins and wires kept (`flow/slew_swap.tcl`) |
| `make hold-buffers` | hold buffers of a routed database by the endpoint class that they feed |
| `make views`, `make views FLOW_VARIANT=eco` | the hand-off views of a routed revision in `build/views/<variant>/`: GDS, LEF abstract, netlists with and without supplies, SPEF, the `func` and `shift` SDC, and Liberty timing models at SS, TT and FF |
| `make views-gds`, `views-lef`, `views-verilog`, `views-spef`, `views-sdc`, `views-liberty` | one kind of view |
| `make view-check`, `make view-check-cases` | the LEF abstract and the SS and FF models against the routed database and its flat port timing, and their bad inputs |
| `make eco`, `make eco-equiv`, `make eco-signoff` | the ECO round at 1.25 ns on the base's repaired database (`make eco-timing`), its final report and GDS, its equivalence run and the ECO revision's sign-off |
| `make signoff-base` | rebuilds the base to GDS, then runs `signoff run signoff/dba_engine.toml` in full and the own checks on it (`scripts/signoff_all.sh`) |
| `make signoff` | `make signoff-base`, then the ECO revision to GDS, `signoff run signoff/dba_engine_eco.toml` in full and the own checks on it at 1.25 ns |

`NUM_CORES` (default 8) sets the flow's threads up to global placement, the clock tree and global routing; detailed routing (`ROUTE_CORES`), the post-route repair and slew swap (`REPAIR_CORES`) and the ECO round (`ECO_THREADS`) use 14, one routing at a time under a lock. Runs repeat exactly at a fixed thread count. Build results go to `build/`, which is not committed. The routed layout picture is drawn from the GDS by `klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image=PNG`.
