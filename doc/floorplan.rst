====================================================
Chaudiere-TP Tier Partitioner Floorplan and Clocking
====================================================

.. sectnum::

Die and Partitions
==================

The floorplan follows the data flow. Records enter on the west edge, pass
through the tag slice of their port and leave on the east edge, while each
slice sends its events across a short channel into the allocator band at the
centre. The four slices sit in two rows, ``u_slice_0`` and ``u_slice_2`` above
the band and ``u_slice_1`` and ``u_slice_3`` below it, and the south strip
holds the APB bridge, the register block, the reset synchronizers and the clock
entry.

The slice figures in this document are plan values, worked out from the
estimates of the Chaudiere-TP Specification and the kit's views. The allocator
band and the die are derived from the first synthesis of the allocator and
from the slice's placed outline, and the measured figures are recorded with
the runs that produce them.

Partition sizes
---------------

Utilization is standard-cell area plus macro area over the core area. The plan
takes a mean cell area of 0.12 um\ :sup:`2`, which is about one cell in eight
being a scan flop (SDFHx1, 0.365 um\ :sup:`2`) and the rest averaging
0.08 um\ :sup:`2`. The macro outlines come from the kit's LEF,
8.36 x 33.6 um (280.9 um\ :sup:`2`) for ``fakeregfile_128x64`` and
16.72 x 42.0 um (702.2 um\ :sup:`2`) for ``fakeram_256x64``. The resulting
areas are given in the next table.

================== ======== ============ ============ =========== ============== ============== ===========
Partition          Cells    Cell area    Macro area   Target      Core needed    Outline        Start
                            (um2)        (um2)        utiliz.     (um2)          (um)           utiliz.
================== ======== ============ ============ =========== ============== ============== ===========
tp_slice, plan     20,000   2,400        2,247        52%         8,937          95 x 95        51.5%
tp_alloc_synth_2   29,146   3,610.8      2,949.4      54%         12,149         150.0 x 81.3   53.8%
================== ======== ============ ============ =========== ============== ============== ===========

The slice's row is the plan from the estimate, which needs a square of
94.5 um, rounded to 95 um. The synthesized slice is far smaller (9,082 cells
in ``tp_slice_tree_3``), so its placed outline is the one of section Die. The
allocator's row is taken from its synthesized netlist of run
``tp_alloc_synth_2``, and its outline column gives the core, which a 1.08 um
margin surrounds (152.17 x 83.43 um). The rebuild of ``tp_alloc_route_11``
synthesized 29,137 cells.

The allocator's width is set by its row of macros. The four counter pairs
stand in one row across the middle of the band, two halos (4 um) apart, which
takes 4 x 26.7 + 3 x 4 = 118.9 um. The curve memory stands at the east edge
with a 10 um pin strip and a 2 um halo ahead of its pins, which adds 28.7 um,
so the macros need 147.6 um. A height to width ratio of 0.54 gives a core of
150.0 x 81.3 um, rounded up to whole sites and rows, and the band starts at
53.8%. The strips above and below the row are 23.8 um tall, of which 21.8 um
hold rows. Section Macro Placement gives the reasons for this arrangement.

Die
---

The height follows from the stack of partitions and channels, and the width
from the aspect-ratio limit. A slice's placed outline is 85.16 x 85.32 um and
the allocator's 152.17 x 83.43 um.

- Height: 24.84 (south strip) + 85.32 (slice row) + 8.64 (channel) + 83.43
  (band) + 8.64 (channel) + 85.32 (slice row) = 296.19 um, rounded up to whole
  rows and M4 tracks (2.16 um) as 298.08 um of core, with a 1.08 um margin on
  each side. The rounding widens the south strip to 26.19 um. Only 0.54 um
  stays above the north slices, inside their halo, because a thinner strip of
  rows there is out of the power grid's reach.
- Width: a die 300.24 um high needs at least 300.24 / 1.25 = 240.19 um of
  width. The slices and the central channel take 2 x 85.16 + 10.8 =
  181.12 um, which leaves two station columns of 28.46 um beside the slice
  rows and of 42.93 um beside the band.

The die is therefore 240.19 x 300.24 um (72,115 um\ :sup:`2`, ratio 1.250). A
band as wide as the slice rows (181 x 67 um of core) would keep the die near
228 x 285 um, but its strips beside the row of macros are only 17 um tall and
its global route overflowed. The next table places the partitions, with the
origin at the south-west corner of the die.

================ ================ =============== ===============================
Region           x (um)           y (um)          Orientation and contents
================ ================ =============== ===============================
u_slice_0        29.6 to 114.7    213.3 to 298.6  R0, south edge faces the band
u_slice_2        125.5 to 210.7   213.3 to 298.6  R0, south edge faces the band
u_alloc          44.0 to 196.2    121.3 to 204.7  R0
u_slice_1        29.6 to 114.7    27.3 to 112.6   MX, north edge faces the band
u_slice_3        125.5 to 210.7   27.3 to 112.6   MX, north edge faces the band
Central channels 114.7 to 125.5   27.3 to 112.6,  middle stations, clock trunk
                                  213.3 to 298.6
Band channels    29.6 to 210.7    112.6 to 121.3, clock branches and buffers
                                  204.7 to 213.3
West column      0 to 29.6, and   27.3 to 300.2   input and middle stations
                 0 to 44.0 beside
                 the band
East column      210.7 to 240.2,  27.3 to 300.2   output and middle stations,
                 and 196.2 to                     quota station
                 240.2 beside the
                 band
