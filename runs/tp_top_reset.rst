=======================================
Top Reset Fan-out from the Synchronizer
=======================================

The placed top of run tp_top_place_5 missed setup by 54.0 ps at SS, with
every failing path starting at the second stage of the ``rst_n``
synchronizer in the south strip. The reset is now fanned out by a scripted
tree in global placement, and the placed top meets setup with ideal clocks.
The RTL, the reset edges of the specification (top registers released at
R+2, partitions at R+3) and the synchronizer itself are unchanged.

Cause
=====

Flat synthesis leaves the synchronized reset as one net with one shared
inverter, reaching about 600 loads: 435 reset gates in the south strip, 133 in the
quota station, four to six in each station fence and the five partitions'
``rst_n`` pins. ``repair_design`` buffered that family as one Steiner tree over
the die, up to 17 buffers deep. The worst paths of tp_top_place_5 ran from
the synchronizer up into the centre channel and back down to the strip:

.. code-block:: text

   u_clk_reset_sync.q$_DFF_P_/QN                        64.3
   _05913_/Y (INVx13)                                  379.2
   wire9209/Y (BUFx16f)                                792.6   (38.7 fF before it)
   wire6013/Y (BUFx16f)                                900.3   (69 loads)
   u_regs.cfg_pages_per_way[20]$_SDFFE_PN0P_/D         973.1   slack -27.2

A first rebuild, one buffer per fence, made it worse (-97.9 ps). The reset
gate in front of each station's ``valid`` flop had joined the south fence:
the fence vote gives each net one vote shared over its fenced cells, and the
reset net gave the south strip 435 of its 600 or so shares. The gate of port 0's
output station was placed in the strip, 250 um from both the station that
feeds it and the flop that it feeds.

Fix
===

``flow/tp_top/reset_tree.tcl`` rebuilds the family after synthesis buffers
are removed and before any fence adopts a cell.

- Every load is traced through the old buffers and inverters with its
  polarity, and the old cells are removed.
- A reset gate joins the fence of the registers that it feeds (through up to
  four levels of unfenced logic), not the fence that its reset net votes for.
- One inverter beside the synchronizer drives the south strip's own fence
  buffer, so that no trunk wire lies on a path inside the strip.
- A second inverter beside it drives the trunk, which takes the partitions'
  ``rst_n`` pins and one buffer per remote fence. Each fence buffer has an
  inverter beside it for the loads that take the other polarity.
- After global placement both root inverters are moved onto the
  synchronizer, since the placer had pulled the trunk's root 270 ps away.

The runs are compared in the next table (SS, ideal clocks, wires estimated
from placement, placed top ``7_dpl``).

=============== ===================================== ======== ========== ========= =======
Run             Reset fan-out                         WNS (ps) TNS (ps)   Hold (ps) Cells
=============== ===================================== ======== ========== ========= =======
tp_top_place_5  one net, buffered by repair_design    -54.0    -1,665.0   9.8       13,614
tp_top_reset_1  fence buffers, fences by net votes    -97.9    -181.3     9.7       13,578
tp_top_reset_2  gates join the fence they feed        -26.4    -768.7     10.1      13,570
tp_top_reset_3  strip fed from the synchronizer       -16.0    -40.8      9.9       13,507
tp_top_reset_4  root inverters on the synchronizer    +13.8    0.0        9.9       13,506
=============== ===================================== ======== ========== ========= =======

In run 4 the worst path no longer starts at the reset.

After the clock tree and global route the reset missed again by 38.2 ps at SS,
on the trunk to the quota station. Part of it lay before the trunk: the
synchronizer's output also feeds the scan input of the next flop in chain 10,
and ``repair_design`` had strung that long link through eight buffers with the
trunk's inverter at their end (150 ps). The ECO round removes those buffers
and gives the link a buffer of its own beside the flop, but that round's
database was not used (Top Routing and Sign-off), so the final top still has
the long link. Its worst setup path at sign-off is not the reset. The gpl log
lists the fences and their loads (``reset fence south 435 loads``,
``east_middle 133``, four to six in each station fence, six loads on the
trunk).

Not checked
===========

The figures rest on the partitions' abstracts from their placed databases
and on ideal clocks. Whether the reset paths keep their slack with the
H-tree and routed wires is in the route record (Top Routing and Sign-off).
No bench or mutant run was needed, since the RTL did not change, and the
equivalence of the netlist with the RTL is left to sign-off's ``equiv`` and
``rtl`` checks on the routed top.
