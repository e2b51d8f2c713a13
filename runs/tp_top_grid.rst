====================================
Top Power Grid and Static Drop
====================================

.. sectnum::

The routed top of run ``tp_top_route_3`` failed two of sign-off's layout
checks on its power grid. The ``ir`` check read 4.82% of static drop on VDD
and 4.69% on VSS against the top's 2%, and the ``drc`` check, on 155 of the
die's 775 windows, found 285 markers of M6.W.2 and 29 of V7.M7.EN.1:

::

  Worstcase IR drop: 3.37e-02 V
  Percentage drop  : 4.82 %
  rule/M6.W.2       285 of 'Max. vertical width of M6 : 640nm' at (23.17, 17.28) ...
  rule/V7.M7.EN.1   29 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

``flow/tp_top/pdn.tcl`` now draws a denser mesh, two more M5 pairs in the
central channels and shorter via stacks. With the grid rebuilt on the routed
top's placement, the design tool gives 1.34% on VDD and 1.21% on VSS, and the
kit's deck finds neither rule in the rebuilt grid. The top has not been run
again from its power-grid stage, so sign-off's own figures for the new grid
are still to come.

Design Tool
===========

``flow/tp_top/grid_drop.tcl`` reads a top database, optionally replaces its
grid by the one that ``pdn.tcl`` draws, sets the kit's layer resistances, the
power of every cell from a sign-off power report and the power of each
partition from its own sign-off run, and feeds each net at the source points
of a bump file, as sign-off's ``ir`` check does. It writes each net's SPICE
deck, and ``flow/tp_top/grid_drop.py`` solves that deck again with ngspice to
get the voltage of every node. From the worst cell and from each partition's
entry it then follows, step by step, the branch that brings the largest
current, back to a bump, and adds up the drop of each segment. The drops of
a path add up to its node's drop exactly.

On the routed top as it stands it reproduces sign-off's figures, 33.71 mV
(4.82%) on VDD and 32.82 mV (4.69%) on VSS. The runs of this record were made
with these lines, from the project's root (``BUILD_DIR=build/tp_top``,
``GRID_POWER=build/tp_top/signoff/power/instances.tsv``):

::

  OPENROAD="openroad -no_init -no_splash -exit -threads 1"
  GRID_ODB=build/tp_top/final.odb GRID_OUT=build/tp_top_grid/after GRID_NETS= \
    GRID_REBUILD=1 GRID_BUMPS=signoff/tp_top.bumps.toml $OPENROAD flow/tp_top/grid_drop.tcl
  BUMP_ODB=build/tp_top_grid/after/grid.odb SOURCES_OUT=build/tp_top_grid/after/bumps.toml \
    $OPENROAD flow/tp_top/bump_sources.tcl
  GRID_ODB=build/tp_top_grid/after/grid.odb GRID_OUT=build/tp_top_grid/after GRID_NETS=VDD \
    GRID_SPICE=1 GRID_BUMPS=build/tp_top_grid/after/bumps.toml $OPENROAD flow/tp_top/grid_drop.tcl
  $PYTHON_EXE flow/tp_top/grid_drop.py build/tp_top_grid/after VDD

A net takes 110 s in OpenROAD and 40 s in ``grid_drop.py``. The rebuild
removes the signal wires, since the stage script runs before routing.

Cause of the Drop
=================

The drop of the routed top is split by segment in the next table, for the
worst cell and for the entry of each partition (mV, ``build/tp_top_grid/before``).

===================== ========= ========= ========= ========= ========= =========
Segment               Worst     u_slice_0 u_slice_1 u_alloc   Worst     u_slice_0
                      cell VDD  VDD       VDD       VDD       cell VSS  VSS
===================== ========= ========= ========= ========= ========= =========
M9 straps             9.50      9.83      0.00      0.00      4.42      0.17
V8                    0.13      0.52      0.11      0.35      0.26      0.21
M8 straps             0.00      0.00      0.00      0.69      0.96      0.00
Stack M5 to M8        1.54      1.56      0.76      0.92      1.82      1.14
M5 partition pins     0.00      3.70      25.94     12.12     0.00      31.04
M5 top straps         17.51     0.00      0.00      0.00      20.92     0.00
Stack M2 to M5        1.70      0.00      0.00      0.00      1.47      0.00
M1 and M2 rails       3.34      0.00      0.00      0.00      2.98      0.00
Total                 33.71     15.61     26.81     14.08     32.82     32.56
===================== ========= ========= ========= ========= ========= =========

Three things made the drop, and the sparse M8 takes part in all three.

- The central channels are 10.8 um wide, and the slices' 1.08 um halos take
  every strap of the 5.4 um M5 set there but one pair (x = 120.1 and
  120.3 um). The middle stations hang on that one strap, whose 0.12 um of
  width is 3.86 ohm/um, and with one M8 strap of each rail every 21.6 um it
  carried their current up to 10.8 um to a stack. The worst cells (116.1,
  95.3 um on VDD and 116.5, 102.1 um on VSS) lost 17.5 and 20.9 mV on the M5
  strap and 3 mV more on 4.3 um of rail.
