========================
Top Routing and Sign-off
========================

The top was taken from the placed database through scan stitching, the
scripted H-tree, global and detailed routing, the ECO stage, the final
database and the GDS, and then through a whole sign-off run. The partitions
entered as abstracts written from their global-route databases
(``TOP_PARTITION_STAGE=grt``), because neither partition had final views when
the run started. The slice's final views (ready later, with an identical LEF)
replaced its abstract's Liberty for the final stage and for sign-off. The
allocator stayed an abstract.

Clock tree
==========

The H-tree, region trees and matching are described in the floorplan
document (section Clock Tree). The tree stage reported these lines at
placement parasitics, M6 and M7 wire estimates:

.. code-block:: text

   gate balance 4: direct registers 379.3 ps, gated 369.9 ps at SS
   tp_slice: insertion 228.3 ps at SS in its slow view
   tp_alloc: insertion 294.4 ps at SS in its slow view
   region south  2 delay buffers, registers 261.8 ps after the tap at SS
   matched taps at SS: 169.3 to 177.1 ps, spread 7.8 ps
   matched taps at FF: 112.5 to 116.3 ps, spread 3.9 ps

Three attempts came before. Matching to the latest tap with sizes judged
without fresh parasitics made the spread worse (16.6 to 36.9 ps at SS),
because ``replace_cell`` drops the parasitics of its nets. Sizing the tap
buffers moved a tap by 6 ps at most, since a tap buffer drives one pin, so the
branch buffers, which drive the branch wires, are sized instead, and the
centre tap, first placed at its junction with no wire, moved 47 um down the
central channel. Without the gate balance, the registers beside the clock
gates came 85 ps before the gated ones, and the top's registers spread over
163 ps at SS, which cost 3,600 hold buffers on the record inputs (their
minimum input delay is zero at the mean arrival).

On the final database, with extracted parasitics and the partitions' views,
``reports/final.clock.rpt`` gives these figures. The tap arrival is the latest
arrival at the cells that a tap net reaches.

============================== =============== ===============
Figure                         SS              FF
============================== =============== ===============
Tap arrivals                   150.7 to 165.4  101.6 to 113.7
Tap spread (limit 15 ps)       14.7            12.1
Top's clk registers            378.3 to 437.2  234.0 to 279.7
Mean of the top's registers    404.7           251.5
============================== =============== ===============

The tree builder names the register net below each region tap net
``clock_tap_REGION_regs``, so a pattern such as ``*tap*`` also catches those
four nets, whose arrivals lie 80 to 100 ps after the taps. The tap nets are
exactly ``clock_tap_west``, ``clock_tap_east``, ``clock_tap_centre``,
``clock_tap_south`` and ``clock_u_slice_0`` to ``clock_u_alloc``. Insertion and
skew across the levels were not measured flat here. From the views, the
latest slice register comes about 240 ps after its tap and the latest
allocator register about 294 ps after its (an abstract of the allocator's
global-route database), so the latest register lies near 460 ps at SS.

Routing
=======

The global route has no overflow. The detailed route ended with no marker of
the router's checker after four iterations.

.. code-block:: text

   Total          6159457        388072            6.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 246826 um
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage found on extracted parasitics:

.. code-block:: text

   routed top: slow setup -28.2 ps, fast hold -2.9 ps, 95 slew

Two of the causes were left by earlier stages and are mended by script in
the ECO round. ``pclk`` had no tree (the tree stage listed only ``clk``'s
nets), so its 90 registers hung on the pin. The tree builder crashed on the
routed database (signal 11), so the round places a root buffer and four leaf
buffers of 24 registers by script. The reset synchronizer's output also
carried its scan link, whose repair buffers ran the reset out and back
(150 ps). The round removes them and gives the link its own buffer. The
global router then stopped with ``GRT-0703`` on the edited nets until their old
wires were removed before the incremental route started.

The stages of the run are compared in the next table (SS setup and FF hold
in ps; the tree and global-route figures rest on estimated and global-route
parasitics, the rest on OpenRCX extraction).

=============== ========= ========= ========= ========== ====== =======
Stage           WNS       TNS       Hold FF   Overflow   DRC    Cells
=============== ========= ========= ========= ========== ====== =======
dpl             +4.1      0.0       10.7      n/a        n/a    13,510
cts             -14.7     -14.7     9.9       n/a        n/a    14,604
grt             -38.2     -1,098.5  9.3       0          n/a    15,077
drt             -28.2     -49.1     -2.9      0          0      15,077
eco (unused)    +11.8     0.0       10.0      0          n/a    15,306
final           -28.2     -49.1     -2.9      0          0      15,077
=============== ========= ========= ========= ========== ====== =======

