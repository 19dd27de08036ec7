Run 018: run of record
======================

``make signoff THREADS=8 ROUTE_SETUP_FLOOR=-0.8`` in a clean clone of the
repository, with ``build`` linked to an empty folder, at 4593f0d, and from the
ECO on ``make signoff THREADS=8 ROUTE_SETUP_FLOOR=-0.8 ECO_REPAIR=0`` at
8f735fe, whose only flow change is that setting (every earlier stage was up to
date by its hash). The same
clone first ran at earlier commits of this session, whose runs stopped at the
tree or routing stage (below); every stage reran from synthesis at 776cb70,
since that commit changed ``flow/config.tcl``, and the stages through
detailed placement and repair have the same inputs at 4593f0d (their hashes
matched). The routing floor was lowered on make's command line because
global routing read -0.714 ns at the sequencer's error counter (finding F11
of the design review), under the committed floor of -0.5 ns.

What changed since run 017
--------------------------

- Synthesis maps register arrays to flip-flops before the memory passes, so
  registers keep their RTL names (design review F4).
- The ECO: setup repaired only within 0.30 ns of met, hold after the design
  rules and again after a second design-rule pass, and every net of its
  extraction checked for opens, which are routed again (F5 to F7).
- ``test_mode`` is free of case analysis in design-rule repair (F9).
- The tree stage: stock-tree inner buffers upsized to buf_16 (F8), early
  ``clk_core`` port registers delayed to the mean (F9), far registers moved
  to a leaf near them, other clock sinks over 0.15 ns on a buffer of their own
  ahead of the balancing (F10).
- Spare groups sized for 1.35 times the instances at insertion (190 groups).
- Revision B's ECO takes the spare group that keeps the reach, reroutes only
  its own nets, and ends with the same opens check.

Tree-stage attempts
-------------------

Each line is one tree stage in this clone, at the commit named, 8 threads,
slow corner on placement parasitics. The attempts up to de28c9e started from
the placement of d97770c; from 776cb70 on, the spare count changed and every
stage ran again.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Trellis skew (ns)
     - Worst clock slew, pin / tree (ns)
     - Setup after the tree (ns)
     - Outcome
   * - d97770c
     - every inner stock buffer to buf_16 (571)
     - 0.295
     - 0.268 / 0.268
     - +0.025
     - stopped in routing, for the slew
   * - 8555f77
     - a buffer keeps its size where its input would exceed 0.15 ns (none did)
     - 0.296
     - 0.268 / 0.268
     - +0.284
     - stopped in routing, for the slew
   * - c6cc29d
     - sinks over 0.15 ns on nets that drive buffers take a buffer of their
       own, after the balancing
     - 0.461
     - 0.123 / 0.239
     - +0.176
     - stopped in routing
   * - de28c9e
     - the same, ahead of the balancing; far sinks on a buf_16 beside the
       driver
     - 0.390
     - 0.258 / 0.258
     - +0.247
     - stopped in routing
   * - 0dd9e1c
     - far sinks on a buffer beside them and a buf_16 beside the driver; 190
       spare groups (new placement)
     - 0.707
     - 0.123 / 0.176
     - -0.248
     - global route -0.708 ns, under the floor
   * - 1c7dc52
     - far registers moved to a nearby leaf of their gate, nearest its mean
     - 0.740
     - 0.123 / 0.147
     - -0.248
     - global route -0.714 ns, under the floor
   * - 4593f0d
     - early port registers kept where their launches lack 0.6 ns (none
       were)
     - 0.740
     - 0.123 / 0.147
     - -0.248
     - global route -0.714 ns; routed with the floor at -0.8 ns

The worst path after the tree from 0dd9e1c on runs from
``sample_input.frame_error_reg``, delayed by 0.27 ns as an early port
register, through the sequencer's 32-bit error counter (a ripple carry chain
mapped for area) to ``sequencer.error_count[13]``. On the global routes it
read -0.714 ns, and the trellis loop's worst endpoint -0.163 ns
(``trellis.metric[7][11]``), against -0.207 ns in run 017.

A trial beside these, from the repaired database of 0dd9e1c in a scratch
worktree at 3 threads, moved each far register to the nearest leaf of its gate
whatever that leaf's arrival: ``trellis.init_reg`` landed on a leaf 0.57 ns
early, and the trellis skew read 0.786 ns.

Stages
------

::

  1_synth        37 s   44,059 logic cells without mapping buffers, 553,136 um2; 3,338 flops
  2_floorplan     6 s   die 2,110.56 x 960.12 um (2.198), start utilization 0.519
  5_global_place 206 s  loop cells 26,894 in 1,754.9 x 611.7 um, longest loop net 1,623.5 um
  7_spares       13 s   190 groups, 1,900 cells, 4.08% of 46,552 instances,
                        worst site 63.4 um from a group's centre
  9_repair      114 s   setup +0.217 ns (ideal clocks), 720,219 um2
  10_cts        547 s   setup -0.248 / hold +0.045 slow, +0.050 fast, 809,787 um2
                        trellis_insertion_ns 2.702 3.218 3.442, trellis_skew_ns 0.740
                        clk_core_insertion_ns 1.751 2.400 3.442, clk_ctrl skew 0.450
                        clock_pin_slew_worst_ns 0.123, clock_tree_slew_worst_ns 0.147
                        585 inner buffers at buf_16, 5 nets split, 4 registers moved
  11_route     2541 s   overflow 0, antenna nets 0 (2 rounds), router violations 0
                        global_setup_wns_clk_core_slow -0.714 (error counter),
                        loop -0.163; global hold -0.156 slow, -0.273 fast

