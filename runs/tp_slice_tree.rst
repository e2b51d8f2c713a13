========================================
Tag Slice Clock Tree: Slew and Insertion
========================================

The slice's sign-off run on ``tp_slice_freeze_3`` stayed open on clock slew
at TT, on four flops of one leaf below bank 0's loop clock gate. The flat
clock-tree check read 119.7 ps of skew at SS across the die, with the
allocator's flops about 60 ps later than the slice's. The slew was fixed in
the tree stage, and delay buffers bring the slice's clock to the allocator's.
Run ``tp_slice_tree_1`` judged both.

1. Clock slew at TT
===================

1.1 Cause
---------

Sign-off reported:

::

  fail slew/func/TT: 88.839 ps (at most 60), g_bank[0].u_bank.loop_set[185]$_DFF_P_/CLK; 4 of 2411 pins over

The leaf ``clkbuf_leaf_4_g_bank[0].u_bank.loop_clk`` (BUFx8) stood at
(61.8, 82.8) um, in the channel between the two macros of bank 0's east
pair. It drove three flops at x 43.7 to 45.4 um in the gap between the pairs
and three at x 78.5 to 80.9 um in the east strip, all near y 83 um. Bank 0's
macros reach from y 50.6 um to the top of the core, and no horizontal layer
up to M5 crosses a macro, so the routed leaf net (``final.def``) runs down to
y 44.5 um and back up on either side, 119.8 um of wire where the plan shows
17 to 19.5 um to each flop. The tree stage measured reach in a straight
line, so neither its far-sink moves (20 um) nor its leaf moves (6 um) took
these flops, and on placement parasitics they read only 41.3 ps of slew at
SS.

1.2 Fix
-------

``flow/scripts/cts.tcl`` now counts a flop and a leaf buffer that stand in
one macro row, on either side of a macro of that row, as out of reach. The
test is the one that buffers signal nets through the band between the
macro rows. After the tree is built:

- a leaf buffer across a macro from all of its flops moves, with its dummy
  loads, to the centre of the largest group of them;
- every flop still across a macro from its leaf, or farther than the reach,
  moves to the nearest leaf of its branch on its own side within the reach;
- flops with no such leaf get a new leaf buffer of the same size at their
  centre, fed from their old leaf's input. None were needed on this slice.

Deleting a leaf left empty was tried first and stopped repair with
``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``, since the tree's
dummy loads stay in the resizer's view after they are deleted. The stage
reported:

::

  [INFO FLW-0193] 10 leaves moved across a macro, 21 flops to a nearer leaf, 0 new leaves; farthest sink 33.2 um, now 18.4 um; across a macro 48, now 0
  [INFO FLW-0194] 2 leaf buffers moved to their flops; farthest 11.8 um from their centre, now 4.2 um

2. Insertion and skew
=====================

The skew budget and the targets are derived in the floorplan document
(Chaudiere-TP Tier Partitioner Floorplan and Clocking, section Skew budget).
The slice's register mean arrival must lie within 15 ps of the allocator's
clock latency (275.2 ps at SS and 160.4 ps at FF, sign-off run of
``tp_alloc_route_10``), and its flops' skew at or under 50 ps at both
corners. These are set in ``flow/tp_slice/settings.tcl``, and the tree stage
stops when it misses one of them or leaves a flop across a macro from its
leaf.

BUFx4 cells are added between the ``clk`` pin and the tree after the macro
clocks are hung on it, so that the macros keep their lead. The first buffer
adds almost nothing at SS (247.1 to 246.0 ps on ``tp_slice_freeze_3``'s
tree), because it relieves the port's driver of the root buffers' load. Each
further buffer adds about 20 ps at SS and 11 ps at FF. The stage adds
buffers until the mean passes the target at a corner and keeps the count
that came nearest at both. Matched before the macro clocks were hung, the
mean fell 10 ps further short after them, since the macro clock buffers
load the tree's nets.

::

  [INFO FLW-0195] 2 delay buffers ahead of the tree; mean arrival 242.8 and 134.1 ps at SS and FF, now 271.3 and 155.8 ps
  [INFO FLW-0196] slow: flops at 277.8 to 301.6 ps, skew 23.8 ps against 50.0 ps
  [INFO FLW-0197] slow: mean arrival 269.8 ps against 275.2 ps within 15.0 ps
  [INFO FLW-0196] fast: flops at 156.2 to 174.6 ps, skew 18.4 ps against 50.0 ps
  [INFO FLW-0197] fast: mean arrival 155.0 ps against 160.4 ps within 15.0 ps

The check failed as it should on a tree without the delay, in an attempt
whose buffer loop stopped after the first buffer:

::

  [ERROR FLW-0198] clock tree misses its limits: slow mean arrival 246.6 ps, fast mean arrival 136.4 ps

3. Run
======

``tp_slice_tree_1`` started from ``tp_slice_freeze_3``'s ``8_stitch.odb`` under
``build/h_tree/tp_slice`` and ran the tree, global route, detailed route, ECO
and final stages with the make targets' commands and three threads. The tree
stage took 4 minutes, the global route 4, the detailed route 23 (no marker),
and the ECO and final stages under a minute each.

The ECO stage read -20.1 ps of setup at SS and -4.2 ps of hold at FF on the
extracted detailed route. Its setup swaps moved 69 cells to SLVT. Its hold
swaps then stopped on an output port, which ``threshold.tcl`` looks up as a
pin:

::

  [WARNING STA-0363] pin 'rec_out[121]' not found.
  [ERROR STA-0511] find_timing_paths command failed.

The stage was run again with that lookup falling back to the port (a copy
of the script outside the repository), and moved 10 cells to RVT with no
miss left:

