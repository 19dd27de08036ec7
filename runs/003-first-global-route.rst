Run 003: clock trees and first global route
===========================================

The repaired placement of run 001 went through the clock tree stage and global
routing (flow/cts.tcl and flow/route.tcl, 8 threads).

Clock trees
-----------

The three trees were built with the fanout limit of 8, the SDC sourced again
after the tree, and setup and hold repaired at the slow and fast corners.
Figures from ``10_cts.rpt`` (placement parasitics)::

  setup_wns_clk_core_slow 0.015     hold_wns_clk_core_fast 0.048
  setup_wns_clk_ctrl_slow 3.920     hold_wns_clk_ctrl_fast 0.026
  setup_wns_clk_radio_slow 2.787    hold_wns_clk_radio_fast 0.113
  instances 57350   clock_buffers 1043
  balance_clk_core 3.091 3.492
  balance_clk_ctrl 1.395 1.566

clk_core reaches its sinks 3.1 to 3.5 ns after the port and clk_ctrl 1.4 to
1.6 ns, so the two trees are not yet balanced to each other as the
specification plans. The crossing paths still meet setup and hold, because
they are timed with the propagated clocks.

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

Trials of the layer adjustments (Metal2 0.3 to 0.65, Metal3 0.3 to 0.5,
0.1 to 0.15 above) moved the total overflow between 4,900 and 9,700 after the
first pass, but none removed it, so the adjustments are not the cause.

Diagnosis
---------

Sorting the overflow of ``11_route.congestion`` by place shows that 8,950 of
the 10,600 (84%) lie in row M, the middle memory row, and 7,626 of those are
vertical. Over a memory only the horizontal Metal5 is free, so every net
between band A and band B must cross row M in its channels. Too many do: of
the correlator's 837 flip-flops, 520 were placed in band B, and the sequencer
and the trellis are split across the row as well. The floorplan assigns units
to bands only in its density figures; the placer has no fence, and the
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