South strip      0 to 240.2       0 to 27.3       APB bridge, register block,
                                                  reset synchronizers, clock root
================ ================ =============== ===============================

The central channel is 10.8 um wide and the band channels 8.64 um, within the
12 um limit. The station columns lie at the die edge and are no channel
between partitions. The records of slices 2 and 3 cross the west half on M6
from the west column to their middle stations in the central channels, and
the records of slices 0 and 1 cross the east half in the same way. The
outline is sketched below, not to scale.

::

    y=300 +------+-----------------+----+-----------------+------+
          | W    | u_slice_0  R0   | ch | u_slice_2  R0   |  E   |
          | stn  | 85.2 x 85.3     | 11 | 85.2 x 85.3     | stn  |
    y=213 |      +-----------------+----+-----------------+      |
          |      |   channel 8.6, upper clock junction    |      |
    y=205 |      |   +--------------------------------+   |      |
          |      |   | u_alloc 152.2 x 83.4, one row  |   |      |
          |      |   | of counter pairs, memory east  |   |      |
    y=121 |      |   +--------------------------------+   |      |
          |      |   channel 8.6, lower clock junction    |      |
    y=113 |      +-----------------+----+-----------------+      |
          |      | u_slice_1  MX   | ch | u_slice_3  MX   |      |
          |      | 85.2 x 85.3     | 11 | 85.2 x 85.3     |      |
    y=27  +------+-----------------+----+-----------------+------+
          | south strip: APB, registers, resets, clock pin       |
    y=0   +------------------------------------------------------+
          x=0   29.6              114.7 125.5             210.7  240.2

Pins
----

The top's pins lie on the edges named by the requirements. The record pins
are held to the edge beside the row of the slices that take them and the
quota pins to the edge beside the band, while the pin placer spreads the
south pins over the whole south edge and ``clk`` is placed at its middle.
The pins of the final database of ``tp_top_route_7`` are given in the next
table. The placer packs each group at its minimum spacing from one end of its
range (112 pins of a record input in 10.6 um).

============================ ======== ============================ ======
Ports                        Count    Edge and span (um)           Layer
============================ ======== ============================ ======
rec_in_p0, rec_in_p2         224      west, y 213.3 to 234.7       M4
rec_in_p1, rec_in_p3         224      west, y 91.2 to 112.6        M4
rec_out_p0, rec_out_p2       244      east, y 213.3 to 236.7       M4
rec_out_p1, rec_out_p3       244      east, y 89.3 to 112.6        M4
quota_valid, quota_data,     34       east, y 148.5 to 151.7       M4
quota_ready
APB and pclk, presetn        87       south, x 117.2 to 126.1      M5
clk                          1        south, at x = 120.1          M5
rst_n                        1        south, at x = 125.3          M5
scan_en, test_mode, scan_in, 26       south, x 2.0 to 157.5        M5
scan_out
============================ ======== ============================ ======

A port's records enter beside the row of its slice, so port 2 enters beside
``u_slice_0`` and crosses it to ``u_slice_2``. Each slice has its record pins on
its own west and east edges and its event, clock and status pins on the edge
that faces the band. The allocator has the event pins of each slice in line
with the channel of that slice's counter pair, on its north edge for slices 0
and 2 and on its south edge for slices 1 and 3. Its ``cfg_`` and ``reg_`` pins
lie on its south edge at the centre, and its quota pins on its east edge below
the curve memory, which closes M4 beside it. The event pins of slices 0 to 3
stand 13, 18, 48 and 17 um from the event pins of their slice, a jog that the
top makes in the band channel.

Macro Placement
===============

Macros keep R0 or MY, so that their pins, all on one vertical edge in M4, face
sideways. Two macros form a pair with a 10 um channel between them. A pair is
2 x 8.36 + 10 = 26.7 um wide and 33.6 um tall. Other macro edges keep a 2 um
halo.

- Slices. Bank 0 lies along the north edge and bank 1 along the south edge,
  each as two pairs side by side with 12 um between them, 65.4 um in all. In
  a slice the two macros of a pair stand back to back, the R0 macro (pins on
  its west edge) west and the MY macro (pins on its east edge) east, so that
  every macro's pins face the strip at the core's edge or the gap between the
  pairs. The loop logic of each macro is placed there, and the held channel
  carries only wiring. With the pins facing each other across the channel,
  as first planned, that logic sat behind the macros and the global route
  overflowed on M4 over them. The record registers lie in the strips at the
  west and east edges.
- Allocator. The two counter macros of each slice form one pair, and the
  four pairs stand in one row across the middle of the band (y 24.9 to
  58.5 um of the partition), from the west edge in slice order and two halos
  apart. Every pin channel therefore opens into the strip above the row and
  the strip below it, and no row of cells lies behind a macro's back. The
  events of a slice enter in line with its pair's channel. The curve memory
  stands at the east edge at mid-height (x 134.4 to 151.1 um, y 20.7 to
  62.7 um), R0 with its pins facing west across a 10 um strip kept for their
  wiring and hold buffers, and the epoch engine and the quota pins lie beside
  it.

