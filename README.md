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

![Routed layout, run 018](doc/images/routed.png)

The design is **not signed off**, and release 1.0 has not been made. The run
of record is run 018 (`runs/018-run-of-record.rst`): `make signoff THREADS=8
ROUTE_SETUP_FLOOR=-0.8` in a clean clone at 4593f0d, the ECO onward with
`ECO_REPAIR=0` at 8f735fe. Both revisions were routed to GDS with no overflow,
no router violation, no antenna miss and no open net, and B's ECO took only
spare cells. Sign-off of revision A, run again in the project's checkout on
that layout with this commit's pending list (`signoff run
signoff/effingham_eq.toml --record`): **SIGNOFF OPEN**, 26 checks pass
(among them rtl, equiv, gatesim, lvs, drc, routing, parasitics, ir, power,
mutants and coverage), and slack, clocks and electrical are open. Revision B
(`signoff run signoff/effingham_eq_revb.toml --record`, the same way):
**SIGNOFF OPEN**, 27 checks pass, frozen among them (A's cells, pins and
outline kept, only Metal1 to Metal5 changed), and the same three are open.
Setup (-1.839 ns), hold (-0.255 ns), electrical limits and clk_core port skew
stay open; see Status, `signoff/pending` and `runs/`.

## Targets and results

Figures from run 018 unless named otherwise. Revision B shares A's layout
below Metal1 and its timing to within a few picoseconds.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Burst interval | at most 340 cycles | 312 cycles (bench `+test=workload`, RTL at 0a0748a) | the same RTL and schedule |
| Latency, last sample to last LLR | at most 800 cycles | 774 cycles (the same run) | the same |
| Core clock, slow corner | 7.5 ns, WNS at least 0 | -1.839 ns at sign-off, 102 endpoints (trellis loop; the worst path has 0.87 ns of clock skew); -0.714 ns on global routes, at the error counter; run 017: -1.766 | -1.840 ns |
| Control and radio clocks | 15 ns, 8.138 ns | met (+4.40 and +2.81 ns extracted) | met |
| Hold | no violation | -0.255 ns fast, -0.152 ns slow (BMU pair terms to branch-difference registers; no ECO repair in this run) | -0.257 ns fast |
| Clock trees | clock-pin slew 150 ps typical, 180 ps on clock paths at slow; port registers within 0.5 ns of the mean; trellis skew about 150 ps | register clock-pin slew passes at sign-off; 16 buffer inputs over 180 ps at slow (worst 444 ps, own check); clk_core port skew 0.601 ns (16 of 87 registers over; run 017: 0.655 ns, 40); trellis skew 0.717 ns at slow on the final layout; clk_radio stages within 0.027 ns of their mean | the same |
| Outline | 2.2:1, die area at most 2,060,000 um2 | die 2,110.56 x 960.12 um (2.198, 2,026,392 um2) | A's outline, held by its frozen check |
| Starting utilization | 52% | 51.9% in the floorplan's sizing, which counts 137 spare groups; with the 190 inserted, 52.7% at detailed placement | - |
| Placed cells | about 31,000 (estimate) | 44,059 logic cells synthesized; 57,394 standard cells final, 809,787 um2 | A's cells; no instance added, moved or resized |
| Spare cells | 3% of instances, every site within 80 um of a complete group | 3.31% of 57,394 standard cells, every site within 77.2 um (own check) | 3.29%, 77.2 um; B used spare_140 and spare_189's tie-high |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (default draw, run 018's sign-off) | passes (B's sign-off) |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches (run 018's sign-off) | passes (B's sign-off) |
| Routing | no overflow, no DRC | overflow 0, router violations 0, antenna nets 0, open nets 0; sign-off DRC, LVS, routing and parasitics pass | the same, and frozen (only Metal1 to Metal5 changed) |
| RTL against layout | equal | sign-off's rtl and equiv checks pass (run 017's rtl failure was register naming, design review F4) | rtl and equiv pass against B's patched RTL |
| Static IR drop | 3% per rail, fed at the strap ends | 0.61% VDD, 0.56% VSS at worst, fed at 74 strap-end pins | - |
| Power | | 99.4 mW on the workload | - |
| GDS XOR, B against A | empty through Contact | - | empty through Contact; 429 Metal2, 267 Metal3, 95 Metal4, 21 Metal5 shapes differ |

## Status

Closed: the specification, the reference model, the full RTL (frozen at
0a0748a, see the specification's RTL freeze section), the self-checking
testbench, revision B's RTL patch, model and bench, constraints for both
modes with electrical limits, and the flow from synthesis to GDS for both
revisions: designed clock trees, routing without overflow or router
violations, a timing ECO with an opens check, finishing, revision B's metal
ECO, and the hand-off views (`make views`, `make views_revb`). This session's
run closed sign-off's rtl (register names kept through synthesis), routing,
lvs, parasitics and drc items (run 017's ECO had left a clock trunk open; the
opens check found and mended one in B's ECO here). CI passes on a fresh clone
in about ten minutes (618 s at 7126efc, 6 jobs).

Open (figures in `signoff/pending`, `runs/018-run-of-record.rst` and the
design review's findings):
- Setup on clk_core, -1.839 ns. The trellis loop is wire-bound (its cells
  spread over 1,755 x 612 um) and the branch-difference tree below its clock
  gate arrives up to 0.87 ns after the state metrics once extracted, against
  0.3 to 0.4 ns on the estimates: its nets' extracted capacitance is up to
  four times the estimate, two thirds of it coupling (F8). Upsizing the
  stock trees' inner buffers to buf_16 did not narrow it (0.75 ns spread
  extracted, 0.73 in run 017) and cost slew on the nets above them (F10).
  Runs 007 to 009 tried a fence for the loop; none of these is a fix yet.
- The sequencer's 32-bit error counter: -0.714 ns on global routes after the
  early port registers were delayed (F11), -0.40 ns extracted; routing needed
  the floor lowered to -0.8 ns.
- The ECO: with hold and design-rule repair its detailed route did not
  converge (1,195 violations after ten iterations, 90 minutes), so run 018's
  layouts carry no ECO repair: hold (-0.255 ns), 503 slew and 37 capacitance
  misses remain. The ECO reroutes every net on a memory pin or port besides
  the touched ones; revision B's ECO routes cleanly without them, and the
  same change to A's ECO is the next trial.
- Clock slew on the branch-difference tree's buffer inputs (own check, 16
  pins at slow) and the trellis skew (0.717 ns).
- clk_core port skew 0.601 ns against 0.5 ns.
- Release 1.0 waits for the above.
- The placed cell count is about 1.8 times the specification's estimate of
  31,000. The parallel compare that keeps the ACS loop inside the period costs
  most of it; `CORR_MULTS` = 4 would break the 340-cycle burst interval.
- Four mutants survive the bench (`signoff run --only mutants`, default draw
  and seed 2 of both revisions). None of them changes what the specification
  defines at the ports.
  - FM0's macro enable not held off by `scan_en` (default draw). A burst
    reads only words that it has written itself, and in the netlist a shift
    replaces every flop's content, so no port shows whether shifting wrote an
    array. The scan shift simulation does not check the macro enables either.
  - `ib_read[3]` stuck at 1 (default draw), a read of IB3 in every cycle that
    does not write it. A read leaves the array unchanged and the correlator
    uses IB3's data only after a request of its own, so only the power
    changes, and the specification sets no power figure.
  - The correlator's clock-gate enable stuck at 1 (seed 2). The correlator is
    then clocked while idle, which costs power only, because no port shows
    its registers.
  - `acs_free` stuck at 1 in `acs_waiting` (seed 2), which is equivalent. The
    ACS starts only with a free RB half and fills only that half, at its done
    pulse, so it is never busy while both RB halves hold bursts. The
    command's proof did not finish in its time.
- OpenSTA, and with it `signoff` electrical and the flow's repair, ignore
  `set_max_transition -clock_path`, so `scripts/check_clock_slew.tcl` measures
  the clock-path slew at every tree pin, corner and mode itself.
- The signoff command's mutant run once failed in CI with "Text file busy"
  while the machine was loaded, and passed when run again.

## Required tools

`signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the
IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    bash .ci/run

