===========
Closing Run
===========

.. sectnum::

Build
=====

Every level was built by make from an empty ``build/`` in a fresh clone, with
each level's thread count fixed in the makefiles (slice 4, allocator 6, top
8). The partitions were taken to their detailed route at ``76554ee`` (``make
tp_slice-drt tp_alloc-drt``), while the changes of this pass were tried on the
routed databases of the pass before. ``make signoff`` then ran at ``e264f2f``.
It found every stage up to the detailed route with unchanged inputs, since the
later commits touch only the ECO, view and top scripts, and built the rest.
The runs are named ``tp_slice_close_1``, ``tp_alloc_close_1`` and
``tp_top_close_1``. From the empty folder to the top's GDS took 3 hours and
21 minutes (11:40 to 15:01 UTC on 26 December), of which the allocator's
detailed route took 98 minutes and the top, from its floorplan, 58.

Three of the sign-off runs of that ``make signoff`` were repeated on the same
databases, for reasons outside the design.

- The partitions' runs read ``lock`` as not applicable, since the clone had
  no copy of the locked limits beside it. Both were run again with it
  (``lock`` passes).
- The allocator's VDD drop of 1.0091% had no pending row, so its run read
  FAIL and the top's ``levels`` check failed with it. The top's run also
  failed on the pending row of its one slew pin of the pass before, which no
  longer fails. Both rows were changed (``bf59637``) and both levels signed
  off again.
- The top's second run was started while ``make design-checks`` read the
  top's sign-off folder, which the run empties first, so the own checks ran
  again after it.

Long Clock Wires in the Allocator
=================================

The allocator's own skew read 95.1 ps on extracted parasitics against 51.2 ps
at the tree stage's estimate, and its latest flops set the flat skew of
``tp_top_route_7``. A walk of its extracted clock tree at SS showed one branch
buffer behind all of them. ``clkbuf_4_4__f_clk_regs`` stood in the channel
between the memories of lanes 2 and 3 and drove three leaf buffers above the
memory row and four below it over 114 um of wire (75 um of half-perimeter).
Its leaves' inputs came 15 to 23 ps after its output, with 60 to 82 ps of
slew, and its 55 flops at 335 to 348 ps, against a mean of 275 ps.

The ECO round now splits such a buffer (``eco_clock_wire_limit`` of 15 ps at
SS, allocator only). The buffer moves to the centre of its largest group of
loads and each other group gets a copy. The trial runs on the routed database
of ``tp_alloc_route_11`` are summarized in the next table, read on the flow's
extraction after the round.

====================== ============================================ ================= ================
Run                    Change                                       Allocator flops   ``clkbuf_4_4``
                                                                    at SS (ps)        flops (ps)
====================== ============================================ ================= ================
``tp_alloc_route_11``  none                                         256.3 to 347.9    335.0 to 347.9
``tp_alloc_clock_1``   four buffers split, moved buffers locked     stopped           n/a
                       by the round (``DPL-0033``)
``tp_alloc_clock_2``   four buffers split, two behind an ``ICGx1``  257.1 to 372.9    289.3 to 297.4
====================== ============================================ ================= ================

In ``tp_alloc_clock_2`` the split branch came 45 ps earlier, but the two
branches behind lane 2's clock gates came 25 to 55 ps later. Their gate, an
``ICGx1``, then drove the long wires itself in place of its own
``BUFx12f``. A buffer fed by a clock gate is therefore left whole. The round
of ``tp_alloc_clock_2`` ended with no misses.

In ``tp_alloc_close_1`` the round split three buffers, each fed by a buffer,
the same ``clkbuf_4_4__f_clk_regs`` (24.0 ps of wire), one leaf of lane 7's
write-back gate (16.3 ps) and one leaf of the curve points (15.5 ps). The
lines of the stage's log are these.

::

   [INFO FLW-0312] 3 clock buffers with over 15.0 ps of wire at SS and loads in several groups
   [INFO FLW-0310] clkbuf_4_4__f_clk_regs: 24.0 ps of wire at SS to 7 loads in 2 groups, 1 copies
   [INFO FLW-0223] after the round: no misses

Slew at the Top
===============

The one pin open in ``tp_top_route_7`` (``eco_split_011699/A``, 398.3 ps)
sat behind a split buffer that legalization had moved 66 um. The buffer had
joined the east column's fence, the fence of its net's far loads, since no
fence covers the lower band channel where the split had put it. A split buffer
now joins the nearest fence. The ECO round on the routed database of
``tp_top_route_7`` (``tp_top_split_1``) put the three split buffers into the
centre fence and ended with no misses on the flow's extraction.