The allocator's traffic sets this arrangement. Each of the eight lanes
exchanges 192 bits with the curve-point datapath (its 64-bit count out, the
decayed and incremented counts back), which is twenty times its event traffic.
Over a macro only M5 is open, and it is vertical, so a cell that the placer
puts beside a macro's back reaches the pins in that macro's channel only
across the macro, where the router has no horizontal track. With the pairs at
the north and south edges, in a 225 x 54 um band or round a central corridor
in a 150 x 81 um band, the global route overflowed by 46,000 to 58,000 (runs
``tp_alloc_place_9`` to ``tp_alloc_place_11`` and ``tp_alloc_place_13``), most
of it over the macros. In one row, every lane's logic stands at a channel
mouth, the curve-point datapath lies in the strips between them, and the
global route has no overflow.

The strips carry most of the allocator's wiring, much of it along the band.
The allocator's global route therefore holds back only 15% of M2 and M3 and
5% of M4 and M5 (from run ``tp_alloc_route_3``). With 25% on M2 and M3
(run ``tp_alloc_route_2``) the router still reached no overflow, but took 182
nets more than 10 um out of their way, some of them from the south strip over
the north strip and back.

No signal runs on M5 over a memory. The memories close M2 to M4, and the
global router, with M5 as the top layer, counts M5 above them as closed too,
so after the global route the allocator's stage puts a signal blockage on
M5 over each memory, for the detailed route. It ends 0.1 um inside the pin
edge, where the memory's M4 keep-out begins.
Without it the detailed router used those tracks where a gcell straddles a
pin edge and reached them through the memory's M4 obstruction (run record
Allocator Detailed Route Convergence). The partitions' signal pins on M5
keep 72 nm from the M5 straps, the spacing that the layer asks beside a
0.12 um strap.

Clock Tree
==========

H-tree
------

The clock enters at the centre of the south edge (x = 120.1 um). A scripted
H-tree (``flow/tp_top/cts.tcl``) brings it on M7 (vertical) and M6
(horizontal) to one tap per partition and one tap per region of the top. A
root buffer beside the pin drives the trunk, which rises on M7 through the
central channel between ``u_slice_1`` and ``u_slice_3`` to a junction buffer
in the lower band channel (y = 116.9 um) and runs on over the centre of the
allocator band to a junction buffer in the upper band channel (y = 209.0 um).
The tree forks where the trunk passes the lower junction, since no cell can
stand on the allocator. Each tap has its own branch buffer beside its junction
and a tap buffer at the end of its branch. No buffer stands on a partition.
The taps are listed in the next table.

=============== =============== ========== =================================
Tap             Tap buffer (um) Junction   Sinks
=============== =============== ========== =================================
u_slice_0       72.2, 209.0     upper      ``clk`` pin of the slice
u_slice_2       168.1, 209.0    upper      ``clk`` pin of the slice
u_alloc         126.4, 209.0    upper      ``clk`` pin of the allocator
u_slice_1       72.2, 116.9     lower      ``clk`` pin of the slice
u_slice_3       168.1, 116.9    lower      ``clk`` pin of the slice
West stations   15.3, 116.9     lower      input and middle stations
East stations   224.9, 116.9    lower      output and middle stations,
                                           quota station
Centre          120.1, 70.0     lower      middle stations in the central
                                           channels
South strip     120.1, 14.2     lower      APB bridge, registers, reset
                                           synchronizers
=============== =============== ========== =================================

