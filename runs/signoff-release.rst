Sign-off of the base revision built from an empty build
=======================================================

``make signoff-base`` with ``SIGNOFF_ARGS="--record -j 4"`` ran ``signoff run signoff/dba_engine.toml --record`` (signoff 1.6d) on the final database and GDS of run routed-release, from a clone of commit 1f068df, and then the project's own checks on the same database. ``runs/signoff.csv`` is its ``--record`` output, and ``signoff-release-paths.txt`` holds the worst setup and hold paths in ``func`` at SS and FF, taken from its reports by ``scripts/path_excerpt.py``. The clone had no locked limits beside it, so the lock check had nothing to compare. The release run (``--release``, run release-base) repeats the sign-off from a clean clone of the record's commit, beside the locked limits.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dba_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-repair
     - this run
   * - Setup WNS in func, SS / TT / FF (ps)
     - +93.6 / +202.3 / +224.2
     - +42.1 / +201.0 / +223.4
   * - Setup WNS in shift, SS / TT / FF (ps)
     - +4,865.7 / +4,885.9 / +4,898.2
     - +4,865.2 / +4,885.7 / +4,898.2
   * - Hold WNS, func and shift alike, SS / TT / FF (ps)
     - +23.3 / +15.0 / +2.6
     - +19.9 / +12.4 / +2.7
   * - TNS, setup and hold
     - 0, 0
     - 0, 0
   * - Port skew of core_clk, SS / TT / FF (ps)
     - 47.7 / 35.9 / 28.8
     - 43.6 / 35.4 / 29.6
   * - Port skew of ahb_hclk, SS / TT / FF (ps)
     - 1.8 / 1.5 / 1.4
     - 1.5 / 1.2 / 1.0
   * - Clock-pin slew at TT
     - 54.4 ps, none over 60 ps
     - 51.9 ps, none over
   * - Data pins over the slew limit at SS
     - 0
     - 0 (worst 0.289 ns against 0.32 ns)
   * - Router violations, shorts
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean
   * - DRC
     - no judged marker in 68 of 340 windows
     - no judged marker in the 68 of 340 windows that the deck ran (20,003 markers in 17 rules that stock blocks break too are not judged)
   * - IR drop, VDD / VSS
     - 2.14% / 2.19%
     - 2.14% / 2.20% (15.4 mV)
   * - Power in func at TT (macros)
     - 98.40 mW (90.97)
     - 98.29 mW (90.97)
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.65% / 98.81%
     - 99.65% / 98.81%
   * - Synthesized cells, die area
     - 60,740, 30,766 um2
     - 60,576, 30,726 um2

The setup loss at SS follows from the post-route repair's hold buffers (run routed-release). The die is 0.432 um narrower than the outline of the RTL freeze (332.748 x 92.340 um against 333.180 x 92.340 um), because the floorplan script sizes the core from the synthesized area at 52% of the free area, and the RTL of commit e9dbdfe synthesized to 164 cells and 18.3 um2 less (9,742.0 um2 with scan flops). The die stays within the limit of 30,766 um2.

Own checks on the same database:

.. code-block:: text

   Place check: 9 items, 9 passed, 0 failed, 0 open
   scan sim: 16 chains passed, 0 failed
   XRESET PASS

The target check of that run timed the layout on parasitics annotated straight after extraction, and counted no endpoint under 50 ps of setup slack where sign-off's worst path had 42.1 ps. It was corrected to read the parasitics back from SPEF (commit cd452b1), and run again on the same database:

.. code-block:: text

   ahb_hclk  slow     PASS  106 sinks, insertion 75.6 ps mean (74.1 to 76.7), skew 2.6 ps
   core_clk  slow     PASS  15111 sinks, insertion 471.5 ps mean (366.8 to 572.6), skew 205.8 ps, 90 % of sinks within 75.7 ps
   margin    slow     PASS  2 of 17216 endpoints under 50 ps of setup slack, 0.00 % of 70685 cells (under 5 % allowed)
   slvt      slow     PASS  3134 of 70685 cells, 4.4 % (35 % allowed)
   ahb_hclk  fast     PASS  106 sinks, insertion 43.1 ps mean (42.0 to 43.9), skew 1.9 ps
   core_clk  fast     PASS  15111 sinks, insertion 280.4 ps mean (219.4 to 355.7), skew 136.3 ps, 90 % of sinks within 45.1 ps

The skew is the spread of all core_clk sinks, the 12 macros' clock pins among them. Sign-off's own figure is 149.6 ps at SS, and its port registers lie within 43.6 ps of their mean arrival of 441.0 ps. The insertion delay and skew that earlier records give (320.3 ps and 116.1 ps in run routed-repair) were read the old way and are low by about the same amount.

Hold buffers by the endpoint that they feed (``make hold-buffers``): 2,103 on scan links, 239 on D pins, 79 on macro inputs and 3,576 ahead of data logic, 5,997 in all on 15,193 flops (39.5%), against 6,522 (42.9%) in run routed-repair and the aim of under a third.

Release run
-----------

``scripts/signoff_all.sh`` with ``SIGNOFF_ARGS="--release -j 4"`` then ran ``signoff run signoff/dba_engine.toml --release`` on the same database from a clean clone of commit c9524c2, which holds this record's ``runs/signoff.csv``, beside the locked limits (run release-base). It gave SIGNOFF PASS with 29 checks passed: the 27 above, the lock (the locked limits file unchanged and included) and the record (every figure equal to the one recorded). The own checks passed again on the same database, with the target check of that commit.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   SIGNOFF PASS dba_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   place-check PASS
   target-check PASS
   scan-sim PASS
   xreset PASS
