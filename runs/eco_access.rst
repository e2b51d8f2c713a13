=========================================
ECO Stage: Pins Cut by an Earlier Route
=========================================

The ECO stage of the top stopped in detailed routing whenever its round ran,
and the slice's round had stopped the same way before. The cause lay in the
detailed route's wires, and the fix went into the ECO stage. It was run on a
copy of the top's detailed route, and the top's global-route, ECO, final, GDS
and view scripts were then merged into the shared ones.

1. Failure
==========

Run ``tp_top_route_3`` stopped twice in the third pass of the ECO round's
detailed route, once after 142 rerouted nets and once after 8:

::

  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 60% with 129 violations.
  [ERROR DRT-1231] Pin g_port\[0\].u_middle_in.g_lane\[0\].lower_q\[34\]$_DFF_P_/SI does not have access point

The slice's round had stopped on two other scan flops:

::

  [ERROR DRT-1231] Pin g_bank\[1\].u_bank.previous_set\[128\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin s4_payload\[0\]\[17\]$_DFF_P_/SE does not have access point

The top's stage then skipped its round when only slew and capacitance
missed (``FLW-0229``), and the shared stage routed the stopped pin's net again
from a new global route, up to four times.

2. Cause
========

The top's detailed-route database (``11_drt.odb``) was read back in a scratch
session. The cell and its surroundings rule out a placement cause:

- ``lower_q[34]`` is an ``SDFHx1_ASAP7_75t_L`` at (8.532, 223.290) um, MX, in
  row ``ROW_823_1`` (x 1.080 to 28.458 um) of the ``west_north`` fence. The
  nearest partition, ``u_slice_0``, begins at x 29.568 um, and no placement
  blockage lies within 20 um.
- Its neighbours are flops of the same station: ``lower_q[40]`` abuts it on
  the east, and ``lower_q[29]`` ends 0.486 um to the west. The round's edits
  (six buffers taken off the reset synchronizer's output and a scan link
  buffer in the south strip, two slew buffers at (27.4, 118.8) um, one
  resized buffer at (12.1, 21.1) um) moved nothing within 100 um of it.
- The master gives SI access points, and the router's pin access reported
  ``#stdCellPinNoAp = 0`` in every run.

The SI pin of ``SDFHx1`` has an M2 shape besides its M1 shapes (0.467 to
0.590 um by 0.108 to 0.126 um in the master), and so have D and SE. Here it
lies at x 8.999 to 9.122 um. The wire of SI's net ``_01695_`` reaches it on
M2 from the east and is cut in two on the pin:

::

  seg M2 (9117, 223443) -> (9120, 223443)
  seg M2 (9120, 223443) -> (9405, 223443)

The detailed router works in boxes of 7 gcells (0.570 um each), shifted by
0, 2 and 5 gcells in its first three passes, and cuts a wire where it
leaves a box. The cut at x 9.120 um is the edge between two boxes of the
third pass (16 gcells). In a later session, a third-pass box that starts at
9.120 um and holds a marker finds the wire's end on SI's M2 shape, takes
the pin into its net, and finds none of SI's access points on its side of
the edge, all of which lie west of 9.120 um. That is DRT-1231. The
detailed-route stage made the cut itself and never came back to that box
with a marker, so it passed. Every round of the ECO routes the whole die in
its first two passes and reaches the third with markers in that box, so it
stops on the same pin whatever the round changed.

The round as it was before the ``FLW-0229`` skip was run again on a copy of
``11_drt.odb``. It made the same edits (8 nets to route again) and stopped
on the same pin in the third pass, after 38 minutes on 3 threads.

Such cuts were counted in each level's current detailed route, as net wires
that end on one of their own pin shapes at a gcell line across the shape's
layer direction. The counts are given in the next table.

========= ======= ====================================================
Level     Nets    Pins
========= ======= ====================================================
tp_top    10      D, SI or SE of ``SDFHx1``, ``lower_q[34]/SI`` among them
tp_slice  10      D, SI or SE of ``SDFHx1``, ``previous_set[128]/SI`` of
                  bank 1 among them
tp_alloc  7       (not listed by pin)
========= ======= ====================================================

The slice's pass that stopped on ``previous_set[128]/SI`` has been routed
again since, and its database holds a cut on the same pin.

3. Fix
======

``flow/scripts/eco.tcl`` now finds, before its round's detailed route,
every net whose wires are cut on one of its own pins at a gcell line
(``pin_cut_nets``), and takes their wires off with those of the nets whose
pins changed or moved, so that the router lays them again from their access
points. The retry after a stop is gone. The top now runs the shared stage (section
5), so its round runs again for every miss, slew and capacitance included.

4. Result
=========

The top's ECO stage with the merged scripts of section 5 was run on a copy
of ``build/tp_top/11_drt.odb``, with the constraints of commit ``6949354``,
on 2 threads (55 minutes, 52 of them in detailed routing). Those
constraints derate the allocator's early arcs, so the routed top read
-10.7 ps of hold at FF where the build had read -0.8 ps. The swaps left
-4.6 ps, and the round put in 97 hold buffers and 2 slew buffers and took
202 nets up again, the 10 cut nets among them. This is a larger round than
the one that stopped after 142 nets. Its detailed route passed the third
pass and ended with no marker:

::

  [INFO FLW-0226] 10 nets cut on their own pins: _00199_, _01695_, _02319_, ...
  [INFO FLW-0221] 202 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0223] after the round: 8 slew