- OpenROAD's solver feeds a partition's current into the middle and the two
  ends of each of its M5 pins (57 points of each rail on a slice), so the
  drop into a partition depends on where the M8 straps cross the pins. The
  middle of the north slices' pins (y = 256.0 um) lies 1.1 um from a VDD
  strap, and the middle of the south slices' pins (y = 70.0 um) 9.5 and
  12.1 um from the two nearest. VSS is the other way round, with a strap
  1.3 um from the south slices' middles. Hence 26.8 mV on VDD in the south
  and 32.5 mV on VSS in the north, against 15.6 and 12.5 mV in the other row.
- From a pad the current ran along its M9 straps to the next M8 strap of
  the rail, up to 15 um away with one every 21.6 um, and a pad at x = 120 um
  covered only one whole M9 strap of its rail. The worst VDD cell and the
  north slices' VDD entries lost 9.5 to 9.9 mV on M9 that way.

Cause of the DRC Markers
========================

Both classes come from the stacks from M5 to M8, found in the GDS at the
markers and in pdngen's vias.

- M6.W.2. An M5 strap (0.12 um) crosses an M8 strap (1.6 um), so pdngen made
  a stack of 20 rows of cuts at 0.078 um, and its M6 pad was 0.054 x 1.536 um.
  M6 is horizontal, and the deck allows it at most 640 nm of vertical width.
  Every stack of the top and of the partitions' pins had it, 1,380 in all.
- V7.M7.EN.1. The kit's via rule for V7 gives M7 no enclosure, while the one
  for V6 gives M7 11 nm at the ends of the array. The V7 array had 21 rows and
  the V6 array 20, so the end cuts of V7 stood at the very end of the M7 pad,
  as at (1.38, 223.26 um):

  ::

    M7 1.364 221.684 1.396 223.276
    V7 1.364 223.244 1.396 223.276

  The kit's deck passes these cuts on the whole layout but flags them in a
  window that cuts the array short. Sign-off's window 3 holds only the cuts
  that lie wholly inside it, and there the array ends at y = 222.15 um.

Fix
===

The grid script now draws the mesh in the next table (the first mesh in
parentheses).

====================== ================================ ===========================
Item                   Now                              Reason
====================== ================================ ===========================
M8 straps              1.6 um, one of each rail every   a stack every 5.4 um of
                       5.4 um (21.6 um)                 each partition pin
M9 straps              1.6 um, every 5.4 um (10.8 um)   two or three straps under
                                                        each pad
M5 in each central     three pairs (one)                rails at most 1.5 um from
channel                                                 a strap
Stack from M5 to M8    at most 8 rows, pad 0.600 um     M6.W.2, and V6 and V7
                       (20 or 21 rows, pad 1.536 um)    arrays of equal rows
Bump source points     210 of each rail (105 VDD,       written again from the
                       90 VSS)                          grid
====================== ================================ ===========================

Eight rows on each of V5, V6 and V7 make a stack of 3.5 ohm, and the M6 to M7
via then gives every V7 11 nm of M7 at the ends. The straps stay 1.1 um
apart: a first try with 1.8 um straps at 0.9 um of space read 1.21% and
1.13% but broke M8.S.8 and M9.S.8 (1 um of space beside an edge longer than
1 um). ``signoff/tp_top.bumps.toml`` was written again by
``bump_sources.tcl`` from the rebuilt grid. The bump array and the 16 um pads
stay as they were.

Results
=======

The design tool's figures for the routed top and for the same placement with
the new grid are compared in the next table (mV). Both runs read the cells'
power of sign-off's run and the partitions' power of their own runs,
123.19 mW in all.

================================ ============= ============= ============= =============
Point                            Before VDD    Before VSS    After VDD     After VSS
================================ ============= ============= ============= =============
Worst cell of the top            33.71         32.82         7.65          7.59
Worst cell, central channels     33.71         32.82         6.35          5.59
u_slice_0 entry                  15.61         32.56         8.93          6.51
u_slice_2 entry                  15.58         32.49         9.40          6.09
u_slice_1 entry                  26.81         12.54         5.00          8.49
u_slice_3 entry                  26.51         12.13         5.37          7.94
u_alloc entry                    14.08         18.13         5.38          4.85
Worst of the net                 33.71 (4.82%) 32.82 (4.69%) 9.40 (1.34%)  8.49 (1.21%)
================================ ============= ============= ============= =============

