=====================================
Allocator Clock Tree, Routing and ECO
=====================================

The allocator was taken from its placed database through scan stitching,
the clock tree, global and detailed routing, the ECO and the final stage.
The placement (``tp_alloc_place_15``) is that of ``tp_alloc_place_14``, placed
again after the stage scripts moved the pins off the supply straps in the
power grid stage. It has 29,510 cells and a worst setup slack of +6.4 ps at
the slow corner (ideal clock).

1. Clock tree
=============

The tree was built for the registers alone, and each of the nine macros was
hung on it through its own buffer at the scripted offset of 40 ps at FF
(``tp_alloc_route_1``). Repair then moved the registers' mean arrival, so
the macros lead it by less than planned:

::

  [INFO FLW-0192] slow: register mean arrival 276.8 ps, macro clock lead 36.3 to 58.3 ps
  [INFO FLW-0192] fast: register mean arrival 156.9 ps, macro clock lead 25.9 to 36.3 ps
  [INFO FLW-0141] corner figures: slow_setup_ps 3.2 slow_tns_ps 0.0 slow_hold_ps 29.3 fast_setup_ps 241.4 fast_tns_ps 0.0 fast_hold_ps 8.2

Hold repair at this stage inserted 895 buffers.

2. Global route
===============

2.1 Cause
---------

The first global route (``tp_alloc_route_2``, layer adjustment 0.25 on M2
and M3, 0.15 on M4 and M5) needed 15 extra congestion iterations to reach
no overflow, and repair started from a WNS of -195.0 ps. Repair brought the
WNS to -0.03 ps, but the incremental route after legalization took it to
-301.8 ps:

::

  [INFO FLW-0140] stage figures: stage 10_grt wns_ps -301.8 setup_ps -301.8 tns_ps -32522.3 hold_ps 4.8 ...
  [INFO FLW-0141] corner figures: slow_setup_ps -301.8 ... fast_setup_ps -49.0 fast_tns_ps -49.0 fast_hold_ps 4.8

The worst path runs from the ``reg_rdata[31]`` register through an INVx1
(49.8 fF, 814 ps of slew) to the port buffer. The register and the buffer
are 52 um apart along the south strip, but the guides of the net reach
y = 79.8 um, the north edge: the router took it up a pin channel, along the
north strip and back. A count of the guides found 182 nets with a detour of
more than 10 um, the worst by 81 um, nearly all of them long horizontal nets in
the strips above and below the macro row. The strips hold the curve-point
datapath and every lane's logic, and with a quarter of M2 and M3 held back
the router found no straight path through their busiest gcells.

2.2 Fix
-------

