Trial with the outline pinned at the freeze
===========================================

The release flow sizes the core from the synthesized area at 52% of the free area, so the RTL of commit e9dbdfe gives a die of 332.748 x 92.340 um, 0.432 um narrower than the 333.180 x 92.340 um of the RTL freeze. This trial pinned the core width at 331.020 um in the floorplan script, which keeps the outline of the freeze and gives 51.89% of the free area on the current netlist. The script fails when a pinned width is off the site grid or more than 1 point from the utilization target. The flow ran to the clock tree and its hold repair with 6 threads (flow variant ``base`` in a build folder of its own). It is compared with the clock-tree stage of run rebuild-release, which built commit 697a717 from an empty build with 8 threads and gave the same figures there as run routed-release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release flow (die 332.748 um wide)
     - Pinned outline (die 333.180 um wide)
   * - Utilization of the free area
     - 52.00%
     - 51.89%
   * - Placed HPWL after detailed placement
     - 387,538 um
     - 388,278 um
   * - Placement timing, setup / hold WNS (ps)
     - +202.6 / -18.2
     - +188.7 / -17.6
   * - Hold misses before repair: D, SI, macro inputs
     - 1,387, 1,116, 535
     - 1,299, 962, 728
   * - Endpoints under the 10 ps hold margin
     - 5,344
     - 5,422
   * - Hold buffers after the tree
     - 4,873
     - 5,115
   * - After repair, setup / hold WNS (ps)
     - +63.1 / +9.3
     - +60.4 / +7.9
   * - Core_clk port registers, largest distance from the mean
     - 32.3 ps
     - 30.4 ps

.. code-block:: text

   Outline: core width frozen at 331.020 um (the utilization target alone gives 330.588 um)
   Outline: core 331.020 x 88.020 um (326 rows), die 333.180 x 92.340 um
   Outline: utilization of the free area 51.89 % (target 52 %)
   Probe: hold misses before repair: D 1299, SI 962, SE 0, macro inputs 728
   [INFO RSZ-0046] Found 5422 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5115 hold buffers.

The extra 0.432 um moved the macro columns right by 0 um at the west edge to 0.432 um at the east edge and widened each logic bay by a few hundredths of a micron. The macro inputs' hold misses rose by 193, while those of the D and SI pins fell by 242, and the repair placed 242 more hold buffers. Pinning the outline alone does not bring the hold buffers toward the aim of a third of the flops, and it moves the count by about 5% either way on a small change of the floorplan.

The trial was not routed, and the pinned outline was not landed, because a new base would need every later stage, the ECO round and both sign-offs again. The outline stays an open item: the release revisions keep the die of 332.748 x 92.340 um (30,726 um2, within the 30,766 um2 of the freeze).
