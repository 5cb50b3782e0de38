# kyushu-dba

The cooperative dynamic bandwidth allocation (DBA) engine of an XGS-PON OLT. Each engine serves four PON ports and 1,024 T-CONTs. For every upstream frame it merges cooperative transport interface (CTI) hints from the fronthaul MAC with DBRu buffer reports from the burst receivers, applies each T-CONT's fixed, assured and non-assured shares, and sends 64-bit allocation structures to the four framers. SLA tables and counters are reached over AHB-Lite on the fabric clock. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts, with two reconciliation lanes, four BWmap builders and 12 SRAM macros.

![Routed engine (run routed-repair), metals M2 to M9 drawn from the GDS](runs/routed-repair.png)

The base revision at 1.30 ns is signed off: run signoff-repair gave SIGNOFF PASS in `func` and `shift` at SS, TT and FF on the layout of run routed-repair, and the project's own checks passed on the same database (place check, target check, scan shift simulation, four-state reset simulation). That layout is run routed-shared-bay after the post-route repair stage and the slew swap (`make route-repair`, `make slew-swap`). The pending list holds one row, the hold-buffer count, which is an aim of the implementation plan and not a sign-off limit. The ECO revision at 1.25 ns is routed from this base by one ECO round; see Open items for where it stands.

## RTL freeze

The RTL is frozen at commit 1ff6269, the RTL of the routed runs; no RTL file has changed since. From here on an RTL change needs a reason from a report, a review finding or a failing test. The outline is fixed with it: core 331.020 x 88.020 um from (1.080, 2.160) um, die 333.180 x 92.340 um, derived from 60,740 synthesized cells of 9,760.3 um2 counted with scan flops, at 51.99% of the 18,773.4 um2 that the 12 macros and their halos leave free (implementation plan, RTL freeze).

## Targets and results

Figures of the base revision come from run routed-repair (the flow of commit 483dea4 and the slew swap of commit b858864, on the placement, tree and routing of run routed-shared-bay, flow of commit 3f6301c) and from its sign-off run signoff-repair with the constraints of commit 622098a, all with the RTL of commit 1ff6269, unless a row says otherwise. The engine is flat, so the sign-off command's timing is its flat timing.

