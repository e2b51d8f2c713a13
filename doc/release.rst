===============================================
Chaudiere-TP Tier Partitioner Release Notes
===============================================

.. sectnum::

Release
=======

Version 1.0 delivers the sampled-reuse tier partitioner of a four-port CXL
memory expander as one hard block, ``tp_top``, built in ASAP7 for 1.0 GHz at
the SS corner. It holds four ``tp_slice`` partitions and one ``tp_alloc``
partition, 41 memory macros and, at synthesis, 73,300 cells, with ``WAYS`` =
16.

The block is signed off: every level passes ``make signoff`` and
``signoff run --release`` with SIGNOFF PASS, and the pending list is empty.
The release was built by one ``make signoff`` in a fresh clone of
``972910d`` whose ``build/`` began empty; the section Runs gives what ran.
Every figure below names the run that gave it.

Release 1.0 is rebuilt from a checkout of ``dc4b7a2``, whose flow inputs
equal those of ``972910d``: ``make signoff`` with ``build/`` linked to an
empty folder, then ``make handoff`` and ``make flat-report``. Later commits
on ``main`` belong to release 1.1, which is not yet released.

Contents
========

The release consists of the repository and the hand-off views that
``make handoff`` collects under ``build/handoff``, one folder for each level.
Each folder holds a manifest that gives every file, its corner or mode, its
source, its run and the commit that recorded that run, and its digest. The
views are given in the next table.

=============== ============================================ =====================
View            Files                                        Levels
=============== ============================================ =====================
GDS             ``LEVEL.gds``                                tp_top, tp_slice,
                                                             tp_alloc
LEF             ``LEVEL.lef``                                all three
Liberty         ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,          all three
                ``LEVEL_FF.lib``
Early Liberty   ``LEVEL_SS_early.lib``,                      all three
                ``LEVEL_TT_early.lib``,
                ``LEVEL_FF_early.lib``
Netlist         ``LEVEL.v``                                  all three
SPEF            ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,        all three
                ``LEVEL_FF.spef``
SDC             ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      all three
Flat report     ``flat_report.txt``                          whole block
View check      ``liberty_check.txt``                        whole block
=============== ============================================ =====================

The partitions' views are the copies that the top was built and signed off
with. Each Liberty view carries the constraints' OCV and the data ports'
drivers, and its early arcs are in the second file, which is read with
``read_liberty -min``. The H-tree script is ``flow/tp_top/cts.tcl``, and the
budgets per partition are given in the Chaudiere-TP Floorplan and Clocking
document, section Budgets. How to use the block is given in the Chaudiere-TP
Integration Notes.

Runs
====

The release rests on the final databases of the runs in the next table, each
with a whole ``signoff run`` in both modes at every corner, and a second run
with the release bars (``--release``), in which an open item fails.

=========== ====================== ============== ============== ==========================
Level       Run                    Sign-off       Release run    Folders
=========== ====================== ============== ============== ==========================
tp_top      ``tp_top_clean_1``     SIGNOFF PASS   SIGNOFF PASS   ``build/tp_top/signoff``,
                                                                 ``build/tp_top/release``
tp_slice    ``tp_slice_clean_1``   SIGNOFF PASS   SIGNOFF PASS   ``build/tp_slice/signoff``,
                                                                 ``build/tp_slice/release``
tp_alloc    ``tp_alloc_clean_1``   SIGNOFF PASS   SIGNOFF PASS   ``build/tp_alloc/signoff``,
                                                                 ``build/tp_alloc/release``
=========== ====================== ============== ============== ==========================

The slice passes 29 checks, the allocator 29 and the top 30, ``drc``,
``lvs``, ``ir`` and ``levels`` among them. ``make signoff`` ran at
``972910d`` in a fresh clone whose ``build/`` was linked to an empty folder,
and built every stage of every level, as the run record Clean Release Run
gives. The partitions' release runs ran beside the allocator's and the top's
build, and the top's beside its sign-off run in ``make signoff``; ``make
handoff`` ran after the top's sign-off, in a second clone of
``3ad8932`` on the same ``build/``, since that commit holds the run
table's rows of these runs, which the manifests name.

Results
=======

The targets of the Chaudiere-TP Specification are compared with the figures of
the runs above in the next table. The flat figures come from ``make
design-checks`` in the same ``make signoff``, which passed all 8 of the
project's own checks. The view figures come from ``make handoff`` at
``3ad8932``, which passed 82 of 82 items.

==================================== ================ ======================================
Target                               Limit            Measured
==================================== ================ ======================================
Setup slack, func, SS                0 ps             +5.7 ps flat, +14.7 ps ``tp_slice``,
                                                      +14.4 ps ``tp_alloc``, +5.7 ps
                                                      ``tp_top`` in sign-off
Hold, FF                             0 ps             +6.7 ps flat, +9.6 ps ``tp_slice``,
                                                      +10.0 ps ``tp_alloc``, +6.7 ps
                                                      ``tp_top`` in sign-off
Hold between partitions, SS          0 ps             +64.5 ps, ``u_slice_0`` to top
Hold between partitions, FF          0 ps             +25.6 ps, ``u_slice_1`` to top
Tap spread, SS and FF                15 ps            13.4 ps SS, 9.6 ps FF
Insertion to the flops, SS           600 ps           513.5 ps
Skew at the flops, SS and FF         100 ps           79.3 ps SS, 58.2 ps FF
Static drop, top and partition       3% (2% and 1%)   1.39% top, 0.74% ``tp_slice``,
                                                      0.44% ``tp_alloc``, 2.13% in all
Views against flat timing            10 ps            8.4 ps (``tp_slice``, FF), 3.0 ps
                                                      (``tp_alloc``, SS and FF)
Throughput                           8 lookups a      8 (bench run ``workload``)
                                     cycle
==================================== ================ ======================================

Figures that rest on the memories' typical-only views, or on the partitions'
views, are estimates. The power and drop figures rest on the memories' power
estimates of the Chaudiere-TP Specification.

Open Items
==========

No sign-off check is open, and the pending list of ``signoff/`` is empty.
The items that stand open are listed below.

- Repeatability rests on few runs. With ``optimize_mirroring`` in a session
  of its own, the allocator's tree stage wrote the same database in three
  runs, where two runs with it in the stage's own session had parted before
  (run record Allocator Static Drop, section Repeatability).
- The H-tree's branches are not drawn by script, and the taps are not
  balanced again on extracted parasitics; the tap spread meets its limit
  without them.
- Coverage points not reached: the 32-bit count saturation, the
  ``fill_write`` lines used only when ``WAYS`` is below 16, default arms of
  complete case statements, and an APB acknowledge still high when a new
  access starts.
- The design holds 73,300 cells at synthesis against the estimate of about
  110,000, with ``WAYS`` at its maximum of 16.

What sign-off checks only in part, such as DRC on a sample of windows and the
metal trace that stands in for LVS, is given in the Chaudiere-TP Integration
Notes, section Estimates and Items Not Checked.

Rebuilding the Release
======================

The release is rebuilt from a clean checkout by the targets of the next table,
in that order.

=================== ======================================================
Target              Result
=================== ======================================================
make signoff        every level to GDS and views, sign-off of each, and
                    the project's own checks
make handoff        views collected under ``build/handoff``, read back
                    and compared
make flat-report    tap, insertion, skew and crossing hold of the whole
                    block at SS and FF
make handoff-fault  every view check fed a copy with one fault, where it
                    must fail
=================== ======================================================