The figures before and after the stage are given in the next table (flow
timing on extracted parasitics).

===================== =============== ===============
Figure                ``11_drt``      ``12_eco``
===================== =============== ===============
Setup at SS           -5.9 ps         +5.0 ps
Hold at FF            -10.7 ps        +3.0 ps
Slew misses           9               8
Router markers        0               0
Wire length           219,984 um      220,338 um
Cells                 14,580          14,674
Cell area             2,316.2 um2     2,322.2 um2
===================== =============== ===============

Eight slew misses remain on the reset-tree nets that cross the allocator
with no place for a repeater; the round's repair does not reach them, and
they stay open in the pending list. The final stage, GDS and sign-off were
not run on this database. The partitions' rounds were not run with the
change: the slice's swaps meet both corners, so it runs no round, and the
allocator's round (one marker net in its build) will now also route its 7
cut nets again, which changes its ECO database when it is next built.

The fix covers cuts that a finished route left in the database. A cut made
by one pass of the round's own route and met by a later pass of the same
route is not covered; the slice's stop on ``s4_payload[0][17]/SE`` came in
the first pass, on a net that the round had just taken up, and may have
been one. No full detailed route of any level has stopped that way.

5. Shared stage scripts for the top
===================================

The top's global-route, ECO and final stages, its GDS and its hand-off
views now run the shared ``flow/scripts/grt.tcl``, ``eco.tcl``,
``final.tcl``, ``gds.sh`` and ``abstract.tcl``. What the top does
differently is in ``flow/tp_top/hooks.tcl``, which a shared stage sources
when the level has one. The hooks are listed in the next table.

======================== ========= ===================================================
Hook                     Stage     Top's use
======================== ========= ===================================================
``clock_wire_layers``    grt       clock wires estimated on M6 and M7
``legalize``             grt, eco  cells join a fence first; no padding
``eco_setup_aim``        eco       0 ps beyond the setup margin (partitions 20 ps)
``eco_repair_options``   eco       every kind of move
``eco_edits``            eco       pclk tree, reset synchronizer's scan link
``eco_repair``           eco       repair only a corner that misses
``scan_chain_ports``     final     chains 10 and 11
``final_supplies``       final     supply pins of dont_touch cells
``final_names``          final     tap buffers renamed
``final_reports``        final     ``final.clock.rpt``
======================== ========= ===================================================

``flow/flow.mk`` lists a level's ``hooks.tcl`` among the inputs of these
stages when it exists, and ``flow/tp_top/tp_top.mk`` runs the shared scripts
with ``hooks.tcl`` and ``htree.tcl`` as inputs. The top's own ``grt.tcl``,
``eco.tcl``, ``final.tcl``, ``gds.sh`` and ``views.tcl`` are removed.

The top's ECO now follows the shared stage where the two differed: a swap
between flavours no longer counts as an edit, nets with router markers in
``11_drt`` are routed again, the threshold swaps run again after the round,
a database with markers is kept, and the round runs for slew and
capacitance misses too.

Each merged stage was run on a copy of the database that the old stage had
read, and its outputs were compared with the old stage's. The partitions'
runs were traced command by command, with the scripts of ``c66441b`` and
with the merged ones. The results are given in the next table.

=================== =============================================================
Run                 Result
=================== =============================================================
tp_slice ECO        320,202 tool commands in both runs, equal but for the text
                    of ``FLW-0220``. No round ran. Same cells, masters and places
                    as ``build/tp_slice/12_eco.odb``; +6.5 ps setup at SS,
                    +4.6 ps hold at FF.
tp_slice final      210,230 tool commands in both runs, equal. ``final.odb``
                    equal byte for byte; ``final.def``, ``final.v`` and the
                    reports equal to the build's; ``final.spef`` equal but for
                    its date.
tp_top grt          From ``build/tp_top/9_cts.odb``: same cells and places,
                    reports and figures as ``build/tp_top/10_grt.odb``
                    (-10.4 ps WNS, -45.2 ps TNS at SS, +10.0 ps hold at FF,
                    246,403 um of global route).
tp_top final        From ``build/tp_top/12_eco.odb``: ``final.def``,
                    ``final.v``, every report and ``final.clock.rpt`` equal to
                    the build's; ``final.spef`` equal but for its date (+30.0 ps
                    setup, +2.4 ps hold, 0 router markers).
tp_top GDS          16,319,902 records in both; only the time stamps of the
                    library and of 246 cells differ.
tp_top views        LEF and the three Liberty files equal byte for byte.
=================== =============================================================

The stages were compared one at a time from the build's own inputs, so the
top's detailed route was not run again and the chain from ``9_cts`` to
``final`` was not run end to end. The allocator's stages were not rerun.
The top's stitch, placement, tree, floorplan and grid stages keep scripts
of their own, which were not merged; ``duplicates`` still pairs
``flow/tp_top/stitch.tcl`` and ``flow/tp_top/gpl.tcl`` with the shared ones.
The top's edits and clock report stay in ``hooks.tcl`` because no partition
does them.
