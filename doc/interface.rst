DBA engine interface
====================

The DBA engine computes one bandwidth map (BWmap) for each upstream frame on four XGS-PON ports. It reads cooperative transport interface (CTI) hints from the fronthaul MAC and DBRu buffer reports from the burst receivers, reconciles them with the SLA of each of its 1,024 T-CONTs, and sends allocation structures to the four framers. Software reaches the SLA table, the context table, the control registers and the counters over AHB-Lite.

This page is the specification that the testbench and the reference model are written from. Everything seen at the ports and registers is defined here. Where two requests can meet on one address or resource, the outcome is given, or the order is stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, shared with the framers and the burst receivers. 1.30 ns in the base revision, 1.25 ns in the ECO revision.
   * - ``ahb_hclk``
     - in
     - Fabric clock for AHB-Lite, 2.0 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asynchronous at the pin, synchronized inside.
   * - ``ahb_hreset_n``
     - in
     - Fabric reset, active low. Asynchronous at the pin, synchronized inside.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Low in the RTL, driven by the chains after scan stitching.

Hold a reset low for at least four cycles of both clocks, with both clocks running. Every register takes a synchronous reset from its own domain's synchronizer, so a reset takes effect within three cycles of its clock after the pin falls and is released two or three cycles after the pin rises.

Each reset is synchronized into both domains. Its effect is described below under `Resets`_.

Ports
-----

Every valid/ready port follows the usual rules. A transfer takes place in a cycle in which both valid and ready are high at the rising edge of ``core_clk``. A source that raises valid keeps it high, with the data unchanged, until the transfer. The engine's ready outputs may fall and rise in any cycle. No input port is ready while the logic behind it is in reset or clearing its memories.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cti_valid``, ``cti_ready``, ``cti_data[127:0]``
     - in, out, in
     - CTI hints, two records per beat. Record 0 is ``cti_data[63:0]``, record 1 is ``cti_data[127:64]``.
   * - ``dbru<p>_valid``, ``dbru<p>_ready``, ``dbru<p>_data[39:0]``
     - in, out, in
     - DBRu reports from the burst receiver of port p (p = 0 to 3).
   * - ``alloc<p>_valid``, ``alloc<p>_ready``, ``alloc<p>_data[63:0]``, ``alloc<p>_last``
     - out, in, out, out
     - Allocation structures to the framer of port p. ``alloc<p>_last`` marks the final structure of a bandwidth map.
   * - ``frame_start``
     - in
     - One-cycle pulse from the framers at the start of each upstream frame.
   * - ``frame_index[15:0]``
     - in
     - Index of the frame that starts, valid with ``frame_start``.
   * - ``ahb_hsel`` ... ``ahb_hrdata[31:0]``
     - AHB-Lite
     - 32-bit AHB-Lite slave on ``ahb_hclk``: ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (in), ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]`` (out).

Record formats
--------------

All quantities of the engine are in 4-byte words unless a field says otherwise.

