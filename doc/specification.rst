===========================================
Chaudiere-TP Tier Partitioner Specification
===========================================

.. sectnum::

Design
======

The tier partitioner watches the line accesses of a four-port CXL memory
expander and decides how the shared fast DRAM tier is split between up to 16
logical devices. Every access record passes through the block and leaves with a
5-bit reuse class. Sampled accesses update shadow tags, whose stack positions
build one miss curve per device. At each epoch the curves are reduced to their
lower convex hulls, and the fast tier is given to the steepest hull segments.
The result leaves as per-device page quotas.

The block is built in ASAP7 at 1.0 GHz with 41 SRAM macros in the three levels
of the next table. The cell counts of the table are the estimates. The
synthesized design holds 73,300 cells with ``WAYS`` = 16 (``tp_slice`` 9,082
each, ``tp_alloc`` 29,137, ``tp_top`` 7,825, in the syntheses of runs
``tp_slice_tree_3``, ``tp_alloc_route_11`` and ``tp_top_route_7``).

==================== ========== ======================== ================ =====================================
Level                Module     Instances                Estimated cells  Macros
==================== ========== ======================== ================ =====================================
Top                  tp_top     1                        10,000           none
Tag slice partition  tp_slice   u_slice_0 to u_slice_3   20,000 each      8 x fakeregfile_128x64
Allocator partition  tp_alloc   u_alloc                  20,000           8 x fakeregfile_128x64,
                                                                          1 x fakeram_256x64
==================== ========== ======================== ================ =====================================

The sizing parameter is ``WAYS``, the number of shadow-tag ways, from 12 to 16.
A set is ``WAYS`` x 16 bits and a miss curve has 17 points in every build.
``WAYS`` is set once, in the package ``tp_pkg``, which ``tp_top``, every tag
slice and the allocator read, so every level of a build, in simulation and
in each partition's synthesis, has the same value.

Both memories have typical-only timing views, so every figure that rests on
them is an estimate and carries the 10% typical-view derate.

Normal operation
----------------

Port *p* delivers two records a cycle on ``rec_in_p``\ *p*, and the tag slice
``u_slice_``\ *p* serves them. Records flow from the west edge to the east edge
through the top's stations and the slice, in order and with a fixed latency,
and each leaves with its class. A record that is valid, bound to its port and
sampled is a lookup. It reads its set from one of the slice's two tag banks,
updates the recency order of the set and sends one event to the allocator. A
slice serves one lookup a cycle in each bank, so the block serves up to eight
lookups and updates a cycle when every lane pair falls into different banks.

The allocator counts the events of each device by stack position. An epoch
timer raises a tick every ``cfg_epoch_cycles`` cycles. At each tick the epoch
engine scans and decays the counts, builds one miss curve per device, takes
its lower convex hull, shares ``cfg_total_ways`` ways between the devices and
sends 16 quota words on the quota stream. Software sets the configuration and
reads the counts through the APB port.

Clocks and Modes
================

The block has two clocks, which are asynchronous to each other, as given in
the next table.

======== ============== =============== ==================================
Clock    Period (func)  Period (shift)  Uncertainty (hold, setup)
======== ============== =============== ==================================
clk      1.0 ns         10 ns           10 ps, 30 ps
pclk     10 ns          10 ns           10 ps, 30 ps
======== ============== =============== ==================================

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(both 1, clocks at 100 MHz). Cycle numbers in this specification count rising
edges of ``clk``, and edge R is defined in `Reset timing`_.

``test_mode`` is a static input that marks the test modes for the chip's test
controller. It is held by case analysis in every mode and is not read by the
logic of this block.

Records and Classes
===================

A record is 56 bits. Each port carries two records per cycle, lane 0 in bits
55:0 and lane 1 in bits 111:56, with no backpressure. The fields of a record
are given in the next table.

=========== ======== ==========================================
Field       Bits     Meaning
=========== ======== ==========================================
valid       55       record present
write       54       1 for a write access
device      53:50    logical device, 0 to 15
line_addr   49:0     64-byte line address
=========== ======== ==========================================

The page address is ``line_addr[49:6]`` (4 KiB pages). Port *p* serves devices
4\ *p* to 4\ *p*\ +3, so ``device[1:0]`` is the local device. A valid record
whose ``device[3:2]`` is not *p* is bound wrongly. It passes through unsampled
and counts as a binding error. A record with ``valid`` low is never checked or
counted.

