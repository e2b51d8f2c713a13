=====================
Allocator Static Drop
=====================

.. sectnum::

Miss
====

The allocator of ``tp_alloc_close_1`` read 1.0091% of static drop on ``VDD``
against its 1% share. The worst node is the output of
``clkbuf_0_g_lane[2].u_lane.u_wb_gate.gated_clk`` at (42.93, 43.47 um), in the
channel between lane 2's and lane 3's memories.

The rows of a channel end at the memories' halos, so their rails are fed only
by the straps that cross the channel. At the 5.4 um pitch the channel of lanes
2 and 3 (rows from 42.18 to 48.18 um) holds one pair, at 47.05 um, and the
pair at 41.65 um stands over the halo with no rail under it. The west end of
the channel's rails lies 5 um from its only feed, and the tree's root, delay
and gate buffers stand there. Every channel of the memory row has an end of
this kind, as the next table shows for the grid of ``tp_alloc_close_1`` (pair
positions give the pair's VSS strap).

=================== ====================== ==========================
Channel rows (um)   Strap pairs in it (um) Open end, farthest rail
=================== ====================== ==========================
11.46 to 17.46      14.65                  both, 3.4 um
42.18 to 48.18      47.05                  west, 5.1 um
72.90 to 78.90      74.05                  east, 4.8 um
103.67 to 109.67    106.45                 both, 3.1 um
122.03 to 132.35    122.65, 128.05         east, 4.2 um
=================== ====================== ==========================

Attempts
========

Three fixes were tried. The first two changed the grid itself, and the third
adds straps to the grid of the closing run after its placement.

Finer Pitch
-----------

The whole grid at the slice's 4.32 um pitch (``tp_alloc_pitch_1``) changed
the placement, and the tree stage stopped on its skew limit:

::

   [INFO FLW-0196] slow: flops at 269.9 to 413.5 ps, skew 143.6 ps against 70.0 ps
   [ERROR FLW-0198] clock tree misses its limits: slow skew 143.6 ps, fast skew 94.8 ps

The tree builder had hung the clock gates of lane 6's older entry and lane 7's
write-back on leaves of the register tree, so that each gate's own tree came
on top and its 64 flops arrived 107 ps after the registers' mean. Setup read
-35.5 ps after the stage's repair. These figures, and those of the run
table, come from the same stage run again with its stop turned into a
message, which saved the database for reading. A trial
(``tp_alloc_pitch_2``) hung such a gate on an earlier tree net from the tree
stage, which brought both to within 13 ps of the mean and the skew to 41.3 ps
at SS. Its setup, though, read -31.4 ps after the tree and -60.0 ps at global
route (TNS -8.3 ns), on the engine's paths from the product gate's flops.
The run was stopped before detailed routing, and neither change was kept.

Channel Straps
--------------

The 5.4 um grid stays as it was through placement and the tree. Before the
global route, a copy of each channel's own strap pair, with its vias and pin
boxes, is added at every end of a channel's rows that lies more than 1.5 um
from a pair (``grt_edits`` in the allocator's hooks). Seven pairs were added
in ``tp_alloc_strap_1``:

::

   [INFO FLW-0342] strap pair at 42.252 um in the channel 42.184 to 48.184 um, 906 vias
   [INFO FLW-0343] 7 strap pairs added in the memory channels

Its global route had no overflow and read -3.8 ps of setup, against -4.5 ps on
the same tree database without the pairs (``tp_alloc_release_1``). The
detailed route ended with no marker, and sign-off read no DRC marker in the
258 rules of its windows.

Results
=======

The runs are compared in the next table. The drops are sign-off's, on the
sustained workload.

===================== ================= ============ ============= =================
Run                   Grid              Tree skew SS Setup at      Worst drop
                                        (ps)         global route
===================== ================= ============ ============= =================
``tp_alloc_close_1``  5.4 um            51.2         -6.7 ps       1.0091% VDD
``tp_alloc_pitch_1``  4.32 um           143.6        not reached   not reached
``tp_alloc_pitch_2``  4.32 um, gates    41.3         -60.0 ps      not reached
                      hung again
``tp_alloc_strap_1``  5.4 um, channel   51.2         -3.8 ps       0.4434% VSS,
                      pairs                                        0.3156% VDD
===================== ================= ============ ============= =================

The channel pairs are also supply pins, so sign-off feeds the allocator over
105 pin shapes of each rail in place of 84. The worst nodes moved out of the
channels, to ``clkbuf_3_4_0_g_lane[2].u_lane.older_clock`` (33.86, 61.02 um)
on VSS and ``clkbuf_4_5__f_clk_regs`` (28.30, 60.75 um) on VDD, in the strip
above the memory row.

``tp_alloc_strap_1`` passes every check of its sign-off run but ``slack``. One
endpoint misses setup at SS by 1.7 ps:

::

   fail setup/func/SS: -0.001678 ns (at least 0), wake_count[7]$_SDFFE_PN0N_/QN to
        g_lane[0].u_lane.lost_count[29]$_SDFFE_PN0P_/D; 1 of 7732 endpoints miss

The path runs through a chain of twelve OR cells of two to five inputs, and
every logic cell on it is already at SLVT. Its capture clock comes 39 ps
before its launch clock. The ECO
round's repair met its setup aim of +20 ps by estimate, and the reroute of
187 nets took 21.6 ps of it (-1.5 ps after the round). The miss stands on its
pending row. A sizing round on the extracted parasitics of the routed
database was not run. Hold is +3.3 ps at FF.

Second ECO Round
================

The ECO script was run once more by hand, outside make, on the ECO database
of ``tp_alloc_strap_1`` in place of the detailed route, in a folder of its
own (``tp_alloc_eco2_1``). Its threshold swaps found nothing to move. Its
round resized 31 cells (8 up, 23 to another flavour), added 39 hold buffers
and routed 110 nets again, and the flow's extraction then read no misses:

::

   [INFO FLW-0223] after the round: no misses
   [INFO FLW-0141] corner figures: slow_setup_ps 14.4 slow_tns_ps 0.0 slow_hold_ps 31.0
        fast_setup_ps 231.8 fast_tns_ps 0.0 fast_hold_ps 10.0

A second round therefore closes the miss, with far fewer nets to route again
than the first. This database was neither taken through the final stage nor
signed off. The ECO stage now runs the second round itself, and its run
``tp_alloc_rounds_1`` read the same figures and was signed off (run record
Release Run).

Repeatability
=============

The tree databases of ``tp_alloc_close_1`` and ``tp_alloc_release_1`` were
built by the same scripts at 6 threads and differ in a few bytes, with equal
figures, and the global routes on them differ in 26 vias and 2.2 ps of slack
(-6.7 and -4.5 ps).
The ECO of ``tp_alloc_release_1`` then left one short, between
``_28078__18`` and the M4 pins of lane 4's memory at (70.69, 52.03 um), and
the stage stopped:

::

   [ERROR FLW-0222] 1 routing violations after the ECO; see build/tp_alloc/reports/12_eco.drc.rpt

The detailed route had left one marker on the same net, which the round
routed again without clearing. The allocator's stages after placement
therefore do not repeat exactly, even at the pinned thread count, and a
rebuild can stop where the run before it passed. The slice's stages repeated
bit for bit at 4 threads (``tp_slice_release_1`` against
``tp_slice_close_1``).

The stage where they part was then found by two more runs of the tree stage
from the same stitched database at 6 threads (``tp_alloc_cts_rep_1`` and
``tp_alloc_cts_rep_2``), each with a scratch copy of the tree script that
writes a database after timing repair, after the detailed placement and
after ``optimize_mirroring``. The table below gives the digests' first
characters.

================================= ====================== ======================
Database                          ``tp_alloc_cts_rep_1`` ``tp_alloc_cts_rep_2``
================================= ====================== ======================
after repair                      ``a2489bee``           ``a2489bee``
after detailed placement          ``e34284ca``           ``e34284ca``
after ``optimize_mirroring``      ``f4262358``           ``af101d68``
tree stage (``9_cts.odb``)        ``51680fc8``           ``5ec06ae6``
================================= ====================== ======================

The first run's tree database equals that of ``tp_alloc_close_1``, and the
second's that of ``tp_alloc_release_1`` and ``tp_alloc_strap_1``. A listing
of every instance (master, place, orientation, status) and of every net (pins
and routing guides) differs in one line: ``_32457_`` (AO21x1 at 46.116,
81.270 um) stands R180 in the one and MX in the other. The mirroring pass
alone, run on the saved placement four times at 6 threads and three times at
1 thread, flipped the same 12,512 cells each time, so the choice depends on
the session's state before the pass and not on the thread count; the cause
inside the command was not found. The global route and the ECO's first
round repeat, and the detailed route was not run again: the global route run
again from the tree database of ``tp_alloc_strap_1`` at 6 threads
(``tp_alloc_grt_rep_1``) gave the same instances, connections and guides,
and the ECO's first round, run again by make on the same detailed route
(``tp_alloc_rounds_1``), read the same -1.6777 ps. The tree stage's call of ``optimize_mirroring``
(1.3% of wire length on the allocator) is therefore what keeps the
allocator from repeating.

From ``972910d`` on, the placement and tree stages save their database and
run ``optimize_mirroring`` in a new session that reads it
(``flow/scripts/mirror.tcl``). The build from an empty ``build/`` at that
commit (``tp_alloc_clean_1``) and two more runs of its tree stage from the
same stitched database at 6 threads (``tp_alloc_cts_rep_3`` and
``tp_alloc_cts_rep_4``) wrote the same tree database, whose digest begins
``5ec06ae6``, as does the second of the two runs above. Three runs are
few for a choice that two runs split before, so the tree stage is shown to
repeat in these runs only. The placement databases of that build equal
those of the build before, byte for byte, at both partitions.

Not Checked
===========

The top was built on the allocator of ``tp_alloc_strap_1``, and its results
are given in the run record Closing Run, section Channel Straps at the Top.
The drop of the finer pitch was never measured, since neither of its runs
was routed.
