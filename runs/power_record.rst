============
Power Record
============

.. sectnum::

Workload and Figures
====================

Sign-off's power check runs the testbench's ``workload`` run on each level's
final netlist with its extracted parasitics, at TT and the signed-off period,
between the ``workload_start_ns`` and ``workload_end_ns`` figures that the
bench prints (241 to 8,037 ns, 7,796 cycles). In that window every lane of
every port carries a valid record in every cycle, each is sampled (1 in 1),
and the two lanes of a port go to different banks. The memories are held at
the specification's estimates (``macro_power_mw``), so the figures outside
them are those that the design can change.

The figures of release 1.0 come from a rebuild of ``dc4b7a2`` from an empty
``build/`` on this machine (runs ``tp_slice_rebuild_1``, ``tp_alloc_rebuild_1``
and ``tp_top_rebuild_1``), which gave the same sign-off figures as the clean
release run. The units are summed from the sign-off run's
``power/instances.tsv`` by ``scripts/power_units.py``: a register belongs to
the unit that its name gives, and a logic cell to the nearest register or
memory that it feeds. The shares of cycles with a clock edge and with new
data are taken per flop from the run's activity (clock pin and Q or QN
transitions) and averaged over the unit's flops.

Tag Slice
=========

Groups
------

The groups of ``tp_slice_rebuild_1`` are given in the next table.

=================== ========== =========== ========== ==========
Group               Internal   Switching   Leakage    Total
                    (mW)       (mW)        (mW)       (mW)
=================== ========== =========== ========== ==========
Clock tree                                            2.41
Sequential                                            5.01
Combinational                                         3.48
Outside memories    6.58       4.30        0.03       10.90
Memories                                              10.81
Whole slice                                           21.71
=================== ========== =========== ========== ==========

Leakage outside the memories is 0.025 mW at TT, a quarter of a percent of
the slice's logic power. Its 13.4% SLVT cells therefore cost almost nothing on
this corner, and threshold recovery after routing has little to win here.

Units
-----

The units of the slice are given in the next table, largest first. Edges is
the share of cycles with a clock edge at the unit's flops, and New the share
of cycles in which a flop loads a value that differs from the one it holds.

=============================== ====== ====== ====== ====== ====== ==========
Unit                            Cells  Flops  Gated  Edges  New    Power (mW)
=============================== ====== ====== ====== ====== ====== ==========
Clock tree and gates            161                                2.227
Bank forwarding copies          1024   1024   1024   1.000  0.406  2.015
Tag compare and order update    4694                               1.699
Bank write-back                 538    538    512    1.000  0.405  1.135
Record stations S3 to S6        519    519    0      1.000  0.443  1.092
Memory ports                    735                                0.609
S1 input register               739    112    0      1.000  0.470  0.562
Output logic                    725                                0.461
Hash and sample select          718                                0.371
S2 registers                    152    152    0      1.000  0.464  0.334
Class and event select          656                                0.191
Bank S3 lookup                  46     46     0      1.000  0.416  0.099
Bank arbitration                154                                0.086
Boundary and sweep              75     15     0      1.000  0.000  0.019
=============================== ====== ====== ====== ====== ====== ==========

The S1 unit holds the input ports' buffers, and the output logic the
output ports' buffers and the logic that feeds no register.

Largest Consumers
-----------------

1. The clock tree, 2.23 mW. Its 161 buffers and 6 gates give every one of
   the 2,411 flops an edge in every cycle, because the gates of the banks'
   registers open for every lookup, and the workload has one in every
   cycle. Its wires' switching is 1.57 mW of it.
2. The banks' forwarding copies, 2.02 mW. ``loop_set`` and ``previous_set``
   (256 flops each in each bank) are clocked for every lookup, but a lookup
   selects them only when it meets the row of the one before it (1.4% of
   cycles) or two before it (1.0%). In every other cycle the forwarding mux
   masks them.
