Run 026: trellis taps, port registers by leaf, row M crossing buffers
======================================================================

``make signoff THREADS=8`` in a fresh clone at 60dcce4, with ``build``
linked to an empty folder, pinned to cores 0 to 7 beside runs 025 and 027.
Every stage ran at that commit. It is a closure attempt, not the run of
record: run 027 (the same flow and the clock gates' hookups through row M's
channels) read better setup.

What changed since run 021
--------------------------

- The tree stage delays each of a gate's trellis taps to its latest tap
  (13 of 17 taps took one buffer): trellis skew 0.279 to 0.150 ns at the
  tree stage on the same placement (design review F20).
- clk_core's port registers are delayed per clock net, from half a delay
  buffer (0.06 ns) ahead of their mean: 27 nets, where run 021 delayed one
  group of 32 registers that were 0.15 ns ahead (F19).
- The ECO puts a ``sg13g2_buf_8`` beside the driver of every net that must
  detour more than 100 um to a channel of row M and whose driver is weaker
  (F17), after its hold repair and again after the second one.

Stages 1 to 9 gave run 021's figures (the same inputs).

Stages
------

::

  10_cts     setup -0.265 / hold +0.050 fast (placement parasitics)
             trellis_insertion_ns 2.728 2.809 2.878, trellis_skew_ns 0.150
             clk_core_insertion_ns 1.773 2.319 2.878
  11_route   overflow 0, antenna nets 0 (3 rounds), router violations 0
             global setup -0.693, global hold -0.157 slow, -0.131 fast
  12_eco     extracted before: setup -1.392, hold -0.089 fast
             sizing ended at -0.443 (the resizer's own figure); 89 row M
             crossing buffers; 369 cells added, 196 resized, 1,429 nets
             touched; estimate -0.843 setup, +0.003 hold fast
             all 54,874 nets routed again: overflow 0, router violations 0,
             antenna nets 0; extracted -0.897 setup, +0.016 hold fast
  13_final   819,419 um2 of standard cells

The estimate lost 0.40 ns between the end of sizing and the estimate. A
copy of the ECO on the same routed database with the crossing buffers left
out read -0.819 ns at the estimate (against -0.843), so they cost about
0.02 ns; the rest came with the design-rule and hold repairs and the
legalization of the resized cells, as in run 021 (-0.452 at the end of
sizing, -0.467 estimated) but larger here.

Sign-off of A
-------------

signoff 1.6d in the clone, ``--record``, at 60dcce4, with run 021's pending
rows (the clone has no lock folder beside it, so lock was not compared)::

  OPEN  slack        setup/func/slow -0.756 ns, trellis.metric[1][2] to
                     trellis.metric[6][8], 87 of 7,325 endpoints, 26.48 ns
                     in all; hold +0.039 ns at worst
  OPEN  electrical   slew 23 pins at slow (worst
                     correlator.tb_wdata[31]_reg/SCD 1.293 ns, limit 1.0),
                     1 at typical, none at fast; capacitance 2 pins at slow
                     (tb0.macro/A_DOUT[38] 65.62 fF and fm0.macro/A_DOUT[10]
                     65.41 fF, limit 64); run 021: 147 slew, 13 capacitance
  FAIL  clocks       every item passes (clk_core's port registers within
                     0.283 ns of their mean at slow, limit 0.5; run 021:
                     0.511), so run 021's pending row failed the check
  PASS  25 checks, rtl, equiv, gatesim, drc, lvs, routing, antenna, ir and
        power among them

Own checks: clock check FAIL on trellis skew (0.272 ns slow, 0.193 ns
typical, limit 0.150); clock slew FAIL on two pins at slow
(``clk_core_to_14381_3/A`` 198.8 ps and ``trellis_group_gate_gate_A_trunk_5/A``
187.0 ps, limit 180) and one at typical (160.5 ps, limit 150).

The trellis at the final layout
-------------------------------

Late arrival at slow, extracted, by tap (mean of the tap's registers)::

  group gate taps   2.909 to 3.053 ns (run 021: 2.778 to 2.995)
  diff gate taps    2.785 to 2.942 ns

The group gate's taps, which hold the state metrics, spread 0.144 ns
against 0.217 in run 021; tap 7, which the tree stage read early and
delayed, ended the latest. The branch-difference registers below the diff
gate ended 0.1 to 0.2 ns ahead of them, though the tree stage had balanced
the two gates' groups to within 0.051 ns: the extraction lengthens the group
gate's tree more than the diff gate's. An early launch from those registers
helps setup into the state metrics; the own check counts them in its skew.

Revision B
----------

B's ECO took the same spare cells as in run 021 (spare_140, spare_185's
inverters, spare_189's tie-high). B's sign-off, with run 021's pending rows:
SIGNOFF FAIL on the same stale clocks row (its items pass), slack and
electrical open with A's figures, 26 checks passing. XOR against A: PASS,
the 10 drawn layers through Contact identical. Spares: A 3.29% of 57,837
standard cells, B 3.25%, every site within 77.2 um on both.
