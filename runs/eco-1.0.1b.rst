ECO revision of release 1.0.1 on the base of run routed-1.0.1b
===============================================================

Two ECO rounds at 1.25 ns ran on the base's database after its hold round (``5_4_route_hold.odb`` of run routed-1.0.1b): ``make eco-timing`` (slew, capacitance, setup and hold) and ``make eco-hold`` (hold alone, added in commit 7dfb0eb), then ``make eco`` (final report and GDS). Both rounds keep every clock net, its buffers and its wires, and route only their changed nets beside the held wires (``eco/route_changed.tcl``), with the rule check and fix sessions of commits 3cf5c62 and 02dd7cd. Each routing used 14 threads. The sign-off figures are under Sign-off (run signoff-eco-1.0.1b).

First round (``eco_timing``)
----------------------------

.. code-block:: text

   ECO timing, before repair, slow: setup WNS -2.1 ps TNS -12.4 ps, hold WNS 25.9 ps TNS 0.0 ps
   ECO timing, before repair, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   ECO repair: 3163 clock nets and the 2899 buffers and inverters that drive them kept as they are
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 28 buffers in 28 nets.
   [INFO RSZ-0094] Found 107 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 32 instances: 22 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO repair: 80904 placement blockages over the clock wires on M1 and M2
   ECO timing, after repair, changed nets estimated, slow: setup WNS 50.5 ps TNS 0.0 ps, hold WNS 25.9 ps TNS 0.0 ps
   ECO timing, after repair, changed nets estimated, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps

The route (84 changed nets, 4 held nets released on M1, 88 routed in the first attempt) ran with the script of commit 3cf5c62. The rule check after the first clean attempt found 17 markers between routed and held nets, and one fix session routed their 8 nets again. The check after it was killed by the kernel for memory (``child killed: kill signal``) while the base's sign-off ran its routing check beside it. The round was resumed at the check of that result (``ECO_RESUME=1``) with the script of commit 02dd7cd: 9 markers were left, all between a routed net and a kept clock wire (``clknet_leaf_79_core_clk_regs`` and two other clock nets). Since a kept clock net is never routed again, the fix session of commit 02dd7cd routes the other net with a routing obstruction over each such marker, grown by the layer's pitch:

.. code-block:: text

   ECO route of changed nets: 9 keep-outs at markers against kept clock wires
   ECO route of changed nets: attempt 3 routed 3 nets in 1.4 min of detailed routing, 0 violations, 0 opens, 3.8 min in this session
   ECO route check: fix 1, 0 markers between routed and held nets, 0 nets to route again, 0 markers between routed nets not counted, 2.5 min
   wire diff: 72323 nets compared, 57 differ, 0 only in the base, 33 only in the result; 0 outside the 91 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 50.0 ps TNS 0.0 ps, hold WNS 9.8 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 172.0 ps TNS 0.0 ps, hold WNS -4.1 ps TNS -4.3 ps

The slew swap found no pin over 304 ps, and the touched count passed: 52 of 71,796 cells (0.07%), 33 added, 19 resized, 5 moved. The rest of the round (swap, touched count) was run by hand with the round's own commands, and its stamp made for the hash of the committed files. Routed, hold at FF was -4.1 ps on the scan link into ``gen_lane[1].u_lane.merge_carry[2]`` and -0.2 ps on ``gen_lane[0].u_lane.merge_carry[33]/D``, against +9.6 ps on the repair's estimates, so a second round repairs hold alone (commit 7dfb0eb).

Hold round (``eco_hold``)
-------------------------

``make eco-hold`` ran the same round with hold repair alone on the first round's result, and ``make eco`` wrote the final report and GDS from it:

.. code-block:: text

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO timing, after repair, changed nets estimated, fast: setup WNS 172.0 ps TNS 0.0 ps, hold WNS 9.4 ps TNS 0.0 ps
   ECO route of changed nets: attempt 1 took 1.2 min and left 1 violations
   ECO route check: attempt 2, 0 markers between routed and held nets, 0 nets to route again, 0 markers between routed nets not counted, 0.2 min
   wire diff: 72356 nets compared, 4 differ, 0 only in the base, 3 only in the result; 0 outside the 7 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 50.0 ps TNS 0.0 ps, hold WNS 25.9 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 172.0 ps TNS 0.0 ps, hold WNS 9.4 ps TNS 0.0 ps
   touched PASS in the round: 3 of 71829 cells (0.00 %, at most 5 %), 3 added, 0 removed, 0 resized, 0 moved
   touched PASS since the base: 55 of 71796 cells (0.08 %, at most 5 %), 36 added, 0 removed, 19 resized, 5 moved

``make eco-equiv`` (now on ``eco_hold``) passed ``equiv`` and ``rtl``; 56 of 48,803 compare points rest on 20,000 random cycles.


Sign-off (run signoff-eco-1.0.1b)
---------------------------------

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine_eco.toml --record -j 6`` on ``eco/6_final.odb`` and its GDS at 1.25 ns, then the own checks with the base's ``6_final.odb`` as the clock wires' reference. It started once the base's sign-off had passed its routing check, so that the two routing checks did not run side by side.

.. code-block:: text

   SIGNOFF FAIL dba_engine_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
   fail port_skew/func/SS/core_clk: 0.077508 ns (at most 0.0625), u_hint.beat_data[77]$_DFFE_PP_/CLK at 0.5312, mean 0.4537; 70 of 683 port registers over
   clock wires: 3163 clock nets, 15 of them without a wire in the base, 0 faults: PASS

Setup WNS in ``func`` at 1.25 ns was +50.0 ps at SS, +149.7 ps at TT and +172.2 ps at FF, hold WNS +25.9, +17.0 and +4.3 ps in both modes, clock-pin slew 57.1 ps at TT, IR drop 2.18% on VDD and 2.25% on VSS, power 100.25 mW at TT. The frozen check found 0 changes in logic, pins, pin order, outline, clock tree and V7 to M9, routing found no marker, and LVS, DRC (68 of 340 windows), equivalence, the gate-level bench, coverage and mutants passed. The own checks passed: place check, target check at 1.25 ns (4.3% SLVT, 1 of 17,214 endpoints under 50 ps of setup slack), scan shift and four-state reset simulations, and the clock wire check on all 3,163 clock nets. The port skew is the base's (run signoff-1.0.1b), since the rounds keep the tree and its wires.

``make views FLOW_VARIANT=eco`` rebuilt the ECO views from the hold round's final database and GDS, and ``make view-check FLOW_VARIANT=eco`` passed (32 items, 14 not judged).

