Sign-off of the ECO revision at 1.25 ns
=======================================

``scripts/signoff_all.sh`` with ``SIGNOFF_ARGS="--record -j 8"``, ``CORE_PERIOD_PS=1250`` and the base's chain report ran ``signoff run signoff/dba_engine_eco.toml --record`` (signoff 1.6d) on the final database and GDS of run eco-release, from a clone of commit ad61827, and then the project's own checks on the same database. The ``dba_engine_eco`` rows of ``runs/signoff.csv`` are its ``--record`` output, and ``signoff-eco-release-paths.txt`` holds the worst setup and hold paths in ``func`` at SS and FF, taken from its reports by ``scripts/path_excerpt.py``. The configuration times ``func`` at 1.25 ns and checks the frozen items against the base's final database of run routed-release. ``make eco-equiv`` proved the round's netlist against the RTL in a run of its own (``signoff run --only equiv,rtl``, run eco-release-equiv).

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        15 of 15 items passed
   SIGNOFF PASS dba_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 1.30 ns (signoff-release)
     - ECO at 1.25 ns (this run)
   * - Setup WNS in func, SS / TT / FF (ps)
     - +42.1 / +201.0 / +223.4
     - +53.5 / +150.9 / +173.4
   * - Setup WNS in shift, SS / TT / FF (ps)
     - +4,865.2 / +4,885.7 / +4,898.2
     - +4,865.2 / +4,885.7 / +4,898.2
   * - Hold WNS, func and shift alike, SS / TT / FF (ps)
     - +19.9 / +12.4 / +2.7
     - +19.4 / +14.0 / +7.9
   * - TNS, setup and hold
     - 0, 0
     - 0, 0
   * - Port skew of core_clk, SS / TT / FF (ps)
     - 43.6 / 35.4 / 29.6 (65 allowed)
     - 44.0 / 35.7 / 29.9 (62.5 allowed)
   * - Port skew of ahb_hclk, SS / TT / FF (ps)
     - 1.5 / 1.2 / 1.0
     - 1.5 / 1.1 / 1.0
   * - Clock-pin slew at TT
     - 51.9 ps, none over 60 ps
     - 52.2 ps, none over
   * - Worst data-pin slew at SS
     - 0.289 ns
     - 0.291 ns, none over 0.32 ns
   * - Frozen against the base
     - none
     - logic, pins, pin order, outline, clock tree and V7 to M9 unchanged
   * - Router violations, LVS
     - 0, clean
     - 0, clean
   * - DRC
     - no judged marker (68 of 340 windows)
     - no judged marker in the 68 of 340 windows (20,207 markers in 17 stock rules not judged)
   * - IR drop, VDD / VSS
     - 2.14% / 2.20%
     - 2.19% / 2.24% (15.7 mV)
   * - Power in func at TT (macros)
     - 98.29 mW (90.97)
     - 100.21 mW (92.62)
   * - Mutants caught, all / control; coverage, lines / branches
     - 28 of 30 / 20 of 20; 99.65% / 98.81%
     - the same

The equivalence runs proved the round's netlist against the synthesized netlist in full (303 outputs, 15,193 registers, 1,724 macro inputs) and against the RTL with 52 of 48,807 compare points resting on 64 random runs of 20,000 cycles, not on a proof, in both this run and run eco-release-equiv. The base's own run left 53 such points.

Own checks on the same database, at 1.25 ns, with the target check of commit cd452b1:

.. code-block:: text

   core_clk  slow     PASS  15111 sinks, insertion 473.1 ps mean (368.4 to 572.2), skew 203.8 ps
   margin    slow     PASS  0 of 17216 endpoints under 50 ps of setup slack, 0.00 % of 70716 cells (under 5 % allowed)
   slvt      slow     PASS  3151 of 70716 cells, 4.5 % (35 % allowed)
   place-check PASS
   target-check PASS
   scan-sim PASS
   xreset PASS

The scan shift simulation ran the ECO netlist against the base's chain report, whose chains the round keeps. ``make views FLOW_VARIANT=eco`` wrote the ECO views, and ``make view-check FLOW_VARIANT=eco`` passed 32 items with 14 not judged, as on the base views.

Release run
-----------

``signoff run signoff/dba_engine_eco.toml --release -j 10`` then ran on the same database from a clean clone of commit f32fc9f, which holds the ECO rows of ``runs/signoff.csv``, beside the locked limits (run release-eco). It gave SIGNOFF PASS with 30 checks passed: the 28 above, the lock and the record (17 items, every figure equal to the one recorded).

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dba_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
