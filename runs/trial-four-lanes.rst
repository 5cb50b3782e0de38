Trial with four lanes
=====================

The first full synthesis and placement of the engine used four lanes (RTL of commit 0d31018, flow variant ``base``, ``NUM_CORES`` = 8). It decided the lane count and found the longest path of the lane.

Size
----

Synthesis gave far more cells than the plan's 50,000:

.. code-block:: text

   Cells: 101486 standard cells, 14456.5 um2
   Cells: 25413 flops (7410.4 um2), 0 latches, 418 clock gates
   Outline: core 474.066 x 88.020 um (326 rows), die 476.226 x 92.340 um
   Outline: aspect 5.39 (planned about 4)

Cells assigned to the centre held 9,873 of the 16,309 um2 of cell area, and most of that is the four builders. Each builder's output FIFO must keep room for every grant in flight when a pause takes hold, four a step with four lanes, so the four FIFOs alone held about 15,000 flops. A generic synthesis with two lanes gave 49,800 cells against 89,747 with four, so the engine was switched to two lanes (see the implementation plan, Lane count).

Timing
------

Placement missed setup at the slow corner on the non-assured budget loop of the lane:

.. code-block:: text

   Endpoint: gen_lane[2].u_lane.gen_budget[3].remaining[15]$_DFF_P_
   Startpoint: gen_lane[2].u_lane.limit_carry[4]$_DFF_P_
   ... place12501/Y (BUFx2_ASAP7_75t_L), wire15326/Y (BUFx12f_ASAP7_75t_L), ... 16 x MAJx2 ...
   1379.46   data arrival time
   1230.57   data required time

The port field fanned out through a buffer tree to a 4:1 mux of the four 16-bit budgets, ahead of a ripple subtract. Each port's budget register now subtracts the grant itself, and the port only selects which clock gate opens (commit a43c223).

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes
   * - Cells after placement
     - 101,390
   * - WNS, func, slow corner, ideal clocks
     - -148.9 ps
   * - TNS
     - -2,635 ps
   * - Hold WNS before the clock tree
     - -17.4 ps

The picture ``placement-four-lanes.png`` shows the builders (orange) filling the centre. Routing was not tried.
