Design review
=============

The plan of the DBA engine was reviewed before design work by readers who had no part in it and who had only the requirements and the plan. Each worked concrete cases through the plan and reported faults that it could show. A second reading of the plan added the cases R2-1 to R2-6, and the specification work added the cases S1 to S7. The table gives each failing case, its severity, the fix now in the specification (Interface, by section) or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR1
     - All lanes read the same row in a step, so with a block port map all four grants of a step go to one builder and the pass takes about 1,024 cycles instead of 512.
     - high
     - Lane l reads row (k + 64 l + N) modulo 256 at step k (Passes).
     - ``workload`` (``pass_cycles`` = 2 R), ``maps`` (step order, block map, every T-CONT on one port for each port)
   * - DR2
     - A report of a burst that left after the pass retires the grant in flight, so a reported backlog is granted twice.
     - high
     - Reports carry the frame of their burst. The context keeps two grants, and only grants for frames after the burst count as in flight (Reconciliation, steps 1 and 2).
     - ``backlog``
   * - DR3
     - A hint for frame N + 1 waits while pass N consumes its slot, and is then added to the slot of frame N + 5.
     - medium
     - The window is N + 2 to N + 5, and the lane checks the frame again when it applies the hint (Hints).
     - ``hints``
   * - DR4
     - The 16-bit running start time wraps past capacity, so later allocations overlap earlier ones. Zero-size structures take output cycles.
     - high
     - An 18-bit running start time clamped at capacity. Structures cut to zero are not sent (Builders).
     - ``capacity``
   * - DR5
     - Best-effort grants that come first take the frame, and assured T-CONTs later in the pass are cut.
     - high
     - Fixed and assured shares are provisioned to fit, and each lane has its own non-assured budget for each port. A cut counts as misprovisioning (Reconciliation, Builders).
     - ``capacity``
   * - DR6
     - After a fabric reset during an outstanding table read, the first new access takes the old read's acknowledge.
     - high
     - Each reset is synchronized into both domains and clears both sides of the handshake. After a fabric reset the first data phase waits for the core side to be idle (Resets).
     - ``resets``
   * - DR7
     - One framer holding ready low stalls the pass, the other ports and AHB-Lite for good.
     - high
     - Per-port enable and a programmed framer wait, after which the port discards (Framer wait).
     - ``framer``
   * - DR8
     - A base closed with 20 ps of margin leaves too many endpoints failing at 1.25 ns for an ECO that may touch 5% of instances.
     - high
     - The RTL is pipelined for 1.25 ns, synthesis targets 1.25 ns and repair keeps 50 ps of margin at 1.30 ns with SLVT at most 25%.
     - Runs routed-two-lanes and signoff-routed-two-lanes: sign-off's worst setup slack at SS is +33.6 ps on one input-port path, so at least one endpoint (0.001% of 84,473 instances) is under 50 ps; the target check counts 0 of 17,216 register endpoints. The two counts disagree and the cause has not been read.
   * - DR9
     - An own clock trunk leaves gated branches unbalanced, which puts port registers outside 5% of the period from the mean.
     - medium
     - The stock tree builder from the root, driven by the project's script. Port registers are not behind clock gates.
     - Clock tree runs cts-four-lanes and cts-two-lanes (no port register behind a clock gate). Port skew of the routed run (signoff-routed-two-lanes): 93.4 ps at SS, 84.4 ps at TT and 78.5 ps at FF against 65 ps, open in the pending list.
   * - DR10
     - With the 84 um SRAM upright the core is at least 88 um high, so at 52% utilization the strip cannot reach an aspect of four.
     - medium
     - Utilization stays at 52%. The aspect is measured and recorded, and an aspect under 3.5 stays on the pending list with its cause.
     - Floorplan check (``make place-check``)
   * - DR11
     - The SLA fields need 71 bits against 64.
     - low
     - Rate and cap are 12 bits in 16-word units (T-CONTs and Alloc-IDs).
     - ``capacity``
   * - DR12
     - A gated register with a synchronous reset keeps its value through a reset while its gate is closed.
     - medium
     - Every clock gate is forced open while its domain is in reset (Clock gates).
     - ``resets``, and the four-state simulation (``make xreset``), in which no control output is unknown for 2,000 cycles after both resets. A clock gate held closed through reset makes it fail (``make xreset-cases``).
   * - DR13
     - A ``frame_start`` during the memory clear starts a pass over uncleared rows.
     - medium
     - Pass control ignores and counts a ``frame_start`` during the clear (Passes).
     - ``resets`` (first cycle after the reset), ``hints`` (during a pass)
   * - DR14
     - With two lanes a pass takes 1,024 cycles, against the goal of 512.
     - low
     - The goal assumes four lanes. The lane count is set from the first synthesis (implementation plan, Lane count).
     - runs trial-four-lanes and placement-two-lanes
   * - R2-1
     - A T-CONT with no fixed share and an empty report is granted nothing, so it can never report again and starves.
     - high
     - A served T-CONT with the DBRu flag is granted at least one word in every pass. Provisioning counts these words.
     - ``backlog``
   * - R2-2
     - Occupancy in words saturates at 65,535, below two frames of grants, so every third grant of a large backlog collapses.
     - high
     - Occupancy is stored in 4-word units, rounded up, and saturates at 262,140 words.
     - ``backlog``
   * - R2-3
     - With port = T-CONT index modulo 4, all T-CONTs of a port sit in one lane, so a split of each port's budget by four withholds 75% of it.
     - high
     - A programmed budget for each lane and port (``NA_BUDGET``).
     - ``maps``
   * - R2-4
     - The non-assured budget omits burst overhead, so a correctly provisioned port still has grants cut.
     - high
     - Provisioning includes the overhead of every served T-CONT and the one-word polls (Reconciliation).
     - ``capacity``
   * - R2-5
     - A framer timeout drops the structure that carries ``last``, which joins two maps, and withdraws valid before ready.
     - high
     - The presented structure stays until taken, then one end marker with ``last`` follows. A pass with no grants for an enabled port sends an end marker (Builders, Framer wait).
     - ``framer``
   * - R2-6
     - After a skipped pass, old predictions stay in their slots and g_last is taken for the wrong frame.
     - medium
     - Pass control sends the distance D since the last pass. Lanes clear the slots of expired frames and shift g_last and g_prev (Reconciliation).
     - ``hints``
   * - S1
     - A 2-bit report tag aliases once its burst is four or more frames old, so a silent T-CONT's old report counts as new.
     - medium
     - Every pass ages a tag that is two or more frames old, and the distance shift empties the history after long gaps (Reconciliation, step 7).
     - ``hints``, ``random``
   * - S2
     - Aging at write-back would overwrite the tag of a report that arrived after the context read.
     - medium
     - A pass never changes occupancy, and ages the tag only if no unused report was written since the read (Reports).
     - ``backlog``, ``random``
   * - S3
     - The final structure of a pass is known only when the pass ends, so ``last`` cannot be set as the structure is formed.
     - medium
     - The builder holds its newest structure until the next one or the end of the pass decides ``last``.
     - ``workload``, ``framer``
   * - S4
     - The single-port SRAM has no write mask, so an AHB-Lite write of one SLA word would clear the rest of the row.
     - medium
     - SLA writes are atomic read-modify-writes between passes (Table accesses).
     - ``ahb``
   * - S5
     - A hint queued at a lane when a pass starts would be applied against the old frame index.
     - medium
     - A hint accepted at or after the edge that samples a starting ``frame_start`` is applied after the pass and checked against its frame (Hints).
     - ``hints``
   * - S6
     - The pass may pause on builder back-pressure only at step granularity, so grants already in the lane pipelines still arrive.
     - medium
     - The builder FIFO depth and its threshold cover four grants for every step in flight (implementation plan, Builder).
     - ``maps``
   * - S7
     - Control registers written during a pass would change capacity, overhead or budgets halfway through a map.
     - low
     - Pass control copies them at the pass start (Passes).
     - ``ahb``, which writes ``CAPACITY`` and ``NA_BUDGET`` halfway through a pass and checks that this pass keeps the copied values and the next pass uses the new ones.

