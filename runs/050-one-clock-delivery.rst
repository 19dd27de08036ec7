Run 050: one delivery of the core and control clocks
=====================================================

Run 050 lays the block out once with the changes of 19d7353 and 5eb2605. The
integration notes asked the chip to advance each clock by its own mean arrival
at the block's registers, and to keep each ``clk_ctrl`` edge at its port within
0.1 ns of the coinciding ``clk_core`` edge. Run 033's means differ by 0.373,
0.239 and 0.164 ns at slow, typical and fast, because the tree stage delayed
``clk_ctrl`` only until its crossing registers matched ``clk_core``'s, so no
chip could follow both rules (design review F38). The run also takes up the
first and last of the next steps of F37.

The run is ``make signoff THREADS=8`` from an empty build folder in a fresh
clone, on cores 7 to 14. Synthesis was copied from the reference run below,
whose inputs to it are the same (the stage's hash matched). The floorplan to
the placement repair ran in the clone with the flow files of 5eb2605 before
that commit was made, and every later stage at 5eb2605.

Changes
-------

* Clock trees (``flow/cts.tcl``). ``clk_ctrl`` is delayed at its root until
  the mean late arrival over its registers is ``clk_core``'s, with macros and
  clock gates left out as the constraints measure it.
* Constraints. The chip advances both clocks by ``clk_core``'s mean. Each port
  delay on ``clk_ctrl`` (AXI, scan chain 8, ``rst_ctrl_n`` and the test inputs
  in func, the AXI ports and chain 8 in shift) carries ``ctrl_offset`` (0.1 ns)
  more on both sides, so that its budget holds from the one advance although it
  counts from ``clk_ctrl``'s own mean.
* Own clock check (``scripts/check_clocks.tcl``). It fails where the two means
  differ by more than ``ctrl_offset`` at the corner checked; the sign-off
  driver runs it at all three corners.
* Timing ECO (``flow/eco.tcl``). A reroute that fails its route check passes
  the routed database on instead of stopping the stage.
* Spares (``flow/spares.tcl``). Two more groups, one row band apart, at the
  trellis loads of ``halve_bit``.
* Electrical ECO (``flow/eco_drv.tcl``). Its result is kept with up to 0.010 ns
  more trellis spread (``keep_spread_tolerance``).

The check on the layout before the change
-----------------------------------------

The reference run is ``make cts THREADS=8`` at e5172b8 (the head before these
changes) in a fresh clone on cores 0 to 7. Its tree stage reproduces run 049's
sixth attempt (+0.327 ns, the loop +0.502 ns). The new clock check, run on
that tree database with placement parasitics, fails at every corner, and
passes on run 050's:

::

  corner   reference (e5172b8)                      run 050
           clk_core  clk_ctrl  offset               clk_core  clk_ctrl  offset
  slow     2.083     1.885     -0.198 FAIL          2.098     2.131     +0.033
  typical  1.389     1.227     -0.161 FAIL          1.400     1.378     -0.022
  fast     1.003     0.870     -0.133 FAIL          1.014     0.972     -0.042

The means are midway between early and late arrival over 3,322 (3,325)
``clk_core`` and 65 (64) ``clk_ctrl`` registers. In run 050's tree stage
``clk_ctrl`` took seven delay buffers at its root (1.305 to 2.201 ns late
mean at slow, target 2.229).

Tree stage and routing
----------------------

::

                              run 049 att. 6   reference    run 050
  worst setup after trees     +0.327           +0.327       +0.437
  loop's worst after trees    +0.502           +0.502       +0.502
  hold at fast after trees    +0.050           +0.050       +0.050
  trellis skew (flow)         0.251            0.251        0.245
  clock-pin slew (flow)       0.226            0.226        0.299
  clock buffers               1,381            -            1,381
  global route, setup         -0.725           -            -0.381
  global route, hold fast     -0.262           -            -0.069 (clk_ctrl -0.077)
  extracted, setup            -1.461           -            -0.905
  extracted, hold fast        -0.252           -            -0.007

The route stage (5,321 s, against 3,552 s in run 049) routed with no overflow,
no router violation and no antenna net after two rounds of antenna repair.
Extracted before the ECO, the worst endpoints are the correlator's partial sums
0 and 4 (``partial[0][14]`` and ``partial[4][14]``, -0.905 ns), which lose
0.52 to 0.59 ns between the global route and extraction, and lane 2's second
products (-0.793 ns, 0.67 ns lost). The loop is not among the 20 worst.

The worst clock-pin slew after the trees, 0.299 ns at slow on
``sample_input.ant0_addr[6]``, is on a leaf that the tree stage split: the
register was first hung 143 um from a leaf's driver (0.411 ns from its gate's
mean), and the split buffer, placed at its sinks' centroid, was legalized
to 668.6, 797.6 um, so one ``buf_8`` drives ``tb1.rdata[10]`` and ``[11]`` at
about 290, 801 um and that register at 379, 242 um across the upright memories.

