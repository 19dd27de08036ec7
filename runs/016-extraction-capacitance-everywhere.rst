Runs 015 and 016: leaf-only slew mending, and the extraction's capacitance in every stage
=========================================================================================

Run 015
-------

Flow of commit 58d4fc7, 8 threads, stages up to the placement repair from run
014. The clock-slew mending split only leaves; the root net and one
branch-difference net above 0.15 ns were left as built::

  clock_leaves_split 1
  clock_internal_nets_over_0.15 2
  clk_core_insertion_ns 1.299 2.188 3.068 (3304 sinks)
  trellis_skew_ns 0.312
  clock_tree_slew_worst_ns 0.160
  setup_wns_clk_core_slow_1p08V_125C 0.272     (placement parasitics)
  hold_wns_clk_core_fast_1p32V_m40C 0.048

Global route: overflow 0, clk_core setup -0.207 ns and hold -0.246 ns (fast)
on the global routes. The run was stopped in detailed routing once run 014's
extraction showed the capacitance gap; it left no routed database.

Run 016
-------

``make signoff`` from a clean checkout of dab710c, 8 threads: the slow-corner
wire and layer capacitance scaled by 1.26 in every stage, and the routing
floor at -0.5 ns. It was stopped in its first global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 015 (platform capacitance)
     - Run 016 (scaled by 1.26)
   * - placement repair, clk_core setup (ideal clocks)
     - +0.130 ns (run 012, same stages)
     - -0.484 ns
   * - cell area after the trees
     - 767,214 um2 (run 014)
     - 812,330 um2
   * - setup after the trees
     - +0.272 ns
     - -1.271 ns (TNS -57.9 ns)
   * - hold after the trees
     - +0.048 ns (fast)
     - -0.279 ns (slow), -0.268 ns (fast)
   * - clock-pin slew, worst
     - 0.126 ns
     - 0.222 ns
   * - first global route
     - overflow 0
     - 999 after the first pass

In run 016's tree stage, setup repair reached -0.349 ns, hold repair added
1,128 buffers, the second setup repair -0.523 ns, and legalizing then took it
to about -1.4 ns; sizing alone recovered it to -1.230 ns. The denser band B
left the upsized and added cells no room near their paths.

Fix (ebc6975): placement and the trees estimate with the platform's figures
again; the ECO, which times the extracted layout and estimates only the nets
that it changes, uses the scale.
