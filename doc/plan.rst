DBA engine implementation plan
==============================

The DBA engine computes one bandwidth map for each upstream frame on four XGS-PON ports. An OLT with 16 PON ports has four engines, and each engine serves four ports and 1,024 T-CONTs. Each frame start launches a pass in which four reconciliation lanes visit every T-CONT once, merge its CTI prediction with its last DBRu report, apply the SLA shares, and send the grant to the BWmap builder of the T-CONT's port. The builders turn the grants into allocation structures with start times for the framers. This page is the implementation plan: the units, the clocking, the floorplan and the sizes and margins they follow from. What is seen at the ports and registers is specified in the interface specification (DBA engine interface).

The engine is one flat level, ``dba_engine``, implemented in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks. The base revision is signed off at 1.30 ns (769 MHz), and an ECO revision lifts it to 1.25 ns (800 MHz) by timing ECO rounds on the routed database.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
     - Placement
   * - ``u_hint``
     - ``hint_intake``
     - CTI beat register, record split, Alloc-ID and frame windows, bytes to words, credit-controlled bus to each lane
     - east end
   * - ``u_report``
     - ``report_intake``
     - four DBRu port registers, Alloc-ID window, 4x4 round-robin switch, credit-controlled bus to each lane
     - centre, under the north pins
   * - ``u_pass``
     - ``pass_control``
     - frame start, pass start conditions, distance, step issue and pauses, pass-start copies of the control registers
     - centre
   * - ``gen_lane[l].u_lane``
     - ``recon_lane``
     - context schedule, reconciliation pipeline, report merge and bypass, hint and table read-modify-writes, memory clear
     - one bay each
   * - ``u_xbar``
     - ``grant_xbar``
     - steers each lane's grant to the builder of its port, in lane order
     - centre, south
   * - ``gen_builder[p].u_builder``
     - ``bwmap_builder``
     - prefix offsets, running start time, capacity cut, output FIFO, ``last`` and end markers, framer wait
     - centre, over the south pins
   * - ``u_ahb``
     - ``ahb_slave``
     - AHB-Lite protocol and error decode on ``ahb_hclk``, fabric side of the crossing
     - west end
   * - ``u_cfg``
     - ``cfg_regs``
     - core side of the crossing, control registers, counters, table access routing
     - west end

The wrappers ``sram_sp_256x128``, ``rf_1r1w_128x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync`` hold every kit macro, clock gate and synchronizer, so that no unit instantiates a kit cell directly.

Memories
--------

Each lane owns one single-port SRAM and two register files, 12 macros in all.

.. list-table::
   :header-rows: 1

   * - Instance in each lane
     - Macro
     - Size (um)
     - Contents
   * - ``u_sla``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - SLA entry (64 bits) and four 16-bit prediction slots, one row for each T-CONT of the lane
   * - ``u_ctx_even``, ``u_ctx_odd``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - context entry (occupancy, tag, credit, g_last, g_prev) of the even and odd rows

The single port of the SRAM serves the pass read, the pass write-back, hints and AHB-Lite. The SRAM has no write mask, so every write that changes part of a row is a read-modify-write. The register files have one read and one masked write port, which lets a report write occupancy and tag while the pass writes credit and grants to the other file. The kit's register file model has other ports than its LEF, so the project has its own behavioural models of both macros. Every timing figure that involves a macro rests on a typical-only Liberty view with a 10% derate and is an estimate.

Lane count
^^^^^^^^^^

``LANES`` is a parameter of 4 or 2. Three lanes are not supported, because neither 1,024 rows nor 12 macros divide by three. With two lanes each lane has two SRAMs banked by the row MSB (``u_sla`` for rows 0 to 255 and ``gen_high.u_sla_high`` for rows 256 to 511) and four register files, so the macro count stays 12 and a pass takes 1,024 cycles.

The engine is built with two lanes. The lane count was set from the first synthesis, to come nearest the planned 50,000 cells as placed (runs trial-four-lanes and placement-two-lanes):

.. list-table::
   :header-rows: 1

   * - Lanes
     - Generic cells (Yosys ``synth``)
     - ASAP7 cells after synthesis
     - Flops
     - Pass (cycles)
   * - 4
     - 89,747
     - 101,486
     - 25,413
     - 512
   * - 2
     - 49,800
     - 60,793
     - 15,193
     - 1,024

