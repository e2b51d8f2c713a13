===========================================
Tag Slice Synthesis Choice by Placed Timing
===========================================

The first synthesis of the committed slice RTL gave 8,912 cells, of which 8
are register files and 2,411 flops, with 1,302 um\ :sup:`2` of standard cells
and 2,247 um\ :sup:`2` of macros. That count is a little under half of the
plan's 20,000 cells a slice, at the full 16 ways.

Three synthesis settings were then taken through the whole flow to detailed
placement, each in a trial build of its own, and judged by slow-corner
timing in func mode with wires estimated from placement. All three used the
kit's three Vt flavours, an empty adder map and DFFHQx4 barred.

- A: ``SYNTH_ARGS = -noabc``, ABC speed script (the first synthesis).
- B: ``SYNTH_ARGS = -noabc`` and ``ABC_AREA = 1``.
- C: ABC inside Yosys's ``synth`` as well as the final speed mapping.

The figures are compared in the next table.

======= ============ ========= ========= ============ ========== ==========
Setting Synth cells  Placed    SLVT      Cell area    Func WNS   Flow WNS
                     cells     placed    (um2)        (ps)       (ps)
======= ============ ========= ========= ============ ========== ==========
A       8,912        9,536     19.8%     1,569.0      +61.0      +20.2
B       12,148       12,738    31.4%     1,881.7      +84.5      +1.0
C       8,781        9,363     16.5%     1,550.2      +76.7      +18.5
======= ============ ========= ========= ============ ========== ==========

The tool's own lines for B and C were:

::

  B  [INFO FLW-0170] tp_slice 7_dpl mode func: setup WNS 84.5 ps, TNS 0.0 ps, hold WNS 11.9 ps
  C  [INFO RSZ-0098] No setup violations found
  C  [INFO FLW-0170] tp_slice 7_dpl mode func: setup WNS 76.7 ps, TNS 0.0 ps, hold WNS 11.9 ps

B met timing with the most slack but placed with 37.6% SLVT at synthesis and
31.4% after placement, over the limit of 25%, and with 20% more cell area. C
placed with the fewest cells and the lowest SLVT share, and its func slack
was 8 ps short of B's. C is the slice's setting. The slack in the flow's
own mode (test pins free) is set by ``scan_en`` to the scan flops' SE pins
in all three.

These trials ran before the halo and pair gap of the floorplan document and
before the final port budgets, so their slacks compare with each other only.
The slice was then run with those (``tp_slice_place_4``): func WNS +53.1 ps,
hold +4.6 ps with an ideal clock, 16.8% SLVT, 9,196 cells.

Not checked here: routing, the clock tree, hold repair and the fast corner.
