Release 1.0.1 rebuilt from an empty build folder
================================================

Both revisions of release 1.0.1 were built again from an empty ``build/`` and signed off, with the flow of this commit, whose stage hashes equal those of the release branch's commit 31e0e42 for the base (``make stage-hashes``: base ``f6508249cbf43301``, ECO ``6496fd63577d7f9f``). The base was built by ``make signoff`` in a clean clone of commit 31e0e42 (synthesis to the base's GDS), stopped once the base's final stage had its stamp. A clean clone of commit e1c91dd, whose base stage hashes are the same, then took that build folder on: ``make final`` found every base stamp, and the steps of ``make signoff`` ran from there, the base's sign-off (``scripts/signoff_all.sh``, ``SIGNOFF_ARGS="-j 6"``) beside the ECO revision's build, then the ECO revision's sign-off (``SIGNOFF_ARGS="-j 12"``). The stages up to global routing used 8 threads, and each detailed routing, the post-route repair, the hold round and the ECO rounds 14, as the Makefile pins them.

Base revision
-------------

Every stage figure that the records of runs routed-1.0.1b and routed-1.0.1c give was read again in this run's logs and is the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Records
   * - Synthesis
     - 61,253 cells, 15,191 flops, 262 clock gates
     - 61,253 (routed-1.0.1b)
   * - Placement
     - 61,326 cells of 9,889.7 um2
     - the same (routed-1.0.1b)
   * - Clock tree and repair
     - 5,378 hold buffers
     - the same (routed-1.0.1b)
   * - Global routing and repair
     - 708,635 um, 60 slew misses, 508 hold buffers
     - the same (routed-1.0.1b)
   * - Detailed routing
     - 0 violations, 579,152 um of wire, 76.1 min at 14 threads, peak 28.9 GB
     - 0 violations, 579,152 um, 76.3 min (routed-1.0.1b)
   * - Post-route repair
     - 14 clock drivers upsized, 3 moved, 2 branch nets' registers on leaf buffers of their own; 801 cells added, 1,584 nets changed
     - the same (routed-1.0.1c)
   * - Routing of the repair's changed nets
     - 1,772 nets routed in attempt 2 and 2 fix sessions, 43.8 min; 4 markers between routed nets listed, not counted; wire comparison: 951 nets differ, 801 new, 0 outside the routed nets; routed: setup +82.2 ps at SS, hold -38.5 ps at FF (TNS -71.0 ps)
     - the same (routed-1.0.1c)
   * - Hold round
     - 63 nets differ from the repaired database, all among the 117 routed; routed: setup +81.7 ps at SS, hold +7.2 ps at FF
     - the same (routed-1.0.1c)
   * - Slew swap
     - no pin over 304 ps at SS, no driver swapped
     - the same (routed-1.0.1c)

From synthesis to the base's GDS took 2 h 59.8 min, with the clean-clone CI of commit e1c91dd sharing the machine for about 25 minutes of it.

Sign-off (run signoff-rebuild-1.0.1)
------------------------------------

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine.toml -j 6`` on ``6_final.odb``, without ``--record``, so that the record check compared the run with ``runs/signoff.csv``, then the own checks.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   place-check PASS
   target-check PASS
   scan-sim PASS
   xreset PASS

Each of the 15 figures of ``dba_engine`` in ``runs/signoff.csv`` equals this run's to the digits recorded: cell area 11,145.3 um2, setup WNS +86.163 ps, hold WNS +7.224 ps, wire length 580,959 um, power 98.348 mW, 61,253 cells after synthesis, 65,334 timed endpoints. Register clock-pin slew at TT read 59.287 ps (limit 60), and the latest ``core_clk`` port register 59.17 ps after the mean at SS, as in run signoff-1.0.1c.

ECO revision
------------

``make eco`` in the clone of commit e1c91dd ran both rounds at 1.25 ns on the base's ``5_4_route_hold.odb``, then the final report and GDS (ECO final hash ``6496fd63577d7f9f``). Each figure that run eco-1.0.1c records for the rounds is the same:

.. code-block:: text

   ECO route check: attempt 1, 16 markers between routed and held nets, 8 nets to route again, 0 markers between routed nets not counted, 1.9 min
   ECO route check: fix 1, 0 markers between routed and held nets, 0 nets to route again, 0 markers between routed nets not counted, 2.2 min
   wire diff: 72491 nets compared, 44 differ, 0 only in the base, 29 only in the result; 0 outside the 74 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 38.3 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS -4.5 ps TNS -4.6 ps
   touched PASS in the round: 36 of 71964 cells (0.05 %, at most 5 %), 29 added, 0 removed, 7 resized, 3 moved
   wire diff: 72520 nets compared, 4 differ, 0 only in the base, 3 only in the result; 0 outside the 7 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 38.3 ps TNS 0.0 ps, hold WNS 24.3 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 172.1 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps
   touched PASS since the base: 39 of 71964 cells (0.05 %, at most 5 %), 32 added, 0 removed, 7 resized, 3 moved

The first start of the ECO round ran beside the base's sign-off and was stopped by the kernel's out-of-memory killer in its first route check (``openroad`` at 33.4 GB resident); nothing of it was kept. The round was started again once the sign-off's timing, IR, routing and DRC checks had ended, and took 43 minutes to the ECO revision's GDS.

Sign-off (run signoff-eco-rebuild-1.0.1)
----------------------------------------

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine_eco.toml -j 12`` on ``eco/6_final.odb`` at 1.25 ns, without ``--record``, after the base's sign-off had ended, then the own checks with the base's ``6_final.odb`` as the clock wires' reference, as ``make signoff`` does.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   place-check PASS
   target-check PASS
   scan-sim PASS
   xreset PASS
   clock-wires PASS

Each of the 15 figures of ``dba_engine_eco`` in ``runs/signoff.csv`` equals this run's to the digits recorded: cell area 11,148.2 um2, setup WNS +28.016 ps at 1.25 ns, hold WNS +9.621 ps, wire length 580,590 um, power 100.264 mW. Register clock-pin slew at TT read 57.0 ps and the latest ``core_clk`` port register 59.4 ps after the mean at SS (limit 62.5 ps), as in run signoff-eco-1.0.1c. The clock wire check found 3,165 clock nets, 15 of them without a wire in the base, and 0 faults.

Picture
-------

``scripts/gds_image.py`` drew the rebuilt base's GDS (metals M2 to M9) into a PNG byte-identical to ``routed-1.0.1c.png`` (364,349 bytes, ``cmp`` found no difference), so that picture stands for this run and no copy is committed.

Not run
-------

The views, the view check, the footprint check on the routed abstract and ``make hold-buffers`` were not run again on these databases. Commit e6363b6, whose flow builds the release 1.1 candidate, was not built here.
