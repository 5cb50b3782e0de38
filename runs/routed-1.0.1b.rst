Base revision of release 1.0.1, laid out again with release 1.0's pins
======================================================================

The base revision of release 1.0.1 was built again from an empty flow folder by ``make route`` and ``make final`` with the RTL of commit f73d3d7. Against run routed-1.0.1 the flow pins the north and south pin spans to release 1.0's (commit 6b85c5e), the post-route repair routes only the nets that it changed (commit 5854493), the changed-net route checks the rules around its nets and routes the nets of each marker again (commits 5854493, 30f56d8 and 3cf5c62), and the hold round may route a clock wire again (commit 2fd946d). Synthesis was not run again: its stamp and results were copied from run routed-1.0.1, whose synthesis inputs are the same (same stage hash). The stages up to global routing used 8 threads, and each detailed routing 14. The sign-off figures are under Sign-off (run signoff-1.0.1b).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 61,253 cells of 9,814.5 um2 with scan flops (copied from run routed-1.0.1)
   * - Floorplan
     - core pinned at 330.588 x 88.020 um; 52.39% of the free area; north and south pins spread over release 1.0's span, 102.876 to 223.356 um, where this floorplan's columns give 102.674 to 223.638 um; footprint check on the floorplan: outline and 719 pins as in release 1.0
   * - Placement
     - 61,326 cells of 9,889.7 um2, 4.4% SLVT; 15,191 flops in 16 chains of 949 and 950 flops, 4 lockup latches (chains 7 to 10); ``scan_en`` tree over 15,453 loads
   * - Clock tree and repair
     - 5,378 hold buffers; setup +53.3 ps, hold +7.8 ps on placement estimates
   * - Global routing and repair
     - no overflow, 708,635 um; 60 slew misses (104 buffers), 339 hold endpoints (508 hold buffers); setup +50.5 ps, hold +9.0 ps on global-route estimates
   * - Detailed routing
     - 0 violations, 76.3 min at 14 threads, peak 28.1 GB, 579,152 um of wire
   * - Post-route repair, on extracted wires
     - before: setup +40.6 ps at SS, hold -10.3 ps at FF; 14 clock drivers upsized, 5 of them moved (two register leaf drivers, BUFx8 to BUFx12, by 51.0 and 25.0 um, for 135.7 and 116.5 ps of slew at SS); 3 slew misses (3 buffers); 680 hold endpoints (597 hold buffers); 600 cells added, 1,210 nets changed
   * - Routing of the repair's changed nets
     - see below; 1,493 nets routed, 70,842 held, no wire outside them changed (wire comparison with ``5_2_route.odb``: 868 nets differ, 600 new); routed: setup +38.9 ps at SS, hold -24.3 ps at FF (TNS -158.9 ps)
   * - Hold round (``make route-hold``)
     - 92 hold endpoints under 10 ps at FF; the repair's log counts 43 hold buffers inserted, and 86 new cells were legalized, all of them hold cells by ``make hold-buffers``; 186 nets routed in the first attempt (2 router violations, 2 held nets released), 188 in the second (0 violations, 4.0 min); the rule check found 5 markers between routed and held nets, one fix session routed their 9 nets again, and the check then found none; 103 nets differ from the repaired database, all among the 193 routed; routed: setup +37.9 ps at SS, hold +5.2 ps at FF; 17.1 min in all
   * - Slew swap
     - no pin over 304 ps at SS, no driver swapped

Routing of the post-route repair
--------------------------------

The repair's changed nets were routed by ``eco/route_changed.tcl`` with the clock tree free (``ECO_CLOCK_CHANGES=route``). The first attempt (10 passes) left 6 router violations against held wires, which released those 6 held nets to a second attempt; the second routed 1,358 nets clean in 9.7 minutes. Both attempts ran twice, with the same results each time, since the stage was started again after the first rule check:

.. code-block:: text

   ECO route of changed nets: attempt 1 took 11.5 min and left 6 violations
   ECO route of changed nets: attempt 2 routed 1358 nets in 9.7 min of detailed routing, 0 violations, 0 opens, 11.8 min in this session
   ECO route check: attempt 2, 1358 routed nets in 1 boxes of 29675 um2
   ECO route check: attempt 2, 27 markers between routed nets and others, 28 nets to route again, 2.2 min

The rule check and the fix sessions were written while this stage ran, and the stage was stopped and resumed at the check (``ECO_RESUME=2``) four times as the script changed. In order:

