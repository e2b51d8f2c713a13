===============================================
Allocator of Release 1.1: Tree and Global Route
===============================================

.. sectnum::

Run ``tp_alloc_power_1`` is the first build of the allocator with every
change of release 1.1 on ``main``: the clock gates of its idle registers,
the partition pins kept 72 nm from the M5 straps, the strap pairs cut to the
memory row, M5 closed over the memories after global route, and the tree
stage's branch balancing. It was built from an empty ``build/`` at 6
threads; every stage's inputs up to global route have the content of
``303baca``.

Tree Stage
==========

The first tree stage of this build, with the balancing of ``fec708d`` (two
net options per branch, 40 tries, a full estimate and search per try),
stopped at 78.1 ps of skew at SS against 70. Its balancing log showed why:
the only moves that it kept were two of the lane 3 gates; every other try of
an early gate, on a net of the register tree's delay chain or behind a delay
buffer, brought the branch 25 to 46 ps nearer the mean but slowed the latest
flops, on the register tree that shares those nets, by 1 to 3 ps, and was
refused because the span widened. A try took about 11 s, most of it in the
design-wide estimate and the whole timing search.

The balancing of ``303baca`` re-estimates only the nets that a try touched
and searches the clock network alone, which took a try with all its options
to about 3 s; it lets a move widen the span by up to 2 ps where it brings
its branch at least 10 ps nearer the mean (``clock_balance_widen``, set for
the allocator alone), and refuses a branch across the macro row from its new
driver, since the stage's limits count a gate's clock pin as a flop's. The
tree stage then read, after its timing repair:

::

   [INFO FLW-0347] 23 clock branches moved, 0 delayed, 0 resized, 1 idle tree buffers removed; flops span 101.4 ps, now 57.6 ps at SS, 54.8 ps, now 40.2 ps at FF
   [INFO FLW-0196] slow: flops at 276.5 to 334.1 ps, skew 57.6 ps against 70.0 ps
   [INFO FLW-0196] fast: flops at 156.1 to 196.3 ps, skew 40.2 ps against 70.0 ps

A trial on the same tree with the allowance at 3 ps wrote the same figures.
An earlier form of the balancing, without the rule for gates and without a
design-wide estimate after each kept move, reached 53.1 ps but left four
clock pins across the memory row from their leaf buffers, and the stage
stopped on that limit.

Global Route
============

The global route stage ended at -153.0 ps of setup at SS (TNS -1,075.6 ps),
with hold met at +10.0 ps at FF. Its setup repair had reached -8.0 ps on the
global route's parasitics; its hold repair then added 96 buffers, and after
their legalization and the incremental route the configuration inputs from
the top were the worst paths:

