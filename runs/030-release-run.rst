Run 030: run of record and release run
======================================

``make signoff THREADS=8`` in a fresh clone of the project at 4d52114, with
``build`` linked to an empty folder, pinned to cores 0 to 7. Stages 1 to 11
were built from empty at 4d52114. The ECO stage was run three times from the
same routed database, the clone brought forward each time before it began
(no input of stages 1 to 11 changed; each time they were up to date by their
hashes):

1. at 6a2c228, whose ECO balanced the trellis taps by default: stopped
   about a minute in, before its repairs, when run 031's third trial showed
   the balance's cost in the estimate;
2. at b8af571, the balance off: the stage stopped itself after 629 s, on 2
   overflows in its global route (design review F23);
3. at 8b00c62, ``make signoff THREADS=8 ECO_TRELLIS_BALANCE=1``: the ECO
   with the tap balance, and every stage after it, revision B's included,
   and the sign-off and own checks.

8b00c62's scripts are those of the release commit; since then only
``flow/backend.mk`` changed, to make ``ECO_TRELLIS_BALANCE=1`` the default,
so that a clean ``make signoff THREADS=8`` at the release commit makes the
same stages from the same inputs (the ECO stage's recorded settings are the
same string).

``make doc-pins``, ``make routed-image``, ``make views`` and ``make
views_revb`` ran in the same clone on cores 8 to 14, beside the sign-off.
The first attempt at them was started without ``ECO_TRELLIS_BALANCE=1``:
the ECO stage's recorded settings differed, and it began the ECO stage
again. It was stopped after 31 s, before it wrote a database; by then
it had overwritten ``12_eco.log`` and the routed database's extraction
(``12_eco_before*.spef``, an input of nothing after the stage) and removed
the stage's stamp. ``12_eco.odb``, ``12_eco.rpt``, the touch-up's files and
everything after the stage were untouched. The stamp was written again from
the same inputs; recomputed with it, ``13_final``'s stamp equals the one
that ``13_final`` wrote, so the stamp is the one that the stage wrote. The
ECO stage's full log is lost; its report (``12_eco.rpt``, below) is whole.
The attempt was then made again with the setting.

What changed since run 027
--------------------------

- A clock trunk that climbs to the other band gets a repeater where the
  climb reaches row M when the own band's middle is far from it (design
  review F21): run 028's ``trellis_group_gate_gate_A_trunk_4`` drove 408 um
  from band B's middle to band A's in one stage.
- The ECO's row M crossing buffers are ``buf_16`` (F17): six of run 028's
  ``buf_8`` drove 635 to 722 fF against 600.
- The ECO balances the trellis taps on the routed and extracted layout
  (F20, run 031).
- The ECO ends with a touch-up round on its routed and extracted result,
  kept only where it is no worse (F22, run 028); and it runs the row M
  crossing pass again once the changed cells are legal (F17).
- An overflow of the ECO's global route in the stage's session sends the
  database to a session of its own for the global route (F23); this run did
  not take that path, and in run 032 its antenna repair stopped.

Stages
------