1. First try, script of commit 5854493: after attempt 2 the check found 27 markers and released their held nets to a third whole attempt. Stopped in that attempt, since each attempt routes all 1,358 nets again beside other held wires.
2. Second try, script of commit 30f56d8, the stage started again: the same two attempts and 27 markers; the first fix session crashed (``dbWireEncoder::begin``), since it created a wire on a net that still had one.
3. First resume from attempt 2's result: fix sessions of the markers' nets alone took the markers from 27 to 3, 2 and 2. The last two were the same two corner-spacing markers, ``_029662_`` against ``net8038`` and ``_009750_`` against a clock leaf net, each pair routed again together with 0 router violations. Stopped.
4. Second resume, with every net within 0.5 um of a marker released as well: one fix session (61 nets) left 3 markers; the next fix session stopped because its script was edited while it ran.
5. Third resume, counting only markers between a routed net and a held one: 2 counted, 1 between routed nets listed. One fix session with the 0.5 um release (64 nets) left 10. Stopped.
6. Fourth resume, script of commit 3cf5c62 (markers' nets alone): 10 markers, fix sessions of 12 and 2 nets, then 0 markers between routed and held nets and 1 between routed nets (``_009750_`` and the clock leaf net), which is listed, not counted.

.. code-block:: text

   ECO route check: fix 2, 0 markers between routed and held nets, 0 nets to route again, 1 markers between routed nets not counted, 2.0 min
   wire diff: 71637 nets compared, 868 differ, 0 only in the base, 600 only in the result; 0 outside the 1493 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 38.9 ps TNS 0.0 ps, hold WNS 25.9 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 222.1 ps TNS 0.0 ps, hold WNS -24.3 ps TNS -158.9 ps

The stage's stamp was then made by hand for the hash of commit 3cf5c62, and ``make final`` went on from the hold round. Commit 02dd7cd then changed ``eco/route_changed.tcl`` for the ECO round only (keep-outs at markers against kept clock wires, which the base, with its clock tree free, never makes), and the base's repair, hold, swap and final stamps were renamed by hand to that commit's hashes rather than built again. The database is therefore the result of this sequence, not of one run of the committed script from the repair's start: such a run would route the first two attempts alike and then fix the 27 markers' nets alone, as the last resume did from its start, but it was not run. The stage's own logs are ``5_4_route_repair.log``, ``5_4_repair_route.log`` (second try) and ``5_4_repair_route_resume.log`` (last resume).

The repair left hold at -24.3 ps at FF on the routed wires, against its own 10 ps margin on estimates, and the hold round mended it.

Hold buffers
------------

``make hold-buffers`` on the final database: 6,569 hold buffers on 15,191 scan flops (43.2%), against 6,834 (45.0%) in run routed-1.0.1 and 5,997 (39.5%) in release 1.0. By stage: 5,378 after the tree, 508 at global routing, 597 in the post-route repair and 86 in the hold round. By the endpoint class that they feed: 2,194 on scan links, 313 on D pins, 207 on macro inputs and 3,855 ahead of data logic.

Sign-off (run signoff-1.0.1b)
-----------------------------

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine.toml --record -j 6`` on ``6_final.odb`` and its GDS, then the own checks. A first sign-off run of this database was stopped by hand after its routing check had asked for the stale pending row ``dba_engine:routing`` to be removed (its routing check found nothing under it); the row was removed and this run started again from the start.

.. code-block:: text

   SIGNOFF FAIL dba_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail port_skew/func/SS/core_clk: 0.078683 ns (at most 0.065), u_hint.beat_data[77]$_DFFE_PP_/CLK at 0.5322, mean 0.4535; 70 of 683 port registers over
   fail port_skew/func/TT/core_clk: 0.076142 ns (at most 0.065), u_hint.beat_data[77]$_DFFE_PP_/CLK at 0.4141, mean 0.338; 63 of 683 port registers over
   fail port_skew/func/FF/core_clk: 0.074115 ns (at most 0.065), u_hint.beat_data[77]$_DFFE_PP_/CLK at 0.3474, mean 0.2733; 59 of 683 port registers over
   PASS  routing      6 of 6 items passed, 1201 s

Setup WNS in ``func`` was +86.5 ps at SS, +199.8 ps at TT and +222.2 ps at FF, hold WNS +25.9, +17.0 and +4.1 ps in both modes, clock-pin slew 59.3 ps at TT (limit 60), IR drop 2.13% on VDD and 2.20% on VSS, power 98.34 mW on the workload at TT (macros 90.97, clock network 3.51), cell area 11,127.9 um2 over 71,784 cells. The routing check found no marker and the router no violation. Equivalence with the synthesized netlist proved all 15,191 registers, and against the RTL 56 of 48,803 compare points rest on random simulation. LVS, DRC (68 of 340 windows), gate-level bench (22 of 22), coverage (99.65% lines, 98.81% branches) and mutants (93.3%, control 100%) passed.

The target check (own check) at SS: ``core_clk`` registers at 484.1 ps mean (436.8 to 620.1 ps, spread 183.3 ps), 291.2 ps at FF; 3,161 clock cells of 522.7 um2; 4.3% SLVT; 0 of 17,214 endpoints under 50 ps of setup slack. The first layout of release 1.0.1 had 456.5 ps (spread 158.0 ps) and port skew 48.3 ps. This layout's post-route repair moved two register leaf drivers of ``core_clk`` for clock-pin slew (135.7 and 116.5 ps at SS before it), by 51.0 and 25.0 um; the port registers that arrive late sit at the hint intake at the east end. Whether they hang on those leaves was not traced. The footprint check passed on the routed abstract of ``6_final.odb``: outline and 719 pins as in release 1.0.

Own checks and views
--------------------

``scripts/signoff_all.sh`` then ran the own checks on the same database: place check (9 of 9 items), target check (2 corners passed), scan shift simulation of all 16 chains and four-state reset simulation passed. ``make views`` rebuilt the base views and ``make view-check`` passed (32 items, 14 not judged).

Pictures
--------

``routed-1.0.1b.png`` is drawn from the GDS by ``scripts/gds_image.py`` with the metals M2 to M9. No units picture or congestion map was made for this run.


