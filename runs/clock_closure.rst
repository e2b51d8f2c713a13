===========================================
Second Closure Pass: Clock Balance and Slew
===========================================

.. sectnum::

Cause
=====

The flat clock check of ``tp_top_route_5`` read 145.1 ps of skew at SS, from
401.0 to 546.0 ps after the ``clk`` pin. The arrivals of every flop of that
reading are summarized by group in the next table.

========================== ======= ============= ============= =================
Group                      Flops   Earliest (ps) Median (ps)   Latest (ps)
========================== ======= ============= ============= =================
u_alloc                    3,496   401.0         425.2         486.5
u_slice_0                  2,411   443.7         469.8         499.8
u_slice_1, u_slice_3 each  2,411   455.1         481.1         511.1
top stations               1,872   462.6         489.9         546.0
top registers, APB         601     476.9         480 to 489    497.0
========================== ======= ============= ============= =================

The slices below the band read the same figures, and ``u_slice_2`` is left
out of the table.

Two causes stood out.

- The allocator came 45 ps before the slices. Alone, with the constraints'
  ``BUFx2`` on its ``clk`` pin, it read its earliest flop 271.9 ps after the
  pin, and 228.4 ps after its tap in the flat reading, since its pin fed the
  tree's root and the macro clock buffers directly. The slice's tree had been
  matched to the allocator's figure with the same driver, which its own
  delay buffers hid.
- The latest stations were whole lanes below their clock gates
  (``g_port[0].u_middle_out``, ``g_port[2].u_middle_in``, ``g_port[2]`` and
  ``g_port[3].u_west``). At the tree stage's estimate the groups' means
  spread over 62 ps in the centre region and 66 ps in the west, each group
  within 2 ps, because the gates' own trees differ in depth.

Changes
=======

The changes of this pass are listed in the next table, each with the commit
that made it.

=================================== ===================================================== ========
Change                              What it does                                          Commit
=================================== ===================================================== ========
Common insertion target             both partitions bring their registers' mean to        4263cb9
                                    275.2 ps (SS) and 160.4 ps (FF) after ``clk``; the
                                    allocator's tree stage also stops above 70 ps of
                                    skew on its estimate
Partition ``clk`` driver            ``BUFx8`` in place of the data ports' ``BUFx2``       20f855a
Group balance at the top            each region's leaf and clock-gate groups are delayed  4263cb9
                                    to the region's latest group
Region target                       each region's mean is brought to 275.2 ps after its   7f243f7
                                    tap, the partitions' target
H-tree rule                         minimum width and twice the spacing on M6 and M7      4263cb9
Slew margin at the top              repair 15% below the slew and capacitance limits at   4263cb9
                                    the tree, global route and ECO
Net split in the ECO                nets over the slew limit on extracted parasitics are  50518fc
                                    split into groups of at most 24 loads
=================================== ===================================================== ========

Partitions
==========

Both partitions were built again by make from synthesis (runs
``tp_slice_tree_3`` at four threads and ``tp_alloc_route_11`` at six), with
the ``clk`` pin modelled by a ``BUFx16f``. Sign-off's sdc check refused that
driver (no port driver above drive 8), so the committed constraints model the
pin by a ``BUFx8`` (``20f855a``), and both databases were signed off under
those constraints. The stages' figures are given in the next table.

============================ ================== ==================
Figure                       tp_slice_tree_3    tp_alloc_route_11
============================ ================== ==================
Delay buffers ahead of tree  2                  1
Mean arrival, SS and FF      266.5, 153.7 ps    272.4, 160.3 ps
Skew on the estimate, SS     23.8 ps            51.2 ps
Setup after global route     +0.2 ps            -63.4 ps
Routed, before the ECO       -21.8 ps, 57 slew  -44.4 ps, 38 slew
Nets split by the ECO        1 (101 loads)      2 (8 and 86 loads)
Final setup, hold            +21.9, +9.2 ps     +15.8, +9.5 ps
Sign-off                     PASS               PASS
============================ ================== ==================

The slice's first ECO round, before the split, read 57 slew pins on one
``BUFx24`` driving the scan enable of 101 flops, of which repair saw 3, and
20 remained; sign-off then failed ``electrical`` on 17 pins at 338.1 ps. The
split took them to none.

