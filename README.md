# kyushu-dba

The cooperative dynamic bandwidth allocation (DBA) engine of an XGS-PON OLT. Each engine serves four PON ports and 1,024 T-CONTs. For every upstream frame it merges cooperative transport interface (CTI) hints from the fronthaul MAC with DBRu buffer reports from the burst receivers, applies each T-CONT's fixed, assured and non-assured shares, and sends 64-bit allocation structures to the four framers. SLA tables and counters are reached over AHB-Lite on the fabric clock. The block is implemented flat in ASAP7 with OpenROAD-flow-scripts, with two reconciliation lanes, four BWmap builders and 12 SRAM macros.

![Placed engine with two lanes (run placement-two-lanes): lane 0 blue, lane 1 cyan, builders orange, hint intake purple, report intake violet, pass control red, AHB-Lite pink, macros grey](runs/placement-two-lanes.png)

The design is not signed off. It has been synthesized and placed with two lanes. The first clock-tree runs stopped in hold repair, and routing, GDS and the full sign-off run have not been made yet.

## Targets and results

Figures come from commit a43c223 and the runs named, unless a row says otherwise.

| Target | Requirement | Result | Run or source |
|---|---|---|---|
| Core clock | 1.30 ns (base), 1.25 ns (ECO) | placed WNS +202.6 ps at 1.30 ns, slow corner, ideal clocks | placement-two-lanes |
| Fabric clock | 2.0 ns | placed WNS +607.5 ps | placement-two-lanes |
| Cells | about 50,000 as placed | 60,793 after synthesis, 60,372 placed | placement-two-lanes |
| Lanes | 2 to 4 | 2 | implementation plan, Lane count |
| Pass over 1,024 T-CONTs | 512 cycles (locked, for four lanes) | 1,024 cycles with two lanes (open) | bench, workload run |
| Report to merged credit | at most 11 cycles | 3 cycles | bench, lead run |
| SLVT share | at most 35% (base plan 25%) | 4.4% placed | placement-two-lanes |
| Starting utilization | 52% of the free area | 51.99% | placement-two-lanes |
| Outline aspect | about 4 | 3.76 (331.2 x 88.0 um core) | placement-two-lanes |
| Scan | 16 chains within 10% | 16 chains of 949 to 950 flops, 4 lockup latches | placement-two-lanes |
| Macro pins facing their logic | every macro | 6 of 12 face away (open) | placement-two-lanes |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | bench, commit c5159e8 |
| Setup and hold after the tree | 50 ps setup margin, hold met at FF | two lanes: hold repair stopped at -129.5 ps on macro inputs (RSZ-0060); four-lane trial: setup +49.8 ps, hold -140.3 ps | cts-two-lanes (commit 1ff6269), cts-four-lanes (commit 0d31018) |
| IR drop, DRC, LVS, power, routing | every target of the requirements | not run yet | |

Open items stand in `signoff/pending`.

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
| `tests/` | bad inputs that the project's own checks must reject |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | implementation plan, interface specification, design review |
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
| `make signoff` | rebuilds the level to GDS, then runs `signoff run signoff/dba_engine.toml` in full and the checks above (`scripts/signoff_all.sh`) |

`NUM_CORES` (default 8) sets the flow's threads; runs repeat exactly at a fixed count, and the recorded runs used 10. Build results go to `build/`, which is not committed. The routed layout picture is drawn from the GDS by `klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image=PNG`.