The ECOs
--------

The timing ECO sized 182 cells and added 183 on the extraction, estimated
-0.570 ns at slow and +0.048 ns of hold at fast, and rerouted 53,907 nets
without overflow, violation or antenna net (4,927 s). Extracted, the result
read -1.452 ns at slow and -0.078 ns of hold at fast, so the keep rule passed
the routed database on (``12_eco.rpt``):

::

  eco_result passed_on, the routed database, because the result lost
  hold_wns_fast_1p32V_m40C -0.007 to -0.078, hold_wns_slow_1p08V_125C 0.084
  to -0.087, setup_wns_slow_1p08V_125C -0.905 to -1.452,
  slew_pins_fast_1p32V_m40C 2 to 4

The run was stopped at the start of the electrical ECO, and the stages after
the timing ECO ran in a copy of its build folder with ``ECO_REPAIR=0``
(``make signoff THREADS=8 ECO_REPAIR=0``), whose ECO stage passes the same
routed database on (both ``12_eco.odb`` files equal ``11_route.odb`` byte for
byte), so that sign-off could finish inside the session.

The electrical ECO added 77 buffers and resized 39 trellis leaves, took the
pins over their limits at slow from 224 to 9 and setup from -0.905 to -0.765
ns, and kept the trellis spread (0.276 to 0.277 ns), but hold at fast fell
from -0.007 to -0.102 ns, so its keep rule passed the ECO's database on
(1,936 s). Revision A's GDS is therefore the routed database. The new hold
miss runs from ``ib3.rdata[11]`` to ``correlator.y[1][11]``: the ECO's
``buf_8`` on ``corr_ib_rdata[31]`` sped the data up, and the capture clock
arrives 0.76 ns after the launch clock at fast (1.504 against 0.742 ns), on
one of the west-end leaves whose slew is over the limit.

Revision B's ECO took ``spare_203``, one of the two new groups, 8.2 um from the
core's HALVE loads, with the nearest site left 63.1 um from another unused
group. The HALVE flop went to ``spare_190`` (87.0 um from the CTRL flops),
which leaves a site 77.2 um from another unused group against the 77 um that
the ECO aims at, the least loss of its candidates. The ECO rerouted 16 nets
without violation or antenna net (823 s).

``050-routed.png`` is revision A's final layout, drawn by the commands of
``make routed-image`` (``flow/image.tcl`` and ``flow/image.py``) from the
copy's ``final.def``.

Revision A's sign-off
---------------------

``make signoff`` runs ``signoff run signoff/effingham_eq.toml -j 8 --record``
(signoff 1.6d) on revision A, then the own checks:

::

  SIGNOFF FAIL effingham_eq (not signed off): 26 passed; failed: clocks,
  electrical; open: slack; not applicable: frozen, rebuilt, levels, faults,
  record

  slack        setup -0.697 ns at slow (lanes[0].product_second[1] to
               correlator.partial[0][14], 115 of 7,340 endpoints, 18.99 ns
               in all); the loop's worst -0.408 ns (trellis.metric[1][8] to
               metric[7][8]); hold +0.014 ns fast, +0.109 slow (func)
  electrical   169 slew pins at slow (worst wire21846/A 2.254 ns), 23
               capacitance pins (ib2.macro/A_DOUT[11] 317.1 fF); 37 and 15
               at typical, 2 and 12 at fast
  clocks       port skew 0.634 ns at slow (sample_input.beat_data[31] at
               2.802 ns, mean 2.167; 5 of 89 port registers over 0.5 ns);
               clock-pin slew 257.1 ps at typical (correlator.y[1][11], 3 of
               3,543 pins over 150 ps)
  passed       lock, design, bench, coverage, mutants, gatesim, size, equiv,
               rtl, structure, crossings, placement, macros, grid, routing,
               antenna, power, ir, drc, lvs, corners, parasitics, sdc,
               constrained, exceptions, goals

Sign-off's figures: 776,861 um2 of cells, 3,625,727 um of wire, 94.05 mW on
the workload, IR drop 0.65%, mutants 28 of 30 and 20 of 20 control, 100% of
lines and 99.6% of branches. Its mean clock arrivals are those of the
integration notes' table.

Own checks on revision A's layout, with sign-off's parasitics:

::

  scan shift       PASS (chains 0 to 9)
  X check          PASS (19 control outputs known for 2,000 cycles after reset)
  targets          PASS (spares 3.64% of 56,258 instances, every site within
                   66.3 um of a complete group; utilization 0.639)
  clocks           ctrl_offset -0.023, -0.028, -0.019 ns at slow, typical and
                   fast (limit 0.100): pass at every corner; trellis skew
                   0.262 and 0.159 ns at slow and typical (limit 0.150):
                   FAIL, 0.104 ns at fast
  clock slew       29, 12 and 4 tree pins over the limit at slow, typical and
                   fast in both modes (worst clock_leaf_split_623371/A 352.6
                   ps, correlator.y[1][11] 345.3 ps at slow): FAIL

Revision B's sign-off
---------------------

::

  SIGNOFF FAIL effingham_eq_revb (not signed off): 27 passed; failed: clocks,
  electrical; open: slack; not applicable: rebuilt, levels, faults, record

  slack        setup -0.697 ns at slow on A's paths (115 of 7,341 endpoints,
               18.96 ns in all); hold +0.014 ns fast in func, +0.022 in shift
  electrical   A's pins (169 slew and 23 capacitance pins at slow)
  clocks       port skew 0.635 ns (sample_input.beat_data[31]); clock-pin slew
               257.1 ps at typical (correlator.y[1][11])
  passed       frozen, lock, lvs, drc, antenna, rtl, equiv, gatesim, mutants
               (28 of 30, 20 of 20 control), coverage (100% of lines and
               branches) and the rest

Own checks of revision B on its own layout and RTL: scan shift, X check and
targets pass; the clock check passes its limit on the two means (-0.019,
-0.026 and -0.017 ns) and fails on the trellis skew (0.261 and 0.158 ns at
slow and typical); the clock-slew check fails as A's does. The XOR against A
(``scripts/xor_gds.py``) is empty on every front-end, marker and supply layer;
2 Metal1, 431 Metal2, 178 Metal3, 100 Metal4 and 29 Metal5 shapes differ.
Spare coverage: A has 2,050 unused spare cells in 205 groups (3.64% of
56,258 standard cells, every site within 66.3 um of an unused group), B
2,030 in 203 (3.61%, 75.8 um), and no group of A was moved or rewired
otherwise. ``make signoff`` ended with ``NOT SIGNED OFF``, listing both
verdicts, the clock checks and the clock-slew checks of both revisions.

``runs/signoff.csv`` holds run 050's figures, which ``--record`` wrote.

Not done
--------

The run's own ECO and electrical ECO were not repeated with any change, and
no trial was made on the causes in design review F39. The trellis-group tree
split of F37 was not tried.