Most of the difference lies in the four builders. Each builder's output FIFO must absorb every grant that is in flight when a pause takes hold, up to ``LANES`` grants a step, and with four lanes the four builders alone held about 15,000 flops. Two lanes halve both the FIFO depth and the lane logic. The price is a pass of 1,024 cycles, which still leaves a frame of 125 us (about 96,000 core cycles) far more than enough time, but which misses the pass-time goal of 512 cycles in the locked limits. That goal was stated for four lanes and stays on the pending list until it is set again for two.

Clocks and resets
-----------------

``core_clk`` runs the intakes, lanes, builders and ``cfg_regs``. ``ahb_hclk`` runs only ``ahb_slave``. Both enter at the west edge. Each reset pin has two ``reset_sync`` instances, one for each domain, so that a reset of either domain clears both sides of the AHB-Lite crossing.

The crossing is a four-phase handshake with held data. The fabric side holds the address, direction and write data while ``req`` is high. The core side samples them only after ``req`` has passed its two-flop synchronizer, and holds its read data and error flag while ``ack`` is high. The payload therefore needs only a bound on its delay, which the constraints set with ``set_max_delay -ignore_clock_latency`` and no hold check.

In scan shift both clocks come from the tester at one period and phase, and ``scan_en`` is 1, so the D inputs that take the handshake load nothing. The shift constraints keep the setup of the crossing paths at the shift period and check no hold from the registers that launch a crossing to the other clock, nor from the reset inputs, which the tester holds inactive. A chain that passes between the clocks does so through a lockup latch on the launching clock, and that link keeps its hold check. Without these bounds the sign-off timed the handshake and the reset inputs in shift as synchronous paths, with hold misses down to -474.5 ps across the clock trees' 0.36 ns difference (run signoff-routed-two-lanes).

Pass schedule
-------------

The lanes step together, one step every two cycles. In a step each lane reads one SLA row and one context row in its first cycle and leaves the second cycle for write-back. With L lanes of R = 1,024 / L rows, lane l reads row (k + l R / L + N) modulo R at step k, so that with either usual port map the L grants of a step reach L different builders. A pass therefore takes R steps, or 2 R cycles: 1,024 with two lanes.

Lane pipeline
^^^^^^^^^^^^^

Pass control issues a step at edge X. The lane's port registers take it at X + 1, the macro address register at X + 2, and the macros read at A = X + 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - A
     - SRAM and register file read. A report written at this edge to the row is caught.
   * - A + 1
     - Macro outputs registered (SRAM outputs are never used before a register). A report written at this edge is caught.
   * - A + 2
     - Merge: the newest report, the history shift and the grants in flight, the credit accumulate, fixed plus assured.
   * - A + 3
     - Reported occupancy less grants in flight, demand against the prediction.
   * - A + 4
     - Rest of the demand after the fixed and assured shares.
   * - A + 5
     - Non-assured grant: minimum of the rest, the credit and the lane's budget for the port.
   * - A + 6
     - Budget subtract, grant saturation and one-word poll, credit update. The grant leaves for the crossbar.
   * - A + 7
     - Context write-back (never the occupancy).

The budget is the only loop of the lane. Its minimum and its subtraction take one stage each, and the next step's minimum comes two cycles later, so no path needs more than one cycle. The grant reaches the crossbar 9 cycles after the step issue (``GRANT_LATENCY``).

Floorplan
---------

The outline is a strip between the burst receivers to the north and the framers to the south. The core height is set by the 84 um SRAM, which stands upright (R0 or MY) so that its M4 pins stay on a horizontal layer.

The columns are, from west to east: the fabric logic with the west pins, lane 0, the centre, lane 1, and the hint intake at the east edge. Each lane spans three logic bays and four macro columns:

.. code-block:: text

   [register files | bank 0 bay | SRAM bank 0 > shared bay < SRAM bank 1 | bank 1 bay | register files]

