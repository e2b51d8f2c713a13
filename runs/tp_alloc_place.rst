==========================================
Allocator Placement: Timing and Congestion
==========================================

The first synthesis of the committed allocator RTL gave 28,681 cells, of
which 9 are macros and 3,542 flops, with 3,521 um\ :sup:`2` of standard cells
and 2,949 um\ :sup:`2` of macros, at 15.3% SLVT. That is 1.4 times the plan's
20,000 cells. At the starting utilization of 54% the core is 225.4 x
53.7 um.

1. Synthesis setting
====================

Two synthesis settings were taken to detailed placement on one revision of
the RTL, before it was committed. The figures are compared in the next table
(slow corner, ideal clock, wires estimated from placement).

================ ===================== ========== ============ ========= ========
Run              Setting               WNS (ps)   TNS (ps)     SLVT      Cells
================ ===================== ========== ============ ========= ========
tp_alloc_place_3 ``-noabc``            -54.2      -10,597.2    18.0%     31,509
tp_alloc_place_4 ABC inside synth      -93.1      -18,727.1    16.6%     31,669
================ ===================== ========== ============ ========= ========

The allocator keeps ``-noabc``, unlike the slice. A lower ABC delay target
(750 ps and 600 ps in place of 1,000 ps) changed no cell of the committed
RTL's netlist: the speed script only buffers and sizes to the target.

2. Timing on the committed RTL
==============================

The committed RTL (``tp_alloc_place_6``) misses the period at SS in func
mode:

::

  [INFO FLW-0170] tp_alloc 7_dpl mode func: setup WNS -72.6 ps, TNS -427.0 ps, hold WNS 4.6 ps

In the flow's own mode the stage's figures (``FLW-0140``) read -73.6 ps and
-457.7 ps, which the run table holds. Thirteen endpoints fail, all from the
curve memory's read data. The worst path is given in the next table.

================ ==============================================================
Item             Value
================ ==============================================================
Start            ``u_curve.u_macro/rd_out[1]``, 239.8 ps after the clock
                 (218 ps of the typical view and the 10% derate)
Through          half-word select ``memory_word_half``, the ``c_arriving``
                 bypass into ``current_c``, the 32-bit subtraction
                 ``value_a - current_c`` (a chain of 12 MAJx2 carries)
End              ``u_engine.drop_ac[30]``, arriving at 1,015.6 ps
Logic            26 cells, all SLVT, 776 ps
Slack            -72.6 ps against 933.1 ps required
================ ==============================================================

The next endpoints are ``drop_ac[29]`` and ``curve_write_data[31]``, whose
path runs from the same read data through ``segment_drop`` into the memory's
write register. Both subtractions start from the memory's output in the cycle
it arrives. Taking ``current_c`` from the registered ``value_c`` one cycle
later, or registering ``memory_word_half``, removes the memory's 240 ps from
them. This is a change to the RTL, which the flow leaves alone.

The RTL revision before the commit (``tp_alloc_place_5``) had met the period
(+0.4 ps in the flow's own mode).

3. Congestion
=============

A global route of the placed allocator on M2 to M5 (``make
tp_alloc-congestion``) ends with heavy overflow, unlike the slice's, as the
next table shows.

================== =========== =========== =========== ==============
Run                M2 usage    M3 usage    Overflow    Share in gcells
                                                       without capacity
================== =========== =========== =========== ==============
tp_slice_place_5   32.7%       59.2%       1,725       87%
tp_alloc_place_5   81.5%       83.0%       54,579      not counted
tp_alloc_place_6   84.0%       80.5%       61,594      67%
tp_alloc_place_7   75.3%       72.5%       49,875      67%
================== =========== =========== =========== ==============

A gcell without capacity lies over a macro, where M2 to M4 are obstructed.
In the allocator such gcells carry up to 11 wires each, and the most of
them lie over the curve memory (x 100 to 120 um).

The band's macros stand at its north and south edges in turn, and the curve
memory (42 of 53.7 um) stands at the centre. Over a macro the only layer left
is M5, which is vertical, so traffic along the band passes through strips of
17 to 19 um beside each counter macro and of about 9 um beside the curve
memory, which splits the band in two. The slice keeps a strip across its
whole width between its banks, and its overflow lies in gcells at its macro
pin edges, one or two wires each.

``tp_alloc_place_7`` is a trial with 1.08 um halos and no channel blockages,
built apart from the main run. It cut the overflow by 19% and the WNS to
-60.6 ps in func mode (-61.6 ps in the flow's mode, as in the run table), so
the reserved channels and halos are not the main cause, and the floorplan
document's values stay.

4. Open
=======

- The RTL path above, which needs an RTL change (made in ``b77edf9``).
- The allocator's routability. Placing the curve memory at an end of the band
  beside the quota pins, or all counter pairs against one edge with a
  full-width strip, would open the band along its length; both change the
  floorplan document's plan and wait for its review. Detailed routing was not
  run.
- Hold is shown with an ideal clock only; the clock tree and hold repair
  come later.
