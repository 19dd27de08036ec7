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
