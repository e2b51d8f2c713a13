========================================
Chaudiere-TP Tier Partitioner Interfaces
========================================

.. sectnum::

Top Ports
=========

The ports of ``tp_top`` are listed by interface in the next table. Inputs have
a budget only in the modes shown.

=========== ==================================================== ====== ====== ==================================
Interface   Ports                                                Dir    Edge   Budget
=========== ==================================================== ====== ====== ==================================
Records in  rec_in_p0 to rec_in_p3 [111:0]                       in     West   input 450 ps, func
Records out rec_out_p0 to rec_out_p3 [121:0]                     out    East   output 500 ps, func
Quotas      quota_valid, quota_data[31:0]                        out    East   output 400 ps, func
Quotas      quota_ready                                          in     East   input 450 ps, func
APB         apb_psel, apb_penable, apb_pwrite, apb_paddr[15:0],  in     South  4 ns, func
            apb_pwdata[31:0]
APB         apb_prdata[31:0], apb_pready, apb_pslverr            out    South  4 ns, func
Clocks      clk, pclk                                            in     South  none
Resets      rst_n, presetn                                       in     South  none
Test        scan_en, test_mode, scan_in[11:0]                    in     South  4 ns, shift
Test        scan_out[11:0]                                       out    South  4 ns, shift
=========== ==================================================== ====== ====== ==================================

Scan chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 2\ *s* and
2\ *s*\ +1 lie in ``u_slice_s``, chains 8 and 9 in ``u_alloc``, chain 10 in the
top's ``clk`` domain and chain 11 in its ``pclk`` domain.

Quota stream protocol
---------------------

``quota_valid`` and ``quota_data`` come from registers, and ``quota_ready``
reaches only the pop of the quota station. A word transfers at each edge where
``quota_valid`` and ``quota_ready`` are both high. Once ``quota_valid`` is high,
it and ``quota_data`` hold until the word transfers, unless ``rst_n`` intervenes.
Every epoch sends exactly 16 words, device 0 first, and the words of two epochs
never interleave. ``quota_ready`` may change at any edge and may stay low for
any time. No word transfers while ``rst_n`` is low, so the consumer must ignore
``quota_valid`` and ``quota_data`` from the fall of ``rst_n`` until it rises.

Tag Slice Ports
===============

The ports of ``tp_slice`` are listed in the next table.

================= ========= ====== ==============================================================
Port              Width     Dir    Meaning
================= ========= ====== ==============================================================
clk               1         in     main clock
rst_n             1         in     synchronized reset from the top, registered at the boundary
cfg_port          2         in     port number *p*, tied at the top
cfg_sample_shift  3         in     sample shift k
rec_in            112       in     two records from the middle station
rec_out           122       out    two annotated records to the middle station
evt_lane0         9         out    event of lane 0, {valid, write, device[1:0], position[4:0]}
evt_lane1         9         out    event of lane 1
stat_drop         1         out    a lane 1 lookup was dropped
stat_bind_err     2         out    a valid record was bound wrongly, one bit a lane
scan_en           1         in     scan shift enable
test_mode         1         in     test mode
scan_in           2         in     scan chain inputs
scan_out          2         out    scan chain outputs
================= ========= ====== ==============================================================

The slice registers ``rst_n``, ``cfg_port``, ``cfg_sample_shift`` and ``rec_in``
at its boundary. A record sampled at ``rec_in`` at edge *m* leaves ``rec_out``
at edge *m*\ +5, with its event on ``evt_lane0`` or ``evt_lane1`` and its bits
of ``stat_drop`` and ``stat_bind_err``. From the edge after the first at which
``rst_n`` is sampled low, the valid bits of ``rec_out``, ``evt_lane0`` and
``evt_lane1``, ``stat_drop`` and ``stat_bind_err`` are low. With X the first
edge at which ``rst_n`` is sampled high, records are taken from edge X+1 and
can be lookups from edge X+136.

Allocator Ports
===============

The ports of ``tp_alloc`` are listed in the next table.

