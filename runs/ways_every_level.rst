===================
WAYS at Every Level
===================

.. sectnum::

Fault
=====

``tp_top`` declared ``WAYS`` and used it only for INFO. Its five partition
instances took no parameter, so every slice and the allocator kept their
default of 16, and a 12-way build reported 12 in INFO and ran 16 ways. The
hierarchical flow synthesizes each partition as a top of its own, so a
partition hardened for such a build would also have had 16 ways.

A first mend had ``tp_top`` pass ``WAYS`` to the five instances and the flow
give each partition's synthesis the same value. Sign-off of the slice then
failed (``tp_slice_power_7``, first run): from the slice's side the top RTL
is part of its bench, so its design check read "4 overrides of the design's
parameters: rtl/tp_top.sv:159 tp_slice #", and gatesim, mutants, power and
IR drop could not build the bench around the slice's netlist, which has no
parameter ("%Error-PINNOTFOUND: rtl/tp_top.sv:160:6: Parameter not found:
'WAYS'"). A hardened partition takes no parameter, so the value cannot reach
it through the instance.

``WAYS`` is now a constant of the package ``tp_pkg``, which ``tp_top``, both
partitions and every level's synthesis read. The partitions have no
parameter of their own, INFO reports the package's value, and every stage's
stamp carries it, so a change rebuilds every level.

Test Before and After
=====================

``make bench-ways`` builds the top-level testbench with ``tp_top`` at
``WAYS`` = 12 and runs the twelve top-level cases that the reference model
writes for 12 ways, with the run ``way_limit``, which fills one set past its
ways and reads the first tag again. On the top of ``ccd8aae`` it failed 9 of
13 runs:

::

   way_limit     class 16 expected, 12 received; word 0x2060 reads 1, expected 0
   workload, forwarding, resets, counter_reads, curves
                 class 16 expected, 12 to 15 received
   decay, epoch_config, quota_stall
                 quota word 0000c000 expected, 00010000 received

The runs apb_reset, conflicts, presetn_cancel and register_map passed, as
INFO read 0x5450000C in both builds. The run compiles a copy of ``tp_pkg``
with ``WAYS`` = 12 in place of the package's own file, since the sign-off
bench is locked and takes no parameter. With the package, the same script on
the RTL of ``ccd8aae`` (whose levels do not read it) fails 12 of 13 runs,
INFO reading 0x54500010 among them, and on the mended RTL all 13 pass.
Sign-off's lock, design, bench and gatesim checks pass on the slice with the
package, and lock, design and bench on the top.

The 16-way Build
================

The three levels were synthesized from ``ccd8aae`` and with the package,
each with its own flow. Their netlists are equal except for the source-line
attributes that Yosys writes, and the partitions' synthesis databases are
equal byte for byte. With ``WAYS`` = 16 the mend therefore changes no cell, and the layouts of this
release's runs (``tp_slice_power_7``, ``tp_alloc_power_2``) carry it. The slice
of ``tp_slice_power_7`` repeated the stage figures of ``tp_slice_power_6``
exactly (setup +22.0 ps at SS, hold +10.0 ps at FF, 1,730.7 um2).

No 12-way layout was built.
