===================================
Top H-tree Tap Spread after Routing
===================================

The tree stage of the top matched the H-tree taps to 7.8 ps at SS and 3.6 ps
at FF, but the detailed-routed top of ``tp_top_route_3`` read 23.6 ps and
19.8 ps, against the specification's 15 ps. Run tp_top_htree_1 routed the
H-tree alone in the tree stage, at double width and spacing on M6 and M7, and
held those routes through global and detailed routing. The tree stage then
read 6.8 ps and 4.4 ps on the extracted wires, and detailed routing finished
with no violation around the held routes. But the detailed router dropped the
held nets' own wires, so the routed top has no H-tree wires to extract. The
changes were therefore taken out of the flow, and the spread stays open. The
run started from the stitched top of ``tp_top_route_3`` (``8_stitch``).

Cause
=====

The branch buffers were sized on placement estimates, with every clock wire
taken at the M6 and M7 resistance and capacitance. Global routing still
agreed with them (7.8 ps at SS), detailed routing and extraction did not.
The signal router took the trunk 20 um out of its way on M6 (229.8 um for a
206 um run) and routed the H-tree at the default width and spacing, among
the signal wires. The east branch, 100 um of M6 in the lower band channel,
came out 19 ps behind the earliest tap at SS, where global routing had put
it 1 ps ahead of the others. Its length was as estimated, so the difference
is the coupling to the signal wires beside it. The lines below are from the
``11_drt`` of ``tp_top_route_3``.

.. code-block:: text

   TAP clock_u_slice_0    SS   output   170.4  loads   160.3
   TAP clock_tap_east     SS   output   197.3  loads   183.9
   SPREAD SS   loads   23.6 ps (160.3 to 183.9)
   SPREAD FF   loads   19.8 ps (109.8 to 129.7)

The route run's figures are given in the next table, in picoseconds, at the
inputs that each tap net reaches (midpoint of early and late). Each corner
was read in an OpenSTA session of its own, on placement estimates after the
tree stage (clock wires on M6 and M7), on global-route estimates after global
routing, and on extracted parasitics after detailed routing.

==================== =========== =========== =========== =========== =========== ===========
Tap                  Tree SS     Tree FF     Global SS   Global FF   Detailed SS Detailed FF
==================== =========== =========== =========== =========== =========== ===========
``clock_u_slice_0``        170.3       115.7       182.8       126.2       160.3       109.8
``clock_u_slice_2``        169.9       115.4       182.4       125.8       166.3       113.5
``clock_u_alloc``          169.2       114.0       182.0       124.6       164.0       110.6
``clock_u_slice_1``        176.6       113.3       187.8       122.6       176.7       113.4
``clock_u_slice_3``        176.2       112.9       187.3       122.2       174.7       112.2
``clock_tap_west``         169.9       116.2       181.9       126.4       166.5       115.0
``clock_tap_east``         169.5       115.7       180.8       125.2       183.9       129.7
``clock_tap_centre``       173.8       112.6       185.2       122.0       175.8       113.8
``clock_tap_south``        168.9       115.7       180.0       125.1       164.7       114.0
Spread                       7.8         3.6         7.8         4.5        23.6        19.8
==================== =========== =========== =========== =========== =========== ===========

Attempted fix
=============

The tree stage was given these steps after its timing repair.

- The 21 nets between the H-tree's own cells (trunk, junction outputs,
  branches and tap nets) were routed alone at double width and double
  spacing on M6 and M7 (``create_ndr``, ``assign_ndr``). Every other signal
  net gave up its cell pins meanwhile and took them back afterwards. The
  route took 4.6 minutes and left no violation.
- The routes were extracted and the taps timed on them.
- Each routed H-tree net was marked special and its shapes were copied into
  special wiring, so that global and detailed routing would route around it.
  Its ordinary wires were to stay for extraction, and a script for the ECO
  stage was to lift the hold, extract the routed top and size the branch
  buffers again on those parasitics.

The taps of run tp_top_htree_1 are given in the next table, read in the same
way. After the tree stage and after global routing the H-tree wires were
final, and they were read from the extraction of those wires alone.

==================== =========== =========== =========== ===========
Tap                  Tree SS     Tree FF     Global SS   Global FF  
==================== =========== =========== =========== ===========
``clock_u_slice_0``        148.5       100.6       148.5       100.6
``clock_u_slice_2``        147.3        99.6       147.3        99.6
``clock_u_alloc``          149.7       100.1       149.7       100.1
``clock_u_slice_1``        151.9        98.0       151.9        98.0
``clock_u_slice_3``        150.4        96.9       150.4        96.9
``clock_tap_west``         146.2        99.5       146.2        99.5
``clock_tap_east``         145.1        98.5       145.1        98.5
``clock_tap_centre``       151.5        98.0       151.5        98.0
``clock_tap_south``        147.4       101.3       147.4       101.3
Spread                       6.8         4.4         6.8         4.4
==================== =========== =========== =========== ===========

Detailed routing of tp_top_htree_1 took 42 minutes on 3 threads and ended
with no violation (``[INFO FLW-0211] detailed route: 0 violations``, setup
+151.7 ps at SS in the stage's own report, against +156.5 ps in the route
run). The held shapes were in place, but every held net had lost its
ordinary wire, so extraction found no H-tree wire at all. The taps then read
10.3 ps and 5.3 ps on ideal H-tree wires, about 60 ps earlier than routed,
and that figure means nothing.

Failures and open points
========================

- The detailed router writes its own result over every net that it knows,
  and a special net's ordinary wire does not survive that. Holding the
  routes needs the ordinary wire rebuilt from the special wiring when the
  hold is lifted, or another way to keep the router off those nets. Neither
  was tried.
- The router did not keep every H-tree net on M6 and M7 when it routed them
  alone. It took the south strip's branch down the central channel on M5
  (102 um, at the default width, since the rule covers M6 and M7 only). An
  earlier version of the step, which sized the branch buffers again on the
  extracted routes and routed their nets a second time, put the
  ``u_slice_3`` branch on M2 for 44.5 um and raised the spread to 9.7 ps at
  SS. Limiting every net to M6 and M7 during that route left the router no
  path to the buffers' pins (DRT-0255).
- The branches were not drawn by script with matched lengths. As routed
  they run from 8 um (``u_alloc``) to 107 um (the south strip), and their
  delays are matched only by the sizes of the branch buffers.
- The detailed route stage first crashed while it read back the
  global-route guides of the held nets (signal 11 in
  ``GlobalRouter::mergeSegments``). The guides of those 21 nets were then
  cleared from ``10_grt.odb`` by a scratch script, and the stage ran.
- Extraction counts a held net twice. The route run's trunk read 25.1 fF as
  an ordinary net and 44.0 fF with its shapes also held as special wiring.
- Each partition's tap buffer carries the name of its tap net until the
  final stage renames it, and the parasitics reader then took the net's
  nodes for pins of the buffer. The route run's ``11_drt`` read 25.1 ps and
  21.3 ps that way and 23.6 ps and 19.8 ps with the final names. Every
  figure in this record was read with the final names.
- Sizing the branch buffers again on the route run's extracted top, towards
  the tap that is latest over both corners, was tried in a scratch folder.
  Its trials predicted 30.3 ps at SS, against 23.6 ps as routed, so it kept
  every size, and its reroute never ran.
- The ECO stage, the final stage, sign-off and the flat clock check
  (``make design-checks``) were not run on this database.