| Target | Requirement | Result | Run or source |
|---|---|---|---|
| Core clock | 1.30 ns (base), 1.25 ns (ECO) | base: setup WNS in `func` +93.6 ps SS, +202.3 ps TT, +224.2 ps FF; in `shift` +4,865.7, +4,885.9, +4,898.2 ps; TNS 0 | signoff-repair |
| Hold | met at every corner, both modes | +23.3 ps SS, +15.0 ps TT, +2.6 ps FF, TNS 0, alike in `func` and `shift` | signoff-repair |
| Fabric clock | 2.0 ns | met in `func` (within the setup WNS above) | signoff-repair |
| Endpoints under 50 ps of setup slack (DR8) | under 5% of instances | none (target check: 0 of 17,216) | target check on routed-repair |
| Port skew (DR9) | within 5% of the period (65 ps; 62.5 ps for the ECO) | core_clk 47.7 ps SS, 35.9 ps TT, 28.8 ps FF; ahb_hclk 1.8, 1.5, 1.4 ps; no port register over | signoff-repair |
| Clock-pin slew | 60 ps at TT | 54.4 ps, no pin over | signoff-repair |
| Clock insertion and skew | recorded | core_clk 320.3 ps mean, skew 116.1 ps (slow); 186.3 ps, 66.8 ps (fast); ahb_hclk 63.2 and 36.3 ps, skew 1.2 and 0.7 ps | target check on routed-repair |
| Hold buffers | under a third of the flops (aim) | 6,522 on 15,193 flops (42.9%): 2,077 on scan links, 320 on D pins, 139 on macro inputs, 3,986 ahead of data logic (open) | `make hold-buffers` on routed-repair |
| Cells | about 50,000 as placed | 60,740 after synthesis, 60,811 placed, 71,707 routed without fill and taps | routed-repair |
| Lanes | 2 to 4 | 2 | implementation plan, Lane count |
| Pass over 1,024 T-CONTs | 1,024 cycles (512 for four lanes, scaled to two) | 1,024 cycles | bench, workload run |
| Report to merged credit | at most 11 cycles | 3 cycles | bench, lead run |
| SLVT share | at most 35% (base plan 25%) | 3.9% routed | target check on routed-repair |
| Starting utilization | 52% of the free area | 51.99% | place check, routed-shared-bay |
| Outline aspect | about 4 | 3.76 (331.02 x 88.02 um core); die area 30,766 um2 against at most 30,766 | place check, signoff-repair |
| Scan | 16 chains within 10% | 16 chains of 949 and 950 flops, 4 lockup latches, all shifted in simulation | scan shift simulation and place check on routed-repair |
| Reset | no control output unknown after reset (DR12) | passes | four-state simulation |
| Macro pins facing their logic | every macro | 12 of 12 | place check, routed-repair |
| Coverage | 90% of lines and branches, in CI | 99.65% of lines, 98.81% of branches | signoff-repair |
| Mutants | 26 of 30, 14 of 20 in control | 93.3%, control 90.0% | signoff-repair |
| IR drop | at most 3% per rail | 2.14% VDD, 2.19% VSS (15.4 mV) | signoff-repair |
| Power | reported | 98.40 mW in `func` at TT (macros 90.97) | signoff-repair |
| DRC | no class of error beyond a stock block's | no judged marker in the 68 of 340 windows that the deck ran; 0 router violations | signoff-repair |
| LVS | clean | clean | signoff-repair |
| Electrical | Liberty's slew and capacitance limits | met | signoff-repair |
| Hand-off views | LEF pins and edges, port timing of the models | view check passed, 32 items (14 not judged, listed in its report) | `make view-check` on routed-repair |

`signoff/pending` holds only the hold-buffer row, which sign-off does not judge. ASAP7 has no antenna rules, so the antenna check has nothing to judge.

## Open items

- Hold buffers at 42.9% of the flop count, over the plan's aim of a third.
- The ECO revision at 1.25 ns (run eco-timing, this commit's flow): one round from the base's repaired database (`5_4_route_repair.odb`) routed to 0 violations; it touched 38 of 71,719 cells (0.05%: 32 added, 6 resized, 1 moved), its netlist passed `equiv` and `rtl` against the RTL, and its sign-off (`signoff run signoff/dba_engine_eco.toml`, run signoff-eco) passed slack in both modes at every corner at 1.25 ns (the flow's routed figures: setup +63.0 ps SS, +174.2 ps FF; hold +23.4 ps SS, +6.4 ps FF), clocks, routing, DRC and IR (24 checks passed; SIGNOFF FAIL), and the own checks passed on its database (place check, target check at 1.25 ns, scan shift simulation, reset simulation), but it failed: electrical, 4 data pins over 0.32 ns at SS up to 0.344 ns, behind long-wire buffers that the round's slew repair added after freeing the HB delay cells for hold (the cause; the fix is to free them only for the hold repair, or a slew swap stage on the round); and bench and gatesim, whose `resets` test at the ECO's 1.25 ns core period reads 00000000 across the core reset where it expects 00007534 or the reset value (not yet analysed), with coverage, mutants and record failing behind the bench. The ECO views, view check, own checks and the release are not done.
- Weaknesses: the post-route repair's session does not set the flow's list of barred cells, so its slew repair buffered two long wires with HB1xp67 delay cells, which the slew swap then made SLVT; the Liberty models leave OCV derates and output hold out (view check report); sign-off's DRC ran 68 of 340 windows; the post-route repair and the ECO round route every signal net again (about 2 hours each with 11 threads when the machine is shared), since the router did not converge when given only the changed nets.
- No release yet: `signoff run --release` has not been run on either configuration.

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
