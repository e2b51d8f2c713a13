=================================================
Chaudiere-TP Tier Partitioner Integration Notes
=================================================

.. sectnum::

Block
=====

The tier partitioner is delivered as one hard block, ``tp_top``, with four
``tp_slice`` partitions and one ``tp_alloc`` partition hardened inside it. It
is built in ASAP7 for 1.0 GHz at the SS corner, with its signals routed up to
M7 and its power on an M8 and M9 mesh. Records enter on the west edge,
annotated records and quotas leave on the east edge, and APB, clocks, resets
and test pins lie on the south edge. The delivered build has ``WAYS`` = 16,
which the INFO register reports.

The ports, their protocols and the outcome of every conflict are given in the
Chaudiere-TP Interfaces document, and the behaviour behind them in the
Chaudiere-TP Specification. The block is signed off at every level (run
record Clean Release Run). The figures below come from the final databases of the
closing runs ``tp_top_close_1``, ``tp_slice_close_1`` and
``tp_alloc_close_1``, which ``make signoff`` built from an empty ``build/``,
and from the sign-off and hand-off runs on them, except in section Power,
whose drops come from the clean release build (``tp_top_clean_1``,
``tp_slice_clean_1`` and ``tp_alloc_clean_1``). Each figure names its run.

Outline and Pins
================

Outline
-------

The block is a rectangle of 240.192 x 300.240 um (72,115 um\ :sup:`2`, height
to width 1.250) with its origin at the south-west corner. The LEF view gives
the outline as its size and closes every routing layer over the block except
at the pins, so the chip must not route across it. The partitions inside are
placed as given in the next table (run ``tp_top_close_1``).

================ ================ =============== =============================
Instance         x (um)           y (um)          Orientation
================ ================ =============== =============================
u_slice_0        29.6 to 114.7    213.3 to 298.6  R0
u_slice_2        125.5 to 210.7   213.3 to 298.6  R0
u_alloc          44.0 to 196.2    121.2 to 204.7  R0
u_slice_1        29.6 to 114.7    27.3 to 112.6   MX
u_slice_3        125.5 to 210.7   27.3 to 112.6   MX
================ ================ =============== =============================

Pins
----

Every signal pin is a rectangle at the die edge, on M4 on the west and east
edges and on M5 on the south edge. The supply pins are the M9 straps of the
mesh. The pins of the final database of run ``tp_top_close_1`` are given in
the next table, with their spans along the edge. Each record port lies in one
block of pins beside the row of its slice, except for one bit of
``rec_in_p0`` at y = 234.7 um and one of ``rec_out_p1`` at y = 89.3 um.

==================================== ======= ====== ========================= =======
Ports                                Count   Edge   Span (um)                 Layer
==================================== ======= ====== ========================= =======
rec_in_p0                            112     west   y 213.3 to 223.9          M4
rec_in_p2                            112     west   y 224.0 to 234.6          M4
rec_in_p1                            112     west   y 102.0 to 112.6          M4
rec_in_p3                            112     west   y 91.2 to 101.9           M4
rec_out_p0                           122     east   y 213.3 to 224.9          M4
rec_out_p2                           122     east   y 225.0 to 236.7          M4
rec_out_p1                           122     east   y 101.1 to 112.6          M4
rec_out_p3                           122     east   y 89.4 to 101.0           M4
quota_valid, quota_data, quota_ready 34      east   y 148.5 to 151.7          M4
apb_*, pclk, presetn                 87      south  x 117.2 to 126.1          M5
clk, rst_n                           2       south  x 120.1 and 125.3         M5
scan_en, test_mode                   2       south  x 59.8 to 59.9            M5
scan_in, scan_out                    24      south  x 2.0 to 157.5            M5
VDD, VSS                             2       none   44 straps each            M9
==================================== ======= ====== ========================= =======

