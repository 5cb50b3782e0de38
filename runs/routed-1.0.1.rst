Base revision of release 1.0.1 from an empty build
==================================================

The base revision of release 1.0.1 was built from an empty ``build/`` by ``make final`` with the RTL of commit f73d3d7 (tag aging after a bypassed report, framer discard on a lowered ``READY_WAIT``). The flow up to the post-route repair is release 1.0's, with the outline of release 1.0 pinned (commit eecf1ff) and the strict constraint read judging each pattern alone (commit 8d0c06e). The stages up to global routing used 8 threads, and each detailed routing 14. The sign-off figures are in run signoff-1.0.1.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 61,253 cells of 9,814.5 um2 with scan flops (60,576 and 9,742.0 um2 with the RTL of release 1.0)
   * - Floorplan
     - core pinned at 330.588 x 88.020 um; 52.39% of the free area (332.208 um of core width at the 52% target)
   * - Placement
     - 16 chains of 949 and 950 flops, 15,191 flops, 3 lockup latches (chains 7, 8 and 9)
   * - Clock tree and repair
     - 4,826 hold buffers; setup +54.4 ps, hold +7.6 ps on placement estimates
   * - Global routing and repair
     - no overflow, 698,939 um; 80 slew and 1 capacitance misses (147 buffers), 988 hold endpoints (1,534 hold buffers); setup +63.9 ps, hold -1.1 ps on global-route estimates
   * - Detailed routing
     - 0 violations after 7 passes (26,295 after the first), 102 min at 14 threads, peak 27.5 GB, 574,121 um of wire
   * - Post-route repair, on extracted wires
     - before: setup +86.8 ps at SS, hold -12.6 ps at FF; 12 macro clock drivers upsized from BUFx4 to BUFx8, 4 of them moved 11.8 to 19.0 um; 1 slew miss (1 buffer); 417 hold endpoints (372 hold buffers); no setup miss
   * - Routing of the repair
     - wires taken off 71,753 signal nets and routed again from their guides: 0 violations after 7 passes (26,314 after the first), 108.3 min, peak 30.3 GB; setup +84.3 ps at SS, hold -8.0 ps at FF
   * - Hold round (``make route-hold``)
     - before: setup +84.3 ps at SS, hold -8.0 ps at FF and -2.7 ps at SS; 133 hold endpoints, 102 hold buffers; 3,259 clock nets and their drivers kept; 201 changed nets and 29 held nets released on M1 or by the router routed in 5.0 min (second attempt; the first left 1 violation against held net ``net14010``), 72,380 nets held; 126 nets differ from the repaired database, all in the routed list; routed: setup +84.3 ps at SS, hold +9.9 ps at FF
   * - Slew swap
     - no pin over 304 ps at SS, no driver swapped

Hold after the post-route repair
--------------------------------

The post-route repair met its 10 ps hold margin at FF on the extracted wires, and its routing of every signal net then took hold at FF to -8.0 ps, with 133 endpoints under the margin. In release 1.0 the same routing left +2.7 ps. The changed RTL moved the placement, and the re-route's loss moved with it. A second post-route repair at a wider margin would have cost another routing of every net (108 minutes), so the base now takes a scripted hold round on this database, with the ECO round's scripts at 1.30 ns: hold repair alone at a 10 ps margin with 30 ps of setup margin, the clock tree kept, and only the changed nets routed beside every held wire.

.. code-block:: text

   Route repair: detailed routing took 108.3 min and left 0 violations
   Route repair: routed result
   worst slack max 84.32
   worst slack min -8.03

.. code-block:: text

   ECO repair: 3259 clock nets and the 3257 cells that drive them kept as they are
   [INFO RSZ-0046] Found 133 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 102 hold buffers.
   ECO route of changed nets: attempt 2 routed 230 nets in 5.0 min of detailed routing, 0 violations, 0 opens, 6.9 min in this session
   wire diff: 72551 nets compared, 126 differ, 0 only in the base, 102 only in the result; 0 outside the 230 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 84.3 ps TNS 0.0 ps, hold WNS 21.3 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 220.0 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps

The first attempt of the hold round's repair marked the clocked registers do-not-touch as well, and stopped in hold repair (RSZ-3009, ``insert_buffer failed on drvr_pin 'gen_lane\[1\].u_lane.hint_q\[25\]$_DFF_P_/QN'``). The repair now marks only the clock nets and the buffers and inverters that drive them (commits b5637b4 and ba0d669), since marked clock gates stopped the ECO round's slew repair in the same way (RSZ-3006, on a gate's enable pin).

Pictures
--------

``routed-1.0.1.png`` is drawn from the GDS by ``scripts/gds_image.py`` with the metals M2 to M9. ``routed-1.0.1-units.png`` shows the routed cells by unit, with the macros, their halos and each macro's pin edge in yellow (``scripts/layout_image.tcl`` and ``scripts/layout_image.py``). ``routed-1.0.1-congestion.png`` is the flow's global-routing congestion map of this run, scaled down with ImageMagick's ``convert``. As in release 1.0, the map is busiest in the middle of the strip, between the two inner SRAM columns, and global routing ended without overflow.
