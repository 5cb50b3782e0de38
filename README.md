# kyushu-dba

The cooperative dynamic bandwidth allocation (DBA) engine of an XGS-PON OLT. Each engine serves four PON ports and 1,024 T-CONTs. For every upstream frame it merges cooperative transport interface (CTI) hints from the fronthaul MAC with DBRu buffer reports from the burst receivers, applies each T-CONT's fixed, assured and non-assured shares, and sends 64-bit allocation structures to the four framers. SLA tables and counters are reached over AHB-Lite on the fabric clock. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts, with two reconciliation lanes, four BWmap builders and 12 SRAM macros.

![Routed engine (run routed-shared-bay), metals M2 to M9 drawn from the GDS](runs/routed-shared-bay.png)

The design is not signed off. The RTL is frozen at commit 1ff6269 (see RTL freeze below). The latest layout, run routed-shared-bay, routes to zero violations and is clean in LVS and DRC, with setup met at every corner, port skew within 42.7 ps and IR drop of 2.19%. Its full sign-off (run signoff-shared-bay) gave SIGNOFF OPEN with three small misses in `signoff/pending`: 18 endpoints miss hold at FF by up to 3.1 ps, 7 data pins exceed the 0.32 ns slew limit at SS by up to 13 ps, and 9 clock pins exceed 60 ps of slew at TT, the worst at 84.6 ps. A post-route repair for them (`flow/route_repair.tcl`, `make route-repair`) repairs them on extracted parasitics, but its detailed routing of the changed nets diverged, so the route stage does not use it yet. The ECO revision at 1.25 ns is not built: its scripts (`eco/`) exist, but their incremental detailed routing does not work yet (see Open items).

## RTL freeze

The RTL is frozen at commit 1ff6269, the RTL of the routed runs; no RTL file has changed since. From here on an RTL change needs a reason from a report, a review finding or a failing test. The outline is fixed with it: core 331.020 x 88.020 um from (1.080, 2.160) um, die 333.180 x 92.340 um, derived from 60,740 synthesized cells of 9,760.3 um2 counted with scan flops, at 51.99% of the 18,773.4 um2 that the 12 macros and their halos leave free (implementation plan, RTL freeze).

## Targets and results

Figures come from run routed-shared-bay, with the flow settings of commit 3f6301c, and from its sign-off run signoff-shared-bay with the constraints of commit 622098a, both with the RTL of commit 1ff6269, unless a row says otherwise. The engine is flat, so the sign-off command's timing is its flat timing.

| Target | Requirement | Result | Run or source |
|---|---|---|---|
| Core clock | 1.30 ns (base), 1.25 ns (ECO) | base: setup WNS in `func` +86.0 ps SS, +202.1 ps TT, +224.0 ps FF, TNS 0; ECO not built | signoff-shared-bay |
| Hold | met at every corner, both modes | +7.4 ps SS, +3.1 ps TT, -3.1 ps FF (18 endpoints, open), alike in `func` and `shift` | signoff-shared-bay |
| Fabric clock | 2.0 ns | met in `func` (within the setup WNS above) | signoff-shared-bay |
| Endpoints under 50 ps of setup slack (DR8) | under 5% of instances | none (target check: 0 of 17,216) | target check on routed-shared-bay |
| Port skew (DR9) | within 5% of the period (65 ps; 62.5 ps for the ECO) | 42.7 ps SS, 31.8 ps TT, 25.1 ps FF, no port register over | signoff-shared-bay |
| Clock-pin slew | 60 ps at TT | 84.6 ps, 9 of 15,197 pins over (open) | signoff-shared-bay |
| Clock insertion and skew | recorded | core_clk 320.2 ps mean, skew 105.3 ps (slow); 186.2 ps, 60.8 ps (fast); ahb_hclk 63.2 and 36.3 ps, skew 1.2 and 0.7 ps | target check on routed-shared-bay |
| Hold buffers | under a third of the flops (aim) | 6,202 on 15,193 flops (40.8%), against about 19,300 before (open) | `make hold-buffers` on routed-shared-bay |
| Cells | about 50,000 as placed | 60,740 after synthesis, 60,811 placed, 71,384 routed without fill and taps | routed-shared-bay |
| Lanes | 2 to 4 | 2 | implementation plan, Lane count |
| Pass over 1,024 T-CONTs | 1,024 cycles (512 for four lanes, scaled to two) | 1,024 cycles | bench, workload run |
| Report to merged credit | at most 11 cycles | 3 cycles | bench, lead run |
| SLVT share | at most 35% (base plan 25%) | 3.9% routed | target check on routed-shared-bay |
| Starting utilization | 52% of the free area | 51.99% | place check, routed-shared-bay |
| Outline aspect | about 4 | 3.76 (331.02 x 88.02 um core); die area 30,766 um2 against at most 30,766 | place check, signoff-shared-bay |
| Scan | 16 chains within 10% | 16 chains of 949 and 950 flops, 4 lockup latches, all shifted in simulation | scan shift simulation and place check on routed-shared-bay |
| Reset | no control output unknown after reset (DR12) | passes | four-state simulation |
| Macro pins facing their logic | every macro | 12 of 12 | place check, routed-shared-bay |
| Coverage | 90% of lines and branches, in CI | 99.65% of lines, 98.81% of branches | signoff-shared-bay |
| Mutants | 26 of 30, 14 of 20 in control | 93.3%, control 90.0% | signoff-shared-bay |
| IR drop | at most 3% per rail | 2.14% VDD, 2.19% VSS (15.4 mV) | signoff-shared-bay |
| Power | reported | 98.38 mW in `func` at TT (macros 90.97) | signoff-shared-bay |
| DRC | no class of error beyond a stock block's | none judged in the 68 windows the deck ran; 0 router violations | signoff-shared-bay |
| LVS | clean | clean | signoff-shared-bay |
| Electrical | Liberty's slew and capacitance limits | 7 data pins over 0.32 ns at SS, up to 0.333 ns (open); capacitance met | signoff-shared-bay |

