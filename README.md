# Effingham-EQ

Effingham-EQ is the uplink soft-output diversity equalizer of a GSM/EDGE
baseband-pool ASIC, in IHP SG13G2 at 133 MHz. It takes 8PSK bursts from two
receive antennas, whose channels an upstream prefilter has shortened to two
taps, runs max-log forward and backward recursions over an eight-state
trellis, and delivers three 6-bit soft bits per symbol to the channel decoder.
It also carries the 72-bit downlink bus from the modulator to the radio
interface through two register stages on a clock of its own. The block holds
ten single-port SRAMs and is implemented flat with the project's own Yosys and
OpenROAD flow. Revision B is a metal-only respin of revision A's routed
database.

![Routed layout, run 033](doc/images/routed.png)

Release 1.1 is made from run 033 (`doc/release.rst`), which is **not signed
off**: setup in the trellis loop stays open after the attempts listed below,
and every other check of sign-off passes in both revisions. Release 1.1 also
misses the one clock delivery that the integration notes ask for: run 033's
`clk_ctrl` arrives at its registers 0.373, 0.239 and 0.164 ns before
`clk_core` on the mean at slow, typical and fast, more than the 0.1 ns that
the constraints and the own clock check allow, so a chip that advances both
clocks by `clk_core`'s mean moves the AXI budgets by up to 0.373 ns (design
review F38). The integration notes' clock sections and insertion-delay table
hold for run 050's layout, not for release 1.1. The own checks
passed, but in runs 033 and 040 revision B's scan shift, X check, targets,
clocks and clock slew ran on A's database and RTL; only B's own sign-off, its
XOR against A and its spare coverage read B's layout (design review F29).
Run 040 (`runs/040-release-run-from-empty.rst`) is the last complete run:
`make signoff THREADS=8` from an empty build folder in a fresh clone at
3a8ccac, every stage of both revisions, their sign-off and the own checks in
one command. It reproduces run 033's databases bit for bit and gives every
figure that run 033 recorded. Both revisions are routed to GDS with no
overflow, no router violation, no antenna miss and no open net.

The flow at the head differs from run 040's. Its floorplan has no middle
memory row: TB, FM and one 256x32 memory stand in each edge row, the four
input buffers stand upright in facing pairs at the west end, and the trellis
loop has a region of its own between FM0 and FM1 (design review F35, runs
045 to 048). The sign-off driver, revision B's own checks and guards, the
ECOs' acceptance, the data slew limit (0.9375 ns) and the integration notes
were fixed as well (F28 to F34). Run 048 (`runs/048-release-run-new-floorplan.rst`)
runs this flow from empty: the loop meets the +0.5 ns that the plan asks
after the trees (+0.501 ns at slow in the flow's timing, against +0.269 ns in
run 040) and reads +0.087 ns on global routes, but detailed routing took 0.7 ns from the loop (-0.619 ns extracted, with
0.24 ns of clock skew against its worst path) and 2.3 ns from the
correlator, which stands round the upright input buffers (-2.799 ns
extracted). The timing ECO's first pass read -3.625 ns (the loop -0.650 ns);
its touch-up round was still routing two hours later, and run 048 ended
without reaching sign-off (design review F35, F36).

Run 049 (`runs/049-west-end-and-clock-trees.rst`) tried the open items of F36:
a placement region for the correlator beside the upright memories, the
pass-through bus above them, and clock trees split in both directions. The
trees cut the trellis skew after the tree stage from 0.251 to 0.124 to 0.167
ns, but each of these attempts lost 2 to 7 ns of setup in the legalizing that
follows the tree stage's hold repair, or overflowed on global routes in the
north band (design review F37). The flow keeps them as options, off. Its
sixth attempt, at 2bf284b, runs run 048's floorplan and trees with the upright
memories' clock buffers hung where their clocks match their capture registers,
and reads +0.327 ns after the tree stage (loop +0.502 ns), -0.725 ns on global
routes with no overflow, and -1.461 ns extracted before the ECO (correlator
partial sums; the loop -0.555 ns, run 048: -2.799 and -0.619). Its timing
ECO's reroute left three antenna nets and the stage stopped. Continued with
the ECO's repair off (`ECO_REPAIR=0`), revision A signed off alone reads
SIGNOFF FAIL (setup -1.228 ns, hold -0.225 ns fast, pins over the slew limit,
clock-pin slew 409 ps at typical; DRC, LVS, antenna and IR pass), and revision
B's ECO found no spare group near the loop's HALVE loads that it could take.