It runs `signoff run --only lock,design,bench,mutants,coverage`, the four-state
X check after reset, the flow through detailed placement with its constraint,
macro and supply checks, `signoff run --early` on the placed database, and the
floorplan and scan check.

The flow, one stage per script, each saving a database in
`build/effingham_eq/`:

    make synth floorplan scan pdn global_place stitch spares detail_place repair
    make image                  # placed layout picture
    make cts route eco final views  # clock trees, routing, timing ECO, GDS and hand-off views
    make final_revb views_revb  # revision B's metal ECO on A's final database, and its views
    make picture PICTURE_DB=build/effingham_eq/9_repair.odb PICTURE_PNG=placed.png
    make signoff                # both revisions to GDS, then signoff and the own checks
    bash scripts/scan_shift.sh build/effingham_eq/9_repair.odb

Routing stops where global routing leaves overflow or clk_core more than 0.5 ns
short; an exploratory run can route further with, for example,
`make route ROUTE_SETUP_FLOOR=-2.0`, which the stage's hash records.
`ECO_REPAIR=0` passes the routed database through the ECO stage unrepaired,
with its extraction and opens check (run 018 was finished so).
`make routed-image` draws the final layout (`doc/images/routed.png` is a copy).

`build/` should be a link to a cache folder; a stage reruns when the content of
its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and its error-rate check |
| `tests/` | vector generator and generated vectors, X check and scan shift benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks and the CI steps |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records |
