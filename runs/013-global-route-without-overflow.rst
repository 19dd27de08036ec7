Run 013: global route without overflow, antenna repair stopped
==============================================================

Flow of commit 28859f0, 8 threads. The stages up to the placement repair are
run 012's (the same content; their hashes matched). The routing stage ran with
``ROUTE_SETUP_FLOOR`` -0.6 on make's command line, to reach the extracted
figures.

Trees
-----

::

  clock_trunk_rule_nets 52
  clock_leaves_split 3
  clk_core_insertion_ns 1.406 2.297 3.168 (3304 sinks)
  trellis_skew_ns 0.408
  clock_pin_slew_worst_ns 0.126
  clock_tree_slew_worst_ns 0.144
  setup_wns_clk_core_slow_1p08V_125C 0.043
  hold_wns_clk_core_fast_1p32V_m40C 0.049

Global route
------------

No overflow after 73 s, every trunk keeping its rule. Judged on the global
routes::

  global_setup_wns_clk_core_slow_1p08V_125C -0.487
  global_hold_wns_clk_core_fast_1p32V_m40C -0.234
  global_hold_wns_clk_core_slow_1p08V_125C -0.144
  global_hold_wns_clk_ctrl_fast_1p32V_m40C -0.003

The worst setup path on the global routes is the correlator's
``lanes[3].sample_operand[11]`` to ``lanes[3].product_first[18]``. The same
path, read on both estimates of the same database (outside the flow):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Launch clock (ns)
     - Capture clock (ns)
     - Data path (ns)
     - Slack (ns)
   * - placement
     - 2.040
     - 1.801
     - 6.740
     - +0.137
   * - global route
     - 2.125
     - 1.877
     - 7.358
     - -0.487

The clocks move together; the data path is 0.62 ns longer over 28 stages,
each net with about a tenth more wire capacitance (for example 0.060 against
0.056 pF and 0.020 against 0.018 pF) and each stage 5 to 10% slower. Whether
extraction follows the global routes or the placement estimate was not yet
known from this run.

Repaired with a 0.5 ns setup margin on this database, outside the flow, the
same paths read +0.215 ns on placement parasitics and -0.232 ns on the global
routes (worst now ``correlator.tb_wdata[17]``), for 0.5% more cell area.

Antenna repair
--------------

``repair_antennas`` found 86 violations, then 42, and after 20 minutes of
incremental global routes stopped the stage::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Fix (d5d5ad2): antenna repair may leave congestion for the detailed router
(``-allow_congestion``), and the tree stage's setup repair keeps a 0.5 ns
margin. Run 014 takes both.