The clock-tree check on the signed-off partitions reads the spans in the
next table (read late from each partition's ``clk`` pin).

=========== ====================== ====================== ===========
Partition   SS (ps)                FF (ps)                Skew SS
=========== ====================== ====================== ===========
tp_slice    270.7 to 315.9         158.8 to 191.6         45.2 ps
tp_alloc    277.5 to 372.6         161.0 to 243.5         95.1 ps
=========== ====================== ====================== ===========

The allocator's skew on extracted parasitics, 95.1 ps, is nearly twice its
estimate at the tree stage (51.2 ps) and above its share of 70 ps.

Interim Top
===========

While the partitions were built, the top was built at five threads on the
partitions' earlier views (``tp_slice_tree_2``, ``tp_alloc_route_10``), in
``build/top6``, to judge the group balance, the H-tree rule and the slew
margin (run ``tp_top_route_6``). The group balance is read from the tree
stage's lines below, and the round then ended without a miss.

.. code-block:: text

   [INFO FLW-0260] group balance 0: region west   groups 262.3 to 423.2 ps at SS, mark 423.2 ps
   [INFO FLW-0260] group balance 7: region west   groups 418.5 to 437.0 ps at SS, mark 423.2 ps
   [INFO FLW-0220] routed tp_top: slow setup -3.84 ps, fast hold -0.65 ps, 8 slew
   [INFO FLW-0223] after the round: no misses

A first version of the balance took the latest group again at every step,
and the mark rose by about 12 ps a step as groups just short of it went past.
Sign-off of the interim top, with a configuration that pointed at the new
partitions' GDS, found no marker of M6.W.3 on 155 windows and no slew miss,
and asked for both pending rows to be removed. Its ``lvs``, ``power`` and
``ir`` failures came from that configuration (the partitions' GDS did not
match the views that the top was built on) and say nothing of the design.

Top on the New Views
====================

The top was built by make at eight threads on the new views (run
``tp_top_route_7``). Its stages are summarized in the next table.

============ ============ ========== ======= =========================================
Stage        Setup (ps)   Hold (ps)  Cells   Note
============ ============ ========== ======= =========================================
Placement    +2.2         +10.1      13,446
Tree         -0.1         +10.0      14,355  regions 268.9 to 279.5 ps after their taps;
                                             taps 11.8 ps (SS), 6.0 ps (FF) apart
Global route -1.0         +10.0      14,381  no overflow
Detailed     -19.6        n/a        14,381  0 markers, 23 minutes; extracted by the ECO
ECO          +13.5        +6.8       14,397  63 cells to SLVT, 3 nets split, 1 slew pin
============ ============ ========== ======= =========================================

The round's split left one pin over the slew limit. The net runs 210 um from
a repair buffer in the west strip to the east column across the allocator's
band. The split put its buffer half-way along a right-angled path in the
lower band channel, and legalization moved it 66 um to the far load, where
its input reads 398.3 ps at SS. The first split, at the straight midpoint,
had left two such pins.

Flat Clock Check
================

The flat clock check on the final databases (``make design-checks``), with
the flow's extraction of the top, reads the figures in the next table.

================== =================== =================== =================
Figure             tp_top_route_5      tp_top_route_7      Limit
================== =================== =================== =================
Skew at SS         145.1 ps            103.3 ps            100 ps
Flops at SS        401.0 to 546.0 ps   442.4 to 545.7 ps
Skew at FF         82.7 ps             85.3 ps             100 ps
Tap spread SS, FF  12.5, 7.0 ps        12.0, 6.8 ps        15 ps
Insertion at SS    546.0 ps            545.7 ps            600 ps
================== =================== =================== =================

A reading of every flop's arrival at SS, on the top's database of the first
ECO round (whose second round changed no clock net, and read 103.1 ps), gives
the medians and tails below. The medians now lie within 27 ps of one another:
471.3 ps in the allocator, 470.1 to 480.5 ps in the slices and 453.8 to
474.9 ps in the top's stations. The span is set at its late end by the
allocator's own tail, 55 flops after 530 ps (``lost_count``, ``op_address``
and ``wb_address`` of its lanes, latest ``g_lane[2].u_lane.op_address[0]``),
and at its early end by the top's south strip (``u_regs.drop_count``,
442.7 ps). With those raised to the slices' earliest flop (445.5 ps) the skew
would still be 100.2 ps, so the miss stays with the allocator's tree, whose
estimate at its tree stage read 51.2 ps against 95.1 ps extracted. On the
allocator's own extraction its 41 latest flops, 359.3 to 372.6 ps after its
pin, all hang on six leaves below one branch buffer,
``clkbuf_4_4__f_clk_regs`` (a BUFx12f), whose net reaches those leaves' inputs
at 60 to 82 ps of slew. Splitting or upsizing that branch on the routed
allocator, or balancing the allocator's leaf and clock-gate groups as the
top's are and judging them on extracted parasitics, is the next step; it was
not run.

Sign-off
========

Whole sign-off runs of the three levels gave the verdicts below.

=========== ================== ================================================================
Level       Verdict            Figures
=========== ================== ================================================================
tp_slice    SIGNOFF PASS       setup +21.9 ps, hold +9.2 ps, 28 checks; the run before the
                               ``BUFx8`` model failed only ``sdc`` (``clk`` driver above drive 8)
tp_alloc    SIGNOFF PASS       setup +15.8 ps, hold +9.5 ps, 28 checks
tp_top      SIGNOFF OPEN       28 checks pass, ``electrical`` open on its pending row: one pin,
                               ``eco_split_011699/A`` at 398.3 ps (SS) against 320 ps; setup
                               +10.8 ps, hold +6.8 ps, drop 1.32%, DRC clean on 155 of 775
                               windows, LVS traced
=========== ================== ================================================================

