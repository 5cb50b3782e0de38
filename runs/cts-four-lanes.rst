Clock tree trial with four lanes
================================

The four-lane trial (RTL of commit 0d31018, flow variant ``base``, ``NUM_CORES`` = 8) was carried through the clock tree once, with the stock tree builder driven by the project's hooks, to see what the tree does to the clock gates and to hold.

.. code-block:: text

   setup WNS +49.8 ps, TNS 0                      (slow corner, 1.30 ns)
   hold WNS -140.3 ps                             (fast corner, after repair)
   RSZ-0064, repair stopped after 329 hold buffers, 31,212 endpoints missed hold before repair
   core_clk skew 327 ps: 595 ps latency at u_core_rst_core.rst, 297 ps behind a clock gate
   148,305 instances after the tree, taps included

Setup reached the 50 ps margin, but hold did not close and the skew is far above the 62 ps allowed at port registers. The tree builder balances the 418 gated branches coarsely against the free tree. The clock-tree hook also found 64 port registers behind a clock gate: the framer-wait counters of the builders, which take ``alloc<p>_ready`` straight from the port. Those counters now run on the ungated clock (commit 1ff6269).

This run is not repeated with two lanes yet. With 266 clock gates instead of 418 the skew should fall, but the gated branches remain the main cause, and the next clock-tree run has to show it.
