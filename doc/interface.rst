===========================================
Chaudiere-TP Tier Partitioner Interfaces
===========================================

.. sectnum::

Top Ports
=========

The ports of ``tp_top`` are listed by interface in the next table. Inputs have
a budget only in the modes shown.

=========== ================================================== ====== ====== ==================================
Interface   Ports                                              Dir    Edge   Budget
=========== ================================================== ====== ====== ==================================
Records in  rec_in_p0 to rec_in_p3 [111:0]                     in     West   input 450 ps, func
Records out rec_out_p0 to rec_out_p3 [121:0]                   out    East   output 500 ps, func
Quotas      quota_valid, quota_data[31:0]                      out    East   output 400 ps, func
Quotas      quota_ready                                        in     East   input 450 ps, func
APB         apb_psel, apb_penable, apb_pwrite, apb_paddr[15:0],in     South  4 ns, func
            apb_pwdata[31:0]
APB         apb_prdata[31:0], apb_pready, apb_pslverr          out    South  4 ns, func
Clocks      clk, pclk                                          in     South  none
Resets      rst_n, presetn                                     in     South  none
Test        scan_en, test_mode, scan_in[11:0]                  in     South  4 ns, shift
Test        scan_out[11:0]                                     out    South  4 ns, shift
=========== ================================================== ====== ====== ==================================

Scan chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 2\ *s* and
2\ *s*\ +1 lie in ``u_slice_s``, chains 8 and 9 in ``u_alloc``, chain 10 in the
top's ``clk`` domain and chain 11 in its ``pclk`` domain.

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