An annotated record is 61 bits, ``{class[4:0], record[55:0]}``. Lane 0 is in
bits 60:0 of ``rec_out_p*`` and lane 1 in bits 121:61. The class codes are
given in the next table.

================ ===========================================================
Class            Meaning
================ ===========================================================
0 to WAYS-1      sampled hit at this stack position (0 is most recent)
16               sampled miss
30               sampled, but dropped by a bank conflict
31               not sampled (sample select, binding error, or tag banks
                 not yet initialized)
================ ===========================================================

A record with ``valid`` low leaves with ``valid`` low, and its other bits are
free. Records are never reordered, held or replayed.

Latency
-------

A record sampled at ``rec_in_p*`` at edge *n* appears at ``rec_out_p*`` from
edge *n*\ +9 to edge *n*\ +10, on the same lane of the same port number. The
latency is the same for every port and lane.

Tag Slice
=========

Hash
----

Each slice hashes the 44-bit page address *a* into a 6-bit hash *h*, a 12-bit
partial tag *t* and an 8-bit sample select *u*. Each of the 26 output bits is
the parity of the page address masked by a constant (an H3 hash). Output bit
*i* is ``^(a & MASK[i])``, with the masks of the next table in hexadecimal.
Bits 0 to 5 form *h*, bits 6 to 17 form *t* (bit 6 is the tag's bit 0) and
bits 18 to 25 form *u*.

===== ============= ===== ============= ===== =============
Bit   MASK          Bit   MASK          Bit   MASK
===== ============= ===== ============= ===== =============
0     176a838bb89   9     bae0f64f94c   18    d76071f4aab
1     766db4055c9   10    d10bbe1af86   19    9ddde3128ca
2     bcd4b083882   11    6a768e9d42f   20    aa127249af7
3     214491e56fc   12    f48c7c56b3d   21    ecbc9032c6f
4     2ddf4b4c539   13    441817ef3f4   22    5662b539fdd
5     57cc304de1c   14    8adbd92a3cb   23    e236b5a7563
6     ee29f1cb787   15    db5da9a5e99   24    f0b7b689b16
7     90946ccf7cd   16    64bfe255e98   25    9bf4c9e0841
8     94f0be2e629   17    8e1b625f829
===== ============= ===== ============= ===== =============

The masks are linearly independent, so every combination of outputs is equally
likely over uniform page addresses. Tag value ``12'hFFF`` marks an empty way.
A computed tag of ``12'hFFF`` is replaced by ``12'hFFE``, so the hash never
produces the empty code.

The set index is ``{device[1:0], h[5:0]}``, so each local device owns 64 of the
256 sets. Set index bit 0 selects the bank and bits 7:1 select the row.

Lookups
-------

A record is sampled when ``(u & ((1 << k) - 1)) == 0``, with k =
``cfg_sample_shift`` (0 to 7), so one page in 2\ :sup:`k` is sampled. A record
is a lookup when it is valid, bound to the port, sampled, and sampled at
``rec_in`` at edge R+136 or later. Records sampled earlier, while the sweep of
the tag banks runs, pass with class 31.

Each bank serves at most one lookup a cycle. When both lanes of a cycle carry a
lookup for one bank, lane 0 is served and lane 1 is dropped with class 30 and
counted. A lane 1 lookup is never dropped because of a lane 0 record that is
not a lookup.

Set format
----------

Each bank is four ``fakeregfile_128x64`` macros side by side, 256 bits a row.
Way *i* takes row bits 16\ *i*\ +15 to 16\ *i*, with the tag in the upper 12
bits and the recency in the lower 4. Macro *m* of a bank holds ways 4\ *m* to
4\ *m*\ +3. Ways ``WAYS`` to 15 exist only in builds with fewer ways, are
written as zero and are never read. The recency fields of ways 0 to ``WAYS``-1
always form a permutation of 0 to ``WAYS``-1.

Order update
------------

A lookup compares its tag with every way. A hit is a way whose tag equals the
lookup's tag. Because the hash never produces the empty code and a tag is
written only on a miss, at most one way hits.

- On a hit at recency *p*, the hit way moves to recency 0, every way whose
  recency is below *p* ages by one, and the class is *p*.
- On a miss, the way at recency ``WAYS``-1 takes the new tag at recency 0,
  every other way ages by one, and the class is 16.

Pipeline
--------

The slice pipeline is given per lane for records and per bank for lookups. The
edges count from the edge *n* at which the top samples the record.

====== ======= =================================================================
Stage  Edge    Work
====== ======= =================================================================
W      n       top input station
M      n+1     top middle station near the slice's west edge
S1     n+2     slice input register
S2     n+3     hash, sample select, binding check, lookup decision
S3     n+4     bank arbitration, read address taken by the bank
S4     n+5     set out of the macros, forwarding mux, compare, encode, order
               update, registered
S5     n+6     updated set written into the bank at this edge, class and event
               registered
S6     n+7     slice output register
M      n+8     top middle station near the slice's east edge
E      n+9     top output station
====== ======= =================================================================

Forwarding
----------

A lookup must see every earlier write to its set. A write of the lookup read at
edge *e* takes place at edge *e*\ +2. A lookup read at *e*\ +1 therefore reads
the set before that write, and a lookup read at *e*\ +2 reads while it is
written. Read-during-write to one address has no defined result, so both are
served from registers. The S4 stage selects, newest first, the set written back
from the S5 register, then the set written one cycle earlier, then the macro
output. The forward selects are decoded one cycle early from registered set
indices, so only the data mux lies in the loop. The S5 register that drives the
forwarding mux is its own copy and drives nothing else.

Initialization sweep
--------------------

At reset every bank writes each of its 128 rows to the empty state, that is
ways 0 to ``WAYS``-1 with tag ``12'hFFF`` and recency equal to the way number,
and ways ``WAYS`` to 15 zero. The sweep starts when the slice leaves reset and
ends before the first lookup (records sampled at R+136 or later). No events are
sent while it runs.

Events and status
-----------------

Each slice sends the allocator one event per lane per cycle,
``{valid, write, device[1:0], position[4:0]}``. ``valid`` is set for a lookup
that was served (not dropped). ``position`` is the class, 0 to ``WAYS``-1 for a
hit and 16 for a miss. ``device`` is the local device and ``write`` is the
record's write bit. The event of a record sampled at edge *n* leaves the slice
output register at edge *n*\ +7.

Each slice gives the top a drop pulse (``stat_drop``) and a 2-bit binding-error
vector (``stat_bind_err``, one bit a lane) each cycle.

Allocator
=========

Counters
--------

Counter macro 2\ *s*\ +\ *l* belongs to lane *l* of slice *s*. Its word address
is ``{device[1:0], position[4:0]}`` and its word is
``{write_count[31:0], read_count[31:0]}``. An event adds one to the write count
when its ``write`` bit is set and to the read count otherwise. Counts saturate
at 2\ :sup:`32`-1. The register map numbers the eight counter lanes 0 to 7 by
their macro, so counter lane 2\ *s*\ +\ *l* serves lane *l* of slice *s*.

Each lane runs a read-modify-write pipeline at one operation a cycle. An
operation takes the lane's read port at edge *e*, and its result is written at
edge *e*\ +2. The forwarding rule of the tag loop applies, so the operations on
a lane act in the order of their read edges. The event of a record sampled at
edge *n* takes its lane's read port at edge *n*\ +9.

Port priority
-------------

The read port of a lane serves the epoch scan, register reads and events, in
that order of priority. A register read waits for an edge without an event on
its lane, and takes the port anyway after waiting 32 cycles. The 32 cycles
include any wait behind the scan, so a read that has waited that long takes the
first edge after the scan leaves its lane. They do not include the wait for the
clear sweep (`Clear sweep`_): a read that reaches the allocator during the
clear starts its 32 cycles when the clear has ended. An event that
loses the port is not counted, and the lane's lost-event count increments.

Clear sweep
-----------

At reset the allocator writes every word of every counter macro and of the
curve memory to zero, starting when the allocator leaves reset. The counter
macros are clear before the first event arrives. Register reads of counter
words wait until the clear has ended. The clear of the curve memory takes at
least 256 cycles, so the clear ends after the sweeps of the tag banks, and it
ends at or before edge R+264. STATUS bit 0 is set from then on.

Epoch timer
-----------

The epoch timer is zero at edge R+264 and increments by one at each later edge.
At the edge where it would reach ``cfg_epoch_cycles`` (compared as greater or
equal), the tick is raised and the timer restarts from zero. With a constant
``cfg_epoch_cycles`` of *E*, tick *j* (from 1) is raised at edge
R+264+\ *jE*. A value of 0 acts as 1. The timer reads ``cfg_epoch_cycles`` at
every edge, so a new value takes effect at once and is not latched by an epoch.

An epoch runs from its tick until edge A+2, where A is the edge at which its
16th quota word is accepted at the top's quota port. The allocator learns of
that word through the returned credit, which is registered at the top and again
at the allocator boundary, so it has all four credits back at A+2. A tick raised
while an epoch is pending or running, up to and including edge A+1, is held and
counted as an overrun. Further ticks while one is held are counted as overruns
and merged with it. A held tick starts its scan at edge A+4. With no tick
held, a tick raised at A+2 or later is not held, and its scan starts two edges
later. A held tick
stays pending until its scan starts at A+4, so a tick at A+2 merges with it and
counts as an overrun, and a tick at A+3 is held for the epoch after it.

Epoch steps
-----------

An epoch's scan starts at edge S = T+2 for a tick raised at edge T, or at edge
A+4 for a held tick. At the scan start the engine latches every ``cfg_`` value
that the epoch uses, so a configuration write after that edge affects only the
next epoch.

1. Scan. The two lanes of slice *s* are scanned together, device by device. The
   global device is *g* = 4\ *s* + *d*. The scan operation for device *g* and
   position *p* takes the read port of lanes 2\ *s* and 2\ *s*\ +1 at edge
   S + 17\ *g* + (16 - *p*), so each device is read from position 16 down to
   0 and the scan lasts 272 cycles. Each count *c* is written back as
   *c* - ceil(*c* / 2\ :sup:`q`) with *q* = ``cfg_decay_shift``, so every
   nonzero count falls and *q* = 0 clears it.
2. Histogram. From the counts as read, before the decay, the engine forms
   H(*g*, *p*) = ``cfg_read_weight`` x (reads of both lanes) +
   ``cfg_write_weight`` x (writes of both lanes), exactly, in 42 bits.
3. Miss curve. M(*g*, *k*) = sum of H(*g*, *p*) over *p* from *k* to 16, the
   cost of the accesses that would miss with *k* ways, exactly, in 47 bits. The
   point is P(*g*, *k*) = min(M(*g*, *k*), 2\ :sup:`32`-1) for *k* up to
   ``WAYS``, and P(*g*, *k*) = P(*g*, ``WAYS``) above it, so the curve is flat
   there.
4. Curve memory. Word 16\ *g* + *j* of the curve memory holds points 2\ *j* (bits
   31:0) and 2\ *j*\ +1 (bits 63:32) for *j* from 0 to 7, and word 16\ *g* + 8
   holds point 16 in bits 31:0 with bits 63:32 zero. Words 16\ *g* + 9 to
   16\ *g* + 15 hold no points, and the engine keeps its working state for the
   hull and the allocation of device *g* there.
5. Hull. The lower convex hull of the points (*k*, P(*g*, *k*)), *k* = 0 to
   16, is taken by a monotone chain from *k* = 0 upwards. A point *b* between
   *a* and a new point *c* is removed while
   (*b*.x - *a*.x)(*c*.y - *a*.y) - (*b*.y - *a*.y)(*c*.x - *a*.x) <= 0, so
   collinear points are removed too. The hull always holds *k* = 0 and *k* = 16.
6. Allocation. Every device starts with zero ways. The latched
   ``cfg_total_ways`` ways are given out one at a time. Each step gives a way
   to the device, among those below ``WAYS``, whose current hull segment is
   steepest. The current segment of a device holding *w* ways is the hull
   segment from vertex *x*\ :sub:`a` to vertex *x*\ :sub:`b` with
   *x*\ :sub:`a` <= *w* < *x*\ :sub:`b`, and its gain is
   (P(*x*\ :sub:`a`) - P(*x*\ :sub:`b`)) / (*x*\ :sub:`b` - *x*\ :sub:`a`).
   Gains are compared exactly by cross multiplication, and a tie goes to the
   lower device. A device with a gain of zero still takes ways in this order.
   The step ends when the total is given out or every device holds ``WAYS``.
   Leftover ways stay unassigned.
7. Quotas. The engine sends 16 quota words ``{device[3:0], pages[27:0]}`` in
   device order, with pages = ways x ``cfg_pages_per_way``. The product fits in
   28 bits because ways is at most 16 and ``cfg_pages_per_way`` has 24 bits.

With ``quota_ready`` high, the 16th quota word of an epoch is accepted at most
*N* cycles after its scan start, with *N* as in the next table. The engine
takes longest when every hull has each point up to ``WAYS`` as a vertex and
CFG_TOTAL_WAYS exceeds 16 x ``WAYS``, so every device takes its ways one
segment at a time.

====== ======= ======= ======= ======= =======
WAYS   12      13      14      15      16
====== ======= ======= ======= ======= =======
*N*    9,454   10,062  10,670  11,278  11,950
====== ======= ======= ======= ======= =======

The epoch ends at edge A+2.

Top
===

Stations
--------

Input stations register each port at the west edge, and middle stations
register it again beside the slice. Output stations register each annotated
record at the east edge, behind middle stations beside the slice. The pipeline
table in the slice section gives their edges.

Quota station
-------------

The quota station is a four-word FIFO at the east edge. Its head drives
``quota_valid`` and ``quota_data`` from registers. A word transfers at an edge
where ``quota_valid`` and ``quota_ready`` are both high, and the FIFO pops on
that same edge from the unregistered ``quota_ready``. Each pop returns one
credit to the allocator through a register at each end. The allocator starts
with four credits and sends a word only while it holds one, so the station
never overflows however ``quota_ready`` moves.

APB bridge
----------

The APB port is 32 bits wide with a 16-bit byte address, in the ``pclk``
domain, with one wait state or more. Each access crosses to the ``clk`` domain
through a four-phase request and acknowledge handshake with held address and
data, and ``apb_pready`` stays low until the acknowledge returns.

- A ready flag from the ``clk`` domain, low while that domain is in reset,
  crosses to ``pclk`` through a two-stage synchronizer. While it is low the
  bridge completes an access with ``apb_pslverr`` and does not raise the
  request.
- If the flag falls while a request is outstanding, the bridge drops the
  request and completes the access with ``apb_pslverr``.
- After its reset the ``clk`` side takes a request only once it has seen the
  request low. It cancels a counter read that is still waiting, for the clear
  or for its lane's read port, when it sees the request fall.
- The bridge raises a new request only after it has seen the acknowledge low.
- The bridge serves an access that it first sees already in its access phase,
  for example the first access after ``presetn``.
- The ready flag's synchronizer has no reset of its own and follows the flag,
  so ``presetn`` alone does not lower it and the first access after
  ``presetn`` alone is served normally.
- An access completed with ``apb_pslverr`` because the ready flag is low
  returns read data zero.
- An access to an unmapped address completes with ``apb_pslverr`` and read
  data zero. A write to a read-only register is ignored and completes without
  an error.

Register map
------------

Every register is one 32-bit word at a word-aligned byte address. Every count
is 32 bits, saturates at 2\ :sup:`32`-1 and is cleared only by ``rst_n``. The
registers are listed in the next table.

================= ======================= ====== =========== ==============================================
Address           Name                    Access Reset       Contents
================= ======================= ====== =========== ==============================================
0x0000            INFO                    RO     see text    bits 4:0 WAYS, bits 31:16 0x5450
0x0004            STATUS                  RO     0           bit 0 clear and sweeps done, bit 1 epoch running
0x0010            CFG_SAMPLE_SHIFT        RW     0           bits 2:0
0x0014            CFG_EPOCH_CYCLES        RW     100000      bits 31:0
0x0018            CFG_DECAY_SHIFT         RW     1           bits 4:0
0x001C            CFG_READ_WEIGHT         RW     1           bits 7:0
0x0020            CFG_WRITE_WEIGHT        RW     1           bits 7:0
0x0024            CFG_TOTAL_WAYS          RW     128         bits 8:0
0x0028            CFG_PAGES_PER_WAY       RW     4096        bits 23:0
0x0030            EPOCH_COUNT             RO     0           epochs whose scan has started
0x0034            OVERRUN_COUNT           RO     0           ticks held or merged
0x0040 + 4s       DROP_COUNT[s]           RO     0           lookups dropped in slice s, s = 0 to 3
0x0050 + 4s       BIND_ERR_COUNT[s]       RO     0           binding errors in slice s, both lanes
0x0060 + 4l       LOST_EVENT_COUNT[l]     RO     0           events lost on counter lane l, l = 0 to 7
0x2000 + ...      COUNTER                 RO     0           counter words, see below
================= ======================= ====== =========== ==============================================

Unused bits read as zero and are ignored on writes. INFO is a constant of the
build. Its bits 4:0 hold ``WAYS`` and its bits 31:16 hold 0x5450 (``TP`` in
ASCII). Every address that the table does not list is unmapped.

A counter word of lane *l*, local device *d*, position *p* and half *h* (0 for
the read count, 1 for the write count) is at
0x2000 + 0x400\ *l* + 0x100\ *d* + 8\ *p* + 4\ *h*, for *p* from 0 to 31.
Positions 17 to 31 receive no events and read zero. A counter read is served
through the lane's read port (`Port priority`_) and waits until the clear
sweep has ended.

Counts and status
-----------------

The counts change as given in the next table. Each holds at 2\ :sup:`32`-1.

=================== ==================================================================
Count               Increment
=================== ==================================================================
DROP_COUNT[s]       one for each lane 1 lookup of slice *s* dropped with class 30
BIND_ERR_COUNT[s]   the number of valid, wrongly bound records of slice *s* in the
                    cycle (0, 1 or 2), whether or not the sweep has ended
LOST_EVENT_COUNT[l] one for each event of counter lane *l* that loses the read port
OVERRUN_COUNT       one for each tick that is held or merged with a held tick
EPOCH_COUNT         one at each scan start
=================== ==================================================================

Every event with ``valid`` set is therefore either counted in its counter word
or counted as lost, exactly once. A counter word changes only by events, by
the decay of the epoch scan and by the clear sweep.

STATUS bit 0 is low from ``rst_n`` until the clear sweep of the allocator has
ended and then stays high. STATUS bit 1 is high while an epoch runs, from the
edge after its tick to edge A+2, and stays high into a held epoch that starts at
A+4. DROP_COUNT and BIND_ERR_COUNT include a record sampled at edge *n* from
edge *n*\ +9 on. Because the APB clock is asynchronous,
a read of a count or of STATUS returns the value held at one edge during the
access.

Resets
======

Reset timing
------------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each is
sampled by a two-stage synchronizer in its own domain, and the logic uses the
synchronized reset synchronously. Assertion therefore needs a running clock.

Edge R is the first edge at which the top's ``rst_n`` synchronizer samples
``rst_n`` high. The top's synchronized reset is released after edge R+1, so
edge R+1 is the last edge at which the top's ``clk`` registers are held in
reset, and the input stations sample their first records at edge R+2. Each
partition registers the synchronized reset once at its boundary and is released
one edge later, so its registers load normally from edge R+3.

The minimum lengths are given in the next table. A shorter pulse is not
supported.

========= ============================== =========================================================
Reset     Minimum low time               Covers
========= ============================== =========================================================
rst_n     4 pclk periods (40 ns),        the ready flag's crossing into pclk and the bridge's
          with clk and pclk running      reaction to it
presetn   4 pclk periods (40 ns),        the request's fall seen in clk, the cancel of a waiting
          with clk and pclk running      access, and the acknowledge's return to low
========= ============================== =========================================================

What each reset does alone
--------------------------

``rst_n`` alone returns every ``clk`` register to its reset value. The
configuration registers take their defaults, every count returns to zero, the
tag banks are swept again, the counter macros and the curve memory are cleared
again, the epoch timer restarts and the quota station is emptied. A running
epoch is abandoned, and its quota words that were not accepted are lost. While
the ``clk`` domain is in reset, ``rec_out_p*`` carry ``valid`` low on both
lanes, ``quota_valid`` is low and record inputs are ignored. The ready flag
falls, so the APB bridge answers every access with ``apb_pslverr`` until the
flag has crossed back to ``pclk`` (`APB bridge`_).

``presetn`` alone returns the ``pclk`` side of the APB bridge to idle. While
that side is in reset, ``apb_pready`` is low, so no access completes. Records,
quotas, configuration and counts are not disturbed. The ``clk`` side cancels a
waiting counter read when it sees the request fall. A write that reached the
``clk`` side before the request fell takes effect, and one that did not is
lost. Software must treat a write in flight at ``presetn`` as undetermined and
write it again.

RTL Freeze
==========

The RTL is frozen. Every level has been taken from this RTL through
synthesis, layout and a whole sign-off run. The last change that those runs
called for keeps the local device bits of a lookup's row in the S2 record
register alone, so that synthesis has no duplicate register to merge, and
gives each lane its own class registers in S5 and S6. It changes no output
and no cycle.

A later RTL change needs a reason from a sign-off or flow report, a review
finding or a failing test. The commit that makes it names that reason, and the
runs that it calls for get a run record.
