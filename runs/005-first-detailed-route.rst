Run 005: first detailed route
=============================

Flow of commit 569363d with three changes that commit 92b0e8f keeps: tie chunks
inside 40 um bands of rows, rebuffer strings removed after every setup repair,
and global-route adjustments of 0.45, 0.35, 0.1 and 0.1 with routing carried on
whatever the overflow. 8 threads.

After the tree (10_cts): clk_core setup -0.245 ns slow, hold +0.056 slow and
+0.049 fast; clk_ctrl +4.109 and clk_radio +2.761. 90 rebuffer cells removed.

Global route
------------

No overflow::

  Metal2          201913        100512           49.78%             0 /  0 /  0
  Metal3          293208        180696           61.63%             0 /  0 /  0
  Metal4          327174         71164           21.75%             0 /  0 /  0
  Metal5          396448        168962           42.62%             0 /  0 /  0
  Total          1218743        521334           42.78%             0 /  0 /  0

Timing on the global routes (slow corner unless named)::

  global_setup_wns_clk_core_slow_1p08V_125C -0.819
  global_hold_wns_clk_core_slow_1p08V_125C -0.952
  global_hold_wns_clk_radio_slow_1p08V_125C -1.052
  global_hold_wns_clk_core_fast_1p32V_m40C -0.93

The hold misses were on the pass-through's first stage (worst
``passthru.first_data[63]_reg/D``) and on clk_core. The radio tree then crossed
row M 49 times: spare flops near the band A ends took clk_radio, and the tree's
buffers beside the crowded pass-through stages were legalized into band B.
Repair at global route (setup, then hold with 0.05 ns of margin, 662 endpoints)
left::

  repaired_setup_wns_clk_core_slow_1p08V_125C -2.049
  repaired_hold_wns_clk_core_fast_1p32V_m40C -0.079
  repaired_setup_wns_clk_radio_slow_1p08V_125C 0.683

so the hold buffers cost setup far more than they bought.

Detailed route
--------------

Violations by iteration: 20,693, 10,539, 560, then 110, 33, 32, 32 and 0
after the eighth iteration (about 45 minutes on 8 threads). The stage then
stopped in its antenna loop with ``invalid command name "rules"``: the script
had been edited while the stage ran, and OpenROAD reads its script as it goes.
No routed database was kept.

What it shows
-------------

- The floorplan routes: no global overflow and a clean detailed route once the
  bands are held.
- Hold repair at global route is harmful here; it moves to the ECO stage, on
  extracted routes (commit 92b0e8f).
- The radio tree and the memory-pin ties still crossed row M; run 006 places
  the pass-through stages before global placement, keeps spare flops on their
  own side of row M and puts memory-pin ties on the pin side.
