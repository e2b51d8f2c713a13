==========================================
Allocator Power Grid Split by Its Macros
==========================================

The first allocator run with the planned macro placement (``tp_alloc_place_1``)
reached detailed placement, and its check failed on both supplies:

::

  [WARNING PSM-0038] Unconnected shape on net VDD at (56.754um, 36.981um) - (102.006um, 36.999um), layer: M1.
  [ERROR PSM-0069] Check connectivity failed on VDD.
  FAIL supply: VDD grid: PSM-0069
  FAIL supply: VSS grid: PSM-0069

The same failure was already present in ``3_pdn``. Every M5 strap east of
x = 56.7 um was reported unconnected, together with the rails it crosses.

Cause
=====

The band is 53 um tall and each counter macro 33.6 um, so the north pair of a
half (lanes 0 and 1) and the south pair (lanes 2 and 3) overlap in height and
stood side by side, each 2 um halo touching the other. Rails under the north
pair end at the south pair's halo, and rails over the south pair begin at the
north pair's halo. No strap crossed both kinds of rail, so the two regions
were joined only through the macros' own M4 straps, which do not count as
grid. The slice has no such split, because the strip between its two banks
carries rails across its whole width.

Fix
===

The two pairs of each half now stand 12 um apart on either side of the
quarter point, the gap of the floorplan document. The gap holds full-height
rows and at least one strap pair, which joins the rails under the north pair
to those over the south pair. The next run (``tp_alloc_place_2``) passed both
checks in all three modes:

::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO FLW-0202] check_flow: tp_alloc 7_dpl passes in mode func
  [INFO FLW-0301] check_floorplan: tp_alloc 7_dpl passes

The two runs are compared in the next table. The RTL changed between them
(it was still being written), so only the grid result compares.

================== ============ ============ ========== ========= ========== ======
Run                Grid         WNS (ps)     TNS (ps)   Hold (ps) Cells      Check
================== ============ ============ ========== ========= ========== ======
tp_alloc_place_1   split        -242.9       -12,829.1  4.8       32,123     fail
tp_alloc_place_2   connected    -185.8       -12,320.5  4.7       29,577     pass
================== ============ ============ ========== ========= ========== ======

The timing of both runs misses the period by far more than the 50 ps
allowed; its cause is in the RTL and is reported with the allocator's
placement. Not checked here: static IR drop, which sign-off measures from the
M5 pins.
