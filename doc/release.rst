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

These notes are a draft, and version 1.0 has not been released. The block is
not signed off, because the top's sign-off run is open on one slew pin and the
flat skew at the flops misses its limit at SS. Both partitions are signed off.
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
Netlist         ``LEVEL.v``                                  all three
SPEF            ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,        all three
                ``LEVEL_FF.spef``
SDC             ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      all three
Flat report     ``flat_report.txt``                          whole block
View check      ``liberty_check.txt``                        whole block
=============== ============================================ =====================

The partitions' views are the copies that the top was built and signed off
with. The H-tree script is ``flow/tp_top/cts.tcl``, and the budgets per
partition are given in the Chaudiere-TP Floorplan and Clocking document,
section Budgets. How to use the block is given in the Chaudiere-TP Integration
Notes.

Runs
====

The draft rests on the final databases of the runs in the next table, each
with a whole ``signoff run`` in both modes at every corner.

=========== ====================== ============== ===============================
Level       Run                    Sign-off       Folder
=========== ====================== ============== ===============================
tp_top      ``tp_top_route_7``     SIGNOFF OPEN   ``build/tp_top/signoff``
tp_slice    ``tp_slice_tree_3``    SIGNOFF PASS   ``build/tp_slice/signoff``
tp_alloc    ``tp_alloc_route_11``  SIGNOFF PASS   ``build/tp_alloc/signoff``
=========== ====================== ============== ===============================

The partitions were built by make with the scripts of ``50518fc`` and the top
with those of ``e84d8f2``. The committed constraints and ECO script have
changed since the partitions were built, so make builds them again, and a
clean ``make signoff`` from an empty ``build/`` has not been run end to end.

Results
=======

The targets of the Chaudiere-TP Specification are compared with the figures of
the runs above in the next table. The flat figures come from ``make
flat-report`` at ``edb8809`` and from ``make design-checks`` on the same
databases, and the view figures from ``make handoff`` at ``33a196a``.

==================================== ================ ======================================
Target                               Limit            Measured
==================================== ================ ======================================
Setup slack, func, SS                0 ps             +10.8 ps flat (``make design-checks``),
                                                      +21.9 ps ``tp_slice``, +15.8 ps
                                                      ``tp_alloc``, +10.8 ps ``tp_top`` in
                                                      sign-off
Hold, FF                             0 ps             +6.8 ps flat, +9.2 ps ``tp_slice``,
                                                      +9.5 ps ``tp_alloc``, +6.8 ps
                                                      ``tp_top`` in sign-off
Hold between partitions, SS          0 ps             +71.9 ps, ``u_alloc`` to top
Hold between partitions, FF          0 ps             +37.4 ps, ``u_alloc`` to top
Tap spread, SS and FF                15 ps            12.0 ps SS, 6.7 ps FF
Insertion to the flops, SS           600 ps           545.7 ps
Skew at the flops, SS and FF         100 ps           **103.3 ps SS** (open), 85.3 ps FF
Slew, top                            320 ps           **398.3 ps** on one pin (open)
Static drop, top and partition       3% (2% and 1%)   1.32% and 0.99%, 2.31% in all
Partition views against flat         10 ps            **36.3 ps** (``tp_alloc``, SS),
timing                                                **28.9 ps** (``tp_slice``, SS)
Throughput                           8 lookups a      8.000 (bench run ``workload``)
                                     cycle
==================================== ================ ======================================

Figures that rest on the memories' typical-only views, or on the partitions'
views, are estimates. The power and drop figures rest on the memories' power
estimates of the Chaudiere-TP Specification.

Open Items
==========

The items that stand open in this draft are listed below. Those that sign-off
or the project's own checks find stand in the pending list of ``signoff/``
with their figures.

- The top's sign-off is open on one pin over the slew limit, the input of the
  buffer that the ECO put on a 210 um net across the allocator's band
  (398.3 ps against 320 ps at SS). Legalization moved the buffer from the lower
  band channel to the far load. A repeater that stays in the channel was not
  tried.
- The flat skew at the flops is 103.3 ps at SS against 100 ps. Its late end
  is the allocator's own tail of 55 flops after 530 ps, and its early end the
  top's south strip.
- The partitions' Liberty views are optimistic against the flat timing of
  their netlists by up to 36.3 ps at SS and 17.6 ps at FF, because
  ``write_timing_model`` leaves out the 5% derates and gives only the late
  clock-to-output arc. The block must be timed flat. The slice's view stamps
  fail, because its views were written before the ``BUFx8`` model of its
  ``clk`` driver.
- The partitions' databases were built before the last change to their
  constraints and ECO script, and a clean ``make signoff`` has not been run.
- The H-tree's branch lengths are not drawn by script, and the taps are not
  balanced again on extracted parasitics. The flat tap spread passes with
  3 ps to spare at SS.
- Sign-off's DRC ran on 155 of the top's 775 windows. ASAP7 has no LVS deck,
  so sign-off traced the GDS's metal and vias and extracted no device.
- The Liberty views list ``VDD`` and ``VSS`` as input pins, not as supply
  pins.
- Coverage points not reached: the 32-bit count saturation, the
  ``fill_write`` lines used only when ``WAYS`` is below 16, default arms of
  complete case statements, and an APB acknowledge still high when a new
  access starts.
- The design holds 73,300 cells at synthesis against the estimate of about
  110,000, with ``WAYS`` at its maximum of 16.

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