The middle stations in the central channels have a tap of their own, since
they lie 100 um from either station column. Its buffer stands halfway up the
southern central channel, so that its branch has a wire like the others. The
buffers are named by their place in the tree: ``clock_root``,
``clock_junction_lower`` and ``clock_junction_upper``, then
``clock_branch_TAP`` and ``clock_TAP`` for each tap (``clock_PARTITION_cell``
in the final netlist, since a partition's tap buffer would otherwise share its
net's name). A partition's tap net is ``clock_PARTITION`` (for example
``clock_u_slice_0``), and a region's tap net is ``clock_tap_REGION``
(``clock_tap_west``, ``clock_tap_east``, ``clock_tap_centre`` and
``clock_tap_south``). The tree builder's nets below a region tap also carry
``tap`` in their names (``clknet_0_clock_tap_centre``), so scripts name the
tap nets exactly. Every H-tree net is a clock net that drives no register, so
the global router keeps it on M6 and M7, the clock layers of the top. The
H-tree's nets are routed at the layers' minimum width and twice their spacing,
which keeps signal wires a track away from the branches. Twice the width would
be an even multiple of the minimum, which the kit's deck refuses on M6 and M7
(M6.W.3 and M7.W.3).

The H-tree as built in ``tp_top_close_1`` is given in the next table, from
the ``clk`` pin (level 0) to the tap nets. Lengths are the routed wire of each
net on each layer, as ``make flat-report`` lists them, and the arrivals are
those of flat timing at the tap buffers' outputs (``make design-checks``),
each the midpoint of early and late.

===== =========== ========== ====================== ================ ============= =========
Level Driver      Cell       Net                    Routed wire (um) SS (ps)       FF (ps)
===== =========== ========== ====================== ================ ============= =========
1     root        BUFx16f    ``clock_trunk``        M7 206.7, M6     n/a           n/a
                                                    13.9
2     junction,   BUFx16f    ``clock_fork_upper``   M6 2.0           n/a           n/a
      upper
2     junction,   BUFx16f    ``clock_fork_lower``   M6 3.0, M2 6.2   n/a           n/a
      lower
3     branch      BUFx4 to   six partition and      M6 44.4 to 47.1  n/a           n/a
                  BUFx8      centre branches        (slices), M7
                                                    46.7 (centre),
                                                    M6 8.2 (alloc)
3     branch      BUFx16f    west, east and south   M6 99.8 to       n/a           n/a
                             branches               101.5, M7 101.3
                                                    (south)
4     tap         BUFx16f    ``u_alloc``            M5 4.0, M3 0.4   174.2         117.9
4     tap         BUFx16f    ``u_slice_2``,         M5 and M3, 4.7   175.8, 176.2  119.6,
                             ``u_slice_0``          and 4.4                        120.1
4     tap         BUFx16f    ``u_slice_1``,         M5 and M3, 4.4   185.3, 185.0  120.2,
                             ``u_slice_3``          each                           119.8
4     tap         BUFx16f    west, east, south,     M2 and M3, 0.2   178.3, 178.4, 122.1,
                             centre regions         to 0.3           181.1, 186.6  122.0,
                                                                                   124.8,
                                                                                   120.5
===== =========== ========== ====================== ================ ============= =========

The taps spread over 12.4 ps at SS and 6.9 ps at FF, against 15 ps. The
branch buffers' sizes (``BUFx4`` to ``BUFx16f``) were chosen at the tree stage
to match the taps on the estimate, and after routing the lower slices' taps
and the centre tap come latest at SS.

Region trees and matching
-------------------------

Below each region's tap net the tree builder makes the region's own tree,
and one tree below each station clock gate. The script then adds three steps,
each measured on the timer at SS.

1. The tree builder balances a clock gate's clock pin against the registers
   beside it, so the gated registers come later by the gate and its own
   tree, whose depth differs from gate to gate. Each region's registers are
   therefore taken as groups: those on one leaf net of the region tree, and
   those below one station lane's clock gate. A group that stands more than
   10 ps before the region's latest group goes behind one more BUFx4, at its
   registers' centre or ahead of its gate's clock pin, so that every group
   ends from 10 ps before the latest group to one buffer step after it.
   The latest group is taken once, before any buffer is added. In
   ``tp_top_route_5``, where only the direct registers
   were moved as one, the groups' mean arrivals spread over 62 ps in the
   centre region and 66 ps in the west at the estimate, each group within
   2 ps, and the latest lanes set the flat skew.
2. Each region gets a chain of buffers after its tap net until its
   registers' mean arrival after the tap reaches the partitions' common
   insertion target (275.2 ps at SS), the mean that both partitions' tree
   stages aim at from their ``clk`` pin. The top's registers then sit at the
   partitions' mean arrival. The aim before was the midpoint of the
   partitions' latest insertions in their slow views
   (``max_clock_tree_path``). It stood 20 to 37 ps above the partitions'
   means with the views of ``tp_slice_tree_1`` and ``tp_alloc_route_10``, and
   49 ps above with those of this pass (297.4 and 351.5 ps).
3. Every branch starts with BUFx16f cells, so a tap can only be made later.
   Each branch buffer takes the size that brings its tap nearest the latest
   tap at both SS and FF. Every size is tried, since the delay does not fall
   steadily with the size.

The H-tree's cells are then fixed and marked ``dont_touch``. ``pclk``
clocks only the bridge's side in the south strip and gets a plain tree from
its pin. The figures of
the routed top are given in the route record (Top Routing and Sign-off). The
clock budget is given in the next table.

=================================== ================================ ==========
Item                                Plan                             Limit
=================================== ================================ ==========
Pin to tap (H-tree), SS             200 ps                           n/a
Tap to flop (partition tree), SS    240 to 300 ps                    n/a
Insertion, pin to any flop, SS      500 ps                           600 ps
Tap arrival spread, SS and FF       15 ps                            15 ps
Skew at the flops                   100 ps, of which 15 between      100 ps
                                    taps, 15 between the regions'
                                    means and 70 inside a region
=================================== ================================ ==========

The macro clock pins hang on the register tree of their partition and are
clocked 40 ps early by a scripted offset. The offset meets 40 ps of the 55 ps
of hold at every macro input. Paths from a macro to a register gain the 40 ps
and paths from a register into a macro lose it, which the short write-back path
from the S5 register to the macro pins can afford.

Skew budget
-----------

The skew at the flops is read over the whole die, as the difference between
the latest and the earliest flop arrival from the ``clk`` pin, both late. A
flop's arrival is the sum of its tap's arrival and the insertion below its
tap. The skew is therefore bounded by the tap spread, the difference between
the mean arrivals of the regions (the four slices, the allocator and the
top's own regions), and the spread of the widest region about its own mean.
The top's registers count as regions of their own, because in the first
routed top (``tp_top_route_3``) they came 26 to 59 ps after every
partition's mean at SS and set the skew (119.7 ps, latest flop
``g_port[3].u_east.g_lane[0].valid_q``).
Both ends are read late, so OCV does not enter this figure. It enters the
hold budgets of paths between regions, at both ends (subsection Partition
ports). The 100 ps at the flops are shared as given in the next table.

=========================================== ========== ========== ===========================
Item                                        SS (ps)    FF (ps)    Basis
=========================================== ========== ========== ===========================
Tap arrival spread                          15         15         limit of the H-tree
Mean arrival mismatch between regions       15         15         the slice's tolerance
Spread of a region about its mean           70         70         what remains
Skew at the flops                           100        100        limit
=========================================== ========== ========== ===========================

Matching means bounds the skew only while each region's spread stays
centred on its mean. A region whose flops lie mostly early or late can still
take the die-wide span over the limit with every target met, so the flat
clock-tree check on the final databases, not these targets, decides.

Both partition types share one insertion target, the allocator's clock
latency in its sign-off run ``tp_alloc_route_10``: the registers' mean
arrival midway between early and late, 275.2 ps at SS and 160.4 ps at FF
from the ``clk`` pin. That run's flops spanned 249.9 to 332.6 ps at SS and
142.5 to 210.6 ps at FF on the same basis, and 271.9 to 357.6 ps and 153.7
to 225.8 ps read late, as the clock-tree check reads them.

Each partition's tree stage has these targets:

- The registers' mean arrival must lie within 15 ps of 275.2 ps at SS and of
  160.4 ps at FF. Buffers between the ``clk`` pin and the tree's root supply
  the difference. A buffer delays both corners in about the ratio of the
  tree's own latencies, so one chain meets both.
- The flops' own skew, read late on the stage's estimated parasitics, must
  stay at or under 50 ps in the slice and 70 ps, the region share, in the
  allocator. The stage stops where a limit is missed.

The partitions' constraints drive the ``clk`` pin with a ``BUFx8``, the
strongest cell that sign-off accepts as a port's driver, in place of the
top's ``BUFx16f`` tap buffer, and every other input with a ``BUFx2``. With the
``BUFx2`` on its clock as well, the allocator, whose pin feeds its tree's
root and the macro clock buffers directly, read its earliest flop 43 ps later
at SS alone than in the flat reading of the whole block (271.9 against
228.4 ps after its tap), so the slice's tree was matched to a figure the
allocator did not have at the top. In the flat reading of ``tp_top_route_5``
the allocator's flops spanned 401.0 to 486.5 ps at SS from the chip's pin
and the slices' 443.7 to 511.1 ps.

The partitions' clocks before the common target are compared in the next
table, as sign-off reads them (midway between early and late, from the
partition's pin, the ``clk`` pin driven by a ``BUFx2``).

============================ ================= ================= =================
Figure (ps)                  tp_alloc_route_10 tp_slice_freeze_3 tp_slice_tree_1
============================ ================= ================= =================
Clock latency, SS            275.2             242.3             275.4
Flop arrivals, SS            249.9 to 332.6    227.1 to 271.4    258.6 to 293.1
Clock latency, FF            160.4             140.5             164.9
Flop arrivals, FF            142.5 to 210.6    129.2 to 163.1    153.7 to 178.0
============================ ================= ================= =================

The insertion to the latest flop stays under 600 ps. The flat report of
``tp_top_route_7`` reads the taps at 174.2 to 186.2 ps and the latest flop at
545.7 ps at SS.

Reset Distribution
==================

The synchronized ``rst_n`` leaves the second stage of its synchronizer in the
south strip and reaches about 600 loads in run ``tp_top_place_5``: 435 reset
gates in the strip, 133 in the quota station (the ``east_middle`` fence), four
to six in each other station fence and the five partitions' ``rst_n`` pins.
Every reset in the design is synchronous. No top register has an asynchronous
set or reset pin, and each partition's view gives its ``rst_n`` pin a setup
and hold check on ``clk``, so every reset path is an ordinary ``clk`` path
with one cycle less the setup uncertainty (970 ps), and there is no recovery
or removal check. The bound of 1000 ps that the constraints set from the
``rst_n`` and ``presetn`` pins ends at the first synchronizer stage and does
not involve the tree.

``flow/tp_top/reset_tree.tcl`` builds the fan-out in global placement. Only
buffers and inverters change, so every reset edge of the specification stays
as it is.

Tree
----

One inverter beside the synchronizer gives the true reset to the strip's own
fence driver and to a trunk of repeaters at planned points. The trunk enters
the southern central channel from the strip, rises beside the H-tree trunk to
the lower band channel and splits there. One branch runs west and east along
the lower band channel. The other crosses the allocator where the H-tree trunk
crosses it and splits again in the upper band channel. Each partition pin
takes the repeater nearest to it. Each remote fence has one driver, fed from
the repeater named in the next table, with an inverter beside it for the loads
that take the other polarity, and the driver reaches only the loads inside its
fence.

The repeaters are listed in the next table. They are BUFx12f_ASAP7_75t_L
cells fixed on their sites, and their places are the cells' origins in run
``tp_top_reset2_4``.

=============== ============== =============== ===========================================
Repeater        Place (um)     Driver          Loads
=============== ============== =============== ===========================================
foot            115.8, 25.1    root inverter   centre
centre          115.9, 73.2    foot            lower, crossing, ``center_south`` driver
lower           112.1, 119.1   centre          lower_west, lower_east, ``u_alloc`` pin
crossing        110.1, 119.1   centre          upper
lower_west      55.9, 119.1    lower           ``u_slice_1`` pin, ``west_south`` driver
lower_east      151.9, 119.1   lower           ``u_slice_3`` pin, lower_far_east
lower_far_east  205.6, 119.1   lower_east      ``east_south`` and ``east_middle`` drivers
upper           112.1, 206.8   crossing        upper_west, upper_east, ``center_north`` driver
upper_west      55.9, 206.8    upper           ``u_slice_0`` pin, ``west_north`` driver
upper_east      151.9, 206.8   upper           ``u_slice_2`` pin, upper_far_east
upper_far_east  205.6, 206.8   upper_east      ``east_north`` driver
=============== ============== =============== ===========================================

The repeaters stand 2.16 um off the H-tree's junction rows and west of its
trunk, so that the H-tree's own cells keep their places. Each slice's
repeater stands about 6.6 um from its ``rst_n`` pin (x = 55.9 or 151.9 um). The
repeaters and the nets that they drive are ``dont_touch``. The flow's repair
would otherwise buffer them again as one Steiner tree over the die, and its
buffers would join station fences by their votes, which is how two nets of
250 um crossed the allocator with no repeater in run ``tp_top_route_3``.

After global placement, a fence net with more than 24 loads is split by
place. Its loads are cut into groups of at most 24 across the longer side of
their box, each group gets a buffer at its centre, and those buffers are
grouped four at a time in the same way until one buffer takes them all. In
run ``tp_top_reset2_4`` this gave the strip's true net 21 buffers, its
inverted net 11 and the quota station's net 11. The fence buffers are not
``dont_touch``, so that repair can still size and buffer inside a fence.

Spacing
-------

The repeater spacing follows from the wire's resistance and capacitance. The
flow estimates a signal wire at 32.3 ohm/um and 0.173 fF/um, and M2, the worst
routing layer, has 46.2 ohm/um and 0.185 fF/um. The far end of an unbuffered
wire of length L rises in about 0.9 r c L\ :sup:`2`, which on M2 gives 480 ps
for 250 um, close to the 430.9 ps that sign-off read on the two failing nets
of run ``tp_top_route_3``.
Keeping the wire's share to half of the 320 ps limit on M2 needs L under
145 um. The plan keeps the run from every repeater to its farthest pin under
100 um, which gives at most 77 ps on M2 and 19 ps on M6 or M7. The
longest run is the crossing, 88 um from the lower to the upper band channel.

The longest chain of stages, to the north-east station fence, passes the
synchronizer, the root inverter, six repeaters, the fence driver and its
inverter and one reset gate. At about 40 ps a stage this is about 500 ps,
within the 970 ps of one cycle less the setup uncertainty. The worst slack at
global route is on the ``rst_n`` pin of ``u_slice_0`` instead, whose view adds
the slice's own path. The figures of the placed, tree and routed stages are in
the run record Top Reset Tree on Planned Repeaters.

Power
=====

Each partition has its grid on M1 to M5 and its power pins on M5. The top has a
mesh on M8 (horizontal) and M9 (vertical), with via stacks through M6 and M7 to
the partition pins and to the top's own rows. The 3% static drop is shared as
2% for the top and 1% for each partition, because the two drops add.

Power is assumed to arrive from flip-chip bumps on a 50 um pitch, alternating
VDD and VSS. Over the die that is an array of 5 x 6 bumps, 15 for each rail,
centred with the first bump at (20.1, 25.1) um. Sign-off is given source
points along the M9 straps under each 16 um pad, because one point per bump
leaves the top above its 2% share. ``flow/tp_top/bump_sources.tcl`` writes them
from the power grid, five points along every M9 strap of the pad's rail that
lies wholly under the pad, 210 points for each rail.

Mesh
----

The mesh is given in the next table. M8 and M9 carry one strap of each rail
every 5.4 um, so that every pad covers two or three whole M9 straps of its
own rail wherever the bump falls. The top's rows reach the mesh over M5 straps
every 5.4 um that stop at the partitions' halos, and the partitions' own M5
pins take the via stacks instead. The central channels between the slices
get two more M5 pairs, since the halos leave room there for only one pair of
the main set, and the channels hold the middle stations, the densest rows of
the top.

======== ============= =========== ============ ==============================
Layer    Direction     Width (um)  Pitch (um)   Vias below
======== ============= =========== ============ ==============================
M9       vertical      1.6         5.4          V8 at 0.114 um
M8       horizontal    1.6         5.4          stack from M5, at most
                                                8 rows at 0.078 um
M5       vertical      0.12        5.4, and     stack from M2, pdngen's own
                                   3 pairs in
                                   each central
                                   channel
M1, M2   rails         0.018       0.54         pdngen's own
======== ============= =========== ============ ==============================

The top routes signals on M2 to M7 and leaves M8 and M9 to the mesh. M6 and M7
carry only the pads of the via stacks, 0.6 um tall, which take 22% of the M6
tracks over the partitions' pins, against 14% with the stacks of the first
mesh (1.54 um tall every 21.6 um), in the global route of the top's tree
database compared on both grids (``build/tp_top_grid/cts``).

Sizes
-----

The grid was sized on the power that sign-off read on ``tp_top_route_3``. The
top draws 123.2 mW on the sustained workload at TT, that is 176 mA on each
rail at 0.7 V (122.8 mW in ``tp_top_route_7``). The partitions draw 108.9 mW
of it (21.75 mW, or 31.1 mA, for a slice and 21.9 mW for the allocator), and
they draw it through their M5 pins. The top's own cells draw 14.3 mW. The
sizes follow from the 14 mV that 2% of 0.7 V allows.

- A partition pin is 0.12 um wide, or 3.86 ohm/um at 0.463 ohm/sq. A slice
  has 19 pins of each rail, 85.3 um long. Sign-off's solver takes a
  partition's current out at the middle and the two ends of each pin, so
  that current runs along the pin to the nearest stacks. With a stack every
  5.4 um of pin, the middle sees at most 5.2 ohm (two paths of 2.7 um in
  parallel) against 21 ohm with one M8 strap of a rail every 21.6 um, and an
  end at most 21 ohm (5.4 um) against 83 ohm.
- A stack of eight cuts on each of V5, V6 and V7 has 1.48 + 1.03 + 1.03 =
  3.5 ohm.
- A strap of 1.6 um on M8 or M9 has 0.25 ohm/um, and one strap of each rail
  every 5.4 um is a sheet of 1.35 ohm/sq for each rail in each direction. The
  first mesh, with straps every 21.6 um on M8 and 10.8 um on M9, was 5.4 and
  2.7 ohm/sq, and a pad at x = 120 um covered only one strap. The straps are
  no wider than 1.6 um, because the deck asks for 1 um of space beside an
  edge longer than 1 um (M8.S.8, M9.S.8).
- The rows of the central channels are at most 1.5 um of M1 and M2 rail from
  an M5 strap, against 4.3 um with one pair.

Static drop
-----------

The grid is sized with ``flow/tp_top/grid_drop.tcl``, which reads the
resistances, powers and source points in the same way as sign-off's ``ir``
check, and ``flow/tp_top/grid_drop.py``, which splits the drop of the worst
points by segment. On the first mesh it read sign-off's 4.82% and 4.69% of
``tp_top_route_3``. With this grid rebuilt on the routed top's placement
(``build/tp_top/final.odb``) it gives the figures of the next table (run
``build/tp_top_grid/after``, in the run record Top Power Grid and Static
Drop). They are the design tool's figures. Sign-off's ``ir`` check on the
routed top of ``tp_top_route_7`` read 1.31% on VDD and 1.32% on VSS.

=================================== ========== ========== =====================
Point                               VDD (mV)   VSS (mV)   Largest segment
=================================== ========== ========== =====================
Entry of u_slice_0 and u_slice_2    9.40       6.51       partition pins
Entry of u_slice_1 and u_slice_3    5.37       8.49       partition pins
Entry of u_alloc                    5.38       4.85       pins, stack
Worst cell, central channels        6.35       5.59       rails
Worst cell, west column             7.65       7.59       rails
Worst of the top                    9.40       8.49       limit 14.0 (2%)
=================================== ========== ========== =====================

The worst points are 1.34% on VDD and 1.21% on VSS. With the allocator's own
0.997% the summed drop would be 2.34% against 3%. ``make ir-sum`` on the
sign-off runs of ``tp_top_route_7`` and ``tp_alloc_route_11`` read 2.31%.

Budgets
=======

Tag loop
--------

The tag loop has 1,000 ps less 30 ps of setup uncertainty, that is 970 ps. Its
figures are worked out in the next table.

========================================= ========= ========================================
Path                                      Budget    Derivation
========================================= ========= ========================================
Macro out, through the loop, into a macro 650 ps    970 - 240 (clock to output, 218 ps
                                                    + 10%) - 55 (setup, 50 ps + 10%) =
                                                    675, less 25 for the pin wiring
Forwarding register copy to its capture   840 ps    970 - 90 (SDFHx1 clock to QN at SS),
                                                    less the capturing flop's setup
========================================= ========= ========================================

The forwarding copy drives only the forwarding mux, so its clock-to-QN stays
near 90 ps. A register that also drove the macro write pins would take about
150 ps.

Partition ports
---------------

Every path between partitions is registered at both ends, and the channels are
at most 12 um wide. The 970 ps are split into 370 ps inside the launching
partition (clock to output and the buffer to its pin), 200 ps for the crossing
and 400 ps inside the capturing partition (pin to flop and setup). Each
partition is therefore constrained with an input delay of 570 ps and an output
delay of 600 ps on every ``clk`` port, measured from the mean clock arrival.

The hold budget *B* of a path between two levels is the data delay beyond
40 ps of clock-to-QN that the two sides must supply together. Each side's own
timing covers its registers' spread about its own mean arrival and the
capturing flop's hold time. The budget must cover the 10 ps of hold
uncertainty and the clock between the two means, so

    *B* = 10 ps + (*M*\ :sub:`c` - *M*\ :sub:`l`) + 0.05 (*U*\ :sub:`l` + *U*\ :sub:`c`) - 40 ps

where *M* is the mean clock arrival at the registers of the launching (l) or
capturing (c) side and *U* = *M* - *F* is the latency below the fork *F*.
The two sides share only the ``clock_root`` buffer, whose output feeds both
junctions, so everything below it is unshared and takes 5% OCV early at the
launch and late at the capture. The difference of the means holds the tap
spread and the difference between the trees below the taps.

The arrivals were measured by flat timing of the final databases
(``tp_top_route_3``, ``tp_slice_freeze_3``, ``tp_alloc_route_10``) with
sign-off's extraction, each as the midpoint of its early and late arrival,
and are given in the next table (ps). The arrivals were not measured again
on later databases, whose common insertion target moved the top's registers
to the partitions' mean arrival. The closing run's slacks against the budgets
are given at the end of this section.

============================================ ============== ==============
Point                                        SS             FF
============================================ ============== ==============
Fork, ``clock_root`` output                  32.8           17.7
Partition taps                               157.6 to 174.0 107.3 to 111.3
Top region taps                              164.7 to 184.0 113.8 to 129.6
Slice registers, mean of each copy           364.6 to 381.5 234.6 to 238.3
Allocator registers, mean                    396.8          253.6
Top middle stations, mean                    422.8          264.1
Top quota station, mean                      455.8          291.1
Other top registers, mean                    423.2          266.6
============================================ ============== ==============

The top's registers come out later than every partition's, by 26 to 59 ps at
SS and 13 to 38 ps at FF, because its region trees were matched to the
partitions' latest registers and its gated registers to their gates. The
derived budgets are given in the next table. *B* is worked out with the
earliest slice copy, and a negative figure means that the path needs no
budget.

======================== ======== ======== ======== ========== =================
Path                     Means    OCV      *B*, FF  *B*, SS    Shares (launch,
                         FF (ps)  FF (ps)  (ps)     (SS ps)    capture)
======================== ======== ======== ======== ========== =================
Slice to top             32.0     23.3     25.3     64.7       30, 5
Slice to allocator       19.0     22.6     11.6     37.0       10, 10
Allocator to top, quotas 37.5     25.5     33.0     68.3       15, 18
Allocator to top, others 13.0     24.2     7.2      34.1       15, 5
Top to slice             -25.8    23.4     < 0      < 0        5, 15
Top to allocator         -13.0    24.2     < 0      < 0        5, 15
======================== ======== ======== ======== ========== =================

FF sets every budget. On the slice's record outputs the clock-to-QN and the
data delay grow by a factor of 1.94 from FF to SS (80.2 to 155.6 ps), so a
path that meets *B* at FF meets the SS figure with room (for the quotas,
1.94 x 73.0 = 141.6 ps against 108.3 ps).

- Slice to top (records and status). The top's 5 ps leave 20.3 ps to the
  slice, and flat timing reads a partition's own paths 4 to 6 ps worse than
  the partition alone, so the slice takes 30 ps. The routed slice already
  meets it (worst +6.4 ps at FF on ``rec_out``).
- Allocator to top (quotas). The allocator's 15 ps are built, so the top's
  repair covers the other 18 ps on these 33 bits (``quota_valid`` and
  ``quota_data``). The top judges them through the allocator's fast view,
  whose quota arcs read 8.7 ps optimistic against flat timing
  (``u_quota.entry_data[119]``, +3.8 ps against -4.9 ps), because the view
  carries only the late clock-to-output arc. The top's repair stages therefore
  give the allocator instance an early derate of 0.90 in place of 0.95, which
  takes 11 ps off its 220 ps arc at FF, on top of the usual 10 ps hold margin.
  Sign-off's constraints keep 0.95.
- Slice to allocator (events), and the top's outputs to either partition, keep
  their shares.

The partition constraints turn a share *s* into a minimum output delay of
10 - 40 - *s* ps and a minimum input delay of 10 - *s* ps, both against the
mean clock arrival.

Flat timing of the closing run (``tp_top_close_1`` with ``tp_slice_close_1``
and ``tp_alloc_close_1``, ``make design-checks``) reads each crossing against
these budgets as given in the next table. A slack is the worst over the copies
of a partition, so every crossing keeps its budget with the slack to spare.

======================== ======== ============ ============== ============== =============
Path                     *B*, FF  Shares       Hold slack,    Hold slack,    Endpoints
                         (ps)                  FF (ps)        SS (ps)
======================== ======== ============ ============== ============== =============
Slice to top             25.3     30, 5        29.1           67.6           129 a copy
Slice to allocator       11.6     10, 10       73.7           191.9          18 a copy
Allocator to top         33.0     15, 18       45.2           91.6           171
Top to slice             < 0      5, 15        50.4           132.1          116 a copy
Top to allocator         < 0      5, 15        47.1           152.5          101
======================== ======== ============ ============== ============== =============

Setup across every crossing is covered by the whole flat reading, whose worst
path has +9.3 ps at SS in func mode.

Hold buffers
------------

Hold buffers must stay under 10% of the cell area at every level. The plan
counts each buffer at 0.073 um\ :sup:`2` (the area of ``BUFx2_ASAP7_75t_R``)
and budgets three sources.

- Macro inputs. The 40 register files have 80 inputs each with the write mask
  tied (ren, raddr, wen, waddr and wdata), and the curve memory has 74 (ce, we,
  addr and wd), 3,274 in all. After the 40 ps clock offset, 15 ps of hold is
  left, planned as two buffers an input.
- Boundary bits. A slice has 241 bits to the top (rec_in 112, rec_out 122,
  ``stat_`` 3, ``cfg_sample_shift`` 3 and ``rst_n``) and 18 event bits. The
  allocator has 167 bits to the top (``cfg_`` 86, ``reg_`` 46, ``quota_`` 34 and
  ``rst_n``) and 72 event bits. That is 1,203 bits, and about 1,250 with the
  scan ports. A 15 ps share is planned as two buffers a bit, a 10 ps share as
  one and a 5 ps share as one on every other bit.
- Shift paths. About 2,300 scan flops a level (13,800 in all, one cell in
  eight), with one buffer for every four chain links.

The budget per level is given in the next table.

============ ========== ========== ========== ========= ============ ==========
Level        Macro      Boundary   Shift      Buffers   Area (um2)   Of cells
============ ========== ========== ========== ========= ============ ==========
tp_slice     1,280      500        575        2,355     172          7.2%
tp_alloc     1,428      406        575        2,409     176          7.3%
tp_top       0          566        575        1,141     83           6.9%
Whole block  6,548      2,972      3,450      12,970    946          7.2%
============ ========== ========== ========== ========= ============ ==========

Without the clock offset, at the kit's rate of five buffers for a macro input,
and with four buffers for each boundary bit, the count would be about 24,800
(1,810 um\ :sup:`2`, 13.7% of the cells).
