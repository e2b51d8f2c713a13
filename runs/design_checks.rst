==============================
Design Checks Beyond Sign-off
==============================

.. sectnum::

Checks
======

The sign-off command judges each level on its own. The project's scripts in
``scripts/`` measure what it leaves out: the scan chains, flat timing across
the hierarchy, and the targets of the Chaudiere-TP Specification on the clock
tree, clock slew, floorplan, SLVT cells, hold buffers and the summed static
drop. Each script prints one line per item and a final count, and exits with 1
when an item fails or cannot be measured. A missing database, report or tool,
an unparsed report and a crash all count as failures (``NOT RUN``). The make
targets are in ``scripts/checks.mk`` and are listed in the next table.

================== ========================== ================================== ==================================
Target             Scripts                    Reads                              Limit
================== ========================== ================================== ==================================
scan-shift         scan_shift.py              final netlist of every level,      12 chains at the top, 2 per
                                              kit cell models, ``sim/``          partition copy, chain 10 on ``clk``
                                                                                 and chain 11 on ``pclk``, each on
                                                                                 one clock,
                                                                                 every scan flop on a chain, and
                                                                                 each pattern back after the chain
                                                                                 length
flat-timing        flat_timing.py,            every level's netlist and          no negative setup or hold in func
                   flat_load.tcl,             parasitics, the top's SDC, func    and shift, none on a path between
                   flat_timing.tcl            and shift, SS and FF               partitions or the top
clock-tree         clock_tree.py,             each partition alone, and the      insertion 600 ps, skew 100 ps at
                   clock_tree.tcl             whole hierarchy flat, SS and FF    the flops, tap spread 15 ps
clock-slew         clock_slew.py,             as clock-tree, SS, TT and FF,      ``set_max_transition -clock_path``
                   clock_slew.tcl             func and shift                     of the level's SDC, every pin of
                                                                                 the clock network
floorplan-targets  floorplan_targets.py,      each partition's                   starting utilization 52% (slice)
                   floorplan_targets.tcl      ``2_floorplan``, the top's latest  and 54% (allocator) within half a
                                              database                           point, channels at most 12 um
slvt-share         cell_share.py,             final database of each level       25% of cells, per level and for
                   cell_census.tcl                                               the whole block
hold-buffers       cell_share.py,             final database of each level       ``hold<N>`` area under 10% of cell
                   cell_census.tcl                                               area, per level and whole block
ir-sum             ir_sum.py                  each level's sign-off report       top plus worst partition 3%
================== ========================== ================================== ==================================

``make design-checks`` runs them all and fails when one fails. The two scripts
that CI runs on a placed partition, ``check_flow.tcl`` and
``check_floorplan.tcl``, are described in the flow's own document.

Inputs
======

A level's netlist and parasitics are sign-off's (``OUT/layout/final.v`` and
``OUT/parasitics/CORNER.spef``) when a sign-off report in
``build/LEVEL/signoff`` or ``build/LEVEL/signoff_TAG`` names the digest of the
``build/LEVEL/final.odb`` now there, the newest such run serving as ``OUT``.
Otherwise the flow's ``final.v`` and ``final.spef`` serve, and before the final
stage an OpenROAD session writes the netlist and parasitics estimated from
placement. Every line names its source, and an item measured on anything other
than final, extracted databases counts as a failure, so that only a run on the
final databases can pass. ``ir-sum`` reads only reports of the current final
databases, for the same reason. A stage database counts when its stamp was
written, and a final database without a stamp counts once its ``final.v`` and
``final.spef`` were written after it.

The flat sessions read the four copies of the slice and the allocator with
``read_spef -path`` on their level's file, each session holds one corner, and
the clock gates' Liberty is a run-time copy whose falling arc loses its
condition, so that OpenSTA passes a clock through a gate whose test enable is
held high in shift mode. The top's tap arrival is read at the output of the
H-tree buffer that drives each tap net (``clock_u_slice_0`` and the others,
and the regions' ``clock_tap_centre``, ``clock_tap_west``, ``clock_tap_east``
and ``clock_tap_south``), because a partition's clock pin is a hierarchical
pin with no arrival of its own.

The clock-path slew limit is taken from the constraints as they are read.
None of the SDCs sets one at present, so ``clock-slew`` reports the worst slew
of every clock as a note and has nothing to judge.

Bad Inputs
==========

``make design-check-faults`` (``scripts/check_faults.py``) makes one bad input
for each check from the current outputs under ``build/checks/faults``, runs
the check on it, and passes only when the check fails with the expected line.
Two cases feed inputs that must pass, to show that the check is not stuck.
The ``utilization`` and ``channels`` cases belong to ``floorplan-targets``.
The cases and the lines seen on the slice's final database of
``tp_slice_route_8`` are given in the next table.

