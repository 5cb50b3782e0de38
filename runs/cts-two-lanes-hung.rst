Clock tree with macros hung ahead of their registers
=====================================================

The second clock-tree run of the two-lane engine (RTL of commit 1ff6269, flow variant ``base``, ``NUM_CORES`` = 8) finished, with hold repaired to within 24 ps at the fast corner.

In run cts-two-lanes, each macro clock pin was hung on the leaf net of its nearest register. The 25 fF pin on a leaf that was sized for ten flops arrived 230 ps after the registers. Four probe runs from the same placed database then built the tree and stopped before repair (``DBA_CTS_PROBE``, which sources ``flow/cts_probe.tcl``). The builder's default settings balanced the 262 clock gates against the free tree well, and ``-balance_levels`` changed nothing. ``-no_insertion_delay`` put the gated registers 100 ps after the free ones, so it was not used.

.. list-table::
   :header-rows: 1

   * - Probe
     - Free registers, mean (ps)
     - Gated registers, mean (ps)
     - Macros (ps)
     - Hold misses before repair (D, SI, macro inputs)
   * - default, macro on a buffer from the leaf's parent
     - 374
     - 379
     - 402 to 466
     - 942, 3,208, 848
   * - ``-no_insertion_delay``
     - 333
     - 436
     - 359 to 420
     - 1,412, 3,469, 99

The slow-corner arrivals show the macros still 30 to 90 ps late. ``flow/cts_post.tcl`` now walks up the tree from the register that shared the macro's net, takes the first clock net whose arrival lies at least 100 ps before that register's, and drives the macro pin from a BUFx4 of its own on that net. The platform bars every ``*xp*`` cell, so hold repair had only BUFx2 and needed about two buffers for each miss. The four HB delay cells are now freed for the repair after the tree, and the buffer limit is raised to 30%.

.. code-block:: text

   Probe: ungated register clocks      n   2361  min   159.1  p5   383.7  mean   394.0  p95   427.5  max   440.2
   Probe: gated register clocks        n  12836  min   337.2  p5   344.7  mean   379.3  p95   415.6  max   436.3
   Probe: macro clocks                 n     20  min   338.1  p5   340.1  mean   378.9  p95   439.0  max   439.0
   Probe: hold misses before repair: D 786, SI 3229, SE 4, macro inputs 333
   [INFO RSZ-0046] Found 17906 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14565 hold buffers.
   worst slack max -0.09
   worst slack min -23.32

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-two-lanes
     - this run
   * - Hold misses with the 20 ps margin
     - 18,507
     - 17,906
   * - Hold buffers
     - 13,469, then RSZ-0060
     - 14,565 (all HB4xp67)
   * - Hold WNS after repair (fast)
     - -129.5 ps
     - -23.3 ps
   * - Setup WNS after repair (slow)
     - not reported
     - -0.09 ps
   * - Instances after the tree
     - not reported
     - 77,847 cells (81,925 with taps)

Most misses are scan-shift paths, which the flow times with ``scan_en`` free. A chain link from QN to SI has no logic, so any skew above the clock-to-output delay breaks hold, and each link across clock gates needs a delay cell. The remaining worst miss is ``u_report.gen_lane[0].credit[2]`` on SI. The target check (``scripts/target_check.tcl``, placement parasitics) read core_clk insertion at 383 ps (slow) and 226 ps (fast), with 102 ps and 73 ps of skew over all sinks, and 55 endpoints under 50 ps of setup slack. Legalizing the hold cells raised the placed wire length by 38%. That is the cost of fixing shift hold with one cell a link, and it was not tried another way.
