Run 048: the run of record on the floorplan without the middle memory row
=========================================================================

Run 048 is ``make signoff THREADS=8`` on cores 0 to 7 in a fresh clone with
an empty build folder, on the floorplan of a0e965b and its later fixes:
loop_middle, one loop region of 850.56 x 659.88 um (1.29:1) sized for 0.525,
the facing input buffers 40 um apart, and the clock, reset and scan ports in
the south row's gap between FM0 and RB0 (runs 045 to 047 chose it, see
``045-floorplan-trials.rst``).

Attempts
--------

Three attempts stopped before routing, each on a fault that the next commit
mends. The fourth ran through. Stages whose inputs a fix left alone were
kept by their hashes, so each attempt's result is that of a run from empty
at its commit.

::

  attempt  commit   stopped at                 cause
  1        a0e965b  detailed placement         floorplan check: a site below the upright
                                               memories 84.2 um from all cells of a complete
                                               spare group (limit 80)
  2        aff0750  detailed placement         the same check: 92.6 um; a group's line had
                                               been sent to a free stretch 570 um away, and
                                               legalizing spread groups by up to 49 um
  3        79689c7  global route               overflow 14,746, nearly all west of x 600 um;
                                               clk_core -21.1 ns on global routes
  4        2e41871  (ran on; see below)        the tree stage at 57bcf4b and bc97275

Attempt 3 met the loop's target after the trees (+0.500 ns at slow, flow's
timing) but placed the loop region centred on the metric buffers, 825.60 to
1,676.16 um, which left the correlator, the term buffers' port logic, the
input unit and the BMU 252 um beside the upright memories and two strips of
118 um above and below them, while the east end stood half empty. The tree
stage read -5.091 ns on correlator lane 0, whose nets had been stretched
round the memories, and 0.294 ns of slew at IB0's clock pin, which hung on a
leaf 200 um away inside the channel between IB0 and IB1. Attempt 4 moved the
loop region 176 um east (its east end 300 um from the core's edge,
2e41871) and gave each upright memory's clock pin a buffer of its own at the
nearer end of its channel (57bcf4b, made as the trunk buffers are in
bc97275 after insert_buffer stopped the stage on EST-0104).

Stages
------

::

  stage                         attempt 3            attempt 4
  floorplan, start              0.519                0.519
  detailed placement, density   0.529 (loop 0.579)   0.529 (loop 0.577)
  repair, worst                 -0.285 (correlator)  +0.298 (loop)
  repair, loop's worst          +0.295               +0.298
  repair, loop box              932.2 x 661.5 um     861.1 x 669.1 um
  repair, loop's longest net    1,200.4 um           1,264.5 um
  repair, select's longest net  666.7 um             624.5 um
  trees, worst                  -5.091 (correlator)  -0.423 (correlator lane 0)
  trees, loop's worst           +0.500               +0.501
  trees, hold at fast           -0.002               +0.048
  trees, trellis skew           0.155 ns             0.251 ns
  trees, clock pin slew         0.294 ns (IB0)       0.231 ns (tb1.rdata[4])
  trees, cell area              796,173 um2          778,517 um2
  global route                  overflow 14,746      overflow 48, then 0
  global route, clk_core        -21.122              -0.899, then -0.526
  global route, the loop        -                    +0.087 (the second)

Attempt 4's first global route overflowed 48 times in the strip under the
upright input buffers (Metal3 and Metal5, x 324 to 374 um, y 130 to 310 um)
and read -0.899 ns on ``correlator.partial[0][19]``, below the route stage's
floor of -0.80 ns. Trial global routes on the same database (route.tcl with
the layer adjustments varied, stopped after the global route):

::

  Metal2  Metal3  Metal4  Metal5    overflow   clk_core   the loop
  0.45    0.30    0.1     0.05      48         -0.899     -
  0.45    0.30    0.1     0.0       2          -0.598     +0.093
  0.45    0.25    0.1     0.0       0          -0.526     +0.087
  0.40    0.20    0.1     0.0       0          -0.546     +0.056

The third row became the flow's (7838ebe), and attempt 4 went on from the
route stage, stages 1 to 10 being up to date by their hashes.

Routing
-------

The route stage of attempt 4 (7838ebe) routed with no overflow, no router
violation and no antenna net after two rounds of antenna repair, on 778,517
um2 of standard cells (run 040: 811,507). Extracted before the ECO, at slow:

::

  clk_core setup     -2.799 ns, TNS -69.662 (correlator lane 0)
  the loop's worst   -0.619 ns (trellis.metric[7][8]), run 040: -0.955 after
                     the ECO's design-rule repair
  hold               -0.018 ns slow, -0.115 ns fast
  pins over limits   318 slew and 41 capacitance at slow

The 20 worst endpoints on global routes against their extraction
(``12_eco.endpoints``) are all in the correlator: lane 0's second product
lost 1.8 to 2.3 ns, its partial sums 0.8 to 0.9 ns, lane 2's products 0.4 to
0.6 ns, and lane 1's first product gained 0.45 ns. On lane 0's worst path,
from ``sample_operand[15]`` to ``product_second[18]``, gates of unit drive
strength (``xor2_1``, ``nor2_1``, ``buf_1``) drive 50 to 100 fF each, where
the placement estimate had counted short nets: the lane stands in the strip
under the upright input buffers, where the global route had overflowed until
Metal3 and Metal5 were given more tracks, and its routed nets detour round
that strip. The loop's endpoints are not among the 20.

