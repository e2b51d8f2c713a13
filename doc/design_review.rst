===========================================
Chaudiere-TP Tier Partitioner Design Review
===========================================

.. sectnum::

Findings
========

The architecture of the tier partitioner was reviewed against the requirements
before design work began. The review worked concrete cases through the plan
step by step and reports only faults that it could show with a failing case.
Every fix below is now part of the Chaudiere-TP Specification, of its
floorplan and clocking plan or of the sign-off setup, and none relaxes a
target. A serious finding breaks the function or misses a target. A minor one
degrades a result, a count or a budget figure without breaking the function.

The findings are listed in the next table. A bench run is a run of the
top-level testbench, and the other entries name the reference model, a sign-off
check or one of the project's own scripts. Sign-off runs the testbench with
``WAYS`` at its default of 16, and ``make bench-ways`` runs every bench run
again on a build with ``WAYS`` = 12, from cases that the reference model writes
for 12 ways, together with the run way_limit, which fills one set past its ways.

=== ========================================== ======== ========================================== ==============================
ID  Failing case                               Severity Fix                                        Covered by
=== ========================================== ======== ========================================== ==============================
R1  With ``rst_n`` low and ``presetn`` high,   serious  A ready flag crosses from ``clk`` to       bench run apb_reset
    an APB write raises the request and                 ``pclk``. While it is low the bridge
    ``apb_pready`` stays low for the whole              answers with ``apb_pslverr`` and raises no
    reset. When ``rst_n`` ends, the held                request, an outstanding request is dropped
    request performs the write on reset state           with ``apb_pslverr``, and the ``clk`` side
    and completes with OKAY.                            takes a request only after seeing it low.
R2  Only the tag banks were swept at reset. In serious  After ``rst_n`` the allocator clears every bench run resets, on RTL and
    a 12-way build, counter positions 12 to 15          word of the counter macros and the curve   netlist, from random and
    keep their power-up contents, and M(0) to           memory, from the same registered reset as  all-ones memory contents
    M(12) carry them into every curve and               the sweeps.
    quota.
R3  With ``cfg_total_ways`` above 16 x         serious  An epoch latches its configuration, the    bench run epoch_config
    ``WAYS`` (256 in a 12-way build), every             allocation ends when the total is given
    device holds 12 ways after 192 and the              out or every device holds ``WAYS``, and
    allocation never ends, so no quota leaves           the timer compares as greater or equal.
    and every later tick overruns. A change of
    ``cfg_total_ways`` or ``cfg_epoch_cycles``
    within an epoch has the same risk.
R4  ``quota_ready`` was registered at the top  serious  The quota station is a four-word FIFO that bench run quota_stall
    port and again at the allocator boundary,           returns credits to the allocator, and a
    so the allocator saw a stop two cycles              word counts as accepted at the top port.
    late and overran a one-word quota station.
R5  At a sampling rate of 1 in 8, a valid but  serious  Only two lookups (valid, bound, sampled,   bench run conflicts
    unsampled lane 0 record in the bank of a            after the sweep) conflict.
    sampled lane 1 record dropped the lane 1
    lookup. Lane 1 lost half of its lookups
    instead of one in sixteen.
R6  The register file's Liberty charges 1.345  serious  Sign-off reads run-time copies of the      sign-off power and IR-drop
    pJ on every edge of both clock pins (5.4            macro Liberty files without internal-power checks at every level
    mW at 1 GHz against the 1.2 mW estimate),           groups, made by a committed script, and
    and sign-off adds ``macro_mw`` on top.              takes macro power from the estimates.
    Macro power came to about five times the
    figure behind the IR-drop limit.
R7  A slice draws more than 1 W/mm2. With one  serious  Source points lie along the M9 straps      sign-off IR-drop check at
    source point per bump at a 50 um pitch,             under each 16 um pad, and the grid pitch   every level, and the sum of
    the top's drop comes to about 2.2%, above           is derived from the workload power.        the top's and the worst
    its 2% share.                                                                                  partition's drop against 3%
R8  Hold buffers were budgeted for             serious  All three sources are budgeted, the write  hold-buffer area script on
    inter-partition paths only. The 3,274               masks are tied, and the macro clock pins   each routed level, flat hold
    macro inputs need 55 ps of hold at every            hang on the register tree, clocked early   at SS and FF
    corner, about 16,400 buffers at five an             by a scripted offset.
    input, and with about 5,000 for
    inter-partition bits and 3,450 for shift
    paths the total exceeds the 10% cap.
