Run 049: the west end and the clock trees on the new floorplan
================================================================

Run 049 takes up what run 048 left (design review F35 and F36): the correlator
stood in the strips above and below the upright input buffers and lost 2.3 ns
between the global route and extraction, the trees' west taps hung registers
from both strips on one tap, and the trellis skew read 0.251 ns after the
trees. Each attempt is ``make signoff THREADS=8`` in a fresh clone on cores 0
to 7, or resumed from an earlier attempt's build folder where only later
stages changed, so that each result is that of a run from empty at its commit.
Five attempts stopped at or before the global route. The sixth, at 2bf284b,
keeps run 048's floorplan and trees and adds only the memories' clock buffers
(design review F37). Its stages from synthesis to placement repair are attempt
5's (c0de37e, whose inputs to them are the same), the tree stage and the route
ran at 2bf284b, and the ECO and later stages at c65edbf, which turns the
touch-up round off and changes no input of the earlier stages.

Changes
-------

* Clock trees (flow/cts.tcl). Each node of a group's binary tree splits its
  registers across the side that exceeds its limit most, and its buffer
  stands at their centroid rather than on the band's middle line, which runs
  through the upright memories. A tree point inside a memory's keep-out moves
  to the nearest point outside every keep-out, across x where an upright
  memory holds it. An upright memory's own clock buffer moves to the net of
  its tree whose arrival, plus the buffer's own delay, comes closest to its
  capture registers' mean.
* Correlator region (flow/floorplan.tcl, flow/global_place.tcl). An option
  (``correlator_fence``) that holds the correlator's cells in a region beside
  the upright memories during global placement, as the loop's are held.
* The timing ECO's touch-up round is stopped after 45 minutes
  (``touch_seconds``), and the first pass's result stands. At c65edbf the
  round is off (``touch_rounds`` 0), so that attempt 6 could reach sign-off
  inside its session.

The correlator region and the two-way trees stay as options and are off at
2bf284b (``correlator_fence 0``, ``tree_split band``).

Trials and attempts
-------------------

