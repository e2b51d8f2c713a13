==========================================
Design Checks Beyond Sign-off, First Run
==========================================

.. sectnum::

Checks
======

Six scripts measure what the sign-off command does not: the scan chains, flat
timing across the hierarchy, and the targets of the Chaudiere-TP Specification
on SLVT cells, hold buffers, the clock tree and the summed IR drop. Each prints
one line per item and a final count, and exits with 1 when an item fails or
cannot be measured. A missing database, report or tool counts as a failure
(``NOT RUN``). The make targets are in ``scripts/checks.mk`` and are listed in
the next table.

============= ================================ =============================================== ==================================
Target        Scripts                          Reads                                           Limit
============= ================================ =============================================== ==================================
scan-shift    scan_shift.py                    latest stitched database of each level (from    pattern back after the chain
                                               ``8_stitch``), kit cell models, ``sim/``        length, every scan flop on a chain
flat-timing   flat_timing.py, flat_load.tcl,   every level's netlist and parasitics, the top's no negative setup or hold, none
              flat_timing.tcl                  SDC in func and shift, SS and FF                between partitions
slvt-share    cell_share.py, cell_census.tcl   latest database of each level                   25% of cells, per level and block
hold-buffers  cell_share.py, cell_census.tcl   latest database from ``9_cts`` on               ``hold<N>`` area under 10%
clock-tree    clock_tree.py, clock_tree.tcl    partitions from ``9_cts`` on, flat top          600 ps insertion, 100 ps skew,
                                                                                               15 ps tap spread, SS and FF
ir-sum        ir_sum.py                        ``build/signoff/LEVEL/report.json``             top plus worst partition 3%
============= ================================ =============================================== ==================================

Flat timing and the clock tree read sign-off's extracted netlists and
parasitics once every level has them, and otherwise the flow's own
``final.v`` and ``final.spef`` of each level. Before the final stage they read
each level's latest database with parasitics estimated from placement, and
every line then says ``placed, no extraction``. Clocks stay ideal while a
level has no tree.

Results on the Current Databases
================================

The slice's ``8_stitch`` and ``9_cts`` databases read here were made by
stitching and clock-tree stages that were still in development and are not in
the repository at this commit, so those figures cannot be rebuilt from it yet.

The databases were ``tp_top`` ``7_dpl``, ``tp_slice`` ``9_cts`` and
``tp_alloc`` ``7_dpl``. The results are summarized in the next table.

============= ======== ======== ===========================================================
Check         Passed   Failed   Result
============= ======== ======== ===========================================================
scan-shift    3        2        slice: both chains (1,206 and 1,205 flops) shift a walking
                                one and random bits, all 2,411 flops on a chain. Top and
                                allocator not run
flat-timing   61       3        placed, no extraction, ideal clocks: setup SS func -72.6 ps,
                                hold FF -10.3 ps in func and shift. All 56 items of hold
                                between partitions pass
slvt-share    4        0        top 2.5%, slice 13.0%, allocator 10.9%, block 10.8%
hold-buffers  1        2        slice 1,547 buffers, 112.8 of 1,835.0 um2 (6.15%). Top and
                                allocator not run
clock-tree    4        2        slice SS 276.7 ps insertion, 26.9 ps skew; FF 152.0 and
                                11.5 ps. Top and allocator not run
ir-sum        0        3        no sign-off report at any level
============= ======== ======== ===========================================================

The failing flat timing items lie inside the allocator, which has neither
timing repair after the tree nor hold repair at ``7_dpl``:

::

    FAIL func SS setup: WNS -72.6 ps, TNS -11899.5 ps [placed, no extraction, ideal clocks]
    FAIL func FF hold: WNS -10.3 ps, TNS -923.0 ps [placed, no extraction, ideal clocks]
    PASS func FF hold u_slice_0 -> u_alloc: 18 endpoints, worst 79.6 ps at u_alloc/event_q[15]$_SDFF_PN0_/D, ...

The worst setup path runs from ``u_alloc/u_curve.u_macro`` into the epoch
engine, and the worst hold path from a lane's ``wb_address`` register into its
counter macro. With ideal clocks the hold between partitions leaves out the tap
spread and the OCV on unshared clock wire, so those passes say nothing yet about
the target.

Not run
-------

The following items fail as not run, and each runs once its input exists.

- scan-shift ``tp_top`` and ``tp_alloc``: both are at ``7_dpl``, before their
  chains are stitched.