R9  A single binding-error pulse a cycle       minor    A 2-bit count a cycle, and only valid      bench run conflicts
    counted only one of two wrongly bound               records are checked.
    lanes, and an idle lane with any device
    field counted an error.
R10 An event lost to a register read falls in  minor    A register read waits up to 32 cycles for  bench run counter_reads
    a cycle set by the asynchronous APB clock,          a cycle without an event. Quotas are
    so the model cannot predict it.                     compared with the model only where no
                                                        counted event meets a register read, and
                                                        counted plus lost events must equal the
                                                        events sent.
R11 With a decay shift of 2, a count of 3      minor    The decrement is rounded up, c - ceil(c /  bench run decay, reference
    never falls, so an idle device keeps a              2^s).                                      model
    sloped curve and takes spare ways.
R12 In a 12-way build, curve points 13 to 16   minor    M(k) is formed for k = 0 to 16, and points reference model hull tests at
    were undefined, and zeros there would pull          above ``WAYS`` repeat the point at         ``WAYS`` 12 and 16
    the hull down.                                      ``WAYS``.
R13 The tag-loop figures swapped the Liberty's minor    The loop has its own register copy that    routed setup at SS on the
    218 ps and the derated 240 ps, and a                drives only the forwarding mux, with about tag-loop paths of tp_slice
    forwarding register that also drives the            840 ps for the loop.
    write pins has about 150 ps of
    clock-to-QN, not 90.
R14 The hold budget between partitions left    minor    The need is 10 ps, plus 10% of the         flat hold report on every
    out the 15 ps tap spread and used the SS            unshared latency at FF, plus 15 ps, less   inter-partition path at SS and
    latency.                                            the launching clock-to-QN, split once      FF
                                                        between the two sides.
R15 With ``quota_ready`` registered at the     serious  The FIFO pops on ``quota_valid`` and the   bench run quota_stall, with
    port, the quota FIFO popped on the                  unregistered ``quota_ready``, which has    stalls in every cycle position
    previous cycle's ready. As ready fell, a            520 ps after the 450 ps input delay and 30
    word was popped that the consumer never             ps of uncertainty. Only the credits to the
    took, and as it rose a word was taken               allocator are registered.
    twice, so device 5 received no quota and
    device 6 two.
R16 An early tick latched new ``cfg_`` values  serious  The engine latches the configuration at    bench run epoch_config,
    while the previous epoch was still sending          the scan start, and a held epoch uses the  rewriting
    quotas. Its last words used the next                values present at its own scan start.      ``cfg_pages_per_way`` and
    epoch's ``cfg_pages_per_way``, and the                                                         ``cfg_total_ways`` during a
    tier was overcommitted (128,000 pages                                                          quota stall with a held tick,
    planned, 192,000 given).                                                                       and the reference model
R17 After ``presetn`` alone, the ``clk`` side  serious  The ``clk`` side cancels a waiting read    bench run presetn_cancel,
    could still hold an abandoned counter               when it sees the request fall, and the     asserting ``presetn`` during a
    read, waiting for the clear or behind an            minimum ``presetn`` length of four         waiting counter read and then
    epoch scan, and acknowledged the next               ``pclk`` periods covers that crossing and  reading another register
    request with the old read's data.                   the acknowledge's return to low.
R18 The allocator band of the first floorplan, serious  The band is 150.0 x 81.3 um (core), with   global route of the placed
    225.9 x 54.0 um at 54%, kept its nine               the four counter pairs in one row across   allocator (make
    macros against its north and south edges.           its middle, two halos apart, and the curve tp_alloc-congestion) with no
    Over a macro only the vertical M5 is open,          memory at its east edge. Every pin channel overflow, and the allocator's
    so a cell placed behind a macro reaches             opens into the strips above and below the  floorplan check
    the pins in that macro's channel only               row. The die grows to 240.2 x 300.2 um
    across it. The placed band's global route           (ratio 1.25) with wider station columns.
    overflowed by 55,680, two thirds of it
    over the macros, and the same pairs round
    a central corridor of a 150 x 81 um band
    still overflowed by 52,694.
