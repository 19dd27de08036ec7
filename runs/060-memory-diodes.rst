Run 060: antenna diodes at the memories
=======================================

Run 050's final GDS breaks the antenna rule on one net in both revisions,
``ib1.macro/A_ADDR[7]`` (``net18229``): a cumulative ratio of 253 on Metal4
against the technology LEF's 200, counted with the metal and gates inside the
memory, and with a diode or driver counted only from the metal layer that
joins it (design review F40). The flow's ``check_antennas`` reads only the
memories' abstracts, and the signoff command's antenna check passed the
layout. Run 050's build no longer exists, so that count was not run again
here on run 050's GDS.

Run 060 lays the block out with the diodes of ``flow/diodes.tcl``. It is
``make final final_revb THREADS=8 ECO_REPAIR=0`` in the checkout's build
folder on cores 0 to 7, with the stages from synthesis to the clock trees
run at the flow of fabac46 (their inputs did not change) and the routing
stage and later at the flow of the commit that adds this record.
``ECO_REPAIR=0`` passes the routed database on through the timing ECO, as in
run 050, whose timing ECO's result was not kept.

Changes
-------

* Routing stage (``flow/route.tcl``, ``flow/diodes.tcl``). Before global
  routing, an ``sg13g2_antennanp`` beside each memory input and beside each
  gate that a memory output drives. A memory input's diode goes on the free
  row site nearest its pin in a 12 um band along the memory's pin edge,
  which the keepout's placement blockage leaves free for them (the rows
  begin 4 um from the edge); the rest of the keepout stays blocked. A gate's
  diode is legalized with every other cell in place. Each diode carries the
  pin that it serves.
* Timing and electrical ECOs (``flow/eco.tcl``, ``flow/eco_drv.tcl``). After
  their edits, a diode for each memory pin or gate that the edits put on a
  memory's net, legalized with their new cells.
* Own check (``scripts/check_antenna.sh``, ``scripts/antenna_report.py``).
  The kit's antenna deck, changed at run time so that a diode or driver
  counts only from the metal that joins it, on each revision's final GDS
  (``make check-antenna``, and in ``make signoff``). Any marker fails, and a
  missing deck or report, a deck that the change no longer matches, or a
  report that cannot be read fails as well.

The check on bad inputs
-----------------------

``make check-antenna-gds-inputs`` writes the kit's 256x48 memory under a top
cell, alone and with a 200 um Metal2 wire on ``A_ADDR[0]`` and no diode
(``tests/antenna/memory_wire.py``). The memory alone reads no marker (31
rules read, 17 s); with the wire the check fails with 12 markers, two on each
of Metal2 to TopMetal2 (rule Ant.b), at the pin's gates inside the memory.
``make check-antenna-inputs`` runs the report reader on hand-written reports
(a clear one, one marker, an undeclared rule, a cut-off and a missing
report).

Tree stage and routing
----------------------

The tree stage's report equals run 050's in the figures read (worst setup
+0.437 ns, trellis skew 0.245 ns, clock-pin slew 0.299 ns at slow).

::

  route stage                                       run 050      run 060
  diodes at memory inputs                           -            1,924
    farthest from its pin (um, x + y)               -            22.8
    more than 12 um from its pin                    -            96
  diodes at gates that memory outputs drive         -            340
    farthest from its gate's centre (um, x + y)     -            78.8
    more than 12 um from it                         -            225
  global route overflow                             0            0
  global route, clk_core setup at slow (ns)         -0.381       -0.727
  global route, clk_core hold at fast (ns)          -0.069       -0.159
  antenna repair after global route, violations     -            64, 3, 0

The gates' diodes stand where the legalizer found a free site with every
other cell in place; beside the registers that take the memories' read data
the rows are full, so 225 of them stand more than 12 um away. The memory
inputs' diodes fill the band's first rows, about 4 to 8 um from the edge.

The global route's setup is 0.35 ns worse than run 050's. A global route of
the tree database with and without the diodes, each in a session of its own
on three threads, reproduces both figures (-0.381 ns without them, run
050's, and -0.727 ns with them). With the diodes the worst endpoints are
still the correlator's partial sums (``partial[0][19]`` -0.727,
``partial[4][19]`` -0.686 ns, against ``partial[4][14]`` -0.381 ns without);
on the worst path a repair buffer, ``wire17470`` (``buf_2``), drives
0.244 pF, 0.632 ns, so that net's global route runs far longer than the
placement's estimate. The congestion map of the two routes was not compared.

