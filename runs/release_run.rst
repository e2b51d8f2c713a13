===========
Release Run
===========

.. sectnum::

Build
=====

The release run was built by make in the clone of the channel-strap build
(run record Closing Run, section Channel Straps at the Top), whose
``build/`` held the databases of ``tp_slice_release_1``, ``tp_alloc_strap_1``
and ``tp_top_strap_1``, each beside the digest of the inputs that made it.
Make ran every stage whose inputs' content had changed and found the rest
unchanged, so ``build/`` did not begin empty. Two commits changed stage
inputs, both in the ECO stage:

- ``c0fb6e3``: a round that leaves a miss starts the next in a session of
  its own, up to two.
- ``f915dbd``: a level's edits that make new nets run once the incremental
  global route has started (``eco_new_nets``).

The slice's ECO stage ran again at each and wrote the same database byte for
byte, so its final stage and views stood. The allocator's ECO stage ran
again at each, from the same detailed route. The top was built from its
link stage on the allocator's new views; at the second commit its global
route ran again and wrote the same database byte for byte, so its detailed
route stood and its ECO stage ran again. The runs are named
``tp_slice_release_1`` (unchanged), ``tp_alloc_rounds_1`` and
``tp_top_rounds_1``.

ECO Rounds at the Allocator
===========================

The first round ran as in ``tp_alloc_strap_1`` and read the same figure
after its reroute, so the second round started on its database:

::

   [INFO FLW-0223] after the round: slow setup -1.4928058848759433 ps
   [INFO FLW-0225] 1 cells moved to SLVT; slow setup -1.6776580192146646 ps
   [INFO FLW-0314] round 1 leaves slow setup -1.6776580192146646 ps; round 2 follows

The rounds are compared in the next table (flow figures on OpenRCX
extraction, in ps).

========= ============== ============== ============ ============ ============
Round     Setup SS       Hold FF        Resized      Buffers      Rerouted
========= ============== ============== ============ ============ ============
before    -47.0          met            n/a          n/a          n/a
1         -1.7           +3.3           61           71           187 nets
2         +14.4          +10.0          31           44           110 nets
========= ============== ============== ============ ============ ============

The second round resized 31 cells (8 up, 23 to another flavour) and added
5 buffers for slew and capacitance and 39 for hold. Its figures equal those
of the round run by hand on a copy of the database (``tp_alloc_eco2_1``).

The Top's Scan Link
===================

At ``c0fb6e3`` the top's final stage stopped:

::

   [ERROR FLW-0236] 1 nets have no wires, reset_sync_scan_link_net first

The top's ECO removes the buffers on the reset synchronizer's output and
gives its scan link a buffer of its own, on a new net. In this build the
chain runs from the synchronizer to
``g_port[3].u_middle_out.g_lane[1].lower_q[26]``, 120 um away, where earlier
builds linked to the synchronizer's first stage beside it. The new net was
made before the incremental global route started, and the router marks for
routing only the nets that it holds, which a net made before the start is
not; the one pin taken off and on again therefore did not mark it. The net
had neither guides nor wires in ``12_eco.odb``. The link is now made in a
hook that runs after the start (``eco_new_nets``, ``f915dbd``), as repair's
and the slew split's new nets are, and the final stage passed.

Results
=======

``make signoff`` ran its sign-off runs after the build, each level whole in
both modes at every corner, and each level was then run again with the
release bars (``signoff run --release``, each with its own folder). The
verdicts are given in the next table.

============ ========================== ============== ============== =====================
Level        Run                        Sign-off       Release run    Checks passed
============ ========================== ============== ============== =====================
tp_slice     ``tp_slice_release_1``     SIGNOFF PASS   SIGNOFF PASS   29
tp_alloc     ``tp_alloc_rounds_1``      SIGNOFF PASS   SIGNOFF PASS   29
tp_top       ``tp_top_rounds_1``        SIGNOFF PASS   SIGNOFF PASS   30
============ ========================== ============== ============== =====================

::

   SIGNOFF PASS tp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tp_alloc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An early sign-off of the allocator, before ``make signoff``, failed only
because the pending row of its setup miss no longer matched a failure, and
the row was removed (``c09f353``). The project's own flat-setup row went
once ``make design-checks`` had passed, which left the pending list empty.

The figures of sign-off and of the project's own checks are given in the
next table, against the build before (``tp_slice_release_1``,
``tp_alloc_strap_1`` and ``tp_top_strap_1``).

===================================== ================= =================
Figure                                Before            Release run
===================================== ================= =================
Sign-off setup, slice, alloc, top     +14.7, -1.7,      +14.7, +14.4,
                                      +12.7 ps          +5.7 ps
