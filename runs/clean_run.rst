=================
Clean Release Run
=================

.. sectnum::

Build
=====

The clean release run was built at ``972910d`` in a fresh clone whose
``build/`` was linked to an empty folder. One command ran it, ``make
signoff``: every level to GDS with its ECO stage, a whole ``signoff run`` of
each level, then ``make design-checks``. It started at 04:14 UTC. The runs
are named ``tp_slice_clean_1``, ``tp_alloc_clean_1`` and ``tp_top_clean_1``.

Its commit, ``972910d``, moves ``optimize_mirroring`` out of the
placement and tree stages into a session of its own that reads the saved
database (run record Allocator Static Drop, section Repeatability). It was
the only change to a stage's inputs since the release run (run record
Release Run).

The partitions' stages ran side by side (4 and 6 threads), and the top
followed their views at 8 threads. The stages' end times are given in the
next table, in UTC, from the times at which the build wrote each database.

============ ============ ============ ============ ============ ============
Level        Tree stage   Global route Detailed     ECO          GDS
                                       route
============ ============ ============ ============ ============ ============
tp_slice     04:22        04:26        04:46        04:58        04:58
tp_alloc     04:28        04:32        06:17        07:26        07:28
tp_top       07:38        07:39        08:07        08:32        08:34
============ ============ ============ ============ ============ ============

Repeatability
=============

Each level's databases were compared with those of the release run's build
(``tp_slice_release_1``, ``tp_alloc_rounds_1``, ``tp_top_rounds_1``), which
had run the same stages from the same inputs except for the mirroring. The
first characters of their digests are given in the next table; "equal"
means that the two digests are the same.

================ ============ ============ ============ ==========================
Database         tp_slice     tp_alloc     tp_top       Against the release run
================ ============ ============ ============ ==========================
``1_synth``      ``f8518ee7`` ``cb6334d0`` ``de061ddb`` equal at every level
``7_dpl``        ``d4e96372`` ``64813410`` ``09228254`` equal at every level
``8_stitch``     ``f896f54f`` ``0cb3c398`` ``61371b98`` equal at every level
``9_cts``        ``25bb8c6e`` ``5ec06ae6`` ``fe72e0d0`` equal at every level
``10_grt``       ``883ffeb6`` ``dafe0be1`` ``1e7ce66a`` differs, equal at the top
``final``        ``c4f9b13e`` ``af9182d3`` ``06644c25`` differs, equal at the top
================ ============ ============ ============ ==========================

The placement and tree databases are equal byte for byte at every level,
and the top's are equal up to its final database. The partitions' global
routes and later databases differ in their bytes, as two global routes from
one tree database did before (``tp_alloc_grt_rep_1``), but the detailed
route's violation count at each of its iterations, every line that the
ECO rounds print, the final stage's figures and the final netlists are
equal to those of the release run, and so are all the partitions' LEF and
Liberty views, which the top reads. The tree stage, run twice more from the
clean build's stitched database of the allocator (``tp_alloc_cts_rep_3``
and ``tp_alloc_cts_rep_4``), wrote ``5ec06ae6`` again.

The allocator's ECO took two rounds, as in ``tp_alloc_rounds_1``:

::

   [INFO FLW-0223] after the round: slow setup -1.4928058848759433 ps
   [INFO FLW-0225] 1 cells moved to SLVT; slow setup -1.6776580192146646 ps
   [INFO FLW-0314] round 1 leaves slow setup -1.6776580192146646 ps; round 2 follows
   [INFO FLW-0223] after the round: no misses

Results
=======

``make signoff`` ran its sign-off runs after the build, each level whole in
both modes at every corner, and then ``make design-checks``. Each level was
also run with the release bars (``signoff run --release``, each with its own
folder): the partitions beside the allocator's and the top's build, the top
beside its run in ``make signoff``. The verdicts are given in the next
table.

============ ====================== ============== ============== =====================
Level        Run                    Sign-off       Release run    Checks passed
============ ====================== ============== ============== =====================
tp_slice     ``tp_slice_clean_1``   SIGNOFF PASS   SIGNOFF PASS   29
tp_alloc     ``tp_alloc_clean_1``   SIGNOFF PASS   SIGNOFF PASS   29
tp_top       ``tp_top_clean_1``     SIGNOFF PASS   SIGNOFF PASS   30
============ ====================== ============== ============== =====================

::

   SIGNOFF PASS tp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tp_alloc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of sign-off and of the project's own checks are given in the
next table, against the release run (run record Release Run).