Views
=====

The partitions' Liberty views were up to 36.3 ps optimistic at SS against
flat timing. With the derates set to 1.0 on both sides they still read up to
16.8 ps optimistic, from the data ports' drivers, which the view session had
left out with the ``clk`` driver. The view session now times each port with
the constraints' derates and drivers and sets the view's checks and arcs to
that timing, and it writes the early arcs to a second file. The figures of
the views of ``tp_slice_tree_3`` and ``tp_alloc_route_11`` against flat
timing, before and after, are given in the next table (view less netlist,
ps).

============== ============== ============== ========== ==============
View           Setup          Hold           Late arc   Early arc
============== ============== ============== ========== ==============
Slice SS       28.9 to 0.7    18.5 to 0.4    5.5        22.5 to -5.6
Slice FF       14.8 to 0.7    10.4 to 0.4    7.3        10.6 to -7.0
Allocator SS   36.3 to 2.8    21.7 to 0.5    3.0        24.5 to -2.4
Allocator FF   17.6 to 2.7    12.5 to 0.2    2.6        11.4 to -2.4
============== ============== ============== ========== ==============

The early arcs are read with ``read_liberty -min`` by the top's flow and by
the hand-off comparison. Sign-off of the top takes one Liberty file a corner,
the late one, so its hold checks on paths from the partitions' outputs stay up
to 24.5 ps optimistic at SS and 11.4 ps at FF. Flat timing covers them.

Results
=======

The verdicts of the closing run are given in the next table.

============ =============================== ============== ==========================================
Level        Sign-off folder                 Verdict        Open
============ =============================== ============== ==========================================
tp_slice     ``build/tp_slice/signoff_lock`` SIGNOFF PASS   nothing, 29 checks pass
tp_alloc     ``build/tp_alloc/signoff``      SIGNOFF OPEN   ``ir``, VDD 1.0091% against 1%
tp_top       ``build/tp_top/signoff``        SIGNOFF OPEN   ``levels``, since the allocator is open
============ =============================== ============== ==========================================

The allocator's drop is new in this pass. Its worst point lies at
``clkbuf_0_g_lane[2].u_lane.u_wb_gate.gated_clk`` (42.93, 43.47 um), among
the tree's delay, gate and root buffers in the channel between lane 2's and
lane 3's memories, whose short rows one pair of M5 straps feeds at the
5.4 um pitch. ``tp_alloc_route_11`` read 0.987% at the same kind of spot in
lane 5's channel, so the grid had 0.013 points to spare before. The fix lies
in the power grid stage (the slice's 4.32 um pitch, or a strap pair in each
memory channel) and needs the allocator and the top built again. It was not
run in this pass. The fix that followed is given in section Channel Straps
at the Top and in the run record Allocator Static Drop.

The figures of the timing and the project's own checks are given in the next
table, before (the databases of ``tp_top_route_7``, ``tp_slice_tree_3`` and
``tp_alloc_route_11``) and after.

===================================== ================= =================
Figure                                Before            Closing run
===================================== ================= =================
Flat skew at the flops, SS            103.3 ps          54.8 ps
Flat skew at the flops, FF            85.3 ps           45.8 ps
Insertion, SS                         545.7 ps          503.5 ps
Tap spread, SS and FF                 12.0, 6.8 ps      12.4, 6.9 ps
Allocator's own skew, SS              95.1 ps           54.8 ps
Flat setup, SS                        +10.8 ps          +9.3 ps
Flat hold, FF                         +6.8 ps           +6.4 ps
Sign-off setup, slice, alloc, top     +21.9, +15.8,     +14.7, +9.3,
                                      +13.5 ps          +17.2 ps
Sign-off hold, slice, alloc, top      +9.2, +9.5,       +9.6, +5.0,
                                      +6.8 ps           +6.4 ps
Top's pins over the slew limit        1                 0
Static drop, top and summed           1.32%, 2.31%      1.49%, 2.50%
Static drop, allocator                0.99%             1.01%
Hold buffers, top                     8.68%             8.97%
Liberty views against flat, SS        up to 36.3 ps     up to 6.6 ps
===================================== ================= =================

``make handoff`` passed its 82 items, and ``make handoff-fault`` saw each of
its four fault cases fail, the moved clock-to-output arc of ``rec_out[0]`` by
24.8 ps. The clock-slew check had nothing to judge, since no constraint sets a
clock-path slew limit; sign-off's ``clocks`` check judges the clock slew at
every level and passes.

