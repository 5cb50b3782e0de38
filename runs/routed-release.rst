Base revision from an empty build
=================================

The base revision was built from an empty ``build/`` by ``make final`` with the RTL of commit e9dbdfe (the read response held through a core reset) and the flow of commit 5808f5e, which is the release flow. Every stage ran: synthesis, floorplan, placement with scan, the clock tree, routing, the post-route repair, the slew swap and the final report and GDS. The stages up to global routing used 8 threads, and each detailed routing 14. The sign-off figures are in run signoff-release.

Two flow changes came with this run. The post-route repair now bars the flow's cells, the HB delay cells among them, for slew and capacitance repair and frees the HB cells only for hold repair. In run routed-repair its slew repair had buffered two long wires with HB1xp67 cells. Each detailed routing takes 14 threads in place of 8 or 11, one at a time under the routing lock.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 60,576 cells, 8,634.4 um2, 15,193 flops and 262 clock gates
   * - Placement
     - 60,599 cells, 9,813.5 um2, 16 chains of 949 and 950 flops with 4 lockup latches
   * - Clock tree and repair
     - 5,344 hold endpoints, 4,873 hold buffers; setup +63.1 ps, hold +9.3 ps on placement estimates
   * - Global routing and repair
     - no overflow, 694,874 um; 86 slew and 2 capacitance misses (165 buffers), 106 setup endpoints, 472 hold endpoints (582 hold buffers); setup +90.9 ps on global-route estimates
   * - Detailed routing
     - 0 violations after 8 passes (25,091 after the first), 1 h 18 min at 14 threads, peak 27.5 GB, 568,601 um of wire
   * - Post-route repair, on extracted wires
     - before: setup +134.8 ps at SS, hold -7.3 ps at FF; 12 macro clock drivers upsized from BUFx4 to BUFx8, 3 of them moved 11.3 to 15.6 um; 4 slew misses (2 buffers); 641 hold endpoints (542 hold buffers); no setup miss
   * - Routing of the repair
     - wires taken off 70,095 signal nets and routed again from their guides: 0 violations after 6 passes (25,368 after the first), 79.2 min, peak 30.6 GB
   * - Slew swap
     - no pin over 304 ps at SS, no driver swapped

The detailed-routing times are for the machine to itself, apart from a bench run with two threads.

Setup after the post-route repair
---------------------------------

The repair's own timing on the new wires read setup WNS +42.1 ps at SS and hold WNS +2.7 ps at FF, against +93.6 ps and +2.6 ps in run routed-repair. The setup loss comes from the hold step. The worst path, from ``gen_lane[1].u_lane.sla_row[32]`` to ``gen_lane[1].u_lane.merge_carry[28]``, runs through three HB4xp67 delay cells. Two of them (``hold14094`` and ``hold14143``, 89.6 and 72.5 ps at SS) are new in the repaired database, so the repair's 10 ps hold margin at FF on extracted wires took that much setup slack from the path. The hold repair keeps setup slack above zero only. The ECO round at 1.25 ns starts from this database and repairs setup with a margin of its own.

.. code-block:: text

   Route repair: routed result
   worst slack max 42.11
   worst slack min 2.68
   Route repair: routed result, 0 clock nets with register pins over 85 ps (macros 50 ps) at the slow corner
   Slew swap: pass 1, 0 pins over 304 ps, 0 drivers swapped

Pictures
--------

``routed-release.png`` is drawn from the GDS by ``scripts/gds_image.py`` with the metals M2 to M9. ``routed-release-units.png`` shows the routed cells by unit, with the macros, their halos and each macro's pin edge in yellow (``scripts/layout_image.tcl`` and ``scripts/layout_image.py``). ``routed-release-congestion.png`` is the flow's global-routing congestion map of this run, scaled down with ImageMagick's ``convert``. The map is busiest in the middle of the strip, between the two inner SRAM columns, where the builders and the crossbar meet the lanes. Global routing ended there without overflow.