::

  [INFO FLW-0225] 69 cells moved to SLVT; fast hold -4.200112496817867 ps
  [INFO FLW-0227] 10 cells moved to RVT; no misses

``signoff run --only clocks,timing`` on the final database, with a copy of
the slice's configuration that reads ``build/h_tree/tp_slice``, passed every
item of ``parasitics``, ``slack``, ``electrical``, ``corners``, ``clocks``,
``constrained``, ``exceptions`` and ``sdc`` (``build/h_tree/signoff_tree``, 2
minutes):

::

  slew/func/TT pass 40.254 ps (at most 60), g_bank[1].u_bank.wb_set[98]$_DFF_P_/CLK; 0 of 2411 pins over
  port_skew/func/SS/clk pass 0.015546 ns (at most 0.05), s1_payload[0][105]$_DFF_P_/CLK at 0.2598, mean 0.2754
  output_hold/func/FF pass 0.002724 ns (at least 0), s6_payload[0][105]$_DFF_P_/QN to rec_out[111]

4. Figures
==========

The stage figures of both runs (flow timing in ps, setup at SS and hold at
FF) are given in the next table.

============ ============== ============== ============== ==============
Stage        freeze_3       freeze_3       tree_1         tree_1
             setup, hold    cells, area    setup, hold    cells, area
============ ============== ============== ============== ==============
9_cts        +0.5, +8.5     10,426, 1655   -0.5, +8.9     10,431, 1656
10_grt       -0.5, +8.8     10,954, 1695   -9.4, +2.5     10,761, 1682
12_eco       +6.5, +4.6     10,954, 1695   +7.3, +2.1     10,761, 1682
============ ============== ============== ============== ==============

The sign-off figures are compared in the next table. Flop arrivals are
sign-off's, midway between early and late on its own extraction.

================================ ===================== =====================
Figure                           tp_slice_freeze_3     tp_slice_tree_1
================================ ===================== =====================
Clock pin slew at TT (ps)        88.8, 4 pins over     40.3, none over
Clock latency, SS and FF (ps)    242.3, 140.5          275.4, 164.9
Flop arrivals at SS (ps)         227.1 to 271.4        258.6 to 293.1
Flop arrivals at FF (ps)         129.2 to 163.1        153.7 to 178.0
Clock skew (ps)                  44.4                  34.4
Port skew (ps)                   14.1                  15.5
Setup slack, func, SS (ps)       +6.5                  +7.3
Hold slack, func, FF (ps)        +4.6                  +2.7
Output hold, func, FF (ps)       +16.6 (evt_lane1[2])  +2.7 (rec_out[111])
================================ ===================== =====================

The slice's flops now lie within the allocator's span at both corners on
the same basis (249.9 to 332.6 ps at SS and 142.5 to 210.6 ps at FF, sign-off
run of ``tp_alloc_route_10``). Before, the slice's earliest flop came 22.8 ps
ahead of the allocator's at SS.

The record outputs lost most of their hold margin at FF. Their registers
stand 5.0 ps before the mean arrival at FF, against 1.2 ps before, and the
rest of the loss was not traced.

5. Not run or not checked
=========================

- Only the ``clocks`` and ``timing`` groups of sign-off ran. Routing, DRC,
  LVS, power, IR drop and the function checks were not run on this
  database, and no GDS was written.
- The ECO stage's hold swaps stop on an output port, and the database was
  finished with a copy of ``flow/scripts/threshold.tcl`` that looks the port
  up when no pin matches. The fallback has since been committed.
- The clock-tree check (``scripts/clock_tree.py``) reads a database given on
  its command line through placement estimates, so it was not used for the
  routed figures.
- Flat timing and the flat skew across the levels were not run, since the
  top has not been rebuilt on the slice's new views.
- The comments of ``flow/scripts/cts.tcl`` were reworded after the run. The
  stages were started outside make, so no make stamp was written.

Rebuild by make
===============

The slice was then rebuilt by ``make tp_slice-views`` and ``make tp_slice-gds``
at six threads from the committed scripts (run ``tp_slice_tree_2``), from
synthesis, since its constraints had changed (the 30 ps hold share on the
outputs to the top). The tree stage met its targets on the first attempt,
and the ECO round ran with the reroute of nine nets cut on their own pins.
Its stage figures are given in the next table.

============ ============ ========== ========== =========================================
Stage        Setup (ps)   Hold (ps)  Cells      Note
============ ============ ========== ========== =========================================
Tree         -0.5         8.9        10,579     mean arrival 269.8 ps SS, 155.0 ps FF;
                                                flop skew 23.8 ps SS, 18.4 ps FF
Global route -8.5         10.0       11,355     no overflow
Detailed     +120.2       -16.5      11,355     0 markers
ECO          +22.7        +8.7       11,409     128 cells to SLVT, 123 nets routed again
============ ============ ========== ========== =========================================

The whole sign-off run on this database (``build/tp_slice/signoff``) gave
SIGNOFF PASS, with the figures of the next table.

=============================== =================== =================
Figure                          tp_slice_freeze_3   tp_slice_tree_2
=============================== =================== =================
Clock slew, worst pin           88.8 ps (TT)        43.8 ps
Clock latency                   242.3 ps            275.9 ps
Clock skew                      44.4 ps             50.1 ps
Port skew                       14.1 ps             19.4 ps
Setup, SS                       +6.5 ps             +22.7 ps
Hold, FF                        +4.6 ps             +8.7 ps
Static drop                     0.744%              0.757%
Power                           21.75 mW            21.90 mW
=============================== =================== =================

A first sign-off run of this database failed ``lvs`` and ``drc`` on a GDS
left from the previous build, because only the views had been rebuilt; the
GDS was then streamed again and the run repeated.
