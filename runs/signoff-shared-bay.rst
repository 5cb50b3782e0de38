Sign-off of the shared-bay layout
=================================

``scripts/signoff_all.sh`` ran ``signoff run signoff/dba_engine.toml --record`` (signoff 1.6d) on the final database and GDS of run routed-shared-bay, with the constraints of commit 622098a and the pending list of the same commit as this record, and then the project's own checks on the same database. ``runs/signoff.csv`` is its ``--record`` output. A first look with ``--only timing,routing,lvs,drc,ir`` on the same layout, with the older pending list, had given the same misses.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.003063 ns (at least 0), u_hint.beat_data[6]$_DFFE_PP_/QN to u_hint.decode_hint[45]$_SDFF_PP1_/D; 18 of 32292 endpoints miss
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst _097855_/A 0.3332 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 84.647 ps (at most 60), gen_lane[1].u_lane.ctx_ren[1]$_SDFF_PP0_/CLK; 9 of 15197 pins over
   SIGNOFF OPEN dba_engine (not signed off): 25 passed; open: slack, clocks, electrical

The shift mode fails on the same hold endpoints and slew pins as ``func``. Every other check passed, and the own checks passed too: place check, target check, scan shift simulation and four-state reset simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-routed-clock-layers
     - this run
   * - Setup WNS in func, SS / TT / FF (ps)
     - +88.0 / +199.2 / +221.8
     - +86.0 / +202.1 / +224.0
   * - Hold WNS, SS / TT / FF (ps)
     - +27.1 / +16.7 / +3.8
     - +7.4 / +3.1 / -3.1
   * - Port skew of core_clk, SS / TT / FF (ps)
     - 75.8 / 57.2 / 62.7
     - 42.7 / 31.8 / 25.1
   * - Clock-pin slew at TT
     - 222.4 ps, 1,353 pins over
     - 84.6 ps, 9 pins over
   * - Data pins over the slew limit at SS
     - 71
     - 7
   * - Drivers over their capacitance limit
     - 2
     - 0
   * - Router violations, shorts
     - 11, 3
     - 0, 0
   * - LVS
     - 1 short
     - clean
   * - IR drop, VDD / VSS
     - 2.19% (VSS)
     - 2.14% / 2.19%
   * - Power in func at TT (macros)
     - 98.04 mW (90.99)
     - 98.38 mW (90.97)
   * - Cells without fill and taps, cell area
     - 82,599 with fill, 12,150 um2
     - 71,384, 11,084 um2

Halving the M5 straps left IR drop where it was: the drop lies at the register-file macros, whose own grid is unchanged. The deck ran on 68 of the die's 340 windows and judged no marker there; 20,341 markers of 17 rules that stock blocks break too were not judged. Coverage stayed at 99.65% of lines and 98.81% of branches, and mutants at 93.3% (control 90.0%).

Worst paths
-----------

.. code-block:: text

   setup func SS
      Startpoint: u_core_rst_core.rst$_DFF_P_
      Endpoint: gen_builder[2].u_builder.gen_row[14].u_row_gate.u_icg
                                              1.4662   data required time
                                             -1.3803   data arrival time
                                              0.0860   slack (MET)
   hold func FF
      Startpoint: u_hint.beat_data[6]$_DFFE_PP_
      Endpoint: u_hint.decode_hint[45]$_SDFF_PP1_
                                              0.3144   data required time
                                             -0.3114   data arrival time
                                             -0.0031   slack (VIOLATED)
   hold func SS
      Startpoint: gen_lane[1].u_lane.hint_q[11]$_DFF_P_
      Endpoint: gen_lane[1].u_lane.u_hint_fifo.gen_entry[3].data[11]$_DFF_P_
                                              0.5373   data required time
                                             -0.5446   data arrival time
                                              0.0074   slack (MET)

The worst setup path at FF is the bounded reset input ``ahb_hreset_n`` into ``u_ahb_rst_core.first`` (+224.0 ps against its 1.3 ns bound).

The three misses are small and lie where the flow's repair worked on global-route parasitics. The post-route repair (``flow/route_repair.tcl``) repairs them on extracted parasitics and routes only the changed nets. Its trial on this layout upsized 15 clock drivers, added 3 slew buffers and 194 hold buffers, and left 424 nets to route again, but its detailed routing diverged and was stopped (run routed-shared-bay).