3. Tag compare and order update, 1.70 mW. The compare, the aging and the
   order update of 16 ways work on every lookup. Its AND-OR forwarding mux
   also switches with the forwarding copies' outputs, which change at 41% of
   the edges.
4. The banks' write-back registers, 1.14 mW. The set that every lookup
   writes back is loaded in every cycle, as the function needs.
5. The record stations from S3 to S6, 1.09 mW. 330 of their 519 flops carry
   the payload of both lanes through three stages only to delay it.

Fixes in the Slice
------------------

The record gives two causes that the design can remove without touching the
function, and both went into one build, ``tp_slice_power_1`` and its
successors.

- The forwarding copies load only at the edge that selects them for the
  next lookup. Their gates take ``forward_loop`` and ``forward_previous``,
  the same terms that set ``take_loop`` and ``take_previous``, in place of
  ``s3_valid`` and ``wb_valid``. The forwarding mux masks the copies in every
  other cycle, so no output changes in any cycle.
- From S3 to S5 the payload waits in one of three slots, written in turn
  under a one-hot pointer, and S6 takes the slot that is written again at
  the same edge. The write and device bits that S4 needs move in three-bit
  registers. A slot is clocked once in three cycles, where three stages were
  clocked in every cycle. Four slots from S2 would save a third more, but
  cost 39.5 um2 at synthesis against 10.8 um2 for three, which the slice's
  starting utilization band (52% within 0.5 points at its frozen outline)
  does not hold.

Gating by ``valid`` or by the sample select was dropped. In the workload
every lane carries a valid, sampled record in every cycle, so it saves
nothing there. Threshold recovery after routing was dropped for the slice
too, since leakage outside the memories is 0.025 mW.

The estimate of ``make tp_slice-power-estimate`` at global route judged the
build before its detailed route. The next table gives it for release 1.0
(``tp_slice_rebuild_1``) and for ``tp_slice_power_3``, in mW, with the
memories at their Liberty power and the 9.6 mW estimate of the tool.

============== ========== ========== ========== ==========
Build          Sequential Combina-   Clock      Total
                          tional     network
============== ========== ========== ========== ==========
1.0 at 10_grt  5.05       3.55       2.56       21.97
1.1 at 10_grt  2.89       3.80       1.45       18.94
============== ========== ========== ========== ==========

Outside the memories the estimate falls by 27% at global route, and sign-off
of the routed slice confirms it. Sign-off of both builds is given in the next
table, in mW.

=================== ============== ============== ============== ========
Group               1.0            1.1            1.1            Change
                    (rebuild_1)    (power_3)      (power_6)      to power_6
=================== ============== ============== ============== ========
Clock tree          2.41           1.39           1.34           -44%
Sequential          5.01           2.88           2.88           -43%
Combinational       3.48           3.75           3.65           +5%
Outside memories    10.90          8.02           7.87           -27.8%
Memories            10.81          10.80          10.80
Whole slice         21.71          18.82          18.67          -14.0%
=================== ============== ============== ============== ========

``tp_slice_power_6`` is the slice of ``303baca``: the pins kept clear of the
M5 straps and the tree stage's branch balancing in its final form (run
record Allocator of Release 1.1: Tree and Global Route). It signed off with
SIGNOFF PASS alone, setup +22.0 ps at SS, hold +10.0 ps at FF, and
1,730.7 um2 of cells, 2.0% above 1.0. Its groups are summed from sign-off's
instance power by the power groups that its run reports for each instance.

The units of ``tp_slice_power_3`` that changed are given in the next table.

=============================== ====== ====== ====== ====== ====== ===========
Unit                            Flops  Gated  Edges  New    1.0    1.1
                                                            (mW)   (mW)
=============================== ====== ====== ====== ====== ====== ===========
Clock tree and gates                                        2.227  1.293
Bank forwarding copies          1024   1024   0.012  0.004  2.015  0.246
Record stations S3 to S6        534    330    0.588  0.248  1.092  0.686
Class and event select                                      0.191  0.318
Tag compare and order update                                1.699  1.727
=============================== ====== ====== ====== ====== ====== ===========

