Run 028: the ECO's touch-up pass
================================

``make signoff THREADS=8`` in a fresh clone with ``build`` linked to an empty
folder, pinned to cores 8 to 14, started at cb5fa44 (run 027's flow). Stages
1 to 11 ran at cb5fa44 and gave run 027's reports line for line (the same
inputs). Before the ECO stage began the clone was brought forward to e0b0ac6,
which adds the touch-up pass to the ECO (design review F22) and runs the row
M crossing pass again once the changed cells are legal (F17). During the
ECO's first pass the clone was brought forward again, to e4bcab4, which allows
one touch-up round where e0b0ac6 allowed two; the touch-up round ran
e4bcab4's script, which is e0b0ac6's apart from that limit. The round was not
kept, so no second round ran under either. The sign-off and the own checks
ran at e4bcab4. ``make views views_revb`` and ``make routed-image`` ran in the
same clone on cores 0 to 7, beside the sign-off.

Stages
------

::

  1 to 11    run 027's figures (cb5fa44)
  12_eco     extracted before: setup -1.354, hold -0.057 fast
             first pass: sizing to -0.497 estimated, 88 row M crossing
             buffers and 2 more once the changed cells were legal (one on
             hold27404's net, run 027's worst capacitance pin); 347 cells
             added, 205 resized, 1,393 nets touched
             all 54,931 nets routed again: overflow 0, router violations 0,
             antenna nets 0 (two rounds), no open net; extracted -0.617
             setup (estimate error -0.120), hold +0.043 fast
             touch-up round 1: 58 pins over their limits at slow before it;
             68 cells added, 216 changed, 881 nets touched; estimate -0.470
             setup; routed with no violation and no antenna net; extracted
             -0.661 setup, hold +0.039 fast, 23 pins over their limits: not
             kept (setup worse), the first pass's result restored (2,545 s)
             stage 5,468 s
  13_final   57,835 standard cells, 818,980 um2; wire 3,936 mm; setup
             -0.617, hold +0.043 fast (flow's extraction)
  eco_revb   spare_140 as the HALVE flop, its mux, NAND and inverter;
             spare_185's inverters; spare_189's tie-high; 16 nets rerouted,
             router violations 0, antenna nets 0

The touch-up round's estimate held within 0.048 ns on run 027's database
(run 029, trial 2) and missed by 0.191 ns here: the detailed route inside
the kept guides still lays the wires anew, and the loop's nets move with it.

Sign-off of A
-------------

signoff 1.6d in the clone, ``--record``, 8 cores, at e4bcab4, with run 027's
pending rows::

  OPEN  slack        setup/func/slow -0.438 ns, trellis.branch_diff_reg[3]
                     to trellis.metric[1][10], 92 of 7,325 endpoints, 19.64
                     ns in all; hold +0.213 slow, +0.121 typical, +0.058
                     fast in func, +0.061 fast in shift
  OPEN  electrical   slew 49 pins at slow (worst
                     correlator.tb_wdata[20]_reg/SCD and the diode
                     ANTENNA_82 on its net, 1.706 ns against 1.0), 11 at
                     typical, 6 at fast; capacitance 7 at slow (worst
                     row_m_drive27524/X, a crossing buffer, 722.1 fF against
                     600), 2 at typical (fm1.macro/A_DOUT[14] 67.6 fF against
                     64), 0 at fast; port buffers pass
  PASS  27 checks, lock, clocks (port registers within 0.276 ns of their
        mean at slow; clock-pin slew 85.3 ps at typical), rtl, equiv,
        gatesim, lvs, drc, routing, parasitics, antenna, ir and power among
        them
  ir                 VDD 0.62% (7.48 mV)
  figures            cell_area_um2=819,568, wire_length_um=3,936,713,
                     power_mw=101.64

Verdict: SIGNOFF OPEN (27 passed; open slack and electrical). The
``--record`` figures went to the clone's ``runs/signoff.csv``; the project's
file keeps run 027's.

Own checks at e4bcab4 (``build/signoff-own`` in the clone): scan shift PASS
(ten chains), X check PASS, targets PASS (utilization 0.674, 57,835 standard
cells); clocks FAIL at slow (trellis skew 0.274 ns, limit 0.150) and at
typical (0.151 ns), PASS at fast; the crossing (0.047 ns mean at slow) and
both pass-through stages (within 0.023 ns of the radio mean) pass; clock
slew FAIL at slow and typical on one pin, ``trellis_group_gate_gate_A_trunk_5/A``
(217.6 ps against 180 at slow, 176.7 ps against 150 at typical; run 027:
161.4 and 125.6), PASS at fast. The trunk net that drives it,
``trellis_group_gate_gate_A_trunk_4_net``, carries 0.207 pF in this run's
extraction against 0.179 pF in run 027's: the ECO routes the clock nets
again with the rest (design review F15, F19), and this trunk segment sits
close enough to the limit that the longer route puts it over.

B (signoff 1.6d, ``--record``, 8 cores, at e4bcab4): SIGNOFF OPEN, 28
checks pass (frozen: 12 items; lock, clocks, antenna, lvs, drc, rtl, equiv
and gatesim among them); slack open on A's path (-0.440 ns), hold +0.033 ns
fast in both modes (``spare_140_flop0`` to ``trellis.llr_unit.halve_reg``);
electrical open with A's misses. Spares: A 3.29% of 57,835 standard cells in
190 complete unused groups, every site within 77.2 um; B 3.25% (188 groups),
77.2 um. B against A: XOR PASS, the 10 drawn layers through Contact
identical; 3 Metal1, 552 Metal2, 329 Metal3, 128 Metal4 and 35 Metal5 shapes
differ.

Worst paths
-----------

A's sign-off, worst path of each report::

  func  slow   setup  -0.438  trellis.branch_diff_reg[3] -> trellis.metric[1][10]
  func  slow   hold   +0.213  smp_data[4] -> sample_input.beat_data[4]
  func  typ    setup  +1.522  llr_ready -> llr_output.llr_data[13]
  func  typ    hold   +0.121  sample_input.ant0_wdata[8] -> ib2.macro
  func  fast   setup  +2.112  llr_ready -> llr_output.llr_data[13]
  func  fast   hold   +0.058  sample_input.ant0_wdata[8] -> ib2.macro
  shift slow   setup +26.516  axi_bready -> registers.ctrl_shift[2]
  shift slow   hold   +0.213  smp_data[4] -> sample_input.beat_data[4]
  shift typ    setup +27.745  axi_bready -> registers.ctrl_shift[2]
  shift typ    hold   +0.125  spare_102_flop0 -> llr_output.prefetch[2][17] (scan input)
  shift fast   setup +28.401  axi_bready -> registers.ctrl_shift[2]
  shift fast   hold   +0.061  spare_102_flop0 -> llr_output.prefetch[2][17] (scan input)

The worst setup path, at slow (excerpt; cap in fF, times in ns)::

  fanout  cap      slew    delay   time
                   0.051   0.003   2.898 ^ trellis.branch_diff_reg[3]_reg/CLK
     3    144.6    0.915   0.957   3.855 ^ trellis.branch_diff_reg[3]_reg/Q
     8    203.8    0.338   0.649   4.503 ^ fanout22699/X (sg13g2_buf_4)
     ... the branch difference's fanout, the add and the compare ...
     1     42.5    0.609   0.688   8.664 v trellis.cell29332/Y (sg13g2_nand3_1)
     ... buffers and the select ...
                   0.084   0.000  10.053 ^ trellis.metric[1][10]_reg/D
  capture clock at the register 10.131, uncertainty -0.225, reconvergence
  pessimism +0.039, setup -0.330: required 9.615, slack -0.438

The launching register, a ``sdfrbpq_1``, drives 0.145 pF of wire itself
(0.96 ns), and a ``nand3_1`` drives 42.5 fF at 0.61 ns of slew: cells that
the touch-up's sizing would have taken up, had its round been kept. The
capture register's clock (state metrics, below the group gate) arrives 0.267
ns before the launch register's (branch differences, below the diff gate),
0.228 ns after the reconvergence credit, which the path pays (design review
F20).

Layout
------

.. image:: 028-routed.png

Run 028 is not the run of record: its ECO stage took two later commits'
scripts while it ran, and a ``make views`` started in the clone during the
sign-off found the ECO stage's recorded inputs (e0b0ac6's script) changed
and began the stage again; it was stopped after nine minutes, before it
wrote a database, but it had overwritten the stage's log and path report and
removed its stamp. The final databases, layouts and sign-off inputs were not
touched. The views were not built for this run. Run 027 stays the run of
record and release run.