===================================== ================= =================
Figure                                Release run       Clean release run
===================================== ================= =================
Sign-off setup, slice, alloc, top     +14.7, +14.4,     +14.7, +14.4,
                                      +5.7 ps           +5.7 ps
Sign-off hold, slice, alloc, top      +9.6, +10.0,      +9.6, +10.0,
                                      +6.7 ps           +6.7 ps
Static drop, slice, alloc, top        0.74%, 0.44%,     0.74%, 0.44%,
                                      1.39%             1.39%
Flat setup, SS                        +5.7 ps           +5.7 ps
Flat hold, FF                         +6.7 ps           +6.7 ps
Flat hold, ``u_alloc`` to top, FF     +37.9 ps          +37.9 ps
Flat skew at the flops, SS and FF     79.3, 58.2 ps     79.3, 58.2 ps
Tap spread, SS and FF                 13.4, 9.6 ps      13.4, 9.6 ps
Insertion, SS                         513.5 ps          513.5 ps
Static drop, summed                   2.13%             2.13%
SLVT share, whole block               13.3%             13.3%
Hold buffers, whole block             5.09%             5.09%
Scan shift items                      50 of 50          50 of 50
Own checks passed                     8 of 8            8 of 8
===================================== ================= =================

``make handoff`` ran at ``3ad8932``, in a second clone on the same
``build/``, since that commit holds the run table's rows of these runs,
which the manifests name; the flow's files are those of ``972910d``. It
passed 82 of 82 items, and the largest difference between a partition's
Liberty view and flat timing of its netlist was 8.4 ps (``tp_slice``, FF).

Flat Report
===========

``make flat-report`` ran at ``3ad8932`` on the clean run's final databases
and sign-off's extraction, and read 0 of its 48 items over their limits.
Its taps and flops are the following excerpt.

::

   Flat report of the tier partitioner

   Checkout: 3ad8932
   Inputs, each level's final netlist and sign-off's extracted parasitics of each corner:
     tp_top    build/tp_top/signoff         final.odb of 2026-12-27 08:33 UTC
     tp_slice  build/tp_slice/signoff       final.odb of 2026-12-27 04:58 UTC
     tp_alloc  build/tp_alloc/signoff       final.odb of 2026-12-27 07:27 UTC
   Mode func, 5% OCV early and late, propagated clocks, one corner a session.


   1. H-tree taps

   Arrival of clk at the output of the tree buffer that drives each tap, in ps.

   ================  =======  =======  ======================
   Tap               SS (ps)  FF (ps)  Buffer
   ================  =======  =======  ======================
   u_slice_0/clk     175.4    119.6    clock_u_slice_0_cell/Y
   u_slice_1/clk     186.0    120.9    clock_u_slice_1_cell/Y
   u_slice_2/clk     175.0    119.2    clock_u_slice_2_cell/Y
   u_slice_3/clk     180.8    118.2    clock_u_slice_3_cell/Y
   u_alloc/clk       173.3    117.3    clock_u_alloc_cell/Y
   clock_tap_centre  184.5    119.7    clock_centre/Y
   clock_tap_west    178.5    123.0    clock_west/Y
   clock_tap_east    176.8    121.6    clock_east/Y
   clock_tap_south   186.6    126.9    clock_south/Y
   spread            13.4     9.6      limit 15
   ================  =======  =======  ======================

   2. Insertion and skew at the flops

   Clock arrival at every flop's clock pin from the chip's pin, memories and clock gates left out, in ps.

   ======  =====  =====  ========  =========  ====  ===================================================
   Corner  Clock  Flops  Earliest  Insertion  Skew  Latest flop
   ======  =====  =====  ========  =========  ====  ===================================================
   SS      clk    15612  434.2     513.5      79.3  u_alloc/g_lane[2].u_lane.wb_data[57]$_SDFF_PN0_/CLK
   SS      pclk   90     104.5     109.8      5.3   u_apb_pclk.u_ready_sync.first$_DFF_P_/CLK
   FF      clk    15612  273.6     331.7      58.2  u_alloc/g_lane[2].u_lane.wb_data[54]$_SDFF_PN0_/CLK
   FF      pclk   90     56.8      61.5       4.7   u_apb_pclk.u_ack_sync.q$_DFF_P_/CLK
   ======  =====  =====  ========  =========  ====  ===================================================

   Limits: insertion 600 ps and skew 100 ps.

Not Done
========

- The tree stage was run three times with mirroring in its own session;
  that the choice between orientations no longer depends on the session is
  shown by these runs only, and the cause inside ``optimize_mirroring`` was
  not found.
- The flow's time was measured once, with the release runs and two tree
  stages running beside it: 4 hours and 22 minutes to the top's GDS.
