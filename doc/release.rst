DBA engine release 1.0
======================

Release 1.0 of ``dba_engine`` contains two revisions of the block, both from the RTL of commit e9dbdfe and laid out on the same floorplan. The base revision is laid out for a ``core_clk`` period of 1.30 ns. The ECO revision is the base layout after timing ECO rounds at 1.25 ns, with the same pins, outline, power grid and clock tree. Both revisions are built by the flow and ECO scripts of commit 5808f5e. The later commits of the release change the testbench, the target check, the pending list, the records and the documents, and none of them is an input of a flow stage, so a rebuild at the release commit gives the same databases. How to place, connect and time the block is described in the integration notes (DBA engine integration notes).

Contents
--------

The deliverables are built from the release commit into ``build/``, which is not committed. Each revision has separate folders.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Base (1.30 ns)
     - ECO (1.25 ns)
   * - Hand-off views (GDS, LEF, netlists, SPEF, SDC, Liberty)
     - ``build/views/base/``
     - ``build/views/eco/``
   * - Routed database and GDS of the flow
     - ``build/flow/results/asap7/dba_engine/base/6_final.odb``, ``6_final.gds``
     - ``build/flow/results/asap7/dba_engine/eco/6_final.odb``, ``6_final.gds``
   * - Sign-off report
     - ``build/signoff/full/``
     - ``build/signoff/eco/``
   * - Logs of the project's checks
     - ``build/signoff/own/``
     - ``build/signoff/own-eco/``
   * - View check report
     - ``build/view_check/base/view_check.txt``
     - ``build/view_check/eco/view_check.txt``
   * - Equivalence of each ECO round with the RTL
     - none
     - ``build/signoff/eco_timing-equiv/``

The repository at the release commit holds the RTL, the memory models, the testbench and reference model, the constraints, the flow settings and scripts, the sign-off configurations and the documents: the interface specification (DBA engine interface), the implementation plan (DBA engine implementation plan), the design review, the integration notes and the run records.

Rebuilding
----------

Every deliverable can be rebuilt from a clean checkout of the release commit (697a717), or of commit b20de11, whose flow inputs are the same. Later commits carry release 1.0.1 (the RTL of commit f73d3d7, a hold round after the post-route repair and an ECO round that keeps the clock wires) and commits up to e6363b6 also the candidate flow of release 1.1, which changes the clock tree and the hold repair, so a checkout of a later commit does not rebuild release 1.0. The flow runs from ``$FLOW_HOME`` (``/opt/orfs/flow`` unless you set it). The stages up to global routing use ``NUM_CORES`` threads (8 unless you set it), and each detailed routing, of the flow, of the post-route repair and of the ECO round, uses 14 (``ROUTE_CORES``, ``REPAIR_CORES`` and ``ECO_THREADS``). Runs repeat exactly only at a fixed thread count, so keep these counts to rebuild the release. A flow stage runs again only when the content of its inputs changes. From an empty ``build/`` the base revision took 3 h 29.5 min to its GDS in run measure-1.0, with the machine shared for most of the run, of which detailed routing took 93.0 min and the post-route repair 86.3 min. Run measure-1.0 did not rebuild the ECO round. Its routing of every signal net took 85.8 min at 14 threads in run eco-release, so the round takes more than one and a half hours.

Base revision
^^^^^^^^^^^^^

.. code-block:: shell

   make final
   make signoff-base
   make views
   make view-check

``make final`` takes the RTL through synthesis, floorplan, placement, clock tree, routing and the post-route repair to the GDS in ``build/flow/results/asap7/dba_engine/base/``. ``make signoff-base`` builds the same GDS if it is missing or stale, runs ``signoff run signoff/dba_engine.toml`` in full, and then runs the place check, the target check, the scan shift simulation and the four-state reset simulation on the same database. A miss of one of these checks that ``signoff/pending`` lists is reported as open. ``make views`` writes the views from the routed database and GDS, and does not build them. ``make view-check`` compares the abstract and the SS and FF timing models with the routed database.

ECO revision
^^^^^^^^^^^^

.. code-block:: shell

   make eco
   make eco-equiv
   make signoff
   make views FLOW_VARIANT=eco
   make view-check FLOW_VARIANT=eco

``make eco`` builds the base revision to its GDS first if needed. It then runs the ECO round (``make eco-timing``) into the variant ``eco_timing``: slew and capacitance repair, setup repair at 1.25 ns, and hold repair, then detailed routing of every signal net from its guides, and the base's slew swap on the round's extracted wires. It writes the final report and GDS of the round to the variant ``eco``. The round writes its count of touched cells to ``build/flow/logs/asap7/dba_engine/eco_timing/eco_touched.log``, and fails if more than 5% of the start database's cells were touched. The period, margins and limits of the round are make variables (``ECO_PERIOD_PS``, ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``, ``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``, ``ECO_SLVT_LIMIT`` and ``ECO_TOUCH_LIMIT``), and their defaults are the values given in the integration notes (DBA engine integration notes, Revisions). ``make eco-equiv`` checks the round's netlist against the RTL, and ``make eco-signoff`` runs ``signoff run signoff/dba_engine_eco.toml``, which times ``func`` at 1.25 ns and checks what the round must keep against the base.

Do not pass ``FLOW_VARIANT=eco`` to ``make eco``, ``make eco-equiv`` or ``make eco-signoff``. These targets find the base database through the default variant, and ``FLOW_VARIANT`` applies only to the views. Each detailed routing, of the base's post-route repair and of the ECO round, holds a lock file (``build/flow/drt.lock``) while it runs, so that two of them (about 28 GB each) never run together.

