Release 1.0 measured with the 1.1 scripts
=========================================

Run measure-1.0 built the base revision of release 1.0 again from an empty ``build/`` in a worktree of commit b20de11, whose flow inputs are those of the release, with ``make final`` stage by stage (8 threads up to global routing, 14 for each detailed routing). It then measured the routed database with the scripts that measure release 1.1: the target check (register clock pins apart from the macros', cell area, hold cells on tight paths), ``make hold-buffers`` with the stage databases, ``scripts/hold_slack.tcl`` at each stage and ``signoff run signoff/dba_engine.toml --only power`` for the sign-off workload's power. The clock-tree trials of run cts-gate-clones ran beside it, so the machine was shared for most of the run.

The rebuild gave release 1.0's figures at every stage that the records give: 4,873 hold buffers after the tree and 582 after global routing, 25,091 violations after the first pass of detailed routing and none at the end, 544 cells added by the post-route repair, setup WNS +42.11 ps at SS and hold WNS +2.68 ps at FF on the repaired database, and 98.289 mW in the workload. The figures below are this rebuild's, on ``6_final.odb``. Since every stage matched, the layout pictures, the congestion map and the worst paths of release 1.0 stand in runs routed-release and signoff-release (``routed-release.png``, ``routed-release-units.png``, ``routed-release-congestion.png``, ``signoff-release-paths.txt``), and were not drawn again. Its LEF abstract (``make views-lef``) is byte-identical to the abstract of the placed database, and ``signoff/footprint-1.0.json`` was generated from it.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2.4 min
   * - Floorplan
     - 3.0 min
   * - Global placement and scan
     - 6.2 min
   * - Repair and detailed placement
     - 3.6 min
   * - Clock tree and repair
     - 6.8 min
   * - Global routing, repair and detailed routing
     - 93.0 min
   * - Post-route repair and its routing (81.9 min)
     - 86.3 min
   * - Slew swap
     - 2.1 min
   * - Fill, final report and GDS
     - 6.1 min
   * - From an empty ``build/`` to the base GDS
     - 3 h 29.5 min

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - ``core_clk`` register clock pins at SS: mean, range, spread, 90% within
     - 471.6 ps, 414.7 to 572.6 ps, 157.9 ps, 75.7 ps (15,091 pins)
   * - ``core_clk`` register clock pins at FF
     - 280.4 ps, 246.3 to 355.7 ps, 109.4 ps, 45.1 ps
   * - ``core_clk`` macro clock pins at SS and FF: mean
     - 427.3 ps (366.8 to 464.3), 257.9 ps (219.4 to 284.8), 20 pins
   * - All ``core_clk`` sinks at SS: mean, spread
     - 471.5 ps, 205.8 ps
   * - ``ahb_hclk`` registers at SS and FF
     - 75.6 ps (spread 2.6 ps), 43.1 ps (1.9 ps)
   * - Power of the sign-off workload at TT
     - 98.289 mW: macros 90.969, standard cells 7.320 (clock network 3.520, sequential 2.840, combinational 0.960), leakage 1.692 of the total
   * - Standard-cell area
     - 11,019.3 um2, of it 3,308 clock cells (262 gates, 2,767 tree buffers, 259 delay cells, 20 macro clock buffers) of 540.5 um2
   * - Hold buffers by class
     - 5,997 on 15,193 flops (39.5%): 2,103 scan links, 239 D pins, 79 macro inputs, 3,576 ahead of data logic
   * - Hold buffers placed after the tree
     - 4,873: 1,884 scan links, 131 D pins, 79 macro inputs, 2,779 ahead of logic
   * - Hold buffers placed after global routing
     - 582: 124 scan links, 85 D pins, 373 ahead of logic
   * - Hold buffers placed by the post-route repair
     - 542: 95 scan links, 23 D pins, 424 ahead of logic
   * - Hold cells on paths with under 100 ps of setup slack at SS
     - 15 of 5,997
   * - Endpoints under 50 ps of setup slack at SS
     - 2 of 17,216
   * - SLVT share
     - 4.4% (3,134 of 70,685 cells)

Hold loss by stage
------------------

Each stage's hold repair aims at 10 ps at both corners. The loss of an endpoint is its hold slack at FF as the stage estimates it, minus its slack on the routed database after the post-route repair, extracted. The table counts the endpoints that the stage left at or under 20 ps, and a negative mean is a gain.

.. list-table::
   :header-rows: 1

   * - Stage (estimate)
     - Endpoints
     - Mean loss
     - 90th percentile
     - 99th percentile
     - Largest
   * - After the tree (placement estimate)
     - 13,165
     - -1.6 ps
     - 0.9 ps
     - 4.6 ps
     - 8.7 ps
   * - After global routing (placement estimate)
     - 12,818
     - -1.3 ps
     - 0.9 ps
     - 4.5 ps
     - 8.7 ps
   * - Routed, before the post-route repair (extracted)
     - 13,461
     - -2.0 ps
     - 0.4 ps
     - 1.8 ps
     - 10.9 ps

The post-route repair aimed at 10 ps on its extracted wires and sign-off read +2.68 ps after every net had been routed again, a loss of 7.3 ps at the worst endpoint. No endpoint lost more than 8.7 ps between the estimate after the tree and the routed result, so the 10 ps margin after the tree and after global routing leaves at least 1.3 ps, and the 10 ps margin of the post-route repair leaves 2.7 ps. Lowering a margin before routing does not cut the count, because an endpoint that such a stage leaves under 10 ps is buffered by the post-route repair. The routed database has 63 endpoints under 10 ps at FF and none under 2.68 ps.

Scan links take 2,103 of the buffers and data paths 3,815. A scan link has no logic, and on one clock leaf its hold slack at FF is about 19 ps (clock to QN about 30 ps, SI hold about -4 ps, 10 ps of uncertainty), so the links that need a buffer are those that cross to a leaf whose clock comes later. The gates' trees arrived from 476 to 523 ps at the 5th and 95th percentiles after the tree.

What was not run
----------------

The slew swap, the final stage and the power check ran, but not the full sign-off of the rebuilt database, whose sign-off figures stand in run signoff-release on the first build of the same flow inputs. The ECO revision was not rebuilt. The global-routing figures use placement estimates, not the global router's own, because the global routes are not kept in the database.
