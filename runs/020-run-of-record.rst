Run 020: run of record
======================

Stages 1 to 11 (synthesis to routing): ``make signoff THREADS=8`` in a clean
clone at 9c0a1d4, ``build`` linked to an empty folder. The clone moved to
0a07688, 5098e70 and 9133ff5 while routing ran, each commit changing only
``flow/eco.tcl`` and documents, so that the ECO stage took the fixes that the
trials beside it found (run 019); the stages before it were up to date by
their hashes at each commit.

The ECO stage with its repairs ran twice in that clone, at 9133ff5 and at
5a7faf0, and read -3.524 ns of setup once extracted both times (below). The
layout of record was then made in a second clean clone at 5a7faf0, its build
folder seeded with the first clone's stages 1 to 11 (all up to date by their
hashes there): ``make signoff THREADS=8 ECO_REPAIR=0``, which passes the
routed layout on unrepaired with its extraction and opens check. Revision B's
ECO and both sign-off runs of record were then run in the project's checkout
on that build folder (see Sign-off).

What changed since run 018
--------------------------

- The tree stage hangs each gate's trellis registers on a binary tree along
  band B like every band's registers, and moves registers more than 60 um
  from their leaf's buffer to a nearby leaf of the same gate (design review
  F13).
- The ECO repairs design rules, then sizes for setup at any miss, then
  repairs design rules and hold twice; its estimate takes every touched net
  from its new placement; only touched nets are routed again; its
  incremental global route allows congestion (F7, F12, F14).
- The routing floor is -0.8 ns in ``flow/config.tcl`` (F11).

Stages
------

::

  1_synth        50 s   44,059 logic cells without mapping buffers, 553,136 um2; 3,338 flops
  2_floorplan    10 s   die 2,110.56 x 960.12 um (2.198), start utilization 0.519
  5_global_place 295 s  loop cells 26,894 in 1,754.9 x 611.7 um, longest loop net 1,623.5 um
  7_spares       16 s   190 groups, 1,900 cells, 4.08% of 46,552 instances,
                        worst site 63.4 um from a group's centre
  9_repair      178 s   setup +0.217 ns (ideal clocks), 720,219 um2
  10_cts        657 s   setup -0.268 / hold +0.045 slow, 806,878 um2
                        trellis_insertion_ns 2.655 2.754 2.934, trellis_skew_ns 0.279
                        clk_core_insertion_ns 1.773 2.303 2.934, clk_ctrl skew 0.450
                        clock_pin_slew_worst_ns 0.108, clock_tree_slew_worst_ns 0.147
                        665 inner buffers at buf_16, 2 nets split, 2 registers moved
  11_route     3021 s   overflow 0, antenna nets 0 (2 rounds), router violations 0
                        global_setup_wns_clk_core_slow -0.695 (error counter);
                        global hold -0.148 slow, -0.216 fast

Stages 1 to 9 have the same inputs as run 018's and gave the same figures.
The worst path after the tree is the sequencer's error counter again
(-0.268 ns, F11); the loop's worst endpoint read +0.31 ns there.

Extraction of the routed layout (the ECO's first step)::

  before_setup_wns_clk_core_slow_1p08V_125C -1.146   (run 018: -2.045)
  before_hold_wns_clk_core_slow_1p08V_125C  -0.035   (run 018: -0.206)
  before_hold_wns_clk_core_fast_1p32V_m40C  -0.061   (run 018: -0.291)

Against the global routes (``12_eco.endpoints``): the error counter's two
endpoints read 0.20 to 0.26 ns better extracted; the loop's endpoints were
not among the 20 worst on the global routes (all above +0.07 ns) and lead the
extraction at -1.146 ns, so the loop still loses about 1.1 ns from global
route to extraction.

ECO with its repairs
--------------------

At 9133ff5 and again at 5a7faf0 (which took out a step that kept rerouted
nets off the memories) the ECO repaired on the extracted parasitics: design
rules (176 buffers), setup by sizing, design rules and hold twice; 301 cells
added, 220 resized, 1,386 nets touched, 1,085 rerouted. Both runs gave the
same figures::

  estimate_setup_wns_clk_core_slow  -0.478
  estimate_hold_wns_clk_core_fast   +0.003
  router_violations 0, antenna_nets 0 (3 rounds), mend_rounds 0, 2,592 s routed
  after_setup_wns_clk_core_slow     -3.524
  after_hold_wns_clk_core_slow      +0.111
  after_hold_wns_clk_core_fast      +0.002

Hold was repaired, but 71 rerouted nets came back over 0.1 pF heavier than
before (``net23354`` 0.244 to 0.931 pF; on the worst path ``fanout20530``
drove 0.848 pF at a 2.47 ns slew), and setup fell to -3.524 ns. A trial on a
copy of the same routed database with no reserves in the incremental global
route (7 threads, outside make) read -7.518 ns. Design review F15.

Layout of record: ECO without repairs
-------------------------------------

``ECO_REPAIR=0``: extraction, opens check (no net open), 13_final::

  instances 106,110; 806,878 um2 of cells; router violations 0
  setup -1.146 ns slow; hold -0.035 ns slow, -0.061 ns fast (flow extraction)
  wire 3,884 mm (Metal2 792, Metal3 1,368, Metal4 567, Metal5 1,158)

Revision B
----------

B's ECO in the second clone at 5a7faf0 (411 s): spare_140 as the HALVE flop
(73.8 um of reach left), spare_189's tie-high for the tail state, 12 nets
rerouted, router violations 0, one antenna miss: ``halve_bit`` at a
cumulative Metal3 ratio of 203.05 against 200 at ``registers.cell109/A2``.
B's sign-off in that clone failed on it (antenna).

B may add no instance, so no diode. Two trials of B's ECO on the same A
database (4 threads, outside make) tried to mend the net by wires alone: the
router's ``repair_antennas -jumper_only`` found the violation and inserted
nothing in three rounds, and routing ``halve_bit`` again with Metal2 and
Metal3 closed to the global router (adjustment 0.95, then 1.0) brought back
the same Metal3 run, at a ratio of 205.5. The loop that dd10510 added for
the second way was taken out again, and B's antenna item stays open in
``signoff/pending``.

Sign-off in the clone
---------------------

``scripts/signoff.sh`` in the second clone, with the pending list of
5a7faf0 (run 018's rows), outside the folder with the locked limits (lock not
compared):

- A: SIGNOFF FAIL, 25 passed (ir, lvs, drc, rtl, equiv, gatesim, routing,
  parasitics among them); open slack (setup -0.970 ns, hold -0.029 ns) and
  electrical; clocks failed only on run 018's pending row, since clk_core's
  port skew now passes ("nothing fails under the pending row").
- Own checks: scan shift PASS, X check PASS, targets PASS (utilization
  0.664 after routing); clocks FAIL, trellis skew 0.261 ns slow and 0.188 ns
  typical; clock slew FAIL, one pin (``clk_core_to_14381_3/A``, 212.9 ps
  slow, 173.3 ps typical).
- B: SIGNOFF FAIL, 25 passed; failed antenna (``halve_bit``) and clocks (run
  018's pending row); open slack and electrical.

Revision B and sign-off in the project's checkout
-------------------------------------------------

``make signoff THREADS=8 ECO_REPAIR=0`` in the project's checkout at
65e87e2, ``build`` linked to the second clone's build folder (every stage of
A up to date by its hash; B's ECO ran again with the script of 5a7faf0 and
gave the same report, ``antenna_nets 1``). Revision B's sign-off was started
by hand beside A's, ``signoff run signoff/effingham_eq_revb.toml -j 7
--record --out build/signoff/effingham_eq_revb_main``, to save its 25
minutes; ``make signoff`` was stopped when ``scripts/signoff.sh`` came to its
own run of B, and the script's three remaining steps (XOR and both spare
checks) were run by hand with its commands.