``make handoff`` reads the LEF back in OpenROAD and the GDS in KLayout and
compares them with the final database (size, pins, directions, layers and
shapes, and each pin's label on its layer inside its shape in the GDS). On
the views of the closing runs (``make handoff`` at ``aa27dc4``) the LEF held
1,087 pins against 1,087 in the database, each with the database's direction,
layer and shape, and the GDS had 1,087 of 1,087 pins labelled. Sign-off's
``lvs`` check of ``tp_top_close_1`` also found every one of the 1,087 ports
labelled on its pin.

Power
=====

The block has one supply (``VDD`` and ``VSS``). The partitions have their grids
on M1 to M5 with power pins on M5, and the top has a mesh on M8 and M9 with via
stacks down to them. The M9 straps are 1.6 um wide and one strap of each rail
stands every 5.4 um, so that every 16 um pad covers two or three whole M9
straps of its own rail.

The plan assumes flip-chip bumps on a 50 um pitch, alternating ``VDD`` and
``VSS``, in an array of 5 x 6 bumps (15 for each rail) whose first bump is at
(20.1, 25.1) um. Sign-off feeds the grid at five points along each M9 strap of
the pad's rail that lies wholly under each 16 um pad (210 points on each
rail). A chip that places its bumps differently must give the M9 straps at
least the same sources.

The 3% static IR drop limit is shared between the levels, because their drops
add. The shares and the drops measured by sign-off on the workload of the
testbench are given in the next table.

============ ========= ============================ ===============================
Level        Share     Static drop                  Run
============ ========= ============================ ===============================
tp_top       2%        1.39% (worst rail)           ``tp_top_clean_1``, sign-off
                                                    ``build/tp_top/signoff``
tp_slice     1%        0.74% (VDD), 0.68% (VSS)     ``tp_slice_clean_1``, sign-off
                                                    ``build/tp_slice/signoff``
tp_alloc     1%        0.44% (worst rail)           ``tp_alloc_clean_1``, sign-off
                                                    ``build/tp_alloc/signoff``
Sum          3%        2.13% (top and slice)        ``make ir-sum`` in ``make
                                                    signoff`` at ``972910d``
============ ========= ============================ ===============================

Every level meets its share, and the sum is within 3%. The allocator's
memory channels end their rows at the halos, and each open end of a channel
gets a strap pair of its own, which took the allocator from 1.0091% on
``VDD`` (``tp_alloc_close_1``) to 0.44%. Its worst points now lie at clock
buffers in the strip above the memory row. The top's worst points lie over
``u_slice_2`` on ``VDD`` and at the clock buffer ``clock_balance_0_8`` at
(27.9, 231.7) um on ``VSS``. The block draws 122.8 mW on that workload at
TT (run ``tp_top_close_1``), of which 108.7 mW are the partitions with their
memories. The memory macros are estimated at 1.2 mW for each
``fakeregfile_128x64`` and 1.5 mW for the ``fakeram_256x64``, 49.5 mW in all,
so all power and drop figures are estimates.

Clocks
======

Clocks and tree
---------------

The block has two clocks, which are asynchronous to each other, as given in the
next table.

======== ============== =============== ============================ =====================
Clock    Period (func)  Period (shift)  Uncertainty (hold, setup)    Domain
======== ============== =============== ============================ =====================
clk      1.0 ns         10 ns           10 ps, 30 ps                 records, quotas,
                                                                     partitions
pclk     10 ns          10 ns           10 ps, 30 ps                 APB port
======== ============== =============== ============================ =====================

``clk`` enters at x = 120.1 um on the south edge. A root buffer beside the pin
drives a scripted H-tree on M7 (vertical) and M6 (horizontal), which brings the
clock to one tap per partition and one tap per region of the top (west
stations, east stations, central channel and south strip). Each partition
builds its own tree from its ``clk`` pin, and each region has a tree below its
tap. ``pclk`` clocks only the APB side of the south strip and has a plain tree
from its pin. The block's views are characterized with an ideal edge at the
clock pins, so the chip should drive ``clk`` from a strong buffer close to the
pin.

Measured tree
-------------

The flat report (``make flat-report``) times the final netlists of all levels
with sign-off's extracted parasitics, one corner a session, and lists the
routed wires of every H-tree net. Its figures on the final databases named in
the Block section (``make flat-report`` at ``abe461d``) are given in the next
table.

===================================== ============ ============ ========
Figure                                SS           FF           Limit
===================================== ============ ============ ========
H-tree tap arrival, earliest          174.2 ps     117.9 ps     n/a
H-tree tap arrival, latest            186.6 ps     124.8 ps     n/a
Tap spread                            12.4 ps      6.9 ps       15 ps
Insertion from the pin to any flop    503.5 ps     323.3 ps     600 ps
Skew at the flops (clk)               54.8 ps      45.8 ps      100 ps
Insertion and skew (pclk)             109.7, 6.2   61.1, 5.1    n/a
===================================== ============ ============ ========