Release 1.1
-----------

The plan's section on release 1.1 was read again before the work, from the requirements, the plan and the records of release 1.0, for faults that would make 1.1 miss its aims or break what 1.0 delivered. Rows whose cover is still to come say so. The fixes that name a script are in the flow of the 1.1 candidate, commit e6363b6; the flow of this commit is release 1.0.1's.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R11-1
     - The post-route hold margin set to the flow-to-sign-off difference at FF, about 0 ps after the post-route stage, ends at about -5 to -7 ps at FF, because the post-route stage aimed at 10 ps and sign-off read +2.7 ps after the full re-route.
     - high
     - Each stage's margin comes from the loss between its own estimate and the routed figure. The post-route stage keeps 10 ps while it routes every net again. The cut is made at the clock tree, where the hold endpoints come from.
     - run measure-1.0 (loss from the tree's estimate to the routed wires at FF, by endpoint kind); the table of margin, estimate and sign-off figure per stage for 1.1 is open until 1.1 is routed
   * - R11-2
     - The ECO round keeps its 8 ps hold margin while the base lands lower, so every base endpoint between the two is buffered again at 1.25 ns, spending setup slack and touched instances.
     - high
     - The round reads the base's hold WNS at the fast corner at its start and lowers its margin to it where that is smaller (``eco/repair.tcl``). The log states both.
     - the ECO round's log and touched count on the 1.1 base (open until the 1.1 ECO round runs)
   * - R11-3
     - An own trunk from the west pin reopens DR9: gated registers arrive later than the free port registers, and delay chains ahead of gates push them later still, so port skew passes 62.5 ps.
     - high
     - The stock builder from the root stays. Gates are cloned into compact groups and become sinks of the one tree beside the free registers' own buffers, so every register is one cell below the tree's leaves. Delay cells go only where a leaf or driver stays more than 10 ps early.
     - run cts-gate-clones (port registers after the tree at SS); port skew at SS, TT and FF at sign-off is open until 1.1 is routed
   * - R11-4
     - Lowering insertion moves the mean arrival that the top level balances the framers and burst receivers to (441.0 ps at SS in 1.0), which takes the difference out of the port budgets of a top closed on 1.0.
     - medium
     - The latency change is a hand-off change. The integration notes and the release note give 1.1's mean arrival at the port registers at SS and FF beside 1.0's.
     - the integration notes' clock table for both releases (open until 1.1 is routed)
   * - R11-5
     - The plan's cause and figures for insertion did not match the records: gates were balanced to the mean of all registers, the 205.8 ps spread counts the 20 clock pins of the 12 macros, held about 100 ps early on purpose, and 90% of sinks lie within 75.7 ps.
     - medium
     - The cause is restated from the records, and 1.0's insertion and spread over register clock pins are measured with the script that measures 1.1 (``make target-check``).
     - run measure-1.0
