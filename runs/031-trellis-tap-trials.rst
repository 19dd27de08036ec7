Run 031: the trellis taps balanced in the ECO (trials)
=====================================================

Trials outside the chain to GDS, on copies of run 028's routed database
(``11_route.odb``, stages 1 to 11 at cb5fa44, identical to run 027's) and
its extraction (``12_eco_before*.spef``), 8 threads pinned to cores 8 to
14, in a scratch clone at 4d52114 with the ECO script of 6a2c228 (trial 1
with its plan rule as first written, trials 2 and 3 as committed). The
ECO's extraction of the routed database was taken from run 028 instead of
being made again; everything else ran as the stage runs it.

The question: run 028's sign-off read 0.274 ns of trellis skew at slow
(own clock check, limit 0.150), 0.210 ns at the tree stage. The tree
stage balances the taps on placement estimates with one delay buffer
(``buf_4``, about 0.15 ns at slow) at a time, and on the routed layout the
taps that it had delayed for gaps of 0.087 and 0.120 ns ended the latest.
The ECO's new step (``balance_trellis_taps`` in ``flow/eco.tcl``) reads
each designed tap's mean late arrival over its trellis registers on the
extraction and gives every tap the number of delay buffers, added at its
top or taken from the tree stage's chain there, that brings it nearest a
common target chosen for the least spread.

On run 028's routed database::

  16 taps with trellis registers; mean late arrival at slow 2.829 to
  3.083 ns (spread 0.254 ns)

  branch-difference gate   3_5 3.083   3_6 3.046   3_7 3.021   3_8 2.952
                           3_4 2.952   3_3 2.933   3_1 2.924   3_2 2.923
  group gate               3_7 2.982   3_8 2.922   3_6 2.903   3_5 2.893
                           3_1 2.893   3_3 2.874   3_2 2.836   3_4 2.829

Trial 1: least spread, then fewest buffers. 15 buffers on 13 taps (two on
the group gate's 3_2 and 3_4, none on the diff gate's 3_5, 3_6 and 3_7);
planned spread
0.115 ns, estimated 0.112 ns once the buffers were in and their nets
estimated. The first pass went on to its estimate: -0.499 ns of setup
(run 028's first pass, at e4bcab4 with ``buf_8`` crossing buffers and no
balance: -0.497 ns). The hold repair that followed found 236 endpoints
under its margin and added 53 hold buffers (run 028: 102 and 39). The
worst path, ``trellis.metric[3][4]`` to ``trellis.metric[0][2]``, launched
at 3.056 ns and captured at 2.770 ns (early), with 0.243 ns of
reconvergence credit.

Trial 2: the removal path, forced. The plan of the lowest target took a
tree-stage buffer from 12 taps; the spread estimated afterwards, 0.302
ns, agreed with the plan's 0.297 ns, so both directions of the step model
hold within about 5 ps.

Trial 3: of the plans within 10 ps of the least spread, the one that moves
the trellis least as a whole (6a2c228 as committed). A buffer on 12 taps;
planned spread 0.123 ns and a mean shift of 0.106 ns, estimated spread
0.103 ns; hold repair 216 endpoints and 58 buffers. The estimate's worst
setup fell to -0.590 ns: ``trellis.metric[3][8]``, on a buffered tap,
launched at 3.056 ns, and ``trellis.metric[6][11]``, on the group gate's
unbuffered tap 3_7, captured at 2.634 ns early, 0.243 ns of it given back
as reconvergence credit.

Trial 3 went on through the reroute of the whole block: overflow 0, and
extracted -0.641 ns of setup and +0.022 ns of hold at fast (run 028's first
pass, without the balance and with ``buf_8`` crossing buffers: -0.617 ns and
+0.043 ns). The project's clock check on that layout with the flow's slow
extraction (not sign-off's) read 0.121 ns of trellis skew (run 028's first
pass, read the same way: 0.274 ns). Its touch-up round was stopped
after ten minutes, once these figures were in.

The finding: the state metrics launch and capture on every tap of the
group gate, so a buffer at one tap lengthens the clock path below the point
where launch and capture part, and the loop's paths pay its late and early
derates in full. The balance lowers the skew figure (late-arrival means)
and costs setup on the paths between a buffered and an unbuffered tap in the
estimate; once routed again and extracted, trial 3 read 0.024 ns less than
run 028's first pass (which also differs in its crossing buffers), less than
the ECO's run-to-run spread. b8af571 turned it
off by default; 8b00c62 made it make's variable ``ECO_TRELLIS_BALANCE``, and
run 030 ran with it.