The earliest tap is ``u_alloc/clk`` at both corners, and the latest is
``clock_tap_centre`` at SS and ``clock_tap_south`` at FF. Every figure is
within its limit. The latest flops are the allocator's at both corners
(``g_lane[2].u_lane.wb_data[57]`` at SS), and the flops' arrivals at SS span
448.7 to 503.5 ps. Every port budget counts from the mean clock arrival at
the block's registers, so the chip's tree must balance the block's ``clk``
pin against the neighbours' registers with that latency and not with the pin
alone. The top's sign-off run of ``tp_top_close_1`` (``build/tp_top/signoff``)
reports a mean ``clk`` arrival of 434.7 ps at SS at its own registers.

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

===================================== ======== ============ ============ ==============================
Ports                                 Mode     Input delay  Output delay Left inside the block
===================================== ======== ============ ============ ==============================
rec_in_p0 to rec_in_p3                func     450 ps                    520 ps to the input station
rec_out_p0 to rec_out_p3              func                  500 ps       470 ps from the output station
quota_valid, quota_data               func                  400 ps       570 ps from the quota station
quota_ready                           func     450 ps                    520 ps to the quota FIFO pop
apb_p* inputs and outputs             func     4 ns         4 ns         5.97 ns, on pclk
scan_en, test_mode, scan_in, scan_out shift    4 ns         4 ns         5.97 ns
===================================== ======== ============ ============ ==============================

The figure left inside is the period less the outside delay and 30 ps of setup
uncertainty. Note that ``quota_ready`` is not registered at the port. It pops
the quota FIFO directly, and only the credits to the allocator are registered.
Record inputs have no backpressure, and the quota consumer may hold
``quota_ready`` low for any time, at the cost of held epochs that count as
overruns.

Constraints by Mode
===================

The hand-off holds one SDC for each level and mode (``LEVEL_func.sdc`` and
``LEVEL_shift.sdc``). Each is written by OpenROAD's timer from the project's
constraints as they are read on the final database with both corners loaded,
so it contains plain commands and names the reference register of each
port budget by its clock pin (``-reference_pin``). The top's func SDC of
``tp_top_close_1`` counts its ``clk`` budgets from
``g_port[3].u_east.g_lane[0].valid_q$_SDFF_PN0_/CLK`` and its ``pclk``
budgets from ``u_apb_pclk.u_ack_sync.q$_DFF_P_/CLK``. Both
modes set 5% OCV early and late on cells and nets, and 10% on the memories,
whose views are typical only.

The two modes differ only in the clock period and the test controls, as given
in the next table.

======= ============ ============ ============== ===========================
Mode    clk period   pclk period  scan_en,       Budgets that bind
                                  test_mode
======= ============ ============ ============== ===========================
func    1.0 ns       10 ns        0, 0           records, quotas, APB
shift   10 ns        10 ns        1, 1           scan ports
======= ============ ============ ============== ===========================

Every port keeps its delays in both modes on its own clock, so nothing is left
unconstrained. The exceptions of the top and their reasons are given in the
next table.

+-------------------------------------------------+---------+---------------------------------------------+
| Exception                                       | Mode    | Reason                                      |
+=================================================+=========+=============================================+
| ``set_case_analysis`` on scan_en and test_mode  | both    | Both are static within a mode.              |
+-------------------------------------------------+---------+---------------------------------------------+
| multicycle 10 (setup) and 9 (hold) from         | func    | Scan data moves only at the tester's 10 ns  |
| scan_in[0] to scan_in[10] and to scan_out[0]    |         | rate, and the SI arcs of the flops ignore   |
| to scan_out[10]                                 |         | SE, so the clk chains get ten cycles there. |
+-------------------------------------------------+---------+---------------------------------------------+
| ``set_max_delay 1000 -ignore_clock_latency``    | both    | Each crossing enters a two-stage            |
| between clk and pclk, both ways, with           |         | synchronizer or carries data that a         |
| ``set_false_path -hold``                        |         | synchronized handshake holds steady.        |
+-------------------------------------------------+---------+---------------------------------------------+
| ``set_max_delay 1000 -ignore_clock_latency``    | both    | Both are asynchronous pins that feed only   |
| from rst_n and presetn, with                    |         | their own two-stage synchronizers, and the  |
| ``set_false_path -hold``                        |         | bound keeps each wire within one period.    |
+-------------------------------------------------+---------+---------------------------------------------+

