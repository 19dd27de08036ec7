Run 014: the first detailed route since run 006, and the extraction gap
========================================================================

Flow of commit d5d5ad2, 8 threads. Stages up to the placement repair are run
013's (the same content). ``ROUTE_SETUP_FLOOR`` -0.6 on make's command line.
Run 015 (58d4fc7, the clock-slew mending limited to leaves) was started beside
it and stopped in detailed routing once run 014's extraction was read; run 016
supersedes it.

Trees and placement timing
--------------------------

Setup repair after the trees with the 0.5 ns margin::

  setup_wns_clk_core_slow_1p08V_125C 0.279     (placement parasitics)
  hold_wns_clk_core_fast_1p32V_m40C 0.048
  trellis_skew_ns 0.408                         (the root split of f5c3a33 still in)
  cell_area_um2 767214

Routing
-------

Global route: overflow 0 with every trunk keeping its rule; clk_core setup
-0.221 ns and hold -0.209 ns (fast) on the global routes. Antenna repair: one
round, 0 nets left. Detailed route: 27,458 violations after the first pass,
10,704 after the second (Metal2 shorts 4,855 and spacing 3,607), 0 at the end.
The stage took 46 minutes, with run 015 routing beside it.

Global route against extraction
-------------------------------

The ECO stage extracted the routed database with the kit's rules (slow corner
+12%, fast -12%)::

  before_setup_wns_clk_core_slow_1p08V_125C -1.02    (TNS -81.4 ns)
  before_hold_wns_clk_core_fast_1p32V_m40C -0.136
  before_hold_wns_clk_ctrl_fast_1p32V_m40C -0.015

From ``12_eco.endpoints`` (worst 20 of clk_core at global route, slack in ns):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global route
     - Extracted
   * - correlator.lanes[3].product_second[16]
     - -0.221
     - -0.118
   * - correlator.lanes[0].product_first[18]
     - -0.088
     - -0.175
   * - correlator.lanes[0].product_second[19]
     - +0.005
     - -0.627
   * - correlator.lanes[2].product_first[19]
     - +0.021
     - +0.457
   * - trellis.metric[0][42]
     - +0.025
     - -0.889
   * - trellis.metric[0][45]
     - +0.040
     - -0.753
   * - trellis.metric[0][46]
     - +0.048
     - -0.929

The differences run from -0.93 to +0.44 ns, the trellis's all worse. The worst
extracted path (``branch_diff_reg[134]`` to ``metric[1][47]``), read on the
routed database both ways:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Launch clock (ns)
     - Data path (ns)
     - Slack (ns)
   * - placement estimate
     - 2.756
     - 6.160
     - +0.576
   * - extracted
     - 2.992
     - 7.677
     - -1.020

Net capacitances extracted were 30 to 90% above the estimate (the register's
output net 0.087 against 0.061 pF, an inv_1's 0.118 against 0.061 pF). Over
the whole layout the extraction held 734.7 pF on 3,768 mm of routed wire:
1.95e-4 pF/um at nominal, 2.18e-4 at the slow corner, against 1.73e-4 in the
platform's estimate. This is the cause of the gap between global route and
extraction, here and in run 006 (-1.43 against -2.58 ns): the estimate's wire
capacitance is 26% low at the slow corner, more on nets that detailed routing
lengthened in band B. With the slow-corner capacitance scaled by 1.26
(dab710c), the same path reads -0.230 ns on placement parasitics.

ECO
---

Setup repair on the extracted parasitics reached -0.198 ns in its own
estimate; after hold repair (83 buffers), design-rule repair (95 buffers, 69
resized) and legalizing of the new and resized cells, the estimate was -0.732
ns. The stage was stopped in its detailed route (2,489 violations after the
third pass) when its process was ended, so run 014 left no ECO
database.
