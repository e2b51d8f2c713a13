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

Every figure in this document is a plan value, worked out from the estimates
of the Chaudiere-TP Specification and the kit's views. The first synthesis
rederives the outlines at the stated utilization, and the measured figures are
recorded with the runs that produce them.

Partition sizes
---------------

Utilization is standard-cell area plus macro area over the core area. The plan
takes a mean cell area of 0.12 um\ :sup:`2`, which is about one cell in eight
being a scan flop (SDFHx1, 0.365 um\ :sup:`2`) and the rest averaging
0.08 um\ :sup:`2`. The macro outlines come from the kit's LEF,
8.36 x 33.6 um (280.9 um\ :sup:`2`) for ``fakeregfile_128x64`` and
16.72 x 42.0 um (702.2 um\ :sup:`2`) for ``fakeram_256x64``. The resulting
areas are given in the next table.

============ ======== ============ ============ =========== ============== ============== ===========
Partition    Cells    Cell area    Macro area   Target      Core needed    Outline        Start
                      (um2)        (um2)        utiliz.     (um2)          (um)           utiliz.
============ ======== ============ ============ =========== ============== ============== ===========
tp_slice     20,000   2,400        2,247        52%         8,937          95 x 95        51.5%
tp_alloc     20,000   2,400        2,949        54%         9,906          210 x 50       50.9%
============ ======== ============ ============ =========== ============== ============== ===========

A slice needs a square of 94.5 um, rounded to 95 um. The allocator band spans
210 um, reaching 4 um past the slice rows on each side where the station
columns narrow to 15 um, so its area alone asks for 47.2 um of height. The
curve memory is 42.0 um tall and keeps a 4 um halo above and below it, which
sets the band at 50 um. At 0.12 um\ :sup:`2` a cell the band starts at
50.9%, and it reaches 54% if the allocator's cells average 0.136 um\ :sup:`2`,
which its adders, multipliers and 64-bit counter paths make likely.

Die
---

The height follows from the stack of partitions and channels, and the width
from the aspect-ratio limit.

- Height: 4 (north margin) + 95 (slice row) + 12 (channel) + 50 (band) + 12
  (channel) + 95 (slice row) + 27 (south strip) = 295 um.
- Width: a height of 295 um needs at least 295 / 1.25 = 236 um of width. The
  plan takes 240 um, which leaves two station columns of 19 um beside the
  slice rows (240 - 95 - 12 - 95 = 38 um).

The die is therefore 240 x 295 um (70,800 um\ :sup:`2`, ratio 1.23). The next
table places the partitions, with the origin at the south-west corner of the
die.

================ ================ ============= ==============================
Region           x (um)           y (um)        Orientation and contents
================ ================ ============= ==============================
u_slice_0        19 to 114        196 to 291    R0, south edge faces the band
u_slice_2        126 to 221       196 to 291    R0, south edge faces the band
u_alloc          15 to 225        134 to 184    R0
u_slice_1        19 to 114        27 to 122     MX, north edge faces the band
u_slice_3        126 to 221       27 to 122     MX, north edge faces the band
Central channels 114 to 126       27 to 122,    middle stations, clock trunk
                                  196 to 291
Band channels    15 to 225        122 to 134,   clock branches and buffers
                                  184 to 196
West column      0 to 19, and     27 to 291     input and middle stations
                 0 to 15 beside
                 the band
East column      221 to 240, and  27 to 291     output and middle stations,
                 225 to 240                     quota station
                 beside the band
South strip      0 to 240         0 to 27       APB bridge, register block,
                                                reset synchronizers, clock root
================ ================ ============= ==============================

Every channel between partitions is 12 um wide, the limit. The records of
slices 2 and 3 cross the west half on M6 from the west column to their middle
stations in the central channels, and the records of slices 0 and 1 cross the
east half in the same way. The outline is sketched below, not to scale.

