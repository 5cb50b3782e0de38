DBA engine integration notes
============================

``dba_engine`` is the dynamic bandwidth allocation engine of an XGS-PON OLT. It serves four PON ports and 1,024 T-CONTs. It takes CTI hints from the fronthaul MAC on its east edge and DBRu reports from the burst receivers on its north edge, and it sends allocation structures to the four framers from its south edge. Software reaches its tables and registers over AHB-Lite on the west edge. The block is one flat level in ASAP7 with two reconciliation lanes, 12 memory macros and 15,191 scan flops. This is release 1.0.1. It comes in two revisions built from the same RTL (commit f73d3d7) on the same floorplan: the base revision runs ``core_clk`` at 1.30 ns and the ECO revision at 1.25 ns.

The behaviour at the ports and registers is defined in the interface specification (DBA engine interface) and is not repeated here. Figures of the base revision come from run routed-1.0.1c, its sign-off run signoff-1.0.1c and the target check run after it on the same database. Figures of the ECO revision come from run eco-1.0.1c and its sign-off run signoff-eco-1.0.1c. The outline, the pins and their order are release 1.0's.

Outline and pins
----------------

The die is 332.748 x 92.340 um, and the core is 330.588 x 88.020 um from (1.080, 2.160) um. The outline is the same in both revisions. The long edges face north, towards the burst receivers, and south, towards the framers. Inside the block, signals are routed on M2 to M7, and M8 and M9 carry only the supply mesh. The LEF abstract blocks all layers that the block uses over its whole outline, so you cannot route top-level nets across the block. Connect to it at its pins only.

Signal pins
^^^^^^^^^^^

The 717 signal pins lie on the die edge, each 0.192 um deep and one track (0.024 um) wide. East and west pins are on M4, and north and south pins are on M5. Each edge's pins are spread evenly over a fixed span, in the order of the second table, with the bits of a bus in ascending order. The order runs from south to north on the east and west edges, and from west to east on the north and south edges.

.. list-table:: Pin spans
   :header-rows: 1

   * - Edge
     - Layer
     - Track span (um)
     - Pins
   * - West
     - M4
     - y = 36.780 to 55.500
     - 134
   * - North
     - M5
     - x = 102.876 to 223.356
     - 168
   * - South
     - M5
     - x = 102.876 to 223.356
     - 285
   * - East
     - M4
     - y = 36.780 to 55.500
     - 130

.. list-table:: Signal groups in placement order
   :header-rows: 1

   * - Edge
     - Group
     - Ports
     - Pins
   * - West
     - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - 97
   * - West
     - Clocks and resets
     - ``ahb_hclk``, ``ahb_hreset_n``, ``core_clk``, ``core_rst_n``
     - 4
   * - West
     - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
   * - North
     - DBRu reports
     - ``dbru<p>_valid``, ``dbru<p>_ready``, ``dbru<p>_data[39:0]`` for p = 0, 1, 2 and 3 in turn
     - 168
   * - South
     - Framers 0 and 1
     - ``alloc<p>_valid``, ``alloc<p>_ready``, ``alloc<p>_last``, ``alloc<p>_data[63:0]`` for p = 0, then p = 1
     - 134
   * - South
     - Frame timing
     - ``frame_start``, ``frame_index[15:0]``
     - 17
   * - South
     - Framers 2 and 3
     - as framers 0 and 1, for p = 2, then p = 3
     - 134
   * - East
     - CTI hints
     - ``cti_valid``, ``cti_ready``, ``cti_data[127:0]``
     - 130