The routing stage took 3,205 s: no overflow, no router violation and no
antenna net after one round of antenna repair, 113,650 instances. The ECO
stage, with ``ECO_REPAIR=0``, passed the routed database on; extracted, it
reads -1.248 ns of setup at slow (run 050: -0.905 ns), -50.71 ns of total
negative slack, and -0.051 ns of hold at fast (run 050: -0.007 ns).

The ECOs, finishing and revision B
----------------------------------

The electrical ECO kept its result (1,204 s): 106 cells added, 19 of them
diodes at gates that its memory-pin buffers put on memory nets, 14 trellis
leaves resized, pins over their limits at slow from 215 to 13, setup from
-1.248 to -0.672 ns, hold at fast from -0.051 to -0.043 ns, trellis spread
0.260 to 0.264 ns. Finishing took 62 s; revision B's ECO rerouted 16 nets
without violation or antenna net (318 s).

The stricter antenna count
--------------------------

``scripts/check_antenna.sh`` on that final GDS (860 s for A, 870 s for B)
reads 24 markers in each revision and none at a memory: rule Ant.b on
Metal4, Metal5, TopMetal1 and TopMetal2 at three gates, ``trellis.cell11641``
input A (``net20020``), ``fanout19537`` input A (``_04903_``) and
``ib3.rdata[5]_reg`` (D or SCD). ``ib1.macro/A_ADDR[7]``'s fault is gone.
The deck reports the marked gates, not their ratios. The same count on a GDS
of the routed database (before the ECOs) read the same three gates.

These nets are not on a memory's pins, so the flow gains a stage,
``12_eco_ant`` (``flow/eco_antenna.sh``, ``flow/eco_antenna.tcl``): it writes
the electrical ECO's database to GDS in a folder of its own, runs the
stricter count, and puts a diode beside each marked gate's input (every input
within 0.3 um of the nearest pin shape), legalized with every other cell in
place, then routes only those nets again. A first trial on the routed
database, with a diode on the nearest input only, cleared two of the three
gates; ``ib3.rdata[5]_reg`` kept its markers, since the gate lies 0.02 um
from SCD's pin shapes and 0.18 um from D's, which is why the stage now takes
every input within the margin.

The stage ran in a copy of run 060's build folder (1,336 s): 24 markers
read, four diodes added (``trellis.cell11641/A``, ``fanout19537/A``,
``ib3.rdata[5]_reg`` D and SCD; farthest 13.4 um from its gate), no router
violation and no antenna net. Finishing then read setup -0.668 ns at slow and
hold -0.043 ns at fast in the flow's timing; revision B's ECO again rerouted
16 nets without violation or antenna net.

Sign-off before the antenna ECO stage
-------------------------------------

``THREADS=7 bash scripts/signoff.sh`` (signoff 1.6d, ``--record``) ran on
run 060's layout before the antenna ECO stage was added, on cores 2 to 7
and 14. Revision A read **SIGNOFF OPEN** (26 pass, 5 n/a, 3 open): setup
-0.514 ns at slow, hold -0.0157 ns at fast, clocks and electrical open.
Revision B's sign-off in that run is not one of record: the driver was
called directly, not through ``make signoff``, so revision B's patched RTL
(``make rtl_revb synth_revb``) had not been made, and B read SIGNOFF FAIL on
its design, bench, rtl, equiv and the checks that need that RTL.

The stricter count on the final GDS with the antenna ECO stage (the copy of
the build folder, ``scripts/check_antenna.sh``): revision A no marker (31
rules read, 1,037 s), revision B no marker (1,042 s).

Sign-off
--------

``make signoff THREADS=8 ECO_REPAIR=0`` (signoff 1.6d, ``--record``), on
cores 0 to 7, in a copy of the build folder that holds the antenna ECO
stage: every stage from synthesis to both revisions' GDS read up to date at
the commit that adds this section, and the driver made revision B's patched
RTL and its synthesis (49 s) before the sign-off. Both revisions read
**SIGNOFF OPEN**, every miss on ``signoff/pending``. That run read the
pending rows with run 050's figures; with the rows rewritten to run 060's,
``signoff run --only slack,clocks,electrical`` on the same build folder
reads the three checks open in both revisions (SIGNOFF PARTIAL, as
``--only`` gives). ``060-signoff.txt`` holds the verdicts and the own checks'
result lines:

::

  sign-off                                run 050          run 060
  verdict A / B                           FAIL / FAIL      OPEN / OPEN
  checks passed A / B                     26 / 27          26 / 27
  setup at slow (ns)                      -0.697           -0.510
    worst path                            correlator       trellis loop
    endpoints missing                     115              99
  hold at fast (ns)                       +0.014           -0.016 (3 endpoints)
  clk_core port registers at slow (ns)    0.634            0.605
  clock-pin slew at typical (ps)          257.1 (3 pins)   385.1 (9 pins)
  pins over slew limit, slow / typical    169 / 37         5 / 2
  pins over capacitance limit, slow       23               5
  cell area (um2)                         776,861          790,735
  power on the workload (mW)              94.05            94.00

Revision B reads A's figures on A's paths (setup over 7,341 endpoints).
The hold miss is new: ``ib0.rdata[17]`` to ``correlator.y[0][17]`` at fast,
0.373 ns of data path against a capture clock that arrives 0.477 ns after
the launch's through the correlator gate's split leaf
``clock_leaf_split_223367`` (buf_8, 260.7 fF). The electrical slew misses
are one net, ``correlator.lanes[3].sample_word[18]`` (2.048 ns at slow),
whose o21ai_1 driver drives the electrical ECO's buf_8, legalized 35.3 um
from its place beside the driver, and three pins at 0.967 ns; the
capacitance misses are five memory data outputs at 65.6 to 70.2 fF against
64, each driving one repeater or register and its diode.

Own checks, both revisions: scan shift, X check and B's XOR pass. The clock
check fails on the trellis skew (0.252 ns at slow, 0.151 at typical, limit
0.150) and the clock-slew check on 31, 14 and 5 pins at slow, typical and
fast, as in run 050. The targets check fails on spare coverage, which run
050 passed (next section). The stricter antenna count
(``scripts/check_antenna.sh``) reads no marker on either revision's final
GDS (31 rules read; 745 s for A, 784 s for B, side by side). The spare
checks (``scripts/check_spares.tcl``) pass the share (A 2,050 unused spare
cells, 3.64% of 56,345 standard cells; B 2,030 in 203 unused groups, 3.60%)
and the base check of B, and fail the reach at 251.6 um, as the targets
check does.

``060-routed.png`` is revision A's final layout, with the antenna ECO
stage, drawn by ``make routed-image`` from the copy's ``final.def``.

Spare coverage and the diode bands
----------------------------------

The targets check reads row sites up to 251.6 um from a complete spare
group in both revisions (limit 80), the worst at 139.44, 478.17 um, in the
band along ib0's east edge, and the spare check reads the same. The routing
stage takes the keepout's placement blockage off a 12 um band along each
memory's pin edge for the memory inputs' diodes, so the bands' sites are
placement sites now, and no spare group stands in the channels between the
upright memories ib0 to ib3. A probe that put a blockage back over the ten
bands of the final database read 66.3 um with the same check (on a copy of
the database, not a check of record), so every site beyond 80 um lies in a
band. Besides fillers, the bands hold 2,031 diodes and 23 buffers
(``buf_4`` and ``buf_8``) that the electrical ECO put at memory data
outputs.

A blockage over a band cannot stay in the database: the placer's check reads
a fixed diode under a blockage as a cell outside the rows (1,924 such
failures in a probe on the tree database). A trial in a copy of the build
folder had the timing and electrical ECOs legalize their new cells with a
blockage over each band, taken off again for the check, and fail on any
cell in a band other than a diode or a filler. The electrical ECO's result
was kept (setup -0.672 ns at slow, hold -0.045 ns at fast, pins over their
limits at slow from 215 to 15), but its buffers at the outputs of ib2 and
ib3, which face the channels, were legalized 153.5 to 252.7 um from their
places at the pins (run 060: 4.8 to 8.1 um), so they no longer take the
memory pins' wire, and the trial was stopped before its antenna stage. The
flow keeps the bands open, and the coverage miss stands in
``signoff/pending`` (``own_spare_coverage``). Meeting it needs complete
groups within 80 um of the channels' sites, which the spare stage does not
place there.