::

    y=295 +-----+-----------------+----+-----------------+-----+
          | W   | u_slice_0  R0   | ch | u_slice_2  R0   |  E  |
          | stn | 95 x 95         | 12 | 95 x 95         | stn |
    y=196 |     +-----------------+----+-----------------+     |
          |     |    channel 12, upper clock junction    |     |
    y=184 |   +-+----------------------------------------+-+   |
          |   | u_alloc 210 x 50, curve memory at centre   |   |
    y=134 |   +-+----------------------------------------+-+   |
          |     |    channel 12, lower clock junction    |     |
    y=122 |     +-----------------+----+-----------------+     |
          |     | u_slice_1  MX   | ch | u_slice_3  MX   |     |
          |     | 95 x 95         | 12 | 95 x 95         |     |
    y=27  +-----+-----------------+----+-----------------+-----+
          | south strip: APB, registers, resets, clock pin     |
    y=0   +----------------------------------------------------+
          x=0   19               114  126               221  240

Pins
----

The top's pins lie on the edges named by the requirements, grouped beside the
partition that uses them, as given in the next table.

============================ ======== ============================ =========== ============
Ports                        Count    Edge and span (um)           Pitch (um)  Layers
============================ ======== ============================ =========== ============
rec_in_p0, rec_in_p2         224      west, y 196 to 291           0.42        M4, M6
rec_in_p1, rec_in_p3         224      west, y 27 to 122            0.42        M4, M6
rec_out_p0, rec_out_p2       244      east, y 196 to 291           0.39        M4, M6
rec_out_p1, rec_out_p3       244      east, y 27 to 122            0.39        M4, M6
quota_valid, quota_data,     34       east, y 134 to 184           1.47        M4, M6
quota_ready
APB and pclk, presetn        87       south, west of x = 120       1.3         M5, M7
clk, rst_n                   2        south, at x = 120            n/a         M7
scan_en, test_mode, scan_in, 26       south, east of x = 120       4.6         M5, M7
scan_out
============================ ======== ============================ =========== ============

A port's records enter beside the row of its slice, so port 2 enters beside
``u_slice_0`` and crosses it to ``u_slice_2``. Each slice has its record pins on
its own west and east edges and its event, clock and status pins on the edge
that faces the band. The allocator has its event pins above and below each
counter pair, its ``cfg_`` and ``reg_`` pins on its south edge at the centre,
and its quota pins on its east edge.

Macro Placement
===============

Macros keep R0 or MY, so that their pins, all on one vertical edge in M4, face
sideways. Two macros form a facing pair, an MY macro (pins on its east edge) and
an R0 macro (pins on its west edge) with a 10 um pin channel between them. The
channel holds the hold buffers of both macros' 160 inputs and the wiring of
their 288 signal pins. A pair is 2 x 8.36 + 10 = 26.7 um wide and 33.6 um tall.
Other macro edges keep a 2 um halo.

- Slices. Bank 0 lies along the north edge and bank 1 along the south edge,
  each as two pairs side by side with 12 um between them, 65.4 um in all. The
  loop logic of both banks lies between the two rows of macros, and the record
  registers in the strips left at the west and east edges.
- Allocator. The two counter macros of each slice form one pair under that
  slice's event pins, centred at x = 66.5 um or x = 173.5 um. The pairs of
  ``u_slice_0`` and ``u_slice_2`` stand against the band's north edge and those
  of ``u_slice_1`` and ``u_slice_3`` against its south edge, so the two pairs
  under one column stand side by side. The curve memory sits at the centre
  (x 111.6 to 128.4, y 138 to 180) with the epoch engine on both sides of it.

Clock Tree
==========

The clock enters at the centre of the south edge (x = 120 um). A scripted
H-tree on M7 (vertical) and M6 (horizontal) brings it to one tap per partition
and one tap per top region. Its trunk rises through the south strip and the
central channel between ``u_slice_1`` and ``u_slice_3`` to the fork over the
centre of the band (120, 159). From the fork, M7 runs 31 um north and south to
two junctions in the band channels (y = 190 and y = 128). Each branch starts
with its own buffer at a junction and ends with a tap buffer. No buffer stands
on a partition. The taps are listed in the next table.