The combinational group grows by the slots' AND-OR mux, 110 bits wide,
which switches with the payload, and by the hold buffers on the paths into
the slots. Those paths start on the register tree and end behind the slot
gates, whose flops are clocked about 20 ps later at FF, so the routed slice
holds 1,640 hold buffers in place of 1,282 (6.9% of its cell area against
5.5%, under the 10% limit). The slice's cell area grows by 2.5%, from
1,696.0 to 1,738.3 um2, within the 3% that the release allows.

Two misses came up on the way. In ``tp_slice_power_1`` sign-off read -4.6 ps
of output hold at FF on ``evt_lane1[3]`` and eight more outputs, where the
flow read +13.4 ps. The flow takes the port budgets from the register
nearest the mean arrival at both corners together, which stood 18 ps before
sign-off's choice at FF once most flops sat behind gates, so the slice's
flow now repairs its outputs' hold against 15 ps more. In
``tp_slice_power_2`` hold at FF ended at +3.4 ps on the slot paths, because
global route's repair left them short once routed and the ECO took no round
for a positive slack. The ECO stage now takes a round when hold at FF is
below 5 ps, and ``tp_slice_power_3`` reads +7.9 ps in sign-off.

Allocator
=========

Groups and Units of 1.0
-----------------------

The allocator of ``tp_alloc_rebuild_1`` signed off with the figures of the
clean release run (SIGNOFF PASS, +14.4 ps setup, +10.0 ps hold, 21.90 mW).
Its groups are given in the next table, in mW.

=================== ========== =========== ========== ==========
Group               Internal   Switching   Leakage    Total
=================== ========== =========== ========== ==========
Clock tree                                            4.28
Sequential                                            3.60
Combinational                                         1.66
Outside memories    6.33       3.15        0.09       9.53
Memories                                              12.36
Whole allocator                                       21.90
=================== ========== =========== ========== ==========

Its units are given in the next table, largest first.

==================================== ====== ====== ====== ====== ====== ==========
Unit                                 Cells  Flops  Gated  Edges  New    Power (mW)
==================================== ====== ====== ====== ====== ====== ==========
Clock tree and gates                 540                                3.882
Count lane registers                 1448   1448   1024   0.997  0.111  2.144
Count lane logic                     7815                               0.766
Hull, allocation and quota registers 722    722    276    0.628  0.003  0.574
Counter memory ports                 2658                               0.408
Output logic                         518                                0.394
Boundary registers                   854    119    0      1.000  0.196  0.322
Curve point registers                863    863    661    0.261  0.003  0.305
Curve point logic                    7236                               0.245
Epoch timer and control              791    162    0      1.000  0.013  0.215
Curve memory port                    543    74     0      1.000  0.013  0.103
Register port                        1531   54     0      1.000  0.000  0.094
Hull, allocation and quota logic     5855                               0.082
==================================== ====== ====== ====== ====== ====== ==========

The five largest consumers outside the memories are these.

1. The clock tree, 3.88 mW. Its 540 buffers and 26 gates span the whole
   partition, across the row of eight counter memories, and give edges in
   every cycle to the 1,481 flops of the ungated register tree.
2. The count lanes' registers, 2.14 mW. Their write-back and older words
   (1,024 flops behind gates) load on every event, which the workload sends
   in every cycle, but the 424 flops beside them, 256 of them the lost-event
   counts, take an edge in every cycle and new data in almost none.
3. The count lanes' logic, 0.77 mW, the read-modify-write of every event.
4. The hull, allocation and quota registers, 0.57 mW. The engine runs only
   at the end of an epoch, yet its ungated registers take an edge in every
   cycle, and New reads 0.003.
5. The counter memories' port logic, 0.41 mW, the addresses and write data
   of eight memories on every event.