=================== ============================================ ==============================================
Case                Bad input                                    Line seen
=================== ============================================ ==============================================
ir-sum over         reports of 1.85% (top), 1.25% (slice),       ``FAIL tp_top 1.85% + tp_slice 1.25% = 3.10%``
                    0.80% (allocator)
ir-sum under        the slice at 0.90%, must pass                ``PASS tp_top 1.85% + tp_slice 0.90% = 2.75%``
ir-sum no ir        an allocator report whose ``ir`` is n/a      ``NOT RUN tp_alloc: ... the ir check did not
                                                                 run (n/a, verdict FAIL)``
slvt-share          every second cell of the slice swapped to    ``FAIL tp_slice ...: 6009 of 10446 cells SLVT,
                    its SLVT twin                                57.5%``
hold-buffers        1,200 unconnected ``BUFx12f`` named          ``FAIL tp_slice ...: 2352 hold buffers, 398.9
                    ``hold900000`` on                            of 1982.6 um2 cell area, 20.12%``
clock-tree          eight ``HB4xp67`` ahead of one flop's        ``FAIL tp_slice SS clk skew from its clk pin:
                    clock pin                                    745.0 ps over 2411 flops``
clock-slew over     slice SDC with ``set_max_transition          ``FAIL tp_slice func SS clk: 65 of 2861 clock
                    -clock_path 60``                             tree pins over 60 ps, worst 111.8 ps``
clock-slew under    the same at 500 ps, must pass                ``PASS tp_slice func SS clk: 0 of 2861 clock
                                                                 tree pins over 500 ps``
utilization         a quarter of the cells of the slice's        ``FAIL tp_slice ... starting utilization:
                    ``2_floorplan`` removed                      47.03%``
channels            ``u_slice_2`` moved 5 um east in the top's   ``FAIL tp_top ... channel u_slice_0 to
                    latest database                              u_slice_2 (east-west): 15.79 um``
check-floorplan     the slice's first memory turned to R180      ``FAIL macro ...: orientation R180, allowed R0
                                                                 MY``
check-flow          the VDD pin of that memory disconnected      ``FAIL supply: ...u_macro/VDD not on a POWER
                                                                 net``
scan-shift          the slice netlist with ``SE`` of its 100th   ``FAIL tp_slice chain 0: 2195 bits differ, the
                    scan flop tied low                           first at pattern bit 0 (walking one)``
flat-timing         top SDC with 300 ps of hold uncertainty on   ``FAIL func FF hold u_slice_0 -> u_alloc: 18
                    ``clk`` (top ``11_drt``, estimated)          endpoints, worst -200.8 ps``
=================== ============================================ ==============================================

Sign-off Target
===============

``make signoff`` builds every level to GDS and its views (``macro-libs``,
``tp_slice-gds``, ``tp_slice-views``, ``tp_alloc-gds``, ``tp_alloc-views``,
``tp_top-gds``), runs ``signoff run`` whole on ``tp_slice``, ``tp_alloc`` and
``tp_top`` in that order, each into ``build/LEVEL/signoff``, and then
``make design-checks``. The steps run in order under ``make -k``, so a
failed step stops none of the others, and the target fails when any step
failed. A sign-off run counts as failed by its exit code, so ``SIGNOFF OPEN``
(every miss on the pending list) does not fail the target.
``SIGNOFF_FLAGS=--record`` passes ``--record`` to each run.

The build step makes the two partitions side by side (``make -j2``, the
slice at four threads and the allocator at six), and the top follows their
views at eight threads. The whole target takes hours and was not run. It was
checked with ``make -n signoff``, and its pieces were run on their own: the
flow targets on their own, and every design check as given in the sections
of results.

Results on the Final Databases
==============================

``make design-checks`` ran on the final database of every level:
``tp_top_route_1``, ``tp_slice_route_8`` and ``tp_alloc_route_6``. The top's
``final.odb`` was written again after these runs, with the supply ties of the
H-tree's cells, without a new netlist or parasitics, and was not checked.
Flat timing and the clock tree read sign-off's netlists and parasitics of all
three (sign-off runs ``signoff_route1``, ``signoff_a2`` and ``signoff_r1``).
The results are summarized in the next table.

================== ======== ======== ==========================================================
Target             Passed   Failed   Result
================== ======== ======== ==========================================================
scan-shift         50       0        12 chains at the top (1,205 to 2,472 flops, 90 on
                                     ``pclk``), 2 in each partition, all 15,702 scan flops,
                                     every chain in its partition and on one clock