::

  trial or attempt            commit    what changed                    stopped at       result
  tree trial on 048           before    trees split at 300 um both      tree stage       trellis skew 0.179 ns,
                              210e554   ways, 3 threads                                  pin slew 0.086, -9.350 ns
  floorplan trial             before    correlator region full height   tree stage       region 0.630 at detailed
                              210e554   at 0.56, loop 220 um from east, (not finished)   placement, BMU -2.571 ns
                                        4 threads
  attempt 1                   210e554   region 0.50, loop 180 um        global place     stopped (region over the
                                                                                         term buffers' pins)
  attempt 2                   fb05530   region 40 um clear of the       tree stage       -4.188 ns (BMU),
                                        term buffers, loop 140 um                        2,605 clock buffers
  attempt 3                   ddf8d7d   taps up to 450 um in y          global route     overflow 227, -3.929 ns
  trial without the region    fb05530   correlator_fence 0, 4 threads   tree stage       -4.942 ns, loop -0.431
  attempt 4                   1b5d7e3   pass-through pins south again,  global route     overflow 1,137, -4.653 ns
                                        tree points moved across x
  attempt 5                   c0de37e   region off, loop 300 um from    tree stage       -6.818 ns (correlator
                                        east (run 048's floorplan)                       lane 0)
  trial with x-split trees    c0de37e   region_height 700, cores 8-14   tree stage       -2.456 ns (sequencer)
  attempt 6                   2bf284b   run 048's band-line trees       see below

Run 048's tree stage read -0.423 ns (correlator lane 0), the loop +0.501 ns, a
trellis skew of 0.251 ns and 1,382 clock buffers.

The two trials ran in working trees ahead of 210e554, which committed what
they tried with the region's density and the loop's place changed as below.
The floorplan trial's tree stage did not finish cleanly: its script was edited
while the stage ran, so only the figures read before that point (the BMU's
-2.571 ns once the hold buffers were legalized) are recorded.

The tree trial hung run 048's repaired placement on the new trees. The trellis
skew fell from 0.251 to 0.179 ns, the worst clock-pin slew from 0.231 to 0.086
ns and the worst tree slew from 0.416 to 0.134 ns, for 0.45 ns more insertion
delay. But the trees had 2,158 buffers, their points moved up or down out of
the columns into the strips, and once the hold buffers were legalized
(displacements up to 394 um) correlator lane 0 read -9.028 ns.

Attempt 2's region (x 577.44 to 967.68 um, y 189.00 to 771.12 um) held the
correlator at a density of 0.546 at detailed placement, and the loop's slack
after placement repair was +0.278 ns. Its trees, split at 300 um in both
directions, had 2,605 buffers. The strips above and below the memories then
held 55,400 um2 of cells in about 66,000 um2 of rows, 13,000 um2 of it clock
buffers, and legalizing moved BMU cells up to 474 um along the strips. The
BMU's worst path read -4.188 ns after the tree stage.

Attempt 3 (``region_height`` 450 um) had 1,850 clock buffers and a trellis
skew of 0.167 ns. Its legalizations still moved 1,264 cells by more than 50 um,
most of them in the north strip and the north-east corner, where the
pass-through's stages then stood, and the sequencer's 32-bit burst counter read
-2.674 ns after the tree stage, with its capture clock 0.67 ns before the
launch clock. Its global route (continued with ``ROUTE_SETUP_FLOOR=-4``)
overflowed 227 times in the north port gap.

Attempt 4 had the pass-through pins back under the memories, 1,912 clock
buffers (298 buf_16 in the designed trees, against 36 in run 048) and a
trellis skew of 0.124 ns, with every memory's clock within 0.11 ns of its
capture registers. After the tree stage the sequencer read -2.293 ns and the
loop -0.033 ns, and the global route overflowed 1,137 times between y 800 and
900 um from x 1,100 to 1,960 um, where the loop region, moved to 140 um from
the east edge to leave room for the correlator region, stood under the north
row's pins and port gap.

Attempt 5 put the floorplan back to run 048's (stages 1 to 9 read the same
figures as run 048's: +0.298 ns after placement repair on the loop) and kept
the two-way trees. After the tree stage, correlator lane 0 read -6.818 ns, the
legalizations after the hold repair having moved cells up to 289 um. The trial
with the trees split in x alone, but with their points at the registers'
centroids and moved across x out of the columns, read -2.456 ns on the
sequencer's burst counter. Attempt 6 therefore builds run 048's trees on the
band's middle line.

Tree-stage figures
------------------

::

                              run 048   att. 2    att. 3    att. 4    att. 5    att. 6
  worst setup (ns)            -0.423    -4.188    -2.674    -2.293    -6.818    +0.327
  loop's worst (ns)           +0.501    +0.423    +0.327    -0.033    +0.031    +0.502
  hold at fast (ns)           +0.048    -         +0.047    +0.045    +0.050    +0.050
  trellis skew (ns)           0.251     0.133     0.167     0.124     0.156     0.251
  clock-pin slew (ns)         0.231     0.084     0.111     0.116     0.130     0.226
  tree slew (ns)              0.416     0.131     0.130     0.133     0.134     0.321
  clock buffers               1,382     2,605     1,850     1,912     1,930     1,381
  hold buffers                921       795       796       747       890       815
  cell area (um2)             778,517   837,030   804,033   806,054   806,127   775,458

Attempt 6 differs from run 048 up to here only in the input buffers' clock
buffers, which now hang where their clocks arrive within 0.04 to 0.20 ns of
their capture registers (run 048: 0.21 to 0.67 ns late). The hold repair then
needed 815 buffers against 921, and the legalizing after it left -0.114 ns on
correlator lane 0 before the last setup repairs (run 048: -1.312 ns), which
took clk_core to +0.327 ns.

Global route of attempt 6 (``11_route.rpt``): no overflow on Metal2 to Metal5
(59.6, 53.2, 32.7 and 22.2% used), clk_core -0.725 ns at slow
(``correlator.partial[0][19]``; the loop is not among the 20 worst), hold
-0.262 ns at fast.

Attempt 6: routing and the ECO
------------------------------

The route stage (3,552 s) routed with no overflow, no router violation and no
antenna net after three rounds of antenna repair, on 775,458 um2 of standard
cells and 109,508 instances. Extracted before the ECO, at slow unless named:

::

  clk_core setup       -1.461 ns (correlator.partial[4][19]; run 048: -2.799)
  the loop's worst     -0.555 ns (trellis.metric[7][4]; run 048: -0.619)
  hold                 -0.169 ns slow, -0.252 ns fast
  clk_ctrl, clk_radio  +4.860 and +2.348 ns setup
  pins over limits     202 slew and 21 capacitance at slow

The 20 worst endpoints on global routes against their extraction
(``12_eco.endpoints``) are correlator endpoints but for one sequencer and two
BMU registers. Fifteen lose more than 0.3 ns: partial sums 0 and 4 lose 0.53
to 0.86 ns, and the products of lanes 2 and 3 0.32 to 0.58 ns. Lane 1's first
products and the sequencer's error count gain 0.36 to 0.47 ns. On the
worst path, from ``lanes[0].product_first[0]`` to ``partial[0][19]``, a
``buf_2`` that repair put on the sum's long net drives 0.363 pF with 1.148 ns
of slew and takes 1.52 ns with the next repeater, and the capture clock arrives
0.271 ns before the launch clock (2.403 against 2.674 ns). On the loop's worst
path the capture clock arrives 0.283 ns before the launch clock (2.017 against
2.300 ns, the trellis skew of the band-line trees), and two ``buf_1`` fanout
buffers drive 0.133 and 0.135 pF at 0.69 and 0.85 ns of slew.

The timing ECO (c65edbf) sized and buffered on the extraction, estimated
-2.059 ns at slow and +0.011 ns of hold at fast once legalized, and rerouted
the whole block (53,667 nets) without overflow or router violation. Three
rounds of antenna repair left three antenna nets, one of them on
``ib1.macro/A_DIN[15]``, and the stage stopped there after 3,604 s, as its
route check requires (design review F32).

The run went on with ``make signoff THREADS=8 ECO_REPAIR=0`` in the same
build folder, so that the routed database passed the timing ECO unrepaired
(77 s, extraction and opens check only). The electrical ECO (2,317 s) added
94 buffers and resized 17 trellis leaves, took the pins over their limits at
slow from 220 to 24 and setup to -1.249 ns, and routed without violation, but
the trellis leaves' spread rose from 0.262 to 0.267 ns and hold at fast stayed
at -0.238 ns, so its keep rule passed the routed database on. The finishing
stage wrote revision A's GDS from it (setup -1.461 ns and hold -0.252 ns in
the flow's timing). Revision B's ECO then stopped at once: no unused spare
group near the loop's HALVE loads could be taken without leaving a site more
than 80 um from every other unused group. The spare lattice of the new
floorplan leaves B no group to spare there.

Revision A's sign-off
---------------------

Revision A's finished database was signed off alone (``signoff run
signoff/effingham_eq.toml -j 8`` with an output folder of its own, signoff
1.6d, without ``--record``), since ``make signoff`` needs both revisions:

::

  SIGNOFF FAIL effingham_eq (not signed off): 26 passed; failed: clocks,
  electrical, record; open: slack

  slack        setup -1.228 ns at slow (lanes[0].product_first[0] to
               correlator.partial[4][19], 110 of 7,338 endpoints, 25.74 ns in
               all); hold -0.225 ns at fast (correlator.tb_wdata[13] to
               tb1.rdata[10]/SCD, 27 endpoints in func, 16 in shift)
  electrical   185 pins over the slew limit at slow (worst 2.205 ns at
               wire21977/A), 21 over capacitance (ib2.macro/A_DOUT[17] 201.6 fF)
  clocks       clock-pin slew 409.3 ps at typical (sample_input.pending_addr[4],
               6 of 3,541 pins over 150 ps)
  record       the figures differ from run 033's, against which the
               configuration compares them
  passed       drc, lvs, antenna, ir, power, rtl, gatesim, mutants, bench and
               the rest

The timing ECO's estimate had hold at +0.011 ns at fast, and the electrical
ECO took the pins over their limits at slow from 220 to 24 in the flow's
timing, but neither result was kept. The own checks were not run.
Sign-off's figures: 776,230 um2 of cells, 3,649,200 um of wire, 94.268 mW.

Pictures
--------

``049-region-placed.png`` is attempt 2 after the tree stage, with the
correlator (blue) in its region east of the upright memories, the BMU (purple)
between it and the loop region (red), and the LLR unit (teal) partly pushed
into the BMU's strip. ``049-placed.png`` is attempt 6 after the tree stage.
Both were drawn by ``make picture`` (``scripts/placement_picture.tcl`` and
``scripts/placement_picture.py``) from the tree stage's database.
``049-routed.png`` is attempt 6's revision A after the finishing stage, drawn
by the commands of ``make routed-image`` (``flow/image.tcl`` and
``flow/image.py``) from ``final.odb``.
