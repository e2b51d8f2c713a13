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
not signed off. The allocator misses setup by 1.7 ps at one endpoint at SS,
so its sign-off is open, and the top's sign-off is open on its ``levels``
check alone while the allocator is open. The slice is signed off. Every
figure below names the run that gave it.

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
tp_top      ``tp_top_strap_1``     SIGNOFF OPEN   ``build/tp_top/signoff``
tp_slice    ``tp_slice_release_1`` SIGNOFF PASS   ``build/tp_slice/signoff``
tp_alloc    ``tp_alloc_strap_1``   SIGNOFF OPEN   ``build/tp_alloc/signoff``
=========== ====================== ============== ===================================

The slice passes all 29 of its checks. The allocator passes 28 and is open on
``slack``, with its one setup miss on its row of the pending list. The top
passes 29, ``drc``, ``lvs`` and ``ir`` among them, and is open on ``levels``
because the allocator is open. The levels were built by make in fresh clones
whose ``build/`` began empty, as the run record Closing Run gives in its
section Channel Straps at the Top. The release runs of sign-off
(``signoff run --release``) were not made.

Results
=======

The targets of the Chaudiere-TP Specification are compared with the figures of
the runs above in the next table. The flat figures come from ``make
flat-report`` and ``make design-checks`` at ``0dedfba`` on the same
databases, which passed 7 of the project's 8 own checks (flat timing fails on
the allocator's miss). The view figures come from ``make handoff`` at
``0dedfba``.

==================================== ================ ======================================
Target                               Limit            Measured
==================================== ================ ======================================
Setup slack, func, SS                0 ps             **-1.7 ps** flat and ``tp_alloc``
                                                      (one endpoint), +14.7 ps
                                                      ``tp_slice``, +12.7 ps ``tp_top`` in
                                                      sign-off
Hold, FF                             0 ps             +3.3 ps flat, +9.6 ps ``tp_slice``,
                                                      +3.3 ps ``tp_alloc``, +7.4 ps
                                                      ``tp_top`` in sign-off
Hold between partitions, SS          0 ps             +67.2 ps, ``u_slice_0`` to top
Hold between partitions, FF          0 ps             +30.2 ps, ``u_slice_0`` to top
Tap spread, SS and FF                15 ps            14.4 ps SS, 10.4 ps FF
Insertion to the flops, SS           600 ps           514.5 ps
Skew at the flops, SS and FF         100 ps           65.5 ps SS, 55.5 ps FF
Slew, top                            320 ps           312.8 ps at SS in sign-off
Static drop, top and partition       3% (2% and 1%)   1.41% top, 0.74% ``tp_slice``,
                                                      0.44% ``tp_alloc``, 2.15% in all
Views against flat timing            10 ps            8.4 ps (``tp_slice``, FF), 3.0 ps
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

- The allocator misses setup by 1.7 ps at SS on one endpoint
  (``wake_count[7]`` to ``g_lane[0].u_lane.lost_count[29]``) in
  ``tp_alloc_strap_1``. The ECO round met its aim by estimate and lost it in
  its reroute. A second round on a copy of the database closed it
  (``tp_alloc_eco2_1``), but the flow runs one round, and the copy was not
  signed off.
- The top's ``levels`` check stays open while the allocator is open.
- Coverage points not reached: the 32-bit count saturation, the
  ``fill_write`` lines used only when ``WAYS`` is below 16, default arms of
  complete case statements, and an APB acknowledge still high when a new
  access starts.
- The design holds 73,300 cells at synthesis against the estimate of about
  110,000, with ``WAYS`` at its maximum of 16.
- The allocator's routed stages do not repeat exactly at their pinned thread
  count, and one rebuild stopped in its ECO on a short at a memory pin
  (``tp_alloc_release_1``).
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
