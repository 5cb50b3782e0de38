ECO round at 1.25 ns on the base of run routed-release
======================================================

``make eco`` ran the ECO round (``make eco-timing``, the flow variant ``eco_timing``) on the repaired database of run routed-release (``5_4_route_repair.odb``) with the ECO scripts of commits caaac8b and 5808f5e and 14 threads, and then the flow's final report and GDS into the variant ``eco``. The round is the one of run eco-timing with two changes: the HB delay cells are freed only for hold repair, and the base's slew swap runs on the round's routed and extracted database before the touched count. In run eco-timing the slew repair had buffered long wires with HB cells, and 4 data pins ended up to 0.344 ns against the 0.32 ns limit at SS. The sign-off figures are in run signoff-eco-release.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Start, on extracted wires at 1.25 ns
     - setup WNS -7.9 ps (TNS -13.0 ps) at SS, hold WNS +2.7 ps at FF, no slew or capacitance miss
   * - Slew and capacitance, 20% and 10% margins
     - 21 slew misses, 20 buffers
   * - Setup, 50 ps margin at SS
     - 4 endpoints, 2 size-ups and 3 Vt swaps
   * - Hold, 8 ps margin at FF
     - 14 endpoints, 11 hold buffers
   * - Legalization
     - 32 new or resized cells placed, 70,684 cells locked, 1 existing cell changed footprint
   * - Routing
     - wires taken off 71,177 signal nets and routed again from their guides: 0 violations after 6 passes (25,376 after the first), 85.8 min, peak 28.2 GB
   * - Slew swap
     - no pin over 304 ps at SS, no driver swapped
   * - Touched count
     - 33 of 70,697 cells (0.05%, at most 5%): 31 added, 0 removed, 2 resized, 0 moved, fill and tap cells not counted

The round's own timing on the routed wires read setup WNS +53.5 ps at SS and +173.1 ps at FF, and hold WNS +19.4 ps at SS and +7.9 ps at FF, with no slew or capacitance miss. The touched count compares the routed round with its start database by instance name, master and place, so a cell that the round added and then resized counts once, as added. The detailed routing shared the machine with the base revision's two sign-off runs (4 threads each, one after the other) and its views (2 threads).

.. code-block:: text

   ECO timing, before repair, slow: setup WNS -7.9 ps TNS -13.0 ps, hold WNS 19.9 ps TNS 0.0 ps
   ECO timing, before repair, fast: setup WNS 173.6 ps TNS 0.0 ps, hold WNS 2.7 ps TNS 0.0 ps
   ECO route: detailed routing took 85.8 min and left 0 violations
   ECO timing, routed, slow: setup WNS 53.5 ps TNS 0.0 ps, hold WNS 19.4 ps TNS 0.0 ps
   ECO timing, routed, fast: setup WNS 173.1 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps
   Slew swap: pass 1, 0 pins over 304 ps, 0 drivers swapped
   touched PASS in the round: 33 of 70697 cells (0.05 %, at most 5 %), 31 added, 0 removed, 2 resized, 0 moved