::

  9_repair   setup +0.217 (placement parasitics), 297 port buffers
  10_cts     setup -0.244 / hold +0.050 fast (placement parasitics)
             trellis taps: 13 of 17 delayed; trellis_skew_ns 0.210
             clk_core_insertion_ns 1.760 2.330 3.002
             clock_tree_slew_worst_ns 0.147
             trellis_group_gate_gate_A: trunk repeaters at (1210, 601),
             (1206, 408) and (1206, 193) um, the climb over row M in two
             stages of about 200 um (run 028: one of 408 um)
  11_route   overflow 0, antenna nets 0 (1 round), router violations 0
             global setup -0.699, global hold -0.139 slow, -0.049 fast
             (2,341 s)
  12_eco     extracted before: setup -1.128, hold -0.049 fast
             trellis taps: 16, spread 0.244 ns extracted; plan 0.128 ns
             (mean shift 0.060 ns), one tree-stage buffer taken from the
             diff gate's tap 3_5 and one added on each of six group gate
             taps; estimated spread 0.120 ns
             88 row M crossing buffers and 14 more once legal; 399 cells
             added, 225 resized, 1 removed, 1,560 nets touched; estimate
             -0.487 setup, +0.049 hold fast
             all 54,852 nets routed again (3,303 s): overflow 0, router
             violations 0, antenna nets 0 (1 round), no open net; extracted
             -0.662 setup (estimate error -0.175), +0.029 hold fast
             touch-up round 1: 52 pins over their limits at slow before
             it; 70 cells added, 192 changed, 740 nets touched; estimate
             -0.599; routed with no violation and no antenna net (2
             rounds), no open net; extracted -0.616 setup, +0.039 hold
             fast, 15 pins over their limits: kept (3,462 s)
             stage 6,814 s
  13_final   105,798 instances, 824,474 um2; wire 3,962 mm (Metal2 806,
             Metal3 1,416, Metal4 591, Metal5 1,149 mm); setup -0.616, hold
             +0.039 fast (flow's extraction)
  eco_revb   spare_140 as the HALVE flop (on clknet_1_0_0_clk_ctrl_B_tree_2_3_1_net),
             its mux, NAND and inverter; spare_185's inverters for the
             core's copy; spare_189's tie-high for the tail state's start
             bit; 16 nets rerouted, router violations 0, antenna nets 0;
             estimated setup slack 5.489 ns from the HALVE flop to the core

Sign-off of record
------------------

A (signoff 1.6d, ``--record``, 8 cores, at 8b00c62)::

  OPEN  slack        setup/func/slow -0.478 ns, trellis.metric[5][1] to
                     trellis.metric[1][0], 74 of 7,329 endpoints, 13.66 ns
                     in all; every other item passes: hold +0.225 slow,
                     +0.111 typical, +0.055 fast in func, the same in shift
  OPEN  electrical   slew 8 pins at slow (worst correlator.tb_wdata[20]_reg/SCD
                     and the diode ANTENNA_103 on its net, 1.603 ns against
                     1.0), 7 at typical, 2 at fast; capacitance 7 at slow
                     (worst row_m_drive27570/X, a buf_16 crossing buffer,
                     699.6 fF against 600), 2 at typical (the same, 625.8
                     fF, and fm0.macro/A_DOUT[10], 68.4 fF against 64), 0
                     at fast; fanout and port buffers pass
  PASS  27 checks, lock, clocks (port registers within 0.293 ns of their
        mean at slow; clock-pin slew 83.9 ps at typical), rtl, equiv,
        gatesim, lvs, drc, routing, parasitics, antenna, ir, power, mutants
        and coverage among them
  ir                 VDD 0.62% (7.50 mV), VSS 0.57% (6.86 mV)
  mutants            28 of 30 (one more proved equivalent), control 20 of 20
  coverage           100% lines, 99.57% branches
  figures            power_mw=102.11, cell_area_um2=825,808,
                     wire_length_um=3,961,797, synth_cells=51,729

Verdict: SIGNOFF OPEN (27 passed; open slack and electrical). The sign-off
ran with run 027's texts in ``signoff/pending`` (the same keys); the rows
were rewritten for this run's figures afterwards, at the release commit.

Own checks (``build/signoff-own``, at 8b00c62): scan shift PASS (ten
chains), X check PASS, targets PASS (utilization 0.679 after routing,
57,954 standard cells, 3.28% spare cells within 77.2 um, every net on
Metal2 to Metal5); clocks FAIL at slow on the trellis skew (0.154 ns, limit
0.150) and PASS at typical (0.108 ns) and fast (0.080 ns); the crossing
(0.003 ns mean at slow) and both pass-through stages (within 0.029 ns of
the radio mean) pass; clock slew PASS at every corner and mode (worst
134.7 ps at slow against 180, at ``spare_159_flop0/CLK``; 80.1 ps at
typical against 150).

Worst paths
-----------

A's sign-off, worst path of each report (``timing/<mode>/<corner>``)::

  func  slow   setup  -0.478  trellis.metric[5][1] -> trellis.metric[1][0]
  func  slow   hold   +0.225  correlator.tb_wdata[3] -> tb1.macro
  func  typ    setup  +1.589  llr_ready -> llr_output.llr_data[13]
  func  typ    hold   +0.111  smp_data[25] -> sample_input.beat_data[25]
  func  fast   setup  +2.158  llr_ready -> llr_output.llr_data[13]
  func  fast   hold   +0.055  smp_data[25] -> sample_input.beat_data[25]
  shift slow   setup +26.584  axi_bready -> registers.ctrl_shift[2]
  shift slow   hold   +0.237  smp_data[25] -> sample_input.beat_data[25]
  shift typ    setup +27.786  axi_bready -> registers.ctrl_shift[2]
  shift typ    hold   +0.111  smp_data[25] -> sample_input.beat_data[25]
  shift fast   setup +28.423  axi_bready -> registers.ctrl_shift[2]
  shift fast   hold   +0.055  smp_data[25] -> sample_input.beat_data[25]

The worst setup path, at slow (excerpt; cap in fF, times in ns)::

  fanout  cap      slew    delay   time
                   0.057   0.004   2.886 ^ trellis.metric[5][1]_reg/CLK
     2      8.3    0.071   0.357   3.242 v trellis.metric[5][1]_reg/Q
     ... seven buffers and an inv_2 of the metric bit's fanout tree ...
     5    174.5    0.157   0.246   4.895 ^ wire21214/X (sg13g2_buf_8)
     ... nine gates of the compare ...
     1     44.2    0.629   0.597   7.275 v trellis.cell27015/Y (sg13g2_nand3_1)
     ... the select ...
     1     54.9    0.568   0.504   9.163 ^ trellis.cell29882/Y (sg13g2_nor3_2)
     1     50.8    0.753   0.866  10.029 v trellis.cell29886/Y (sg13g2_nand3_1)
                   0.074   0.000  10.298 v trellis.metric[1][0]_reg/D
  capture clock at the register 10.220, uncertainty -0.225, reconvergence
  pessimism +0.178, setup -0.353: required 9.820, slack -0.478

The launch register's clock arrives 0.166 ns after the capture register's,
and the reconvergence credit gives back 0.178 ns of it: the path is a data
path. The metric bit's fanout tree takes 1.9 ns before the first gate of the
compare, and two ``nand3_1`` and a ``nor3_2`` drive 44 to 55 fF with 0.57
to 0.75 ns of slew.

Layout
------

.. image:: 030-routed.png

B (signoff 1.6d, ``--record``, 8 cores, at 8b00c62): SIGNOFF OPEN, 28
checks pass (frozen: 12 items, A's cells, pins, placement, clock tree and
outline kept and only Metal1 to Metal5 changed; lock, clocks, antenna, lvs,
drc, rtl, equiv and gatesim among them); slack open on A's path (-0.478 ns,
74 endpoints), hold +0.009 ns fast in both modes (``spare_140_flop0`` to
``trellis.llr_unit.halve_reg``; run 027: +0.021); electrical open with A's
misses on the same nets; mutants 28 of 30 and 20 of 20, coverage 100% of
lines and branches.

