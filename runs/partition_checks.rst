====================================
Partition Checks on Bad Inputs
====================================

Both checks were run on the placed slice (``6_gpl``, as in CI, and ``7_dpl``
for the keep-out of legal cells), which passes them, and then on bad inputs
made from it in a folder of their own under ``build/``. Each bad input changes
one thing. Every one of them failed, with the lines given below.

1. Constraints
==============

The bad constraints were copies of ``constraints/tp_slice.sdc`` in a scratch
root, read by an unchanged ``scripts/check_flow.tcl``.

- The two output delays of the event ports removed:

  ::

    FAIL constraints (flow): There are 18 unconstrained endpoints. evt_lane0[0]
    FAIL constraints (flow): There are 18 output ports missing set_output_delay. evt_lane0[0]
    [ERROR FLW-0200] check_flow: 36 failures on tp_slice 6_gpl in mode flow

- A port that does not exist (``reset_n``) added to the reset's input delay:

  ::

    [ERROR FLW-0101] constraints/tp_slice.sdc: [WARNING STA-0366] port 'reset_n' not found.

  The same stop applies in every stage, since each reads the constraints
  through the same procedure.

2. Macros
=========

The bad databases were written by an odb script from the placed slice.

- A bank macro moved 2 um from its neighbour's corner:

  ::

    FAIL macro g_bank\[0\].u_bank.g_macro\[0\].u_regfile.u_macro: overlaps g_bank\[0\].u_bank.g_macro\[1\].u_regfile.u_macro

- A bank macro turned to R180, which also moves it onto rows:

  ::

    FAIL macro g_bank\[0\].u_bank.g_macro\[0\].u_regfile.u_macro: orientation R180   (check_flow)
    FAIL macro g_bank\[0\].u_bank.g_macro\[0\].u_regfile.u_macro: orientation R180, allowed R0 MY   (check_floorplan)
    FAIL keep-out: row ROW_132 inside the halo of g_bank\[0\].u_bank.g_macro\[0\].u_regfile.u_macro

3. Supplies
===========

- The VDD pin of one bank macro disconnected:

  ::

    FAIL supply: g_bank\[0\].u_bank.g_macro\[0\].u_regfile.u_macro/VDD not on a POWER net

- Found in development rather than made: the buffers that ``repair_design``
  adds after the power grid were on no supply net, because no stage joined
  them. The first check of the placed slice reported 1,764 such pins
  (``FAIL supply: place1476/VDD not on a POWER net``). Every stage now runs
  ``global_connect`` before it writes its database, and the check has passed
  since.

- Found in development as well: the allocator's grid fell apart into two
  parts, which ``check_power_grid`` reported (``PSM-0069``); see the record
  of the allocator's grid.

- Found in development in the floorplan check: ``place_macro`` moves a macro
  by a few nanometres onto its grid, and the channel blockages of the east
  half of the allocator, drawn from the requested positions, no longer
  covered their channels (``FAIL channel: no soft blockage over the channel
  of g_lane\[4\].u_lane.u_counter.u_macro``). The blockages are now drawn
  between the macros as placed.

4. Floorplan and scan targets
=============================

- One scan flop rebuilt as a plain DFFHQNx1:

  ::

    FAIL scan: g_bank\[0\].u_bank.loop_set\[100\]$_DFF_P_ is a plain DFFHQNx1_ASAP7_75t_L

- The pin of ``rec_in[5]`` moved to the north edge on M5:

  ::

    FAIL pin rec_in[5]: on north, target west

- One scan flop of the legal placement (``7_dpl``) moved 0.54 um beside a
  macro:

  ::

    FAIL keep-out: g_bank\[0\].u_bank.loop_set\[100\]$_DFF_P_ inside the halo of g_bank\[0\].u_bank.g_macro\[0\].u_regfile.u_macro

- A settings file with a utilization of 0.60, a halo of 0.5 um and routing
  up to M6:

  ::

    FAIL settings: core_utilization 0.60, target 0.52
    FAIL settings: macro halo 0.5 um, under 1.0 um
    FAIL settings: routing up to M6, above M5

5. Not covered
==============

The scan chains are not stitched yet, so the checks hold every register to
being a scan flop on ``scan_en`` but trace no chain. Before detailed
placement the checks judge the macros, rows and grid, and leave the standard
cells' legality and rail contacts to the check of ``7_dpl``.