The tables are derived from the floorplan scripts and the port list of the interface specification (DBA engine interface, Ports). ``flow/pin_edges.tcl`` lists the port patterns of each edge in placement order. ``flow/pins.tcl`` spreads an edge's pins evenly over the tracks of its first layer, and it adds a second layer (M6 on the east and west edges, M7 on the north and south edges) only when the first has too few tracks. The east and west spans are the gap between the two register files at each end of the strip, starting and ending 1 um inside it: 36.780 to 55.500 um (first and last track). The north and south spans are pinned at release 1.0's, 102.876 to 223.356 um (``DBA_PIN_SPANS`` in ``flow/floorplan.mk``), since the inner register-file columns that first bounded them move with the synthesized area; the floorplan stops if a pinned span leaves the centre between those columns, less their 2 um halos and 1 um. Every pin fits on the first layer, so no pin is on M6 or M7. The floorplan step prints each edge's pin count, span and layers in its log, and the footprint check (``make footprint-check``) compares the LEF abstract's outline and every pin with release 1.0's record (``signoff/footprint-1.0.json``). For the exact pin shapes, use the LEF abstract.

Note that some pins carry nothing. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are not read, and neither are ``cti_data[33:24]`` and ``cti_data[97:88]``, the fraction bits of each record's slot time. ``alloc<p>_data[15]`` (FWI) is always 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``core_clk``
     - 1.30 ns (base), 1.25 ns (ECO)
     - hint and report intakes, pass control, lanes, crossbar, builders, core side of the register crossing (``cfg_regs``)
     - 40
     - 10
   * - ``ahb_hclk``
     - 2.0 ns
     - AHB-Lite slave (``ahb_slave``)
     - 60
     - 10

The two clocks are asynchronous to each other, and you should treat them as unrelated at the top level. ``core_clk`` is shared with the framers and the burst receivers, and its port paths are timed as synchronous paths to them (see Port budgets). Each clock has one tree inside the block, built from its pin. Registers are clock-gated by 262 ICG cells of the kit, whose test enable is ``scan_en``. No port register is behind a clock gate.

.. list-table:: Clock figures
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Mean ``core_clk`` insertion delay at the registers and macros, slow and fast corners, and the spread of all sinks (target check)
     - 483.1 ps (slow), 290.4 ps (fast); skew 223.7 and 142.1 ps
     - 483.2 ps (slow), 290.4 ps (fast); skew 224.4 and 142.5 ps
   * - Farthest port register from the mean of ``core_clk``, at SS, TT and FF
     - 59.2, 47.8 and 41.5 ps, none of 683 port registers over 65 ps
     - 59.4, 48.0 and 41.7 ps, none of 683 over 62.5 ps
   * - Clock-pin slew at TT, worst and pins over 60 ps
     - 59.3 ps, none over
     - 57.0 ps, none over

Resets
^^^^^^

Both reset pins are active low. Each pin feeds one synchronizer in each clock domain, so that a reset of either domain also clears its side of the register crossing.

.. list-table::
   :header-rows: 1

   * - Pin
     - Synchronizer on ``core_clk``
     - Synchronizer on ``ahb_hclk``
   * - ``core_rst_n``
     - ``u_core_rst_core``
     - ``u_core_rst_ahb``
   * - ``ahb_hreset_n``
     - ``u_ahb_rst_core``
     - ``u_ahb_rst_ahb``

A synchronizer is two flops that sample the pin, and each register takes a synchronous reset from the synchronizer of its domain. Both the assertion and the release of a reset therefore pass through two flops, and the block has no asynchronous reset. A reset has no effect while the clocks are stopped. Hold a reset low for at least four cycles of both clocks, with both clocks running (DBA engine interface, Clocks and resets). Inside the block each reset pin is bounded to one ``core_clk`` period from the pin, with no hold check.

Register crossing
^^^^^^^^^^^^^^^^^

An AHB-Lite access to the core's registers and tables crosses from ``ahb_hclk`` to ``core_clk`` and back through a four-phase handshake with held data.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Crossing
   * - ``req``
     - ``u_ahb`` (``ahb_hclk``)
     - ``u_cfg`` (``core_clk``)
     - two-flop synchronizer ``u_cfg.u_req_sync``
   * - ``ack``, ``core_ready``
     - ``u_cfg``
     - ``u_ahb``
     - two-flop synchronizer ``u_ahb.u_sync``
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - ``u_ahb``
     - ``u_cfg``
     - held while ``req`` is high, loaded after the synchronized ``req``
   * - ``ack_rdata``, ``ack_error``
     - ``u_cfg``
     - ``u_ahb``
     - held while ``ack`` is high and through a core reset, taken after the synchronized ``ack``

