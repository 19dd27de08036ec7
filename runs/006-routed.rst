Run 006: routed, ECO, GDS and the first full sign-off
=====================================================

Flow of commit 1876cf9, 8 threads, built in a build folder of its own and then
taken as ``build/effingham_eq``.

Placement and tree
------------------

- Global placement as in run 004, with the pass-through stages placed at the
  core's edges before it and held there. 1 band A cell and 268 band B cells
  ended outside their band.
- Repair stage (ideal clocks): clk_core -0.152 ns, 86 rebuffer cells removed.
- Spares: 181 groups, 1,810 cells, 3.59% of 50,385 instances at insertion,
  worst site 63.1 um from a group centre.
- After the tree (10_cts): 58,818 instances, 766,526 um2 of cells, 1,003
  clock buffers. Setup clk_core -0.369 ns slow, clk_ctrl +4.017, clk_radio
  +2.799; hold +0.047 (clk_core), +0.065 (clk_ctrl), +0.105 (clk_radio) fast.
  clk_ctrl balanced to clk_core at the crossing registers (mean 3.323 ns against
  3.406).

Nets across row M after the tree: 226, of which 104 are clock nets (71 of them
in the radio tree, which still runs its branches through band B although all
155 radio sinks lie in band A) and none a tie net (48 in run 005).

Global route
------------

No overflow (``Total 1218743 502740 41.25% 0 / 0 / 0``). Timing on the global
routes::

  global_setup_wns_clk_core_slow_1p08V_125C -0.666
  global_hold_wns_clk_core_fast_1p32V_m40C -0.253
  global_hold_wns_clk_radio_fast_1p32V_m40C -0.342

Setup repair on the global routes, then incremental rerouting, made it worse::

  repaired_setup_wns_clk_core_slow_1p08V_125C -1.429

Detailed routing: 0 violations, 2 antenna rounds, 0 antenna nets (11_route,
2,371 s).

Timing ECO (flow/eco.tcl, commit 9775b38)
-----------------------------------------

Extracted before the ECO: clk_core setup -2.576 ns slow (TNS -643.0), hold
-0.27 ns fast; clk_radio hold -0.535 ns fast. The worst path runs from
``trellis.bmu.pass_term[1][2]_reg`` to ``trellis.metric[0][44]_reg``; an
xor2_1 drives 0.200 pF with a 2.57 ns slew (2.13 ns of delay). Sizing and pin
swaps took the estimate to -1.310 ns, 33 hold buffers met hold, and the whole
design was routed again (0 violations). Three earlier ECO versions stopped:
incremental global route congested (GRT-0116), the router refused the
congested guides (DRT-0352), and a pin swap outside incremental mode crashed
the global router.

After the ECO (12_eco, extracted)::

  after_setup_wns_clk_core_slow_1p08V_125C -1.814
  after_hold_wns_clk_core_slow_1p08V_125C -0.17
  after_hold_wns_clk_core_fast_1p32V_m40C -0.133
  after_setup_wns_clk_radio_slow_1p08V_125C 2.439
  after_hold_wns_clk_radio_fast_1p32V_m40C -0.228

Final: 114,250 instances with fill, 778,681 um2 of standard cells, 3.75 m of
wire (Metal2 0.75, Metal3 1.27, Metal4 0.57, Metal5 1.16 m).

.. image:: ../doc/images/routed.png

Sign-off run (``scripts/signoff.sh`` with 14 cores, 19 minutes)
---------------------------------------------------------------

``signoff run signoff/effingham_eq.toml`` ran every check on run 006's GDS in
both modes. Verdict SIGNOFF FAIL, because the pending list still named checks
that now pass. Passed on this layout: lock, design, bench, coverage, mutants,
size, gatesim, equiv, rtl, placement, macros, grid, antenna, power (92.1 mW),
ir, lvs, corners, parasitics, sdc, constrained, exceptions, goals. Open, with
their figures in ``signoff/pending``: structure, crossings, routing, drc,
slack (setup -1.672 ns, hold -0.208 ns), clocks, electrical and record.

Own checks: scan shift and X check passed; ``check_targets`` passed outline,
pass-through (stage 1 mean x 81.0 um, stage 2 mean x 2047.0 um), routing
layers and utilization (62.5% after routing) and failed the spare reach (worst
site 88.4 um, share 3.05%); ``check_clocks`` stopped on clk_radio. Clock
figures at slow: clk_core insertion 3.186 to 4.159 ns (skew 0.972),
clk_ctrl 3.201 to 3.318, clk_core against clk_ctrl at the crossing -0.295 ns
mean (worst pair 0.588), pass-through stages 1.281 ns apart.

Next fixes
----------

- Save the ECO's database before extraction (the lost router patches give
  the minimum-area markers).
- No setup repair at global route; buffering in the ECO.
- A radio tree along band A, and the spare lattice checked after routing.
- [[allow]] entries for the constant AXI responses and unread address bits,
  and the resets' shift-mode crossing entry.
