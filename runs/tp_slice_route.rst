==================================
Tag Slice Routing and Sign-off
==================================

The routed slice of the first back-end draft (``tp_slice_route_1``) went
through a whole sign-off run, which failed. Its faults, their causes and the
fixes in the stage scripts are given below, with the runs that followed. All
runs start from the synthesized netlist of ``tp_slice_synth_1``, whose RTL
is unchanged, with ``NUM_CORES=4``.

1. Faults of the First Run
==========================

The tool's own lines were:

::

  equiv       yosys exited with 1: .../layout/final.v:32965: ERROR: Failed to
              detect width for identifier \_06424__0!
  parasitics  32 of 12344 loaded nets have no or partial parasitics
              (unrouted or open?): _06424__0, _06424__1, ...
  routing     1 shorts: VDD to scan_out[0] on M5 at 30.972 0.156 um
  drc         2 of 'Min. horizontal spacing between M5 : 24nm' at (47.23, 0.10)
  slack       hold/func/FF: -0.001037 ns (at least 0), scan_in[0] to
              g_bank[1].u_bank.previous_set[9]$_DFF_P_/SI

The Verilog error also stopped gatesim on the final netlist, rtl, structure,
crossings, power and ir.

2. Causes and Fixes
===================

Tie cells
---------

The floorplan splits each tie net of the synthesized netlist into groups of
16 loads, and it gave each new tie cell the name of its new net
(``_06424__0``). A Verilog module holds instances and nets in one name
space, so the netlist could not be read. The tie cells are now named
``NET_tieN`` and the shift-input tie ``scan_in_tie_cell``. The final stage
stops if an instance shares a net's name or a net with a load has no wires.

Pins on the supply straps
-------------------------

The pins are placed before the grid, whose M5 straps run to the die edge.
``scan_out[0]`` stood on a VDD strap and ``evt_lane1[5]`` 12 nm from one. Such
pins are now moved in the grid stage, where the straps appear, to the
nearest track that keeps the M5 spacing to every strap and to every pin
already placed.

Hold from the scan inputs
-------------------------

The failing path ran from ``scan_in[0]`` to the first flop of chain 0, on a
late leaf (161.9 ps at FF against 127.9 ps at the reference register). The
flow's last report had it at +7.5 ps. The flow times SS and FF in one
session, so ``at_mean_arrival`` takes the register nearest the mean at both
corners together (``previous_set[226]``, 136.5 ps at FF), while sign-off takes
the nearest at FF alone. The parasitics were not the cause, since the path
read -1.04 ps with the flow's SPEF and with sign-off's. Each scan input now
passes two port buffers, about 12 ps more at FF on a path with 5 ns of shift
budget.

3. Runs That Followed
=====================

- ``tp_slice_route_2``. After the pin move the placement changed, and the
  global route left 62 overflows at one macro's pin corner, where no
  horizontal track passes. Adjustments of 0.10 on M4 and M5 in place of 0.15
  left none.
- ``tp_slice_route_3``. The chains now link the flops of one clock branch
  together. Linked by place alone, the skew between gated subtrees took
  1,870 hold buffers after the clock tree, against 749. The ECO's partial
  route stopped with ``[ERROR DRT-1231] Pin s4_payload[0][17]$_DFF_P_/SE does
  not have access point``. Hold repair had buffered the shift enable tree,
  whose hold sign-off never checks because ``scan_en`` is constant in both
  modes. The flow's own mode now sets no hold check from ``scan_en``, and a
  swap between threshold flavours no longer removes the cell's wires.
- ``tp_slice_route_4``. Extracted setup after detailed routing was -35.3 ps
  at SS. One ECO round aimed at the margin reached +2.5 ps by estimate and
  -13.6 ps once extracted.
- ``tp_slice_route_5``. A second round in the same session stopped in repair
  with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_07752_/Y'``. The stage keeps one round, aimed 20 ps beyond the margin.
- ``tp_slice_route_6``. The round reached -9.6 ps once extracted. Sign-off
  (``build/tp_slice/signoff_a1``) failed on setup (-9.562 ps on the tag loop
  of bank 1, 15 endpoints), clock slew (64.8 ps at TT on one flop), VSS drop
  (1.1007% against 1%, at a row end 4.5 um from the nearest strap), the
  unread ``test_mode`` and rtl.