The ECO round repaired setup and hold and built the ``pclk`` tree, and its
detailed route ended with no marker, but four of its new nets had no wires
(``FLW-0236``, ``reset_sync_scan_link_net`` first): the edits were made before
the incremental global route started, so the router never saw those nets. A
second round started the route before the edits and stopped again with
``GRT-0703``. A third made the edits first, removed the edited nets' wires,
started the route and then took one pin of each edited net off and on again to
mark it. Its detailed route also ended with no marker (672, 178, 6 and 0 in
four iterations, 28 minutes), and again the same four nets had no wires. The
final database and the GDS were therefore made from the detailed route,
without the ECO (``12_eco.odb`` is a copy of ``11_drt.odb``). The third
round's order is the one then in ``flow/tp_top/eco.tcl`` (since removed); it
does not yet route new nets, and the ``pclk`` tree belongs in the tree stage,
where ``flow/tp_top/cts.tcl`` now lists ``pclk``'s net for the tree builder
(not run).

The worst setup path of the final database runs from the register
address (``u_apb_clk.access_addr[3]``) through the register decode and read
multiplexer to ``u_apb_clk.rdata``, 28.2 ps short at SS across the south
strip. The worst hold is a record input, ``rec_in_p1[0]`` into port 1's input
station, 2.9 ps short at FF.

Sign-off
========

The whole run on the final database of the detailed route
(``signoff run signoff/tp_top.toml -j 4 --record --out
build/tp_top/signoff_route1``, 13 minutes) ended as follows.

.. code-block:: text

   SIGNOFF FAIL tp_top (not signed off): 20 passed; failed: grid, power,
   ir, drc, lvs, slack, clocks, electrical, levels
   fail setup/func/SS: -0.02824 ns, u_apb_clk.access_addr[3]$_SDFFE_PN0P_/QN
        to u_apb_clk.rdata[16]$_DFFE_PP_/D; 2 of 5803 endpoints miss
   fail output_hold/func/FF: -0.003673 ns, to apb_prdata[10]; 4 of 567
   fail tree/func: pclk: drives 90 registers with no tree between
   fail slew/func/TT: 600.03 ps (at most 60); 90 of 2562 pins over
   fail pins: 42 supply pins are on no net of their kind
   error run: macro tp_alloc: there is no file build/tp_alloc/final.gds

Equivalence with the synthesized netlist and with the RTL, crossings, the
bench on RTL and gates, coverage, mutants (two survivors in the allocator's
engine), routing, placement and the constraints checks passed. The grid
failure is the H-tree's own cells: ``global_connect`` leaves ``dont_touch``
cells alone, so their supply pins were never tied. ``drc``, ``lvs``, ``power``,
``ir`` and ``levels`` could not run without the allocator's final GDS, which
its flow had not written yet.

After the allocator's final GDS appeared, the supply pins of the H-tree's
cells were tied in the final database (the step then in
``flow/tp_top/final.tcl``, since removed), the GDS was streamed again, and the
whole run was repeated (``build/tp_top/signoff_route2``, with ``--record``).
Grid now passes. ``power`` and ``ir`` stopped on the allocator's missing
sign-off report, and ``lvs`` ran and failed:

.. code-block:: text

   fail shorts: 5 shorts: VDD to VSS to clock_u_slice_0 to clock_u_slice_1,
        net515 to stat_bind_err[3], ...
   fail opens: 9 of 16032 nets open: net1081 (u_slice_1/scan_out[0] with no
        placed shape does not reach place4593/A), event_lane[14] ...

The slack, clocks and electrical failures are those of the first run. The
pending list holds each failure with its figure.

Not checked
===========

- The ECO round's database, with the ``pclk`` tree, the reset link and setup
  and hold met in the flow (+11.8 ps at SS), was not used: four of its nets
  have no wires.
- The ``pclk`` tree in the tree stage, the supply tie before ``dont_touch`` in
  the tree stage, and the edit order of ``flow/tp_top/eco.tcl`` (since
  removed) were written after this run's stages and have not been run.
- The allocator entered as an abstract of its global-route database, and the
  slice's Liberty was swapped for its final view only for the final stage
  and sign-off; neither partition's final view drove the top's repairs.
- The causes of the LVS shorts and opens were not analyzed.
- No flat timing, flat skew or inter-partition hold was run across the
  levels, and ``ir`` did not run, so the top's share of the drop is unknown.
- The hand-off views of the top (``make tp_top-views``) were not written.

Second Pass on the Partitions' Final Views
==========================================

Cause of the LVS opens and shorts
---------------------------------

The first pass routed the top against abstracts of the partitions'
global-route databases. The slice's pins moved after that stage: its final
view has ``evt_lane1[5]`` at x 47.232 to 47.256 um, and the abstract that
the top read had it at 47.28 to 47.304 um. The top's wires therefore ended
where the pins no longer were, which gave the opens at the slice pins; the
shorts were not traced further, since the rebuild below removed them.

Run
---

