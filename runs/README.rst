Runs
====

Each row is one flow run that decided something. Timing is at the slow corner in ``func`` at 1.30 ns, with ideal clocks before the clock tree. Area is the standard-cell area without taps and fill. Overflow and DRC need global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - trial-four-lanes
     - 0d31018
     - 4
     - detailed placement
     - -148.9
     - -2,635
     - -17.4
     - not routed
     - not routed
     - 16,461
   * - cts-four-lanes
     - 0d31018
     - 4
     - clock tree
     - +49.8
     - 0
     - -140.3 (fast)
     - not routed
     - not routed
     - about 18,200 (hold buffers +10.6%)
   * - cts-two-lanes
     - 1ff6269
     - 2
     - clock tree, stopped in hold repair
     - not reported
     - not reported
     - -129.5 (fast, RSZ-0060)
     - not routed
     - not routed
     - not reported
   * - placement-two-lanes
     - a43c223
     - 2
     - detailed placement
     - +202.6
     - 0
     - -15.9
     - not routed
     - not routed
     - 9,807

The hold figures are before hold repair, which the flow makes after the clock tree.

Records: ``trial-four-lanes.rst`` (lane count and the budget loop), ``cts-four-lanes.rst`` (hold, skew and the framer-wait counter), ``cts-two-lanes.rst`` (macro clock latency and hold) and ``placement-two-lanes.rst`` (timing closed at placement, macro orientation open). Pictures: ``placement-four-lanes.png`` and ``placement-two-lanes.png``, made by ``scripts/layout_image.tcl`` and ``scripts/layout_image.py`` from the placed databases.