Open items stand in `signoff/pending`, and the sign-off run read the list as it stands. ASAP7 has no antenna rules, so the antenna check has nothing to judge.

## Open items

- The three timing misses above. The post-route repair trial on this layout upsized 15 clock drivers and added 3 slew buffers and 194 hold buffers, but the router, asked to route only the 424 changed nets in a fresh session on the routed database, reported 1,992,946 violations at 80% of its first pass and was stopped (`make route-repair`).
- The ECO revision at 1.25 ns. The rounds' repair works on the routed database, but a detailed routing of the changed nets in a fresh session on the routed database took up the whole design again, with over a million violations in its first pass, and was stopped. The ECO configuration (`signoff/dba_engine_eco.toml`) and make targets (`make eco`, `make eco-signoff`) exist but have not produced a database.
- Hold buffers at 40.8% of the flop count, over the aim of a third.
- The hand-off views (`make views`) and their check ran on the layout of run routed-clock-layers only. The integration notes and release note are not written yet.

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
| `doc/` | implementation plan, interface specification, design review, integration notes |
| `runs/` | run records and pictures |

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and Python 3. `.ci/run` checks for them and installs any missing Debian package that it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage and lock check through `signoff`, the flow through global placement with its own checks, `signoff run --early` on the placed database, the place check and its bad cases, the scan shift simulation's and the four-state reset simulation's bad cases |
| `make bench` | `signoff run signoff/dba_engine.toml --only lock,design,bench,mutants,coverage` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, to GDS; a stage reruns only when the content of its inputs changes |
| `make place-check`, `make check-cases` | the floorplan and scan check and its bad inputs |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim`, `make scan-sim-cases` | shift simulation through all 16 chains of a placed or routed netlist, and its bad inputs |
| `make xreset`, `make xreset-cases` | four-state reset simulation in Icarus (no control output unknown after reset), and its bad inputs |
| `make target-check` | insertion delay, skew, SLVT share and endpoints under 50 ps of the routed database, at each corner |
| `make route-repair` | post-route repair trial on the routed database (its detailed routing does not converge yet) |
| `make hold-buffers` | hold buffers of a routed database by the endpoint class that they feed |
| `make views`, `make views FLOW_VARIANT=eco` | the hand-off views of a routed revision in `build/views/<variant>/`: GDS, LEF abstract, netlists with and without supplies, SPEF, the `func` and `shift` SDC, and Liberty timing models at SS, TT and FF |
| `make views-gds`, `views-lef`, `views-verilog`, `views-spef`, `views-sdc`, `views-liberty` | one kind of view |
| `make view-check`, `make view-check-cases` | the LEF abstract and the SS and FF models against the routed database and its flat port timing, and their bad inputs |
| `make eco`, `make eco-equiv`, `make eco-signoff` | the ECO rounds at 1.25 ns on the base's routed database, their equivalence runs and the ECO revision's sign-off (not yet working, see Open items) |
| `make signoff` | rebuilds the level to GDS, then runs `signoff run signoff/dba_engine.toml` in full and the checks above (`scripts/signoff_all.sh`) |

`NUM_CORES` (default 8) sets the flow's threads; runs repeat exactly at a fixed count. Run routed-two-lanes used 10 up to global routing and 14 after it, and detailed routing gave the same violation count at each pass with either; run routed-clock-layers used 12 throughout, and run routed-shared-bay 8 up to global routing and 11 in detailed routing. Build results go to `build/`, which is not committed. The routed layout picture is drawn from the GDS by `klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image=PNG`.
