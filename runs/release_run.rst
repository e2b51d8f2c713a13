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

RESULTS
