# Effingham-EQ

Effingham-EQ is the uplink soft-output diversity equalizer of a GSM/EDGE
baseband-pool ASIC, in IHP SG13G2 at 133 MHz. It takes 8PSK bursts from two
receive antennas, whose channels an upstream prefilter has shortened to two
taps, runs max-log forward and backward recursions over an eight-state
trellis, and delivers three 6-bit soft bits per symbol to the channel decoder.
It also carries the 72-bit downlink bus from the modulator to the radio
interface through two register stages on a clock of its own. The block holds
ten single-port SRAMs and is implemented flat with the project's own Yosys and
OpenROAD flow.

![Routed layout, run 018](doc/images/routed.png)

The design is **not signed off**. The run of record is run 017, `make signoff
THREADS=8` from a clean checkout of ebc6975 (`runs/017-run-of-record-attempt.rst`).
It routed the full design with no overflow and no router violation. Its ECO
stopped at the first buffer removal (GRT-0703) and was run again in the same
checkout at a5e071d, which removes no buffer there; that ECO left setup worse
(-1.948 ns extracted) and one clock trunk net open, on which revision B's ECO
then stopped, ending `make signoff`. `signoff run signoff/effingham_eq.toml`
was run by hand on revision A's final layout: 20 checks pass (IR drop 0.57%
at worst with the strap-end feed points, grid, crossings, structure, gatesim,
equiv, power), and parasitics, rtl and lvs fail and electrical, slack, clocks,
routing and drc (one marker, on the open net) are open. See Status, `signoff/pending` and `runs/`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Burst interval | at most 340 cycles | 312 cycles | bench `+test=workload`, RTL at 0a0748a |
| Latency, last sample to last LLR | at most 800 cycles | 774 cycles | bench `+test=workload`, RTL at 0a0748a |
| Core clock, slow corner | 7.5 ns, WNS at least 0 | -1.766 ns at sign-off (102 endpoints, trellis loop); +0.272 ns after the trees and -0.207 ns on global routes (estimates), -1.684 ns extracted before the ECO and -1.948 ns after it | run 017 (ebc6975, a5e071d from the ECO on) |
| Control clock | 15 ns | met at sign-off (+4.63 ns extracted before the ECO) | run 017 |
| Radio clock | 8.138 ns | met at sign-off (+2.80 ns extracted before the ECO) | run 017 |
| Hold | no violation | -0.248 ns slow, -0.152 ns fast at sign-off, one path (correlator.tb_wdata[16] to TB1's A_DIN[16]) | run 017 |
| Clock trees | clock-pin slew 150 ps typical, 180 ps on clock paths at slow; port registers within 0.5 ns of the mean | clock-pin slew passes at sign-off; clk_core port skew 0.655 ns (40 of 88 port registers over); trellis skew 0.312 ns at the tree stage, 0.73 ns spread below the branch-difference gate extracted; clk_radio skew 0.024 ns, 0 radio nets across row M | run 017 |
| Outline | 2.2:1, die area at most 2,060,000 um2 | die 2,104.32 x 956.34 um (2.200, 2,012,464 um2) | run 017 |
| Starting utilization | 52% | 52.0% | run 017 |
| Placed cells | about 31,000 (estimate); synthesis at most 93,000 | 43,752 logic cells synthesized, 55,768 instances after the trees | run 017 |
| Spare cells | 3% of instances, every site within 80 um of a group | 3.65% at insertion, fixed after first legalization; not yet measured after routing (run 006: 3.05%, 88.4 um) | run 017; run 006 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (default draw) | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff run --only coverage` |
| Routing | no overflow, no DRC | overflow 0, router violations 0, antenna nets 0 before the ECO; after it 1 open clock trunk net, and 1 deck marker (M4.d, minimum Metal4 area) on it (run 006: 57,564 deck markers) | run 017 |
| Static IR drop | 3% per rail, fed at the strap ends | 0.54% VDD, 0.57% VSS at worst, fed at 74 strap-end pins | run 017 sign-off |
| Power | | 93.2 mW on the workload | run 017 sign-off |

## Status

Closed: the specification, the reference model, the full RTL (frozen at
0a0748a, see the specification's RTL freeze section), the self-checking
testbench (twelve runs, every LLR checked against the model), revision B's RTL
patch, model and bench (`eco/revb.patch`, `+test=halve`), constraints for both
modes with electrical limits, and the flow from synthesis through placement,
designed clock trees, routing without overflow or router violations, an
incremental timing ECO, finishing, the hand-off views (`make views`,
`make views_revb`) and revision B's metal ECO (`make final_revb`). CI passes on
a fresh clone in about ten minutes.

Open (figures in `signoff/pending` and `runs/`):
- Setup on clk_core. The trellis loop is wire-bound: its cells spread over
  about 1,700 x 660 um of band B, and loop paths run up to 1.7 mm of wire.
  Extracted before the ECO, run 014 read -1.020 ns and run 017 -1.684 ns. The
  loop's own fence was tried at three sizes (runs 007 to 009) and failed at
  legalization each time; stronger timing weights in global placement changed
  nothing, and the scan enable freed during global placement gained 0.04 ns
  after the trees (both outside the committed flow, see run 017's record).
- The estimates read low against the extraction: 26% less wire capacitance at
  the slow corner (design review F3). Placement and the trees keep the
  platform's figures, since the scaled ones grew the area by 6% and left
  overflow (run 016); the ECO estimates its changes with the scaled ones.
- Clock skew inside the trellis: 0.312 ns at the tree stage against the aimed
  150 ps. Once extracted, the stock tree below the branch-difference gate
  spreads over 0.73 ns (2.595 to 3.321 ns against 2.473 to 2.785 estimated),
  and the worst loop path loses 0.78 ns to skew (run 017): the trees are
  balanced on clock-wire estimates that read low like the signal wires.
- Global route against extraction: the estimate on global routes missed the
  extracted slack by -0.93 to +0.44 ns (run 014) and -0.79 to +0.42 ns (run
  017), so detailed routing starts within 0.5 ns at global route rather than
  the planned 0.1 ns.
- Run 017's ECO: its estimate missed the extraction by 1.0 ns and setup came
  out 0.26 ns worse than before it; its detailed route left the clock trunk
  net `correlator_gate_gate_B_trunk_4_net` open (sign-off's parasitics,
  routing and lvs checks). Sign-off's rtl check finds 319 of 3,310 registers
  whose next state differs from the RTL (correlator.partial and others) and
  unpartnered registers on both sides, while equiv and gatesim pass; not yet
  read.
- Electrical: 224 slew misses at slow (worst 2.076 ns against 1.0 ns), among
  them the reset synchronizers' test-mode select (1.605 ns at typical), and 2
  capacitance misses. clk_core port skew 0.655 ns against 0.5 ns.
- Revision B has not been built on a new layout: its ECO stopped on the open
  trunk net of run 017. Its ECO, the GDS XOR (empty through Contact) and the
  spare check ran on run 006's routed database only.
- The placed cell count is about 1.7 times the specification's estimate of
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