R19 The slice's macro pairs faced each other   serious  The two macros of a pair stand back to     global route of the routed
    across the held channel, so the loop logic          back, with their pins toward the strips at slice with no overflow
    of each macro was placed behind it. The             the core's edges and the gap between the   (tp_slice_route_8), and the
    placed slice's global route overflowed by           pairs, and the held channel carries only   slice's floorplan check
    1,725, on M4 over the macros.                       wiring. The floorplan check pairs the
                                                        slice's macros back to back.
=== ========================================== ======== ========================================== ==============================

What Was Checked
================

The review behind findings R1 to R17 read the requirements, the architecture
plan and the kit's views of the two memory macros (LEF and Liberty). It
recomputed the plan's areas, pin counts, timing and hold budgets, the clock
and power plans and the design's own hazards by hand. Nothing was run, neither
synthesis, flow nor simulation, so every figure in those findings is a hand
estimate. Findings R18 and R19 came later from placed databases and give the
figures of their runs.

A later change to the architecture gets the same review, and its findings are
listed in a table of their own.

Faults Found in Verification
============================

The faults below were found by the project's own runs after the plan was fixed.
Each was fixed at its cause, and the run that found it stays in the test set.
They are listed in the next table.

=== ========================================== ======== ========================================== ==============================
ID  Failing case                               Severity Fix                                        Found and covered by
=== ========================================== ======== ========================================== ==============================
V1  A read cut by ``rst_n`` 30 to 42 ns after  serious  The held read data and error of the        bench run resets, the sweep of
    its setup completed OKAY with data zero.            ``clk`` side are no longer reset, so an    resets across every cycle of an
    The ``clk`` side had acknowledged, then             acknowledge still crossing to ``pclk``     APB transfer
    the reset cleared the held read data while          always answers with the data it was
    the acknowledge was still crossing.                 raised for.
V2  The allocator's epoch timer was zero at    serious  The wake count ends one edge earlier, so   bench run curves, with events
    R+265, not R+264, so every tick, scan               the timer is zero at R+264 as the          on both edges of every scan
    start and scan window came one edge late.           specification states.                      window and exact lost counts
    Events on a window's first edge were
    counted, and the next edge's were lost.
=== ========================================== ======== ========================================== ==============================

Review of the Closure Plan
==========================

The power grid, the skew budget, the reset distribution and the hold budgets
of the floorplan plan were changed for closure, and the changed plan was
reviewed again. The review read only the specification and the plan, worked
concrete cases through them, and then looked for the run or test that
settles each case. Nothing was run for the review itself. The cases that
failed are listed in the next table, with the plan's fix and the run or
check that covers each.

=== ========================================== ======== ========================================== ==============================
ID  Failing case                               Severity Fix                                        Covered by
=== ========================================== ======== ========================================== ==============================
P1  The skew budget left out the top's own     serious  The budget counts the top's registers as   own check clock-tree, flat
    registers, which came 26 to 59 ps after             regions whose mean must match the          skew at SS and FF on the final
    every partition's mean at SS and set the            partitions'                                databases
    flat skew (119.7 ps)
P2  The allocator's own skew (85.7 ps at SS)   serious  Open. The allocator was rebuilt on the     own check clock-tree; pending
    plus a 15 ps tap spread is over 100 ps              common target (tp_alloc_route_11), and its row clk-skew
                                                        own skew reads 95.1 ps at SS extracted,
                                                        still over the 70 ps share
P3  The skew table took 5% OCV of one end,     minor    OCV left out of the skew, which reads      none, arithmetic of the plan
    which fits neither the skew (both ends              both ends late, and kept at both ends in
    late) nor a path (both ends)                        the hold budgets
P4  Matched means do not keep a region's       minor    The plan says the flat check decides,      own check clock-tree
    flops inside another's span when its                not the targets
    spread is lopsided (up to 112 ps)
P5  The 15 ps tap spread is assumed, but the   serious  Minimum-width H-tree rule with twice the   own check clock-tree, spread
    routed top read 27.7 ps (SS)                        spacing, branch buffers sized at both      12.0 ps SS in tp_top_route_7
                                                        corners (P14)
P6  The hold budgets were derived before the   minor    Open. The budget table of the floorplan    own check flat-timing, hold at
    slice's tree moved 24 to 33 ps later, and           still rests on the first-pass databases.   SS and FF
    the quota budget has no margin (-4.9 ps)            The top repairs paths from the allocator
                                                        with a stronger early derate
