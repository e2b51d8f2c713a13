==========================================
Cell Count at First Synthesis and WAYS
==========================================

Every level was synthesized at full size with ``WAYS`` at its planned 16. The
counts are given in the next table, with the specification's estimates.

============ ================= ============== ============================
Level        Estimate          Synthesized    Run
============ ================= ============== ============================
tp_slice     20,000 (x 4)      8,781 (x 4)    tp_slice_synthesis, setting C
tp_alloc     20,000            29,146         tp_alloc_synth_2
tp_top       10,000            7,830          tp_top_synth_2
All          about 110,000     72,100
============ ================= ============== ============================

The counts include the 41 macros. The slice is under half of its estimate,
with 2,411 flops. The allocator is 46% over its estimate. A hierarchical
synthesis of its first RTL gave about 9,300 cells in the eight counter lanes,
7,500 in the scan datapath and 5,000 in the epoch engine.

The specification sets ``WAYS`` within 12 to 16 to come nearest 110,000 cells.
A smaller ``WAYS`` only lowers the count (about 19% fewer slice cells at 12),
so ``WAYS`` stays at 16. No logic was added to reach the estimate, and the
shortfall is left as it is.
