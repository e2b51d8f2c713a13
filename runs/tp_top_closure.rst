====================================
Top Rebuild for Closure
====================================

The top was built again by make from its synthesis, on the slice's new final
views (``tp_slice_tree_2``) and the allocator's views of ``tp_alloc_route_10``,
with the new power grid, the reset tree on planned repeaters, the H-tree rule
of twice the width and spacing, the merged routing, ECO and final scripts,
and the repair-only derate of the allocator's early arcs. Two runs were
made, both at fixed thread counts.

Run tp_top_route_4
==================

The first rebuild ran at eight threads in ``build/tp_top``. Its detailed
route kept eight spacing markers through all 64 passes, seven on M6 and one
on M5, each between a partition's signal pin at the partition's south edge
and a VSS via stack there. The ECO's route kept them too, and the run was
stopped there. The cause and the fix (no stack within 1.2 um of a
partition's edge) are in the run record Top Power Grid and Static Drop.

Run tp_top_route_5
==================

The second rebuild ran at six threads with ``BUILD_ROOT=build/topfix``, since
the first still held ``build/tp_top``; its folder was then moved to
``build/tp_top`` for sign-off and the project's checks. Its stamps name the
other folder, so ``make`` in ``build/`` would build it again. Its stage
figures are given in the next table (flow timing; extracted parasitics from
the detailed route on).

============ ============ ========== ========== =======================================
Stage        Setup (ps)   Hold (ps)  Cells      Note
============ ============ ========== ========== =======================================
Placement    +2.9         +10.8      13,592
Tree         +0.7         +8.9       15,065     taps 6.8 ps (SS), 3.7 ps (FF) apart
Global route +0.5         +10.0      15,096     no overflow
Detailed     +131.6       -22.1      15,096     0 markers after 64 passes (3 Rect Only
                                                on M6 until the last)
ECO          +12.4        +3.0       15,092     41 cells to SLVT, 36 nets routed again,
                                                28 of them cut on their own pins; 6 slew
                                                misses left
============ ============ ========== ========== =======================================

The final stage's clock report reads the taps after routing as given in the
next table, against 23.6 and 19.8 ps in ``tp_top_route_3``.

================ ========== ==========
Tap              SS (ps)    FF (ps)
================ ========== ==========
u_slice_0        159.9      108.8
u_slice_2        161.4      109.6
clock_tap_west   162.5      111.5
u_alloc          163.1      110.1
clock_tap_east   164.4      113.0
clock_tap_south  165.2      114.1
u_slice_1        169.9      110.4
u_slice_3        169.9      110.3
clock_tap_centre 171.3      110.9
Spread           11.4       5.4
================ ========== ==========

The project's flat clock check on the final databases reads 12.5 ps at SS and
7.0 ps at FF at the tap buffers' outputs, and passes. The H-tree nets now run
at twice the width and spacing of M6 and M7, which reduces their coupling to
the signal wires beside them. The branch lengths are still not drawn by
script.

Sign-off
========

The whole sign-off run (``build/tp_top/signoff``) gave the results below.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 541 s
   PASS  routing      6 of 6 items passed, 467 s
   PASS  lvs          7 of 7 items passed, 612 s
   FAIL  electrical   11 of 13 items passed, 176 s
           fail slew/func/SS: 6 pins over; worst place4449/Y 0.3608 ns (at most 0.32),
                g_port[2].u_middle_in.g_lane[1].lower_q[14]$_DFF_P_/D 0.3369 ns (at most 0.32)

The static drop is 12.0 mV (1.71%) on VDD and 9.29 mV (1.33%) on VSS, against
4.82% and 4.69% before. The design tool had read 1.32% and 1.33% on the
placement of ``tp_top_route_3``. Setup is met at every corner and hold at FF.
The reset tree's nets no longer appear among the slew misses. The worst slew
miss is ``place4449``, a BUFx2 that repair put at (12.0, 25.7) um in the
south-west strip, driving a single allocator pin at about 100 um. The ECO's
one round of repair_design left six such pins, and a second round was not run.

DRC, on 155 of the die's 775 windows, finds no marker of M6.W.2 or
V7.M7.EN.1, the two classes of the first grid, and a new class:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1476 s
           fail rule/M6.W.3: 10 of 'M6 vertical width may not be an even integer
                multiple of its minimum width' at (121.68, 114.13) in tp_top,
                (121.39, 114.13) in tp_top, (120.05, 0.21) in tp_top and 7 more

The places lie on the H-tree's path from the ``clk`` pin (120.05, 0.21) up the
central channel. The H-tree's rule gives M6 twice its minimum width, and the
deck refuses an even multiple on M6's vertical pieces. A rule of the minimum
width and twice the spacing, or three times the width, is the fix; it has
not been run. ``levels`` passes now that the slice is signed off, and the
verdict is SIGNOFF FAIL on ``drc`` and ``electrical``, 27 checks passing.

Project's checks
================

``make design-checks`` ran on the final databases with the flow's extraction
for the top, since its sign-off report was not yet written. Scan shift,
flat timing, clock slew, floorplan targets, SLVT share and hold buffers pass.
Flat timing passes at every corner and mode, including the allocator to the
top at FF (+11.3 ps, was -4.9 ps) after the repair-only derate of the
allocator's early arcs. The top's hold buffers take 9.85% of its cell area,
against 10%. The clock check fails on the skew at SS, 145.1 ps over
15,612 flops (401.0 to 546.0 ps), both ends among the top's own registers;
at FF it passes at 82.7 ps. The summed drop check read no top report and
counted as not run; it was run again after sign-off (below).

``make ir-sum`` after sign-off reads 1.71% for the top plus 1.00% for the
allocator, 2.70% against 3%, and passes.
