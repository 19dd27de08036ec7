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

![Routed layout, run 020](doc/images/routed.png)

The design is **not signed off**, and release 1.0 has not been made. The run
of record is run 020 (`runs/020-run-of-record.rst`): stages 1 to 11 by
`make signoff THREADS=8` in a clean clone at 9c0a1d4, the layout of record by
`make signoff THREADS=8 ECO_REPAIR=0` in a clean clone at 5a7faf0 on those
stages (up to date by their hashes), and revision B's ECO and both sign-off
runs by the same command in the project's checkout at 65e87e2 on that build
(B's sign-off started by hand beside A's, as the record says).
The ECO's repairs fixed hold but left setup at -3.524 ns once routed (design
review F15), so the layout of record carries no ECO repair. Both revisions
are routed to GDS with no overflow, no router violation and no open net. See
Status for the sign-off verdicts; the figures below name their source.

## Targets and results

Figures from run 020 unless named otherwise. Revision B shares A's layout
below Metal1 and its timing to within a few picoseconds.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Burst interval | at most 340 cycles | 312 cycles (bench `+test=workload`, RTL at 0a0748a) | the same RTL and schedule |
| Latency, last sample to last LLR | at most 800 cycles | 774 cycles (the same run) | the same |
| Core clock, slow corner | 7.5 ns, WNS at least 0 | -0.970 ns at sign-off, 103 endpoints (trellis loop, branch-difference register to state metric); run 018: -1.839 | -0.971 ns |
| Control and radio clocks | 15 ns, 8.138 ns | met | met |
| Hold | no violation | -0.029 ns typical, -0.027 ns fast, 1 to 4 endpoints (sample input to IB1's A_DIN[8]; no ECO repair); run 018: -0.255 ns | -0.029 ns, and -0.017 ns in shift mode from the HALVE flop |
| Clock trees | clock-pin slew 150 ps typical, 180 ps on clock paths at slow; port registers within 0.5 ns of the mean; trellis skew about 150 ps | sign-off's clocks items pass (port skew and register clock-pin slew); trellis skew 0.261 ns slow, 0.188 ns typical (own check; run 018: 0.717); one buffer input over 180 ps at slow (212.9 ps, own check; run 018: 16 pins, 444 ps); clk_radio stages within 0.033 ns of their mean | the same |
| Outline | 2.2:1, die area at most 2,060,000 um2 | die 2,110.56 x 960.12 um (2.198, 2,026,392 um2) | A's outline, held by its frozen check |
| Starting utilization | 52% | 51.9% in the floorplan's sizing, which counts 137 spare groups; with the 190 inserted, 52.7% at detailed placement | - |
| Placed cells | about 31,000 (estimate) | 44,059 logic cells synthesized; 57,090 standard cells final, 806,878 um2 | A's cells; no instance added, moved or resized |
| Spare cells | 3% of instances, every site within 80 um of a complete group | 3.33% of 57,090 standard cells, every site within 77.2 um (own check) | 3.31%, 77.2 um; B used spare_140 and spare_189's tie-high |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (default draw, run 020's sign-off) | passes (B's sign-off) |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches (run 020's sign-off) | passes (B's sign-off) |
| Routing | no overflow, no DRC | overflow 0, router violations 0, open nets 0; sign-off DRC, LVS, routing, antenna and parasitics pass | the same, and frozen; one antenna miss (halve_bit, ratio 203 against 200) |
| RTL against layout | equal | sign-off's rtl and equiv checks pass | rtl and equiv pass against B's patched RTL |
| Static IR drop | 3% per rail, fed at the strap ends | 0.61% VDD, 0.57% VSS at worst, fed at 74 strap-end pins | - |
| Power | | 100.6 mW on the workload | - |
| GDS XOR, B against A | empty through Contact | - | empty through Contact; 434 Metal2, 248 Metal3, 66 Metal4, 15 Metal5 shapes differ |

## Status

Sign-off of run 020 (signoff 1.6d, `--record`, in the project's checkout):
revision A **SIGNOFF OPEN**, 27 checks pass (lock, rtl, equiv, gatesim,
lvs, drc, routing, parasitics, antenna, clocks, ir, power, mutants and
coverage among them), slack and electrical open; revision B **SIGNOFF
OPEN**, 27 pass (frozen among them: A's cells, pins and outline kept, only
Metal1 to Metal5 changed), slack, electrical and antenna open. Own checks:
scan shift, X check, targets, spare coverage (A 3.33%, B 3.31%, every site
within 77.2 um) and B's XOR (empty through Contact) pass; the clock check
(trellis skew) and the clock-slew check (one pin) fail. Every open item is
listed below and in `signoff/pending`.

Closed: the specification, the reference model, the full RTL (frozen at
0a0748a, see the specification's RTL freeze section), the self-checking
testbench, revision B's RTL patch, model and bench, constraints for both
modes with electrical limits, and the flow from synthesis to GDS for both
revisions: designed clock trees, routing without overflow or router
violations, a timing ECO with an opens check, finishing, revision B's metal
ECO, and the hand-off views (`make views`, `make views_revb`). Run 020
closed clk_core's port skew at sign-off, and its clock trees took the
trellis skew from 0.717 to 0.261 ns and setup from -1.839 to -0.970 ns
(design review F13). CI passes on a fresh clone in about nine minutes (533 s
at a17cd12, 6 jobs).

Open (figures in `signoff/pending`, `runs/020-run-of-record.rst` and the
design review's findings):
- Setup on clk_core, -0.970 ns, in the trellis loop. The loop is wire-bound
  (its cells spread over 1,755 x 612 um) and loses about 1.1 ns from global
  route to extraction. Attempts: a fence for the loop (runs 007 to 009,
  legalization failed), designed trees with upsized buffers (runs 017 and
  018, -1.839 ns), the trellis's own binary tree (run 020, -0.970 ns), and
  ECO sizing, which the ECO's routing undid (F15).
- Hold, -0.029 ns at four endpoints, and the design rules (481 slew and 30
  capacitance misses at slow): the layout carries no ECO repair, since the
  ECO's rerouted nets came back with detours (F15; hold +0.002 ns but setup
  -3.524 ns once extracted with the repairs).
- Port buffers: 203 ports meet logic with no buffer between (sign-off's
  electrical item); the flow inserts no port buffers.
- The sequencer's 32-bit error counter: -0.695 ns on global routes after the
  early port registers were delayed (F11), -0.44 ns extracted; the routing
  floor is -0.8 ns.
- Own clock checks: trellis skew 0.261 ns (about 0.15 ns asked), and one
  hookup buffer's input at 212.9 ps slow.
- The ECO's memory-crossing shorts seen in a trial on run 018's database
  (F14) are not fixed; run 020's ECO did not meet them.
- Revision B: `halve_bit` ends at an antenna ratio of 203 against 200 (B may
  add no diode; jumper-only repair inserted nothing and a reroute on the
  upper layers gave the same Metal3 run, in trials), and shift-mode hold
  -0.017 ns at the fast corner from the HALVE flop to
  `trellis.llr_unit.halve_reg`.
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
