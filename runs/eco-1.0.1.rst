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

@@SECOND@@