Sign-off hold, slice, alloc, top      +9.6, +3.3,       +9.6, +10.0,
                                      +7.4 ps           +6.7 ps
Flat setup, SS                        -1.7 ps           +5.7 ps
Flat hold, FF                         +3.3 ps           +6.7 ps
Flat skew at the flops, SS and FF     65.5, 55.5 ps     79.3, 58.2 ps
Tap spread, SS and FF                 14.4, 10.4 ps     13.4, 9.6 ps
Insertion, SS                         514.5 ps          513.5 ps
Static drop, allocator and top        0.44%, 1.41%      0.44%, 1.39%
Static drop, summed                   2.15%             2.13%
SLVT share, whole block               13.3%             13.3%
Hold buffers, whole block             5.06%             5.09%
===================================== ================= =================

The top was placed again on the allocator's new views, so its figures moved
with its placement: its setup slack fell from +12.7 to +5.7 ps and its skew
at the flops rose to 79.3 ps, both within their limits. ``make
design-checks`` passed all 8 of its checks at ``80f5868``, ``make handoff``
passed 82 of 82 items, and the largest difference between a partition's
Liberty view and flat timing of its netlist was 8.4 ps (``tp_slice``, FF).

Flat Report
===========

``make flat-report`` ran at ``80f5868`` on the release run's final databases
and sign-off's extraction, and read 0 of its 48 items over their limits. Its
taps and flops are the following excerpt.

::

   Flat report of the tier partitioner

   Checkout: 80f5868
   Inputs, each level's final netlist and sign-off's extracted parasitics of each corner:
     tp_top    build/tp_top/signoff         final.odb of 2026-12-27 01:21 UTC
     tp_slice  build/tp_slice/signoff       final.odb of 2026-12-26 18:58 UTC
     tp_alloc  build/tp_alloc/signoff       final.odb of 2026-12-26 23:39 UTC
   Mode func, 5% OCV early and late, propagated clocks, one corner a session.

   1. H-tree taps

   Arrival of clk at the output of the tree buffer that drives each tap, in ps.

   ================  =======  =======  ======================
   Tap               SS (ps)  FF (ps)  Buffer
   ================  =======  =======  ======================
   u_slice_0/clk     175.4    119.6    clock_u_slice_0_cell/Y
   u_slice_1/clk     186.0    120.9    clock_u_slice_1_cell/Y
   u_slice_2/clk     175.0    119.2    clock_u_slice_2_cell/Y
   u_slice_3/clk     180.8    118.2    clock_u_slice_3_cell/Y
   u_alloc/clk       173.3    117.3    clock_u_alloc_cell/Y
   clock_tap_centre  184.5    119.7    clock_centre/Y
   clock_tap_west    178.5    123.0    clock_west/Y
   clock_tap_east    176.8    121.6    clock_east/Y
   clock_tap_south   186.6    126.9    clock_south/Y
   spread            13.4     9.6      limit 15
   ================  =======  =======  ======================

   2. Insertion and skew at the flops

   Clock arrival at every flop's clock pin from the chip's pin, memories and clock gates left out, in ps.

   ======  =====  =====  ========  =========  ====  ===================================================
   Corner  Clock  Flops  Earliest  Insertion  Skew  Latest flop
   ======  =====  =====  ========  =========  ====  ===================================================
   SS      clk    15612  434.2     513.5      79.3  u_alloc/g_lane[2].u_lane.wb_data[57]$_SDFF_PN0_/CLK
   SS      pclk   90     104.5     109.8      5.3   u_apb_pclk.u_ready_sync.first$_DFF_P_/CLK
   FF      clk    15612  273.6     331.7      58.2  u_alloc/g_lane[2].u_lane.wb_data[54]$_SDFF_PN0_/CLK
   FF      pclk   90     56.8      61.5       4.7   u_apb_pclk.u_ack_sync.q$_DFF_P_/CLK
   ======  =====  =====  ========  =========  ====  ===================================================

   Limits: insertion 600 ps and skew 100 ps.

Not Done
========

- ``build/`` did not begin empty; the rebuild from an empty ``build/`` was run
  afterwards (run record Clean Release Run). A rebuild from an empty ``build/`` took 3 hours
  and 21 minutes to the top's GDS in the closing run (run record Closing
  Run), and about an hour of sign-off and checks follows; it was not run in
  this pass, and since the allocator's
  tree stage does not repeat exactly (run record Allocator Static Drop,
  section Repeatability), such a rebuild may not reproduce these databases.
- The own checks printed that the slice's and the allocator's ECO databases
  are newer than their final ones, and that the flow is being rerun. The
  note compares file dates, and those databases had been rewritten byte for
  byte; the checks read the final databases and sign-off's extraction, as
  their lines give.