Spares: A 3.28% of 57,954 standard cells in 190 complete unused groups,
every site within 77.2 um; B 3.24% (188 groups), 77.2 um, changing
spare_140 and spare_185 (and spare_189's tie-high). B against A: XOR PASS,
the 10 drawn layers through Contact identical; on the metal layers 10
Metal1, 472 Metal2, 350 Metal3, 117 Metal4 and 26 Metal5 shapes differ.

``make signoff`` ended with an error, as it must while an own check fails:
``own checks or sign-off failed: clocks_slow_1p08V_125C``.

Views: ``make views`` and ``make views_revb`` passed (every view's pins
against the revision's RTL ports); the integration notes take their
insertion delays from A's models of this run and sign-off's means.

The count of endpoints under the constraints' exceptions rose from 12 (run
027) to 20; sign-off's exceptions check passed (every exception has its
reason and matches a path). The reset ports' exceptions reach, in this
run's ``func`` timing on the final database, four antenna diodes on
``rst_ctrl_n``'s net (``ANTENNA_225`` to ``ANTENNA_228``, whose inputs the
timer counts as endpoints) besides each synchronizer's first flop and scan
mux; in run 027 they reached the flops and muxes alone. The ``shift`` mode
was not counted; the rise of 8 fits the same four diodes in both modes.

Where the misses stand
----------------------

- Setup: -0.478 ns at sign-off, in the trellis loop, a data path (above).
  Runs 021, 026, 027, 028 and 030 read -0.438, -0.756, -0.665, -0.438 and
  -0.478 ns; the ECO's sizing stops near -0.48 ns in its estimate.
- Electrical: 8 slew and 7 capacitance pins at slow (run 027: 49 and 5).
  The capacitance pins are the ``buf_16`` crossing buffers' nets round row
  M, 0.61 to 0.70 pF against the constraints' 600 fF (F17); the worst slew
  pin is a scan input whose net took an antenna diode in the reroute.
- Own trellis skew at slow: 0.154 ns against 0.150 (F20).
