ECO revision of release 1.0.1 on the base of run routed-1.0.1c
===============================================================

``make eco`` with the flow of commit 1aa9764 ran the two ECO rounds at 1.25 ns on the base's database after its hold round (``5_4_route_hold.odb`` of run routed-1.0.1c): ``eco-timing`` (slew, capacitance, setup and hold) and ``eco-hold`` (hold alone), then the final report and GDS. Both rounds keep every clock net, its buffers and its wires, and route only their changed nets beside the held wires (``eco/route_changed.tcl``). Each ran once from its start with the committed scripts and 14 threads. A first start of ``make eco``, beside the base's sign-off, was killed by the kernel for memory in the first round's detailed routing (the routing session held 36.7 GB); ``make eco`` was started again once the base's sign-off had ended, and ran every step again from the round's start. The sign-off figures are under Sign-off (run signoff-eco-1.0.1c).

First round (``eco_timing``)
----------------------------

.. code-block:: text

   ECO timing, before repair, slow: setup WNS 36.2 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
   ECO timing, before repair, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps
   ECO repair: 3165 clock nets and the 2901 buffers and inverters that drive them kept as they are
   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 26 buffers in 26 nets.
   [INFO RSZ-0094] Found 85 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO repair: 5 existing cells moved or changed footprint, 66 nets changed
   ECO timing, after repair, changed nets estimated, slow: setup WNS 50.1 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
   ECO timing, after repair, changed nets estimated, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps
   ECO route of changed nets: attempt 1 routed 70 nets in 4.8 min of detailed routing, 0 violations, 0 opens, 6.5 min in this session
   ECO route check: attempt 1, 16 markers between routed and held nets, 8 nets to route again, 0 markers between routed nets not counted, 1.8 min
   ECO route of changed nets: 4 keep-outs at markers against kept clock wires
   ECO route check: fix 1, 0 markers between routed and held nets, 0 nets to route again, 0 markers between routed nets not counted, 1.9 min
   wire diff: 72491 nets compared, 44 differ, 0 only in the base, 29 only in the result; 0 outside the 74 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 38.3 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS -4.5 ps TNS -4.6 ps
   touched PASS in the round: 36 of 71964 cells (0.05 %, at most 5 %), 29 added, 0 removed, 7 resized, 3 moved

The repair's setup step warned once (``RSZ-0075``, ``makeBufferedNet failed`` for the driver ``gen_lane[1].u_lane.u_hint_fifo.read_pointer[1]``) and went on. The slew swap found no pin over 304 ps and swapped no driver.

Hold round (``eco_hold``)
-------------------------

.. code-block:: text

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO timing, after repair, changed nets estimated, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps
   ECO route of changed nets: attempt 1 took 0.8 min and left 1 violations
   ECO route of changed nets: attempt 1 releases 1 held nets: _009170_
   ECO route check: attempt 2, 0 markers between routed and held nets, 0 nets to route again, 0 markers between routed nets not counted, 0.2 min
   wire diff: 72520 nets compared, 4 differ, 0 only in the base, 3 only in the result; 0 outside the 7 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 38.3 ps TNS 0.0 ps, hold WNS 24.3 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps
   touched PASS in the round: 3 of 71993 cells (0.00 %, at most 5 %), 3 added, 0 removed, 0 resized, 0 moved
   touched PASS since the base: 39 of 71964 cells (0.05 %, at most 5 %), 32 added, 0 removed, 7 resized, 3 moved

``make eco-equiv`` (on ``eco_hold``) passed ``equiv`` (15,191 of 15,191 registers proved against the synthesized netlist) and ``rtl``; 52 of 48,803 compare points rest on 20,000 random cycles, with 0 differences in 64 random runs.

Sign-off (run signoff-eco-1.0.1c)
---------------------------------

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine_eco.toml --record -j 6`` on ``eco/6_final.odb`` and its GDS at 1.25 ns, then the own checks with the base's ``6_final.odb`` as the clock wires' reference. It started after the base's sign-off had ended, beside ``make eco-equiv`` and the base's views.

.. code-block:: text

   SIGNOFF PASS dba_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass port_skew/func/SS/core_clk: 0.059433 ns (at most 0.0625), gen_lane[0].u_lane.file_wmask[144]$_SDFF_PP0_/CLK at 0.5121, mean 0.4527; 0 of 683 port registers over
   pass slew/func/TT: 57.011 ps (at most 60), gen_lane[1].u_lane.table_rdata[31]$_DFF_P_/CLK; 0 of 15195 pins over
   clock wires: 3165 clock nets, 15 of them without a wire in the base, 0 faults: PASS

Setup WNS in ``func`` at 1.25 ns was +28.0 ps at SS, +149.7 ps at TT and +172.2 ps at FF (``shift`` +4,865.1, +4,885.9, +4,898.6 ps), hold WNS +24.3, +17.0 and +9.6 ps in both modes, TNS 0. Port skew of ``core_clk`` was 59.4, 48.0 and 41.7 ps at SS, TT and FF against 62.5 ps, 0.2 ps more at SS than the base's 59.2 ps (run signoff-1.0.1c), since the rounds keep the tree and its wires. Clock-pin slew 57.0 ps at TT, IR drop 2.18% on VDD and 2.25% on VSS, power 100.26 mW at TT (macros 92.62, clock network 3.65), cell area 11,148.2 um2 over 71,984 cells. The frozen check found 0 changes in logic, pins, pin order, outline, clock tree and V7 to M9; routing found no marker (0 of 72,523 nets open) and the router no violation; LVS, DRC (68 of 340 windows, 19,832 markers in 17 rules that stock blocks break too not judged), equivalence (52 of 48,803 compare points against the RTL on random simulation), the gate-level bench (22 of 22), coverage and mutants passed.

The setup slack at SS reads 10.3 ps lower in sign-off (+28.0 ps) than in the round's own timing of the routed result (+38.3 ps).

The own checks passed: place check, target check at 1.25 ns (``core_clk`` registers at 483.3 ps mean at SS, 4.3% SLVT with 3,105 of 71,984 cells, 49 of 17,214 endpoints under 50 ps of setup slack), scan shift and four-state reset simulations, and the clock wire check on all 3,165 clock nets.

``make views FLOW_VARIANT=eco`` rebuilt the ECO views from the hold round's final database and GDS, and ``make view-check FLOW_VARIANT=eco`` passed (32 items, 14 not judged).