Before is ``build/tp_top/final.odb`` with the committed source points
(``build/tp_top_grid/before``). After is the same placement with the grid of
the new ``pdn.tcl`` (``build/tp_top_grid/after/grid.odb``). The worst point is
now the entry of a partition, where the pins take 4.4 to 5.4 mV and the stack
1.4 to 4.4 mV. The worst cells of the top lie in the west column beside the
slices' halo, up to 3.5 mV of it on the rails. With the allocator's own
0.997% the summed drop would be 2.34% against 3%. A second run with the scripts as
they now stand (``build/tp_top_grid/check``) gave the same figures, and the
stage script run on a copy of ``2_floorplan`` (``build/tp_top_grid/stage``)
drew the same supply shapes from M5 up and the same source points. Two trial
grids, run in a scratch folder that is not kept, led there.

======= ==================================================== ========= =========
Trial   Grid                                                 VDD       VSS
======= ==================================================== ========= =========
A       M8 and M9 at 5.4 um, stacks of 7 rows                1.65%     1.66%
B       as A, 1.8 um straps, 8 rows, three M5 pairs in the   1.21%     1.13%
        central channels (breaks M8.S.8 and M9.S.8)
After   as B with 1.6 um straps                              1.34%     1.21%
======= ==================================================== ========= =========

The kit's deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, run with two
threads instead of its eight) read a GDS of the supply shapes from M5 up and
of the partitions' supply pins, written by ``grid_drop.tcl`` (``GRID_SHAPES``)
and ``grid_drop.py --gds``. It read the whole grid, and 500 windows of
9.7 um every 12 um in which, as in sign-off's windows, a cut is kept only when
it lies wholly inside. The markers of the rules in question, inside the windows,
are given in the next table.

=============================== ================ ================ ================ ================
Rule                            First grid,      First grid,      New grid,        New grid,
                                whole            windows          whole            windows
=============================== ================ ================ ================ ================
M6.W.2                          1,380            1,575            0                0
V7.M7.EN.1                      0                216              0                0
V5.S, V6.S, V7.S, V8.S          0                0                0                0
M8.S.8, M9.S.8                  0                0                0                0
=============================== ================ ================ ================ ================

The first grid is ``build/tp_top/3_pdn.odb`` (``build/tp_top_grid/before_grid``)
and the new one ``build/tp_top_grid/after``. Both also carry V5.M6.AUX.2 and
V7.M8.AUX.2 at every stack, which stock blocks carry too and sign-off does not
judge. The windows add markers of minimum width where their 2 um margin cuts
the metal, and every such marker lies on that margin. The kit's deck run on
sign-off's own window 3 of ``tp_top_route_3`` gave the same 4 markers of
M6.W.2 and 4 of V7.M7.EN.1 as sign-off.

By their size, the stacks' pads take more of M6 over the partitions' pins,
22% of its tracks against 14%. A global route of the top's tree database
(``9_cts``) with the flow's layers and adjustments, without repair, was
compared on both grids (``build/tp_top_grid/cts``).

========== ============ ============ ============= ==========
Grid       M6 resource  M7 resource  Wire (um)     Overflow
========== ============ ============ ============= ==========
First      1,005,844    1,524,187    246,714       0
New        991,711      1,522,389    247,781       0
========== ============ ============ ============= ==========

Stacks at the Partitions' Edges
===============================

The first top built on this grid (run ``tp_top_route_4``) kept eight
spacing markers through all 64 passes of its detailed route, and the ECO's
route kept them too:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net513 net:VSS
           bbox = (58.6430, 213.3760) - (58.7010, 213.4080) on Layer M6
   violation type: Metal Spacing
           srcs: net:VSS net:net4498
           bbox = (112.6320, 121.2480) - (112.6680, 121.4480) on Layer M5

Seven lie on M6 at the south edges of ``u_slice_0``, ``u_slice_2`` and
``u_alloc`` (y = 213.3 and 121.3 um), one on M5. Each is a stack whose M8
strap crosses a partition pin at the partition's edge, so that its M6 pad
(0.054 x 0.444 um, across M6's direction) or the M5 enclosure of its V5
stands beside the partition's signal pins there. The first grid, with an M8
strap of a rail only every 21.6 um, had no strap at those edges.

The power-grid stage now removes every stack shape within 1.2 um of a
partition's edge after pdngen, 136 stacks (680 shapes) in all. The design
tool, with the grid rebuilt on the same placement as above
(``build/tp_top/final.odb`` of ``tp_top_route_3``), reads 9.26 mV (1.32%) on
VDD and 9.28 mV (1.33%) on VSS, against 1.34% and 1.21% with the stacks.

Not Checked
===========

- Sign-off's ``ir`` and ``drc`` checks have not run on the new grid, since the
  top has not been built again from its power-grid stage. The design tool
  matched sign-off's ``ir`` to 0.01 mV on the first grid.
- The new grid was tried on the routed top's placement. A new run will place
  cells under three M5 pairs in each central channel, and the added stacks
  from M2 to M5 there may crowd the middle stations' pin access. Only global
  routing was tried, without repair, detailed routing or timing.
- The deck read only the supply shapes, so spacing between the stacks and the
  signal routing is left to the router and to sign-off's ``drc``.
- The partitions' entry drop follows the solver's feed points at the middle
  and ends of each pin, not the partitions' own grids.
