==============
Rebuild Record
==============

.. sectnum::

Builds
======

Release 1.0 was rebuilt from a fresh clone of ``dc4b7a2`` with an empty
``build/`` on this machine (15 cores, 48 GiB), with every level at its fixed
thread count (slice 4, allocator 6, top 8). The rebuild is compared with two
builds of the same flow inputs: the clean release run, built at ``972910d``
on an earlier machine of the same kind (run record Clean Release Run), and a
rebuild of ``dc4b7a2`` on another machine of that kind, whose digests were
reported with it. ``972910d`` and ``dc4b7a2`` differ in documents, the run
table and pictures only, so every stage reads the same inputs in all three.

The slice's route was then run a second time here, from the rebuild's tree
database (the run ``rep`` below): global route, detailed route, ECO, final
stage and views, each at the slice's 4 threads.

Digests
=======

The first eight characters of each file's SHA-256 are given in the next
table. ``make digests`` lists them for a build.

====================================== ============ ============ ============ ============
File                                   Clean run    Elsewhere    Here         Here, rep
====================================== ============ ============ ============ ============
tp_slice ``9_cts.odb``                 25bb8c6e     25bb8c6e     25bb8c6e     (input)
tp_slice ``10_grt.odb``                883ffeb6     ba05eac5     9cd7d3d9     a2baf337
tp_slice ``11_drt.odb``                                          9cefbf86     9cefbf86
tp_slice ``12_eco.odb``                                          72b00993     72b00993
tp_slice ``final.odb``                 c4f9b13e     4ce17ea3     4ce17ea3     4ce17ea3
tp_slice ``final.v``                                             e9428f88     e9428f88
tp_slice ``final.spef``                                          8bbb73b6     2fd5e9a8
tp_slice ``tp_slice.lef``                                        f0e8af37     f0e8af37
tp_slice ``tp_slice_slow.lib``                                   afb5bd11     afb5bd11
tp_slice ``tp_slice_typical.lib``                                41dc2c0d     41dc2c0d
tp_slice ``tp_slice_fast.lib``                                   cf1bf654     cf1bf654
tp_slice ``tp_slice_fast_early.lib``                             333fc303     333fc303
====================================== ============ ============ ============ ============

Slice
=====

Every global route writes a database of its own bytes, and the four here are
all different. The two of this machine were written out as DEF and route
guides, and both files are equal line for line, so the placement, the nets
and the global route itself are the same, and the bytes differ only in what
the database holds beyond them. The detailed route from either of them wrote
the same ``11_drt.odb``, and every later file of the slice is the same in both
runs, except the SPEF, whose ``*DATE`` line alone differs. The slice's
detailed route therefore repeats at its pinned thread count, from global
routes that differ in their bytes.

The final database of the rebuild elsewhere equals both of this machine's.
The clean release run's final database differs from all three, although its
tree database is equal, so its route took another path after the tree stage.
Its figures were equal to the others' (+14.7 ps setup, +9.6 ps hold, 21.71 mW),
its own global route and later files are not kept, and the cause was not
found.