Flat Report
===========

``make flat-report`` ran at ``abe461d`` on the closing run's final databases
and sign-off's extraction, and read 0 of its 48 items over their limits. Its
taps, flops and the FF rows of its hold table are the following excerpt; the
H-tree's wires are given in the Chaudiere-TP Floorplan and Clocking document,
section H-tree.

::

   Flat report of the tier partitioner

   Checkout: abe461d
   Inputs, each level's final netlist and sign-off's extracted parasitics of each corner:
     tp_top    build/tp_top/signoff         final.odb of 2026-12-26 15:00 UTC
     tp_slice  build/tp_slice/signoff_lock  final.odb of 2026-12-26 13:45 UTC
     tp_alloc  build/tp_alloc/signoff       final.odb of 2026-12-26 14:01 UTC
   Mode func, 5% OCV early and late, propagated clocks, one corner a session.

   1. H-tree taps

   Arrival of clk at the output of the tree buffer that drives each tap, in ps.

   ================  =======  =======  ======================
   Tap               SS (ps)  FF (ps)  Buffer
   ================  =======  =======  ======================
   u_slice_0/clk     176.2    120.1    clock_u_slice_0_cell/Y
   u_slice_1/clk     185.3    120.2    clock_u_slice_1_cell/Y
   u_slice_2/clk     175.8    119.6    clock_u_slice_2_cell/Y
   u_slice_3/clk     185.0    119.8    clock_u_slice_3_cell/Y
   u_alloc/clk       174.2    117.9    clock_u_alloc_cell/Y
   clock_tap_centre  186.6    120.5    clock_centre/Y
   clock_tap_west    178.3    122.1    clock_west/Y
   clock_tap_east    178.4    122.0    clock_east/Y
   clock_tap_south   181.1    124.8    clock_south/Y
   spread            12.4     6.9      limit 15
   ================  =======  =======  ======================

   2. Insertion and skew at the flops

   Clock arrival at every flop's clock pin from the chip's pin, memories and clock gates left out, in ps.

   ======  =====  =====  ========  =========  ====  ===================================================
   Corner  Clock  Flops  Earliest  Insertion  Skew  Latest flop
   ======  =====  =====  ========  =========  ====  ===================================================
   SS      clk    15612  448.7     503.5      54.8  u_alloc/g_lane[2].u_lane.wb_data[57]$_SDFF_PN0_/CLK
   SS      pclk   90     103.5     109.7      6.2   u_apb_pclk.request_addr[7]$_SDFFE_PN0P_/CLK
   FF      clk    15612  277.5     323.3      45.8  u_alloc/g_lane[0].u_lane.op_write$_DFF_P_/CLK
   FF      pclk   90     55.9      61.1       5.1   u_apb_pclk.request_addr[7]$_SDFFE_PN0P_/CLK
   ======  =====  =====  ========  =========  ====  ===================================================

   Limits: insertion 600 ps and skew 100 ps.

   3. Hold between parties (FF rows)

   ======  ====================  =========  =======  ==========  =====================================================
   Corner  Launch -> capture     Endpoints  Below 0  Worst (ps)  Worst endpoint
   ======  ====================  =========  =======  ==========  =====================================================
   FF      top -> u_alloc        101        0        47.1        u_alloc/quota_credit_q$_SDFF_PN0_/D
   FF      top -> u_slice_0      116        0        50.4        u_slice_0/s1_payload[0][1]$_DFF_P_/D
   FF      top -> u_slice_1      116        0        56.8        u_slice_1/s1_payload[0][1]$_DFF_P_/D
   FF      top -> u_slice_2      116        0        54.4        u_slice_2/s1_payload[0][1]$_DFF_P_/D
   FF      top -> u_slice_3      116        0        66.4        u_slice_3/s1_payload[0][2]$_DFF_P_/D
   FF      u_alloc -> port       2          0        281.3       scan_out[9]
   FF      u_alloc -> top        169        0        45.2        u_quota.entry_data[122]$_SDFFE_PN0P_/D
   FF      u_slice_0 -> port     2          0        306.0       scan_out[0]
   FF      u_slice_0 -> top      127        0        29.1        g_port[0].u_middle_out.g_lane[0].lower_q[2]$_DFF_P_/D
   FF      u_slice_0 -> u_alloc  18         0        73.7        u_alloc/event_q[17]$_SDFF_PN0_/D
   FF      u_slice_1 -> port     2          0        225.3       scan_out[3]
   FF      u_slice_1 -> top      127        0        31.4        g_port[1].u_middle_out.g_lane[0].lower_q[2]$_DFF_P_/D
   FF      u_slice_1 -> u_alloc  18         0        92.1        u_alloc/event_q[34]$_SDFF_PN0_/D
   FF      u_slice_2 -> port     2          0        360.2       scan_out[5]
   FF      u_slice_2 -> top      127        0        42.1        g_port[2].u_middle_out.g_lane[0].lower_q[5]$_DFF_P_/D
   FF      u_slice_2 -> u_alloc  18         0        97.1        u_alloc/event_q[49]$_SDFF_PN0_/D
   FF      u_slice_3 -> port     2          0        315.6       scan_out[7]
   FF      u_slice_3 -> top      127        0        50.7        g_port[3].u_middle_out.g_lane[0].lower_q[5]$_DFF_P_/D
   FF      u_slice_3 -> u_alloc  18         0        87.5        u_alloc/event_q[56]$_SDFF_PN0_/D
   ======  ====================  =========  =======  ==========  =====================================================