P7  The setup split gave the launching         minor    Text corrected to 370, 200 and 400 ps      own check flat-timing, setup
    partition 400 ps, while a 600 ps output
    delay leaves it 370 ps
P8  The reset plan named the wrong deepest     minor    Text corrected                             run tp_top_reset2_4 (global
    path and counted the quota station as a                                                        route)
    small fence
P9  The quota paths were counted as 35 bits    minor    Text corrected                             none, a count
    rather than 33
=== ========================================== ======== ========================================== ==============================

The cases that held were a bump between two straps (every pad covers two or
three whole M9 straps of its rail), a partition pin end between stacks, the
band channels' stacks at every alignment, the macros' power in the drop,
the slice's own drop added to the top's at a slice entry, the corner of the
drop check, the kit's via rules at the stacks, scan shift between levels,
hold at SS against FF, insertion under 600 ps and the reset of the mirrored
slices.

Review of the Clock Changes
===========================

The second closure pass changed the clocking plan: one insertion target for
both partition types, the partitions' ``clk`` pin modelled as driven by the
top's tap buffer, the top's registers balanced group by group within each
region, the H-tree rule at minimum width and twice the spacing, and the
ECO's split of nets over the slew limit. The changed plan and its scripts
were reviewed again from the specification alone, in the same way as above.
The cases that failed or could not be decided are listed in the next table.

=== ========================================== ======== ========================================== ==============================
ID  Failing case                               Severity Fix                                        Covered by
=== ========================================== ======== ========================================== ==============================
P10 Events from slices of the old target into  serious  Both partitions rebuilt on the common      own check flat-timing, hold
    the allocator moved 43 ps later need 38 ps          target, so their means differ by the taps  at FF per partition pair
    of hold against the 20 ps shares at FF              and the tolerances only
P11 The regions aim at the middle of the       minor    The regions aim at the partitions' common  own check clock-tree, flat
    partitions' latest insertions, not their            insertion target, the mean that the        skew at SS and FF
    means, so the top's registers do not sit            partitions' tree stages aim at
    between the partition types
P12 A group 10.1 ps early gets a whole BUFx4   minor    Text corrected: a group ends from 10 ps    tree stage lines FLW-0260
    and lands past the region's latest group            before the latest group to one buffer
                                                        step after it
P13 The skew shares add to exactly 100 ps,     serious  None in the plan; the flat check on the    own check clock-tree; pending
    while two partitions may stand 30 ps apart          final databases decides, as for P4         row clk-skew while it fails
    within their tolerances
P14 At minimum width the long west and east    minor    Branch buffers are sized on the estimate   own check clock-tree, flat
    branches carry about 11 ps more wire delay          at both corners; no match after routing    tap spread at SS and FF
    than the short ones, which sizing matches           (as P5)
    to about 3 ps
=== ========================================== ======== ========================================== ==============================

The cases that held were the clock gates' enable timing with a buffer ahead
of the gate's clock pin, shift mode with ``scan_en`` held and the split
scan-enable nets, the group balance made at SS only against the skew at FF,
insertion under 600 ps with about 58 ps to spare at SS, and the ``clk`` pin's
driver model now that the port feeds only the first delay buffer.


Mutants Left by the Benches
===========================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and the benches must catch 26 and 14 of them. A mutant that a
proof from a start of zeros shows to change no output is redrawn. The proof
gives up after about a minute, so a mutant that it cannot settle in that time
counts as a survivor, and the counts can differ from one machine to another.

The tag slice testbench (``tb/tp_slice_tb.sv``) drives the slice's own ports
and was added to the sign-off configuration of ``tp_slice`` as an extra bench.
An extra bench counts for the mutant and coverage checks but not at a release
run, where the top-level testbench binds alone. The counts at the frozen RTL,
before and after that bench, are given in the next table as mutants caught
over all modules and in control logic.

========= =================== =================== ==============================
Level     Before              After               Proved equivalent, redrawn
========= =================== =================== ==============================
tp_slice  30 of 30, 19 of 20  30 of 30, 20 of 20  12
tp_alloc  27 of 30, 19 of 20  27 of 30, 19 of 20  none
tp_top    29 of 30, 19 of 20  29 of 30, 19 of 20  4, 29 and 91
========= =================== =================== ==============================

