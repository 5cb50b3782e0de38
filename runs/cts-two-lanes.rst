Clock tree with two lanes
=========================

The first clock-tree run of the two-lane engine (RTL of commit 1ff6269, flow variant ``base``, ``NUM_CORES`` = 8) stopped in hold repair.

.. code-block:: text

   Clock check: 743 port registers, none behind a clock gate
   Clock preparation: 20 macro clock pins taken off the tree
    550.18 source latency gen_lane[1].u_lane.gen_high.u_sla_high.u_mem/clk ^
   -318.05 target latency gen_lane[1].u_lane.sla_row[29]$_SDFFE_PP0P_/CLK ^
    264.45 setup skew
   [INFO RSZ-0046] Found 18507 endpoints with hold violations.
   final |  7 | 13469 | 0 | +5.4% | -129.482 | -22966.295 | gen_lane[1].u_lane.gen_high.u_sla_high.u_mem/ce_in
   [ERROR RSZ-0060] Max buffer count reached.

The port-register check passes since the framer-wait counters left the clock gates. The macros, hung back on the register tree after it was built, are clocked about 230 ps later than the registers that drive their inputs, so every macro input misses hold by up to 129 ps at the fast corner and hold repair runs out of buffers. The macro clock pins must join the tree at a point whose latency matches the registers that feed them, or the tree must balance them with the registers. This is the next clock-tree change. No database after the tree was kept.
