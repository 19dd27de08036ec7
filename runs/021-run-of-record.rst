Run 021: run of record
======================

Run 027 has since taken its place as the run of record and release run; the
setup figure of this run (-0.438 ns) remains the best so far.

``make signoff THREADS=8`` in the project's checkout on a new machine, with
``build`` linked to an empty folder. The stages ran at the commits below; at
951fc8d every stage of the build was up to date by its hashes, and the
sign-off of record is ``make signoff THREADS=8`` at that commit (every stage
reported up to date, then ``scripts/signoff.sh``).

- Stages 1 to 11: 45914a0 (``make signoff THREADS=8 ECO_REPAIR=0``, stopped
  once routing had ended, before its ECO stage).
- ECO, finishing, revision B: ``make signoff THREADS=8`` at 066818a, with
  ``flow/eco_revb.tcl`` as committed in efd05df. A first sign-off ran there
  with run 020's pending rows.
- Sign-off of record: 951fc8d, with this run's pending rows.

The processes of each make were pinned to half of the machine's cores
(``taskset``), with the thread count at 8, beside the trials of runs 022 to
024 on the other half.

What changed since run 020
--------------------------

- The repair stage puts a buffer on every port that switches
  (``buffer_ports``, test inputs released for it): 297 buffers, 155 on inputs
  and 142 on outputs (design review F16).
- The ECO repairs as before, then every signal net loses its wires and the
  block is routed again from a fresh global route, as the routing stage does
  (F15).
- Revision B's ECO gives the core's load of the HALVE bit its own copy
  through two spare inverters (F18).

Stages
------

::

  1_synth        32 s   44,059 logic cells without mapping buffers, 553,136 um2; 3,338 flops
  2_floorplan     7 s   die 2,110.56 x 960.12 um (2.198), start utilization 0.519
  5_global_place 208 s  loop cells 26,894 in 1,754.9 x 611.7 um, longest loop net 1,623.5 um
  7_spares       12 s   190 groups, 1,900 cells, 4.08% of 46,552 instances,
                        worst site 63.4 um from a group's centre
  9_repair      128 s   297 port buffers; setup +0.217 ns (ideal clocks), 722,855 um2
  10_cts        483 s   setup -0.287 / hold +0.040 slow, +0.026 fast, 809,643 um2
                        trellis_insertion_ns 2.655 2.754 2.934, trellis_skew_ns 0.279
                        clk_core_insertion_ns 1.773 2.304 2.934, clk_ctrl skew 0.450
                        clock_pin_slew_worst_ns 0.108, clock_tree_slew_worst_ns 0.147
  11_route     1842 s   overflow 0, antenna nets 0 (1 round), router violations 0
                        global setup -0.730 slow (error counter); global hold
                        -0.232 slow, -0.187 fast
  12_eco       2364 s   see below
  13_final       54 s   57,637 standard cells, 815,105 um2; wire 3,913 mm

Stages 1 to 8 gave run 020's figures (same inputs); the port buffers change
everything from stage 9.

ECO
---

