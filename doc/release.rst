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

These notes are a draft. Version 1.0 has not been made, because the block is
not signed off. The allocator's static drop on ``VDD`` is 1.0091% against its
1% share, so its sign-off is open, and the top's sign-off is open on its
``levels`` check alone while the allocator is open. The slice is signed off.
Every figure below names the run that gave it.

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

The draft rests on the final databases of the runs in the next table, each
with a whole ``signoff run`` in both modes at every corner.

=========== ====================== ============== ===================================
Level       Run                    Sign-off       Folder
=========== ====================== ============== ===================================
tp_top      ``tp_top_close_1``     SIGNOFF OPEN   ``build/tp_top/signoff``
tp_slice    ``tp_slice_close_1``   SIGNOFF PASS   ``build/tp_slice/signoff_lock``
tp_alloc    ``tp_alloc_close_1``   SIGNOFF OPEN   ``build/tp_alloc/signoff``
=========== ====================== ============== ===================================

The slice passes all 29 of its checks. The allocator passes 28 and is open on
``ir``, with its ``VDD`` drop on its row of the pending list. The top passes
29, ``drc``, ``lvs`` and ``ir`` among them, and is open on ``levels`` because
the allocator is open. All three levels were built by ``make signoff`` from an
empty ``build/`` in a fresh clone, the stages up to the detailed route at
``76554ee`` and the rest at ``e264f2f``.

Results
=======

The targets of the Chaudiere-TP Specification are compared with the figures of
the runs above in the next table. The flat figures come from ``make
flat-report`` at ``abe461d`` and from ``make design-checks`` at ``abe461d``
on the same databases, which passed all 8 of the project's own checks, the
summed drop among them. The view figures come from ``make handoff`` at
``aa27dc4``.

==================================== ================ ======================================
Target                               Limit            Measured
==================================== ================ ======================================
Setup slack, func, SS                0 ps             +9.3 ps flat (``make design-checks``),
                                                      +14.7 ps ``tp_slice``, +9.3 ps
                                                      ``tp_alloc``, +17.2 ps ``tp_top`` in
                                                      sign-off
Hold, FF                             0 ps             +6.4 ps flat, +9.6 ps ``tp_slice``,
                                                      +5.0 ps ``tp_alloc``, +6.4 ps
                                                      ``tp_top`` in sign-off
Hold between partitions, SS          0 ps             +67.6 ps, ``u_slice_0`` to top
Hold between partitions, FF          0 ps             +29.1 ps, ``u_slice_0`` to top
Tap spread, SS and FF                15 ps            12.4 ps SS, 6.9 ps FF
Insertion to the flops, SS           600 ps           503.5 ps
Skew at the flops, SS and FF         100 ps           54.8 ps SS, 45.8 ps FF
Slew, top                            320 ps           304.8 ps at SS in sign-off
Static drop, top and partition       3% (2% and 1%)   1.49% top, **1.0091%** ``tp_alloc``
                                                      (open), 2.50% in all
Views against flat timing            10 ps            6.6 ps (``tp_slice``, SS), 3.0 ps
                                                      (``tp_alloc``, SS)
Throughput                           8 lookups a      8.000 (bench run ``workload``)
                                     cycle
==================================== ================ ======================================

Figures that rest on the memories' typical-only views, or on the partitions'
views, are estimates. The power and drop figures rest on the memories' power
estimates of the Chaudiere-TP Specification.

Open Items
==========

The items that stand open in this draft are listed below. Those that sign-off
finds stand in the pending list of ``signoff/`` with their figures.

- The allocator's static drop on ``VDD`` is 1.0091% (7.06 mV) against its 1%
  share in ``tp_alloc_close_1``. Its worst point is a clock buffer in the
  channel between lane 2's and lane 3's memories, where short rows of tree
  buffers are fed by one pair of M5 straps at the 5.4 um pitch. The fix is the
  slice's 4.32 um strap pitch or a strap pair in each memory channel, which
  needs the allocator built again from its power grid and the top after it.
  It was not run.
- The top's ``levels`` check stays open while the allocator is open.
- Coverage points not reached: the 32-bit count saturation, the
  ``fill_write`` lines used only when ``WAYS`` is below 16, default arms of
  complete case statements, and an APB acknowledge still high when a new
  access starts.
- The design holds 73,300 cells at synthesis against the estimate of about
  110,000, with ``WAYS`` at its maximum of 16.
- Version 1.0 has not been made, because the block is not signed off.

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