flat-timing        64       5        setup SS func -49.6 ps (TNS -1,524.6 ps), hold FF -12.2 ps
                                     in func and shift, hold ``u_slice_1`` to the top at FF
                                     -7.6 ps on 6 of 129 endpoints; every other pair passes at
                                     SS and FF
clock-tree         15       4        clk skew at SS 124.1 ps, pclk skew 115.2 ps (SS) and
                                     122.7 ps (FF), tap spread at SS 15.5 ps
clock-slew         0        0        no SDC sets a clock-path limit, nothing to judge
floorplan-targets  8        0        slice 51.85%, allocator 53.82%, channels 8.62 to 10.79 um
slvt-share         4        0        top 7.2%, slice 15.1%, allocator 13.0%, block 13.0%
hold-buffers       3        1        top 10.18% (3,267 buffers, 238.2 of 2,338.5 um2)
ir-sum             0        1        the top's ``ir`` check did not run (error)
================== ======== ======== ==========================================================

The clock figures at the top are given in the next table (ps, from the chip's
``clk`` pin, with 5% late derate).

============================== ============ ============ ======
Item                           SS           FF           Limit
============================== ============ ============ ======
Insertion to flops             480.0        319.1        600
Skew at the flops (15,612)     124.1        92.9         100
Tap arrivals                   162.4-177.9  107.0-121.8
Tap spread                     15.5         14.8         15
``tp_slice`` alone, insertion  298.0        180.3        600
``tp_slice`` alone, skew       66.9         46.3         100
``tp_alloc`` alone, insertion  357.3        225.5        600
``tp_alloc`` alone, skew       85.1         73.0         100
============================== ============ ============ ======

At SS the earliest tap is ``clock_tap_east`` and the latest
``clock_tap_centre``, and the latest flop is ``u_alloc/scan_position[4]``,
so the allocator's own 85 ps of skew and a late tap add up to the miss. The
failing inter-partition hold paths end at the top's middle output registers
of port 1:

::

    FAIL func FF hold u_slice_1 -> top: 129 endpoints, worst -7.6 ps at
         g_port[1].u_middle_out.g_lane[0].lower_q[42]$_DFF_P_/D, 6 below zero [extracted]
    PASS func FF hold u_alloc -> top: 171 endpoints, worst 19.1 ps at
         u_quota.entry_data[117]$_SDFFE_PN0P_/D, 0 below zero [extracted]

An earlier run read the top's ``11_drt`` and the allocator's
``9_cts`` with estimated parasitics, because neither final database had its
stamp yet. It found a tap spread of 13.1 ps (SS) and 14.7 ps (FF), clk skew
of 189.7 ps (SS), and hold between ``u_slice_1`` and the top of -58.5 ps at
FF, which shows how far estimated figures stand from extracted ones.

A later run read the allocator's final database after its ECO rerun, but
the top's rewritten ``final.odb`` has no stamp and no netlist or parasitics
written after it, so every item of the top fell back to ``11_drt`` with
estimated parasitics and reported NOT RUN or an estimated failure (flat hold
-58.5 ps at FF, clk skew 189.7 ps at SS). The figures of the run on the final
databases above stand for that top.

Not Run
-------

``ir-sum`` has no figure for the top, whose only sign-off run of the current
database (``build/tp_top/signoff_route1``) ended its ``ir`` check in an error.
The slice reads 0.74% (``signoff_a2``) and the allocator 0.99%
(``signoff_r1``). Flat timing was demonstrated on a bad input only on an
earlier top ``11_drt``, before the final databases existed.

Findings
========

- No constraint file limits the slew of a clock path, so ``clock-slew`` had
  nothing to judge. The worst slews on the clock networks at SS are 111.8 ps
  in the slice and 112.1 ps in the allocator, both at the outputs of the
  memories' clock gates (``u_macro_clock/Y``), and 732.5 ps at the ``pclk``
  flops of the top (561.5 ps at FF). Sign-off reads only the registers' clock
  pins at the typical corner.
- The top's hold buffers take 10.18% of its cell area, and the whole block
  stays at 5.04%.
- The slice now places the two memories of a pair back to back, with their
  pins towards the strips, while the allocator keeps facing pairs.
  ``check_floorplan.tcl`` holds each level to its own arrangement, and the
  floorplan document describes both.

Results of the Second Pass
==========================

