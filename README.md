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

![Placed layout, run 001](doc/images/placed.png)

The design is **not signed off**. It is placed, with clock trees built, but
global routing still overflows across the middle memory row (run 003), so
there is no routed database, GDS or full `signoff run` yet; see Status below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Burst interval | at most 340 cycles | 311 cycles | bench `+test=workload`, RTL at 952bc1c and later |
| Latency, last sample to last LLR | at most 800 cycles | 773 cycles | bench `+test=workload` |
| Core clock, slow corner | 7.5 ns, WNS at least 0 | WNS -0.012 ns placed, ideal clocks; +0.033 ns after the clock tree | runs 001 and 003 |
| Control clock | 15 ns | WNS +5.55 ns placed | run 001 |
| Radio clock | 8.138 ns | WNS +2.60 ns placed | run 001 |
| Outline | 2.2:1, long side east-west | die 2127.84 x 967.68 um (2.199) | run 001 |
| Starting utilization | 52% | 51.9% (bands 51.9% and 51.9%) | run 001 |
| Placed cells | about 31,000 (estimate) | 54,518 instances after repair | run 001 |
| Spare cells | 3% of instances, every site within 80 um of a group | 160 groups, 3.19% at insertion, worst site 75.4 um | run 001 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff run --only coverage` |
| Static IR drop | 3% per rail | not measured yet | |
| Hold, fast corner | no violation | +0.050 ns (clk_core), +0.051 ns (clk_ctrl) after the tree, placement parasitics | run 003 |
| Clock trees | clk_ctrl balanced to clk_core | 0.036 ns apart at the crossing registers (worst pair 0.227) | run 003 |
| Routing | no overflow, no DRC | global route overflow 10,600, 84% in row M | run 003 |

## Status

Closed: the specification, the reference model, the full RTL, the
self-checking testbench (twelve runs, every LLR checked against the model),
constraints for both modes, and the flow from synthesis to a repaired,
detail-placed database on the designed floorplan.

Open:
- Routing. Global routing overflows where nets cross the middle memory row,
  because units are placed across the bands without fences (run 003 gives
  the figures and the fix: placement regions per band). Detailed routing,
  GDS, the hand-off views and the full `signoff run` follow from it.
- The first pass-through stage is placed at the east end beside the second
  instead of at the west pins, and the spare share falls to 2.79% once the
  clock tree is in (check_targets).
- The raw reset inputs keep only +0.63 ns against their one-period bound
  once the tree adds 3.3 ns of latency (run 003).
- The placed cell count is about 1.8 times the specification's estimate of
  31,000. The carry-save compare that keeps the ACS loop inside the period
  costs most of it; `CORR_MULTS` = 4 would save about 5,000 cells but breaks
  the 340-cycle burst interval, so it stays at 8.
- Two mutants survive: the scan-enable hold of the SRAM wrappers, which no
  port-level test can see (the scan shift simulation covers it instead), and
  an extra read of one sample buffer that changes no output.
- Revision B (the ECO) is not started. Revision A carries its provisions:
  kept tie cells for bit 8 of the backward start values, the reserved HALVE
  bit with its write enable, read select and written data bit, and the
  per-burst HALVE register sampled at the start of each backward pass.
- The RTL is not frozen yet; the routed pass comes first.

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
    make cts route final views  # clock trees, routing, GDS and hand-off views
    make signoff                # everything to GDS, then signoff and the own checks
    bash scripts/scan_shift.sh build/effingham_eq/9_repair.odb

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
