========================================
Global Route Estimate against Extraction
========================================

.. sectnum::

The global route stage times both partitions on
``estimate_parasitics -global_routing``, with the layer and via resistance
and capacitance of the kit's ``setRC.tcl``. The ECO stage times the same
netlist on the SPEF that OpenRCX extracts from the detailed route with the
kit's ``rcx_patterns.rules``. In the allocator the two differ by about 43 ps
of setup slack at SS, and in the slice by about 3 ps. This record finds
where the difference comes from and tries layer values derived from the
extraction rules.

Every figure comes from the release 1.0 databases, whose final figures
equal those of ``tp_slice_rebuild_1`` and ``tp_alloc_rebuild_1``. Each study
session loaded ``10_grt.odb`` with both corners as ``load_corners.tcl``
defines them, the clock wire RC of ``grt.tcl`` and the level's constraints,
and then either ran ``estimate_parasitics -global_routing`` (on the stage's
own guides) or read ``11_drt.spef`` with ``read_spef -corner`` for each
corner. The detailed route changes no cell, so both sources time the same
netlist. The sessions reproduce the flow's own figures, as the next table
shows (ps at SS).

============ ========================= ========================= =========
Level        Global route estimate     Extracted ``11_drt``      Gap
============ ========================= ========================= =========
tp_alloc     -3.80 (TNS -70.0)         -47.05 (TNS -1,750.2)     43.3
tp_slice     -1.13 (TNS -1.1)          -4.39 (TNS -9.3)          3.3
============ ========================= ========================= =========

On the 20 endpoints that extraction reads worst, the allocator's estimate is
28 to 75 ps optimistic (46.8 ps on average), and the slice's 8.0 ps.

Layer Values
============

The resistance of every routed net in the SPEF was fitted against the length
of its detailed route on each layer and its via count (14,683 allocator nets
and 6,692 slice nets of 2 um or more and at most 60 pins). The fit returns
the rules' own wire resistance within 0.2%, and via resistances within 4% of
``setRC.tcl``. Capacitance was fitted in the same way against the routed
length, and it includes the coupling capacitance, which is 63% of the
allocator's extracted wire capacitance and 61% of the slice's. The values
are compared in the next table (resistance in ohm/um, capacitance in fF/um,
the last two columns fitted). The rules' column is a minimum-width wire with
a neighbour at minimum spacing on one side, between the layers below and
above.

====== ========== ========== ========== ========== ========== ========== ==========
Layer  R setRC    R rules    R fitted   C setRC    C rules    C alloc    C slice
====== ========== ========== ========== ========== ========== ========== ==========
M2     46.2       29.7       29.7       0.185      0.183      0.192      0.175
M3     36.3       31.3       31.3       0.154      0.188      0.174      0.156
M4     20.3       18.0       18.0       0.189      0.210      0.223      0.217
M5     19.3       19.0       19.0       0.172      0.184      0.152      0.112
====== ========== ========== ========== ========== ========== ========== ==========

The kit's values, a correlation result from other designs, put the
resistance 2% to 56% above the rules and the capacitance of M3 and M4 10% to
20% below them. The higher resistance lengthens the wire delays, but the
lower capacitance shortens every driver's delay, and in STA the second
wins. With the rules' resistance and the allocator's fitted capacitance the
estimate reads its worst slack 25 ps lower, and with the rules' own values
18 ps lower (section 3), so about half of the allocator's gap comes from the
capacitance per micron. M5 reads lower in both partitions because nothing
is routed above it there. The fitted capacitance
also depends on the partition, since the allocator's wires lie closer.

Nets
====

Over all nets the totals are close. The allocator's detailed route is 3.6%
longer than its guides (266,549 against 257,380 um), its SPEF holds 12% less
resistance and 6% more capacitance than the estimate, and the slice's route
is 0.9% longer. The difference lies in how the wire is laid out between
driver and load. The Elmore delay of every driver-to-load pair was computed
from both parasitic networks, with the coupling capacitance grounded as STA
does. On nets of 25 um or more the resistance on the path from driver to
load is 13.6% higher in the allocator's extraction and 8.4% higher in the
slice's, and the capacitance behind each point of that path is about 10% and
4% higher, so that the Elmore delay rises by 25% and 13%.

In the allocator that rise follows the strips above and below the memory
row from x = 25 to 82 um, where the curve-point datapath and the lanes'
logic are placed and where the detailed route met most of its markers (run
record Allocator Detailed Route Convergence). The nets of 25 um or more are
sorted in the next table by the share of their guides inside those strips.

=============== ======== =============== =============== ===============
Share in strips Pairs    Elmore, ext/est Net C, ext/est  Length, route/guide
=============== ======== =============== =============== ===============
below 25%       10,984   1.15            0.98            1.05
25% to 50%      1,749    1.27            1.12            1.05
50% to 75%      3,351    1.23            1.18            1.06
75% or more     7,557    1.43            1.18            1.11
=============== ======== =============== =============== ===============

Outside the strips the allocator's nets behave as the slice's (Elmore 1.11
to 1.16). Inside them the detailed route runs 11% longer than its guides,
through more vias and with tighter neighbours, and its wires carry 18% more
capacitance. By layer, the route moves wire from M2 (58,259 um against
74,704 um of guides) to M4 (79,900 against 62,664 um).