The two SRAMs of a lane share their address, write data and row register (``sla_row``), so they face each other across the shared bay, and every read-gating cell of either SRAM stands there too. Each register-file column faces its bank's bay. The two register files of a column stand one flush with the north edge and one with the south. The end columns stand on the die edge, so that the hint bus and the west nets enter through the gap between the two register files. The centre holds the report intake under the north pins and the pass control, crossbar and builders over the south pins. The placer is free to put any cell in any bay.

An earlier floorplan fenced the lane registers into their bays, but flat synthesis leaves the combinational cells without a module name, and the placer kept every unfenced cell out of the fences. That packed the centre at a density of 0.83 and overflowed global routing beside the inner register-file columns (run placement-no-fences). The next floorplan stood a lane's two SRAMs back to back, and the inner SRAM of each lane faced away from the row register and read gating, which the placer put beyond the lane's other SRAM (2 of 12 macros, run placement-no-fences). With the shared bay the place check finds every macro facing its logic (run routed-shared-bay).

Size and outline
^^^^^^^^^^^^^^^^

The outline follows from the synthesized cell area, counted with every flop as the scan flop that replaces it, and from a starting utilization of 52% of the area that the macros and their 2 um halos leave free (run placement-no-fences, RTL of commit 1ff6269).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core height: 84.0 um SRAM, a channel of at least 4 um, on the 0.27 um row grid
     - 88.02 um (326 rows)
   * - Macros (4 SRAMs, 8 register files)
     - 7,865 um2
   * - Macros with halos, clipped at the core edge
     - 10,363 um2
   * - Standard cells after synthesis, with scan flops
     - 9,760 um2 (60,740 cells)
   * - Free area needed at 52%
     - 18,773 um2
   * - Core
     - 331.02 x 88.02 um (29,136 um2)
   * - Die, with a 1.08 um margin east and west and 2.16 um north and south
     - 333.18 x 92.34 um
   * - Aspect of the core
     - 3.76

The aspect stays under the four of the requirements because the SRAM fixes the height and the utilization target fixes the area. Rotating the SRAM would turn its M4 pins and straps across the layer's direction, so it was not done. The macro columns and their halos take 128.3 um of the width, and the seven logic columns share the remaining 202.7 um in proportion to the cell area of each bay. A lane's named area is split in three equal parts between its three bays. The outline is fixed at the RTL freeze below.

Power, clock and test
---------------------

The grid has M1 and M2 followpins, M5 straps over the core and the macros, and an M8 and M9 mesh that carries the current to block pins on M9. M6 and M7 carry no power, so signals use M1 to M7. Over the core the M5 straps stand 10.8 um apart. Each strap has a via stack down to every rail of its net, and at a 5.4 um pitch these stacks left the router 11 violations beside them, 3 of them shorts to VDD on M3 (run routed-clock-layers). The rails carry little current, so the wider pitch adds little drop. The via stacks from the M5 straps to M8 are at most four cuts tall: a stack as tall as the 0.8 um M8 strap left M6 pieces 774 nm tall, over the 640 nm maximum width of M6, and blocked the M6 tracks under the straps, which over the SRAMs are the only horizontal routing (run signoff-routed-two-lanes).

``core_clk`` has one tree built by the stock builder from the root. Before the tree, the project's script checks that no port register is behind a clock gate, moves each of the 262 clock gates onto the median of its registers, and takes the macros' clock pins off. The builder then builds one small tree behind each gate and balances the gates as sinks against the free registers. The script estimates clock wires on M5 and gives the buffer list.

After the tree the script edits the leaves and balances the tree in four steps:

1. Each macro clock pin gets a BUFx4 of its own, driven from the first clock net up the tree whose arrival lies at least 100 ps before the register that shared the macro's net, so the macro captures no later than the registers that feed it launch.
2. Each leaf buffer that lies more than 10 um from the median of its registers is moved onto that median, and each leaf whose registers spread over more than 20 um is split into groups, each with a buffer of its own. Leaves that hold port registers stay whole. The builder puts the leaf buffers of a gate's tree at its branch points, up to 108 um from their registers, and the routed clock pins had up to 428 ps of slew against 60 ps before this step (run signoff-routed-two-lanes). Splitting the leaves of port registers spread the port registers' arrivals to 155.2 ps from the mean (run routed-clock-leaves).
3. Each clock gate whose registers arrive more than 10 ps from the mean of all registers of its clock moves up the tree, or gets BUFx2 cells ahead of its clock pin, in three passes. The registers behind one gate lie within 15 ps of each other on average, but the builder left the gates' means from 411 to 539 ps at the slow corner.
4. Port registers more than 25 ps from their clock's mean are moved up the tree or delayed the same way.

