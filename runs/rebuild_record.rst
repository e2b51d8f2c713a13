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
tp_alloc ``1_synth.odb``               cb6334d0                  cb6334d0
tp_alloc ``7_dpl.odb``                 64813410     64813410     64813410
tp_alloc ``8_stitch.odb``              0cb3c398     0cb3c398     0cb3c398
tp_alloc ``9_cts.odb``                 5ec06ae6     5ec06ae6     5ec06ae6
tp_alloc ``10_grt.odb``                dafe0be1     dafe0be1     dafe0be1
tp_alloc ``final.odb``                 af9182d3     af9182d3     af9182d3
tp_alloc ``tp_alloc.lef``                                        dad3c2d7
tp_alloc ``tp_alloc_slow.lib``                                   39ad2528
tp_alloc ``tp_alloc_fast.lib``                                   8fe00147
tp_top ``1_synth.odb``                 de061ddb     de061ddb     de061ddb
tp_top ``7_dpl.odb``                   09228254     09228254     09228254
tp_top ``8_stitch.odb``                61371b98     61371b98     61371b98
tp_top ``9_cts.odb``                   fe72e0d0     e79f3db9     e79f3db9
tp_top ``10_grt.odb``                  1e7ce66a     6e7b627d     6e7b627d
tp_top ``final.odb``                   06644c25                  b497019b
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

Allocator
=========

The allocator repeats byte for byte in all three builds, its global route
and final database included, as it did in the clean release run against the
release run before it. Its detailed route started from 16,928 violations
after its initial route and reached none in its 50th iteration, as in the
rebuild elsewhere. It took 1 h 30 min here (18:17 to 19:47 UTC), in a second
attempt: the first was stopped by the kernel's out-of-memory killer in its
14th stubborn-tiles iteration, at 25 GB, while a trial route of the
allocator ran beside it.

Top
===

The top's synthesis, placement and stitched databases are equal in all three
builds. Its tree and global route databases here equal those of the rebuild
elsewhere and differ from the clean run's. The top's stages read the
partitions' LEF and Liberty views as inputs, and the views here follow from
the slice's final database, which equals the rebuild elsewhere's. So the
top's tree differs from the clean run's because the clean run's slice views
differed, and placement, which reads the views' geometry but not their
timing, did not change. The tree stage is the first to repair timing on the
views' arcs. The top's final stage here reads the clean run's figures all
the same (+5.7 ps setup, +6.7 ps hold, 14,541 cells, 2,295.9 um2).

Where the top depends on varying bytes, the cause lies one level down: the
top repeats whenever the slice's route does. The slice's route repeated in
every run but the clean one, so nothing in the top's inputs was changed. The
SPEF's date line is the one byte difference that every rebuild brings, and
no stage reads it: the views' stamps cover the SPEF, but a view rewritten
with the same content leaves the top's stamps, which compare contents,
unchanged.
