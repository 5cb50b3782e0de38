Routed run with shared SRAM bays and balanced clock gates
=========================================================

The netlist of the frozen RTL (commit 1ff6269) was taken from the floorplan to GDS with the flow settings of commit 3f6301c, as flow variant ``base``. Synthesis was kept, since none of its inputs changed. Placement, the clock tree and global routing ran with ``NUM_CORES`` = 8 through ``make cts`` and the flow's own stage targets, and detailed routing with 11 threads; the route stamp was set by hand once fill had run. Against run routed-clock-leaves the flow changed in these places:

- each lane's two SRAMs face each other across a shared bay, since they share their write data, address and row register (``flow/outline.tcl``);
- the M5 straps over the core stand 10.8 um apart instead of 5.4 um (``flow/pdn.tcl``);
- ``scan_en`` reaches its loads through a buffer tree of its own, built after global placement (``flow/scan_enable_tree.tcl``);
- repair keeps 20% off the slew and capacitance limits, and 10 ps of hold margin instead of 20 ps (``flow/place.mk``, ``flow/floorplan.mk``);
- before the tree, the clock gates move onto their registers; after it, leaves that hold port registers stay whole, leaves of two or three registers are split too, the clock gates and then the port registers are brought near their clock's mean arrival, and the scan chains are reordered by clock leaf (``flow/cts_pre.tcl``, ``flow/clock_leaves.tcl``, ``flow/scan_reorder.tcl``);
- detailed routing runs until it converges (``flow/route.mk``).

Figures of the flow are its own, with both corners loaded in one session and ``scan_en`` free. The sign-off figures are in run signoff-shared-bay.

Placement
---------

The outline is unchanged: core 331.020 x 88.020 um, die 333.180 x 92.340 um, 51.99% of the free area at the start. Placement gave 60,811 cells and 9,834.2 um2 (750 of them the scan enable tree), 3.9% SLVT, setup WNS +185.1 ps and hold WNS -18.1 ps before repair. The scan stitch made 16 chains of 949 and 950 flops with 4 lockup latches. The place check passed every item, and every macro now faces its logic (2 of 12 faced away before). ``routed-shared-bay-units.png`` shows the routed cells by unit, the halos in red and each macro's pin edge in yellow.

Clock tree
----------

A probe of the tree before repair (``DBA_CTS_PROBE``) read the gated registers' arrivals per clock gate at the slow corner with estimated wires. The registers behind one gate lay within 14.5 ps of each other on average, but the means of the 262 gates spread from 411.0 to 538.7 ps, and the gates' own clock pins from 276.5 to 430.8 ps: the builder balanced the gates as sinks, without their subtrees. Moving the gates onto their registers alone changed nothing in that spread. Three passes of gate balancing made 110 moves of a gate up the tree and put 282 BUFx2 cells ahead of the early gates.

.. list-table::
   :header-rows: 1

   * - Slow corner, estimated wires (ps)
     - Gates moved only
     - Gates balanced, chains reordered
   * - Gated registers, 5th to 95th percentile
     - 425.7 to 529.8
     - 481.5 to 520.6
   * - Free registers, 5th to 95th percentile
     - 468.6 to 525.9
     - 468.6 to 525.9
   * - Port registers of core_clk, farthest from the mean
     - 31.4
     - 31.4
   * - Hold misses before repair (D, SI, macro inputs)
     - 2,273, 4,151, 783
     - 1,389, 1,072, 584
   * - Hold buffers after the tree (10 ps margin)
     - 10,823, hold left at -42.2 ps
     - 5,219, hold met at +9.4 ps

The scan reorder cut the chain links that cross leaves from 11,780 to 4,083 and those that cross clock-gate subtrees from 10,355 to 1,831, and doubled the scan wire from 29.9 to 62.7 mm. Repair after the tree left setup at +53.3 ps.

Global routing
--------------

Global routing ended with no overflow, 720,428 um of wire and 24.9% of the resources used (M2 42.7%, M6 29.9%). Repair after it mended 128 slew and 3 capacitance misses (238 buffers) and 632 hold endpoints with 983 hold buffers in 180 s, against 1,104 s in run routed-clock-layers, and left setup at +59.8 ps and hold at +9.4 ps. ``routed-shared-bay-congestion.png`` is the flow's congestion map of this run, scaled down with ImageMagick's ``convert``.

Hold buffers by the endpoint that they feed (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - After global routing
   * - Scan links (SI)
     - 1,815
     - 2,018
   * - D pins
     - 116
     - 309
   * - Macro inputs
     - 136
     - 139
   * - Ahead of data logic
     - 3,152
     - 3,736
   * - All, and share of the 15,193 flops
     - 5,219 (34.4%)
     - 6,202 (40.8%)

Run routed-clock-leaves had about 19,300. The aim of under a third of the flop count is missed by 1,138 buffers.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min:s)
   * - 0
     - 27,189
     - 20:32
   * - 1
     - 2,740
     - 29:19
   * - 2
     - 1,563
     - 16:58
   * - 3
     - 24
     - 8:50
   * - 4
     - 7
     - 0:59
   * - 5
     - 7
     - 0:53
   * - 6
     - 0
     - 3:08

Detailed routing converged to zero violations in 1 h 24 min at a peak of 27.7 GB, with 592,919 um of wire and 742,773 vias. Fill placed 77,642 cells. The routed netlist has 71,384 cells without fill and taps.

Own checks on the final database
--------------------------------

.. code-block:: text

   Place check: 9 items, 9 passed, 0 failed, 0 open
   core_clk  slow     PASS  15111 sinks, leaves up to 23 pins (64 allowed), insertion 320.2 ps mean (269.3 to 374.6), skew 105.3 ps
   core_clk  fast     PASS  15111 sinks, leaves up to 23 pins (64 allowed), insertion 186.2 ps mean (156.9 to 217.7), skew 60.8 ps
   ahb_hclk  slow     PASS  106 sinks, insertion 63.2 ps mean (62.7 to 63.9), skew 1.2 ps
   ahb_hclk  fast     PASS  106 sinks, insertion 36.3 ps mean (36.0 to 36.7), skew 0.7 ps
   margin    slow     PASS  0 of 17216 endpoints under 50 ps of setup slack
   slvt      slow     PASS  2785 of 71384 cells, 3.9 % (35 % allowed)
   scan sim: 16 chains passed, 0 failed, 2000 shift edges

Post-route repair trial
-----------------------

``flow/route_repair.tcl`` (``make route-repair``) was written after this run to mend the last slew, clock slew and hold misses on extracted parasitics and route only the changed nets. On this layout it upsized 15 clock drivers whose sinks saw more than 85 ps of slew at the slow corner, added 3 buffers for slew and 194 hold buffers at a margin of 8 ps, found no setup miss, and took the wires off 424 nets. The router then assigned tracks to only those nets, but reported 1,458,346 violations at 70% of its first pass and 1,992,946 at 80%, and the run was stopped. The nets whose wires were kept had their guides cleared, and the router appears to count their wires as foreign shapes. The GDS of this run therefore has no post-route repair, and its three remaining misses stand in the pending list.