The payload is held until the other side has seen the synchronized request or acknowledge, so it needs only a bound on its delay. The response registers have no reset, because a core reset clears ``ack`` up to two ``ahb_hclk`` cycles before the slave's synchronized copy falls, and the slave takes the response in that window. A read caught by a core reset therefore ends with ERROR or with the data read before the reset. The functional constraints bound all paths between the two clocks to one ``core_clk`` period with ``set_max_delay -ignore_clock_latency`` and check no hold between them. The SDC views carry these exceptions, and you must keep them if you time the flat netlist at the top level. The timing models hold no path between the clocks.

Accesses to the core have wait states. An access to the SLA or context table waits until the running pass has ended, which can take a whole pass (DBA engine interface, Table accesses), so allow for it in any bus timeout.

Port budgets
------------

The input and output delays of the functional constraints (``constraints/func.sdc``) are the part of each cycle that lies outside the block. They count from the clock arrival at the block's port registers, not from the clock pin. The reference is the register whose clock arrives nearest the mean arrival of its clock at every corner. The budgets therefore hold at the top level when the registers that drive and take the block's ports see the clock at that mean arrival. Sign-off holds the port registers within 5% of the period of the mean, which is 65 ps for ``core_clk`` in the base revision, 62.5 ps in the ECO revision and 100 ps for ``ahb_hclk``.

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Outputs
     - Clock
     - Maximum delay outside (ps)
   * - CTI hints
     - ``cti_valid``, ``cti_data``
     - ``cti_ready``
     - ``core_clk``
     - 550
   * - DBRu reports
     - ``dbru<p>_valid``, ``dbru<p>_data``
     - ``dbru<p>_ready``
     - ``core_clk``
     - 470
   * - Framers and frame timing
     - ``alloc<p>_ready``, ``frame_start``, ``frame_index``
     - ``alloc<p>_valid``, ``alloc<p>_data``, ``alloc<p>_last``
     - ``core_clk``
     - 500
   * - Scan and core reset
     - ``scan_en``, ``scan_in``, ``core_rst_n``
     - ``scan_out``
     - ``core_clk``
     - 20% of the period (260 base, 250 ECO)
   * - AHB-Lite and fabric reset
     - the other ``ahb_h*`` inputs, ``ahb_hreset_n``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``ahb_hclk``
     - 1,000

All minimum delays are 0, so the data at a port must not change before the reference arrival. Sign-off assumes a BUFx4_ASAP7_75t_R driving each input and 4 fF on each output. The budgets in picoseconds are the same in both revisions, so in the ECO revision the block has 50 ps less of each ``core_clk`` cycle. Only the scan ports and ``core_rst_n`` scale with the period.

Scan
----

All registers are rising-edge scan flops (SDFH) with its scan enable on ``scan_en``. The 15,191 flops form 16 chains, chain i running from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched after global placement, so the RTL ties ``scan_out`` low, and only the layout netlists contain the chains.

Each flop passes its inverted output (QN) to the next scan input, so the data is inverted at each flop. The hold delay cells and the port buffers on a chain do not invert. A chain of 949 flops therefore returns a pattern inverted, and a chain of 950 flops returns it true.

.. list-table::
   :header-rows: 1

   * - Flops
     - Chains
     - ``scan_out`` against ``scan_in``
   * - 949
     - 0, 1, 3, 5, 7, 8, 10, 12, 14
     - inverted
   * - 950
     - 2, 4, 6, 9, 11, 13, 15
     - true

