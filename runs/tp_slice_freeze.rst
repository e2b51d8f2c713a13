==========================================
Tag Slice: Last RTL Change and Second Pass
==========================================

The slice's whole sign-off run ``signoff_a2`` (run record Tag Slice Routing
and Sign-off) failed two checks: ``rtl``, which paired no register for two
device bits of the S2 stage, and clock slew at TT on nine flops of a far leaf.
The first called for an RTL change and the second for a clock-tree step. The
ECO stage now repairs by threshold swaps before it reroutes, and the slice
went through a second pass from synthesis to its views (run
``tp_slice_freeze_1``).

1. RTL change
=============

1.1 Cause
---------

``signoff_a2`` reported seven registers of the RTL without a partner:

::

  7 registers of the RTL have no partner: s2_row[0][5], s2_row[0][6],
  s5_class[1][4], s5_class[1][3], s5_class[1][2] and 2 more

``s2_row`` held ``{device[1:0], hash[5:1]}``, so its two upper bits were a
second copy of ``s2_payload[51:50]``, and synthesis merged the two registers.
The class registers of S5 and S6 were elements of module-wide arrays written
from a generate loop; synthesis packed both lanes into one vector named after
element 0 (``s5_class[0][0]`` to ``s5_class[0][9]``), and the check paired
lane 0's vector with the whole of it and lane 1's with nothing.

1.2 Change
----------

``rtl/tp_slice.sv``:

- S2 keeps the set index alone (``s2_set``, 5 bits a lane), and a bank forms
  the row from the record's device bits in ``s2_payload`` and ``s2_set``. The
  device bits are held once.
- The S5 and S6 class registers are declared inside the lane's generate
  block, so each lane keeps its own name through synthesis.

The row, the class and every output are unchanged cycle by cycle.

1.3 Checks
----------

- ``signoff run signoff/tp_slice.toml --only lock,design,bench`` on the
  changed RTL: PASS (15 of 15 bench items, 8 lookups a cycle).
- ``signoff run signoff/tp_slice.toml --only rtl`` on the new synthesized
  netlist (``build/tp_slice/signoff_rtl1``): every register, output, clock,
  reset and macro input paired and proved, and the two pending rows of
  ``rtl`` reported as holding nothing, so they were removed. The check notes
  that 10 of 8,544 compare points rest on 20,000 random cycles, not on a
  proof.
- Synthesis: 9,090 cells and 3,536 um2.

2. Far clock sinks
==================

``flow/scripts/cts.tcl`` now moves every flop that stands more than
``clock_sink_reach`` (20 um on the slice) from its leaf buffer to the nearest
leaf below the same root (the clock port's net or a clock gate's output), so
that no flop changes branch. Tried on the earlier slice's tree, it moved 20
flops and took the farthest sink from 32.5 to 19.7 um. In this pass it moved
7 flops:

::

  [INFO FLW-0193] 7 flops moved to a nearer leaf; farthest sink 33.2 um, now 19.7 um

3. ECO stage
============

3.1 Cause
---------

The ECO stage on this pass's detailed route first read -17.5 ps of setup
at SS (74 endpoints) and -3.6 ps of hold at FF (one scan path, from
``loop_set[159]`` to ``loop_set[153]`` of bank 0). Its round of repair put in
68 hold buffers and took 135 to 206 nets up again, and detailed routing then
stopped each time on the same pin, which it could not reach:

::

  [ERROR DRT-1231] Pin g_bank\[1\].u_bank.previous_set\[128\]$_DFF_P_/SI does not have access point

Routing that net again from a new global route, in the same session, did not
converge (92 markers after 20 iterations), and routing every net of that flop
again took up the clock and the scan enable and left 144 markers.

3.2 Fix
-------

The ECO stage (``flow/scripts/eco.tcl``) now repairs by threshold swaps
first. The three flavours of a cell share one layout, so a swap needs no
reroute:

- setup: the logic cells of each path that misses the setup margin plus 5 ps
  at SS move to SLVT, one at a time, and a swap is undone if hold at FF falls
  below the hold margin;
- hold: the launching flop and the logic cells of each path that misses hold
  at FF move to RVT, one at a time, until the path reaches 2 ps, and a swap
  is undone if setup at SS falls below its margin or the path gains nothing.

Only the data path is swapped; the clock network that a path lists after
its launching flop keeps its flavours. The round with buffers runs only for
what the swaps leave, and for nets that the detailed route left with a
marker. If detailed routing in the round stops on a pin without an access
point, that pin's net is routed again from a new global route, up to four
times.

On this slice the swaps met both corners, and the round did not run:

::

  [INFO FLW-0225] 85 cells moved to SLVT; fast hold -3.6377428992346834 ps
  [INFO FLW-0227] 1 cells moved to RVT; no misses

The cell moved to RVT is the launching flop ``loop_set[159]``; tried alone
in a scratch session, the swap took the path from -3.64 to +5.35 ps and the
setup through that flop from +211.9 to +201.7 ps.

4. Second pass
==============

``tp_slice_freeze_1`` ran the stages from synthesis through the views with
``make tp_slice-gds tp_slice-views NUM_CORES=8``. The detailed route's stamp
was written outside make with the make target's own stamp command: ``drt.tcl``
was edited while the stage ran, so the run stopped on a missing variable after
it had saved its database with 0 markers, and the edited script gives the same
database.

A whole sign-off run of it (``build/tp_slice/signoff``, stopped after 21 of
its checks) passed every check that it reached, ``rtl`` among them, except
clock slew at TT:

::

  OPEN  clocks  8 of 10 items passed
        fail slew/func/TT: 82.72 ps (at most 60), g_bank[0].u_bank.loop_set[185]$_DFF_P_/CLK; 8 of 2411 pins over

The six flops of that leaf stand 17 to 19.5 um from its buffer (a BUFx8
below the bank's loop clock gate, with one dummy load beside it), all within
the 20 um reach, so none had moved. At SS the buffer's output slew is
45.3 ps, and 19 um of wire take it to 86.4 ps at the flop. The clock-tree
stage therefore now moves a leaf buffer that stands more than
``clock_leaf_reach`` (6 um on the slice) from the centre of its flops to that
centre, with its dummy loads, before the flops move.

5. Third pass
=============

``tp_slice_freeze_2`` ran the stages from scan stitching on with the same
make command. The tree step moved 3 leaf buffers and 7 flops:

::

  [INFO FLW-0194] 3 leaf buffers moved to their flops; farthest 11.8 um from their centre, now 5.0 um
  [INFO FLW-0193] 7 flops moved to a nearer leaf; farthest sink 33.2 um, now 19.7 um

The ECO stage read -44.1 ps of setup on the detailed route; the swaps moved
88 cells to SLVT and left -1.4 ps, and the round then resized 14 cells,
put in 41 hold buffers (its hold margin is 10 ps), took 94 nets up again
and met both corners, with no marker:

::

  [INFO FLW-0225] 88 cells moved to SLVT; slow setup -1.428523971493289 ps
  [INFO FLW-0221] 94 nets to route again
  [INFO FLW-0223] after the round: no misses

The stage figures of both passes (flow timing in ps, slow and fast corners)
are given in the next table.

============ ============ ============ ============ ============
Stage        freeze_1     freeze_1     freeze_2     freeze_2
             setup, hold  cells, area  setup, hold  cells, area
============ ============ ============ ============ ============
9_cts        +4.2, +8.9   10,439, 1656 -1.1, +8.9   10,431, 1656
10_grt       +3.6, -8.7   11,014, 1700 -2.2, -0.9   11,097, 1706
12_eco       +6.8, +3.5   11,014, 1700 +21.3, +10.0 11,138, 1709
============ ============ ============ ============ ============

6. Fourth pass
==============

``tp_slice_freeze_2`` left the clock slew at TT where it was (87.4 ps on
5 pins in a ``--only clocks`` run, ``build/tp_slice/signoff_clocks``), on the
same leaf, whose buffer had not moved. The leaf step measures a buffer from
the centre of its flops, and the six flops stand 17 to 19.5 um on either
side of it, so that centre lies within 6 um of the buffer. The flop step
had brought them there from leaves more than 20 um away. The leaf step was
therefore moved after the flop step (``tp_slice_freeze_3``, stages from scan
stitching on, seven threads), which moved 6 leaf buffers; the leaf of
``loop_set[185]`` is still as it was, since its centre has not moved. The
fix that this leaf calls for, a new leaf buffer beside far flops that have
no leaf of their branch near, is not written.

The ECO stage read -25.2 ps of setup on the detailed route and met both
corners by moving 116 cells to SLVT, with no round:

::

  [INFO FLW-0225] 116 cells moved to SLVT; no misses

============ ============ ============
Stage        setup, hold  cells, area
============ ============ ============
9_cts        +0.5, +8.5   10,426, 1655
10_grt       -0.5, +8.8   10,954, 1695
12_eco       +6.5, +4.6   10,954, 1695
============ ============ ============

7. Sign-off
===========

``signoff run signoff/tp_slice.toml -j 4 --record --out
build/tp_slice/signoff`` on ``tp_slice_freeze_3``, with the clock-slew row
of the pending list restated for this leaf:

::

  SIGNOFF OPEN tp_slice (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  fail slew/func/TT: 88.839 ps (at most 60), g_bank[0].u_bank.loop_set[185]$_DFF_P_/CLK; 4 of 2411 pins over

``rtl`` passes on the layout. The figures of ``signoff_a2`` and of this run
are compared in the next table.

=================================== ============== ==============
Figure                              signoff_a2     signoff
=================================== ============== ==============
Setup slack, func, SS (ps)          +23.7          +6.5
Hold slack, func, FF (ps)           +9.4           +4.6
Clock latency, skew at SS (ps)      243, 62        242, 44
Port skew (ps)                      23.7           14.1
Clock pin slew, TT (ps)             71.5 (9 pins)  88.8 (4 pins)
Static IR drop                      0.74%          0.74%
Power on the workload (mW)          21.6           21.8
Router markers, DRC                 0, 0           0, 0
Mutants killed, all and control     100%, 95%      100%, 95%
Line and branch coverage            99.4%, 98.4%   99.4%, 98.4%
Synthesized cells                   8,773          9,082
Placed cells, cell area (um2)       10,446, 1,668  10,954, 1,695
rtl                                 FAIL           PASS
Verdict                             FAIL           OPEN
=================================== ============== ==============

8. Not run or not checked
=========================

- The new leaf buffer for far flops with no leaf of their branch near is not
  written, so the clock slew at TT stays open on four flops.
- The project's scan shift, flat timing and hold-buffer checks on this
  database run with the top's (run record Design Checks Beyond Sign-off).
- The ECO stage's swaps were later moved into a script of their own
  (``flow/scripts/threshold.tcl``), which changed the stage's inputs. The
  split stage was run again in a scratch folder on ``tp_slice_freeze_3``'s
  detailed route and gave the same 13,765 instances with the same masters,
  places and orientations, and the same figures (+6.5 ps, +4.6 ps), so the
  stage's stamp was written again outside make with the make target's stamp
  command.
