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

![Routed layout, run 021](doc/images/routed.png)

The design is **not signed off**, and release 1.0 has not been made. The run
of record is run 021 (`runs/021-run-of-record.rst`), built from empty on a new
machine by `make signoff THREADS=8` in the project's checkout: stages 1 to 11
at 45914a0, the ECO, finishing and revision B at 066818a (B's script as
committed in efd05df), and the sign-off of record at 951fc8d, where every
stage of that build was up to date by its hashes. Both revisions are routed
to GDS with no overflow, no router violation, no antenna miss and no open
net. See Status for the verdicts; the figures below name their source.

## Targets and results

Figures from run 021 unless named otherwise. Revision B shares A's layout
below Metal1 and its timing to within a picosecond on A's paths.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Burst interval | at most 340 cycles | 312 cycles (bench `+test=workload`, RTL at 0a0748a) | the same RTL and schedule |
| Latency, last sample to last LLR | at most 800 cycles | 774 cycles (the same run) | the same |
| Core clock, slow corner | 7.5 ns, WNS at least 0 | -0.438 ns at sign-off, 80 endpoints (trellis loop, state metric to state metric); run 020: -0.970 | -0.438 ns |
| Control and radio clocks | 15 ns, 8.138 ns | met | met |
| Hold | no violation | met at every corner and mode (+0.044 ns fast); run 020: -0.029 ns | met, the HALVE flop's shift-mode path included |
| Clock trees | clock-pin slew 150 ps typical, 180 ps on clock paths at slow; port registers within 0.5 ns of the mean; trellis skew about 150 ps | register clock-pin slew passes; clk_core's port registers 0.511 ns from their mean at slow (open; run 020: 0.478); trellis skew 0.269 ns slow, 0.184 ns typical (own check; run 020: 0.261); one buffer input over 180 ps at slow (192.2 ps, own check; run 020: 212.9 ps); clk_radio stages within 0.019 ns of their mean | port registers 0.508 ns from their mean; otherwise A's |
| Outline | 2.2:1, die area at most 2,060,000 um2 | die 2,110.56 x 960.12 um (2.198, 2,026,392 um2) | A's outline, held by its frozen check |
| Starting utilization | 52% | 51.9% in the floorplan's sizing, which counts 137 spare groups; with the 190 inserted, 52.7% at detailed placement | - |
| Placed cells | about 31,000 (estimate) | 44,059 logic cells synthesized; 57,637 standard cells final, 815,105 um2 | A's cells; no instance added, moved or resized |
| Spare cells | 3% of instances, every site within 80 um of a complete group | 3.30% of 57,637 standard cells, every site within 77.2 um (own check) | 3.26%, 77.2 um; B used spare_140, spare_185's inverters and spare_189's tie-high |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (default draw, run 021's sign-off) | passes (B's sign-off) |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches (run 021's sign-off) | passes (B's sign-off) |
| Routing | no overflow, no DRC | overflow 0, router violations 0, open nets 0; sign-off DRC, LVS, routing, antenna and parasitics pass | the same, and frozen |
| Electrical | Liberty's and the constraints' limits; a buffer at every port | every port buffered; 147 slew and 13 capacitance misses at slow (open) | A's misses |
| RTL against layout | equal | sign-off's rtl and equiv checks pass | rtl and equiv pass against B's patched RTL |
| Static IR drop | 3% per rail, fed at the strap ends | 0.62% VDD, 0.57% VSS at worst, fed at 74 strap-end pins | - |
| Power | | 101.1 mW on the workload | - |
| GDS XOR, B against A | empty through Contact | - | empty through Contact; 4 Metal1, 655 Metal2, 365 Metal3, 166 Metal4, 43 Metal5 shapes differ |

## Status

Sign-off of run 021 (signoff 1.6d, `--record`, at 951fc8d): revision A
**SIGNOFF OPEN**, 26 checks pass (lock, rtl, equiv, gatesim, lvs, drc,
routing, parasitics, antenna, ir, power, mutants and coverage among them),
slack, clocks and electrical open; revision B **SIGNOFF
OPEN**, 27 pass (frozen and antenna among them), slack, clocks and electrical
open. Own checks: scan shift, X check,
targets, spare coverage (A 3.30%, B 3.26%, every site within 77.2 um) and
B's XOR (empty through Contact) pass; the clock check (trellis skew) and the
clock-slew check (one pin) fail. Every open item is listed below and in
`signoff/pending`.

Closed: the specification, the reference model, the full RTL (frozen at
0a0748a, see the specification's RTL freeze section), the self-checking
testbench, revision B's RTL patch, model and bench, constraints for both
modes with electrical limits, and the flow from synthesis to GDS for both
revisions: designed clock trees, port buffers, routing without overflow or
router violations, a timing ECO that routes the block again after its
repairs, an opens check, finishing, revision B's metal ECO, and the hand-off
views (`make views`, `make views_revb`). Run 021 closed hold, the port
buffers and revision B's antenna and shift-mode hold misses, and took setup
from -0.970 to -0.438 ns (design review F15, F16, F18). CI passes on a fresh
clone in 509 s (at 7e4fe44, empty HOME; 502 s at 53f4c14 on 7 cores).

Open (figures in `signoff/pending`, `runs/021-run-of-record.rst` and the
design review's findings):
- Setup on clk_core, -0.438 ns, in the trellis loop. The loop is wire-bound
  (its cells spread over 1,755 x 612 um). Attempts: a fence for the loop
  (runs 007 to 009, legalization failed), designed trees with upsized
  buffers (runs 017 and 018, -1.839 ns), the trellis's own binary tree (run
  020, -0.970 ns), and ECO sizing kept through a reroute of the whole block
  (run 021, -0.438 ns). A second sizing pass lost setup once its cells were
  legalized in the dense trellis (run 022's estimate).
- Design rules: 147 slew and 13 capacitance misses at slow, on nets that
  cross row M round its two channels, which the resizer reads as short
  (F17). Buffers beside their drivers were tried in runs 022 and 024.
- clk_core's port registers lie 0.511 ns from their mean at slow (limit 0.5
  ns), since the ECO routes the clock nets again (F19); keeping their wires
  stopped the router (run 023).
- The sequencer's 32-bit error counter: -0.730 ns on global routes (F11),
  -0.450 ns extracted before the ECO; the routing floor is -0.8 ns.
- Own clock checks: trellis skew 0.269 ns (about 0.15 ns asked), and one
  hookup repeater's input at 192.2 ps slow: the tree stage places a gate's
  hookup repeaters on the straight line from its tap, and the net into this
  one crosses row M away from its channels (863 um of wire for 271 um). A
  hookup that crosses row M through a channel is untried.
- The ECO's memory-crossing shorts seen in a trial on run 018's database
  (F14) have not been seen since; nothing was changed for them.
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

Routing stops where global routing leaves overflow or clk_core more than 0.8 ns
short; an exploratory run can route further with, for example,
`make route ROUTE_SETUP_FLOOR=-2.0`, which the stage's hash records.
`ECO_REPAIR=0` passes the routed database through the ECO stage unrepaired,
with its extraction and opens check (runs 018 and 020 were finished so).
`make eco_drv` runs a second ECO pass on the ECO's database, outside the
chain to GDS (run 022's trial, not run to its end).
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