Channel Straps at the Top
=========================

The allocator was built again with strap pairs at the open ends of its
memory channels' rows (``tp_alloc_strap_1``, run record Allocator Static
Drop), and the top on its views (``tp_top_strap_1``). The slice's stages were
built again from the global route and gave the same databases, bit for bit,
as ``tp_slice_release_1``. Both partitions had been built from an empty
``build/`` in a fresh clone (the slice at ``4d2354f``, the allocator to its
tree stage at ``3750319``). A second clone at the content of ``77cd143``
took over their databases, and make found every earlier stage's inputs
unchanged. Each level then had a whole ``signoff run`` (``make signoff-LEVEL``),
with the verdicts of the next table.

============ =========================== ============== ==========================================
Level        Run                         Verdict        Open
============ =========================== ============== ==========================================
tp_slice     ``tp_slice_release_1``      SIGNOFF PASS   nothing, 29 checks pass
tp_alloc     ``tp_alloc_strap_1``        SIGNOFF OPEN   ``slack``, setup -1.7 ps at SS on one
                                                        endpoint
tp_top       ``tp_top_strap_1``          SIGNOFF OPEN   ``levels``, since the allocator is open
============ =========================== ============== ==========================================

The top passes its other 29 checks, ``drc``, ``lvs`` and ``ir`` among them.
The allocator's seven new pairs are supply pins of its view, and the top's
grid joins them as it joins the others.

The figures of the closing run and of this build are compared in the next
table.

===================================== ================= =================
Figure                                Closing run       Channel straps
===================================== ================= =================
Sign-off setup, slice, alloc, top     +14.7, +9.3,      +14.7, -1.7,
                                      +17.2 ps          +12.7 ps
Sign-off hold, slice, alloc, top      +9.6, +5.0,       +9.6, +3.3,
                                      +6.4 ps           +7.4 ps
Static drop, allocator                1.0091% VDD       0.4434% VSS
Static drop, top                      1.49% VSS         1.41% VSS
Static drop, summed                   2.50%             2.15%
Flat skew at the flops, SS and FF     54.8, 45.8 ps     65.5, 55.5 ps
Tap spread, SS and FF                 12.4, 6.9 ps      14.4, 10.4 ps
Insertion, SS                         503.5 ps          514.5 ps
Flat setup, SS                        +9.3 ps           -1.7 ps
Flat hold, FF                         +6.4 ps           +3.3 ps
Hold buffers, top                     8.97%             8.78%
Liberty views against flat            up to 6.6 ps      up to 8.4 ps
===================================== ================= =================

``make design-checks`` at ``0dedfba`` passed 7 of its 8 checks. Flat timing
failed on the allocator's endpoint alone (-1.7 ps at SS), which has a pending
row of its own. The sum of drops is now set by the slice (1.41% + 0.74%),
since the allocator reads 0.44%. ``make handoff`` passed its 82 items after
``make tp_top-views`` had written the top's own views, which ``make
signoff`` now builds as well. ``make flat-report`` read 0 of its 48 items
over their limits. The tap spread rose by 2.0 ps at SS, although the
H-tree script changed only in its comments. The top was built again on the
new allocator view, and the cause of the rise was not analyzed. It stays
0.6 ps inside its limit.
