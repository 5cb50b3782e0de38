Placement with two lanes
========================

The engine with two lanes (RTL of commit a43c223, flow variant ``lanes2``, ``NUM_CORES`` = 6) was synthesized for 1.25 ns and placed at 1.30 ns in ``func``. Setup at the slow corner is met with ideal clocks, scan flops, clock gates, OCV derates and uncertainty in.

.. code-block:: text

   Cells: 60793 standard cells, 8660.5 um2         (synthesis)
   Cells: 60372 standard cells, 9806.9 um2         (placed)
   Cells: 15193 flops (5537.8 um2), 4 latches, 266 clock gates
   Cells: SLVT 2651 (4.4 %)
   Outline: core 331.182 x 88.020 um (326 rows), die 333.342 x 92.340 um
   Outline: utilization of the free area 51.99 % (target 52 %)
   Outline: aspect 3.76 (planned about 4)
   gen_lane[0].u_lane.hint_ok$_SDFFE_PP0P_/D   1236.45 1033.84  202.61 (MET)
   16 chains, 15193 flops, 4 lockup latches, lengths 949 to 950 (spread 0.1 %)

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes (trial)
     - Two lanes
   * - Cells after synthesis
     - 101,486
     - 60,793
   * - Cells after placement
     - 101,390
     - 60,372
   * - Core (um)
     - 474.1 x 88.0
     - 331.2 x 88.0
   * - WNS, func, slow corner
     - -148.9 ps
     - +202.6 ps
   * - TNS
     - -2,635 ps
     - 0
   * - Hold WNS before the clock tree
     - -17.4 ps
     - -15.9 ps

The place check passes on utilization, aspect, halos, slivers, pins, chains, balance and layers, and fails on macro orientation. In ``placement-two-lanes.png`` the global placer (target density 0.83, from a lower bound plus 0.10) has packed nearly all logic into the centre and the two inner lane bays, and the outer bays are almost empty. The lane logic therefore sits on the centre side of its SRAM pair, and six macros (the outer SRAM and the inner register-file column of each lane) have their pins on the side away from the cells they connect to. This stays open in the pending list.

A second placement with a fixed target density of 0.62 in place of the lower bound plus 0.10 (same RTL and flow otherwise) changed neither the picture nor the check: WNS +209.0 ps, 60,202 cells, the same six macros facing away. The density is therefore not the cause. Each lane holds one pipeline that serves both of its SRAM banks, and the address, write-data and capture registers are shared by the two banks, so the placer puts them between the banks and next to the centre, and nothing draws logic into the outer bay of the lane. The hint intake follows the lane logic into the centre. The next step is to give each bank its own address, write-data and capture registers, so that the logic of each bank can sit in front of its macros, and to fence the hint intake at the east edge and the AHB-Lite logic at the west edge. Routing was not tried.
