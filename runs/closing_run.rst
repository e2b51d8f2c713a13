===========
Closing Run
===========

.. sectnum::

Build
=====

Every level was built by make from an empty ``build/`` in a fresh clone, with
each level's thread count fixed in the makefiles (slice 4, allocator 6, top
8). The partitions were taken to their detailed route at ``76554ee`` (``make
tp_slice-drt tp_alloc-drt``), while the changes of this pass were tried on the
routed databases of the pass before. ``make signoff`` then ran at ``e264f2f``.
It found every stage up to the detailed route with unchanged inputs, since the
later commits touch only the ECO, view and top scripts, and built the rest.
The runs are named ``tp_slice_close_1``, ``tp_alloc_close_1`` and
``tp_top_close_1``. From the empty folder to the top's GDS took 3 hours and
21 minutes (11:40 to 15:01 UTC on 26 December), of which the allocator's
detailed route took 98 minutes and the top, from its floorplan, 58.

Three of the sign-off runs of that ``make signoff`` were repeated on the same
databases, for reasons outside the design.

- The partitions' runs read ``lock`` as not applicable, since the clone had
  no copy of the locked limits beside it. Both were run again with it
  (``lock`` passes).
- The allocator's VDD drop of 1.0091% had no pending row, so its run read
  FAIL and the top's ``levels`` check failed with it. The top's run also
  failed on the pending row of its one slew pin of the pass before, which no
  longer fails. Both rows were changed (``bf59637``) and both levels signed
  off again.
- The top's second run was started while ``make design-checks`` read the
  top's sign-off folder, which the run empties first, so the own checks ran
  again after it.

Long Clock Wires in the Allocator
=================================

The allocator's own skew read 95.1 ps on extracted parasitics against 51.2 ps
at the tree stage's estimate, and its latest flops set the flat skew of
``tp_top_route_7``. A walk of its extracted clock tree at SS showed one branch
buffer behind all of them. ``clkbuf_4_4__f_clk_regs`` stood in the channel
between the memories of lanes 2 and 3 and drove three leaf buffers above the
memory row and four below it over 114 um of wire (75 um of half-perimeter).
Its leaves' inputs came 15 to 23 ps after its output, with 60 to 82 ps of
slew, and its 55 flops at 335 to 348 ps, against a mean of 275 ps.

The ECO round now splits such a buffer (``eco_clock_wire_limit`` of 15 ps at
SS, allocator only). The buffer moves to the centre of its largest group of
loads and each other group gets a copy. The trial runs on the routed database
of ``tp_alloc_route_11`` are summarized in the next table, read on the flow's
extraction after the round.

====================== ============================================ ================= ================
Run                    Change                                       Allocator flops   ``clkbuf_4_4``
                                                                    at SS (ps)        flops (ps)
====================== ============================================ ================= ================
``tp_alloc_route_11``  none                                         256.3 to 347.9    335.0 to 347.9
``tp_alloc_clock_1``   four buffers split, moved buffers locked     stopped           n/a
                       by the round (``DPL-0033``)
``tp_alloc_clock_2``   four buffers split, two behind an ``ICGx1``  257.1 to 372.9    289.3 to 297.4
====================== ============================================ ================= ================

In ``tp_alloc_clock_2`` the split branch came 45 ps earlier, but the two
branches behind lane 2's clock gates came 25 to 55 ps later. Their gate, an
``ICGx1``, then drove the long wires itself in place of its own
``BUFx12f``. A buffer fed by a clock gate is therefore left whole. The round
of ``tp_alloc_clock_2`` ended with no misses.

In ``tp_alloc_close_1`` the round split three buffers, each fed by a buffer,
the same ``clkbuf_4_4__f_clk_regs`` (24.0 ps of wire), one leaf of lane 7's
write-back gate (16.3 ps) and one leaf of the curve points (15.5 ps). The
lines of the stage's log are these.

::

   [INFO FLW-0312] 3 clock buffers with over 15.0 ps of wire at SS and loads in several groups
   [INFO FLW-0310] clkbuf_4_4__f_clk_regs: 24.0 ps of wire at SS to 7 loads in 2 groups, 1 copies
   [INFO FLW-0223] after the round: no misses

Slew at the Top
===============

The one pin open in ``tp_top_route_7`` (``eco_split_011699/A``, 398.3 ps)
sat behind a split buffer that legalization had moved 66 um. The buffer had
joined the east column's fence, the fence of its net's far loads, since no
fence covers the lower band channel where the split had put it. A split buffer
now joins the nearest fence. The ECO round on the routed database of
``tp_top_route_7`` (``tp_top_split_1``) put the three split buffers into the
centre fence and ended with no misses on the flow's extraction.

Views
=====

The partitions' Liberty views were up to 36.3 ps optimistic at SS against
flat timing. With the derates set to 1.0 on both sides they still read up to
16.8 ps optimistic, from the data ports' drivers, which the view session had
left out with the ``clk`` driver. The view session now times each port with
the constraints' derates and drivers and sets the view's checks and arcs to
that timing, and it writes the early arcs to a second file. The figures of
the views of ``tp_slice_tree_3`` and ``tp_alloc_route_11`` against flat
timing, before and after, are given in the next table (view less netlist,
ps).

============== ============== ============== ========== ==============
View           Setup          Hold           Late arc   Early arc
============== ============== ============== ========== ==============
Slice SS       28.9 to 0.7    18.5 to 0.4    5.5        22.5 to -5.6
Slice FF       14.8 to 0.7    10.4 to 0.4    7.3        10.6 to -7.0
Allocator SS   36.3 to 2.8    21.7 to 0.5    3.0        24.5 to -2.4
Allocator FF   17.6 to 2.7    12.5 to 0.2    2.6        11.4 to -2.4
============== ============== ============== ========== ==============

The early arcs are read with ``read_liberty -min`` by the top's flow and by
the hand-off comparison. Sign-off of the top takes one Liberty file a corner,
the late one, so its hold checks on paths from the partitions' outputs stay up
to 24.5 ps optimistic at SS and 11.4 ps at FF. Flat timing covers them.