Run 050 (`runs/050-one-clock-delivery.rst`) lays out the head's flow
(5eb2605) once, from an empty build folder. It delivers `clk_core` and
`clk_ctrl` with one advance, `clk_core`'s mean (design review F38): the tree
stage delays `clk_ctrl` until its registers' mean arrival is `clk_core`'s, the
ports on `clk_ctrl` are constrained 0.1 ns wider on both sides, and the own
clock check fails where the two means differ by more than 0.1 ns at any
corner. That check failed on the earlier flow's tree database at every corner
(-0.198, -0.161 and -0.133 ns) and passes on run 050's final layout with
sign-off's parasitics (-0.023, -0.028 and -0.019 ns). The timing ECO's
result read -1.452 ns against the routed database's -0.905 ns and the
electrical ECO's left -0.102 ns of hold at fast, so both keep rules passed the
routed database on, and revision A's GDS is the routed layout. Revision B's
ECO took its HALVE inverters from a new spare group 8.2 um from the loads.
Signed off (signoff 1.6d, `--record`), revision A reads **SIGNOFF FAIL**:
setup -0.697 ns at slow (the correlator's partial sums, 115 endpoints; the
loop's worst -0.408 ns), hold met at every corner (+0.014 ns fast), 169 slew
and 23 capacitance pins over their limits at slow, five of `clk_core`'s 89
port registers more than 0.5 ns from their mean (0.634 ns) and three clock
pins at 257 ps at typical; DRC, LVS, antenna, IR, power, RTL, gate-level and
the function checks pass. Revision B, its metal ECO on that layout, reads
**SIGNOFF FAIL** on the same three counts with A's figures (27 checks pass,
its frozen check among them); its XOR against A is empty through Contact,
and 205 spare groups in A and 203 in B keep every site within 66.3 and 75.8
um of an unused group. The own clock check passes its new limit in both
revisions and fails on the trellis skew (0.262 ns at slow), and the own
clock-slew check fails (29 tree pins over 180 ps at slow). No run on the new
floorplan is signed off.
The figures below are run 033's and run 040's unless named otherwise.

## Targets and results

