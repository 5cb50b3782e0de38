Global routing over the SRAM columns
====================================

The clock-tree database of the placement without fences (flow variant ``nofence``, RTL of commit 1ff6269) went into global routing with the platform's layer adjustment of 0.25 on every layer. After 29 extra iterations the router was still reporting about 1,800 overflowing tiles, all of them horizontal and all over the two SRAM columns of each lane (x = 40 to 80 um and 240 to 300 um). The run was stopped there.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   violation type: Horizontal congestion
   comment: capacity:2 usage:4 overflow:2
   bbox = (250.8000, 69.5400) - (251.3700, 70.1100) on Layer -

The SRAM obstructions cover M1 to M4, so M6 is the only horizontal layer over them. Short runs of ``global_route -allow_congestion`` from the same database (three threads, a scratch folder) gave these totals.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Iterations
     - M6 usage
     - M6 overflow
     - Total overflow
   * - 0.25 on M2 to M7
     - 3
     - 31.1%
     - 1,183
     - 1,251
   * - 0.25 on M2 to M4, 0.10 on M5 to M7
     - 3
     - 27.2%
     - 126
     - 127
   * - 0.25 on M2 to M4, 0.10 on M5 to M7
     - 30, then the router's second round
     - 26.4%
     - 0
     - 0

M6 and M7 are used at 26% and 2% over the whole core, so the lower derating costs nothing where the layers carry no pins. ``flow/route_pre.tcl`` now sets it before global routing. The placement is the router's main load. Without the lane fences the builders spread into the outer bays, and their connections to the centre cross the SRAM columns. The placement itself was left as it is.