``make design-checks NUM_CORES=4`` ran again on the final databases of the
second pass: ``tp_slice`` of ``tp_slice_freeze_3``,
``tp_alloc`` of ``tp_alloc_route_10`` and ``tp_top`` of ``tp_top_route_3``,
each with sign-off's netlist and parasitics (runs ``signoff`` of each
level). Five targets passed and three failed:

================== ======== ======== ==========================================================
Target             Passed   Failed   Result
================== ======== ======== ==========================================================
scan-shift         50       0        12 chains at the top, 2 in each partition, all 15,702
                                     scan flops
flat-timing        63       6        setup +5.5 ps SS; hold -18.3 ps SS and -16.1 ps FF (func
                                     and shift), worst from the input ``quota_ready`` into
                                     ``u_quota``; ``u_alloc`` to top -4.9 ps FF, 13 endpoints
clock-tree         16       3        clk skew 119.7 ps SS (85.4 ps FF) against 100; tap
                                     spread 27.7 ps SS and 23.5 ps FF against 15; insertion
                                     495.6 ps SS; pclk skew 7.8 ps SS
clock-slew         notes    0        no SDC sets a clock-path limit; worst 122.0 ps at SS at
                                     the H-tree's ``clock_junction_upper``
floorplan-targets  8        0        starting utilization 51.92% and 53.82%, channels 8.62 to
                                     10.79 um
slvt-share         4        0        tp_slice 13.8%, tp_alloc 15.9%, tp_top 7.4%, whole 13.5%
hold-buffers       4        0        tp_slice 5.59%, tp_alloc 2.17%, tp_top 8.38%, whole 5.00%
ir-sum             0        1        top 4.82% plus allocator 1.00% = 5.81% against 3%
================== ======== ======== ==========================================================

The flat hold miss at SS and FF lies on paths from the input ``quota_ready``:
the flat reading counts the port's budget from a clock latency of 355.8 ps
at SS, while the capturing flop's clock arrives at 486.9 ps. The top's own
sign-off run, which takes the port budgets from the registers' mean arrival,
passes hold at every corner. Which of the two readings the port's budget
should follow was not settled. The tap spread grew from 7.9 ps (SS) after
the tree stage's repair to 23.6 ps in the top's final clock report and
27.7 ps in the flat reading: ``clock_tap_east`` is the latest tap in both,
and the cause in the routed H-tree was not looked for.

Results of the Closure Pass
===========================

``make design-checks`` ran on the final databases of ``tp_top_route_5``,
``tp_slice_tree_2`` and ``tp_alloc_route_10``, with the flow's extraction for
the top because its sign-off report was still being written; ``make ir-sum``
ran again after that report existed. The results are given in the next
table.

================== ======== ================================================================
Target             Result   Figure
================== ======== ================================================================
scan-shift         pass     50 items
flat-timing        pass     81 items; SS setup +5.5 ps, FF hold +3.0 ps, u_alloc to top +11.3 ps
clock-tree         fail     clk skew 145.1 ps at SS (401.0 to 546.0 ps, the top's registers);
                            tap spread 12.5 ps SS and 7.0 ps FF, insertion 546.0 ps pass
clock-slew         pass     notes only
floorplan-targets  pass     8 items
slvt-share         pass     whole block 13.1%
hold-buffers       pass     tp_top 9.85%, whole block 6.22%
ir-sum             pass     tp_top 1.71% plus tp_alloc 1.00%, 2.70%
================== ======== ================================================================

Results of the Second Closure Pass
==================================

``make design-checks NUM_CORES=4`` ran on the final databases of
``tp_top_route_7``, ``tp_slice_tree_3`` and ``tp_alloc_route_11``, with the
flow's extraction for the top because its sign-off run was still going;
``make ir-sum`` ran again once that run's report existed. The results are
given in the next table.

================== ======== ================================================================
Target             Result   Figure
================== ======== ================================================================
scan-shift         pass     50 items
flat-timing        pass     81 items; SS setup +10.8 ps, FF hold +6.8 ps, u_alloc to top
                            +37.4 ps at FF
clock-tree         fail     clk skew 103.3 ps at SS (442.4 to 545.7 ps, latest the
                            allocator's ``g_lane[2].u_lane.op_address[0]``); 85.3 ps at FF;
                            tap spread 12.0 ps SS and 6.8 ps FF, insertion 545.7 ps pass
clock-slew         pass     notes only
floorplan-targets  pass     8 items
slvt-share         pass     whole block 13.5%
hold-buffers       pass     tp_top 8.68%, whole block 5.12%
ir-sum             pass     tp_top 1.32% plus tp_alloc 0.99%, 2.31%
================== ======== ================================================================