``make signoff`` runs sign-off and the project's checks on both revisions: the place check, the target check at the revision's period, the scan shift simulation (the ECO netlist against the base's chain report, whose chains the round keeps) and the four-state reset simulation. The logs of the ECO revision's checks go to ``build/signoff/own-eco/``. The four-state reset simulation runs on a generic netlist that Yosys makes from the RTL, so one run serves both revisions.

Bad inputs for the checks
^^^^^^^^^^^^^^^^^^^^^^^^^

Each project check has bad inputs that it must reject:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad inputs for
   * - ``make check-cases``
     - the place check
   * - ``make scan-sim-cases``
     - the scan shift simulation
   * - ``make xreset-cases``
     - the four-state reset simulation
   * - ``make eco-cases``
     - the count of cells that the ECO touched
   * - ``make view-check-cases``
     - the view check (add ``FLOW_VARIANT=eco`` for the ECO views)

``make ci`` runs the bench, mutants, coverage and lock check through ``signoff``, the flow through global placement with its checks, the early sign-off and the place check on the globally placed database, and the bad inputs of the place check, the scan shift simulation and the reset simulation.

Tools
-----

.. list-table::
   :header-rows: 1

   * - Tool
     - Used for
   * - ``signoff``, the machine's sign-off command
     - sign-off of both revisions, the bench, mutants and coverage, the equivalence of the ECO rounds
   * - OpenROAD-flow-scripts with the ASAP7 platform
     - the flow stages and the ECO rounds
   * - Yosys with ``read_slang``
     - synthesis, the generic netlist of the reset simulation, the cell models of the scan simulation
   * - OpenROAD
     - the flow's hooks, the ECO rounds, the views and the project's checks
   * - OpenSTA (``sta``)
     - timing the Liberty models in the view check
   * - Verilator
     - the bench and the scan shift simulation
   * - Icarus Verilog
     - the four-state reset simulation
   * - KLayout with its Python module
     - the GDS merge and the layout pictures
   * - Python 3
     - the design file list, the scan simulation and the view check
   * - GNU make, bash, coreutils and ``flock``
     - the build, the stage hashes and the ECO's routing lock

Status at the release
---------------------

The figures come from the runs routed-release and signoff-release (base) and eco-release and signoff-eco-release (ECO). Clock, port, supply and ECO figures for the integrator are given in the integration notes.

.. list-table::
   :header-rows: 1

   * - Result
     - Base (1.30 ns)
     - ECO (1.25 ns)
   * - Sign-off verdict
     - SIGNOFF PASS, 27 checks (run signoff-release); under ``--release`` SIGNOFF PASS, 29 checks with the lock and the record (run release-base)
     - SIGNOFF PASS, 28 checks (run signoff-eco-release); under ``--release`` SIGNOFF PASS, 30 checks with the lock and the record (run release-eco)
   * - Setup WNS in ``func`` at SS, TT and FF
     - +42.1, +201.0 and +223.4 ps at 1.30 ns
     - +53.5, +150.9 and +173.4 ps at 1.25 ns
   * - Hold WNS in ``func`` and ``shift`` at SS, TT and FF
     - +19.9, +12.4 and +2.7 ps
     - +19.4, +14.0 and +7.9 ps
   * - Endpoints under 50 ps of setup slack at SS (target check)
     - 2 of 17,216
     - 0 of 17,216
   * - Cells after routing (logic cells, all instances)
     - 70,685 standard cells and 12 macros; 153,644 instances with fill and taps
     - 70,716 standard cells and 12 macros; 153,671 instances with fill and taps
   * - Router violations, LVS
     - 0, clean
     - 0, clean
   * - Place check, target check, scan shift and reset simulations
     - all four passed
     - all four passed, at 1.25 ns
   * - View check
     - passed, 32 items (14 not judged)
     - passed, 32 items (14 not judged)

Closed and open
^^^^^^^^^^^^^^^

Every sign-off check of both revisions passes, and ``signoff/pending`` holds one row, which sign-off does not judge: the hold-buffer count, 5,997 hold buffers on 15,193 flops (39.5%) in the base and 11 more in the ECO revision, against the implementation plan's aim of under a third. The items that earlier runs left open (router violations and the LVS short beside the supply via stacks, port skew, clock-pin slew, data-pin slew and capacitance, hold at FF, macros facing away from their logic, and the ECO revision's slew misses and lost read response) are closed.

These weaknesses stay at release 1.0. The integration notes give what each means at the top level (DBA engine integration notes, Open items and known weaknesses).

- The outline follows the synthesized area, and the RTL of commit e9dbdfe made the die 0.432 um narrower than at the RTL freeze. A flow with the outline of the freeze pinned was run to the clock tree only (run trial-pinned-outline) and is not part of the release.
- The base's setup slack at SS is +42.1 ps, because the post-route repair's hold buffers sit on its worst path.
- The equivalence check against the RTL leaves 53 (base) and 52 (ECO) of 48,807 compare points to random simulation.
- Sign-off's DRC runs 68 of the 340 windows, and the memories are placeholders with empty GDS cells.
- The post-route repair and the ECO round route every signal net again, which takes about 80 minutes each. Routing only the changed nets beside the kept wires did not converge within two passes (run eco-changed-nets).
