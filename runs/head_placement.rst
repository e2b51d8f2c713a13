================================================
Partitions Placed from a Clean Export of 584d76c
================================================

Both partitions were built from a clean export of commit 584d76c with
``make tp_slice-dpl tp_alloc-dpl`` at four threads, then checked with
``make tp_slice-check tp_alloc-check``. Timing is at the slow corner in func
mode, with an ideal clock and wires estimated from placement.

The allocator's RTL now registers the curve memory's output before the hull
and segment arithmetic (commit b77edf9). The worst path before that change ran
from the curve memory through the hull's bypass mux into a 32-bit subtractor,
26 cells deep. The figures are compared in the next table.

================= ============= =========== ========== ========= ======== =========
Run               Level         WNS (ps)    Worst      Hold      SLVT     Cells
                                            slack (ps) (ps)
================= ============= =========== ========== ========= ======== =========
tp_alloc_place_7  tp_alloc      -61.6       -61.6      4.4       n/a      30,880
tp_alloc_place_8  tp_alloc      0.0         +3.4       4.8       12.1%    29,816
tp_slice_place_6  tp_slice      0.0         +53.1      4.6       16.8%    9,196
================= ============= =========== ========== ========= ======== =========

The tool's own lines:

::

  [INFO FLW-0301] check_floorplan: tp_slice 7_dpl passes
  [INFO FLW-0301] check_floorplan: tp_alloc 7_dpl passes

The allocator's worst path now runs from counter macro ``g_lane[2]`` to the
decay quotient register of the scan datapath. The slice's is the tag loop, as
planned. The starting utilization was 51.85% in the slice and 53.78% in the
allocator. Not checked here: the clock tree, routing and the fast corner. The
global-route overflow of the allocator's floorplan was measured on the earlier
RTL (49,875 in ``tp_alloc_place_7``) and is the next work.
