Sign-off of the repaired shared-bay layout
==========================================

``scripts/signoff_all.sh`` (``make signoff-base`` with ``SIGNOFF_ARGS="--record -j 4"``) ran ``signoff run signoff/dba_engine.toml --record`` (signoff 1.6d) on the final database and GDS of run routed-repair, with the constraints of commit 622098a and the pending list committed with this record, and then the project's own checks on the same database. ``runs/signoff.csv`` is its ``--record`` output, and ``signoff-repair-paths.txt`` holds the worst setup and hold paths in ``func`` at SS and FF, taken from its reports by ``scripts/path_excerpt.py``.

An earlier run on the same database, with the pending list of run signoff-shared-bay, failed only on that list's three rows, each because nothing failed under it any more (hold at FF, data-pin slew at SS, clock-pin slew); it was stopped once the rows were dropped, and this run was made with the new list.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS dba_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   place-check PASS
   target-check PASS
   scan-sim PASS
   xreset PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-shared-bay
     - this run
   * - Setup WNS in func, SS / TT / FF (ps)
     - +86.0 / +202.1 / +224.0
     - +93.6 / +202.3 / +224.2
   * - Setup WNS in shift, SS / TT / FF (ps)
     - +4,865.7 / +4,885.9 / +4,898.3
     - +4,865.7 / +4,885.9 / +4,898.2
   * - Hold WNS, func and shift alike, SS / TT / FF (ps)
     - +7.4 / +3.1 / -3.1
     - +23.3 / +15.0 / +2.6
   * - TNS, setup and hold
     - 0, -20.1 ps hold at FF
     - 0, 0
   * - Port skew of core_clk, SS / TT / FF (ps)
     - 42.7 / 31.8 / 25.1
     - 47.7 / 35.9 / 28.8
   * - Port skew of ahb_hclk, SS / TT / FF (ps)
     - 1.8 / 1.5 / 1.4
     - 1.8 / 1.5 / 1.4
   * - Clock-pin slew at TT
     - 84.6 ps, 9 of 15,197 pins over 60 ps
     - 54.4 ps, none over
   * - Data pins over the slew limit at SS
     - 7
     - 0
   * - Router violations, shorts
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean
   * - DRC
     - no judged marker
     - no judged marker in the 68 of 340 windows that the deck ran (20,346 markers in 17 rules that stock blocks break too are not judged)
   * - IR drop, VDD / VSS
     - 2.14% / 2.19%
     - 2.14% / 2.19% (15.4 mV)
   * - Power in func at TT (macros)
     - 98.38 mW (90.97)
     - 98.40 mW (90.97)
   * - Cells without fill and taps, cell area
     - 71,384, 11,084 um2
     - 71,707, 11,118 um2
