==============================================
Top Placement Inside the Station Fences
==============================================

The top was placed from the partitions' abstracts with every station, the
quota FIFO and the south-strip logic fenced (``make tp_top-place``). The
first runs stopped in detailed placement, and the final run reached legal
placement with no setup violation at the slow corner, before the clock tree.

Cause
=====

Three things in OpenROAD's handling of fences stopped the runs.

- ``set_placement_padding -global`` with fences crashed detailed placement
  (``Signal 11 ... dpl::PlacementDRC::checkPadding``).
- Cells that no fence named (port buffers, tie cells, repair buffers) were
  spread by the global placer over fenced rows, and the legalizer found no
  free row within reach (``[ERROR DPL-0036] Detailed placement failed``).
- Repair buffers on nets between two fences start on top of a partition,
  where no row exists, and a fenced cell that starts outside its fence is not
  found a site (``[ERROR DPL-0017] cannot place instance wire4414``).

A cell was first given the fence with most pins on its nets. A buffer near
the east column on a net from the centre channel then joined the centre
fence and was pulled back across the slice, which stretched the wire again
(``wire8983 ... 58.9 fF``, 382 ps on one stage).

Fix
===

Placement padding is left out at the top. Every unnamed cell joins a fence
before each legalization: by the votes of its nets, with each net sharing
one vote so that the reset and scan enable nets count for little, and, once
placed, the nearest fence among those that voted. Fenced cells outside
their fence are moved just inside it before legalization. Repair and
legalization run twice.

The runs are compared in the next table (slow corner, ideal clock, wires
estimated from placement).

==================== ============ ============ ========== ========= ========
Run                  Stage        WNS (ps)     TNS (ps)   Hold (ps) Cells
==================== ============ ============ ========== ========= ========
tp_top_place_1       gpl, failed  -925.8       -272514.9  9.8       13,544
tp_top_place_2       dpl          -254.6       -435.4     10.0      13,597
tp_top_place_3       dpl          0.0          0.0        23.2      13,203
tp_top_place_4       dpl          -24.1        -29.9      20.2      13,376
==================== ============ ============ ========== ========= ========

Run 1 used the allocator's abstract from its power-grid stage and the
majority vote, run 2 the nearest-fence rule with one repair round, and run 3
both partitions' abstracts from their placed databases with two rounds. Run
4 is run 3 again on the partitions' next placed databases (the allocator
came out 4 um narrower). Its worst path is the synchronized ``rst_n`` from
the south strip to the ``valid`` flops of port 0's output station in the
north-east quarter, 275 um of Manhattan distance in one cycle:

.. code-block:: text

   u_clk_reset_sync.q$_DFF_P_/QN         73.8
   wire8556/Y (BUFx16f)                 684.4
   wire8478/Y (BUFx16f)                 899.8   (41.9 fF before it)
   g_port[0].u_east.g_lane[0].valid_q/D 966.0   slack -24.1

In run 3 the worst path was the ``valid`` bit from slice 0's east middle
station to that same output station (slack +0.03 ps), which crosses slice 2
and also loads the next station's clock-gate enables. Both are open. A
registered copy of the reset beside each column would change the
specification's reset edges, and a synchronizer at the middle of the die
would leave the south strip that the plan gives it.

Not checked
===========

No global route, so no overflow figure. Hold before the clock tree means
little. Of the 13,203 cells of run 3, 2,571 are tie cells (one for each
scan input until the chains are stitched), 1,079 port buffers and 2,184
repair buffers. Every placed cell lies in a fence.
