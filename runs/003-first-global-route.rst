Run 003: clock trees and first global route
===========================================

The repaired placement of run 001 went through the clock tree stage and global
routing (flow/cts.tcl and flow/route.tcl, 8 threads).

Clock trees
-----------

The three trees were built with the fanout limit of 8, then balanced per
clock-gate group and per memory by buffers ahead of each gate, and the
clk_ctrl root was delayed to match clk_core at the crossing registers. The SDC
was sourced again after the tree and setup and hold were repaired at the slow
and fast corners. Chains of single-load buffers that the placement repair had
strung on the ACS loop (up to 17 in series) were removed first, which took the
loop from -0.24 to +0.03 ns. Figures after the tree (placement parasitics,
57,504 instances, 743,879 um2):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - clk_core
     - +0.033
     - +0.089
     - +1.860
     - +0.050
   * - clk_ctrl
     - +4.043
     - +0.126
     - +5.967
     - +0.051
   * - clk_radio
     - +2.788
     - +0.342
     - +3.394
     - +0.114

``scripts/check_clocks.tcl`` on the tree (slow corner): clk_core insertion
3.10 to 3.53 ns (skew 0.43), clk_ctrl mean 3.33 ns (skew 0.20), clk_radio
0.736 ns (skew 0.013); clk_core against clk_ctrl at the crossing registers
0.036 ns on the mean and 0.227 ns for the worst pair; the two pass-through
stages 0.000 ns apart. Two memories are clocked up to 0.18 ns after the
balance target, because one delay buffer at a memory pin adds 0.17 to 0.37 ns.
The raw reset paths are thin: rst_core_n reaches its synchronizer with
+0.63 ns once the tree adds its latency.

Global route
------------

Global routing on Metal2 to Metal5 stopped with congestion after 50 extra
iterations::

  [ERROR GRT-0116] Global routing finished with congestion.
  Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
  Metal2    121868   83615    68.61%     1 /  8 / 3801
  Metal3    221169  159260    72.01%     7 /  1 / 1438
  Metal4    306924  124261    40.49%     1 /  9 / 4690
  Metal5    369381  179941    48.71%     6 /  2 /  671
  Total    1019342  547077    53.67%    15 / 20 / 10600

The stage failed twice, after 706 s and 717 s. Trials of the layer
adjustments at 30 iterations gave a total overflow of 9,715 (Metal2 0.65,
Metal3 0.5, 0.15 above), 6,168 (0.45, 0.35, 0.1) and 4,889 (0.3, 0.3, 0.1),
and reserving nothing in the channels did not help, so the adjustments are
not the cause.

Diagnosis
---------

Sorting the overflow of ``11_route.congestion`` by place shows that 8,950 of
the 10,600 (84%) lie in row M, the middle memory row, and 7,626 of those are
vertical. Over a memory only the horizontal Metal5 is free, so every net
between band A and band B must cross row M in its 310 um of channels (120 and
190 um), about 1,250 tracks on Metal2 and Metal4. About 1,000 nets cross it,
counted by pin span on the repaired placement, and about 78% of the overflow
lies over the memories, where there is no vertical capacity at all. Of the
correlator's 837 flip-flops, 520 were placed in band B, and the sequencer and
the trellis are split across the row as well. The floorplan assigns units to
bands only in its density figures. The placer has no fence, and the
correlator's writes to the term buffers pull it north.

Next fix
--------

Fence the band A units (``eq_input``, ``eq_correlator``, ``eq_passthru``) into
band A and every other unit into band B with placement regions, so that only
the correlator's registered term-buffer writes and a few control signals
cross row M, through its channel. The same run should place the first
pass-through stage at the west pins (it was placed at the east end, beside the
second stage) and size the spare groups against the instance count after the
tree (the share fell from 3.19% to 2.79% and the worst site moved from 79.1 to
82.1 um once the tree was legalized).

Not reached in this run: detailed routing, extraction, GDS and the sign-off
run.