The SDC is read again after these steps, so that port budgets count from the mean clock arrival. Global routing is asked to keep clock nets on M4 to M7, whose resistance is half that of M2 and M3, but global routing applies that range only to clock nets that drive other clock buffers, so the leaf nets stay on the signal layers. The leaf edits keep those nets short.

Every register is a scan flop after the swap, with synchronous resets, in 16 chains stitched by placement. Clock gates are kit ICG cells behind the ``clock_gate`` wrapper with their test enable on ``scan_en``, which reaches its 15,455 loads through a buffer tree of its own, built after global placement in groups of at most 32 loads within 15 um. Once the clock tree is built, the chains are reordered by clock leaf. Each chain keeps its flops, ports, domain order and lockup latch, but inside a domain the flops of one leaf follow each other, and leaves under one parent net come together. A link from QN to SI has no logic, so a link across leaves needed a delay cell wherever the capture clock came later: the reorder took SI pins missing hold before repair from 4,151 to 738 on the placement probe, and doubled the scan wire to about 63 mm.

Hold is repaired at both corners with a 10 ps margin, with ``scan_en`` free, so shift paths are repaired too. The flow's hold figure at the fast corner after global routing stood 2.3 ps above sign-off's on the routed layout (run routed-clock-leaves), and at a 20 ps margin 18,496 endpoints lay inside the margin after the tree. The platform bars the HB delay cells with every other ``*xp*`` cell, so the repair after the tree frees them. Slew and capacitance are repaired with 20% off the Liberty limits, because routed wires left 71 pins over the slew limit where estimated wires had met it (run routed-clock-layers).

After detailed routing, a post-route repair stage reads the extracted wires at both corners, where its figures equalled sign-off's (run routed-repair). The tree was balanced on estimated wires, and routed branch nets can be slower than that estimate, so the stage first lifts each leaf buffer whose latest port register arrives more than 40 ps after the port registers' mean: the leaf takes its input from the net above its driver, where the arrival estimate brings its port registers nearer the mean, at most 8 leaves to a net. It upsizes the driver of each clock net with a register clock pin over 85 ps of slew at the slow corner (50 ps for a macro pin) and moves it to the middle of its sink pins when it stands more than 10 um away. A driver whose net also feeds clock buffers is not moved, since that would delay every register below it; the registers on its net get a leaf buffer of their own at their middle instead. The stage repairs slew and capacitance with 10% margins and hold with 10 ps at both corners, moving only new and resized cells. It then routes only the changed nets beside the held wires of the routed database, runs the router's rule check around them, and routes the nets of each marker between a routed net and a held wire again until none is left. A hold round at 1.30 ns follows on the routed result, in the same way. A slew swap then gives the LVT drivers of pins within 5% of a slew limit their SLVT twins, which keep the wires.

Release 1.1 candidate clock tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flow of this commit builds the tree, chains and hold repair above, which are release 1.0.1's. Release 1.1's candidate, trial M, changes them as below. Its flow is that of commit e6363b6, which this commit does not build, and none of the figures in this section is of a routed layout.

``core_clk`` has one tree built by the stock builder from the root. Of its 15,197 registers, 12,836 sit behind clock gates, and in the workload a gate passes the clock in 2.3% of the cycles on average (0.23% at the median), so a gate high in the tree saves the power of everything below it. Before the tree, the project's script checks that no port register is behind a clock gate, takes the macros' clock pins off, and clones the gates whose registers spread: a gate's registers are halved along the longer side of their box until each group spans at most 60 um and holds at most 64 registers, and each group gets a gate of its own at its median, with the original's clock, enable and test enable. The 262 gates of the netlist become 451. The builder is then asked for one tree from each clock port with no insertion delay of sinks, so the gates are sinks of that tree beside the free registers, and the gated nets get no tree from the builder. Left to itself, the builder built a second tree for the gates, two or three levels behind each gate, and delayed the free registers' tree by four buffers, about 100 ps at SS, to meet them (release 1.0).

