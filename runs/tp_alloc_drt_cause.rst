====================================
Allocator Detailed Route Convergence
====================================

.. sectnum::

The allocator's detailed route is the longest stage of its build. A rebuild
of ``dc4b7a2`` (``tp_alloc_drt_ref_1``, the detailed route of
``tp_alloc_rebuild_1``, tree database ``5ec06ae6`` as in
``tp_alloc_clean_1``) started from 16,928 markers after the initial route and
took 51 passes and 88.9 minutes at 6 threads to reach none, with a peak of
25.4 GB. Its ECO stage then read -47.0 ps of setup at SS on the extracted
route, against -3.8 ps at global route, and its threshold swaps moved 970
cells to SLVT. The first attempt of that detailed route was stopped by the
kernel's memory limit in pass 12, on a machine shared with the runs below,
so its figures come from a second attempt from the same global route.

Markers by pass
===============

The marker report was written after every pass (``-drc_report_iter_step
1``) in a repeat of the same detailed route at 4 threads
(``tp_alloc_drt_base_1``). It gave the reference's count at every pass and
was stopped after pass 11. Pass 0 comes from a run that stopped after it and
saved its database (``tp_alloc_drt_probe_1``). The markers are counted by
place in the next table. The hot strips are the
strips above and below the memory row from x = 25 to 82 um, straps are other
strip markers against ``VDD`` or ``VSS``, memory edges are markers against a
memory's own shapes, and die-edge pins are M5 markers at the signal pins on
the north and south edges.

====== ======= ======= ======= ======= ======== ======== =========
Pass   All     Hot     Other   Straps  Channels Memory   Die-edge
               strips  strips                   edges    pins
====== ======= ======= ======= ======= ======== ======== =========
0      16,928  8,572   5,999   1,881   412      46       18
1      5,721   3,531   747     1,353   45       27       18
3      993     735     66      154     0        20       18
5      205     145     3       19      0        20       18
7      93      46      0       9       0        20       18
9      81      36      0       9       0        18       18
11     44      3       0       6       0        17       18
====== ======= ======= ======= ======= ======== ======== =========

The hot strips carry the curve-point datapath and the lanes' logic, and their
markers on M2 to M4 clear by pass 11. The memory edges keep 17 to 20 markers
and the die-edge pins 18 from pass 3 on. The reference's own log counts them
by layer only, and from pass 14 on it holds nothing but M4 shorts, as many as
the memory-edge markers, and M5 spacing at the die-edge pins, 24 of them by
pass 18:

::

   [INFO DRT-0195] Start 19th guides tiles iteration.
   Viol/Layer          M4     M5
   Metal Spacing        0     14
   Short               10      0

The M5 markers went in pass 29, the last M4 short in pass 50. The two
stubborn-tile passes 14 and 21 took 13.6 and 4.9 minutes and raised the
router's memory from 10 to 25.4 GB, and passes 12 to 50 took 34.4 minutes
in all.

Causes
======

Pins beside the straps
----------------------

Every die-edge marker is an allocator pin on M5 that stands 36 or 60 nm from
an M5 strap (17 pins: ``evt_1[0]``, ``evt_2[2]``, ``evt_3[3]``, ``evt_4[5]``,
``evt_5[6]``, ``evt_6[8]``, and ``cfg_`` and ``reg_`` pins on the south
edge), and one pin beside a channel strap pair:

::

   violation type: Metal Spacing
           srcs: net:evt_1[0] net:VSS
           bbox = (14.6160, 83.1730) - (14.6520, 83.4300) on Layer M5

The power grid stage moved the pins clear of the straps with the layer's
24 nm, but M5's spacing table asks 72 nm beside a wire wider than 25 nm, and
the straps are 0.12 um wide. The router's wire on such a pin breaks the rule
however it leaves the pin. The global route models no spacing, so it saw
nothing here. The slice has three such pins (``evt_lane1[4]``,
``scan_in[0]``, ``stat_bind_err[1]``). Its detailed route reached no marker
in 7 passes, and its markers were not sorted by place.

M5 over the memories
--------------------

Every memory-edge marker of the later passes lies on one of the four
mirrored memories (lanes 0, 2, 4 and 6), 0.1 to 0.2 um inside the pin edge,
as a short against the memory's M4 obstruction and its M4 supply pin:

::

   violation type: Short
           srcs: inst:g_lane\[2\].u_lane.u_counter.u_macro net:g_lane\[2\].u_lane.read_data\[28\]
           bbox = (39.9730, 26.8800) - (40.0840, 26.9040) on Layer M4

The wires of the database after pass 0 (``tp_alloc_drt_probe_1``) show the
path. The net leaves its pin at (40.172, 29.004) on M4, rises to M5 in the
channel, comes back on M4 to x = 39.996 inside the memory, and runs south
there on M5 over the memory to the strip:

::

   NEW M4 ( 40172 29004 0 ) ( 40284 * )
   NEW M5 ( 40284 28812 ) ( * 29004 )
   NEW M4 ( 39996 28812 ) ( 40284 * )
   NEW M5 ( 39996 22428 ) ( * 28812 )