=============== ============== ================================= ===============
Tap             Position (um)  Branch                            Wire from pin
=============== ============== ================================= ===============
u_slice_0       66.5, 190      upper junction, 53.5 um west      243.5 um
u_slice_2       173.5, 190     upper junction, 53.5 um east      243.5 um
u_slice_1       66.5, 128      lower junction, 53.5 um west      243.5 um
u_slice_3       173.5, 128     lower junction, 53.5 um east      243.5 um
u_alloc         120, 184       upper junction, 53.5 um of        243.5 um
                               serpentine in the channel
West stations   9.5, 128       lower junction, 110.5 um west     300.5 um
East stations   230.5, 128     lower junction, 110.5 um east     300.5 um
South strip     120, 14        lower junction, 114 um south      304 um
=============== ============== ================================= ===============

The allocator's clock pin sits at the centre of its north edge, directly under
the upper junction, so its branch is laid as a serpentine to match the slices'
branches. The station and south-strip branches are longer, and the script
matches every tap to the slowest one by buffer size and serpentine length.
Each partition builds its own tree from its tap. The clock budget is given in
the next table.

=================================== ================================ ==========
Item                                Plan                             Limit
=================================== ================================ ==========
Pin to tap (H-tree), SS             250 ps                           n/a
Tap to flop (partition tree), SS    300 ps                           n/a
Insertion, pin to any flop, SS      550 ps                           600 ps
Tap arrival spread, SS and FF       15 ps                            15 ps
Skew at the flops                   100 ps, of which 15 between      100 ps
                                    taps and 85 inside a partition
=================================== ================================ ==========

The macro clock pins hang on the register tree of their partition and are
clocked 40 ps early by a scripted offset. The offset meets 40 ps of the 55 ps
of hold at every macro input. Paths from a macro to a register gain the 40 ps
and paths from a register into a macro lose it, which the short write-back path
from the S5 register to the macro pins can afford.

Power
=====

Each partition has its grid on M1 to M5 and its power pins on M5. The top has a
mesh on M8 (horizontal) and M9 (vertical), with via stacks through M6 and M7 to
the partition pins and to the top's own rows. The 3% static drop is shared as
2% for the top and 1% for each partition, because the two drops add.

Power is assumed to arrive from flip-chip bumps on a 50 um pitch, alternating
VDD and VSS. Over the die that is an array of 5 x 6 bumps, 15 for each rail.
Sign-off is given source points along the M9 straps under each 16 um pad,
because one point per bump leaves the top above its 2% share.

The macros alone draw 49.5 mW (40 register files at 1.2 mW and the curve memory
at 1.5 mW, the specification's estimates). That is 9.6 mW in each slice and
11.1 mW in the allocator, about 1.06 W/mm\ :sup:`2` in both before any logic.
The M8 and M9 pitch is derived from the power of the sustained workload once
the testbench measures its activity.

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
12 um wide. The 970 ps are split into 400 ps inside the launching partition
(clock to output and the buffer to its pin), 170 ps for the crossing and 400 ps
inside the capturing partition (pin to flop and setup). Each partition is
therefore constrained with an input delay of 570 ps and an output delay of
600 ps on every ``clk`` port, measured from the mean clock arrival.

The hold need of a path between partitions at FF is 10 ps of uncertainty, plus
10% of the unshared clock latency (5% OCV early and late), plus 15 ps of tap
spread, less the launching flop's clock to QN. With about 220 ps of unshared
latency and 40 ps of clock to QN at FF this is about 7 ps. The plan holds
20 ps, to cover a longer partition tree, and splits it once.

- Between the top and a partition, the top takes 5 ps and the partition 15 ps,
  because the top's 1,131 boundary bits fall on its few cells.
- Between a slice and the allocator (the events), each side takes 10 ps.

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
