Run 006: routed, ECO, GDS and the first full sign-off
=====================================================

Flow of commit 1876cf9, 8 threads, built in a build folder of its own and then
taken as ``build/effingham_eq``.

Placement and tree
------------------

- Global placement as in run 004, with the pass-through stages placed at the
  core's edges before it and held there. 1 band A cell and 268 band B cells
  ended outside their band.
- Repair stage (ideal clocks): clk_core -0.152 ns, 86 rebuffer cells removed.
- Spares: 181 groups, 1,810 cells, 3.59% of 50,385 instances at insertion,
  worst site 63.1 um from a group centre.
- After the tree (10_cts): 58,818 instances, 766,526 um2 of cells, 1,003
  clock buffers. Setup clk_core -0.369 ns slow, clk_ctrl +4.017, clk_radio
  +2.799; hold +0.047 (clk_core), +0.065 (clk_ctrl), +0.105 (clk_radio) fast.
  clk_ctrl balanced to clk_core at the crossing registers (mean 3.323 ns against
  3.406).

Nets across row M after the tree: 226, of which 104 are clock nets (71 of them
in the radio tree, which still runs its branches through band B although all
155 radio sinks lie in band A) and none a tie net (48 in run 005).

Global route
------------

No overflow (``Total 1218743 502740 41.25% 0 / 0 / 0``). Timing on the global
routes::

  global_setup_wns_clk_core_slow_1p08V_125C -0.666
  global_hold_wns_clk_core_fast_1p32V_m40C -0.253
  global_hold_wns_clk_radio_fast_1p32V_m40C -0.342

Setup repair on the global routes, then incremental rerouting, made it worse::

  repaired_setup_wns_clk_core_slow_1p08V_125C -1.429