Figures from run 033 (release 1.1), which run 040 reproduces bit for
bit, unless named otherwise. Revision B shares A's layout below Metal1 and
its timing on A's paths.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Burst interval | at most 340 cycles | 312 cycles (sign-off's bench check, `+test=workload`, RTL at 0a0748a) | the same RTL and schedule |
| Latency, last sample to last LLR | at most 800 cycles | 774 cycles (the same run) | the same |
| Core clock, slow corner | 7.5 ns, WNS at least 0 | -0.477 ns at sign-off, 73 endpoints (trellis loop, state metric to state metric; open); best so far -0.438 ns (runs 021 and 028); run 030: -0.478 | -0.477 ns, A's path |
| Control and radio clocks | 15 ns, 8.138 ns | met at sign-off | met at sign-off |
| Hold | no violation | met at every corner and mode at sign-off (+0.049 ns fast) | met in both modes (+0.004 ns fast, from the HALVE flop into the core's register; run 030: +0.009) |
| Clock trees | clock-pin slew 150 ps typical, 180 ps on clock paths at slow; port registers within 0.5 ns of the mean; trellis skew about 150 ps | sign-off's clocks check passes: clk_core's port registers within 0.293 ns of their mean at slow, clock-pin slew 91.5 ps at typical; every clock-tree pin within the own check's limits (worst 149.1 ps slow, 97.1 ps typical; run 030: 134.7 and 80.1); trellis skew 0.132 ns slow, 0.095 ns typical, 0.072 ns fast (own check; run 030: 0.154, 0.108 and 0.080); clk_radio stages within 0.029 ns of their mean | sign-off's clocks check passes; the own clock and clock-slew checks ran on A's layout in run 040 (F29) |
| Outline | 2.2:1, die area at most 2,060,000 um2 | die 2,110.56 x 960.12 um (2.198, 2,026,391 um2; sign-off's placement check) | A's outline, held by its frozen check |
| Starting utilization | 52% | 51.9% in the floorplan stage's sizing (OpenROAD), which counts 137 spare groups; with the 190 inserted, 52.7% at detailed placement (that stage's 639,696 um2 of cells over the 1,214,371 um2 that `scripts/check_targets.tcl` counts, run 040) | - |
| Placed cells | about 31,000 (estimate) | 44,041 logic cells synthesized (sign-off's size check of run 040 on the Yosys netlist, buffers and ties aside; Yosys `stat`: 51,739 cells with the 10 macros); 57,962 standard cells final (own spare check), 824,648 um2 (finishing stage, OpenROAD) | A's cells; no instance added, moved or resized |
| Spare cells | 3% of instances, every site within 80 um of a complete group | 1,900 unused spare cells: 3.28% of 57,962 standard cells (fill, decap, tap and antenna cells left out), 1.80% of all 105,808 instances; every site within 77.2 um (own check `scripts/check_spares.tcl`, run 040) | 1,880: 3.24% of the same 57,962, 1.78% of 105,808; 77.2 um; B used spare_140, spare_185's inverters and spare_189's tie-high |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (default draw, run 033's sign-off) | 28 of 30, 20 of 20 (B's sign-off) |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches (run 033's sign-off) | 100% lines and branches (B's sign-off) |
| Routing | no overflow, no DRC | overflow 0, router violations 0, open nets 0 (flow's route and ECO stages, OpenROAD); sign-off DRC, LVS, routing, antenna and parasitics pass | the same, and frozen |
| Electrical | Liberty's and the constraints' limits; a buffer at every port | every port buffered; no pin over its slew, capacitance or fanout limit at any corner and mode at sign-off (worst 0.977 ns against run 040's 1.0 and 59.3 fF against 64 at slow); against the corrected 0.9375 ns, 5 pins at slow are over (sign-off's electrical check on run 040's layout, `doc/integration.rst`); run 030: 8 slew and 7 capacitance pins at slow, run 021: 147 and 13 | A's figures; B's sign-off passes the electrical check |
| RTL against layout | equal | sign-off's rtl and equiv checks pass | rtl and equiv pass against B's patched RTL |
| Static IR drop | 3% per rail, fed at the strap ends | 0.62% VDD, 0.57% VSS at worst, fed at 74 strap-end pins (sign-off's ir check, OpenROAD's `analyze_power_grid`); this share leaves 2.38% and 2.43% to the chip's grid | - |
| Power | | 102.1 mW on the workload (sign-off's power check, typical corner) | - |
| GDS XOR, B against A | empty through Contact | - | empty through Contact; 9 Metal1, 665 Metal2, 314 Metal3, 88 Metal4, 21 Metal5 shapes differ (own check `scripts/xor_gds.py`, KLayout) |

## Status

Run 050's final GDS breaks the antenna rule on one net in both revisions:
`ib1.macro/A_ADDR[7]` reads a cumulative ratio of 253 on Metal4 against the
technology LEF's 200 when the memory's own wire and gates are counted and a
diode or driver counts only from the metal that joins it (design review
F40). Neither the flow's `check_antennas` nor the signoff command's antenna
check sees it. The flow now puts a diode beside each memory input and beside
each gate that a memory output drives before global routing, and the ECOs
add one where their edits put a gate or memory pin on such a net
(`flow/diodes.tcl`). A stage after the electrical ECO (`12_eco_ant`,
`flow/eco_antenna.sh`) runs the stricter count on that database's GDS and
puts a diode beside each gate that it marks. `make signoff` runs the
stricter count on both revisions' GDS as an own check
(`scripts/check_antenna.sh`, KLayout with the kit's antenna deck changed at
run time); it fails on a memory with a long Metal2 wire on an input and no
diode, and passes on the memory alone.

Run 060 (`runs/060-memory-diodes.rst`) is the run of record: `make signoff
THREADS=8 ECO_REPAIR=0` on the flow at the head, in a build folder whose
stages all read up to date. The stricter count reads no marker on either
revision's final GDS. Both revisions read **SIGNOFF OPEN** (A 26 checks
pass, B 27), every miss on `signoff/pending`: setup -0.510 ns at slow in
the trellis loop, hold -0.016 ns at fast on three endpoints, clk_core's port
registers 0.605 ns from their mean at slow, clock-pin slew 385 ps at
typical, and 5 slew and 5 capacitance pins over their limits at slow. Own
checks in both revisions: scan shift, X check, the antenna count and B's
XOR pass; the clock check (trellis skew 0.252 ns at slow), the clock-slew
check, and the targets and spare checks fail. The spare checks' reach is
new: the memory inputs' diodes stand in 12 um bands of the memories'
keepouts, and the bands' sites in the channels between the upright memories
lie up to 251.6 um from a complete spare group (limit 80). `make signoff`
therefore ends NOT SIGNED OFF. `runs/signoff.csv` holds run 060's figures.
The targets table above keeps release 1.1's (run 033's).

Sign-off of run 050 (signoff 1.6d, `--record`, at 5eb2605), before the
diodes: revision A **SIGNOFF FAIL**, 26 checks pass, clocks and electrical
fail, slack open (setup -0.697 ns; hold met); revision B **SIGNOFF FAIL**, 27
checks pass, the same failures on A's figures. Own checks: scan shift, X
check, targets, B's XOR and both spare checks pass; the clock check passes
the limit on the two clocks' means and fails on the trellis skew, and the
clock-slew check fails, in both revisions. With a pending row for each of
these misses, `signoff run --only
slack,clocks,electrical` on run 050's build read all three checks open in
both revisions (the whole sign-off was not run again).

Sign-off of run 040 (signoff 1.6d, `--record`, at 3a8ccac), the same as run
033's at 56c20d0: revision A
**SIGNOFF OPEN**, 28 checks pass (lock, clocks, electrical, rtl, equiv,
gatesim, lvs, drc, routing, parasitics, antenna, ir, power, mutants and
coverage among them), slack open; revision B **SIGNOFF OPEN**, 29
checks pass (frozen, lock, clocks, electrical and antenna among them), slack
open with A's figure. Own checks on A's layout: scan shift, X check,
targets, clocks (trellis skew 0.132 ns at slow against 0.150) and clock slew
(every tree pin, corner and mode) pass. Spare coverage (A 3.28%, B 3.24% of
standard cells, every site within 77.2 um) and B's XOR (empty through
Contact) pass. B's scan shift, X check, targets, clocks and clock slew ran on
A's database and RTL in runs 033 and 040, so they were not checked on B's
layout there (F29). `make signoff` ended with "sign-off and own checks
passed" although both verdicts were SIGNOFF OPEN, because the driver then
counted only the signoff command's exit code (F28); it now fails unless both
verdicts are SIGNOFF PASS. The open item is listed below and in
`signoff/pending`.

Closed: the specification, the reference model, the full RTL (frozen at
0a0748a, see the specification's RTL freeze section), the self-checking
testbench, revision B's RTL patch, model and bench, constraints for both
modes with electrical limits, and the flow from synthesis to GDS for both
revisions: designed clock trees, port buffers, routing without overflow or
router violations, a timing ECO that routes the block again after its
repairs and touches up its result, an electrical ECO on its routed result,
an opens check, finishing, revision B's metal ECO, and the hand-off views
(`make views`, `make views_revb`). Run 021 closed hold, the port buffers
and revision B's antenna and shift-mode hold misses (design review F15,
F16, F18). Runs 026 and 027 closed sign-off's clocks check (port skew,
F19) and buffered the nets that cross row M away from its channels (F17).
Run 030 closed the own clock-slew check again (F21) and took the trellis
skew from 0.262 to 0.154 ns and the pins over their limits at slow from 54
to 15 (F20, F22). Run 033 closed sign-off's electrical check (F17: no pin
over its limit at any corner, from 8 slew and 7 capacitance pins at slow)
and the own clock check (F20: trellis skew 0.132 ns at slow).
CI (`bash .ci/run`, empty HOME, fresh clone) passes at 8638b23, the
release commit, in 504 s, and at 7be1deb in 596 s, 6 of 6 steps each, and
at 6d726f3 (the flow on sign-off's views of run 042) in about 530 s, and at
d460fd0, with the flow of 3a8ccac again, in 535 s. Up to d460fd0 the flow
was 3a8ccac's, on which run 040 ran; the commits after 3a8ccac that changed
it (runs 042 and 043) were taken back. The fixes of F28 to F34 and the
floorplan of a0e965b and its later fixes (F35, F36) change the flow again,
so run 040's build folder is not up to date at the head. CI passes at
7838ebe in about 650 s and at f66a824 in 659 s, 10 of 10 steps each,
with the bad-input tests and the proofs added, and at fb05530 in 752 s,
f762beb in 662 s and 11ec811 in 619 s (run 049's flow), and at 5eb2605 in
1,116 s, 10 of 10 steps, on seven cores beside run 050's route (run 050's
flow), at 1e5eae1 in 880 s and at 0a1ecc7 in 934 s; the commits after
5eb2605 up to fabac46 change documents,
the pending list and the recorded figures only. CI passes at 67e4b1e (the
memories' diodes and the antenna check) in 901 s, 11 of 11 steps, on seven
cores beside run 060's route; its steps stop at detailed placement, so they
do not run the diodes' code. CI passes at 422c2e8 (run 060's sign-off
recorded), 11 of 11 steps on seven cores, the steps taking 665 s in all.

Open after the attempts listed (figures in `signoff/pending`, the run
records and the design review's findings):
- Spare reach (F41): the memory inputs' diodes stand in 12 um bands that
  the routing stage takes out of the memories' keepouts, and in run 060 the
  bands' sites in the channels between the upright memories lie up to
  251.6 um from a complete spare group (limit 80) in both revisions; with
  the bands blocked, a probe reads 66.3 um. A blockage cannot stay over the
  fixed diodes, and a trial that kept the ECOs' new cells out of the bands
  moved the electrical ECO's buffers at ib2's and ib3's outputs up to
  252.7 um from their pins, so it was not kept. Meeting the reach needs
  spare groups within 80 um of the channels.
- The memories' diodes (F40) cost setup before the ECOs: on global routes
  -0.727 ns against run 050's -0.381 (reproduced with and without them),
  extracted -1.248 against -0.905; the congestion maps of the two routes
  were not compared. The diodes of the gates that memory outputs drive
  stand where the legalizer found room, up to 78.8 um from their gates (225
  of 340 beyond 12 um); the stricter count passes them on run 060's GDS.
- Setup on clk_core in the trellis loop: -0.477 ns in run 033 (-0.478 in
  run 030); the best figures so far are run 021's and run 028's -0.438 ns.
  The loop's worst paths are data paths: its cells spread over 1,755 x 612
  um, a state metric's fanout tree takes 1.9 ns before the compare, and the
  ECO's result moves by tenths of a nanosecond between runs whose flows
  differ only in the clock tree and the ECO (runs 021, 026, 027, 028 and
  030: -0.438, -0.756, -0.665, -0.438 and -0.478 ns at sign-off).
  Attempts: a fence for the loop (runs 007 to 009, legalization failed),
  designed trees with upsized buffers (runs 017 and 018, -1.839 ns), the
  trellis's own binary tree (run 020, -0.970 ns), ECO sizing kept through a
  reroute of the whole block (run 021), a second sizing pass (run 022's
  estimate lost setup once legalized), balanced trellis taps (runs 026,
  027 and 030, F20), and the ECO's touch-up pass (F22: -0.662 to -0.616 ns
  in run 030; -0.827 to -0.533 ns in a trial on run 027's database, run
  029). The resizer's sizing stops near -0.48 ns on this placement.
  Copies of the state-metric registers (runs 037 to 039, F25): with two
  copies the placer spreads each copy's loads over nearly the same box as
  the single register's (1,076 x 266 um against 1,016 x 324 um), its
  buffer tree keeps its 1.8 to 1.9 ns, and both routes stopped on global
  overflows below TB0's east end; a copy for each destination state
  exceeds the die-area ceiling mapped for delay and reads -0.715 ns after
  placement repair mapped for area. The RTL stays at 0a0748a. With the
  wires' resistance and capacitance set to zero, the loop reads +2.655 ns
  on run 030's database after the trees (its gates take 4.29 ns): the
  spread of its cells, not its logic, holds it open. A placement target
  density of 0.70 (run 041) shrank the loop's box by a quarter but left the
  loop 0.44 ns worse after the trees and broke the correlator's first lane
  (-6.863 ns).
  Two findings on run 033's final layout (run 035, F24): the flow times
  with the kit's Liberty views (revision 0.1.4) and sign-off with the flow
  platform's (0.1.3), and the loop reads -0.615 ns with the former against
  sign-off's -0.477, so every repair has judged it 0.14 ns more
  pessimistically than sign-off; and an ideal schedule of clock delays at
  the leaf buffers gains at most 0.125 ns, so no clock schedule closes the
  loop. The flow reading sign-off's views at every stage (run 042, F24)
  looked better after the trees (+0.435 ns) and on global routes (-0.116
  ns), but detailed routing took 1.0 ns from that figure, the ECO's sizing
  stopped about 0.25 ns short of run 040's in sign-off's terms, and the
  ECO's global route stopped on an overflow under a power strap in band A
  (F23); the flow keeps the kit's views. A setup ECO after the electrical
  ECO (run 043, F26) sized 131 to 189 cells on run 040's database, but the
  600 or so nets that it routed again came out longer in the dense trellis
  and the extraction read -0.576 and -0.533 ns against -0.477; with those
  nets' wires kept and only the moved pins joined, -0.496 and -0.514 ns; it
  is not in the flow. A near-square region for the loop did not fit the
  three memory rows of run 040: rows N and M held 1,797.6 um of memories in
  a 2,090.4 um core, and the loop needs about 750 x 750 um (F27). The
  floorplan at the head drops the middle row and gives the loop one region of
  850.56 x 659.88 um between the metric buffers (F35). In run 048 the loop
  met +0.501 ns after the trees and +0.087 ns on global routes, and read
  -0.619 ns once routed and extracted (0.24 ns of it clock skew below the
  trellis taps); the correlator beside the upright input buffers read
  -2.799 ns (F36). In run 049's sixth attempt, with the upright memories'
  clocks matched to their capture registers, the same floorplan read -0.555
  ns on the loop (0.283 ns of clock skew on its worst path) and -1.461 ns on
  the correlator's partial sums once routed and extracted. A region for the
  correlator and trees split in both directions were tried in run 049 and
  are options, off (F37). On that floorplan sign-off read -0.697 ns in run
  050 (the correlator's partial sums, neither ECO kept) and -0.510 ns in run
  060 (the loop, 99 endpoints, the electrical ECO kept).
- Run 060's misses at sign-off, besides setup: hold -0.016 ns at fast on
  three endpoints (`ib0.rdata[17]` to `correlator.y[0][17]`, whose capture
  clock arrives 0.477 ns after the launch's through a split leaf; run 050
  passed at +0.014 ns); 5 slew pins at slow (one net, whose o21ai_1 driver
  drives the electrical ECO's `buf_8` 35.3 um away, 2.048 ns) and 5 memory
  data outputs at 65.6 to 70.2 fF against 64; five of `clk_core`'s port
  registers up to 0.605 ns from their mean (`sample_input.beat_data[35]`,
  limit 0.5 ns); clock-pin slew 385 ps at typical on 9 pins, and 31 tree
  pins over 180 ps at slow in the own clock-slew check; trellis skew 0.252
  ns at slow and 0.151 ns at typical in the own clock check (limit 0.150).
  Run 050's (F39) were 169 slew and 23 capacitance pins at slow, because
  neither ECO's result was kept there, port registers 0.634 ns from their
  mean and clock-pin slew 257 ps.
- The timing ECO reroutes the whole block, and in run 050 its result read
  0.88 ns worse extracted than its own estimate (-1.452 against -0.570 ns),
  so the keep rule passed the routed database on. A reroute that fails its
  route check now passes the routed database on too, as run 049's three
  antenna nets would have.
- The electrical ECO has no hold repair. In run 050 its `buf_8` on
  `corr_ib_rdata[31]` sped up the path from `ib3.rdata[11]` to
  `correlator.y[1][11]`, whose clock arrives 0.76 ns after the launch clock
  at fast on one of the slow west-end leaves, and left -0.102 ns of hold, so
  its result (224 to 9 pins over their limits) was not kept.
- The electrical ECO does not mend an open net that its route leaves (the
  ECO stage does); it then passes the ECO's database on unchanged, as run
  036's trial did, and the misses that it would have fixed stay. Run 033's
  route left none.
- The ECO's fallback for a global route that overflows in its session (a
  global route in a session of its own, whose guides are read back) stopped
  in run 032 in the antenna repair that follows (F23); runs 030, 033 and 040
  did not need it. The overflow sits under the VDD strap on TopMetal1 at x
  702 to 704 um, whose via stacks reach every rail across band A's buses
  (run 042, where the session of its own overflowed too).
- Thin margins that pass in run 033: revision B's hold into the core's
  HALVE register, +0.004 ns at fast (run 030: +0.009); the worst slew at
  slow, 0.977 ns (`trellis.cell8396/B`), which passed run 040's limit of
  1.0 ns and is over the corrected 0.9375 ns with four other pins; the resized trellis
  leaves' register clock pins, 149.1 ps at slow against 180.
- The sequencer's 32-bit error counter: -0.707 ns on global routes in run
  027 (F11), -0.454 ns extracted before the ECO; the routing floor is -0.8
  ns.
- The ECO's memory-crossing shorts seen in a trial on run 018's database
  (F14) have not been seen since; nothing was changed for them.
- Release 1.1 (`doc/release.rst`) is made with the setup miss and the
  clock-delivery miss open.
- The placed cell count is about 1.8 times the specification's estimate of
  31,000. The parallel compare that keeps the ACS loop inside the period costs
  most of it; `CORR_MULTS` = 4 would break the 340-cycle burst interval.
- Mutants that survive the bench or stay undecided in the signoff command
  (`signoff run --only mutants`, default draw and seed 2). None of them
  changes what the specification defines at the ports, and the bench cannot
  assert the rules that they break, because sign-off's design check fails a
  bench that reaches inside the design, a bind included (bench/inside). Each rule
  is instead proved on the RTL by `make formal` (`tests/formal/`, SBY on
  smtbmc z3), and `make formal-fails` shows every proof failing on the
  mutant it answers.
  - FM0's macro enable not held off by `scan_en` (default draw, survivor).
    A burst reads only words that it has written itself, so no port shows
    whether shifting wrote an array. `rules.sby` proves that `scan_en` holds
    the enable of all ten macros off, and the scan shift simulation fails
    when a macro is enabled during shift on the netlist.
  - `ib_read[3]` stuck at 1 (default draw, survivor), a read of IB3 in every
    cycle that does not write it. Only the power changes. `rules.sby` proves
    the IB read rule of the specification (section Memories).
  - The correlator's clock-gate enable stuck at 1 (seed 2). In the seed-2
    draw the signoff command (1.6d) proves it equivalent, since only a
    power-saving enable changes. `rules.sby` proves that the gates of the correlator, the ACS
    control group and the output unit are closed while the unit has neither
    a start pulse nor a burst.
  - `acs_free` stuck at 1 in `acs_waiting` (seed 2, survivor). The command's
    own proof does not finish in its time, so the command counts it as a
    survivor. `acs_waiting.sby` proves it equivalent by k-induction from
    reset: the term never differs from its mutated form, because the ACS is
    never busy while both RB halves hold bursts. The proof reads the whole
    RTL at `CORR_MULTS` = 8, with the kit's clock gate as a latch model, and
    leaves every input, clock and reset, `test_mode` and the memories' read
    data free once `rst_core_n` has been low up to the first `clk_core` edge.
- OpenSTA, and with it `signoff` electrical and the flow's repair, ignore
  `set_max_transition -clock_path`, so `scripts/check_clock_slew.tcl` measures
  the clock-path slew at every tree pin, corner and mode itself.
- The signoff command's mutant run once failed in CI with "Text file busy"
  while the machine was loaded, and passed when run again.

## Required tools

`signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys (`sby`) with Z3,
Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    bash .ci/run

It runs `signoff run --only lock,design,bench,mutants,coverage`, the four-state
X check after reset, the opens check's, the verdict reader's, the slew margin
listing's, the antenna check's (its report reader, and the whole check on a
memory with and without a long wire on an input) and the floorplan check's
bad inputs, the RTL proofs and their
failing inputs (`make formal formal-fails`), the flow through detailed
placement with its constraint, macro and supply checks, `signoff run --early`
on the placed database, and the floorplan and scan check.

The flow, one stage per script, each saving a database in
`build/effingham_eq/`:

    make synth floorplan scan pdn global_place stitch spares detail_place repair
    make image                  # placed layout picture
    make cts route eco eco_drv final views  # clock trees, routing, timing and electrical ECOs, GDS and views
    make final_revb views_revb  # revision B's metal ECO on A's final database, and its views
    make picture PICTURE_DB=build/effingham_eq/9_repair.odb PICTURE_PNG=placed.png
    make signoff                # both revisions to GDS, then signoff and the own checks
    bash scripts/scan_shift.sh build/effingham_eq/9_repair.odb
    make slew-margin            # pins within 5% of the data slew limit, from sign-off's reports
    make check-antenna          # the stricter antenna count on both revisions' final GDS (over half an hour each)
    make formal                 # proofs on the RTL (tests/formal), SBY on smtbmc z3
    make formal-fails           # the same proofs on bad inputs, which must fail

Routing stops where global routing leaves overflow or clk_core more than 0.8 ns
short; an exploratory run can route further with, for example,
`make route ROUTE_SETUP_FLOOR=-2.0`, which the stage's hash records.
`ECO_REPAIR=0` passes the routed database through the ECO stage unrepaired,
with its extraction and opens check (runs 018 and 020 were finished so).
`ECO_TRELLIS_BALANCE=0` leaves out the ECO's balance of the trellis taps on
the routed layout, which is on by default since run 030 (design review F20);
either setting is recorded in the ECO stage's hash, so a later `make` in the
same build folder must be given the same one.
The electrical ECO (`make eco_drv`, stage `12_eco_drv`, since run 033)
follows the ECO in the chain to GDS: it buffers the nets that the extracted
layout leaves over their slew or capacitance limits and resizes the
trellis's earliest clock leaves, and routes only the nets that it touches.
`make routed-image` draws the final layout (`doc/images/routed.png` is a copy).

`build/` should be a link to a cache folder; a stage reruns when the content of
its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and its error-rate check |
| `tests/` | vector generator and generated vectors, X check and scan shift benches, proofs on the RTL |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks and the CI steps |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records |