================== ========= ====== ===========================================================
Port               Width     Dir    Meaning
================== ========= ====== ===========================================================
clk                1         in     main clock
rst_n              1         in     synchronized reset from the top, registered at the boundary
evt_0 to evt_7     9 each    in     event of counter lane 2s+l from slice s, lane l
cfg_epoch_cycles   32        in     epoch length in cycles
cfg_decay_shift    5         in     decay shift s
cfg_read_weight    8         in     weight of reads
cfg_write_weight   8         in     weight of writes
cfg_total_ways     9         in     ways to give out at each epoch
cfg_pages_per_way  24        in     pages in one way
reg_req            1         in     register read request, held until reg_ack
reg_addr           12        in     register read address, see below
reg_ack            1         out    one-cycle pulse, reg_rdata valid
reg_rdata          32        out    register read data
quota_valid        1         out    quota word valid, one word a cycle at most
quota_data         32        out    quota word {device[3:0], pages[27:0]}
quota_credit       1         in     one FIFO entry freed at the top
scan_en            1         in     scan shift enable
test_mode          1         in     test mode
scan_in            2         in     scan chain inputs
scan_out           2         out    scan chain outputs
================== ========= ====== ===========================================================

``reg_addr`` bit 11 selects a counter word, with bits 10:0 equal to
``{lane[2:0], device[1:0], position[4:0], half}``. With bit 11 low, bits 3:0
select an allocator register: 0 to 7 the lost-event count of a lane, 8 the
overrun count, 9 the epoch count and 10 the status word (bit 0 clear done,
bit 1 epoch running). The top drops ``reg_req`` to cancel a read. A read that
has already taken a counter port still returns ``reg_ack`` within four cycles,
and the top ignores it.

The allocator registers ``evt_0`` to ``evt_7``, ``reg_req``, ``reg_addr``,
``quota_credit`` and ``cfg_epoch_cycles`` at its boundary. An event sampled at
edge *m* takes its lane's read port at edge *m*\ +1, and a ``quota_credit``
sampled at edge *m* is counted from edge *m*\ +1. A ``cfg_epoch_cycles`` value
sampled at edge *m* is compared from edge *m*\ +1, so a value that the timer has
already reached raises the tick at edge *m*\ +2. The other ``cfg_`` inputs are
sampled at the scan start. ``reg_addr`` is valid at the first edge at which
``reg_req`` is sampled high. ``reg_req`` is held until ``reg_ack``, or dropped to
cancel a waiting read, and is sampled low at one edge at least between two
reads. A read of an allocator register sampled at edge *m* is answered at edge
*m*\ +1 with the value held at edge *m*.

Requests That Meet
==================

This section gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free. Every outcome follows from the
rules of the Chaudiere-TP Specification. Edges n, e, R and S are those of its
sections Pipeline, Counters, Reset timing and Epoch steps.

Tag banks
---------

Lookups meet in a tag bank as given in the next table.

==== ============================================ ==============================================================
Case Requests                                     Outcome
==== ============================================ ==============================================================
B1   Lookups to one set at different edges, on    The later lookup sees the update of the earlier one, from the
     one lane or on both lanes                    forwarding registers when the reads are one or two edges apart
                                                  and from the bank otherwise. Lookups to one set take effect in
                                                  the order of their edges, and their classes are those of
                                                  serial processing.
B2   Lookups of lane 0 and lane 1 to one bank at  Lane 0 is served. Lane 1 leaves with class 30, sends no event,
     one edge, to one set or to two               pulses ``stat_drop`` and adds one to DROP_COUNT.
B3   A lane 0 record that is not a lookup (valid  Lane 1 is served.
     low, not sampled, wrongly bound, or sampled
     before R+136) and a lane 1 lookup to the
     same bank
B4   Lookups of lane 0 and lane 1 to different    Both are served. They touch different sets, so their order is
     banks at one edge                            free.
B5   Records of different ports with one page     Each slice holds the sets of its own devices only, so the
     address                                      records never meet and their order is free.