Extraction of the routed layout (the ECO's first step)::

  before_setup_wns_clk_core_slow_1p08V_125C -2.045
  before_hold_wns_clk_core_slow_1p08V_125C  -0.206
  before_hold_wns_clk_core_fast_1p32V_m40C  -0.291
  before_hold_wns_clk_ctrl_fast_1p32V_m40C  +0.015
  before_setup_wns_clk_ctrl_slow_1p08V_125C +4.396
  before_setup_wns_clk_radio_slow_1p08V_125C +2.808

The worst path runs from ``trellis.branch_diff_reg[1]`` (clock at 3.848 ns)
to ``trellis.metric[5][11]`` (2.982 ns, early arrival), 0.87 ns of skew.
Clock arrivals (late, slow corner) on the routed database, read with the
placement estimate and with the extraction, outside the flow:

.. list-table::
   :header-rows: 1

   * - Registers
     - Run 017 estimate
     - Run 017 extracted
     - Run 018 estimate
     - Run 018 extracted
   * - ``branch_diff_reg`` (280)
     - 2.473 to 2.785
     - 2.595 to 3.321
     - 3.011 to 3.442
     - 3.094 to 3.848
   * - ``metric`` (96)
     - 2.700 to 2.772
     - 2.813 to 2.916
     - 3.112 to 3.328
     - 3.257 to 3.480
   * - ``bmu.pair_term`` (120)
     - 2.439 to 3.067
     - 2.430 to 3.174
     - 2.038 to 2.221
     - 2.124 to 2.352

The buf_16 inner buffers (F8) did not narrow the branch-difference tree once
extracted: it spreads over 0.75 ns against 0.73 ns in run 017. Against the
global routes, from ``12_eco.endpoints``: the error counter's two endpoints
read 0.28 to 0.31 ns better extracted, and the loop's 1.0 to 1.3 ns worse.

ECO
---

The ECO at 4593f0d repaired on the extracted parasitics (setup left alone,
-2.045 ns being beyond its 0.30 ns floor): design rules, hold, design rules
and hold again. Its own estimate read setup -1.537 ns and hold +0.050 ns at
the fast corner. Its detailed route, with the touched nets and every net on a
memory pin or port without wires, began at about 21,000 violations and was
still at 1,696 after eight iterations and 1,195 after ten, 90 minutes in, on
Metal2 and Metal3 shorts mostly; the router kept about two of its eight
threads busy. It was stopped there, and the ECO ran again at 8f735fe with
``ECO_REPAIR=0``, which passes the routed database on unrepaired with its
extraction and opens check (71 s)::

  repair_skipped 1
  nets 56012 with_two_or_more_pins 56012 open 0
  mend_rounds 0

A trial beside it, on a copy of the routed database at 6 threads, ran the
ECO's repair with only the touched nets rerouted (no memory or port nets); it
was stopped in its first router iteration when sign-off began, so it tells
nothing yet.

Finishing (61 s): 106,185 instances, 809,787 um2 of cells, 3,924 mm of wire
(Metal2 791, Metal3 1,376, Metal4 581, Metal5 1,177 mm), router violations 0,
setup -2.045 ns and hold -0.206 ns slow, -0.291 ns fast.

Revision B
----------

Revision B's ECO on A's final database (about 10 minutes)::

  spare_140: HALVE flop, the nearest candidate that keeps the reach (73.8 um left)
  halve_gates spare_140_mux0 spare_140_nand0 spare_140_inverter0
  halve_clock_leaf clknet_1_0_0_clk_ctrl_B_tree_2_3_1_net
  tail_tie_high spare_189_tie_high
  nets_rerouted 12, nets_rerouted_jogs 0
  router_violations 0, antenna_nets 0
  estimated_setup_slack_halve_to_core 5.785, halve_next 5.66

Its extraction then found one open net, ``trellis_group_gate_gate_A_trunk_2_net``
(in two pieces, trunk_2's output apart from trunk_3's input), a clock trunk
that the ECO had not touched: the router had moved it, as in run 017's ECO.
The mending routed it again with no violation and no antenna miss, and the
next extraction found no open net.

Sign-off of revision A
----------------------

``make signoff`` then ran ``scripts/signoff.sh`` in the clone. Its
``signoff run signoff/effingham_eq.toml`` (signoff 1.6d) read the pending list
of 4593f0d, which still held run 017's rows, and ended in SIGNOFF FAIL only on
those: "nothing fails under the pending row" for rtl, routing, drc, lvs and
parasitics, and record (no figures). In the clone, which lies outside the
folder with the locked limits, lock reported that nothing was compared.

The same command was run again in the project's checkout on run 018's layout
(``build`` linked to the run's build folder), with the pending list of
6f9cae5 and ``--record``, at 6 cores::

  PASS  lock, design, size, structure, antenna, crossings, equiv, bench, grid,
        placement, parasitics, corners, coverage, constrained, exceptions, sdc,
        routing, power, macros, gatesim, rtl, lvs, ir, mutants, drc, goals
  OPEN  slack        setup/func/slow -1.8388 ns, trellis.branch_diff_reg[1] to
                     trellis.metric[5][11], 102 of 7,327 endpoints, 98.5 ns in all;
                     hold/func -0.15233 slow, -0.23994 typical, -0.25514 fast
                     (trellis.bmu.pair_term[3][10] to branch_diff_reg[70], 72
                     endpoints at fast); output hold -0.0159 ns at scan_out[5]
  OPEN  clocks       port_skew clk_core 0.60097 ns at slow (at most 0.5),
                     sample_input.beat_data[19] at 1.779, mean 2.38, 16 of 87 over
  OPEN  electrical   slew: 503 pins over at slow, worst 4.774 ns at fanout24080/A
                     and tb0.rdata[43]_reg/SCE (limit 1); 101 at typical, 25 at
                     fast; capacitance: 37 pins at slow, worst 705.2 fF at
                     correlator.tb_wdata[33]_reg/Q (the flop's limit 300 fF)
  N/A   record       15 figures written to runs/signoff.csv
  ir                 VDD 0.61% (7.32 mV), VSS 0.56% (6.75 mV)
  rtl                3,268 of 3,380 registers proved, 112 on 20,000 random cycles
  figures            power_mw=99.377, cell_area_um2=8.104e+05,
                     wire_length_um=3.9246e+06, synth_cells=51729,
                     die_area_um2=2.0264e+06

Verdict: SIGNOFF OPEN (26 passed; open slack, clocks, electrical).

Own checks (``scripts/signoff.sh`` in the clone): scan shift PASS (chains of
412, 399, 403, 435, 404, 410, 422, 424, 67 and 152 flops), X check PASS,
targets PASS (56,012 nets routed, none above Metal5; utilization 0.667 after
routing); clocks FAIL on the trellis skew (0.717 ns slow, 0.549 ns typical;
crossing 0.042 ns mean, pass-through stages within 0.027 ns); clock slew
FAIL, 16 tree pins over 180 ps at slow (worst 444 ps, inputs of seven leaf
buffers of the branch-difference tree below one net) and 12 over 150 ps at
typical.

Sign-off of revision B
----------------------

In the clone, ``scripts/signoff.sh`` reached B's sign-off without B's patched
RTL and netlist, which ``make signoff`` did not build (design, size, bench,
coverage, mutants, rtl, equiv and gatesim stopped on missing files, seen in a
first run beside it). ``make synth_revb`` was run by hand in the clone before
``scripts/signoff.sh`` came to B, and ``make signoff`` builds them since
1454845. B's run there then ended in SIGNOFF FAIL on slack, clocks and
electrical, for which that pending list had no rows for B.

Run again in the project's checkout with the pending list of 6f9cae5 and
``--record``, at 7 cores::

  PASS  lock, design, size, placement, structure, antenna, grid, bench, equiv,
        crossings, parasitics, corners, coverage, constrained, exceptions, sdc,
        macros, frozen, mutants, gatesim, power, routing, rtl, ir, lvs, drc, goals
  OPEN  slack        setup -1.8396 ns slow (the same path as A), hold -0.25744 ns
                     fast, output hold -0.0116 ns at scan_out[5]
  OPEN  clocks       port skew clk_core 0.60138 ns, 16 of 87 over
  OPEN  electrical   the same pins as A
  figures            power_mw=99.358, synth_cells=51112

Verdict: SIGNOFF OPEN (27 passed; open slack, clocks, electrical).

XOR of B's GDS against A's (KLayout, ``scripts/xor_gds.py``): PASS, the 10
drawn layers through Contact identical; on the metal layers 1 Metal1, 429
Metal2, 267 Metal3, 95 Metal4 and 21 Metal5 shapes differ, with 26, 80, 36
and 14 shapes on Via1 to Via4. Spare coverage (``scripts/check_spares.tcl``):
A 1,900 unused spare cells in 190 complete groups of 57,394 standard cells
(3.31%), every site within 77.2 um of a complete unused group; B 3.29%, 77.2
um, spare_140 used and spare_189's tie-high lending its constant.

``make signoff`` ended with exit status 2, since the own clock checks (trellis
skew, clock slew) failed and both sign-off runs in the clone failed on their
pending lists.

Views
-----

``make views`` and ``make views_revb`` (the same make settings) after the
run: abstract, netlist, three timing models written one corner a session,
parasitics and constraints by mode for each revision, and the views check
passed on both (334 model pins each).