The survivors are listed in the next table by level and by the number of
sign-off's draw. Mutant 12 of ``tp_slice`` was proved equivalent on the
machine of these runs, and it survives where the proof runs out of time, so it
is listed as well. Proved means that the proof settled the mutant. Equivalent
means that the mutant changes no output of its level for any inputs after a
reset, for the reason given, while the proof did not finish.

=== ========================================== ========== ========================================== ==============================
ID  Surviving mutant                           Verdict    Answer or reason                           Covered by
=== ========================================== ========== ========================================== ==============================
M1  tp_slice 12, ``tp_slice_bank.sv:215``.     proved     ``s3_valid`` is cleared at the first reset slice bench run slice_resets,
    Bank 0's ``wb_valid`` is not reset, so it             edge, so ``wb_valid`` stays high for one   resets with both banks'
    follows ``s3_valid`` for one edge into a              edge at most. In that edge the sweep       write-backs pending, which
    reset.                                                already drives the bank's write enable,    cannot fail on it
                                                          row and data, and the previous-set
                                                          register that it also loads is written
                                                          again before a lookup reads it.
M2  tp_slice 98, ``tp_slice.sv:239``. Lane 1's caught     The held event leaves on ``evt_lane1`` at  slice bench run slice_resets
    S5 event register is not reset and keeps a            the first edge after the reset, while the
    served lookup's event through a reset.                allocator's clear sweep overwrites its
                                                          count, so no port of the top shows it. The
                                                          slice bench checks that a record lost in a
                                                          reset leaves no event at the slice's
                                                          ports.
M3  tp_alloc 7, ``tp_alloc_engine.sv:578`` and equivalent Vertex 16 is set only by the last          none, no output changes
    ``583``. Every pop of a hull vertex also              comparison of a hull, in the same edge as
    clears vertex 16.                                     any pop there, and the set wins. Before
                                                          that edge the bit is already zero.
M4  tp_alloc 16, ``tp_alloc_lane.sv:189``. Bit survives   The count must pass 2^19. Each scan loses  none
    19 of lane 0's lost-event count stuck at              68 events a lane, so even with an event at
    0. After the allocator's clock gates it               every edge this takes 7,711 epochs of
    is mutant 31, ``tp_alloc_lane.sv:203``:               about 1,300 cycles, 10^7 cycles in all. A
    bit 17 of the saturation constant                     trial bench at the allocator's ports that
    inverted in lane 5's count.                           did so took 14 s on the RTL and 20 to 39 s
                                                          on the mutated netlist, against 40 s for
                                                          all runs of a bench together. Mutant 31
                                                          stops the count at 2^32 - 2^17 - 1 in
                                                          place of 2^32 - 1, which takes 6.3 x 10^7
                                                          such epochs, 8 x 10^10 cycles or more
                                                          than nine days of the bench at 10^5
                                                          cycles a second.
M5  tp_alloc 29, ``tp_alloc.sv:391``. Bit 31   survives   A read count reaches 2^31 only after 2^31  none
    of a read count stuck at 0 in the register            events on one counter word, more than two
    read data. After the allocator's clock                seconds of traffic at 1 GHz.
    gates it is still mutant 29, at
    ``tp_alloc.sv:400``.
M6  tp_alloc 93, ``tp_alloc.sv:415``. Bit 5 of equivalent The wait then counts 0, 33, 2, 35 and so   none, no output changes
    the register read's wait increment                    on, reaches 32 first after 32 increments
    inverted. After the allocator's clock                 as the correct count does, and stops
    gates it is mutant 94, at                             there.
    ``tp_alloc.sv:424``.
M7  tp_top 28, ``tp_alloc_engine.sv:303``. Bit equivalent The allocator holds at most four credits,  none, no output changes
    0 of the credit count stuck at 0 in the               one for each word of the quota station,
    end-of-epoch compare, so a count of 5                 and a credit returns only for a word that
    would also end an epoch.                              it sent.
M8  tp_top 102, ``tp_alloc_engine.sv:171``.    equivalent Outside the search the step count is zero, none, no output changes
    The search's compare is enabled in every              or 35 in the grant state, except before
    state.                                                the first search after power-up. A winner
                                                          loaded outside the search is never used,
                                                          because every search starts with none.
