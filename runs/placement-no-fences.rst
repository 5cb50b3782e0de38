Placement without lane fences
=============================

The first routing attempt from the clock-tree database of run cts-two-lanes-hung was stopped in global routing. The router ran its extra iterations to remove overflow, and its congestion report after ten of them still listed about 8,000 overflowing tiles, 3,900 of them at x = 80 to 120 um and 3,900 at x = 200 to 240 um, beside the inner register-file columns.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   violation type: Horizontal congestion
   comment: capacity:6 usage:16 overflow:10
   bbox = (226.2900, 29.6400) - (226.8600, 30.2100) on Layer -

The cause was the placement. The lane fences held only the lane registers, because flat synthesis leaves the combinational cells without a module name. The global placer keeps every other cell out of an inclusive region, so the 54,000 free cells had 11,516 um2 of the core, and it set the target density to 0.83 (lower bound 0.80). The builders and the lane logic were packed into the centre at that density, while the outer bays stayed nearly empty.

.. code-block:: text

   [INFO GPL-0019] Utilization:                    79.156 %
   Placement density is 0.8300000107288361, computed from PLACE_DENSITY_LB_ADDON  0.10 and lower bound 0.800000011920929

The fences were taken out of ``flow/macro_place.tcl``. The same netlist (RTL of commit 1ff6269) was placed again as flow variant ``nofence``, with ``NUM_CORES`` = 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement-two-lanes (fences)
     - this run
   * - Global placement target density
     - 0.83
     - 0.605
   * - Macros whose pins face away from their logic
     - 6 of 12
     - 2 of 12
   * - Setup WNS, slow corner, ideal clocks
     - +202.6 ps
     - +172.4 ps
   * - Hold WNS before repair
     - -15.9 ps
     - -17.8 ps
   * - Placed cells, SLVT share
     - 60,372, 4.4%
     - 60,439, 4.0%

Logic now fills every bay (``placement-no-fences.png``). The builders spread into the outer bays, and part of each lane's logic stays in the centre. The two macros that still face away are the inner SRAM of each lane (``gen_lane[0].u_lane.gen_high.u_sla_high`` and ``gen_lane[1].u_lane.u_sla``), whose logic lies on the far side of the lane's other SRAM. The outline (core 331.020 x 88.020 um, die 333.180 x 92.340 um) is unchanged. The netlist of commit 1ff6269 has 60,740 cells, 53 fewer than that of the earlier record.