::

   Startpoint: reg_addr[0] (input port clocked by clk)
   Endpoint: reg_addr_q[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
        1    4.1   35.7   16.0  935.5 ^ reg_addr[0] (in)
        1    5.5   47.0   50.9  986.4 ^ hold7114/Y (BUFx2_ASAP7_75t_R)
        1   23.7  197.6   96.3 1082.7 ^ hold6442/Y (BUFx2_ASAP7_75t_R)
        1    4.9   48.2  138.2 1220.8 ^ hold7115/Y (BUFx2_ASAP7_75t_R)
        ...
                            -153.0   slack (VIOLATED)

The seven buffers of that path stand between x = 52.7 and 72.7 um and
y = 4.9 and 16.2 um, in the strip between the south edge and the memory row
(run record Allocator Detailed Route Convergence), and the path runs from
one side of that window to the other four times. On ``cfg_total_ways[0]`` a
buffer of the tree stage's hold repair stands at x = 36.3 um, 35 um west of
both ends of its path, and the global route gave its two nets 33.0 fF and
28.4 fF, where the placement estimate gives 7.1 fF and 6.6 fF. On placement
parasitics the same path has +72.0 ps of setup at SS and +58.4 ps of hold
at FF, so its five hold buffers are more than its hold needs once the wires
are short.

The budget of these inputs counts from the register nearest the mean at
both corners together, which is ``curve_address[0]`` behind the curve port's
gate: 23 ps after the mean at SS and 17.5 ps before it at FF. The
configuration registers behind their load gate arrive 34 ps after it at FF,
so each such input needs about 35 ps of delay for hold at FF, and the hold
repair puts it in a strip that has no room beside the path.

A second setup repair on the routed wires, keeping every hold buffer, was
tried in the global route stage (``tp_alloc_power_grt_2``). It read -7.9 ps on its own estimate, and
after its buffers were legalized and routed the stage ended at -302.7 ps on
``cfg_total_ways[0]``, whose first two nets had grown to 33.0 and 28.4 fF.
It was not kept.

Hold Buffers Moved onto Their Paths
===================================

The global route stage was run again on the same tree database in a folder
of its own (``tp_alloc_power_grt_3``), with every hold buffer moved to the
midpoint of its driver and the centre of its loads, in six passes, after the
repair and before the legalizer (``hold_smoothing_passes``, FLW-0353): 1,051
hold buffers, 1,082 moves. The stage then read -61.2 ps of setup at SS in
place of -153.0 ps (TNS -968.4 ps), and hold +6.4 ps at FF. The worst path
is the same kind of input, now with short wires (2.1 to 6.7 fF per net) and
seven buffers in a row:

::

   Startpoint: reg_addr[9] (input port clocked by clk)
   Endpoint: reg_addr_q[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                      349.6  349.6   clock network delay (propagated)
                      570.0  919.6 ^ input external delay
        1    4.9   43.1   45.8  977.1 ^ hold7098/Y (BUFx2_ASAP7_75t_R)
        ...
        1    2.1   22.1   45.7 1301.1 ^ hold7101/Y (BUFx2_ASAP7_75t_R)
                      295.6 1295.6   clock network delay (propagated)
                             -61.2   slack (VIOLATED)

The next paths are internal (``u_curve_points.fraction[2]`` to a counter
memory, -29.6 ps) or the same inputs (-26.5 ps). What is left on the inputs
is the window between hold at FF and setup at SS that the reference register
leaves them: their registers arrive 54 ps before it at SS and 34 ps after it
at FF. The step is in ``grt.tcl`` and set for the allocator alone; the same
check run in the flow's own stage from the committed script gave the same
figures.

Detailed Route
==============

Two detailed routes ran at 6 threads side by side, each stopped unfinished
when the session ended: ``tp_alloc_power_1`` from its global route at
-153.0 ps, and ``tp_alloc_power_grt_3`` from the global route with the hold
buffers moved. Their marker counts after each pass were these:

======================== ==========================================================
Run                      Markers after passes 0, 1, 2, ...
======================== ==========================================================
``tp_alloc_power_1``     19,388, 8,001, 8,063, 3,589, 2,571, 2,059, 1,842, 1,685,
                         1,476, 1,193, 874, 749 (2 h 43 min to pass 11)
``tp_alloc_power_grt_3`` 18,187, 6,930, 6,367 (1 h 9 min to pass 2)
======================== ==========================================================

Both had reached 12.3 GB. On the tree database of 1.0 with the same routing
changes the route had reached no marker in 12 passes (run record Allocator
Detailed Route Convergence), so the route of 1.1 converges more slowly; where
its markers lie has not been read.

Threshold Swaps on the Global Route
===================================

Run ``tp_alloc_power_2`` rebuilt the allocator from an empty ``build/`` with
the RTL of ``925e220``, whose synthesis database equals that of ``ccd8aae``
byte for byte. Its tree stage and hold-buffer moves wrote the same figures as
``tp_alloc_power_1`` and ``tp_alloc_power_grt_3`` (skew 57.6 ps at SS, the
same counts of buffers and moves, -61.2 ps before the swaps); the databases
of the earlier runs are gone, so they were not compared. At the end of the global route stage the
cells of every path below +5 ps of setup at SS, hold buffers among them, now
move to SLVT, each swap undone if hold at FF falls below the stage's floor
(``threshold.tcl``, as in the ECO stage):

::

   [INFO FLW-0353] 1051 hold buffers, 1082 moves in 6 passes
   [INFO FLW-0357] 425 cells moved to SLVT; setup -61.2 ps, now -3.0 ps at SS, hold -0.1 ps at FF

The SLVT share rose from 13.1% at the tree stage to 15.0%, against 25%. A
session that reads the saved database and estimates the global route's
parasitics again reads -30.3 ps at SS instead, on
``u_curve_points.fraction[2]`` to the write data of lane 5's counter memory,
a path whose cells are all SLVT already, and +6.4 ps of hold at FF. The
stage's own figure and this one differ by the clock arrivals of the two
ends. The cause of that difference has not been found.

The detailed route from this database read these markers after passes 0 to
16: 14,551, 6,683, 6,218, 2,339, 1,345, 1,044, 772, 709, 562, 443, 241, 164,
143, 116, 84, 72 and 72, the last passes taking 9 to 13 minutes each. After
pass 12, 139 of its 159 markers lay in a window of about 15 x 15 um at
x = 48 to 62 um and y = 3 to 21 um, in the strip between the south edge and
the memory row. That window holds 155 um2 of cells in 252 um2, 182 of them
hold buffers of the configuration inputs.

A trial in a folder of its own gave every hold buffer two sites of padding
on each side at both of the stage's legalizations, to spread them in that
window. It moved the placement of the tree stage's hold buffers as well, and
the stage ended far worse, so its detailed route was stopped at once:

::

   [INFO FLW-0353] 2905 hold buffers, 1385 moves in 6 passes
   [INFO FLW-0357] 306 cells moved to SLVT; setup -1056.5 ps, now -286.3 ps at SS, hold -91.3 ps at FF

Open
====

The clock arrivals themselves move between the estimates: on the global
route database with placement parasitics the reference register arrives at
315.3 ps at SS and ``total_ways[0]`` at 275.9 ps, and on the global route's
own parasitics at 349.6 ps and 302.9 ps, 34.3 and 27.0 ps later. The tree
stage balances on placement parasitics, so a tree balanced on the global
route's clock wires is another lead.

No allocator of release 1.1 has been routed in detail to its ECO and signed
off yet. Leads for the remaining 61 ps, none of them tried: a tree whose
branches keep the configuration registers and the reference register
together at both corners (the balancing weighs each corner against its own
mean, and these two groups differ in opposite directions), hold repair of the
inputs by cell sizes and thresholds before buffers, and the ECO stage's
threshold swaps, which closed -47.0 ps in 1.0.
