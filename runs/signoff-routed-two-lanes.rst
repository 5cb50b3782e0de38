Sign-off of the first routed run
================================

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine.toml --record`` (signoff 1.6d) in full on the GDS and database of run routed-two-lanes, in ``func`` and ``shift`` at SS, TT and FF, and then the project's own checks on the same database. It wrote ``runs/signoff.csv``. The verdict is SIGNOFF FAIL: every miss below now stands in ``signoff/pending``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  macros       11 of 11 items passed, 71 s
   PASS  bench        15 of 15 items passed, 74 s
   PASS  crossings    6 of 6 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 149 s
   FAIL  electrical   7 of 13 items passed, 150 s
   PASS  corners      11 of 11 items passed, 154 s
   FAIL  slack        32 of 36 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 173 s
   FAIL  lvs          6 of 7 items passed, 247 s
   PASS  power        4 of 4 items passed, 455 s
   PASS  gatesim      22 of 22 items passed, 521 s
   PASS  exceptions   3 of 3 items passed, 571 s
   PASS  constrained  19 of 19 items passed, 572 s
   FAIL  clocks       11 of 16 items passed, 572 s
   PASS  sdc          21 of 21 items passed, 575 s
   FAIL  drc          3 of 4 items passed, 621 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 686 s
   PASS  rtl          7 of 7 items passed, 825 s
   FAIL  routing      4 of 17 items passed, 905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dba_engine (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, ``func`` (TNS is 0 at every corner)
     - +33.6 ps
     - +198.5 ps
     - +221.3 ps
   * - Hold WNS, ``func``
     - +10.3 ps
     - +7.0 ps
     - -1.1 ps (TNS -1.1 ps, 1 endpoint)
   * - Setup WNS, ``shift`` (TNS 0)
     - +4,775.7 ps
     - +4,826.4 ps
     - +4,855.1 ps
   * - Hold WNS, ``shift``
     - -474.5 ps (TNS -17.92 ns, 52 endpoints)
     - -374.9 ps (TNS -14.65 ns, 52)
     - -318.6 ps (TNS -12.94 ns, 54)
   * - Port skew of ``core_clk`` port registers, against 65 ps (5% of 1.30 ns)
     - 93.4 ps, 69 of 683 over
     - 84.4 ps, 43 over
     - 78.5 ps, 1 over
   * - Mean ``core_clk`` arrival at port registers
     - 430.0 ps
     - 319.5 ps
     - 258.3 ps

Other figures: static IR drop 1.43% (9.98 mV), within 3%; power 99.16 mW in ``func`` at TT, of which macros 90.99, clock 4.16 and leakage 1.69; router violations 40 and 9 shorts; DRC 194 markers of rule M6.W.2 in 68 of the die's 340 windows, with 28,178 more markers in 17 rules that stock blocks break too, which the command does not judge; ASAP7 has no antenna rules; LVS 6 shorts, with the macros as black boxes; clock-pin slew up to 427.8 ps at TT against 60 ps; 84,473 placed cells, 57,068 logic cells, utilization 69.7%; wire 598,257 um, 814,665 vias; coverage 99.65% of lines and 98.81% of branches; mutants 93.3% (control 90.0%).

The worst setup path at SS is the input-port path from ``alloc2_ready``, +33.6 ps; the next two of the 15 that the report lists have +59.2 and +63.2 ps. So at least one endpoint lies under the 50 ps margin at 1.30 ns (DR8), 0.001% of the 84,473 instances. The target check, with the flow's own extraction, counts 0 of 17,216 register endpoints under 50 ps; a short own count with the sign-off's SS parasitics also gave 0, so the two tools disagree on the port path, and the cause has not been read.

Own checks
----------

- Target check: PASS. ``core_clk`` insertion 309.7 ps mean at slow (222.6 to 372.7, skew 150.2 ps) and 181.4 ps at fast (skew 88.1 ps); ``ahb_hclk`` 63.4 and 36.5 ps; SLVT 2,782 of 84,473 cells, 3.3%.
- Scan shift simulation: PASS, 16 chains of 949 and 950 flops with 4 lockup latches, traced through the hold buffers of the routed netlist.
- Four-state reset simulation: PASS, no control output unknown after both resets.
- Place check: FAIL on the routed database. Its chain trace stops at the hold buffers on the chain links (4 of 15,193 flops), and its layer item stops with a Tcl error. Both stand in ``signoff/pending``; on the placed database the same check passes every item but the macro orientation.