Leakage outside the memories is 0.09 mW, so threshold recovery has little
to win here either. The estimate of the tree stage (``make
tp_alloc-power-estimate``) read 21.71 mW, with the clock network at 4.22 mW.

Clock Gating Trial
------------------

A census of the flops on the ungated register tree shows most of them idle
on the workload: the lanes' lost-event counts (256 flops), the status counts
(64), the curve memory's address and data (72), the curve writer's point
registers (140), and in the engine the hull, segment and grant registers
(264), the winner (68) and the page products (52), which load only while the
engine runs at the end of an epoch. Each of these groups got a clock gate
with the enable that its loads already had (a reset, a loss, a count, an
access, a point, or the engine's state out of idle), with ``scan_en`` on the
gates' test input. The top-level
bench passed, and so did the allocator's mutants and coverage. The tree stage
then stopped on its skew limit:

::

   [INFO FLW-0196] slow: flops at 245.9 to 360.2 ps, skew 114.4 ps against 70.0 ps
   [INFO FLW-0196] fast: flops at 142.1 to 221.1 ps, skew 79.0 ps against 70.0 ps
   [ERROR FLW-0198] clock tree misses its limits: slow skew 114.4 ps, fast skew 79.0 ps

The stage was run again with its stop turned into a message and its flops
grouped by clock root. The gated groups arrive from 246 to 334 ps at SS, and
the 547 flops that the ungated register tree keeps arrive from 289 to 360 ps,
44 ps after the mean of all flops, so the skew comes from the thinned
register tree and not from the new gates. The estimate on that tree reads
19.80 mW, 7.47 mW outside the memories against 9.38 mW for 1.0 (20% less),
most of it in the clock network (3.36 against 4.22 mW) and the sequential
group (2.49 against 3.59 mW).

The tree builder puts the clock gates' pins on a tree of their own, apart
from the register tree, and balances the two coarsely, as its log shows:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 40 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 547 sinks.

In 1.0 the same lines read 26 and 1,481 sinks. A second tree stage with
``-balance_levels`` (``tp_alloc_gating_2``) wrote the same figures, because
this OpenROAD ignores the option (``CTS-0132 -balance_levels is obsolete``).
The gating was left out of ``main`` until the tree met its limit with it.

Branch Balancing
----------------

A closer look at the tree of the trial, grouped by leaf buffer, showed three
causes. The tree builder had put seven delay buffers ahead of the thinned
register tree to match its estimate of the gated subtrees. Two flops hung
alone on trunk nets, 30 ps ahead of every leaf. And the branch below
``clkbuf_3_2__f_clk_regs`` served flops both north and south of the
counter memories at the west edge, 25 ps behind the other leaves:

::

   clknet_3_4__leaf_clk_regs   1 flop  287.3 ps at SS
   clknet_leaf_15_clk_regs     7 flops 317.7 ps
   clknet_leaf_3_clk_regs      7 flops 356.9 ps   (below clkbuf_3_2__f)

The same holds without the new gates: the allocator with only the routing
changes of this release (``tp_alloc_route_1``) stopped at 70.8 ps against
70, and the slice with its pins moved off the straps
(``tp_slice_power_4``) at 53.5 ps against 50.

The tree stage therefore balances the branches of every clock root after
the macro clocks and the delay ahead of the tree are in place
(``flow/scripts/clock_balance.tcl``). A branch is a leaf buffer with its
flops, a clock gate on a trunk net with the flops below it, or a flop on a
trunk net. The branch with the flop furthest from the mean goes first, and
it tries the two nets of its own root, within reach of its input, that
promise to bring it nearest the mean, and an early branch also a delay
buffer. Each try is timed at both corners, and it is kept where the flops'
span, as a share of the skew limit, does not widen and either narrows or
brings the branch nearer the mean. Three earlier forms of the balancing,
which moved many branches in one pass judged by the branches' mean alone,
widened the span or stopped early, and were dropped. The results are given
in the next table (SS, placement parasitics).

============================== ============== ============== ==============
Run                            Span before    Span after     Moved, delayed
============================== ============== ============== ==============
``tp_slice_tree_balance_1``    53.5 ps        42.6 ps        7, 9
``tp_alloc_gating_3``          114.1 ps       52.6 ps        20, 1
``tp_slice_power_6``           53.5 ps        34.5 ps        8, 6, 2
``tp_alloc_power_1``           101.4 ps       57.6 ps        23, 0, 0
============================== ============== ============== ==============

The last two rows come from the balancing of ``303baca`` (moved, delayed,
resized), on the trees of the pins kept clear of the straps.

The skew limits are 50 ps for the slice and 70 ps for the allocator, and
the tree stage's own figures after repair equal the spans above. The
allocator's balancing took 15 minutes for its 40 tries. Its estimate at the
tree stage reads 19.78 mW, with 7.45 mW outside the memories (clock network
3.36, sequential 2.49 and combinational 1.61 mW), so the delay buffers cost
nothing visible. The gating then went into ``main`` with the balancing.

Top Level
=========

The top of ``tp_top_rebuild_1`` signed off with SIGNOFF PASS and 122.88 mW
for the block, against 122.84 mW in the clean release run, whose top tree
differs (run record Rebuild Record). Sign-off counts each partition with its
own run's power (4 x 21.71 and 21.90 mW, 108.74 mW in all), and the top's own
cells add 14.14 mW: clock tree 4.32, sequential 4.75 and combinational
5.08 mW. Their units are given in the next table, from the run's instance
power, which leaves out 0.25 mW that sign-off counts on the partitions' pins.

=============================== ====== ====== ====== ====== ====== ==========
Unit                            Cells  Flops  Gated  Edges  New    Power (mW)
=============================== ====== ====== ====== ====== ====== ==========
Record stations                 7442   1872   1840   1.000  0.463  8.264
Region trees and gates          361                                3.134
H-tree                          203                                0.883
Output logic                    1439                               0.825
Registers                       1821   351    0      1.000  0.000  0.449
Quota station                   809    133    0      1.000  0.000  0.172
APB bridge, clk side            1284   107    0      1.000  0.000  0.137
APB bridge, pclk side           358    88     0      0.100  0.000  0.012
=============================== ====== ====== ====== ====== ====== ==========

The five largest are these.

1. The record stations, 8.26 mW. Their data bits are gated by ``valid``,
   which the workload holds high on every lane, so all 1,872 flops load in
   every cycle, and their wires cross the die from the ports to the slices.
2. The region trees and their gates, 3.13 mW, which clock the stations.
3. The H-tree, 0.88 mW, from the clock pin to the nine taps.
4. The output ports' buffers, 0.83 mW, which drive the records out.
5. The configuration and status registers, 0.45 mW. Their 351 flops take an
   edge in every cycle and never load new data in the workload's window.

Block
=====

Outside the memories the block of release 1.0 draws 67.29 mW: 4 x 10.90 mW
in the slices, 9.53 mW in the allocator and 14.14 mW in the top.

The slice of ``303baca`` signed off alone at 7.87 mW outside its memories
(``tp_slice_power_6``), 3.03 mW less in each copy. The allocator of the same
commit (``tp_alloc_power_1``) has no sign-off figure: its global route ended
at -153.0 ps of setup (run record Allocator of Release 1.1: Tree and Global
Route). Its estimate on that global route (``make tp_alloc-power-estimate
STAGE=10_grt``) reads 19.98 mW, 7.65 mW outside the memories: clock network
3.46, sequential 2.48 and combinational 1.71 mW; 1.0's estimate at its tree
stage read 4.22 mW in the clock network and 3.59 mW in the sequential group. The top has not been built with
the partitions of 1.1; its RTL is that of 1.0.

With the top at its 1.0 figure the block would read 31.46 + 7.65 + 14.14 =
53.25 mW outside the memories, 20.9% below 1.0. That is a projection from
one sign-off figure, one estimate and one figure of 1.0, not a sign-off
figure of the block.