M9  tp_slice 9 of the draw after the slice's   equivalent A lookup takes a forwarding copy only with none, no output changes
    power changes, ``tp_slice_bank.sv:44``.               ``s3_valid`` in the next cycle, because
    ``lookup_valid`` stuck at 1 in                        only then is a row compared. Without it
    ``forward_loop``, so the loop copy loads              the selected set reaches no register that
    and is selected without a lookup.                     an output reads: the write-back gate stays
                                                          closed and no lane is served.
M10 tp_alloc 109 of the draw after the         equivalent Every word that the engine reads in an     none, no output changes
    allocator's clock gates,                              epoch is written earlier in that epoch,
    ``tp_alloc.sv:507``. ``curve_clear``                  points 0 to 16 (words 16g to 16g+8) by
    inverted in ``curve_access``, so the                  the scan and the state word 16g+9 by the
    curve memory is not enabled and not                   segment store, and words 16g+10 to
    cleared during the wake sweep, and is                 16g+15 are never read. Stale words left
    read in every cycle after it.                         by a reset therefore reach no output. The
                                                          added reads fall in cycles whose output
                                                          data the engine does not load, except the
                                                          value that the hull loads past point 16,
                                                          which is never used. A
                                                          trial build of the top-level testbench
                                                          with arbitrary curve words at time zero
                                                          and at every fall of ``rst_n`` passed all
                                                          twelve runs with the mutant. It failed
                                                          the quotas of workload, decay and
                                                          epoch_config when the scan's write of
                                                          word 16g+8 was left out.
=== ========================================== ========== ========================================== ==============================

Mutant M9 belongs to the RTL after the slice's power changes, whose draw was
run on that RTL with the same benches. The other mutants of that draw were
caught or proved, so the slice reads 29 of 30 and 20 of 20 there.

Mutant M10 belongs to the RTL after the allocator's clock gates, whose draw
was run on that RTL with the same benches. Its other survivors are mutants 31,
29 and 94, the forms of M4, M5 and M6 in that draw. Mutant 12 was proved
equivalent, and mutant 7, the form of M3, was set aside by sign-off's rule
without proof, so the allocator reads 28 of 30 and 18 of 20 there. The
specification's reset clears the curve memory, so the wake sweep stays,
though no output depends on it.

No short run can catch mutants M4 and M5. Long counters leave survivors of
this kind, and the bars allow for them.

Faults Outside the Draw
=======================

One-line faults given from outside sign-off's draw are answered here, each
with the test that catches it or the reason that no output can show it. A
fault with a test is also an entry of the sign-off configurations of the
levels named (a ``[[fault]]`` entry), whose faults check plants it in a copy
of the project and passes only when the test then fails. They are listed in
the next table.

=== ========================================== ========== ========================================== ==============================
ID  Fault                                      Verdict    Answer                                     Covered by
=== ========================================== ========== ========================================== ==============================
F1  ``tp_alloc.sv:423``. ``clear_done &&       caught     A counter read that reaches the allocator  bench run clear_read, an extra
    read_wait != READ_PATIENCE`` made ``||``,             during the clear sweep then takes its      bench of tp_top and tp_alloc
    so a register read's wait also counts                 lane at the first edge after the clear,    and ``make bench-extra``;
    during the clear sweep.                               even with an event there, where the        faults check of tp_top and
                                                          specification starts its 32 cycles only    tp_alloc
                                                          then (section Port priority). Run
                                                          clear_read is the one run with a counter
                                                          read in the clear beside traffic. It
                                                          sends an event to one counter word at
                                                          every edge from edge 145 and reads that
                                                          word from edge 100. The read must return
                                                          at least the count of 32 edges after the
                                                          earliest end of the clear, 142. On the
                                                          fault it returned 114 (run record Counter
                                                          Read through the Clear Sweep).
=== ========================================== ========== ========================================== ==============================

Run clear_read is a thirteenth run of the top-level testbench, past the twelve
that sign-off's bench takes, so it is given to sign-off as an extra bench of
``tp_top`` and ``tp_alloc``. It counts for the mutant and coverage checks, but
not at a release run, where the twelve runs bind alone and would not catch F1
if it were drawn. ``make bench-extra`` runs it in CI on the RTL at its
``WAYS``, and ``make bench-ways`` runs its 12-way case.