B6   Lookups and the initialization sweep         They never meet, because the sweep ends before the first
                                                  lookup.
==== ============================================ ==============================================================

Counter lanes
-------------

Operations meet on the read port of a counter lane as given in the next table.

==== ============================================ ==============================================================
Case Requests                                     Outcome
==== ============================================ ==============================================================
C1   Events to one counter word at consecutive    Each is counted. The operations of a lane act in the order of
     edges                                        their read edges, through forwarding.
C2   Events of the two lanes of a slice, or of    They use different counter macros, so their order is free. The
     different slices, at one edge                histogram adds the two lanes of a slice.
C3   Epoch scan, register read and event on one   The scan takes the port, then the register read, then the
     lane at one edge                             event. An event that loses the port is lost and adds one to
                                                  the lane's LOST_EVENT_COUNT. Every event of lane 2s or 2s+1
                                                  whose read edge falls in S+68s to S+68s+67 is lost.
C4   A waiting register read and events on its    The read takes the first edge without an event, or the port
     lane                                         anyway after waiting 32 cycles, and the event of that edge is
                                                  then lost. The edge is not predictable from outside, because
                                                  the APB clock is asynchronous.
C5   A register read and the epoch scan on one    The read waits until the scan has left the lane. That wait
     lane                                         counts towards the 32 cycles of case C4.
C6   A register read and other operations on the  The read returns the count after every operation on the word
     same counter word                            with an earlier read edge and before every later one, so a
                                                  read after the word's scan returns the decayed count.
C7   A counter read and the clear sweep           The read waits, with ``apb_pready`` low, until the clear has
                                                  ended. Its 32 cycles of case C4 start only then.
C8   Events and the clear sweep                   They never meet, because the counter macros are clear before
                                                  the first event.
==== ============================================ ==============================================================

Epoch engine and configuration
------------------------------

Configuration writes and ticks meet the epoch engine as given in the next table.

==== ============================================ ==============================================================
Case Requests                                     Outcome
==== ============================================ ==============================================================
E1   A write of CFG_DECAY_SHIFT, CFG_READ_WEIGHT, The epoch uses the values present at its scan start S for
     CFG_WRITE_WEIGHT, CFG_TOTAL_WAYS or          every step, quota words included. A value that arrives after S
     CFG_PAGES_PER_WAY and the scan start         is used from the next scan start on. An APB read returns the
                                                  written value at once. A write that lands near S can fall on
                                                  either side of it, because the APB clock is asynchronous.
E2   A write of CFG_EPOCH_CYCLES and the epoch    The timer compares with the new value from the edge at which
     timer                                        it arrives. A value that the timer has already reached raises
                                                  the tick at the next edge.
E3   A write of CFG_SAMPLE_SHIFT and records in   Each record is sampled with one value. Records near the write
     flight                                       may use either value.
E4   A tick and a running epoch, for example      The tick is held and adds one to OVERRUN_COUNT. Further ticks
     during a quota stall                         merge with it and add one each. The held epoch's scan starts
                                                  at A+4, four edges after the 16th quota word is accepted at
                                                  edge A, uses the configuration present at that scan start and
                                                  adds one to EPOCH_COUNT then. A tick at A+2 still merges with
                                                  the held tick, and a tick at A+3 is held for the epoch after
                                                  it. The timer keeps its own phase.
==== ============================================ ==============================================================

Quota stream
------------

The quota stream meets a stalled consumer as given in the next table.

==== ============================================ ==============================================================
Case Requests                                     Outcome
==== ============================================ ==============================================================
Q1   ``quota_ready`` low at any edge of a quota   No word transfers at that edge, and ``quota_valid`` and
     burst, or for any time                       ``quota_data`` hold. Each word transfers exactly once, in
                                                  device order, and none is lost.
Q2   ``quota_ready`` high with ``quota_valid``    Nothing transfers.
     low
==== ============================================ ==============================================================

Memory macros
-------------