The allocator's global route now holds back 15% of M2 and M3 and 5% of M4
and M5 (``layer_adjustments`` in the allocator's back-end settings). The
route then needed 10 extra iterations, the worst detour fell to 31 um, and
repair met timing within a few picoseconds (``tp_alloc_route_3``). The two
routes are compared in the next table (slow corner unless stated, global
route parasitics).

=============================== ================= =================
Figure                          tp_alloc_route_2  tp_alloc_route_3
=============================== ================= =================
Adjustment M2, M3 / M4, M5      0.25 / 0.15       0.15 / 0.05
Extra congestion iterations     15                10
Overflow                        0                 0
Wirelength (um)                 323,103           314,237
Nets detoured over 10 um        182               63
Largest detour, x plus y (um)   81.5              31.4
WNS before repair (ps)          -195.0            -98.0
WNS, TNS at the end (ps)        -301.8, -32,522   -4.6, -19.3
Setup WNS at FF (ps)            -49.0             +241.4
Hold WNS at FF (ps)             4.8               9.6
Cells                           31,925            31,545
=============================== ================= =================

3. Detailed route
=================

Detailed routing (``tp_alloc_route_4``) took 1 h 17 min at six threads and
27 GB at its peak, with 15,499 violations after the first pass and 64
iterations in all. One short was left, a write data wire of lane 6 against
its own counter macro on M4:

::

  [INFO DRT-0199]   Number of violations = 1.
  violation type: Short
    srcs: inst:g_lane\[6\].u_lane.u_counter.u_macro net:g_lane\[6\].u_lane.u_counter.write_data\[28\]
    bbox = (101.4610, 46.6560) - (101.5720, 46.6800) on Layer M4

On extracted parasitics the routed partition missed setup at the slow corner
by 49.6 ps over 377 endpoints, with no hold miss:

::

  [INFO FLW-0220] routed partition: slow setup -49.56257646335852 ps

4. ECO
======

4.1 Cause
---------

The ECO stage stopped in repair, on a net that it had not changed:

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6111/Y' and net 'net6111' at grid (57285, 13395): found route to 1 pins, expected 27

The resizer builds a net's tree from the global routes that it reads back
from the routed database, and for this net they reach only the driver. The
guides in the database are whole (a trace of every net's guides found none
split), so the fault lies in reading them back. Marking the net dont_touch,
estimating the changed nets from placement, and routing globally afresh
before the round all stopped at the same place. With buffer removal left out
the round went on to -9.7 ps and stopped on a second net (``_02374_``).

4.2 Fix
-------

The allocator's ECO repairs by sizing, threshold swaps and pin swaps alone
(``eco_repair_options`` in its back-end settings: ``-skip_buffer_removal
-skip_buffering -skip_gate_cloning``), since these moves never rebuild a net
from its global route. On the same database the round then met the ECO's
20 ps setup margin with 338 resized cells (267 of them threshold swaps),
and hold with 49 buffers:

::

  final |  0 |  338 |  0 |  0 |  24 | +0.0% |  20.004 | -866.1 | 0.0 | 0 | u_curve_points.quotient\[64\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 49 hold buffers.
  [INFO FLW-0221] 275 nets to route again

The router took 275 nets up again and ran 64 iterations in 55 minutes,
but the short of lane 6 came back, and the stage stopped before it wrote its
database:

::

  [ERROR FLW-0222] 1 routing violations after the ECO; see build/tp_alloc/reports/12_eco.drc.rpt

The ECO stage now writes its database before it stops on router markers, as
the detailed route does, but it was not run again.

5. Final database and sign-off
==============================

The final stage therefore ran on the detailed route, in place of the ECO's
database (``tp_alloc_route_6``), and it was signed off twice. The first
whole run failed ``structure`` as well, on the
unread ``test_mode`` port, which is now listed under ``[[allow]]`` as in the
slice. The second (``--record``) ended open on the two items that stand in
the pending list:

::

  SIGNOFF OPEN tp_alloc (not signed off): 25 passed; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are given in the next table.

=================================== ============== ==========================
Figure                              Value          Limit
=================================== ============== ==========================
Setup slack, func, SS (ps)          -49.6          0
Hold slack, func, FF (ps)           +5.9           0
Setup slack, func, FF (ps)          +243.0         0
Clock latency, skew at SS (ps)      275, 82        600, 100
Port skew (ps)                      26.8           50
Clock pin slew, TT (ps)             52.7           60
Static IR drop                      0.99%          1.0%
Power on the workload (mW)          21.8           none
Router markers                      1              0
Placed cells, cell area (um2)       31,545, 4,165  40,000 cells
Utilization                         58.9%          none
=================================== ============== ==========================

The setup misses are 129 endpoints of the register read path, from the
``read_lane`` select through fourteen RVT gates to ``reg_rdata``, with 43 ps
of clock skew against them. The ECO's round above met them. The 1,242 hold
buffers take 90.5 um\ :sup:`2` of the 4,165 um\ :sup:`2` of cell area (2.2%,
against 10%), and the macros' clock pins lead the registers by 26 to 36 ps
at FF, short of the scripted 40 ps.

6. Not run or not checked
=========================

- The ECO was not run again with the repair limited as above and its
  database kept, so the final database carries neither its setup repair nor
  its hold buffers.
- The short of lane 6 was not diagnosed beyond its place: the wire enters
  the macro's outline by up to 0.21 um beside the macro's pin of that net
  on M4.
- The stages from the scan stitching on were run with the stage scripts as
  they stood during this run. The global route, detailed route and final
  stage were started outside make with the make targets' commands, so their
  content stamps are not written and ``make tp_alloc-final`` will run them
  again.
- The hold-buffer, clock-slew and flat-timing scripts were not run on this
  database.

7. ECO rerun
============

The ECO stage was run again on the detailed-route database, with the repair
limited as above and the database saved ahead of the router check. Its routing
again ended on the short of lane 6, and the stage stopped after saving
``12_eco.odb``. The final stage, the GDS, the four views and a whole sign-off
run (``build/tp_alloc/signoff``, with ``--record``) followed, each started
outside make with the make targets' commands. The results are compared in the
next table.

=================================== ============== ==============
Figure                              signoff_r2     signoff
=================================== ============== ==============
Setup slack, func, SS (ps)          -49.6          -11.8
Failing setup endpoints             129            3
Hold slack, func, FF (ps)           +5.9           +9.9
Clock pin slew, TT (ps)             52.7           46.7
Static IR drop                      0.992%         0.998%
Router markers                      1              1
Placed cells, cell area (um2)       31,545, 4,165  31,594, 4,171
Verdict                             OPEN           OPEN
=================================== ============== ==============

The stage reported +20.0 ps at SS before its reroute. After extraction the
three failing endpoints run from ``wake_count[7]`` to the lost-event count of
lane 0, and the register read path meets timing. The drop stands at 0.998%
against the partition's 1% share.

8. ECO with marker nets and threshold swaps
===========================================

8.1 The short
-------------

The short of lane 6 is a via from an M5 wire that runs over the counter
macro, dropped onto M4 at (101.484, 46.620) um, inside the macro's M4
obstruction, which ends 100 nm short of the macro's east edge where the pins
stand. In a scratch session on ``12_eco.odb``, the net's wires were taken
off, the net was routed again from an incremental global route, and the
detailed route ended with no marker (24.7 minutes at four threads). The ECO
stage now does so for every net that the detailed route left with a marker,
and the detailed route hands up to 10 markers on to the ECO in place of
stopping (``flow/scripts/drt.tcl``).

8.2 The last setup endpoints
----------------------------

The three endpoints of ``signoff`` (``wake_count[7]`` to
``lost_count[29]`` of lane 0) run through a chain of OR gates, most of them
already SLVT, behind LVT buffers and an RVT XOR. In a scratch session on the
routed database with its extracted parasitics, moving the LVT and RVT logic
cells of each failing path to SLVT one at a time, and undoing any swap that
took hold at FF below its worst, moved 45 cells and took setup from -11.8 to
+8.0 ps, with hold unchanged at +9.9 ps. Swapping a whole path at once took
hold to +1.2 ps and was dropped. The ECO stage now makes these swaps before
and after its round (run record Tag Slice: Last RTL Change and Second Pass,
section ECO stage).

8.3 Runs
--------

``tp_alloc_route_9`` ran the ECO stage with the marker nets and the swaps
after the round only. Its round repaired as before (338 cells resized, 49
hold buffers, 276 nets routed again) and its route ended with no marker; the
swaps then moved 47 cells and met setup (+6.5 ps). Six of those cells were
clock-tree buffers, since the swaps took every cell that a path listed, its
launching clock branch included. The database was set aside.

``tp_alloc_route_10`` ran the stage as it is committed: swaps of data-path
cells first, then the round. The swaps moved 938 cells and met both corners on
the detailed route's extraction, so the round only took the net of lane 6 up
again; its route ended with no marker (13.9 minutes at six threads), and no
miss was left. The final stage, the GDS and the four views followed. The
stages from the ECO on were started outside make with the make targets'
commands (``build/tp_alloc/finish2.sh``, not committed), on the detailed route
of ``tp_alloc_route_4``; the stages before were made with the scripts of
commit ``15db636``, whose clock-tree stage has since gained steps that the
allocator does not use (``clock_leaf_reach`` and ``clock_sink_reach`` are
unset), and whose detailed route stopped on its one marker. Their stamps are
therefore not written, and ``make tp_alloc-final`` builds them again.

=================================== ============== ==============
Figure (flow, extracted)            route_9        route_10
=================================== ============== ==============
Setup slack, SS (ps)                +6.5           +5.5
Hold slack, FF (ps)                 +9.1           +5.3
Cells moved to SLVT                 47             938
Hold buffers added by the ECO       49             0
Nets routed again                   276            1
Router markers                      0              0
SLVT share of cells                 13.8%          15.9%
Cells, cell area (um2)              31,594, 4,171  31,545, 4,165
=================================== ============== ==============

The sign-off run of ``tp_alloc_route_10`` is in section 9.

9. Sign-off of tp_alloc_route_10
================================

``signoff run signoff/tp_alloc.toml -j 4 --record --out
build/tp_alloc/signoff``, with the allocator's two pending rows taken off:

::

  SIGNOFF PASS tp_alloc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================== ============== ==============
Figure                              Value          Limit
=================================== ============== ==============
Setup slack, func, SS (ps)          +5.5           0
Hold slack, func, FF (ps)           +6.1           0
Clock latency, skew at SS (ps)      275, 83        600, 100
Port skew (ps)                      26.9           50
Clock pin slew, TT (ps)             52.7           60
Static IR drop                      0.997%         1.0%
Power on the workload (mW)          21.9           none
Router markers, DRC                 0, 0           0
Mutants killed, all and control     90%, 95%       none
Placed cells, cell area (um2)       31,545, 4,165  40,000 cells
=================================== ============== ==============

The drop leaves 0.003% of the partition's share. The power grid was not
changed in this pass.
