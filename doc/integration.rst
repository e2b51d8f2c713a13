=================================================
Chaudiere-TP Tier Partitioner Integration Notes
=================================================

.. sectnum::

Block
=====

The tier partitioner is delivered as one hard block, ``tp_top``, with four
``tp_slice`` partitions and one ``tp_alloc`` partition hardened inside it. It
is built in ASAP7 for 1.0 GHz at the SS corner, about 240 x 295 um, with its
signals routed up to M7 and its power on an M8 and M9 mesh. Records enter on
the west edge, annotated records and quotas leave on the east edge, and APB,
clocks, resets and test pins lie on the south edge. The delivered build has
``WAYS`` = 16, which the INFO register reports.

The ports, their protocols and the outcome of every conflict are given in the
Chaudiere-TP Interfaces document, and the behaviour behind them in the
Chaudiere-TP Specification.

Clocks
======

The block has two clocks, which are asynchronous to each other, as given in the
next table. Both pins lie on the south edge, ``clk`` at its centre.

======== ============== =============== ============================ =====================
Clock    Period (func)  Period (shift)  Uncertainty (hold, setup)    Domain
======== ============== =============== ============================ =====================
clk      1.0 ns         10 ns           10 ps, 30 ps                 records, quotas,
                                                                     partitions
pclk     10 ns          10 ns           10 ps, 30 ps                 APB port
======== ============== =============== ============================ =====================

The block is timed at the kit's SS (0.63 V, 100 C), TT and FF corners with 5%
OCV early and late. Its targets inside are at most 600 ps of insertion from the
``clk`` pin to any flop at SS and at most 100 ps of skew at the flops. The
README gives the measured figures. The delivered Liberty view carries the clock
latency, which the chip's tree must balance against the
neighbours' registers, because every port budget counts from the mean clock
arrival at the block's port registers.

Resets
======

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are active low and
asynchronous at the pins. Each is synchronized inside the block by two flops of
its own domain, and the logic is reset synchronously, so both assertion and
release need the clock of that domain running. The minimum lengths are given in
the next table.

========= ============================== =========================================
Reset     Minimum low time               Clocks
========= ============================== =========================================
rst_n     4 pclk periods (40 ns)         clk and pclk running
presetn   4 pclk periods (40 ns)         clk and pclk running
========= ============================== =========================================

At power-up both resets must be held low for at least that time with both
clocks running. After ``rst_n`` the block initializes its memories on its own.
Records pass with class 31 until the tag banks are swept, and the epoch timer
starts about 264 cycles after the reset ends. The resets may be asserted and
released in either order, and each may be asserted alone at any time. What
each does alone is stated in the Chaudiere-TP Specification, section What each
reset does alone.

Port Timing
===========

The port budgets are given in the next table. Each delay is the time that the
outside uses, counted from the mean clock arrival at the block's port
registers, with a minimum of 0 ns. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output sees 4 fF, because the neighbours are
on-die logic.

=============================== ======== ============ ============ ==============================
Ports                           Mode     Input delay  Output delay Left inside the block
=============================== ======== ============ ============ ==============================
rec_in_p0 to rec_in_p3          func     450 ps                    520 ps to the input station
rec_out_p0 to rec_out_p3        func                  500 ps       470 ps from the output station
quota_valid, quota_data         func                  400 ps       570 ps from the quota station
quota_ready                     func     450 ps                    520 ps to the quota FIFO pop
apb_p* inputs and outputs       func     4 ns         4 ns         5.97 ns, on pclk
scan_en, test_mode, scan_in,    shift    4 ns         4 ns         5.97 ns
scan_out
=============================== ======== ============ ============ ==============================

The figure left inside is the period less the outside delay and 30 ps of setup
uncertainty. Note that ``quota_ready`` is not registered at the port. It pops
the quota FIFO directly, and only the credits to the allocator are registered.
Record inputs have no backpressure, and the quota consumer may hold
``quota_ready`` low for any time, at the cost of held epochs that count as
overruns.

Scan
====

Every register is an ``SDFHx1_ASAP7_75t_R`` scan flop, and clock gates are
``ICGx1_ASAP7_75t_R`` with their test enable driven by ``scan_en``. The 12
chains are stitched after placement and stay within one clock domain and one
level, as given in the next table.

============ ========================= ==========
Chains       Level                     Clock
============ ========================= ==========
0 to 7       u_slice_0 to u_slice_3,   clk
             two chains each
8, 9         u_alloc                   clk
10           tp_top                    clk
11           tp_top                    pclk
============ ========================= ==========

Shift runs in the ``shift`` mode, with ``scan_en`` and ``test_mode`` both 1 and
both clocks at 100 MHz. The scan flop has only an inverting output (QN), so
every link of a chain inverts the data. A chain with an odd number of flops
delivers its pattern inverted at ``scan_out``, and the test program must take
each flop's polarity from the stitched netlist, which also gives the chain
lengths.

Power
=====

The block has one supply (``VDD`` and ``VSS``). The partitions have their grids
on M1 to M5 with power pins on M5, and the top has a mesh on M8 and M9 with via
stacks down to them. The plan assumes flip-chip bumps on a 50 um pitch,
alternating ``VDD`` and ``VSS``, with 16 um pads, and sign-off feeds the grid
at source points along the M9 straps under each pad. A chip that places its
bumps differently must give the M9 straps at least the same sources.

The 3% static IR drop is shared as 2% for the top and 1% for each partition.
The memory macros are estimated at 1.2 mW for each ``fakeregfile_128x64`` and
1.5 mW for the ``fakeram_256x64``, 49.5 mW in all. The logic's power is
measured on the sustained workload of the testbench and recorded with the
sign-off runs.

Hand-off
========

The Makefile builds the views of the next table for the top and for each
hardened partition.

================ =================================================================
View             Contents
================ =================================================================
Database         OpenROAD database of each level after routing
GDS              layout of each level, with empty cells for the memory macros,
                 which have no layout in the kit
LEF              abstract of each level, with pins, obstructions and power pins
Liberty          timing model of each level at SS, TT and FF, one corner per file
Netlist          Verilog netlist of each level, with scan chains stitched
SPEF             extracted parasitics of each level at each corner
SDC              constraints of each level for the func and shift modes
================ =================================================================

The Liberty views are written one corner per session and from constraints
without a driving cell on the clock port, because several loaded corners or a
driving cell on the clock port give wrong clock-to-output arcs. The hand-off
also holds the H-tree script, the budgets per partition in the Chaudiere-TP
Floorplan and Clocking document, and a flat report of tap spread and
inter-partition hold at SS and FF.

Estimates
=========

The kit's memory macros have typical-only timing views. Sign-off applies a 10%
derate to them at every corner, and every figure that rests on them (the tag
loop, the counter loop and the hold at the macro inputs) is an estimate. The
macros' Liberty power tables are placeholders, so sign-off reads copies without
their internal-power groups and adds the estimates of the Power section. Every
power and IR-drop figure that includes the macros is therefore an estimate as
well.
