Run 017: run of record, stopped in the ECO
==========================================

``make signoff THREADS=8`` from a clean checkout of ebc6975, with ``build``
linked to an empty folder. The stages up to routing are run 015's flow (their
inputs differ only in comments and in the capacitance scale of 1.0, which
re-issues the platform's own figures), and their figures match run 015's.

Stages
------

::

  1_synth        37 s   43,752 logic cells without mapping buffers
  2_floorplan     6 s   die 2,104.32 x 956.34 um, start utilization 0.520
  5_global_place 243 s
  9_repair      155 s   setup_wns_clk_core +0.130 (ideal clocks), 704,428 um2
  10_cts        465 s   setup +0.272 / hold +0.048 (fast), 768,048 um2
                        clk_core_insertion_ns 1.299 2.188 3.068, trellis_skew_ns 0.312
                        clock_pin_slew_worst_ns 0.126, clock_tree_slew_worst_ns 0.160
  11_route     3067 s   overflow 0, antenna nets 0, router violations 0
                        global_setup_wns_clk_core_slow -0.207

Extraction of the routed layout (the ECO's first step, kit rules, slow corner
+12%, fast -12%)::

  before_setup_wns_clk_core_slow_1p08V_125C -1.684   (TNS in 12_eco.log)
  before_hold_wns_clk_core_slow_1p08V_125C  -0.037
  before_hold_wns_clk_core_fast_1p32V_m40C  -0.131
  before_hold_wns_clk_ctrl_fast_1p32V_m40C  -0.009
  before_setup_wns_clk_ctrl_slow_1p08V_125C +4.63
  before_setup_wns_clk_radio_slow_1p08V_125C +2.80

The worst extracted path runs from ``trellis.branch_diff_reg[218]`` to
``trellis.metric[0][7]``. Its launch clock arrives at 3.318 ns and its capture
clock at 2.512 ns, 0.78 ns apart after reconvergence credit, where the tree
stage measured the whole trellis within 0.312 ns (2.477 to 2.789 ns) on
placement parasitics: the stock tree below the branch-difference gate, 10 to 12
buffers deep, slows more than the others once routed. The data path also has a
buf_8 driving 0.499 pF (0.27 ns) into a nand3b_1 that then takes 1.37 ns.

Global route against extraction, from ``12_eco.endpoints``: the
``correlator.tb_wdata`` endpoints read -0.015 to -0.039 ns on the global routes
and -0.758 to -0.788 ns extracted; correlator products moved by -0.42 to
+0.42 ns.

Clock arrivals at the registers below the two trellis gates, on the routed
database, read with the placement estimate and with the extraction (slow
corner, outside the flow):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Placement estimate (ns)
     - Extracted (ns)
   * - ``trellis.group_gate``
     - 875
     - 2.200 to 2.772
     - 2.282 to 2.916
   * - ``trellis.diff_gate``
     - 280
     - 2.473 to 2.785
     - 2.595 to 3.321

The branch-difference tree, built by the stock builder below one tap and 10 to
12 buffers deep over most of band B, gains up to 0.54 ns once extracted, and
its spread grows from 0.31 to 0.73 ns: the trees are balanced on clock-wire
estimates that read low in the same way as the signal wires.

The comparison fails the stage where an endpoint of the global route cannot
be found: given a file naming ``no.such_reg/D``, its code stopped with
"endpoint no.such_reg/D of the global route not found" (run outside the flow
on run 017's tree database).

The ECO stopped at its first setup repair move::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The same error came back outside the flow on this database with the platform's
capacitance instead of the scale, and with the wires of every port, memory and
antenna-diode net destroyed before the incremental global route. Run 014's
database had passed the same step. No sign-off figures came from this run.

Placement experiments beside it
-------------------------------

Two global placements from run 017's power-grid database, each with one line
of flow/global_place.tcl changed in a scratch worktree (not committed), 8
threads, through the trees:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup after repair (ideal clocks)
     - After the trees
   * - none (run 017)
     - +0.130 ns
     - +0.272 ns, hold +0.048 ns (fast)
   * - ``-timing_driven_net_weight_max 5 -timing_driven_nets_percentage 20``
     - +0.130 ns, the same placement figures (loop box 1,734.5 x 662.1 um)
     - not run
   * - ``scan_en`` free of case analysis during global placement
     - +0.137 ns (loop box 1,725.0 x 663.1 um)
     - +0.315 ns, hold -0.073 ns (fast)

The placer's timing-driven passes reported a worst slack of -6.8 ns with the
case analysis and -10.3 ns without it; neither change moved the loop's cells
together, so neither went into the flow.

ECO at a5e071d
--------------

``make signoff THREADS=8`` was run again in the same checkout at a5e071d,
whose only flow change from ebc6975 is the ECO's repair sequence; every stage
through routing was up to date by its hash. The ECO's repair (sizing, pin
swaps, buffering), hold repair and design-rule repair, then legalizing of the
new and resized cells, gave in its own estimate (extracted parasitics, changed
nets estimated with the scaled capacitance)::

  estimate_setup_wns_clk_core_slow_1p08V_125C -0.94    (from -1.684)
  estimate_setup_tns_clk_core_slow_1p08V_125C -32.568  (from -424.7)
  estimate_hold_wns_clk_core_fast_1p32V_m40C  +0.017
  estimate_hold_wns_clk_ctrl_fast_1p32V_m40C  +0.05

