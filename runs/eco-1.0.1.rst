ECO round of release 1.0.1
==========================

The ECO round at 1.25 ns starts from the base of run routed-1.0.1 after its hold round (``5_4_route_hold.odb``). It repairs slew and capacitance with 20% and 10% of margin, setup with 50 ps and hold with 8 ps, keeps the clock tree, and routes only the changed nets beside every held wire (``ECO_ROUTE=route_changed``). Both runs used 14 threads.

First run (ECO scripts of commit ba0d669)
-----------------------------------------

Before repair the base read +34.3 ps of setup slack at SS at 1.25 ns and +9.9 ps of hold slack at FF. The round repaired 17 slew misses (17 buffers) and one setup endpoint (7 cells resized: 2 up, 3 down, 2 Vt swaps), found no hold miss, and its estimate after repair read +65.5 ps of setup slack at SS. All 3,259 clock nets were held. The route then failed:

.. code-block:: text

   ECO route of changed nets: 22 cells new, moved or resized, 44 nets to route, 72583 nets to hold, 0 nets removed or left without a wire
   ECO route of changed nets: attempt 1 took 8.0 min and left 2 violations
   ECO route of changed nets: attempt 2 took 7.7 min and left 1 violations
   ECO route of changed nets: attempt 2 releases 0 held nets:
   violation type: Short
           srcs: net:clknet_split_498 net:net15534
           bbox = (202.5670, 11.2860) - (202.6040, 11.3040) on Layer M2

``net15534`` is driven by the new slew buffer ``load_slew15535`` (BUFx12f), which the round's legalization had put at (201.906, 11.070) um, right under an M2 wire of the clock leaf ``clknet_split_498``. The route never releases a clock net, so no attempt could move that wire, and the third attempt kept the short through its passes until the run was stopped. An earlier try of the first run had also marked the clock gates do-not-touch, and slew repair stopped on a gate's enable pin (RSZ-3006); the gates are left free since commit ba0d669.

Mend (commit 2feba2b)
---------------------

With ``ECO_CLOCK_KEEPOUT``, which the ECO round sets, ``eco/repair.tcl`` puts a placement blockage over every clock-net shape and via on M1 and M2, grown by the M2 spacing, while it legalizes the new and resized cells, and removes them afterwards. The base's hold round runs without it. The second run was started on the same base with ``make eco-timing ECO_BASE_STAMP=``, so that the base's hold round, whose stage hash changed with the script, was not run again.

.. code-block:: text

   ECO repair: 80413 placement blockages over the clock wires on M1 and M2
   ECO repair: 5 existing cells moved or changed footprint, 44 nets changed
   ECO route of changed nets: attempt 1 took 7.0 min and left 1 violations
   ECO route of changed nets: attempt 1 releases 1 held nets: _009415_

The one violation of the second run's first attempt is a short on M2 between the routed net ``net15527`` and the held data net ``_009415_``, which the second attempt releases to the router. No clock net was in a violation.

The second attempt routed the 48 nets clean:

.. code-block:: text

   ECO route of changed nets: attempt 2 routed 48 nets in 5.2 min of detailed routing, 0 violations, 0 opens, 7.1 min in this session
   wire diff: 72653 nets compared, 31 differ, 0 only in the base, 17 only in the result; 0 outside the 48 allowed nets: PASS
   ECO route of changed nets: done in attempt 2, other wires kept, 16.4 min in all
   ECO timing, routed, slow: setup WNS 65.2 ps TNS 0.0 ps, hold WNS 21.1 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 170.0 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
   Slew swap: pass 1, 3 pins over 304 ps, 1 drivers swapped
   touched PASS in the round: 22 of 72125 cells (0.03 %, at most 5 %), 17 added, 0 removed, 5 resized, 3 moved

No clock net is among the 31 nets whose wires differ from the base. The slew swap turned one data buffer (``place7888``, BUFx2) into its SLVT twin, with its wires kept. The round took 25 minutes from the start of the repair to the touched count, against more than one and a half hours for release 1.0's round, whose routing of every signal net took 85.8 minutes.

Sign-off of the ECO revision (run signoff-eco-1.0.1)
----------------------------------------------------

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine_eco.toml --record`` on the round's final database and GDS at 1.25 ns, and then the own checks, with the base's ``6_final.odb`` as the clock wires' reference. ``make eco-equiv``, ``make views FLOW_VARIANT=eco`` and ``make view-check FLOW_VARIANT=eco`` ran beside it.

.. code-block:: text

   SIGNOFF FAIL dba_engine_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

Setup WNS in ``func`` was +65.2 ps at SS, +145.8 ps at TT and +169.9 ps at FF at 1.25 ns, hold WNS +21.1, +14.3 and +9.7 ps in both modes, ``core_clk`` port skew 49.1, 35.5 and 27.4 ps (at most 62.5), clock-pin slew 46.2 ps at TT, IR drop 2.18% on VDD and 2.25% on VSS, and power 100.4 mW on the workload at TT. The frozen check found 0 changes in logic, pins, pin order, outline, clock tree and V7 to M9. ``make eco-equiv`` passed ``equiv`` and ``rtl``, with 56 of 48,803 compare points resting on 20,000 random cycles. The ECO views passed the view check (32 items, 14 not judged).

The routing check found 23 markers: the base's 9, and 14 more of the same kinds (corner spacing on M2, end-of-line keep-out and spacing on M3 and M4, one metal spacing on M4), each between a net that the round routed and a held wire. ``signoff/pending`` lists them under ``dba_engine_eco:routing``.

The own checks passed but one: place check, target check at 1.25 ns, scan shift simulation and four-state reset simulation. The clock wire check failed on 15 of 3,259 clock nets with ``no wire in the base``: delay-chain and leaf nets whose pins touch have no wire in the base or in the ECO revision, and the check counted a missing base wire as a fault. Commit 93b241f compares such a net like any other (it must stay without a wire), and the check then passed on the same two databases:

.. code-block:: text

   clock wires: 3259 clock nets, 15 of them without a wire in the base, 0 faults: PASS

Every clock net of the ECO revision has the base's shapes and wire encoding, so the round kept the clock tree whole, wires included. The gcd cases of ``eco/wire_diff_cases.sh`` passed again with the mended check (10 of 10), and it still failed on all 6 clock nets of the every-net route. The cases were not run on the engine.