- hold-buffers ``tp_top`` and ``tp_alloc``: ``7_dpl`` precedes hold repair.
- clock-tree ``tp_top`` and ``tp_alloc``: neither has a tree. The top's item
  also needs the names of the top regions' tap nets, given by
  ``CLOCK_TAP_NETS`` (``*tap*`` until the H-tree script names them).
- ir-sum: no level has a sign-off run with its ``ir`` check.

Stitched by hand
----------------

The scan simulation of the whole hierarchy was run on stitching made for the
test only, because the allocator and the top had no stitched database. The
allocator's flops were cut into two chains by x, and the top's flops into
chain 10 (``clk``) and chain 11 (``pclk``), by an odb script under
``build/checks``, with the slice's ``9_cts`` netlist under them. All 12 chains
of the top and both of the allocator passed:

::

    PASS tp_top coverage: 15747 of 15747 scan flops on a chain
    PASS tp_top chain 8: 1771 flops, walking one and 1779 random bits returned inverted after 1771 cycles
    PASS tp_top chain 11: 90 flops, walking one and 98 random bits returned upright after 90 cycles

Icarus took 14 minutes for the top and 45 seconds for a slice.

Bad Inputs
==========

Each check was run on inputs made under ``build/checks`` that carry one fault.
Every one failed, as the next table shows.

============= ================================================ ===============================================
Check         Bad input                                        Failing line
============= ================================================ ===============================================
scan-shift    slice netlist with ``SE`` of                     ``FAIL tp_slice chain 0: 1817 bits differ, the
              ``g_bank[0].u_bank.loop_set[100]`` tied low      first at pattern bit 0 (walking one)``
scan-shift    the same flop's ``SI`` tied low                  ``FAIL tp_slice coverage: 2131 of 2411 scan
                                                               flops on a chain``, ``chain 0: ends after
                                                               ...previous_set[100]... without reaching
                                                               scan_out[0]``
scan-shift    allocator stitched with the old tie cell left    ``FAIL tp_alloc chain 0: 2687 bits differ``
              on ``scan_out[0]`` (a fault of the first
              hand stitching)
flat-timing   top SDC plus 150 ps of clock latency on          ``FAIL func FF hold u_slice_0 -> u_alloc: 18
              ``u_alloc/event_q*/CLK``                         endpoints, worst -70.9 ps``, and for every
                                                               slice in func and shift
flat-timing   sign-off folders with the slice's SS SPEF        ``FAIL func SS parasitics: 4 loaded drivers
              missing net ``_00002_``                          without parasitics``; the FF sessions pass it
slvt-share    slice with every second cell swapped to SLVT     ``FAIL tp_slice tp_slice_slvt: 6688 of 11803
                                                               cells SLVT, 56.7%``, block 33.2%
hold-buffers  slice with 1,200 unconnected ``BUFx12f`` named   ``FAIL tp_slice tp_slice_hold: 2753 hold
              ``hold900000`` on                                buffers, ... 20.21%``
clock-tree    slice with eight ``HB4xp67`` cells ahead of one  ``FAIL tp_slice FF clk skew from its clk pin:
              flop's clock pin                                 352.4 ps``, SS insertion 973.6 ps
ir-sum        reports of 1.85% (top) and 1.25% (slice)         ``FAIL tp_top 1.85% + tp_slice 1.25% = 3.10%``
ir-sum        an allocator report whose ``ir`` check is n/a    ``NOT RUN tp_alloc: ... the ir check did not
                                                               run``
============= ================================================ ===============================================

The same reports with the slice at 0.90% pass at 2.75%, and the unchanged
slice passes every item above that its bad copy fails.

Findings
========

Tie cells are named after the net they drive (``TIEHIx1 _06424__31`` on net
``_06424__31``), 32 in the slice and 254 in the allocator. Verilog keeps one
name per scope, so Icarus refuses the written netlist, and the scan simulation
renames those instances in its run-time copy. The same names make the nodes of
the estimated SPEF ambiguous, and the timer drops the parasitics of those tie
nets (warning 1652). The cells should get names of their own where the tie
cells are placed.

The top's tree, its stitching and sign-off's extraction are still to come, so
the tap spread, the insertion from the chip's clock pin and flat timing with
extracted parasitics have not been measured on this design. Flat timing from
extracted files ran only on the bad input above. The top's clock measurement
ran once on copies of the placed top and allocator named as ``9_cts``, with the
clocks propagated through their unbuilt nets, only to exercise the script. It
found the 15,657 ``clk`` flops, the 90 ``pclk`` flops and the six taps given
(``u_slice_1/clk`` at 9,096.6 ps to ``u_alloc/clk`` at 14,158.6 ps at SS), and
those figures mean nothing for the design.
