ECO round that keeps the clock wires, small case
================================================

Release 1.0's ECO round took the wires off every signal net and routed them all again from their guides. The clock nets are routed as signal nets on M4 to M7, so the round routed the clock tree again although it changed no clock cell. In its sign-off run (signoff-eco-release) the mean ``core_clk`` insertion at SS moved from 471.5 to 473.1 ps, the skew over all sinks from 205.8 to 203.8 ps and the port skew from 43.6 to 44.0 ps. The frozen check of the ECO configuration compares the clock tree's cells, places and sinks, not its wires, so nothing caught it.

The round now routes only its changed nets (``ECO_ROUTE=route_changed``, run eco-changed-nets-small), and three changes keep the clock tree whole:

- ``eco/repair.tcl`` traces the clock nets from ``core_clk`` and ``ahb_hclk`` through buffers, inverters and the clock gates (``eco_clock_nets`` in ``eco/common.tcl``) and marks those nets and the buffers and inverters that drive them do-not-touch. Registers and clock gates stay free: marked too, they stopped the engine's hold repair at a register's output (RSZ-3009) and its slew repair at a gate's enable (RSZ-3006), although on gcd the repair went through. No repair can resize them, since the flow bars every SDF and ICG cell.
- ``eco/route_changed.tcl`` stops with an error when a clock net is among the changed nets, and never releases a held clock net to the router.
- ``eco/wire_diff.py --clock`` compares the shapes and wire encodings of every clock net, traced in the base, with the ECO database. Any difference, a missing net or an unrouted base net fails it. ``make signoff`` runs it on the ECO revision against the base's ``6_final.odb`` (own check ``clock-wires``).

Run eco-clock-wires-small
-------------------------

``tests/wire_cases/gcd_eco.sh`` ran on ORFS's ``gcd`` with 4 threads, with ``ECO_CLOCK_PORTS=clk``. The ECO adds four hold cells and sizes up two inverters. The log lines are from ``gcd_eco.sh``::

   ECO route of changed nets: 6 clock nets, all held
   ECO route of changed nets: 6 cells new, moved or resized, 12 nets to route, 423 nets to hold, 0 nets removed or left without a wire
   ECO route of changed nets: attempt 1 routed 13 nets in 0.1 min of detailed routing, 0 violations, 0 opens, 0.1 min in this session
   case clock_kept: expecting exit 0 and ': PASS'
     clock wires: 6 clock nets, 0 faults: PASS
   case clock_altered: expecting exit 1 and '  differs: clk'
     clock wires: 6 clock nets, 1 faults: FAIL
   case route_clock_resized: expecting 'clock nets changed pins or cells, and the round keeps the clock tree'
     Error: route_changed.tcl, 167 ECO route: 2 clock nets changed pins or cells, and the round keeps the clock tree: clk clknet_0_clk

The same check against the result of ``eco/route.tcl``, which routes every signal net as release 1.0's round did, failed on every clock net::

   clock wires: 6 clock nets traced from clk in .../base/5_route.odb, shapes and encodings compared with .../eco_every/6_final.odb
     differs: clk
     differs: clknet_0_clk
     differs: clknet_2_0__leaf_clk
     ...
   clock wires: 6 clock nets, 6 faults: FAIL

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Seen
   * - changed-net route, clock wires against the base
     - pass
     - 6 of 6 clock nets unchanged, PASS
   * - route of every signal net, clock wires against the base
     - fail
     - 6 of 6 differ, FAIL
   * - a stub of two pitches on the clock port's net
     - fail
     - ``differs: clk``, FAIL
   * - a clock port that the design lacks
     - error
     - exit 2, ``clock port core_clk_typo not found``
   * - a clock buffer sized up before the route (``tests/wire_cases/route_clock_resized.pre``)
     - stop
     - stopped on ``clk`` and ``clknet_0_clk``

The other cases of ``eco/wire_diff_cases.sh`` and of the changed-net route passed as before (10 of 10 comparison cases, both route cases). The KLayout deck counted 41 markers on the base and on the changed-net result, and 44 on the every-net result. Their places were not compared in this run. The full round on the engine is in run eco-1.0.1.