After the tree the script edits and balances it in these steps:

1. The buffer that the ``core_clk`` port drives moves next to the pin, with a BUFx16f halfway to the tree's root. The builder's repair had put it 90 um into the die, where the board's driver took 47 ps at SS to charge the wire.
2. Each macro clock pin gets a BUFx4 of its own, driven from the first clock net up the tree whose arrival lies at least 100 ps before the register that shared the macro's net, so the macro captures no later than the registers that feed it launch. The macros' early clock is deliberate.
3. A gate whose registers span more than one leaf of at most 20 registers within 30 um drives a leaf buffer for each such group (960 in all), and the free registers of each leaf of the tree go behind a buffer of their own in groups of the same size. A gate with leaf buffers is fed one level up from the tree leaf that the builder hung it on, at most eight onto one net, so that its registers sit two cells below that net as the free registers do, behind the tree's leaf and their own buffer.
4. Every clock buffer is sized from the leaves up to the smallest master whose output slew at SS is within 50 ps, and within 25 ps for the buffers that drive other tree buffers, since they carry every register's clock. The tree stays LVT: with SLVT buffers above the leaves, the fast corner's arrivals drifted apart from the slow corner's balance and global routing found 951 hold endpoints (run cts-gate-clones, trial J).
5. The registers under each leaf of the tree are brought to within 15 ps of their clock's mean, a late leaf by moving up its branch and an early one by BUFx2 cells ahead of it, and then each gate and free-register buffer to within 20 ps the same way, in three passes. The tree is sized again. The balance limits are wider than release 1.0's 10 ps because every delay cell here switches in every cycle.
6. Port registers more than 25 ps from their clock's mean are moved up the tree or delayed the same way.

The SDC is read again after these steps, so that port budgets count from the mean clock arrival. Global routing is asked to keep clock nets on M4 to M7, whose resistance is half that of M2 and M3, but global routing applies that range only to clock nets that drive no register, so the nets from the leaf buffers and small gates to their registers, at most 30 um across, stay on the signal layers.

Every register is a scan flop after the swap, with synchronous resets, in 16 chains stitched by placement. Clock gates are kit ICG cells behind the ``clock_gate`` wrapper with their test enable on ``scan_en``, which reaches its 15,455 loads through a buffer tree of its own, built after global placement in groups of at most 32 loads within 15 um. Once the clock tree is built, the chains are reordered by clock leaf. Each chain keeps its flops, ports, domain order and lockup latch, but inside a domain the flops of one leaf follow each other, and leaves under one parent net come together, latest clock first, so that a link between two of them launches no earlier than it captures. A link from QN to SI has no logic, so a link across leaves needed a delay cell wherever the capture clock came later: the reorder took SI pins missing hold before repair from 4,151 to 738 on the placement probe, and doubled the scan wire to about 63 mm.

Hold is repaired at both corners with ``scan_en`` free, so shift paths are repaired too, with a 10 ps margin after the tree, after global routing and after detailed routing. Each margin follows from what the routed layout lost against that stage's estimate at FF in release 1.0 (run measure-1.0): no endpoint lost more than 8.7 ps between the estimate after the tree or after global routing and the routed result, which leaves at least 1.3 ps, and the post-route repair's own figure lost 7.3 ps at the worst endpoint when every net was routed again, which leaves 2.7 ps at sign-off. A lower margin before routing would not cut the count, because the post-route repair buffers every endpoint that it finds under its own 10 ps. The ECO round's hold margin is at most the base's hold WNS at FF, which it reads at its start, so that it does not buffer the base's endpoints again. At a 20 ps margin 18,496 endpoints lay inside the margin after the tree (run routed-clock-leaves). The platform bars the HB delay cells with every other ``*xp*`` cell, so the repair after the tree frees them. Slew and capacitance are repaired with 20% off the Liberty limits, because routed wires left 71 pins over the slew limit where estimated wires had met it (run routed-clock-layers).

