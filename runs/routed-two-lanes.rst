First routed run
================

The netlist of the RTL of commit 1ff6269 (the frozen RTL) was taken from synthesis to GDS by ``make final`` with the flow settings of commit 7166240, with ``NUM_CORES`` = 10 up to global routing and 14 for detailed routing, fill and the GDS. Every stage ran from an empty build folder. Timing figures of the flow are its own, at both corners loaded in one session, with the SDC of ``func`` and ``scan_en`` free; the sign-off figures are in run signoff-routed-two-lanes.

Placement and clock tree
------------------------

Placement repeated run placement-no-fences exactly: 60,439 cells and 9,792.6 um2 placed, 4.0% SLVT, setup WNS +172.4 ps and hold WNS -17.8 ps before repair, at a global-placement density of 0.605.

The tree builder took the 20 macro clock pins off before the tree and hung each on its own buffer afterwards (``flow/cts_post.tcl``). The probe before repair read these clock arrivals at the slow corner with estimated wires:

.. code-block:: text

   Probe: ungated register clocks      n   2361  min    78.4  p5   491.1  mean   486.6  p95   522.3  max   544.8
   Probe: gated register clocks        n  12836  min   403.0  p5   427.8  mean   475.6  p95   508.8  max   555.0
   Probe: macro clocks                 n     20  min   447.3  p5   448.3  mean   482.8  p95   534.4  max   534.4
   Probe: hold misses before repair: D 1586, SI 3386, SE 26, macro inputs 684

Repair after the tree found 18,879 endpoints with hold misses and inserted 16,031 hold buffers (at most 30% of the instances were allowed). It left setup at +56.6 ps and hold at -37.5 ps (RSZ-0064: not every hold check within the 20 ps margin).

Global routing
--------------

Global routing with the M5 to M7 adjustment of 0.10 (``flow/route_pre.tcl``) ended with no overflow, 739,378 um of wire and 24.9% of the resources used. Repair after it mended 77 slew misses (131 buffers), 9 setup endpoints and 2,097 hold endpoints with 3,523 more hold buffers in 1,175 s. The worst hold endpoint, ``gen_builder[0].u_builder.gen_row[20].fields[8]`` SI at -106.3 ps, held the top of the list for about 2,000 of the repair's 2,690 steps before it was mended.

.. code-block:: text

   worst slack max 51.93
   worst slack min 4.44

Detailed routing
----------------

The first detailed route ran with the router's default of 64 passes and ``NUM_CORES`` = 10. After the fifth pass it had 60 violations, all in one spot of M6 and M7 at x = 250 to 286 um and y = 24 to 27 um, over the lane 1 SRAMs, where signal wires crowd the M6 landing pads of the supply vias. Each later pass took about seven minutes and removed a few: 56, 48, 39, 37. It was stopped in its ninth pass, and ``flow/route.mk`` now ends detailed routing at pass number 5, the sixth (``DETAILED_ROUTE_END_ITERATION`` = 5). Global routing does not read that setting, so its database was kept, and only detailed routing, filler cells, the final report and the GDS ran again. With 14 threads every pass gave the same violation count as with 10.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min:s)
   * - 0
     - 27,387
     - 19:23
   * - 1
     - 3,332
     - 26:48
   * - 2
     - 2,373
     - 18:52
   * - 3
     - 134
     - 12:12
   * - 4
     - 60
     - 2:09
   * - 5
     - 56
     - 10:15

Detailed routing took 1 h 30 min in all, with 598,256 um of wire and 814,665 vias. The 56 violations that remain are 29 spacing, 9 shorts and 6 end-of-line keep-outs on M6, and 12 more on M4, M5, V5 and M7, in the same spot as before. They stand in the sign-off's DRC figure below and are left to the ECO stage.

The flow's metal density fill stopped at once: the ASAP7 platform gives no fill rules (``FILL_CONFIG``). ``USE_FILL`` is now 0 in ``flow/final.mk``, so the GDS has filler cells and no metal fill. The route stamp was renamed to the new hash by hand, since neither detailed routing nor the stages before it read ``USE_FILL``.

Result
------

The GDS (``6_final.gds``) was written with the register files as empty cells. The final database has 84,473 placed cells, 57,068 of them logic, and 69.7% utilization of the core by cells (sign-off's figures). The hold buffers grew the cell count from 60,439 placed to about 80,000. The sign-off run on this database is run signoff-routed-two-lanes, with its verdict, figures and misses.

The layout picture (``routed-two-lanes.png``) is drawn from the GDS by ``scripts/gds_image.py`` with the metals M2 to M9. M6 (cyan) is dense over the SRAM columns, where M1 to M4 are blocked.