- ``tp_slice_route_7``. M5 strap pitch 4.32 um in place of 5.4 um, and leaf
  clusters of at most 20 um. The ECO stopped in its only round with
  RSZ-0074 on ``take_loop``'s output net, after a failed rebuffering.
- ``tp_slice_route_8``. Repair on the routed database now leaves out new
  buffers and cloned gates. The ECO met its target, and the final
  extraction read +23.7 ps at SS and +9.4 ps at FF.

Each run after ``tp_slice_route_6`` was built under ``build/tp_slice_b`` and
copied into ``build/tp_slice`` with the stage stamps that make writes.

4. Sign-off of tp_slice_route_8
===============================

``signoff run signoff/tp_slice.toml -j 4 --record`` passed 25 checks
(``build/tp_slice/signoff_a2``). ``test_mode`` is read by no logic, as the
specification states, and is listed under ``[[allow]]``. Two checks failed:

::

  clocks  slew/func/TT: 71.45 ps (at most 60),
          g_bank[0].u_bank.previous_set[105]$_DFF_P_/CLK; 9 of 2411 pins over
  rtl     registers: 16 of 2404 registers' next states differ from the RTL:
          s5_class[0], g_bank[0].u_bank.s3_row[5], g_bank[0].u_bank.s3_row[6], ...
          macros: 16 of 1168 macro inputs differ from the RTL

The slew is that of single flops on a far leaf. ``previous_set[105]`` sits on
a leaf whose buffer and other sinks stand 32.5 um away, and the cluster limit
of 20 um did not prevent it. The rtl check reports ``s2_row[0][5]`` and
``s2_row[0][6]`` without a partner. They hold ``device[1:0]`` of lane 0, which
synthesis merged into ``s2_payload[0][51:50]`` from the same source, and
every register and macro input reported as differing is fed from them.
equiv (layout against synthesis) and gatesim on both netlists pass. The
rows below are kept for the pending list, the second as a fault of the
command. Sign-off refuses to run while both ``tb/pending`` (since removed)
and ``signoff/pending`` exist (SIGNOFF ERROR), and ``tb/pending`` already
held the testbench's row, so the rows are not entered yet.

::

  tp_slice:clocks:slew/*/TT  71.45 ps at TT against 60 on 9 of 2411 flop
      clock pins (worst g_bank[0].u_bank.previous_set[105], which the tree
      builder put on a leaf whose buffer and other sinks stand 32.5 um away)
  tp_slice:rtl  tool: s2_row[0][5] and s2_row[0][6] (device[1:0] of lane 0),
      which synthesis merged into s2_payload[0][51:50] from the same source,
      are reported without a partner, and the 16 registers and 16 macro
      inputs fed by them as differing; equiv of layout against synthesis and
      gatesim on both netlists pass

5. Figures
==========

The sign-off figures before and after are compared in the next table.

================================= ==================== ====================
Figure                            tp_slice_route_1     tp_slice_route_8
================================= ==================== ====================
Checks that could not read final  7                    0
Nets without parasitics           32                   0
Shorts, DRC markers               1, 2                 0, 0
Setup slack, func SS              +3.2 ps              +23.7 ps
Hold slack, func FF               -1.0 ps              +9.4 ps
Clock slew at TT                  55.3 ps              71.5 ps
Static drop (worst rail)          not run              0.74%
Power (workload, TT)              not run              21.6 mW
Cells (placed, no filler)         11,945               10,446
Cell area                         1,799.7 um2          1,667.7 um2
Hold buffers (own check)          2,255 (9.13%)        1,152 (5.04%)
================================= ==================== ====================

6. Open and Unchecked
=====================

- Clock slew at TT on 9 flops. A step after the tree that moves a sink far
  from its leaf buffer to the nearest leaf of the same branch would remove
  it. It was not tried.
- rtl, as a fault of the command. Keeping the names of synthesized flops, or
  not merging equal registers, was not tried.
- The flow's and sign-off's reference registers for port budgets still
  differ. Only the scan inputs carry a fixed allowance.
- The project's scan shift check passed on this database (both chains, 1,206
  and 1,205 flops, a walking one and random bits returned after as many
  cycles). Flat timing of the slice inside the top was not run.