The top's slew miss came through three rounds: one ``repair_design``
round left six pins (``tp_top_route_5``), the 15% margin and a split at the
straight midpoint left two, and the split along a right-angled path left
one, whose buffer legalization moved out of the lower band channel. A
repeater that stays in the channel is the next step; it was not run.

Flat Report
===========

``make flat-report`` at ``edb8809`` read every level's final netlist with
sign-off's extracted parasitics (the top's of its run above). Its tap,
insertion and skew tables and the hold between partitions and the top at FF
are quoted below. Every pair passes hold at both corners; the one miss of its 48 items
is the skew at SS.

.. code-block:: text

   ================  =======  =======  ======================
   Tap               SS (ps)  FF (ps)  Buffer
   ================  =======  =======  ======================
   u_slice_0/clk     176.2    120.3    clock_u_slice_0_cell/Y
   u_slice_1/clk     185.9    120.6    clock_u_slice_1_cell/Y
   u_slice_2/clk     175.8    119.9    clock_u_slice_2_cell/Y
   u_slice_3/clk     182.0    118.5    clock_u_slice_3_cell/Y
   u_alloc/clk       174.2    118.1    clock_u_alloc_cell/Y
   clock_tap_centre  186.2    120.4    clock_centre/Y
   clock_tap_west    179.6    123.6    clock_west/Y
   clock_tap_east    174.9    120.1    clock_east/Y
   clock_tap_south   180.9    124.8    clock_south/Y
   spread            12.0     6.7      limit 15
   ================  =======  =======  ======================

   2. Insertion and skew at the flops

   Clock arrival at every flop's clock pin from the chip's pin, memories and clock gates left out, in ps.

   ======  =====  =====  ========  =========  =====  ==================================================
   Corner  Clock  Flops  Earliest  Insertion  Skew   Latest flop
   ======  =====  =====  ========  =========  =====  ==================================================
   SS      clk    15612  442.4     545.7      103.3  u_alloc/g_lane[2].u_lane.op_address[0]$_DFF_P_/CLK
   SS      pclk   90     109.1     117.8      8.7    u_apb_pclk.request_wdata[1]$_SDFFE_PN0P_/CLK
   FF      clk    15612  275.9     361.2      85.3   u_alloc/g_lane[2].u_lane.op_address[0]$_DFF_P_/CLK
   FF      pclk   90     58.0      65.1       7.1    u_apb_pclk.request_wdata[1]$_SDFFE_PN0P_/CLK
   ======  =====  =====  ========  =========  =====  ==================================================

.. code-block:: text

   ======  ====================  =========  =======  ==========  ======================================================
   Corner  Launch -> capture     Endpoints  Below 0  Worst (ps)  Worst endpoint
   ======  ====================  =========  =======  ==========  ======================================================
   FF      top -> u_alloc        101        0        39.3        u_alloc/quota_credit_q$_SDFF_PN0_/D
   FF      top -> u_slice_0      116        0        58.8        u_slice_0/s1_payload[0][1]$_DFF_P_/D
   FF      top -> u_slice_1      116        0        63.2        u_slice_1/s1_payload[0][8]$_DFF_P_/D
   FF      top -> u_slice_2      116        0        55.6        u_slice_2/s1_payload[0][8]$_DFF_P_/D
   FF      top -> u_slice_3      116        0        84.7        u_slice_3/s1_valid[0]$_SDFF_PN0_/D
   FF      u_alloc -> port       2          0        280.5       scan_out[9]
   FF      u_alloc -> top        169        0        37.4        u_quota.entry_data[117]$_SDFFE_PN0P_/D
   FF      u_slice_0 -> port     2          0        294.7       scan_out[0]
   FF      u_slice_0 -> top      127        0        39.0        g_port[0].u_middle_out.g_lane[0].lower_q[2]$_DFF_P_/D
   FF      u_slice_0 -> u_alloc  18         0        82.2        u_alloc/event_q[7]$_SDFF_PN0_/D
   FF      u_slice_1 -> port     2          0        218.6       scan_out[3]
   FF      u_slice_1 -> top      127        0        50.2        g_port[1].u_middle_out.g_lane[0].lower_q[53]$_DFF_P_/D
   FF      u_slice_1 -> u_alloc  18         0        97.3        u_alloc/event_q[35]$_SDFF_PN0_/D
   FF      u_slice_2 -> port     2          0        350.7       scan_out[4]
   FF      u_slice_2 -> top      127        0        52.0        g_port[2].u_middle_out.g_lane[0].lower_q[14]$_DFF_P_/D
   FF      u_slice_2 -> u_alloc  18         0        108.1       u_alloc/event_q[46]$_SDFF_PN0_/D
   FF      u_slice_3 -> port     2          0        295.2       scan_out[6]
   FF      u_slice_3 -> top      127        0        57.8        g_port[3].u_middle_out.g_lane[0].lower_q[14]$_DFF_P_/D
   FF      u_slice_3 -> u_alloc  18         0        85.2        u_alloc/event_q[57]$_SDFF_PN0_/D
   ======  ====================  =========  =======  ==========  ======================================================
