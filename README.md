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

![Routed layout, run 006](doc/images/routed.png)

The design is **not signed off**. The whole flow runs from a clean checkout
to GDS, and the full `signoff run` ran on run 006's layout in both modes: 22
checks pass (among them gatesim, equiv, lvs, power and ir); setup misses by
1.67 ns on the trellis loop, hold by 0.21 ns on the pass-through inputs, and
the GDS carries minimum-area markers. See Status, `signoff/pending` and
`runs/006-routed.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Burst interval | at most 340 cycles | 312 cycles | bench `+test=workload`, RTL at 0a0748a |
| Latency, last sample to last LLR | at most 800 cycles | 774 cycles | bench `+test=workload`, RTL at 0a0748a |
| Core clock, slow corner | 7.5 ns, WNS at least 0 | -0.152 ns placed (ideal clocks), -0.369 ns after the tree, -1.672 ns at sign-off | run 006 |
| Control clock | 15 ns | +3.94 ns after the ECO, extracted | run 006 |
| Radio clock | 8.138 ns | +2.439 ns after the ECO, extracted | run 006 |
| Hold | no violation | -0.208 ns at sign-off (pt_in to the first pass-through stage, fast) | run 006 |
| Outline | 2.2:1, long side east-west | die 2127.84 x 967.68 um (2.199) | run 001 |
| Starting utilization | 52% | 51.9% (bands 52.0% and 51.9%) | run 006 floorplan |
| Placed cells | about 31,000 (estimate) | 58,818 instances after the tree | run 006 |
| Spare cells | 3% of instances, every site within 80 um of a group | 3.05% of final instances, worst site 88.4 um | run 006, check_targets |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff run --only coverage` |
| Routing | no overflow, no DRC | global overflow 0, router violations 0, antenna clean; the deck finds 57,564 minimum-area and 3 spacing markers | run 006 |
| Static IR drop | 3% per rail | passes `signoff` ir | run 006 |
| Power | | 92.1 mW on the workload | run 006, `signoff` power |

## Status

Closed: the specification, the reference model, the full RTL (frozen at
0a0748a, see the specification's RTL freeze section), the self-checking
testbench (twelve runs, every LLR checked against the model), constraints for
both modes, and the flow from synthesis through placement, clock trees,
routing, a timing ECO on the routed database, finishing and hand-off views.
Global placement holds each band's cells in their band, which took the nets
across the middle memory row from about 1,000 to 226 and the global-route
overflow from 10,600 to 0 (runs 003 to 006).

Open (figures in `signoff/pending` and `runs/006-routed.rst`):
- Setup on clk_core: -1.672 ns at sign-off on the trellis loop. Setup repair
  on the global routes made it worse (-0.67 to -1.43 ns), weak gates drive
  long routes (an xor2_1 took 2.1 ns on 0.2 pF), and the ECO stage repairs by
  sizing only, because buffering stopped on the routed database (RSZ-0074).
- The radio tree crosses the middle memory row 71 times although all its
  sinks lie in band A: port skew 1.22 ns, clock-pin slew 438 ps, and hold
  -0.208 ns on the pass-through inputs.
- Minimum-area markers in the GDS: the ECO stage extracts before it saves,
  which drops the router's patches.
- Electrical misses on hold buffers (up to 461 fF), allow entries for the
  constant AXI responses and unread address bits, the resets' shift-mode
  crossing entry, the spare reach after routing (88.4 um) and the project's
  clock check, which stops on the radio tree's single root buffer.
- The placed cell count is about 1.9 times the specification's estimate of
  31,000. The carry-save compare that keeps the ACS loop inside the period
  costs most of it; `CORR_MULTS` = 4 would save about 5,000 cells but breaks
  the 340-cycle burst interval, so it stays at 8.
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
- The signoff command's mutant run once failed in CI with "Text file busy"
  while the machine was loaded, and passed when run again; it is not a
  fault of the design.
- Revision B (the ECO) is not started. Revision A carries its provisions:
  kept tie cells for bit 8 of the backward start values, the reserved HALVE
  bit with its write enable, read select and written data bit, and the
  per-burst HALVE register sampled at the start of each backward pass.
- Clock-pin slew is checked by `signoff` (clocks); the SDC sets no
  `set_max_transition -clock_path`, so the project has no check of its own
  for it.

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