Extraction of the routed layout (slow and fast, the flow's rules)::

  before_setup_wns_clk_core_slow_1p08V_125C -1.229
  before_hold_wns_clk_core_slow_1p08V_125C  -0.013
  before_hold_wns_clk_core_fast_1p32V_m40C  -0.064

The sequencer's error counter led on the global routes (-0.730 ns) and read
-0.450 ns extracted; the loop led the extraction, as in run 020.

Repairs on the extracted parasitics: design rules (160 buffers, 69 cells
resized; 234 slew, 20 capacitance and 5 fanout misses found), setup by sizing
(164 cells up, 162 pin swaps), design rules and hold twice (21 hold
buffers); 246 cells added, 222 resized, 1,246 nets touched::

  estimate_setup_wns_clk_core_slow   -0.467
  estimate_hold_wns_clk_core_fast    +0.025

Then all 54,866 routed nets lost their wires; global route (overflow 0),
antenna repair (20 diodes, 44 jumpers), detailed route (router violations 0,
antenna nets 0 after one round), fill, extraction, opens check (no net
open)::

  after_setup_wns_clk_core_slow      -0.616   (estimate error -0.149)
  after_hold_wns_clk_core_slow       +0.170
  after_hold_wns_clk_core_fast       +0.015   (estimate error -0.010)

Run 020's ECO, which rerouted the touched nets only, read -3.524 ns from an
estimate of -0.478 ns.

Revision B
----------

``eco_revb`` (304 s): spare_140 as the HALVE flop (73.8 um of reach left),
its mux, NAND and inverter; spare_185's two inverters as the core's copy of
the HALVE bit (100.3 um from its load, ``trellis.llr_unit.cell3335/A``; 72.5 um
of reach left); spare_189's tie-high for the tail state's start bit. 16 nets
rerouted, router violations 0, antenna nets 0, no open net. Estimated setup
slack through the HALVE flop 5.514 ns at its output, 5.542 ns at its next
state.

Sign-off of record
------------------

A (signoff 1.6d, ``--record``, 8 cores, at 951fc8d)::

  OPEN  slack        setup/func/slow -0.438 ns, trellis.metric[5][1] to
                     trellis.metric[1][0], 80 of 7,325 endpoints, 13.66 ns in
                     all; every other item passes: hold +0.190 slow, +0.108
                     typical, +0.044 fast in func, the same in shift
  OPEN  electrical   slew 147 pins at slow (worst wire23342/A 3.462 ns),
                     66 typical, 7 fast; capacitance 13, 5, 2 (worst
                     hold27312/X 534.5 fF against 300); port buffers pass
  OPEN  clocks       port skew clk_core 0.511 ns at slow (limit 0.5;
                     sample_input.beat_data[39] at 1.764, mean 2.275; 9 of 87
                     port registers over); 21 of 22 items pass
  ir                 VDD 0.62% (7.40 mV), VSS 0.57% (6.83 mV)
  mutants            28 of 30 (one more proved equivalent), control 20 of 20
  coverage           100% lines, 99.57% branches
  figures            power_mw=101.09, cell_area_um2=815,682,
                     wire_length_um=3,912,770, synth_cells=51,729

Verdict: SIGNOFF OPEN (26 passed, lock, rtl, equiv, gatesim, lvs, drc,
routing, parasitics, antenna, ir, power, mutants and coverage among them;
open slack, clocks and electrical). The first sign-off at 066818a gave the
same figures and failed on the clocks item, for which run 020's pending list
had no row.

B (signoff 1.6d, ``--record``, 8 cores, at 951fc8d)::

  PASS  27 checks, frozen (12 items: A's cells, pins, placement, clock
        tree and outline kept, only Metal1 to Metal5 changed), antenna, lvs,
        drc, rtl, equiv and gatesim among them
  OPEN  slack        setup -0.438 ns slow on A's path (80 endpoints); hold
                     passes in both modes, +0.023 ns at worst (shift, fast)
  OPEN  clocks       port skew clk_core 0.508 ns at slow (5 of 87 over)
  OPEN  electrical   A's misses (147 slew and 13 capacitance pins at slow)

Verdict: SIGNOFF OPEN (27 passed; open slack, clocks and electrical).

Own checks (``build/signoff-own``, at 951fc8d; the first sign-off at 066818a
gave the same): scan shift PASS (ten chains), X check PASS, targets PASS
(utilization 0.671 after routing, every net on Metal2 to Metal5); clocks FAIL
on the trellis skew (0.269 ns slow, 0.184 ns typical, limit 0.150; crossing
-0.021 ns mean, pass-through stages within 0.019 ns of the radio mean);
clock slew FAIL on one pin (``clk_core_to_14381_3/A``, 192.2 ps slow against
180, 156.4 ps typical against 150), passing at fast. Spares: A 3.30% of
57,637 standard cells in 190 complete groups, every site within 77.2 um; B
3.26%, 77.2 um. B against A: XOR PASS, the 10 drawn layers through Contact
identical; on the metal layers 4 Metal1, 655 Metal2, 365 Metal3, 166 Metal4
and 43 Metal5 shapes differ.

Views
-----

``make views views_revb THREADS=8`` at 951fc8d on this build: abstract,
netlist, three timing models written one corner a session, parasitics and
constraints by mode; the views check passed on both revisions (334 pins in
each netlist, abstract and model). The integration notes take their
insertion delays from A's models.

The unrepaired layout, in a scratch clone
-----------------------------------------

Beside the ECO of record, a clone with a copy of this run's build folder
after routing ran ``make signoff THREADS=8 ECO_REPAIR=0`` on the other cores,
at 066818a with revision B's script of efd05df, and signed both revisions off
with run 020's pending rows: A read setup -1.064 ns and hold -0.050 ns (fast,
``sample_input.ant1_wdata[1]`` to IB1's ``A_DIN[1]``), 454 slew and 29
capacitance pins at slow, and port buffers passing; its clocks item passed.
B's ECO on that layout took the same spare cells with no antenna miss, and
B's sign-off found no antenna or shift-mode hold miss (its antenna item
failed only on run 020's row, under which nothing failed).

Where the misses stand
----------------------

- Setup: the loop's worst path improved from -0.970 to -0.438 ns at
  sign-off, by the ECO's sizing kept through routing (F15). The loop's cells
  still spread over 1,755 x 612 um.
- Electrical: the nets left over their limits cross row M, whose memories
  close Metal2 and Metal4 over their whole area, so the router takes them
  round through one of row M's two channels: ``corr_tb_addr[5]`` carries
  0.512 pF of wire for 200 um between its pins, driven by a
  ``sg13g2_sdfrbpq_1`` (3.29 ns of slew), and the ECO's hold buffers drive
  such nets too (``hold27312``, 0.531 pF). The ECO's resizer buffers on the
  Steiner tree of the pins and reads them as short (F17; runs 022 and 024
  try buffers at their drivers).
- clk_core's port skew: 0.478 ns on run 020's layout, whose clock wires the
  ECO kept; 0.511 ns once the ECO routed the clock nets again with the rest.
  Keeping the clock wires left signal pins without an access point (run 023,
  F19).
- Own clock checks: trellis skew and one hookup repeater, as in run 020.
- Revision B's antenna and shift-mode hold misses of run 020 are closed.