The partitions' SDCs count their port budgets from the mean clock arrival at
their own registers, with 570 ps of input delay and 600 ps of output delay in
func for the other side of the boundary, and they hold no exception beyond
the test controls.

Test Mode and Scan
==================

Every register is an ``SDFHx1_ASAP7_75t_R`` scan flop, and clock gates are
``ICGx1_ASAP7_75t_R`` with their test enable driven by ``scan_en``.
``test_mode`` is a static input for the chip's test controller and is not read
by the logic of the block. Shift runs in the ``shift`` mode, with ``scan_en``
and ``test_mode`` both 1 and both clocks at 100 MHz.

The 12 chains are stitched after placement and stay within one clock domain
and one level. Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. The
chains of the final netlists of the runs named in the Block section, as the
scan shift check (``scripts/scan_shift.py``) traces them, are given in the
next table.

======= ============== ======== ========= ==============================
Chain   Level          Clock    Flops     Pattern at ``scan_out``
======= ============== ======== ========= ==============================
0       u_slice_0      clk      1,206     upright
1       u_slice_0      clk      1,205     inverted
2       u_slice_1      clk      1,206     upright
3       u_slice_1      clk      1,205     inverted
4       u_slice_2      clk      1,206     upright
5       u_slice_2      clk      1,205     inverted
6       u_slice_3      clk      1,206     upright
7       u_slice_3      clk      1,205     inverted
8       u_alloc        clk      1,748     upright
9       u_alloc        clk      1,748     upright
10      tp_top         clk      2,472     upright
11      tp_top         pclk     90        upright
======= ============== ======== ========= ==============================

The chains hold all 15,702 scan flops. The longest chain sets the shift time,
2,472 cycles of 10 ns. In an Icarus simulation of the final netlists in the
shift mode, each chain returned a walking one and random bits after its
length, with the polarity of the table (scan shift check of
``make design-checks`` at ``abe461d`` on the databases named in the Block
section).

In a partition, chain 0 takes the flops of the west half and chain 1 those of
the east half. Within a half the flops of one clock branch (the root or one
clock gate) are linked together, walked up and down in columns so that each
branch starts and ends near the scan pins on the band side. The top's chains
start at their input pin and take the nearest free flop next. The scan flop
has only an inverting output (QN), so each link of a chain inverts the data,
and a chain with an odd number of flops delivers its pattern inverted at
``scan_out``. The test program must take each flop's place and polarity from
the delivered netlist.

Hand-off
========

``make handoff`` collects the views of all levels under ``build/handoff``,
reads each one back with the tool that will use it, and fails when a check
fails. A partition's views are the copies that the top was built and signed
off with. Each level's folder holds a manifest with each file, its corner or
mode, its source, the run and the commit that recorded it, and its digest. The
views are given in the next table.

================ ============================== ====================================================
View             Files                          Source and read-back
================ ============================== ====================================================
GDS              ``LEVEL.gds``                  final GDS, the one sign-off read, with empty
                                                memory cells, since the kit has no layout for
                                                them. Top cell, die box and pin labels read in
                                                KLayout.
LEF              ``LEVEL.lef``                  abstract with pins, obstructions and power pins.
                                                Size, pins, directions, layers and shapes read in
                                                OpenROAD against the final database.
Liberty          ``LEVEL_SS.lib``, ``_TT``,     timing model of one corner a file, written in a
                 ``_FF``, and                   session of that corner alone with the
                 ``LEVEL_SS_early.lib``,        constraints' OCV and the data ports' drivers.
                 ``_TT_early``, ``_FF_early``   The early arcs are in the second file, which
                                                is read with ``read_liberty -min``. Pins read
                                                in OpenSTA against the final database.
Netlist          ``LEVEL.v``                    sign-off's netlist of the final database, with the
                                                scan chains stitched
SPEF             ``LEVEL_SS.spef``, ``_TT``,    sign-off's extraction of the final database. ASAP7
                 ``_FF``                        has one set of extraction rules, so the three
                                                files are equal.
SDC              ``LEVEL_func.sdc``,            written as in section Constraints by Mode. Read
                 ``LEVEL_shift.sdc``            back in OpenSTA on the final netlist without a
                                                warning.
================ ============================== ====================================================

