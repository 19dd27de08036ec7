Run 027: run of record and release run
======================================

``make signoff THREADS=8`` in a fresh clone of the project, with ``build``
linked to an empty folder, pinned to cores 8 to 14 beside run 026. Every
stage of both revisions was built from empty at f7a8b38. While revision B's
ECO ran, before the sign-off began, the clone was brought forward to 63cf397,
which changes ``signoff/pending`` alone (no stage takes it as an input); the
sign-off of both revisions and the own checks ran at 63cf397, where every
stage was up to date by its hashes. A clean checkout at 63cf397 rebuilds the
same stages from the same inputs. ``make views views_revb THREADS=8`` and
``make routed-image`` then ran in the same clone, on cores 0 to 7, beside
B's sign-off. CI (``bash .ci/run``, empty HOME, fresh clone) passed at
63cf397 in 534 s.

What changed since run 021
--------------------------

Run 026's three changes (its record), and:

- A clock gate's hookup that changes band passes row M through its channel
  east of TB0, from the row's edge on one side to its edge on the other
  (design review F21); run 021's straight hookups crossed row M over TB0
  three times.

Stages 1 to 9 gave run 021's figures (the same inputs).

Stages
------

::

  10_cts     setup -0.244 / hold +0.050 fast (placement parasitics)
             trellis taps: 13 of 17 delayed
             trellis_insertion_ns 2.792 2.862 3.002, trellis_skew_ns 0.210
             (the diff gate's group overshot its target by 0.063 ns)
             clk_core_insertion_ns 1.760 2.330 3.002
             clk_core port registers: 49 early on 27 clock nets, delayed
  11_route   overflow 0, antenna nets 0 (1 round), router violations 0
             global setup -0.707, global hold -0.186 slow, -0.079 fast
  12_eco     extracted before: setup -1.354, hold -0.057 fast
             sizing ended at -0.467 (the resizer's own figure); 88 row M
             crossing buffers; 345 cells added, 205 resized, 1,391 nets
             touched; estimate -0.497 setup, +0.010 hold fast
             all 54,931 nets routed again (2,630 s): overflow 0, router
             violations 0, antenna nets 0, no open net; extracted -0.827
             setup (estimate error -0.330), hold +0.177 slow, +0.035 fast
  13_final   57,833 standard cells, 818,933 um2; wire 3,937 mm
  eco_revb   spare_140 as the HALVE flop, its mux, NAND and inverter;
             spare_185's inverters for the core's copy; spare_189's
             tie-high for the tail state's start bit; 16 nets rerouted,
             router violations 0, antenna nets 0

Sign-off of record
------------------

A (signoff 1.6d, ``--record``, 8 cores, at 63cf397)::

  OPEN  slack        setup/func/slow -0.665 ns, trellis.metric[1][3] to
                     trellis.metric[7][1], 94 of 7,325 endpoints, 25.5 ns in
                     all; every other item passes: hold +0.217 slow, +0.119
                     typical, +0.051 fast in func, the same in shift
  OPEN  electrical   slew 49 pins at slow (worst wire23352/A 4.525 ns,
                     limit 1.0), 8 typical, 4 fast; capacitance 5, 4, 2
                     (worst hold27404/X 697.6 fF against 300,
                     ib0.rdata[15]_reg/Q 417.6 fF); port buffers pass
  PASS  27 checks, lock, clocks (port registers within 0.279 ns of their
        mean at slow), rtl, equiv, gatesim, lvs, drc, routing, parasitics,
        antenna, ir, power, mutants and coverage among them
  ir                 VDD 0.62% (7.48 mV), VSS 0.57% (6.85 mV)
  mutants            28 of 30 (one more proved equivalent), control 20 of 20
  coverage           100% lines, 99.57% branches
  figures            power_mw=101.64, cell_area_um2=819,537,
                     wire_length_um=3,936,885, synth_cells=51,729

Verdict: SIGNOFF OPEN (27 passed; open slack and electrical).

B (signoff 1.6d, ``--record``, 8 cores, at 63cf397): SIGNOFF OPEN, 28 checks pass (frozen:
12 items, A's cells, pins, placement, clock tree and outline kept and only
Metal1 to Metal5 changed; lock, clocks, antenna, lvs, drc, rtl, equiv and
gatesim among them); slack open on A's path (-0.665 ns), hold +0.021 ns fast
in both modes (``spare_140_flop0`` to ``trellis.llr_unit.halve_reg``);
electrical open with A's misses; mutants 28 of 30 and 20 of 20, coverage
100% of lines and branches.

Own checks (``build/signoff-own``, at 63cf397): scan shift PASS (ten
chains), X check PASS, targets PASS (utilization 0.674 after routing, every
net on Metal2 to Metal5); clocks FAIL at slow on the trellis skew (0.262 ns,
limit 0.150) and PASS at typical (0.143 ns) and fast (0.085 ns); the crossing
(0.038 ns mean at slow) and both pass-through stages (within 0.022 ns of the
radio mean) pass; clock slew PASS at every corner and mode (worst
``trellis_group_gate_gate_A_trunk_5/A``, 161.4 ps at slow against 180, 125.6
ps at typical against 150). Spares: A 3.29% of 57,833 standard cells in 190
complete unused groups, every site within 77.2 um; B 3.25% (188 groups),
77.2 um. B against A: XOR PASS, the 10 drawn layers through Contact
identical; on the metal layers 6 Metal1, 501 Metal2, 327 Metal3, 165 Metal4
and 51 Metal5 shapes differ.

Views: ``make views views_revb`` passed on both revisions (334 pins in each
netlist, abstract and model); the integration notes take their insertion
delays from A's models of this run.

Worst paths
-----------

A's sign-off, worst path of each report (``timing/<mode>/<corner>``)::

  func  slow   setup  -0.665  trellis.metric[1][3] -> trellis.metric[7][1]
  func  slow   hold   +0.217  smp_data[4] -> sample_input.beat_data[4]
  func  typ    setup  +1.523  llr_ready -> llr_output.llr_data[13]
  func  typ    hold   +0.119  sample_input.ant0_wdata[8] -> ib2.macro
  func  fast   setup  +2.112  llr_ready -> llr_output.llr_data[13]
  func  fast   hold   +0.051  fm0.rdata[31] -> trellis.llr_unit.total[2][0]
  shift slow   setup +26.474  axi_bready -> registers.ctrl_shift[0]
  shift slow   hold   +0.217  smp_data[4] -> sample_input.beat_data[4]
  shift typ    setup +27.733  axi_bready -> registers.ctrl_shift[2]
  shift typ    hold   +0.123  fm0.rdata[31] -> trellis.llr_unit.total[2][0]
  shift fast   setup +28.396  axi_bready -> registers.ctrl_shift[2]
  shift fast   hold   +0.051  fm0.rdata[31] -> trellis.llr_unit.total[2][0]

The worst setup path, at slow (excerpt; cap in fF, times in ns)::

  fanout  cap      slew    delay   time
                   0.050   0.003   2.965 ^ trellis.metric[1][3]_reg/CLK
     1     12.9    0.093   0.375   3.340 v trellis.metric[1][3]_reg/Q
     ... six buffers and an inv_16 of the metric bit's fanout tree ...
     7    196.1    0.165   0.221   5.199 ^ wire20846/X (sg13g2_buf_8)
     ... nine gates of the compare ...
     3    231.6    1.490   1.181   7.945 ^ trellis.cell2966/Y (sg13g2_nor2_2)
     1      7.0    0.336   0.521   8.466 v trellis.cell3739/Y (sg13g2_nand3_1)
     ... eight gates of the select ...
                   0.111   0.001  10.482 v trellis.metric[7][1]_reg/D
  capture clock at the register 10.172, uncertainty -0.225, reconvergence
  pessimism +0.238, setup -0.368: required 9.817, slack -0.665

The metric bit's fanout tree costs 2.2 ns before the first gate of the
compare, and one ``nor2_2`` on the path drives 0.232 pF with 1.49 ns of slew
(1.18 ns of delay), a net that the ECO's reroute left over its slew limit:
one of the electrical misses lies on the worst setup path.

Where the misses stand
----------------------

- Setup: -0.665 ns at sign-off, in the trellis loop. Runs 021, 026 and 027
  read -0.438, -0.756 and -0.665 ns from flows that differ only in the clock
  taps, the crossing buffers and the hookups: the loop's worst paths are
  data paths through cells spread over 1,755 x 612 um, and the ECO's result
  moves by several tenths of a nanosecond between runs (estimates -0.467,
  -0.843, -0.497; extracted after the reroute -0.616, -0.897, -0.827).
- Electrical: the buffers on the row M crossings took out run 021's
  crossing misses, but this run's worst net is a crossing that the pass did
  not buffer: ``hold27404``, a delay cell that the ECO's hold repair put
  after ``hold26023`` (a ``buf_8`` below row M), drives 0.698 pF to
  ``wire23352`` above the row, 159 um away in y, over TB0. The hold repair
  had placed the delay cell inside row M's span, where the pass counts a
  cell on neither side, and legalization then moved it below the row: a copy
  of the ECO on this run's routed database (the same script, stopped after
  its estimate, which again read -0.497 ns with 88 crossing buffers) printed
  ``hold27404`` at 257.3, 326.8 um just before the second pass, inside the
  row's span of 256.1 to 374.9 um. The other
  misses are nets that the ECO's reroute left longer than its design-rule
  repair read them (``ib0.rdata[15]``, 0.418 pF between pins 600 um apart in
  band A), and memory outputs a few fF over 64 fF. Run 026, with the same
  ECO, read 23 slew and 2 capacitance pins at slow (worst 1.293 ns).
- Own trellis skew at slow: 0.262 ns. The diff gate's group ends early
  against the group gate's (F20).
