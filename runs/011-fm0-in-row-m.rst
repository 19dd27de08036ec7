Run 011: FM0 back in row M, global route not converging
=======================================================

Flow of commit 901e7db (FM0 in row M, fence off), 8 threads, with
``ROUTE_SETUP_FLOOR`` -2.0 on make's command line for the routing stage, which
was stopped.

Diagnosis of run 010's global route
-----------------------------------

Two global routes of run 010's clock-tree database, outside the flow, show why
it did not end. With the trunk nets' non-default rule kept, the router disables
the rule one net at a time "to reduce congestion" (GRT-0273) and starts another
round of extra iterations after each, which is the loop that ran for 80
minutes::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_A_tree_1_2_1_net

With the rule taken off the 186 trunk nets, global routing ended in 42 s (10
iterations, overflow 1,011) and in 6 minutes (50 iterations, overflow 1,355).
Of the 1,250 overflow regions, most lay below y = 300 um between x = 800 and
1,600 um: band A's 40 um channel under the lowered FM0, and the south gap. With
the fence off, the lowered FM0 served nothing, so it went back to row M
(901e7db).

This run
--------

Band A is 126.0 um and band B 451.3 um tall, each at 52.0%. Repair ended at
-0.780 ns with ideal clocks, and the trees at::

  clk_core_insertion_ns 1.299 2.188 2.956 (3304 sinks)
  trellis_skew_ns 0.312
  clk_radio_skew_ns 0.024
  clk_radio_row_m_crossings 0
  clock_tree_slew_worst_ns 0.358
  setup_wns_clk_core_slow_1p08V_125C -1.060
  hold_wns_clk_core_fast_1p32V_m40C 0.021

Global routing went into the same loop (174 extra iterations and 3 disabled
rules in 30 minutes) and was stopped. Not run: global routing of this placement
without the trunks' rule, which is the next step, judged by its overflow before
any detailed routing.
