ECO routing of the changed nets beside held wires
=================================================

These runs try a second way to route only the nets that an ECO round changes, after the first one (run eco-changed-nets) left 2,048 violations and passed over the whole die. ``eco/route_changed.tcl`` reads the round's repaired database, in which ``eco/repair.tcl`` has taken the wires off every signal net, and the round's start database beside it. A net is held when both databases have it with the same pins and none of its cells is new, moved or of another footprint. The held net's wire is copied from the start database, and for the length of the route the net is made special, with its shapes given again as special wires. The router reads a special net's wires as fixed shapes and skips its pins in pin access, so it routes only the changed nets, from the guides of the round's global routing. The held nets then become ordinary nets again with their own wires and guides.

A held net whose M1 shapes come within M1 spacing of a changed cell is routed with the changed nets, since its wire may now overlap the cell's pins. An attempt that can be followed by another stops after 10 passes. If violations remain, the held nets that the router's DRC report names are released, and the next attempt runs in a new session, up to three attempts, the last with every pass. The routing session then checks every routed net for opens by joining its touching wire and pin shapes, fills the rows and writes the database and constraints. Once it has ended, the wires of every signal net are compared with the start database (``eco/wire_diff.py``, shapes and wire encoding) and the result is timed as in ``eco/route.tcl``. The script stops with an error on any router violation, open net, or differing wire of a net outside the routed list.

Five behaviours of the installed OpenROAD shaped the script. Each was seen in these runs before it was handled:

- The router destroys the wires of special nets when it writes its result back. The held net's own wire is therefore detached while the net is special and attached again afterwards.
- It checks the guides of every net against its pins, special nets included (DRT-0218). The held nets' guides are set aside during the route and created again from a copy.
- With the start database's access points on the held cells and none on the new and resized ones, it crashed while writing access points back (``dbITerm::setAccessPoint``). The pin access of every cell is cleared before the route, and the router computes it again for the cells of the routed nets only.
- A second ``detailed_route`` in one session starts from the first one's state and stopped on the released nets' guides (DRT-0218). Each attempt therefore reads the databases in a session of its own.
- The wire decoder returns a patch rectangle only through reference arguments, which Tcl cannot pass, so the copy reads each rectangle from the wire's encoding.

Small case
----------

``tests/wire_cases/gcd_eco.sh`` ran on ORFS's own ``gcd`` (stock configuration, 4 threads) in ``/var/cache/kyushu/eco-small`` (run eco-changed-nets-small). It routes the base and fills it, then makes the ECO with ``tests/wire_cases/eco_buffers.tcl``: an HB1xp67 delay cell ahead of each of the four endpoints with the least hold slack, and two inverters on the worst setup path sized up to the next drive. New and resized cells are legalized with every other cell locked, the wires come off every signal net, as in ``eco/repair.tcl``, and the changed nets are routed globally. Both routing scripts then start from this repaired database, the changed-net route and ``eco/route.tcl``, which routes every signal net from its guides. Run eco-changed-nets-stress did the same in ``/var/cache/kyushu/eco-stress`` with 30 delay cells and six inverters sized up. In each run the GDS of the base and of both results went through the platform's KLayout deck (``asap7.lydrc``).

.. list-table::
   :header-rows: 1

   * - Figure
     - small, changed nets
     - small, every net
     - stress, changed nets
     - stress, every net
   * - Nets routed
     - 13 (12 changed, 1 released on M1)
     - 435
     - 81 (72 changed, 9 released on M1)
     - 461
   * - Nets held
     - 422
     - none
     - 380
     - none
   * - Detailed routing
     - 0.1 min, 0 violations
     - 0.8 min, 0 violations
     - 0.5 min, 0 violations
     - 0.6 min, 0 violations
   * - Whole routing step, with timing
     - 18 s
     - 54 s
     - 45 s
     - 43 s
   * - Open nets among those routed
     - 0
     - not checked
     - 0
     - not checked
   * - Nets whose wires differ from the base
     - 9, and 4 new nets
     - 133, and 4 new nets
     - 48, and 30 new nets
     - 203, and 30 new nets
   * - KLayout DRC markers (base 41)
     - 41, the base's own
     - 44
     - 43
     - 53
   * - Hold WNS at the slow and fast corners
     - +6.6 ps, +34.2 ps
     - +4.5 ps, +33.1 ps
     - +16.1 ps, +41.5 ps
     - +14.0 ps, +40.3 ps

The held wires match the base exactly. In both runs the comparison found no difference outside the routed list, in shapes or in the wire encoding entry by entry. On a die 8.6 um wide there is little for either script to route, and with 30 buffers the changed-net step took as long as routing every net. In run eco-changed-nets-small the KLayout markers are the base's 41, at the same places. In run eco-changed-nets-stress the result has two more (M1.S.6 and V1.S.4) at one place, where a routed VIA12 of net ``_001_`` stands about 25 nm corner to corner from a held VIA12 of net ``net34`` on the pins of cell ``_356_``, against the deck's 27 nm. The router's rules pass that pair. The every-net route of the same ECO added 14 markers, 12 of them M4.S.5, and lost 2 of the base's. Timing on gcd is not a finding here, since its constraint is missed by about 790 ps at the slow corner by both scripts alike.

The release and the new session were tried on the stress ECO with the first two attempts held to one pass (``ECO_RETRY_ITERATIONS=1``). The first attempt left 3 violations and released the held net ``_176_``, the second left 3 and released ``net31``, and the third routed 83 nets with no violation, no open and every other wire kept.

