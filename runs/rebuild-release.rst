Second build of the base revision from an empty build
=====================================================

Run rebuild-release built the base revision again from an empty ``build/`` in a clean clone of commit 697a717, the release commit, with ``make route-repair``. It checks that the committed files rebuild the released base, since the release runs had read databases that an earlier build had made. The stages up to global routing used 8 threads and detailed routing and the repair 14, as in run routed-release. A trial flow ran beside the placement and clock-tree stages with 6 threads, so those stages' times are longer than in run routed-release. The ECO round was not rebuilt in this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - routed-release
     - rebuild-release
   * - Clock tree and repair
     - 5,344 hold endpoints, 4,873 hold buffers; setup +63.1 ps, hold +9.3 ps
     - 5,344 hold endpoints, 4,873 hold buffers; setup +63.1 ps, hold +9.3 ps
   * - Global routing and repair
     - 86 slew and 2 capacitance misses, 472 hold endpoints (582 hold buffers); setup +90.9 ps
     - 86 slew and 2 capacitance misses, 472 hold endpoints (582 hold buffers); setup +90.9 ps
   * - Detailed routing
     - 0 violations after 8 passes (25,091 after the first), 568,601 um, 1 h 18 min
     - 0 violations after 8 passes (25,091 after the first), 568,601 um, 1 h 46 min
   * - Post-route repair, on extracted wires
     - before: setup +134.8 ps at SS, hold -7.3 ps at FF; 12 macro clock drivers upsized, 3 moved; 4 slew misses; 641 hold endpoints (542 hold buffers)
     - before: setup +134.8 ps at SS, hold -7.3 ps at FF; 12 macro clock drivers upsized, 3 moved; 4 slew misses; 641 hold endpoints (542 hold buffers)
   * - Routing of the repair
     - wires taken off 70,095 signal nets: 25,368 violations after the first pass, 0 after 6 passes, 79.2 min
     - wires taken off 70,095 signal nets: 25,368 violations after the first pass, 0 after 6 passes, 136.6 min

Every figure that the rebuild reached matches run routed-release: the same hold repair after the tree and after global routing, the same violation counts in each pass of the first detailed routing and the same wire length, and the same repair on extracted wires. Detailed routing took longer, at 1 h 46 min, with the machine shared for the first half hour. The repair's own timing on the new wires read setup WNS +42.1 ps at SS and hold WNS +2.7 ps at FF, as in run routed-release. Both detailed routings took far longer than in run routed-release (1 h 46 min against 1 h 18 min, and 136.6 min against 79.2 min), the first with the machine shared for its first half hour and the second with the machine to itself. The cause of the slower second routing was not found.

The run was stopped after the post-route repair, so that the records could land within the session. The slew swap, ``make final`` and ``make signoff-base`` were not run, and the ECO round was not rebuilt. The release's sign-off figures therefore still rest on runs signoff-release and signoff-eco-release, made on the databases of the first build from an empty ``build/``.

.. code-block:: text

   [INFO RSZ-0032] Inserted 4873 hold buffers.
   [INFO RSZ-0032] Inserted 582 hold buffers.
   [INFO DRT-0199]   Number of violations = 25091.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 568601 um.
   Route repair: 12 clock drivers upsized, 3 moved
   [INFO RSZ-0046] Found 641 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 542 hold buffers.
   Route repair: 544 cells added, 1082 nets changed, wires taken off 70095 nets
   Route repair: detailed routing took 136.6 min and left 0 violations
   worst slack max 42.11
   worst slack min 2.68
