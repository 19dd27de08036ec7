Run 012: the scan enable buffered, one long clock leaf split
=============================================================

Flow of commit afd40f2 up to the placement repair and f5c3a33 for the clock
trees (the stages before the trees are the same in both), 8 threads, all
stages from synthesis. The routing stage was started with
``ROUTE_SETUP_FLOOR`` -0.8 and stopped by hand in its global route.

What run 011's database showed
------------------------------

The five worst setup paths of run 011 after the trees ended at the memories'
``A_MEN`` pins (-1.060 ns at fm1). Each runs through the enable gate of its
memory wrapper, a ``sg13g2_nor2b_1`` whose other input is ``scan_en``. The
delay calculation of that gate, read with ``report_dcalc`` on run 011's
database at the slow corner::

  A v -> Y ^
  ------- input_net_transition = 36.312
  Slew = 4.970

``scan_en`` was one net with 3,518 loads and no buffer. The func constraints
hold it at 0 by case analysis, and the resizer leaves a net alone while case
analysis holds it constant, so no repair stage had buffered it; the output
slew of the enable gate takes the worst of its arcs, so the unbuffered input
set the slew on the timed path too. Design-rule repair with the case analysis
lifted on run 011's database buffered the net, and the worst setup path moved
to the correlator at -0.145 ns.

Fix (afd40f2): design-rule repair and hold repair run with ``scan_en`` free
(``with_scan_enable_free`` in flow/util.tcl); setup repair keeps func's case
analysis.

The only clock pins of run 011 above 0.161 ns at slow were the six registers
of one stock leaf, whose buf_8 stood at x = 823 um and its registers at
x = 1,191 to 1,587 um (0.178 pF of wire, 0.358 ns). A buffer at their centroid
brought them to 0.126 ns on the same database.

Fix (f5c3a33): a tree net whose sinks see more than 0.15 ns at slow gets a
buf_8 at their centroid.

Global routing of run 011's tree database, outside the flow, with 50
iterations:

.. list-table::
   :header-rows: 1

   * - Trunk rule
     - Metal3 / Metal5 reserve
     - Overflow
     - Time
   * - off
     - 0.35 / 0.10
     - 55 (all horizontal, band B at x = 727 to 806 um)
     - 4 min 18 s
   * - on
     - 0.30 / 0.05
     - 0
     - 1 min 32 s

Fix (f5c3a33): the reserves of the second row in the routing stage and in both
ECO scripts.

This run
--------

::

  9_repair   setup_wns_clk_core 0.130 (ideal clocks)
  10_cts     clock_leaves_split 3
             clk_core_insertion_ns 1.406 2.297 3.168 (3304 sinks)
             trellis_skew_ns 0.408
             clk_radio_skew_ns 0.026
             clock_pin_slew_worst_ns 0.126
             clock_tree_slew_worst_ns 0.144
             setup_wns_clk_core_slow_1p08V_125C -0.279
             hold_wns_clk_core_fast_1p32V_m40C 0.049

The memory enables left the worst paths; the worst were now state 0's
state-metric registers (``trellis.metric[0][36..47]``). Setup repair after the
trees had reached +0.052 ns, and 1,006 hold buffers with legalizing then took
it to -0.279 ns. A second setup repair with legalizing on this database, then
one by sizing and pin swaps, reached +0.043 ns with hold met (+0.078 ns).

The worst loop path runs from state 1's register at x = 1,215 um through a
buffer at x = 1,468 um to adders at x = 343 to 652 um and back to x = 1,416
um, about 1,700 um of wire: the trellis spreads along most of band B.

Global routing went into the restart loop again after its first 50
iterations::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_A_tree_1_1_1_net

and the run was stopped. Outside the flow, on this run's tree database with
the reserves above: with the rule taken off every net the overflow was 0 in
34 s; with it kept only on the 52 root and trunk nets (of 175 designed-tree
nets) it was 0 in 45 s.

Fix (28859f0): the trunk rule on root and trunk nets only, and the second
setup repair in the tree stage.