.. code-block:: text

   ECO route of changed nets: 6 cells new, moved or resized, 12 nets to route, 423 nets to hold, 0 nets removed or left without a wire
   ECO route of changed nets: wires copied for 423 nets in 0 s, 1 released (touching a changed cell on M1 or named by an earlier attempt), 422 held as special nets
   ECO route of changed nets: attempt 1 took 0.1 min and left 0 violations
   wire diff: 441 nets compared, 9 differ, 0 only in the base, 4 only in the result; 0 outside the 13 allowed nets: PASS
   ECO route: detailed routing took 0.8 min and left 0 violations

The checks were each seen to fail. ``eco/wire_diff_cases.sh`` gives the comparison a result with a stub added to one held wire (written at run time by ``tests/wire_cases/alter_wire.tcl``), a file that is not a database, a missing database and a missing net list, and each failed as expected. The changed-net route was run again with two test edits (``tests/wire_cases/route_*.eco``), and it stopped with an error on a routed net whose wire was taken off and on a held net given a stub.

Engine
------

Run eco-changed-nets-engine made a small ECO with the same script on the post-route repaired database of a rebuild of the base that was running beside it (a copy of its ``5_4_route_repair.odb``), and routed it with the changed-net route under the machine's routing lock with 4 threads. Five delay cells went ahead of the ``u_ahb.req_addr`` flops with the least hold slack (about +9 ps before parasitics), and ``input38`` and ``_99577_`` were sized up. The other columns are the ECO round of run eco-release and the first trial, run eco-changed-nets, which routed that round's changes beside the kept wires as ordinary nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Every signal net (eco-release)
     - First trial (eco-changed-nets)
     - Held nets (eco-changed-nets-engine)
   * - ECO
     - 32 new or resized cells, 61 nets changed
     - the same
     - 7 new or resized cells, 13 nets changed
   * - Threads
     - 14
     - 6
     - 4
   * - Nets routed
     - 71,177
     - 62
     - 14 (13 changed, 1 released by the first attempt)
   * - Pin access
     - part of the routing time
     - 5.6 min
     - 4 s in the first attempt, 8 s in the second
   * - First pass
     - 25,376 violations
     - 36 min over the whole die, 2,048 violations
     - 8 s, 2 violations; in the second attempt 11 s, 12 violations
   * - End of routing
     - 0 violations after 6 passes, 85.8 min
     - about 1,900 violations when stopped in the second pass
     - first attempt 1 violation after 10 passes (0.9 min), second attempt 0 after 4 passes (0.8 min)
   * - Whole step
     - not recorded
     - not reached
     - 6.1 min with the wire copy, two attempts and the comparison, 8.6 min with timing
   * - Peak memory
     - 28.2 GB
     - about 24 GB
     - 6.1 GB for the process tree, sampled every 5 s
   * - Other wires
     - all routed again
     - kept as ordinary nets
     - 71,168 held, identical in shapes and encoding; 9 of the 71,232 nets compared differ, all routed

The one violation of the first attempt was a short on M2 between the routed net ``_15653_`` and the held net ``_43252_``, which the second attempt routed too. The copy of the 71,169 held wires took about a minute in each attempt. The round's own timing read setup WNS +42.1 ps and hold WNS +19.9 ps at SS, and hold WNS +2.7 ps at FF. Setup at SS and hold at FF are the repaired base's figures in run rebuild-release.

.. code-block:: text

   ECO route of changed nets: 7 cells new, moved or resized, 13 nets to route, 71169 nets to hold, 0 nets removed or left without a wire
   ECO route of changed nets: wires copied for 71169 nets in 64 s, 0 released (touching a changed cell on M1 or named by an earlier attempt), 71169 held as special nets
   ECO route of changed nets: attempt 1 took 0.9 min and left 1 violations
   ECO route of changed nets: attempt 1 releases 1 held nets: _43252_
   ECO route of changed nets: attempt 2 took 0.8 min and left 0 violations
   ECO route of changed nets: 0 of 14 routed nets open
   wire diff: 71232 nets compared, 9 differ, 0 only in the base, 5 only in the result; 0 outside the 14 allowed nets: PASS
   ECO timing, routed, slow: setup WNS 42.1 ps TNS 0.0 ps, hold WNS 19.9 ps TNS 0.0 ps

Two earlier forms of the script ran on the same ECO. In the first, the routing session itself started the next attempt, the two sessions together reached 7.9 GB, and a memory watch stopped the run. A light session of its own now runs the attempts one after the other. In the second, every attempt had 64 passes, and the first attempt spent 8.9 min on the one short, which no pass removed, before the second routed clean in 0.6 min. An attempt that can be followed by another now stops after 10 passes.

Weaknesses and what was not checked
-----------------------------------

The engine's ECO is smaller than the round of run eco-release. The ECO round selects the changed-net route by default (``ECO_ROUTE = route_changed`` in ``eco/eco.mk``), but no full round has run with it yet. The engine's result was not passed through the KLayout deck, sign-off or LVS, and the ECO's own buffers were not judged for timing, since the trial was about routing. A kept cell that has a pin on a routed net gets pin access for that pin alone, so the access pattern does not see a held via on the next pin, which is the likely cause of the two markers of run eco-changed-nets-stress. The router does not check held wires against new cells, since both are fixed to it. The M1 release covers overlap on M1 and V1 only, and KLayout found nothing of that kind on gcd. The held clock nets keep their wires and their non-default rule, but whether the router keeps the rule's wider spacing between them and the routed nets was not checked. The output keeps no access points on the held nets' pins, and a later routing computes them again. The release after a router error (held nets with M1 to M2 shapes over the changed cells) and the last attempt with every pass after an attempt without a net to release were not exercised, and neither were junctions in wires, which the router does not write.
