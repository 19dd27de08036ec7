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

Sign-off
--------

``THREADS=7 bash scripts/signoff.sh`` (signoff 1.6d, ``--record``) ran on
run 060's layout before the antenna ECO stage was added, on cores 2 to 7
and 14. Revision A reads **SIGNOFF OPEN** (26 pass, 5 n/a, 3 open), with
every miss in ``signoff/pending``: setup -0.514 ns at slow
(``trellis.metric[1][3]`` to ``trellis.metric[3][2]``, 99 of 7,340
endpoints), hold -0.0157 ns at fast in func and shift
(``ib0.rdata[17]`` to ``correlator.y[0][17]``, 3 endpoints), clk_core's
port registers 0.6048 ns from their mean at slow, clock-pin slew 385.13 ps at
typical (9 pins), 5 slew and 5 capacitance pins over their limits at slow
(worst ``eco_drv24496/A`` 2.048 ns, ``ib2.macro/A_DOUT[14]`` 70.2 fF).
The pending rows still give run 050's figures, and ``runs/signoff.csv``
keeps run 050's, since revision B's sign-off in this run is not one of
record: the driver was called directly, not through ``make signoff``, so
revision B's patched RTL (``make rtl_revb synth_revb``) had not been made,
and B read SIGNOFF FAIL on its design, bench, rtl, equiv and the checks that
need that RTL, with slack, clocks and electrical open; B's layout checks
(lvs, drc and others) passed. Sign-off was not run on the layout with the
antenna ECO, nor again on revision B.

The stricter count on the final GDS with the antenna ECO stage (the copy of
the build folder, ``scripts/check_antenna.sh``): revision A no marker (31
rules read, 1,037 s), revision B no marker (1,042 s).
