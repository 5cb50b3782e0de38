Clock tree with cloned gates
============================

These trials rebuilt the clock tree of the base revision on the placed database of release 1.0 (the pinned outline gives a placed database byte-identical to release 1.0's) and judged each idea after the tree and, for the last three, after global routing, against the same stages of run measure-1.0, which built release 1.0 again from an empty ``build/`` at commit b20de11. Every figure is the flow's own on estimated wires at SS (arrivals) or at both corners (hold), before the post-route stages. No trial was routed in detail.

Cause in release 1.0
--------------------

In release 1.0, 12,836 of the 15,197 registers sit behind the 262 clock gates. Left to itself, the builder puts the gates into a tree of their own (``core_clk`` "for macros", 262 sinks, five levels, 326 um of wire from the root to a sink on average), builds a tree of two or three levels behind each gate, and then delays the tree of the 2,361 free registers by four BUFx8 cells, about 100 ps at SS, to meet the gated trees. The edits after the tree then move late gates up the tree and delay early ones with BUFx2 cells. The registers end at 460.0 ps (free) and 497.1 ps (gated) on average after the tree, and the gate balancing adds 193 delay cells.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 262 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2255 sinks.
      1   17.4   24.0   24.5 1364.1 ^ wire8462/Y (BUFx12f_ASAP7_75t_SL)
      1    3.4   14.4   34.1 1398.1 ^ delaybuf_62_core_clk/Y (BUFx8_ASAP7_75t_L)
      1    3.4   14.0   25.4 1423.5 ^ delaybuf_63_core_clk/Y (BUFx8_ASAP7_75t_L)
      1    3.4   14.0   25.3 1448.8 ^ delaybuf_64_core_clk/Y (BUFx8_ASAP7_75t_L)
      1    3.5   14.1   25.3 1474.1 ^ delaybuf_65_core_clk/Y (BUFx8_ASAP7_75t_L)

Changes
-------

Each trial kept the stock builder from the root and the changes of the one before it, unless the table says otherwise.

A. Each gate whose registers spread over more than 20 um is cloned into groups of at most 20 registers, and the builder is asked for one tree from each clock port (``-clk_nets``) with no insertion delay of sinks, so that the gates are sinks beside the free registers and get no tree of their own. Each gate was then fed from any net of the free tree within 40 um. The gates piled onto the same nets, and after two passes the worst gate stood 317 ps from the free registers' mean. The trial was stopped.

B. Groups within 30 um, and a late gate moves up its own branch only, at most eight gates onto one net in a pass. Gates stood 15 to 116 ps after the free registers before feeding (median 61.7 ps, a gate's delay), and the capped moves left them spread to 550 ps at the 95th percentile.

C. The free registers of each leaf of the tree go behind a buffer of their own, in groups like the gates', so that every register sits one cell below the tree's leaves. Clock buffers are sized from the leaves up to 60 ps of output slew, and every leaf driver is fed or delayed to within 10 ps of its clock's mean.

D. Free-register buffers BUFx2 and BUFx4, sizing to 50 ps, at most two drivers onto one net in a pass, and ``ahb_hclk`` left as the builder made it.

E. The tree's leaves are balanced before the drivers, so that one delay chain serves a whole early leaf.

F. The buffer that the ``core_clk`` port drives moves next to the pin, with a BUFx16f halfway to the tree's root (the board's driver had taken 47 ps to charge 90 um of wire), and buffers that drive other tree buffers are sized to 35 ps.

G. The scan reorder visits the leaves under one parent latest clock first, so that a link between two leaves never captures later than it launches.

H. Buffers that drive other tree buffers are sized to 25 ps in place of 35 ps (commit e8d566f).

I. The workload keeps most gates closed (``make gate-activity``: mean duty 0.023, median 0.0023, over the whole workload run), so a gate high in the tree saves the power of everything below it, and trial H, which gates at the leaves, drew far more clock power than release 1.0 (table below). Gates are now cloned only where their registers spread over 60 um or number over 64, and a gate whose registers span more than one leaf of at most 20 registers within 30 um drives leaf buffers of its own. Such a gate is then fed one level up from the tree leaf that the builder hung it on, at most four onto one net, so that its registers sit two cells below that net as the free registers do.

J. At most eight gates onto one net, SLVT buffers sized to 35 ps where they drive other tree buffers, and balancing to 15 ps for the tree's leaves and 20 ps for the leaf drivers, to spend fewer delay cells on the ungated clock (commit 6c4e961).

K. LVT buffers above the leaves again, sized to 35 ps. The SLVT buffers of trial J met the registers 14 ps earlier at SS, but their arrivals at FF drifted apart from the LVT leaves', and global routing then found 951 hold endpoints and left 10.6 ps of hold unrepaired (commit 72bc60d).

M. Trial K with the buffers above the leaves sized to 25 ps, as in trial H, still LVT. It ran with 6 threads, the others with 4. This is the candidate for release 1.1 (commit 2661a2b).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Free / gated registers, mean at SS (ps)
     - Gated, 5th to 95th percentile (ps)
     - Hold misses before repair (D, SI, macro)
     - Hold endpoints, buffers after the tree
     - Delay cells
   * - 1.0
     - 460.0 / 497.1
     - 476.1 to 523.0
     - 1,387, 1,116, 535
     - 5,344, 4,873
     - 193
   * - B
     - 411.9 / 464.4
     - 395.5 to 549.7
     - 1,887, 732, 146
     - 5,658, not kept
     - 218
   * - C
     - 415.0 / 432.6
     - 419.7 to 463.2
     - 560, 527, 22
     - 4,086, not kept
     - 863
   * - D
     - 408.5 / 424.9
     - 400.8 to 473.4
     - 592, 496, 90
     - 4,266, 4,168
     - 892
   * - E
     - 410.2 / 423.1
     - 401.3 to 448.7
     - 626, 485, 20
     - 3,953, 4,048
     - 830
   * - F
     - 413.1 / 427.7
     - 413.5 to 441.1
     - 715, 528, 12
     - 4,044, 4,179
     - 800
   * - G
     - 413.1 / 427.7
     - 413.5 to 441.1
     - 715, 493, 10
     - 3,567, 3,714
     - 800
   * - H
     - 389.1 / 403.2
     - 390.1 to 418.1
     - 524, 283, 11
     - 3,153, 3,262
     - 569
   * - I
     - 404.4 / 420.7
     - 402.1 to 439.7
     - 989, 525, 11
     - 3,646, 3,656
     - 708
   * - J
     - 374.4 / 388.6
     - 364.8 to 423.6
     - 983, 489, 13
     - 3,671, 3,855
     - 428
   * - K
     - 407.8 / 427.2
     - 408.3 to 451.8
     - 833, 522, 22
     - 3,537, 3,649
     - 414
   * - M
     - 392.3 / 410.7
     - 390.1 to 433.9
     - 1,060, 480, 37
     - 3,581, 3,734
     - 384

After global routing and its repair, the last three trials compare with release 1.0 as follows. The target check read the global-routing databases on placement estimates, one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure after global routing
     - 1.0
     - F
     - G
     - H
     - J
     - K
     - M
   * - Hold endpoints, hold buffers added
     - 472, 582
     - 328, 367
     - 356, 429
     - 357, 409
     - 951, 1,096
     - 322, 415
     - 317, 359
   * - Hold buffers from the tree and global routing
     - 5,455
     - 4,546
     - 4,143
     - 3,671
     - 4,951
     - 4,064
     - 4,093
   * - Setup WNS at SS (global-route estimate)
     - +90.9 ps
     - +69.8 ps
     - +72.1 ps
     - +103.7 ps
     - +50.4 ps (hold -10.6 ps left)
     - +57.7 ps (hold +6.1 ps)
     - +55.6 ps (hold +0.9 ps)
   * - Slew repair buffers
     - 165
     - 198
     - 246
     - 247
     - not read (88 slew misses)
     - not read (93 slew misses)
     - not read (86 slew misses)
   * - Wire length, overflow
     - 694,874 um, 0
     - 663,990 um, 0
     - 682,429 um, 0
     - 683,529 um, 0
     - 701,206 um, 0
     - 700,614 um, 0
     - 697,327 um, 0
   * - Register clock pins at SS: mean, spread, 90% within
     - 494.3, 124.5, 58.6 ps
     - not read
     - 427.9, 136.9, 27.7 ps
     - 403.4, 82.4, 28.6 ps
     - 388.7, 182.6, 57.6 ps
     - 426.7, 119.6, 41.7 ps
     - 410.2, 121.5, 42.4 ps
   * - Register clock pins at FF: mean, spread, 90% within
     - 293.1, 75.9, 35.8 ps
     - not read
     - 264.9, 80.8, 21.0 ps
     - 258.2, 60.3, 20.4 ps
     - 254.5, 117.9, 43.3 ps
     - 266.8, 91.0, 38.1 ps
     - 262.6, 90.9, 36.6 ps
   * - Macro clock pins at SS: mean
     - 463.6 ps
     - not read
     - 338.1 ps
     - 322.9 ps
     - not read
     - not read
     - not read
   * - Standard-cell area, clock cells
     - 10,962.9 um2, 3,308 cells (539.6 um2)
     - not read
     - 10,731.3 um2, 2,300 cells (465.6 um2)
     - 10,675.7 um2, 2,069 cells (456.7 um2)
     - 10,637.5 um2, 2,222 cells (342.5 um2)
     - 10,564.8 um2, 2,182 cells (339.8 um2)
     - 10,567.9 um2, 2,152 cells (338.9 um2)
   * - Hold cells on paths under 100 ps of setup slack at SS
     - 0 of 5,455
     - not read
     - 0 of 4,143
     - 0 of 3,671
     - 0 of 4,951
     - 0 of 4,064
     - 0 of 4,093

Trial K's 4,064 hold buffers after global routing (26.7% of the flops) are 1,529 on scan links, 163 on D pins, none on macro inputs and 2,372 ahead of data logic; the tree's repair placed 3,649 of them (1,380 on scan links, 124 on D pins, 2,145 ahead of logic) and the repair after global routing 415 (``make hold-buffers`` with the tree's database as the stage). Release 1.0 had 4,873 and 582 at the same stages, 2,008 of them on scan links and 79 on macro inputs. Trial K's cells number 66,904 after global routing against 70,141 in release 1.0, with 4.3% SLVT against 4.5%, and no endpoint under 50 ps of setup slack at SS on placement estimates.

After global routing, trial H's clock network has 1,094 clock gates and 178 free-register buffers, 208 tree buffers, 569 delay cells and the 20 macro clock buffers, 2,069 cells in all, against 262 gates, 2,767 tree buffers, 259 delay cells and 20 macro buffers, 3,308 in all, in release 1.0. Its ``core_clk`` port registers lie within 25 ps of their mean after the tree (404.2 ps). The scan links grew from 59.7 mm to 68.1 mm with the leaves in clock order. The macros stay about 80 ps ahead of the registers, on purpose.

Clock power
-----------

``make clock-power`` sets each gate's enable duty from the workload on the database after the tree, a clone taking its original's duty through the shared enable net, and reports the power groups at TT. On release 1.0's routed database it read 3.56 mW for the clock network, against 3.52 mW from sign-off's power check on the same database (run measure-1.0). The table gives the clock network's power after the tree, and by kind of clock cell for release 1.0 and trial J (each cell with the switching of the net it drives).

.. list-table::
   :header-rows: 1

   * - Clock cells
     - 1.0
     - F
     - H
     - I
     - J
     - K
     - M
   * - Clock network, whole
     - 3.55 mW
     - 6.45 mW
     - 6.36 mW
     - 4.87 mW
     - 4.54 mW
     - 4.42 mW
     - 4.42 mW
   * - Gates
     - 262, 0.147 mW
     - 1,094
     - 1,094
     - 451
     - 451, 0.280 mW
     - 451
     - 451
   * - Tree buffers outside the gates
     - 306, 2.046 mW
     - not read
     - 208
     - not read
     - 178, 1.929 mW
     - 178
     - not read
   * - Free-register buffers
     - none
     - 178
     - 178
     - 159
     - 159, 0.882 mW
     - 159
     - 159
   * - Buffers behind the gates
     - 2,461, 0.371 mW
     - none
     - none
     - 960
     - 960, 0.142 mW
     - 960
     - 960
   * - Delay cells
     - 259, 0.689 mW
     - 800
     - 569
     - 708
     - 454, 0.622 mW
     - 414
     - 384
   * - Macro clock buffers
     - 20, 0.234 mW
     - 20
     - 20
     - 20
     - 20, 0.297 mW
     - 20
     - 20

Trials J, K and M still draw about 1 mW more than release 1.0 on the workload's duties. In trial J most of it is the free registers' own buffers (0.882 mW), which carry every free register's clock pin one cell below the tree's leaves, and the 189 extra gates. A probe of trial K without the free registers' buffers (trial L: the call that makes them taken out of ``flow/cts_post.tcl`` for the one run, not landed) read 4.08 mW against trial K's 4.42 mW, so those buffers cost about 0.34 mW net, and the rest of the gap to release 1.0 lies in the gates and the tree. Trial L left the free registers at 360.6 ps and the gated ones at 428.8 ps mean at SS, so its hold misses before repair rose to 1,324 on D pins and 195 on macro inputs (3,981 endpoints, 3,672 buffers after the tree); it is a power probe, not a candidate. Closing the gap is open.

The equivalence check of sign-off (``signoff run signoff/dba_engine.toml --only equiv``) passed on trial G's global-routing database with its cloned gates, in 42 s.

What was not checked
--------------------

None of these trials was routed in detail, so insertion, skew and hold are estimates. The flow's estimate of the registers' mean insertion at SS fell from 494.3 to 403.4 ps against release 1.0, and release 1.0's routed insertion over all sinks (471.5 ps) was 4.6% below its estimate at this stage (494.3 ps), but the routed insertion of 1.1 is not known yet. Clock-network power is not known for any trial: without the workload's activity the timer counts every gated clock as always on. The trials ran beside the detailed routing of run measure-1.0 on a loaded machine, so their times are not comparable.