The timing ECO's first attempt (7838ebe) stopped after 480 s: its own
sessions still reserved 0.30 of Metal3 and 0.05 of Metal5, and the global
route of the whole block overflowed 85 times (86 in a session of its own).
Its sizing had reached -0.583 ns in the resizer's view, with the estimate
after legalizing at -2.793 ns. The ECO sessions take the routing stage's
reserves since a927f73, and the ECO ran again from the routed database.

Tree-stage report of attempt 4 (``10_cts.rpt``, flow's timing, placement parasitics, 8 threads):

::

  setup_wns_clk_core_slow_1p08V_125C      -0.423   setup_tns_clk_core_slow_1p08V_125C       -1.907
  hold_wns_clk_core_slow_1p08V_125C        0.098   hold_tns_clk_core_slow_1p08V_125C         0.000
  setup_wns_clk_ctrl_slow_1p08V_125C       5.113   setup_tns_clk_ctrl_slow_1p08V_125C        0.000
  hold_wns_clk_ctrl_slow_1p08V_125C        0.256   hold_tns_clk_ctrl_slow_1p08V_125C         0.000
  setup_wns_clk_radio_slow_1p08V_125C      2.443   setup_tns_clk_radio_slow_1p08V_125C       0.000
  hold_wns_clk_radio_slow_1p08V_125C       0.221   hold_tns_clk_radio_slow_1p08V_125C        0.000
  setup_wns_clk_core_fast_1p32V_m40C       1.993   setup_tns_clk_core_fast_1p32V_m40C        0.000
  hold_wns_clk_core_fast_1p32V_m40C        0.048   hold_tns_clk_core_fast_1p32V_m40C         0.000
  setup_wns_clk_ctrl_fast_1p32V_m40C       6.126   setup_tns_clk_ctrl_fast_1p32V_m40C        0.000
  hold_wns_clk_ctrl_fast_1p32V_m40C        0.060   hold_tns_clk_ctrl_fast_1p32V_m40C         0.000
  setup_wns_clk_radio_fast_1p32V_m40C      3.480   setup_tns_clk_radio_fast_1p32V_m40C       0.000
  hold_wns_clk_radio_fast_1p32V_m40C       0.054   hold_tns_clk_radio_fast_1p32V_m40C        0.000

Extracted before the ECO (``12_eco.log``, before_*), at slow:

::

  before_setup_wns_clk_core_slow_1p08V_125C     -2.799   before_setup_tns_clk_core_slow_1p08V_125C     -69.662
  before_hold_wns_clk_core_slow_1p08V_125C      -0.018   before_hold_tns_clk_core_slow_1p08V_125C       -0.018
  before_setup_wns_clk_ctrl_slow_1p08V_125C       4.99   before_setup_tns_clk_ctrl_slow_1p08V_125C       0.000
  before_hold_wns_clk_ctrl_slow_1p08V_125C        0.29   before_hold_tns_clk_ctrl_slow_1p08V_125C        0.000
  before_setup_wns_clk_radio_slow_1p08V_125C     2.306   before_setup_tns_clk_radio_slow_1p08V_125C      0.000
  before_hold_wns_clk_radio_slow_1p08V_125C      0.218   before_hold_tns_clk_radio_slow_1p08V_125C       0.000

Timing ECO
----------

The ECO at a927f73 routed the whole block again without overflow and
extracted it. Its first pass read, at slow (``12_eco.log``, after_*):

::

  clk_core setup     -3.625 ns, TNS -87.896 (correlator lane 0, against -2.799
                     before the ECO)
  the loop's worst   -0.650 ns (trellis.metric[7][8]), -0.619 before
  hold               -0.195 ns slow, -0.269 ns fast (TNS -7.109)

The resizer had read -0.583 ns when its sizing stopped, and the estimate
after legalizing -2.793 ns: sizing cannot shorten the correlator's detoured
nets. The loop lost 0.7 ns between its global routes (+0.087 ns) and the
extraction (-0.619 ns). On its worst extracted path the capturing register's
clock arrives 0.240 ns before the launching one's (2.033 against 2.273 ns),
inside the stock subtrees below the trellis taps, which the tree stage read
as 0.251 ns of trellis skew and the ECO's balance of the taps (tap spread
0.079 ns, no buffer moved) does not reach; the metric's fanout buffers drive
up to 0.152 pF, and a ``nand2b_1`` in the compare drives 66 fF in 0.54 ns.

The touch-up round of the ECO started at 06:08 and was still in its
detailed route two hours later, with 208 router violations left after its
313th progress step (08:04), so the stage had not yet applied its keep rule
(F32) when this record was last written, and the run ended with the session
before the electrical ECO, the finishing stages, revision B and sign-off.
Nothing after the first pass is recorded here. The routed database and its
extraction (``11_route.odb``, ``12_eco_before*.spef``) and the first pass
(``first_12_eco*``) stand in the run's build folder.