Each partition's Liberty is compared with the flat timing of its final netlist
and SPEF at SS and FF. Both sessions read the delivered func SDC without its
port delays and uncertainty, put all ports at the ideal edge of ``clk``, and
compare the slack of each port's setup and hold check and of each output's
late and early arc. The view side reads each view with ``read_liberty -max``
and its early file with ``-min``, as the top's flow does. The clock pin has no
driving cell on either side, because the views are written without one and
the top drives that pin from an H-tree buffer. A difference above 10 ps fails.
The results on the views of the final databases of ``tp_slice_close_1`` and
``tp_alloc_close_1`` are given in the next table (``make handoff`` at
``aa27dc4``).

=========== ======= ================ ============== ========================================
Partition   Corner  Port figures     Over 10 ps     Largest difference
=========== ======= ================ ============== ========================================
tp_slice    SS      530              0              -6.6 ps, early arc of evt_lane0[1]
tp_slice    FF      530              0              +8.4 ps, late arc of evt_lane0[1]
tp_alloc    SS      486              0              +3.0 ps, late arc of quota_data[29]
tp_alloc    FF      486              0              +2.7 ps, setup of cfg_pages_per_way[4]
=========== ======= ================ ============== ========================================

Every figure is within the limit. The views of the runs before, written
without the constraints' OCV and with the late clock-to-output arc alone, were
up to 28.9 ps (``tp_slice_tree_3``) and 36.3 ps (``tp_alloc_route_11``)
optimistic at SS.

Each check of ``make handoff`` was shown to fail on a bad input with ``make
handoff-fault``, which reads a copy of a delivered view with one fault made by
a case in ``tests/cases``. The cases and the failures seen on the views of the
closing runs are given in the next table. The delivered view passed each
check (9 of 9 items).

========================== ============================== ============================================
Case                       Fault                          Failure seen
========================== ============================== ============================================
handoff_liberty_arc.txt    clock-to-output of             late arc of rec_out[0] 24.8 ps off, the
                           ``rec_out[0]`` 25 ps later     other ports as before
                           in the slice's SS view
handoff_lef_pin.txt        ``rec_in[0]`` of the slice's   1 pin differs from the database, rec_in[0]
                           LEF moved 0.432 um
handoff_gds_label.txt      label of ``quota_valid``       247 of 248 pins labelled, quota_valid
                           removed from the allocator's   missing
                           GDS
handoff_sdc_port.txt       a delay on ``scan_in[12]``     1 warning while read, port scan_in[12]
                           added to the top's shift SDC   not found
========================== ============================== ============================================

The hand-off also holds the H-tree script (``flow/tp_top/cts.tcl``), the
budgets per partition in the Chaudiere-TP Floorplan and Clocking document,
section Budgets, and the flat report of section Measured tree.

Estimates and Items Not Checked
===============================

The kit's memory macros have typical-only timing views. Sign-off applies a 10%
derate to them at every corner, and every figure that rests on them (the tag
loop, the counter loop and the hold at the macro inputs) is an estimate. The
flat report and the Liberty comparison mark a worst path through a memory pin
as an estimate, and none of their worst figures passes one. The top's Liberty
views are timed with the partitions as their views, so all figures of those
views are estimates. The macros' Liberty power tables are placeholders, so
sign-off reads copies without their internal-power groups and adds the
estimates of the Power section.

The following was not checked or does not meet its limit:

- Sign-off's DRC deck ran on 155 of the top's 775 windows, drawn by
  sign-off, and found no marker outside the 16 rules that stock blocks break
  too, which it does not judge (``tp_top_close_1``). The other windows were
  not checked.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells'
  pins and found no open or short, and no device was extracted.
- The design holds 73,300 cells at synthesis against the estimate of about
  110,000 in the Chaudiere-TP Specification, with ``WAYS`` at its maximum of
  16. No logic was added to reach the estimate.
- The Liberty views were compared with the netlists only at SS and FF, in func
  mode. The TT views were read back but not compared, and no top view was
  compared with flat timing.
- The Liberty views list ``VDD`` and ``VSS`` as input pins without arcs, and
  not as supply pins.
- The release's ``build/`` did not begin empty, and the allocator's tree
  stage does not repeat exactly at its pinned thread count, so a rebuild
  from an empty ``build/`` may differ from the release (run record Allocator
  Static Drop, section Repeatability).