.. list-table:: CTI record (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:50
     - Alloc-ID
     - Allocation the hint is for.
   * - 49:24
     - slot time
     - Time of the expected upstream data in units of 1/1024 upstream frame. The frame is G = slot time [25:10].
   * - 23:0
     - bytes
     - Expected bytes. A record with zero bytes is empty and is ignored without a count.

.. list-table:: DBRu report (40 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:26
     - Alloc-ID
     - Allocation that reported.
   * - 25:2
     - BufOcc
     - Buffer occupancy in words.
   * - 1:0
     - frame tag
     - Index, modulo 4, of the upstream frame of the burst that carried the report.

.. list-table:: Allocation structure (64 bits, ITU-T G.9807.1 layout)
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 63:50
     - Alloc-ID
     - T-CONT index plus the Alloc-ID base, modulo 2^14. 0x3FFF in an end marker.
   * - 49
     - DBRu flag
     - From the SLA. 0 in an end marker.
   * - 48
     - PLOAMu flag
     - From the SLA. 0 in an end marker.
   * - 47:32
     - StartTime
     - Start of the grant in words from the start of the frame.
   * - 31:16
     - GrantSize
     - Grant in words. 0 only in an end marker.
   * - 15
     - FWI
     - Always 0.
   * - 14:13
     - burst profile
     - From the SLA. 0 in an end marker.
   * - 12:0
     - HEC
     - Bits 12:1 are the remainder of d(x) x^12 divided by g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, where d(x) has bit 63 of the structure as its highest coefficient and bit 13 as its lowest. Bit 0 makes the parity of all 64 bits even.

T-CONTs and Alloc-IDs
---------------------

The engine serves T-CONT indices 0 to 1023. The T-CONT index of an Alloc-ID is (Alloc-ID - base) modulo 2^14, where base is the ``ALLOC_BASE`` register. A hint or report whose index is 1024 or more is outside the window. It is dropped and counted.

Each T-CONT has an SLA entry and a context entry.

.. list-table:: SLA entry (64 bits, read and written by software)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - fixed
     - Fixed share in words, granted in every pass whatever the demand.
   * - 31:16
     - assured
     - Assured share in words, granted up to the demand left after the fixed share.
   * - 43:32
     - rate
     - Non-assured credit added in each pass, in 16-word units.
   * - 55:44
     - cap
     - Largest non-assured credit, in 16-word units.
   * - 57:56
     - port
     - PON port (0 to 3) whose framer receives the T-CONT's structures.
   * - 58
     - enable
     - The T-CONT is served.
   * - 59
     - DBRu flag
     - The ONU reports in every burst. Copied into the structure.
   * - 60
     - PLOAMu flag
     - Copied into the structure.
   * - 62:61
     - burst profile
     - Copied into the structure.
   * - 63
     - spare
     - Stored and read back, with no effect.

Each T-CONT also has four 16-bit prediction slots, one for each of the next four frames, which hold the words announced by CTI hints. Slot s holds the frame G with G modulo 4 = s.

.. list-table:: Context entry (64 bits, read-only to software)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - occupancy
     - Last reported occupancy in 4-word units, rounded up and saturated at 65,535 (262,140 words).
   * - 17:16
     - tag
     - Frame tag of the last report, aged as described below.
   * - 31:18
     - credit
     - Non-assured credit in 4-word units.
   * - 47:32
     - g_last
     - Grant of the last pass.
   * - 63:48
     - g_prev
     - Grant of the pass before.

After the memory clear every field of both entries and every prediction slot is zero, so every T-CONT is disabled.

Hints
-----

The engine accepts one CTI beat in a cycle in which ``cti_valid`` and ``cti_ready`` are high. Each record of the beat, record 0 first, is handled as follows.

1. An empty record is ignored.
2. A record outside the Alloc-ID window is dropped and counted in ``HINT_ID_DROPS``.
3. Let N be the frame index of the last pass that started before the edge at which the beat is accepted. A record is accepted only if (G - N) modulo 2^16 lies between 2 and 5. Otherwise it is dropped and counted in ``HINT_FRAME_DROPS``. Until the first pass after a core reset has started, every non-empty record in the window is dropped and counted there.
4. The words of an accepted record are its bytes divided by 4, rounded up. The record is sent to its T-CONT's lane.
5. The lane applies the hint between passes. It checks the frame again against the N of the last pass that started, and if (G - N) modulo 2^16 no longer lies between 2 and 5 it drops the hint and counts it in ``HINT_LATE``. Otherwise it adds the words to prediction slot G modulo 4 of the T-CONT, saturating at 65,535, and counts the hint in ``HINTS_APPLIED``.

Hints to one T-CONT are applied in the order in which they were accepted, record 0 of a beat before record 1. A hint accepted at or after the edge that samples a ``frame_start`` which starts a pass is applied after that pass, and is therefore checked against its frame. Between passes a lane applies one hint every four cycles while no table access waits for it. ``cti_ready`` falls while the buffers towards the lanes are full, which happens during a pass, or when the hints for one lane arrive faster than one every four cycles.

Reports
-------

Each DBRu port accepts one report in a cycle in which its valid and ready are high. A report outside the Alloc-ID window is dropped and counted in ``REPORT_ID_DROPS``. Every other report is written into its T-CONT's context entry (occupancy and tag only) and counted in ``REPORTS_WRITTEN``. The stored occupancy is BufOcc divided by 4, rounded up, saturated at 65,535.

Reports to one T-CONT from one DBRu port are written in the order of acceptance. Reports to one T-CONT that are accepted on different ports fewer than 25 cycles apart may be written in either order. A later write replaces the occupancy and the tag of an earlier one.

A report reaches the pass within a bounded time. If a report is accepted at cycle c (the rising edge at which valid and ready are high) and its T-CONT's context is read at cycle c + a or later, with a at least the report-to-credit lead, the grant of that pass is computed from the report. The lead is 11 cycles at most, with no other report for the same lane in the same cycles. With other reports for the same lane in the same cycles, the lead is at most 32 cycles. The testbench measures the smallest such lead and prints it as ``FIGURE report_credit_cycles``.

A report accepted at or after its T-CONT's context read is not used in that pass. A report accepted less than the lead before the read may or may not be used in that pass. In both cases the pass never overwrites it, so the next pass uses the report's occupancy and tag.

Passes
------

A pass computes the grants of every T-CONT for one frame. A ``frame_start`` with ``frame_index`` = N starts the pass for frame N, which maps frame N + 1, if all of these hold:

- ``CTRL.enable`` is set,
- the memory clear after the last core reset has finished,
- no pass is active.

A ``frame_start`` that arrives while the memory clear runs, or that finds a pass active, is ignored and counted in ``FRAME_STARTS_IGNORED``, whatever ``CTRL.enable`` holds. Any other one that arrives while ``CTRL.enable`` is clear is ignored without a count. One that arrives during a core reset has no effect.

When the pass starts, the engine copies ``CTRL.port_enable``, ``ALLOC_BASE``, ``CAPACITY``, ``OVERHEAD``, ``READY_WAIT`` and the ``NA_BUDGET`` registers for use by this pass. It also computes the distance D = (N - N_prev) modulo 2^16, where N_prev is the frame index of the previous pass. For the first pass after a core reset, D counts as 5.

The engine has L reconciliation lanes. L is 2 in this revision, and the RTL also supports 4. Each lane holds R = 1,024 / L rows, and row r of lane l holds T-CONT L r + l. Software can tell L from the ``NA_BUDGET`` registers, since those of lanes L and above read 0.

The first context read of the pass happens exactly 8 cycles after the rising edge that sampled ``frame_start``. From then on, every lane reads one row every two cycles. At step k (0 to R - 1) lane l reads row r = (k + l R / L + N) modulo R. When a builder's buffer is nearly full, the pass pauses for whole steps. Without a pause the last read is 2 R - 2 cycles after the first. ``PASS_CYCLES`` holds the cycles from the first read of the last finished pass to its last read, plus 2, which is 2 R without pauses (1,024 with two lanes, 512 with four). The testbench prints it as ``FIGURE pass_cycles``.

With either usual port map (each port a block of 256 consecutive T-CONTs, or port = T-CONT index modulo 4) the L grants of a step go to L different builders. Any other map may send up to L grants to one builder in a step, and the pass then pauses as needed.

A pass is active from the edge that sampled its ``frame_start`` until every grant of its last step has been handed to the builders. Without a pause the pass ends 18 cycles after its last context read, so the next ``frame_start`` can start a pass 2 R + 24 cycles after the one that started this pass. ``STATUS.pass_active`` is set while a pass is active.

Reconciliation
^^^^^^^^^^^^^^

For T-CONT t in the pass for frame N, with distance D, the lane computes its grant from the entries as they stand at the context read, plus any report that the lead rule above brings in. All quantities are in words.

1. Shift the history by the distance. If D = 2, g_prev becomes g_last and g_last becomes 0. If D is 3 or more, both become 0.
2. Let d = (N - tag) modulo 4. The grants in flight are g_last if d is 1 or more, plus g_prev if d is 2 or more.
3. reported = max(0, 4 occupancy - in flight).
4. pred = prediction slot (N + 1) modulo 4 if D is at most 4, else 0. demand = max(pred, reported).
5. The T-CONT is served if its SLA enable bit is set and its port is enabled. For a served T-CONT:

   - credit_acc = min(credit + 4 rate, 4 cap), in 4-word units,
   - assured_part = min(assured, max(0, demand - fixed)),
   - rest = max(0, demand - fixed - assured_part),
   - na = min(rest, 4 credit_acc, the lane's remaining non-assured budget for the port),
   - the lane's remaining budget for the port falls by na,
   - grant = fixed + assured_part + na, saturated at 65,535,
   - if grant is 0 and the DBRu flag is set, grant = 1, so that the ONU can report,
   - credit becomes credit_acc - ceil(na / 4).

   A T-CONT that is not served gets grant 0 and keeps its credit.
6. g_prev becomes the shifted g_last, and g_last becomes the grant.
7. The tag is aged. If d is 2 or more, the tag becomes (N - 1) modulo 4, unless a report that was not used in this pass has been written to the entry since the read. The occupancy is never changed by a pass.
8. The prediction slots of frames N + 1, N, ..., N + 2 - min(D, 4) (none if D is 0) are cleared. Those are the slot just used and the slots of frames whose passes did not run.

The lane's remaining non-assured budget for port p starts each pass at ``NA_BUDGET[l][p]``. T-CONTs are reconciled in the lane's step order. Software must provision each port so that its fixed and assured shares, the burst overhead of every served T-CONT on the port, the one-word polls, and the sum of its lane budgets fit the frame capacity. A correctly provisioned port never has a grant cut.

Aging keeps the tag from wrapping. Together with the shift of step 1, it makes a tag read d frames after its burst count correctly for any d: a report whose burst is two or more frames before N leaves both grants in flight.

Builders
^^^^^^^^

Builder p receives the grants of every T-CONT whose SLA port is p, in step order, and within a step in lane order. It turns each grant into one allocation structure.

The running start time st starts at 0 for each pass. Grants of 0 make no structure and leave st unchanged. For every other grant g, in order:

- start = min(st + OVERHEAD, CAPACITY),
- size = min(g, CAPACITY - start),
- st = min(st + OVERHEAD + g, CAPACITY).

If size is less than g the grant is cut and counted in ``CAPACITY_CUTS``. A structure whose size is 0 is not sent. Every other structure is sent with StartTime = start and GrantSize = size. The start times of one map therefore rise, and no grant reaches past the capacity.

The final structure of a pass on an enabled port carries ``alloc<p>_last``. If an enabled port has no structure in a pass, the builder sends an end marker instead: a structure with Alloc-ID 0x3FFF, StartTime = st, GrantSize 0 and every flag 0, with ``alloc<p>_last`` high. A port that was disabled when the pass started sends nothing for that pass.

Structures leave at one per cycle at most. They appear on ``alloc<p>`` in the order above, and the structures of one pass all leave before any of the next.

Framer wait
^^^^^^^^^^^

If ``alloc<p>_valid`` stays high without ``alloc<p>_ready`` for ``READY_WAIT`` cycles in a row, the port enters discard. The wait is compared with the ``READY_WAIT`` copied by the last pass start, so a structure that has already waited that long when a pass start lowers it enters discard at once. A ``READY_WAIT`` of 0 disables the wait. In discard:

- The structure on ``alloc<p>_data`` stays presented until the framer takes it.
- Every other structure for the port that is buffered or still arrives is dropped and counted in ``FRAMER_DROPS[p]``. End markers are not counted.
- Once the presented structure has been taken, and the pass during which the wait expired has handed over its last grant, the builder sends one end marker, with StartTime = st at the end of that pass, dropped grants included.
- The port leaves discard at the first pass start at or after the edge at which the end marker is taken.

A stuck framer therefore never stops the other ports, the pass or AHB-Lite.

Memory clear
^^^^^^^^^^^^

After a core reset each lane writes zero into every row of its memories, which takes 256 cycles. The memory clear ends, and the hint and report ports become ready, 264 ``core_clk`` cycles after ``core_rst_n`` rises. ``STATUS.ready`` is set when the clear has ended.

AHB-Lite
--------

The slave accepts 32-bit accesses (``ahb_hsize`` = 2) to word-aligned addresses. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a burst is handled as a series of single accesses. IDLE and BUSY transfers get a zero-wait OKAY response. Every access to the core's registers and tables crosses into the core clock domain, so it has wait states.

An access ends with an ERROR response (two cycles, as AHB-Lite defines) if:

- ``ahb_hsize`` is not 2, or the address is not word-aligned,
- the address is not in the map below,
- it writes a read-only location,
- it reaches the core while the core domain is in reset or its memory clear has not finished.

A write that ends with ERROR changes nothing, and a read that ends with ERROR returns 0.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000 + 16 t
     - ``SLA_LO[t]``
     - RW
     - SLA entry bits 31:0 of T-CONT t.
   * - 0x0004 + 16 t
     - ``SLA_HI[t]``
     - RW
     - SLA entry bits 63:32.
   * - 0x0008 + 16 t
     - ``PRED_LO[t]``
     - RO
     - Prediction slots 1 (bits 31:16) and 0 (bits 15:0).
   * - 0x000C + 16 t
     - ``PRED_HI[t]``
     - RO
     - Prediction slots 3 (bits 31:16) and 2 (bits 15:0).
   * - 0x4000 + 8 t
     - ``CTX_LO[t]``
     - RO
     - Context entry bits 31:0.
   * - 0x4004 + 8 t
     - ``CTX_HI[t]``
     - RO
     - Context entry bits 63:32.
   * - 0x6000
     - ``CTRL``
     - RW
     - Bit 0 enable (reset 0). Bits 7:4 port_enable (reset 0xF). Bit 8 clear_counters: writing 1 clears every counter, and the bit reads 0.
   * - 0x6004
     - ``ALLOC_BASE``
     - RW
     - Bits 13:0 Alloc-ID base (reset 0).
   * - 0x6008
     - ``CAPACITY``
     - RW
     - Bits 15:0 frame capacity in words (reset 38,880).
   * - 0x600C
     - ``OVERHEAD``
     - RW
     - Bits 11:0 burst overhead in words (reset 0).
   * - 0x6010
     - ``READY_WAIT``
     - RW
     - Bits 15:0 framer wait in core cycles (reset 1,024). 0 disables it.
   * - 0x6014
     - ``STATUS``
     - RO
     - Bit 0 ready (memory clear finished). Bit 1 pass_active. Bits 31:16 frame index of the last pass that started (0 before the first).
   * - 0x6018
     - ``PASS_CYCLES``
     - RO
     - Bits 15:0 length of the last finished pass (0 before the first), as defined under `Passes`_.
   * - 0x6040 + 16 l + 4 p
     - ``NA_BUDGET[l][p]``
     - RW
     - Bits 15:0 non-assured budget of lane l for port p in words (reset 0). l runs from 0 to 3, and lanes L and above are absent.
   * - 0x6100
     - ``HINT_ID_DROPS``
     - RO
     - Counter.
   * - 0x6104
     - ``HINT_FRAME_DROPS``
     - RO
     - Counter.
   * - 0x6108
     - ``HINT_LATE``
     - RO
     - Counter.
   * - 0x610C
     - ``HINTS_APPLIED``
     - RO
     - Counter.
   * - 0x6110
     - ``REPORT_ID_DROPS``
     - RO
     - Counter.
   * - 0x6114
     - ``REPORTS_WRITTEN``
     - RO
     - Counter.
   * - 0x6118
     - ``FRAME_STARTS_IGNORED``
     - RO
     - Counter.
   * - 0x611C
     - ``PASSES_STARTED``
     - RO
     - Counter.
   * - 0x6120
     - ``CAPACITY_CUTS``
     - RO
     - Counter.
   * - 0x6130 + 4 p
     - ``FRAMER_DROPS[p]``
     - RO
     - Counter.

Unused bits read 0 and ignore writes. Counters are 32 bits wide, saturate at 2^32 - 1, count every event even when several happen in one cycle, and are cleared by a core reset and by ``CTRL.clear_counters``. A counter includes its event within 8 cycles. A report is counted when it is written or dropped, within the report-to-credit lead of its acceptance, and a hint is counted in ``HINTS_APPLIED`` or ``HINT_LATE`` when its lane applies it. Control registers take effect at once for the hint and report intakes (``ALLOC_BASE``) and at the next pass start for a pass, as described under `Passes`_. The ``NA_BUDGET`` registers of lanes L and above read 0 and ignore writes.

Table accesses
^^^^^^^^^^^^^^

An access to the SLA or context table is carried out by the T-CONT's lane between passes. During a pass it waits until the pass is no longer active, so an access waits at most one pass, which the framer wait keeps finite. Control, status and counter accesses never wait for a pass.

A write of ``SLA_LO`` or ``SLA_HI`` is a read-modify-write of the SLA row, which leaves the other half and the prediction slots unchanged. Between passes, hint applications and table accesses of one lane are carried out one at a time, each complete before the next starts, so none is lost. When a hint and a table access to the same T-CONT wait at the same time, their order is free: a read of ``PRED_LO`` or ``PRED_HI`` returns the slots before or after the hint, and an SLA write and a hint are both applied. A read of ``CTX_LO`` or ``CTX_HI`` returns the entry before or after a report written in the same cycles.

Resets
------

**Core reset alone.** Every core-domain register returns to its reset value: the control registers, the counters, the pass state, every buffer of the intakes, lanes and builders. ``cti_ready``, ``dbru<p>_ready`` and ``alloc<p>_valid`` are low from the third ``core_clk`` edge after ``core_rst_n`` falls at the latest. A structure that was presented when the reset came is withdrawn. After the reset the memory clear runs, and the hint and report ports become ready when it ends. While the core is in reset or clearing, every AHB-Lite access that reaches the core ends with ERROR. An access that was waiting for the core when the reset came ends with ERROR, or with OKAY and the data read before the reset. The fabric logic keeps running.

**Fabric reset alone.** The AHB-Lite slave returns to its idle state with ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. An access in progress is abandoned: if the core had already taken it, a write is carried out and a read has no effect, and in either case no response is given. The core side of the crossing returns to idle and drops any response in flight. After the reset the first data phase that needs the core waits until the core side reports the crossing idle, so it can never take the response of an older access. Hints, reports, passes and structures carry on.

A reset of one domain never changes the other domain's registers apart from the crossing's handshake.

Clock gates
^^^^^^^^^^^

Registers are clock-gated. Every clock gate is forced open while its domain is in reset, so that every register takes its reset value.

Test
----

In scan shift (``scan_en`` high, both clocks at 10 ns or slower) the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]``. A chain of SDFH flops inverts its data at every flop, so the testbench flushes a pattern and compares it after accounting for the inversions. Functional behaviour is defined only with ``scan_en`` low.