A (signoff 1.6d, ``--record``, 8 cores)::

  PASS  lock, design, size, placement, structure, antenna, bench, grid,
        crossings, equiv, coverage, parasitics, corners, constrained, macros,
        clocks, exceptions, sdc, gatesim, power, routing, mutants, rtl, ir,
        lvs, drc, goals
  OPEN  slack        setup/func/slow -0.97005 ns, trellis.branch_diff_reg[3]
                     to trellis.metric[5][1], 103 of 7,329 endpoints, 49.81 ns
                     in all; hold -0.014768 slow, -0.028839 typical, -0.02711
                     fast (sample_input.ant1_wdata[8] to ib1.macro/A_DIN[8],
                     1, 1 and 4 endpoints)
  OPEN  electrical   slew 481 pins at slow (worst wire23057/A 3.97 ns), 93
                     typical, 9 fast; capacitance 30, 15, 8 (worst
                     hold25589/X 603.3 fF); port_buffers: 203 ports meet
                     logic with no buffer
  clocks             port skew clk_core 0.478 ns slow (sample_input.beat_data[19]
                     at 1.800, mean 2.277), clk_ctrl 0.215, clk_radio 0.033
  ir                 VDD 0.61% (7.35 mV), VSS 0.57% (6.8 mV)
  mutants            28 of 30 (one more proved equivalent), control 20 of 20
  coverage           100% lines, 99.57% branches
  figures            power_mw=100.57, cell_area_um2=8.0734e+05,
                     wire_length_um=3.8845e+06, synth_cells=51729

Verdict: SIGNOFF OPEN (27 passed; open slack, electrical).

B (signoff 1.6d, ``--record``, 7 cores)::

  PASS  27 checks, frozen, lvs, drc, rtl, equiv, gatesim and clocks among them
  OPEN  antenna      halve_bit on Metal3 at registers.cell109/A2, ratio 203.05
                     (at most 200)
  OPEN  slack        setup -0.9706 ns slow (A's path); hold -0.028892 typical
                     and -0.027202 fast on A's path, and in shift mode
                     -0.017049 ns fast from spare_140_flop0/Q to
                     trellis.llr_unit.halve_reg/D
  OPEN  electrical   A's misses

Verdict: SIGNOFF OPEN (27 passed; open antenna, slack, electrical).

Own checks (``build/signoff-own``): scan shift PASS (the same ten chains as
run 018), X check PASS, targets PASS (utilization 0.664 after routing);
clocks FAIL on the trellis skew (0.261 ns slow, 0.188 ns typical, limit
0.150; crossing 0.040 ns mean, pass-through stages within 0.033 ns); clock
slew FAIL on one pin (``clk_core_to_14381_3/A``, 212.9 ps slow, 173.3 ps
typical), passing at fast. B against A: XOR PASS, the 10 drawn layers
through Contact identical, on the metal layers 6 Metal1, 434 Metal2, 248
Metal3, 66 Metal4 and 15 Metal5 shapes differ. Spares: A 1,900 unused cells
in 190 complete groups of 57,090 standard cells (3.33%), every site within
77.2 um; B 3.31%, 77.2 um, spare_140 used and spare_189's tie-high lending
its constant.

Views
-----

``make views`` (in the second clone) and ``make views_revb`` (in the
project's checkout), the same make settings: abstract, netlist, three timing
models written one corner a session, parasitics and constraints by mode; the
views check passed on A (334 model pins each). The integration notes take
their insertion delays from A's models.