The worst extracted path runs from ``read_lane[0]$_DFFE_PP_`` to
``g_lane[6].u_lane.take_writeback$_SDFF_PN0_``, through the buffered net
``net6111`` (27 loads, 109 um routed against 96 um of guides, 22.8 against
16.6 fF). Its wire to ``place6110/A`` (slew, wire delay and arrival) reads:

::

   estimate    135.04   36.26  564.40 ^ place6110/A (BUFx2_ASAP7_75t_SL)
   extracted   198.47   59.97  581.05 ^ place6110/A (BUFx2_ASAP7_75t_SL)

On that pair the path resistance is 3,082 ohm in the estimate and 4,032 ohm
extracted, and the Elmore delay 38.8 against 67.2 ps. The data path of the
whole path is 46 ps longer when extracted. The path from
``scan_issued_device[2]$_DFF_P_`` to ``u_curve_points.quotient[104]$_DFF_P_``
of the earlier record reads +25.8 ps on the estimate and -4.3 ps extracted
here, with the same kind of wire behind the 50 loads of ``place6008``:

::

   estimate    184.90   47.63  656.70 ^ _34307_/A (NAND2x1_ASAP7_75t_R)
   extracted   204.20   62.73  662.67 v _34307_/A (NAND2x1_ASAP7_75t_R)

The ``-placement`` estimate reads the allocator at +7.2 ps and is further
off than the global route's, 88 ps optimistic on the worst endpoints.

Layer Value Trials
==================

Each set of values below was sourced after ``setRC.tcl`` in the same
session and timed against the same extraction. The rules' set takes the
resistance and the one-neighbour capacitance of the first table. The fitted
sets came from the allocator's extraction: per micron of routed wire, or
per micron of guide with the path resistance fitted over 31,970
driver-to-load pairs (52.7, 32.0, 23.6 and 15.5 ohm/um on M2 to M5 and
29.6 ohm a via). The figures are given in the next table (ps at SS). The
error is the estimate's slack less the extracted slack, averaged over the
20 worst extracted endpoints, on those found among the estimate's 500 worst.

=================================== ========= ========== ========= ========== ========
Values                              Alloc WNS Alloc TNS  Alloc     Slice WNS  Slice
                                                         error                error
=================================== ========= ========== ========= ========== ========
Extracted                           -47.05    -1,750.2   0         -4.39      0
``setRC.tcl`` (as built)            -3.80     -70.0      +46.8     -1.13      +8.0
Rules R, kit C                      +1.20     0.0        +59.0
Rules R, rules C                    -21.67    -1,005.5   +37.1     -10.42     -0.9
Rules R, allocator C per route um   -28.38    -733.7     +38.7
Kit R, allocator C per route um     -32.42    -1,960.3   +24.3
Kit R, allocator C per guide um     -42.56    -4,223.0   +14.1     -39.92     -30.0
Allocator path fit, C per guide um  -53.99    -6,136.8   +3.5      -57.24     -42.7
=================================== ========= ========== ========= ========== ========

The rules' values halve the allocator's gap on its worst slack, from 43 to
25 ps, and leave it 37 ps optimistic on its worst paths, while the slice
turns 6 ps pessimistic with ten times its extracted TNS. Values fitted on
the allocator come within 7 ps of its worst slack only by making the
estimate of every other path too slow, so that its TNS reads 2.4 to 3.5
times the extracted one, and they take the slice 35 to 53 ps below its
extraction. The extra delay of the allocator sits on the nets in its
congested strips, which no value for a whole layer can single out.

Cause and Outcome
=================

The gap has two parts. The kit's capacitance on M3 and M4 is 10% to 20%
below what the rules give at the design's density, which accounts for 18 to
25 ps of the allocator's 43 ps. The rest is set by the detailed route inside
the allocator's congested strips. There the route runs about 11% past its
guides, through more vias, at minimum spacing to its neighbours, so the
driver-to-load paths of the long buffered nets carry about 40% more Elmore
delay than the global route's estimate of them. That part belongs to a
region of one partition, and no value for a whole layer can model it.

No layer value fix is committed, because none predicts both partitions
within a few ps. The rules' values come nearest to a founded set, and they
still leave the allocator 25 ps optimistic on its worst slack while making
the slice 6 ps pessimistic. They would also change the stage's own repair,
which was not run. The remaining figures point at the allocator's
congestion in the strips. Its global route gives M2 and M3 a layer
adjustment of 0.15 where the slice uses 0.25, so its guides count on more
free tracks there than the slice's do. Raising the allocator's adjustments,
or spreading the strips' logic, would act at that cause. Neither was tried
here, since either needs a new global and detailed route.

Not Run or Not Checked
======================

- No placement, global route or detailed route was run. Every figure is a
  timing session on the existing databases.
- The trials only re-time the stage's repaired netlist. With other values
  the stage's own repair would have changed the netlist, which was not run.
- The allocator-fitted sets were not refitted on the slice, and the rules'
  resistance with the kit's capacitance, and both fitted sets that use the
  capacitance per routed micron, were not timed on the slice.
- The Elmore comparison gives every load 0.5 fF of pin capacitance. It
  ranks the nets and is not a delay figure. The slacks come from OpenSTA.
- Hold at FF moved by less than 1 ps under the rules' values and under
  every set tried on the allocator except the path fit. It was not studied
  further.
- No trial produced a stage database, so no row was added to the run
  table.