After pass 0, 16 nets ran 161 um of M5 over the mirrored memories and
dropped 13 vias to M4 inside their M4 keep-out. Over the other memories one
net crossed lane 3 from end to end, with no via inside.

The global route takes M5 over a memory as closed. The memories close M2
to M4, and with M5 as the top routing layer the router closes M5 above them
too. In the reference's global route every one of the 6,380 gcells that
lie wholly over a counter memory has its M5 tracks all taken. On the tree
database, a trial global route on M2 to M5 read 12 of 12 tracks used over
lane 0 at y = 41.7 um, and one on M2 to M6 read 7 to 10 of 12 there. The
detailed router finds those tracks open. Where a gcell
straddles a pin edge, the global route leads signals up that gcell's column,
and the detailed router uses the column's tracks over the memory as well,
which it reaches only through the memory's M4 obstruction. The mirrored
memories' pin edges fall 37% to 60% into their gcells (570 nm), and the
unmirrored ones' 85% to 96% or 6% to 8%, where the global route either
leaves the column closed or gives it no memory tracks. The markers follow
that split, as the next table shows (global route of the reference, mean of
the gcells along the memory row).

======= =========== ================ ================== ============
Lane    Pin edge    Share of gcell   M5 use in gcell    Markers at
        (um)        over the memory  (of 12 tracks)     the edge
======= =========== ================ ================== ============
0 (MY)  9.464       60%              11.3               yes
1 (R0)  19.464      85%              12.0 (closed)      no
2 (MY)  40.184      50%              8.5                yes
3 (R0)  50.184      96%              12.0 (closed)      no
4 (MY)  70.904      39%              9.2                yes
5 (R0)  80.904      6%               6.2                no
6 (MY)  101.672     37%              9.8                yes
7 (R0)  111.672     8%               6.3                no
======= =========== ================ ================== ============

The short of lane 6 that an earlier detailed route kept through 64 passes
was of this kind (run record Allocator Clock Tree, Routing and ECO, section
Detailed route).

Channel straps in the strips
----------------------------

The channel strap pairs that the global route stage adds were copies of the
channel's own pair, over the whole height of the partition. In the strips
their via stacks stand 0.6 to 0.9 um from the main grid's pairs at 41.652
and 79.452 um, and of the nine strip markers left at pass 11, five lie at
the copies at 42.252 and 78.516 um. This is a smaller cause than the two
above.

Fix
===

Three changes were made, each at its cause:

- The power grid stage moves a pin clear of the straps with the spacing
  table's entry for the wider of the two shapes (``flow/scripts/pdn.tcl``),
  72 nm beside a strap. In the allocator 17 pins move by 36 to 108 nm
  (``FLW-0163``), in the slice 3.
- After its global route and repair, the allocator's global route stage puts
  a signal blockage on M5 over each memory, from its far edge to 0.1 um
  inside the pin edge, where the memory's M4 keep-out begins
  (``memory_blockages`` in ``flow/tp_alloc/hooks.tcl``, run from a new hook,
  ``grt_route_edits``, just before ``grt.tcl`` saves the stage). The global
  route already closes M5 there, and the detailed route now does as well.
- The channel strap pairs cover only the rows that the memories and their
  halos cut (y 22.9 to 60.5 um beside the counter memories, 18.7 to 64.7 um
  beside the curve memory), with 420 or 510 vias a pair in place of 906. They
  are far from the die-edge pins, so they need no search for a place clear of
  them, which at 72 nm found none near 78.5 um.

The trial runs started from the reference's tree database, with the 17 pins
moved by the committed code in a scratch session, and then ran the global
route stage at 4 threads. Their detailed routes wrote the marker report
after every pass. The first two put the blockage in ahead of the global
route:

- ``tp_alloc_drt_fix_1`` had the first two changes and the strap copies
  ended at the core's edge. A memory guard of its own stopped it in pass 9,
  at 93 markers, none at the die-edge pins or inside the memories' pin
  edges.
- ``tp_alloc_drt_fix_2`` had all three. From pass 11 to pass 49 it kept two
  or three markers on one net and ended with three:

  ::

     [INFO FLW-0211] detailed route: 3 violations
     violation type: Short
             srcs: net:VSS net:clknet_leaf_3_clk
             bbox = (111.7200, 57.9840) - (117.5330, 58.0080) on Layer M4

  The clock net joins its driver and the product gate's clock gate, in the
  gap east of lane 7, to a delay buffer in the channel west of it, and its
  guides use M4 and M5 only. Its global route ran east on M4 in the gcell
  row from 58.14 to 58.71 um, which straddles the memory's top edge
  (58.512 um), and the detailed route took M4 inside the memory there. The
  ECO stage, run on this route, took the net up again among 219 nets and
  stopped on the same three markers:

  ::

     [INFO FLW-0224] 2 nets with router markers to route again: clknet_leaf_3_clk, VSS
     [ERROR FLW-0222] 3 routing violations after the ECO; see build/tp_alloc_e2/reports/12_eco.drc.rpt

  Both global routes with the blockage ran the net so. The reference's, and
  ``tp_alloc_grt_noblock_1`` (the trial's database with the blockage left
  out), ran it in the row above, clear of the memory. The blockage therefore
  moved to after the global route, as committed.