``tp_top_route_3`` built the top again from synthesis (the slice's RTL had
changed) on the partitions' final views, with ``make tp_top-gds tp_top-views
NUM_CORES=8 TOP_PARTITION_DEPS=``: the slice of ``tp_slice_freeze_3`` and the
allocator of ``tp_alloc_route_10``. ``pclk`` now gets its own tree in the tree
stage. Two stages had to be changed on the way, each then run again from its
own input:

- ECO: on the detailed route the stage read -5.9 ps of setup at SS, -0.8 ps
  of hold at FF and 9 slew misses. The threshold swaps (``flow/scripts/
  threshold.tcl``) moved 22 cells to SLVT and 4 to RVT and met both corners.
  The round that followed for the slews stopped in detailed routing on a
  scan input without an access point, once after 70 hold buffers and 142
  rerouted nets and once, with timing repair held to corners that miss,
  after 2 buffers and 8 nets:

  ::

    [ERROR DRT-1231] Pin g_port\[0\].u_middle_in.g_lane\[0\].lower_q\[34\]$_DFF_P_/SI does not have access point

  The round now runs for timing misses alone, and the slews are left to
  sign-off (``FLW-0229``).
- Final: the clock report took the ``pclk`` registers, which now hang on
  ``pclk``'s own tree, for ``clk`` registers and stopped (``FLW-0250``). It now
  tells them apart by the root of their clock net.

The stage figures (flow timing, slow and fast corners) are given in the next
table.

============ ============== ============== ========== ==========
Stage        Setup SS (ps)  Hold FF (ps)   Cells      Cell area
============ ============== ============== ========== ==========
7_dpl        -73.5          +9.8           13,598     2,083.0
9_cts        -74.7          +9.8           14,494     2,308.3
10_grt       -10.4          +10.0          14,580     2,316.2
11_drt       (-5.9)         (-0.8)         14,580     2,316.2
final        +30.0          +2.4           14,580     2,316.2
============ ============== ============== ========== ==========

The figures in brackets are the ECO stage's reading of the detailed route on
extracted parasitics. The worst placed path is the reset fan-out from
``u_clk_reset_sync`` through the scripted reset tree, with 265 ps in one
repeater's wire across the allocator; repair after the tree and the global
route brought it to -10.4 ps. The top's final clock report gives a tap spread
of 23.6 ps at SS and 19.8 ps at FF, against 7.9 and 3.6 ps after the tree
stage's repair.

Sign-off
--------

``signoff run signoff/tp_top.toml -j 8 --record --out build/tp_top/signoff``,
with the top's rows taken off the pending list so that every item still
failing would show (24 minutes):

::

  SIGNOFF FAIL tp_top (not signed off): 25 passed; failed: ir, drc, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
  fail slew/func/SS: 9 pins over; worst wire6141/A 0.4309 ns (at most 0.32), place4567/A 0.4258 ns (at most 0.32)
  fail drop/VDD: 4.816 % (at most 2), 33.7 mV at place4220 (116.1, 95.31)
  fail drop/VSS: 4.6889 % (at most 2), 32.8 mV at clkbuf_3_6_0_g_port[1].u_middle_out.g_lane[0].data_clk (116.532, 102.06)
  fail rule/M6.W.2: 285 of 'Max. vertical width of M6 : 640nm' at (23.17, 17.28) in tp_top, ...
  fail rule/V7.M7.EN.1: 29 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (6.78, 223.26) in tp_top, ...
  fail tp_slice: build/tp_slice/signoff/report.json says OPEN [open: listed at the block's level]

LVS, slack, clocks, power, routing, equivalence, gatesim, mutants and the
constraints checks pass. The four failing items now stand in the pending list
with their figures. With those rows in place, ``signoff run
signoff/tp_top.toml --only electrical,ir,drc,levels -j 8 --out
build/tp_top/signoff_rows`` read all four as open:

::

  SIGNOFF PARTIAL tp_top (not signed off): 0 passed; open: ir, drc, electrical, levels; ...

Sign-off's DRC ran on 155 of the die's 775 windows, and 50,071 markers in 16
rules that the kit's stock blocks break too were not judged.

================================= ==================
Figure                            tp_top_route_3
================================= ==================
Setup slack, func, SS             +30.0 ps
Hold slack, func, FF              +2.4 ps
Clock latency, skew at SS         425 ps, 66 ps
Port skew                         37.8 ps
Clock pin slew, TT                30.3 ps
Static drop, VDD                  4.82%
Power on the workload             123.2 mW
Router markers, DRC markers       0, 314
Mutants killed, all and control   29 of 30, 19 of 20
Line and branch coverage          99.0%, 97.2%
Placed cells, cell area           14,580, 2,316.2 um2
================================= ==================

Not checked
-----------

- The slew misses are two reset-tree nets that run about 250 um from the
  west strip over the allocator with no repeater between. A repeater at each
  edge of the allocator, placed by the reset-tree script, was not tried.
- The drop was not analyzed beyond its place: the middle channel between
  ``u_slice_1`` and ``u_slice_3``.
- The DRC markers were not looked at in the layout.