In the resizer's own figures setup had reached -0.528 ns before legalizing.
The ECO added 292 cells, resized 351, touched 1,768 nets and rerouted 2,813.
Its detailed route began with 25,569 violations (the touched nets and every
net on a port or memory pin lose their wires), took three antenna rounds and
ended with 0 violations and 0 antenna nets after 7,679 s. Extracted again::

  after_setup_wns_clk_core_slow_1p08V_125C -1.948
  after_hold_wns_clk_core_slow_1p08V_125C  -0.293
  after_hold_wns_clk_core_fast_1p32V_m40C  -0.181
  after_hold_wns_clk_ctrl_fast_1p32V_m40C  +0.048
  estimate_error_setup_wns_clk_core_slow_1p08V_125C -1.008

The ECO made setup 0.26 ns worse than before it and its estimate missed by
1.0 ns. The paths were not yet read net by net; the estimate takes the
extracted parasitics only for nets that kept their pins, and 2,813 nets were
rerouted. Finishing (71 s): 106,940 instances, 774,344 um2 of cells,
3,785 mm of wire, the same slacks.

Revision B's ECO on this final database stopped in its detailed route::

  Error: correlator_gate_gate_B_trunk_4_net 1 pin not visited #guides = 5
  Error: checkConnectivity break, net correlator_gate_gate_B_trunk_4_net
  [ERROR DRT-0206] checkConnectivity error.

so ``make signoff`` ended there. ``signoff run signoff/effingham_eq.toml``
was then run by hand in the same checkout on revision A's final layout.

Sign-off of revision A
----------------------

``signoff run signoff/effingham_eq.toml -j 14`` on run 017's final layout, in
the same checkout (signoff 1.6d). This checkout lay outside the folder that
holds the locked limits, so its lock item reported "nothing was compared";
``signoff lock`` compares them in the project's own checkout.

::

  PASS  design, size, placement, antenna, bench, structure, grid, crossings, goals,
        corners, coverage, equiv, macros, mutants, constrained, exceptions,
        sdc, gatesim, power, ir
  FAIL  parasitics   correlator_gate_gate_B_trunk_4_net without full parasitics
  FAIL  rtl          319 of 3310 registers' next states differ from the RTL
  FAIL  lvs          correlator_gate_gate_B_trunk_4_net in 2 pieces
  OPEN  electrical   224 slew pins over at slow (worst 2.076 ns, limit 1),
                     2 capacitance pins over (worst 676 fF, limit 600)
  OPEN  slack        setup/func/slow -1.7659 ns, 102 of 7311 endpoints
                     (trellis.metric[0][25] to trellis.metric[1][14]);
                     hold/func -0.24751 slow, -0.17942 typical, -0.15186 fast
                     (correlator.tb_wdata[16] to tb1.macro/A_DIN[16])
  OPEN  clocks       port_skew clk_core 0.65495 ns (at most 0.5)
  OPEN  routing      1 open net, 1 Metal4 Min_Area marker on it
  ir                 VDD 0.54%, VSS 0.57% worst drop, over 36 and 38 pin shapes

  OPEN  drc          1 marker: M4.d (minimum Metal4 area) at (402.72, 602.70),
                     on the open trunk net; density not checked
  OPEN  record       runs/signoff.csv has no row (no --record run)
  figures            power_mw=93.239, cell_area_um2=7.7537e+05,
                     wire_length_um=3.7854e+06, synth_cells=51289

Verdict: SIGNOFF FAIL (20 passed; failed rtl, lvs, parasitics; open routing,
drc, slack, clocks, electrical, record).