The lengths follow from the stitch, which cuts the flops into 32 bands of equal count and gives each chain two of them. The stitch writes the length, end flops and lockup latches of each chain to ``build/flow/reports/asap7/dba_engine/base/scan_chains.txt``. The ECO rounds keep the flops and their order in each chain.

Each chain holds its ``ahb_hclk`` flops first and its ``core_clk`` flops after them, so it changes domain at most once, from ``ahb_hclk`` to ``core_clk``. Where it does, a DLLx1 latch (``scan_lockup_<i>``) on the clock of the last ``ahb_hclk`` flop drives the first ``core_clk`` flop. The latch is open while its clock is low, so with both clocks rising together it adds no shift cycle, and a chain shifts in as many cycles as it has flops. Which chains cross depends on the placement. The base layout has 4, on chains 7 to 10 (runs routed-1.0.1b and routed-1.0.1c, which share their placement).

Shift timing
^^^^^^^^^^^^

The shift constraints (``constraints/shift.sdc``) describe the tester:

- Both clocks run at 10 ns (100 MHz), with one period and phase, from the tester.
- ``scan_en`` is held at 1.
- All inputs and outputs have a budget of 2.0 ns outside, counted from the mean clock arrival as in functional mode.
- Setup uncertainty is 60 ps and hold uncertainty 10 ps on both clocks.
- No hold is checked from the registers that launch a handshake crossing (``u_ahb.req*``, ``u_cfg.ack*`` and the core's ready register, ``init_done`` in the RTL, which synthesis names ``u_cfg.core_ready$_SDFF_PP0_`` after its alias) to the other clock, because with ``scan_en`` at 1 the D inputs that take the handshake load nothing.
- Both reset inputs are bounded to one shift period with no hold check, because the tester holds them inactive.

The chain links, the lockup latch links included, keep their hold checks. ``scan_en`` reaches its 15,453 loads through a buffer tree of its own. In functional mode ``scan_en`` is held at 0 by case analysis.

The block comes with shift constraints only. There are no capture-mode constraints, no ATPG patterns and no fault coverage figure. Shift is checked by the project's scan shift simulation (``make scan-sim``), which flushes a pattern through all 16 chains of the routed netlist.

Power
-----

The block has one supply pair, VDD and VSS, with no power domain or switch. Its supply pins are the M9 straps of the mesh. The straps run north to south, 0.8 um wide, with a VDD and VSS pair every 10.8 um across the width of the block. Connect the top-level grid to each pair.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every cell row
     - 0.018
     - row pitch
   * - M5
     - straps over the core
     - 0.12
     - 10.8
   * - M5
     - straps over the macros, to their M4 supply pins
     - 0.12
     - 2.7
   * - M8
     - mesh, VDD and VSS 0.4 um apart
     - 0.8
     - 10.8
   * - M9
     - mesh and supply pins, VDD and VSS 0.4 um apart
     - 0.8
     - 10.8

M6 and M7 carry no power. The via stacks from the M5 straps to M8 are at most four cuts tall, to keep M6 shapes under the maximum width of the layer and to leave M6 tracks free under the straps.

Sign-off computes the static IR drop and allows at most 3% on each rail. The analysis counts each SRAM at 6.0 mW and each register file at 3.0 mW. Power is the sign-off figure in ``func`` at TT, with the switching activity of the bench's workload run.

.. list-table:: Supply figures
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - IR drop on VDD
     - 2.13% (14.9 mV)
     - 2.18% (15.3 mV)
   * - IR drop on VSS
     - 2.20% (15.4 mV)
     - 2.25% (15.7 mV)
   * - Power in ``func`` at TT on the workload run, and the macros' part of it
     - 98.35 mW, of which the macros 90.97 mW
     - 100.26 mW at 1.25 ns, of which the macros 92.62 mW

The macros' power comes from the kit's placeholder memory views and makes up most of the figure (90.97 of 98.35 mW in run signoff-1.0.1c), so replace it with the figures of the memories that you use.

Memories
--------

Each lane has two single-port SRAMs, banked by the row's most significant bit, and four register files, 12 macros in all (DBA engine implementation plan, Memories).

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Instances in lane l (l = 0, 1)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - ``gen_lane[l].u_lane.u_sla.u_mem``, ``gen_lane[l].u_lane.gen_high.u_sla_high.u_mem``
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8
     - ``u_ctx_even.u_mem``, ``u_ctx_odd.u_mem``, ``gen_high.u_ctx_even_high.u_mem``, ``gen_high.u_ctx_odd_high.u_mem`` under ``gen_lane[l].u_lane``

The SRAMs stand upright (R0 or MY), so that their M4 pins stay on a horizontal layer. From west to east the strip holds the fabric logic, lane 0, the centre and lane 1, with the hint intake at the east end. Each lane's two SRAMs face each other across a shared bay. Its four register files stand in two columns at the ends of the lane, and each column has one register file flush with the north edge and one flush with the south edge.

The memories are the kit's placeholders, which have no layout. ``flow/final.mk`` sets ``GDS_ALLOW_EMPTY`` to ``fake.*``, so the GDS holds an empty cell for both ``fakeram_256x128`` and ``fakeregfile_128x64``, with nothing but the cell's name. You must put real memory layouts in these cells before chip-level DRC and LVS. The macros' footprints, pins and blockages are those of the kit's LEF files.

The macros also have a typical-only Liberty view, which the flow and sign-off read at the slow and fast corners alike. The constraints derate their cells by 10%, against 5% for the standard cells, so any timing figure that involves a macro is an estimate. Each macro clock pin has a BUFx4 of its own, driven from a point of the tree that arrives at least 100 ps before the registers beside the macro, so that a macro captures no later than the registers that feed it launch. The kit's register file model has other ports than its LEF, so the bench and sign-off use the project's behavioural models of both macros.

Registers and tables
--------------------

The AHB-Lite slave decodes a 64 KiB window (``ahb_haddr[15:0]``) and accepts only 32-bit accesses to word-aligned addresses. Other sizes, unmapped addresses, writes to read-only locations and accesses while the core is in reset or clearing its memories end with an ERROR response. The map is defined in the interface specification (DBA engine interface, AHB-Lite), and the SLA entry in the same specification (T-CONTs and Alloc-IDs).

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
     - Access
   * - 0x0000 to 0x3FFC
     - SLA entry and prediction slots of each T-CONT, 16 bytes each
     - SLA words RW, prediction slots RO
   * - 0x4000 to 0x5FFC
     - context entry of each T-CONT, 8 bytes each
     - RO
   * - 0x6000 to 0x6018
     - control, Alloc-ID base, capacity, overhead, framer wait, status, pass length
     - RW and RO
   * - 0x6040 to 0x607C
     - non-assured budget of each lane and port (lanes 2 and 3 read 0)
     - RW
   * - 0x6100 to 0x6120
     - 32-bit saturating event counters
     - RO
   * - 0x6130 to 0x613C
     - 32-bit saturating framer drop counter of each port
     - RO

After a core reset the lanes clear their memories in 256 cycles, and ``STATUS.ready`` is set when they have finished. Every T-CONT is then disabled until software writes its SLA entry. With two lanes a pass takes 1,024 cycles.

Revisions
---------

The ECO revision is the base revision's routed database after timing ECO rounds at 1.25 ns. The rounds may resize, Vt-swap, buffer and move standard cells only. They keep the logic, the pins and their order, the outline, the clock tree and the layers from V7 to M9, and the ECO sign-off checks that these are unchanged. The interface, the register map, the pins and the floorplan are therefore the same in both revisions, and you can exchange one revision's views for the other's without changing the top-level floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - ``core_clk`` period
     - 1.30 ns
     - 1.25 ns
   * - Design description
     - ``design.json``
     - ``design_eco.json``
   * - Sign-off configuration
     - ``signoff/dba_engine.toml``
     - ``signoff/dba_engine_eco.toml``
   * - Flow variant and view folder
     - ``base``
     - ``eco``
   * - Layout
     - synthesis to GDS
     - the base layout with new, resized and moved standard cells; only the nets whose pins or cells changed are routed again, and every clock net keeps the base's wires

The ECO makes one round with these repairs, in this order, and then a round of hold repair alone:

.. list-table::
   :header-rows: 1

   * - Repair
     - Means
     - Margin
   * - Slew and capacitance
     - buffering and sizing to the Liberty limits
     - 20% on slew, 10% on capacitance
   * - Setup at 1.25 ns
     - Vt swap, size up, buffering, load splitting, size down (no pin swap or gate cloning)
     - 50 ps of setup slack at SS
   * - Hold
     - hold buffers, with the HB delay cells allowed only here
     - 8 ps of hold slack at FF
   * - Slew swap, after routing
     - SLVT twins for the LVT drivers of pins over 304 ps at SS on the extracted wires
     - 5% under the 0.32 ns limit

The hold margin is smaller than the setup margin because the base's post-route repair and hold round already leave every endpoint just above their own 10 ps hold margin, and no hold budget follows the period. After the repairs the round routes only the nets whose pins changed or whose cells are new, moved or of another footprint (``eco/route_changed.tcl``). Every other net, each clock net among them, keeps the base's wires, which the router sees as fixed shapes. The round keeps the clock cells do-not-touch, keeps new cells from under the clock wires on M1 and M2 while it legalizes them, and never routes a clock net again. After routing, the router's rule check runs around the routed nets, and the nets of any marker between a routed net and a kept wire are routed again. The ECO sign-off then compares every clock net's wires with the base's (own check ``clock-wires``). At most 35% of the cells may be SLVT, and at most 5% of the base's instances may be added, resized, moved or removed, fill and tap cells aside. Only new cells and cells whose footprint changed are legalized, and the other cells stay where they are. A Vt swap keeps the footprint and the place. The round starts from the base's database after its hold round and before the slew swap (``5_4_route_hold.odb``). In release 1.0.1 (run eco-1.0.1c) the first round found +36.2 ps of setup slack at 1.25 ns at SS and +7.2 ps of hold slack at FF before repair. It repaired 29 slew misses (26 buffers, 3 resized cells), setup at its 50 ps margin with one load-splitting buffer and 4 resized cells (2 sized up, 2 Vt swaps), and 2 hold endpoints (2 hold buffers), and routed 74 nets in all, 72,411 held, with 16 rule-check markers mended by one fix session, which put keep-outs over the 4 markers against clock wires. Routed, it read +38.3 ps of setup slack at SS and -4.5 ps of hold slack at FF. A second round (``make eco-hold``) repaired hold alone: 3 endpoints, 3 hold buffers, 7 nets routed, and then read +38.3 ps of setup slack at SS and +9.6 ps of hold slack at FF. Neither slew swap found a pin over 304 ps. The two rounds touched 39 of the base's 71,964 instances (0.05%): 32 added, 7 resized and 3 moved. The touched count runs after routing and the slew swap.

Release 1.0's round took the wires off every signal net, the clock nets included, and routed them all again, so its clock figures moved although no clock cell changed (mean ``core_clk`` insertion at SS from 471.5 to 473.1 ps, port skew from 43.6 to 44.0 ps, run signoff-eco-release).

Hand-off views
--------------

``make views`` writes the views of a revision to ``build/views/<variant>/``, where the variant is ``base`` (the default) or ``eco`` (``make views FLOW_VARIANT=eco``). The views are made from the variant's routed database and GDS, which must be built first.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dba_engine.gds``
     - The layout, with filler cells, no metal fill (the platform gives no fill rules) and empty memory cells.
   * - ``dba_engine.lef``
     - Abstract with the pins as routed and all occupied layers blocked over the whole outline.
   * - ``dba_engine.v``
     - Netlist without supply pins and without fill, decap and tap cells.
   * - ``dba_engine_pg.v``
     - Netlist with VDD and VSS and all cells.
   * - ``dba_engine.spef``
     - Parasitics extracted with the platform's rules. ASAP7 has one set of extraction rules, so this one file serves all corners.
   * - ``dba_engine_func.sdc``, ``dba_engine_shift.sdc``
     - Each mode's constraints, read against the built tree with SS, TT and FF loaded and written whole. The ``func`` file is at the revision's ``core_clk`` period.
   * - ``dba_engine_ss.lib``, ``dba_engine_tt.lib``, ``dba_engine_ff.lib``
     - Timing models (libraries ``dba_engine_ss``, ``dba_engine_tt`` and ``dba_engine_ff``, cell ``dba_engine``) of ``func`` at the revision's period.

The SDC views keep the board driver and load of the constraints, and their port delays name the reference register inside the block with ``-reference_pin``. Use them with the netlist and SPEF, where that pin exists.

Each timing model is written with only the libraries of its corner loaded, because with several corners loaded each model took the slow corner's clock-to-output delays. The models are written from the functional constraints without ``set_driving_cell`` and ``set_load``, so their arcs start from ideal edges at the ports, and your drivers and loads apply at the top level. ``make view-check`` compares the abstract's pins and size with the routed database, and the SS and FF models with its flat timing, port group by port group. Each port must lie within 10 ps. It does not judge output hold, because the models give the clock-to-output arcs the late arrival only, nor the reset inputs, whose ``set_max_delay`` bounds the models cannot carry. The models' check arcs carry no derate. Time hold at the block's outputs and the reset bounds with the netlist, SPEF and SDC views. On the base views of run routed-1.0.1c and on the ECO views of run eco-1.0.1c, the view check passed 32 items each, and 14 were not judged in each (its report lists them).

Open items and known weaknesses
-------------------------------

These weaknesses come with the design and the kit, and they stay at the release:

.. list-table::
   :header-rows: 1

   * - Item
     - What it means for you
   * - Placeholder memories
     - Empty GDS cells, typical-only timing with a 10% derate, power from the placeholder views. Timing and power that involve a macro are estimates.
   * - No metal fill
     - The GDS has filler cells but no metal fill. Fill it at the chip level.
   * - Partial DRC
     - In run signoff-1.0.1c the deck ran 258 rules on 68 of the 340 windows, and 19,805 markers in 17 rules that stock blocks also break were not judged. Run chip-level DRC over the block.
   * - No antenna rules
     - ASAP7 has no antenna rules, so no antenna check was made.
   * - One SPEF
     - The same parasitics serve all corners.
   * - Timing models
     - Compared with flat timing at SS and FF only, with the gaps given under Hand-off views. The TT model is not compared.
   * - Scan
     - Shift constraints only, with no capture-mode constraints, ATPG patterns or fault coverage.
   * - Pass time
     - With two lanes a pass takes 1,024 cycles, against 512 planned for four lanes. The locked limits now set 1,024 cycles for two lanes.

Release 1.0.1 is signed off in both revisions. Sign-off of the base revision (run signoff-1.0.1c) and of the ECO revision (run signoff-eco-1.0.1c) gave SIGNOFF PASS in ``func`` and ``shift`` at SS, TT and FF. The ``core_clk`` port registers stand within 59.2 ps of their mean at SS in the base and 59.4 ps in the ECO revision, against 65 and 62.5 ps, so budget each ``core_clk`` port at the top level with that spread; the latest is ``gen_lane[0].u_lane.file_wmask[144]`` in both. The open items are listed in ``signoff/pending``, the hold-buffer count among them: 6,735 hold buffers on 15,191 flops (44.3%), against the implementation plan's aim of under a third.

Release 1.0 (RTL of commit e9dbdfe) is signed off in both revisions (runs signoff-release and signoff-eco-release, SIGNOFF PASS) and is rebuilt from commit b20de11 (DBA engine release 1.0). Its outline and pins are those of release 1.0.1.