A read and a write can meet on one address of a macro as given in the next
table. No outcome of a read-during-write is ever relied on.

==== ============================================ ==============================================================
Case Requests                                     Outcome
==== ============================================ ==============================================================
M1   Tag bank. A lookup read at edge e+2 of the   The macro output is undefined and is not used. The set comes
     row that the lookup read at e writes at e+2  from the forwarding register.
M2   Tag bank. The sweep's writes                 No read is taken while the sweep runs.
M3   Counter macro. An operation read at e+2 of   The macro output is undefined and is not used. The count comes
     the word that the operation read at e writes from the forwarding register.
     at e+2
M4   Counter macro. The clear sweep's writes      No read is taken while the clear runs. Events come later, and
                                                  register reads wait.
M5   Curve memory. A read and a write at one edge They cannot meet. The memory has one port, and the engine and
                                                  the clear issue at most one access a cycle. The clear ends
                                                  before the epoch timer starts at R+264.
==== ============================================ ==============================================================

Resets and the APB port
-----------------------

Edge F is the first edge at which the top's ``rst_n`` synchronizer samples
``rst_n`` low. The top's ``clk`` registers are reset at edge F+2, so from that
edge until edge R+1 every ``valid`` bit of ``rec_out_p*`` and ``quota_valid``
are low. The ``clk`` outputs are undefined from the fall of ``rst_n`` until
edge F+2, which after power-up means from time zero. In the same way
``apb_pready`` is low from the second ``pclk`` edge after the one at which the
``presetn`` synchronizer first samples ``presetn`` low, and undefined before it.

Each reset meets traffic and APB accesses as given in the next table.

==== ============================================ ==============================================================
Case Requests                                     Outcome
==== ============================================ ==============================================================
A1   An APB access while ``rst_n`` is low, or     The access completes with ``apb_pslverr`` and read data zero,
     before the ready flag has crossed back to    raises no request and has no effect.
     ``pclk``, with ``presetn`` high
A2   An APB access outstanding when ``rst_n``     The access completes with ``apb_pslverr``, unless its
     falls                                        acknowledge reached ``pclk`` before the ready flag fell. Its
                                                  effect is undone by the reset in either case.
A3   An APB access that starts in the first       It completes with ``apb_pslverr`` if the ready flag has not
     ``pclk`` cycle after ``rst_n`` rises         yet crossed, and normally otherwise. The flag is a register
                                                  that rises at edge R+2 and then needs two
                                                  ``pclk`` edges to cross. A counter read then waits for the
                                                  clear.
A4   An APB access in progress when ``presetn``   The access is abandoned and the ``pclk`` side returns to idle.
     falls                                        A write that reached the ``clk`` side before the request fell
                                                  takes effect, and otherwise it is lost. A waiting counter read
                                                  is cancelled, and the acknowledge of a read that had already
                                                  taken a counter port is ignored.
A5   An APB access that starts in the first       ``apb_pready`` stays low until the ``pclk`` side has left
     ``pclk`` cycle after ``presetn`` rises       reset. The access is then served normally, with its own read
                                                  data and never that of an abandoned read.
A6   An APB access while both resets are low, or  ``apb_pready`` stays low while the ``pclk`` side is in reset.
     in the first ``pclk`` cycle after both end   The access then completes with ``apb_pslverr`` until the ready
                                                  flag has crossed, and normally after that.
A7   ``rst_n`` and records in flight              Records in the pipeline are lost, and ``rec_out_p*`` carry
                                                  ``valid`` low while the ``clk`` domain is in reset. Records
                                                  sampled after the top leaves reset pass with class 31 until
                                                  R+136.
A8   ``rst_n`` and a quota burst                  ``quota_valid`` falls, and the words of the running epoch that
                                                  were not accepted are lost.
A9   ``presetn`` and records, quotas or epochs    They are not disturbed.
A10  ``rst_n`` and ``presetn`` in either order    The order is free. Each reset acts as stated above, whichever
                                                  begins or ends first.
==== ============================================ ==============================================================
