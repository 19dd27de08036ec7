Run 033: run of record and release run
======================================

Run 030's build folder, copied whole into a fresh clone of the project at
87bac48 (``build`` linked to the copy), then ``make signoff THREADS=8`` as
the clone was brought forward, pinned to cores 0 to 7. Stages 1 to 11 are
run 030's, built from empty at 4d52114, and the ECO stage is run 030's, made
at 8b00c62 with the trellis tap balance; at every commit below they were up
to date by their hashes (no input of theirs changed), so ``make`` left them
as they were. The electrical ECO (``12_eco_drv``, new in the chain) and
every stage after it were made in this clone:

1. at e725dc5, the electrical ECO with the slew and capacitance buffers
   alone: it ran to its end (kept; no pin over its limit at slow in the
   flow's extraction), and A's finishing and revision B's ECO followed;
   B's finishing then stopped at once, since the finishing script read the
   electrical ECO's database name in B's folder too (ORD-0007);
2. at 2f04cba, which adds the trellis leaves' resize to the electrical ECO
   and names the finishing stage's input (``FINISH_FROM``): the electrical
   ECO, A's finishing, B's ECO and finishing, then the sign-off and own
   checks. That sign-off found the electrical check passing under a
   pending row written for run 030 and failed it for the stale row (a
   pending row under which nothing fails); the own checks all passed. It
   was stopped as B's sign-off began;
3. at 56c20d0, which changes ``signoff/pending`` alone (the electrical
   rows of both revisions and the own clock check's row go, the slack rows
   are restated): every stage up to date, the sign-off and own checks of
   both revisions ran again. This is the sign-off of record.

``make views views_revb doc-pins routed-image THREADS=8`` ran in the same
clone at 2f04cba on cores 8 to 14, between steps 2 and 3; every stage it
needed was up to date.

A clean checkout at the release commit, which changes documents and
``runs/signoff.csv`` alone after 56c20d0, makes the same stages from the
same inputs with ``make signoff THREADS=8``; no clean run from empty was
made at these commits. Run 040 later made one at 3a8ccac, a commit of
documents alone after the release commit, and reproduced this run's
databases bit for bit (``runs/040-release-run-from-empty.rst``).

What changed since run 030
--------------------------

- The electrical ECO, a stage between the ECO and finishing
  (``flow/eco_drv.tcl``, design review F17 and F20): each net that the
  extracted layout leaves over its slew or capacitance limit at slow gets
  one buffer, a ``buf_16`` in the middle of the row M channel it runs
  through for its loads on the far side, or a ``buf_4`` at a memory output
  pin; each trellis leaf buffer whose earliest register arrives more than
  0.140 ns before the trellis's latest becomes a ``buf_4`` in place. Only
  the new cells are legalized and only the touched nets are routed again.
- The finishing stage reads the database that ``FINISH_FROM`` names.

Stages
------

Stages 1 to 12 are run 030's (``runs/030-release-run.rst``).

::

  12_eco_drv  before (run 030's ECO database, flow's extraction): setup
              -0.616, hold +0.039 fast, 15 pins over their limits at slow
              on 8 nets; trellis late arrivals 2.882 to 3.047 ns (0.165)
              6 channel buffers (buf_16, legalized within 24.4 um of the
              channel's middle at 854.6, 315.5 um) and 2 memory-pin buffers
              (buf_4; fm0.dout[10] 68.8 um and ib2.dout[10] 92.0 um from
              the pin); 14 leaf buffers resized to buf_4 (estimated 0.041
              to 0.085 ns later, slew up to 0.144 ns); 38 nets touched
              estimate: setup -0.616, hold +0.039 fast, spread 0.144
              routed in 526 s: router violations 0, antenna nets 0, no
              open net
              extracted: setup -0.615, hold +0.040 fast, 0 pins over their
              limits at slow, trellis spread 0.141 (2.904 to 3.045 ns),
              resized leaves' slew at most 0.148 ns: kept (584 s)
  13_final    105,808 instances, 824,648 um2; wire 3,955 mm (Metal2 804,
              Metal3 1,413, Metal4 589, Metal5 1,149 mm); setup -0.615,
              hold +0.040 fast (flow's extraction)
  eco_revb    spare_140 as the HALVE flop (on clknet_1_0_0_clk_ctrl_B_tree_2_3_1_net),
              its mux, NAND and inverter; spare_185's inverters for the
              core's copy; spare_189's tie-high for the tail state's start
              bit; 16 nets rerouted, router violations 0, antenna nets 0
              (378 s)
  B 13_final  setup -0.615, hold -0.028 fast at the HALVE flop's path
              (flow's extraction; run 030: -0.024, sign-off +0.009)

Sign-off of record
------------------

A (signoff 1.6d, ``--record``, 8 cores, at 56c20d0)::

  OPEN  slack        setup/func/slow -0.477 ns, trellis.metric[5][1] to
                     trellis.metric[1][0], 73 of 7,329 endpoints, 14.28 ns
                     in all; every other item passes: hold +0.226 slow,
                     +0.126 typical, +0.049 fast in func, the same in shift
  PASS  electrical   no pin over its limit at any corner and mode: slew
                     worst trellis.cell8396/B 0.977 ns against 1.0 at slow
                     (ib0.macro/A_WEN 0.412 against 0.476 at typical);
                     capacitance worst fm0.macro/A_DOUT[3] 59.3 fF against
                     64 at slow; fanout at most 4 of 8; every port buffered
                     (run 030: 8 slew and 7 capacitance pins at slow)
  PASS  28 checks, lock, clocks (port registers within 0.293 ns of their
        mean at slow; clock-pin slew 91.5 ps at typical, run 030: 83.9),
        electrical, rtl, equiv, gatesim, lvs, drc, routing, parasitics,
        antenna, ir, power, mutants and coverage among them
  ir                 VDD 0.62% (7.50 mV), VSS 0.57% (6.85 mV)
  mutants            28 of 30 (one more proved equivalent), control 20 of 20
  coverage           100% lines, 99.57% branches
  figures            power_mw=102.06, cell_area_um2=825,982,
                     wire_length_um=3,954,830, synth_cells=51,729

Verdict: SIGNOFF OPEN (28 passed; open slack).

B (signoff 1.6d, ``--record``, 8 cores, at 56c20d0): SIGNOFF OPEN, 29
checks pass (frozen: A's ports, placement, base layers, clock tree, pins,
pin order and outline kept and only Metal1 to Metal5 changed; lock, clocks,
electrical, antenna, lvs, drc, rtl, equiv and gatesim among them); slack
open on A's path (-0.477 ns, 73 of 7,330 endpoints); hold +0.004 ns fast in
both modes (``spare_140_flop0`` to ``trellis.llr_unit.halve_reg``; run 030:
+0.009, run 027: +0.021); mutants 28 of 30 and 20 of 20, coverage 100% of
lines and branches.

Own checks (``build/signoff-own``, at 56c20d0), all PASS; ``make signoff``
ended with "sign-off and own checks passed":

- scan shift (ten chains: 412, 399, 403, 435, 404, 410, 422 and 424 flops on
  clk_core, 67 on clk_ctrl, 152 on clk_radio), X check;
- targets: outline 2,110.56 x 960.12 um (2.198), both pass-through stages,
  utilization 0.679 after routing, 57,962 standard cells, 3.28% spare cells
  within 77.2 um, every net on Metal2 to Metal5;
- clocks: trellis skew 0.132 ns at slow, 0.095 ns at typical, 0.072 ns at
  fast (limit 0.150; run 030: 0.154, 0.108, 0.080); the crossing (0.010 ns
  mean at slow) and both pass-through stages (within 0.029 ns of the radio
  mean);
- clock slew at every corner and mode: worst 149.1 ps at slow against 180
  (``trellis.metric[7][8]_reg/CLK``, below a resized leaf), 97.1 ps at
  typical against 150 (``clk_ctrl_B_trunk_2/A``); run 030: 134.7 and 80.1;
- spares: A 3.28% of 57,962 standard cells in 190 complete unused groups,
  every site within 77.2 um; B 3.24% (188 groups), 77.2 um, changing
  spare_140 and spare_185 (and spare_189's tie-high);
- B against A: XOR PASS, the 10 drawn layers through Contact identical; on
  the metal layers 9 Metal1, 665 Metal2, 314 Metal3, 88 Metal4 and 21
  Metal5 shapes differ.

The driver printed "sign-off and own checks passed" although both verdicts
were SIGNOFF OPEN, because it counted only a non-zero exit of the signoff
command, which exits 0 on SIGNOFF OPEN (design review F28). The scan shift,
X check, targets, clocks and clock slew above ran on A's database and RTL
only. Of the checks on revision B's layout, only its own sign-off, its XOR
against A and its spare coverage were run (F29).

Views (at 2f04cba, before the sign-off of record; no stage changed after):
``make views`` and ``make views_revb`` passed (every view's pins against the
revision's RTL ports); the integration notes take their insertion delays
from A's models of this run and sign-off's means.

Worst paths
-----------

A's sign-off, worst path of each slack item::

  func  slow   setup  -0.477  trellis.metric[5][1] -> trellis.metric[1][0]
  func  slow   hold   +0.226  smp_data[25] -> sample_input.beat_data[25]
  func  typ    setup  +1.539  llr_ready -> llr_output.llr_data[13]
  func  typ    hold   +0.126  trellis.bmu.pair_term[0][15] -> trellis.branch_diff_reg[275]
  func  fast   setup  +2.159  llr_ready -> llr_output.llr_data[13]
  func  fast   hold   +0.049  smp_data[25] -> sample_input.beat_data[25]
  shift slow   setup +26.584  axi_bready -> registers.ctrl_shift[2]
  shift slow   hold   +0.226  smp_data[25] -> sample_input.beat_data[25]
  shift typ    setup +27.786  axi_bready -> registers.ctrl_shift[2]
  shift typ    hold   +0.126  trellis.bmu.pair_term[0][15] -> trellis.branch_diff_reg[275]
  shift fast   setup +28.423  axi_bready -> registers.ctrl_shift[2]
  shift fast   hold   +0.049  smp_data[25] -> sample_input.beat_data[25]

  B: func and shift, fast, hold +0.004  spare_140_flop0 -> trellis.llr_unit.halve_reg

The worst setup path is run 030's (its record gives the excerpt), 0.5 ps
better: a data path through a state metric bit's fanout tree (1.9 ns before
the compare), the compare and the select.

Layout
------

.. image:: 033-routed.png

Where the miss stands
---------------------

- Setup: -0.477 ns at sign-off, in the trellis loop, a data path. Runs 021,
  026, 027, 028, 030 and 033 read -0.438, -0.756, -0.665, -0.438, -0.478 and
  -0.477 ns; the ECO's sizing stops near -0.48 ns in its estimate.
- Revision B's hold into the core's HALVE register is +0.004 ns at fast, the
  thinnest margin of either revision; it passes.