After detailed routing, a post-route repair stage reads the extracted wires at both corners, where its figures equalled sign-off's (run routed-repair). The tree was balanced on estimated wires, and routed branch nets can be slower than that estimate, so the stage first lifts each leaf buffer whose latest port register arrives more than 40 ps after the port registers' mean: the leaf takes its input from the net above its driver, where the arrival estimate brings its port registers nearer the mean, at most 8 leaves to a net. It upsizes the driver, a buffer or a clock gate, of each clock net with a register clock pin over 85 ps of slew at the slow corner (50 ps for a macro pin) and moves it to the middle of its sink pins when it stands more than 10 um away. A driver whose net also feeds clock buffers is not moved, since that would delay every register below it; the registers on its net get a leaf buffer of their own at their middle instead. It repairs slew and capacitance with 10% margins, and hold with 10 ps at both corners, where no hold cell may take a path below 60 ps of setup slack. It moves only new and resized cells. It then routes only the changed nets beside the held wires of the routed database, runs the router's rule check around them, and routes the nets of each marker between a routed net and a held wire again until none is left. A hold round at 1.30 ns follows on the routed result, in the same way. A slew swap then gives the LVT drivers of pins within 5% of a slew limit their SLVT twins, which keep the wires.

Derived sizes and margins
-------------------------

Report-to-credit lead
^^^^^^^^^^^^^^^^^^^^^

A report accepted at the DBRu port at edge c is in the port register after c, passes the window check and the lane decode, crosses the 4x4 switch and reaches the lane's input register at c + 3. The lane writes it into the register file at c + 5, unless the pass writes the same file in that cycle. The merge stage at A + 2 takes the newest of a report in the write register, a report caught at A or A + 1, and the register file row. A report therefore reaches the grant of a read at A = c + 3 or later. The bench measures this lead as 3 cycles, against the bound of 11, which leaves room for wire stages that the layout may still need.

Builder FIFO
^^^^^^^^^^^^

A step issued at edge s reaches the crossbar at s + 9, the builder's input register at s + 12 and its fill count at s + 13. Pass control registers ``nearly_full`` once more before it holds the next step, so the steps of 14 edges, 7 steps, are still on their way when a pause takes hold. Each step can bring ``LANES`` grants to one builder, and an end marker may follow, so the FIFO keeps 2 x 7 + 1 = 15 rows free above its threshold with two lanes (29 with four). With 8 rows of working room the FIFO holds 24 rows of 51 bits (40 with four lanes). The HEC is computed on the way out, so it is not stored.

Queues
^^^^^^

Each lane has a report queue and a hint queue of four entries, fed over credit-controlled buses, so that no ready signal crosses the strip. The hint intake holds 12 records for each lane, because a lane applies a hint in four cycles between passes and none during a pass, while the CTI port brings two records a cycle.

Entry widths
^^^^^^^^^^^^

The SLA entry needs 16 bits each for the fixed and assured shares, 12 bits each for the non-assured rate and cap in 16-word units, 2 bits of port, an enable, two flags and a 2-bit burst profile, 63 bits in all, which fit the 64 bits beside the four 16-bit prediction slots of a 128-bit SRAM row. The context entry stores occupancy in 4-word units, so that 16 bits reach 262,140 words, more than three frames of 38,880 words. Credit uses 14 bits in 4-word units, which holds the largest cap of 4,095 x 16 words.

Timing margin for the ECO
^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL is pipelined for 1.25 ns, synthesis targets 1.25 ns, and repair at 1.30 ns keeps 50 ps of setup margin with SLVT at most 25% of the cells. The ECO revision then needs only sizing, Vt swaps and buffering within 5% of the instances.

RTL freeze
----------

The RTL is frozen at commit 1ff6269, the RTL of the first routed run. Later commits change the bench, the model, the flow and the documents, and no RTL file. From here on an RTL change needs a reason from a report, a review finding or a failing test, and the outline stays as it is.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Lanes
     - 2
   * - Core
     - 331.020 x 88.020 um, from (1.080, 2.160) um
   * - Die
     - 333.180 x 92.340 um
   * - Derived from
     - 60,740 cells, 9,760.3 um2 with scan flops, at 51.99% of 18,773.4 um2 free

Two macros faced away from their logic at the freeze. That was a placement question, and the shared SRAM bays of the floorplan scripts closed it without reopening the RTL (run routed-shared-bay).

Sign-off
--------

The engine is one flat level, so its flat timing is the sign-off command's own timing, and no separate flat analysis is needed.
