Sign-off of the base of release 1.0.1
=====================================

``make signoff-base`` with ``SIGNOFF_ARGS="--record -j 6"`` ran ``signoff run signoff/dba_engine.toml --record`` (signoff 1.6d) on the final database and GDS of run routed-1.0.1, in a work tree of commit ba0d669 with the locked limits beside it, and then the project's own checks on the same database. ``runs/signoff.csv`` holds its ``--record`` figures for ``dba_engine``, and ``signoff-1.0.1-paths.txt`` the worst setup and hold paths in ``func`` at SS and FF, taken from its reports by ``scripts/path_excerpt.py``. The run took 35 minutes beside the ECO round and the view build.

Verdict
-------

.. code-block:: text

   FAIL  routing      5 of 10 items passed, 1795 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _002826_ and net13772 at 329.990 41.175 um
           fail rules/Lef58EolKeepOut/M3: 3 in .../routing/violations.txt: _045141_ and _053388_ at 325.008 50.335 um, ...
           fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: _009010_ and net6848 at 318.072 68.688 um, ...
           fail rules/Lef58SpacingEndOfLine/M3: 1 in .../routing/violations.txt: _045141_ and _053388_ at 325.017 50.335 um
           fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: _009010_ and net6848 at 318.072 68.700 um
   SIGNOFF FAIL dba_engine (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench (15 of 15), gatesim (22 of 22), coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.

The 9 markers lie in three places near the east end of the strip. In each pair the first net is one that the hold round routed (it is in ``hold_round/route_changed_nets.txt``) and the second one whose wire the round held. The changed-net route gives the held wires to the router as fixed special wires, and the router does not judge end-of-line keep-out, end-of-line spacing and corner spacing between a routed shape and a special one, so it counted 0 violations and the round's own open-net and wire checks passed. The post-route repair that ran before it routes every net and left none of these. ``signoff/pending`` now lists them under ``dba_engine:routing``; the row was added after this run, which read the pending list without it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS in ``func`` (1.30 ns)
     - +84.3 ps
     - +195.8 ps
     - +219.9 ps
   * - Hold WNS in ``func`` and ``shift``
     - +21.3 ps
     - +14.3 ps
     - +9.9 ps
   * - Setup WNS in ``shift`` (10 ns)
     - +4,868.8 ps
     - +4,887.9 ps
     - +4,899.8 ps
   * - ``core_clk`` port skew (at most 65 ps)
     - 48.3 ps
     - 34.9 ps
     - 26.9 ps
   * - ``ahb_hclk`` port skew (at most 100 ps)
     - 1.6 ps
     - 1.3 ps
     - 1.4 ps

The worst setup path at SS runs from ``gen_lane[1].u_lane.pass_frame_q[0]`` to ``u_hint.frame_drop_count[0]``, and the worst hold path at FF from ``u_hint.beat_data[109]`` to ``u_hint.decode_hint[27]``, which the hold round left at its 10 ps margin. Clock-pin slew was 46.2 ps at TT (at most 60), the worst data slew 0.291 ns at SS (at most 0.32), IR drop 2.13% on VDD and 2.20% on VSS (at most 3%), and power 98.45 mW in ``func`` at TT on the workload. Equivalence proved 15,191 of 15,191 registers, 303 outputs and 1,724 macro inputs against the synthesized netlist, LVS found no short and no open, and the DRC deck left no judged marker in the 68 of 340 windows that it ran. Coverage was 99.65% of lines and 98.81% of branches, with the same two surviving mutants as release 1.0.

The project's own checks passed on the same database: the place check (9 of 9 items), the target check at both corners (``core_clk`` registers at 456.5 ps mean at SS with a spread of 158.0 ps, 0 of 17,213 endpoints under 50 ps of setup slack, 0 of 6,834 hold cells on paths under 100 ps of setup slack, 4.2% SLVT), the scan shift simulation through all 16 chains and the four-state reset simulation. ``make views`` and ``make view-check`` rebuilt the base's views from the same database, and the view check passed (32 items, 14 not judged).
