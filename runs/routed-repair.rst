Post-route repair and slew swap of the shared-bay layout
========================================================

The routed database of run routed-shared-bay (``5_2_route.odb``, flow variant ``base``) went through the post-route repair stage (``make route-repair``, ``flow/route_repair.tcl``) and the slew swap (``make slew-swap``, ``flow/slew_swap.tcl``) with the flow of commit 483dea4 (the repair) and the slew swap script committed with this record, and then through the flow's final report and GDS. Synthesis, placement, the clock tree and the first routing were kept, since none of their inputs changed. The repair ran with 11 threads (``REPAIR_CORES``). The sign-off figures are in run signoff-repair.

Repair on extracted wires
-------------------------

The stage extracted the routed wires with the kit's extraction rules and read them at both corners. Its figures before any change equalled sign-off's of run signoff-shared-bay: setup WNS +85.96 ps at the slow corner, hold WNS -3.06 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
   * - Clock-pin slew
     - 13 clock nets had register clock pins over 85 ps at the slow corner (flops) or 50 ps (macros). Their drivers were upsized one step: the BUFx8 of ``clknet_leaf_89_core_clk_regs``, whose 19 sinks spread over 86 um from one end, also moved 37.3 um to the middle of its sink pins, and the 12 BUFx4 drivers of the macro clock nets became BUFx8, 5 of them moved 11.0 to 15.1 um towards their pin.
   * - Slew and capacitance
     - 4 slew misses: 3 buffers and 1 resize
   * - Hold at 10 ps margin
     - 326 endpoints, 320 hold buffers; no setup miss
   * - Legalization
     - only new and changed cells, the rest locked; largest move 8.2 um
   * - Routing
     - 323 cells added and 653 nets changed; the wires came off all 71,554 signal nets, and each was routed again from its guides

An earlier form of the stage routed only the changed nets and kept the other wires with their guides cleared; the router then counted 1,992,946 violations at 80% of its first pass (run routed-shared-bay, post-route repair trial). A first try of the clock step upsized the drivers of every clock net with a sink over 85 ps, buffer inputs included, and left 61 such pins, the worst at 132.5 ps: sign-off judges the register clock pins only, and the one flop net among them was bound by its wire, not its driver.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min:s)
   * - 0
     - 27,064
     - 31:27
   * - 1
     - 2,827
     - 46:24
   * - 2
     - 1,553
     - 26:04
   * - 3
     - 31
     - 11:06
   * - 4
     - 6
     - 2:38
   * - 5
     - 6
     - 0:13
   * - 6
     - 0
     - 3:00

Detailed routing converged to zero violations in 2 h 01 min at a peak of 29.2 GB, against 1 h 21 min in run routed-shared-bay; a scan-insertion CI run and an ECO trial shared the cores for part of it. Fill placed 77,562 cells.

On the new wires the stage's own timing read setup WNS +93.6 ps at the slow corner and hold WNS +2.62 ps at the fast corner, no register clock pin over its bound, and 4 data pins over 0.32 ns at the slow corner, up to 331.8 ps. Two of the three buffers that the slew repair added were HB1xp67 delay cells driving long wires: the stage's session does not set the flow's list of barred cells, so the repair could take any cell (a weakness of the stage, listed in the README).

Slew swap
---------

The slew swap read the repaired database on wires extracted in a session of their own, and swapped the drivers of pins over 95% of the 0.32 ns limit at the slow corner for their SLVT twins, which keep footprint, pins and wires. It swapped the two delay cells ``wire14991`` and ``wire14993`` (HB1xp67, LVT to SLVT); after the swap no pin stood over 304 ps, and setup (+93.6 ps) and hold (+2.62 ps) were unchanged.

Result
------

The final database has 71,707 cells without fill and taps (323 more than run routed-shared-bay), 11,118 um2 of cell area, 593,477 um of wire and 746,386 vias. Hold buffers by the endpoint that they feed (``make hold-buffers``): 2,077 on scan links, 320 on D pins, 139 on macro inputs and 3,986 ahead of data logic, 6,522 in all on 15,193 flops (42.9%, against the aim of under a third). ``routed-repair.png`` is drawn from the GDS, and ``routed-repair-units.png`` shows the routed cells by unit with the halos and each macro's pin edge. Global routing is that of run routed-shared-bay, whose congestion map is ``routed-shared-bay-congestion.png``: the stage kept every unchanged net's guides.

Own checks on the final database (``scripts/signoff_all.sh``, run signoff-repair):

.. code-block:: text

   Place check: 9 items, 9 passed, 0 failed, 0 open
   core_clk  slow     PASS  15111 sinks, leaves up to 23 pins (64 allowed), insertion 320.3 ps mean (258.5 to 374.6), skew 116.1 ps
   core_clk  fast     PASS  15111 sinks, leaves up to 23 pins (64 allowed), insertion 186.3 ps mean (150.9 to 217.7), skew 66.8 ps
   ahb_hclk  slow     PASS  106 sinks, insertion 63.2 ps mean (62.7 to 63.9), skew 1.2 ps
   ahb_hclk  fast     PASS  106 sinks, insertion 36.3 ps mean (36.0 to 36.7), skew 0.7 ps
   margin    slow     PASS  0 of 17216 endpoints under 50 ps of setup slack
   slvt      slow     PASS  2787 of 71707 cells, 3.9 % (35 % allowed)
   scan sim: 16 chains passed, 0 failed, 2000 shift edges
   XRESET PASS

The clock step raised core_clk's skew from 105.3 to 116.1 ps at the slow corner (target check), since the moved leaf buffer and the larger macro drivers clock their sinks earlier; port skew stays within 47.7 ps.