- ``tp_alloc_drt_fix_3`` is the committed flow. Its global route equals
  that of ``tp_alloc_grt_noblock_1``, since the blockage comes after it.

Results
=======

The markers of ``tp_alloc_drt_fix_3`` are counted in the next table in the
same way as above. The last marker went in pass 11:

====== ======= ======= ======= ======= ======== ======== =========
Pass   All     Hot     Other   Straps  Channels Memory   Die-edge
               strips  strips                   edges    pins
====== ======= ======= ======= ======= ======== ======== =========
1      5,572   3,962   697     872     33       8        0
3      973     807     48      118     0        0        0
5      171     160     0       11      0        0        0
7      35      23      0       12      0        0        0
9      1       1       0       0       0        0        0
11     0       0       0       0       0        0        0
====== ======= ======= ======= ======= ======== ======== =========

The runs are compared in the next table. Minutes are the router's own
elapsed time, and processor minutes its CPU time. The reference ran at 6
threads and the trials at 4, on a machine that other builds shared in
varying measure, so the passes and memory compare better than the minutes.

=========================================== ========== ========== ==========
Figure                                      ref_1      fix_2      fix_3
=========================================== ========== ========== ==========
Markers after the initial route             16,928     15,588     16,380
Markers at pass 11                          44         2          0
Passes                                      51, to 0   50, 3 left 12, to 0
Die-edge pin markers, last pass             28         none       none
Memory pin-edge markers at pass 11          17         0          0
Memory top-edge markers at pass 11          0          2          0
Minutes                                     88.9       83.6       94.5
Processor minutes                           388        279        340
Threads                                     6          4          4
Router peak memory                          25.4 GB    11.3 GB    12.0 GB
Global route overflow                       0          0          0
Global route wirelength (um)                315,264    314,764    314,911
Slow setup at global route (estimate)       -3.8 ps    -12.4 ps   -44.9 ps
Slow setup after detailed route (extracted) -47.0 ps   -51.6 ps   -86.8 ps
Cells moved to SLVT by the first swaps      970        919        1,028
=========================================== ========== ========== ==========

The committed flow reached no marker in 12 passes in place of 51, with half
the memory. Its time went to the hot strips' markers of the first passes,
and one stubborn-tile pass for the last of them took 15.6 minutes, so the
detailed route as a whole was not faster in this trial. Its global route
stage ended 41 ps worse than the reference's, and the detailed route
followed it, while the threshold swaps still cleared every setup miss
(``FLW-0225 1028 cells moved to SLVT; 40 slew``).

Timing between global and detailed route
========================================

The fix left the gap between global route and extraction as it was, 43 ps
in the reference, 39 ps in ``tp_alloc_drt_fix_2`` and 42 ps in
``tp_alloc_drt_fix_3``, so the markers were not its cause. The detailed
route of ``tp_alloc_drt_fix_2`` was 3.4% longer than its guides in all
(265,728 against 257,068 um), and 42 nets came out more than 10 um longer,
41 of them buffered nets with 7 to 111 pins. Its worst path on extraction
(``scan_issued_device[2]`` to ``u_curve_points.quotient[104]``) reads
+27.0 ps on the global route's estimate and -51.6 ps extracted. Its nets are
0.94 to 1.16 times their guides' length, but their wire delays come out 1.4
to 2 times the estimate, with 5 to 24% more capacitance (slew, wire delay
and arrival at the NAND's input):

::

   estimate     181.8   46.0  649.1 ^ _34307_/A (NAND2x1_ASAP7_75t_R)
   extracted    250.1   80.2  685.6 v _34307_/A (NAND2x1_ASAP7_75t_R)

The NAND behind it then switches the other edge at that slew, in 83.4
against 41.8 ps. The global route stage's own figure is also unsteady: on
the same tree database, with the pins and grid edits above as the only
differences, its repair ended at -3.8, -6.5, -12.4 and -44.9 ps
(``tp_alloc_drt_ref_1``, ``tp_alloc_drt_fix_1``, ``tp_alloc_drt_fix_2``,
``tp_alloc_grt_noblock_1``).

Not run or not checked
======================

- No stage before the global route was rebuilt with the committed code. The
  trials moved the pins on the tree database, so placement and tree are the
  reference's. A rebuild needs the allocator and the slice from the power
  grid stage on, since ``pdn.tcl`` moves pins of both, and then the top.
- The ECO stage was started on the detailed route of
  ``tp_alloc_drt_fix_3`` and had not finished when this record was
  written, so the committed flow has not been taken past its detailed
  route.
- Static drop was not measured with the shortened channel straps, whose pins
  now cover 37.6 or 46 um of the channel in place of the die's height. It
  must be read again in the rebuild, against the 1% share.
- The detailed route without the M5 blockage but with the other two
  changes was not run, nor any change to the global route's layer
  adjustments or to the estimate's layer resistance and capacitance, which
  the timing gap points to.
- The slice's detailed route was not run with its three pins moved.
