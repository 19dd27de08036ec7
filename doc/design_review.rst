Effingham-EQ design review
==========================

The architecture was reviewed against the statement of work before design work
started. The review worked concrete cases through it, recomputed its budgets and
reported only faults that it could show. Each
fault below was fixed in the specification, and the last column names the test
or run that covers it. The bench runs are those of ``tb/effingham_eq_tb.sv``.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A source that sends whenever ``smp_ready`` is high fills both ping-pong
       halves. Each burst then waits about 150 cycles in the sample buffer and
       up to 30 in the term buffer, and the latency settles at 890 to 1,050
       cycles against 800 (1,480 against 1,100 at 4 multipliers).
     - serious
     - The sequencer paces admission, so that a burst arriving at full rate
       reaches each stage as it frees and the latency is the sum of the
       correlator, ACS and output times. R10 refines the rule.
     - ``+test=workload`` (FIGURE latency_cycles and FIGURE burst_cycles
       against 800 and 340) and ``+test=gaps`` (random gaps and random
       ``llr_ready``).
   * - R2
     - FM word k held the metrics of s(k-1) while the backward registers at
       step k held s(k), so each LLR mixed two symbols, and the backward pass
       ran a 148th step that nothing used.
     - serious
     - Step k moves s(k-1) to s(k), and FM word k holds s(k). The backward pass
       starts from the values of s(147) and runs 147 steps. The LLR of symbol
       k uses FM word k and the backward registers before step k.
     - All runs check each LLR, tail symbols included, against the
       bit-exact reference model. The mutant check must catch a mutant on the
       FM address or the step count.
   * - R3
     - The next header arrives while the correlator still uses the current
       taps, and the next c is formed while the ACS still uses the current
       one. With one copy of each, later bursts are equalized with another
       burst's channel.
     - serious
     - The taps travel at words 148 and 149 of each antenna's sample buffer
       and c at word 148 of the term buffer, in the ping-pong halves.
     - ``+test=workload`` with different taps and channels in each burst,
       all LLRs checked against the model.
   * - R4
     - ``rst_ctrl_n`` asserted alone just before a ``clk_core`` edge cleared
       ``eq_regs`` at once, and its outputs reached core flops over paths timed
       only from ``clk_ctrl`` edges, so a sequencer state could split.
       ``rst_core_n`` alone did the same to values read by the control side.
     - serious
     - In functional mode each reset synchronizer asserts and releases on its
       domain's clock edge, and ``test_mode`` bypasses it. The minimum
       reset lengths include the synchronizer cycles.
     - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_radio`` and
       ``+test=reset_all``: each reset alone at random phases in mid-burst and mid-access, and
       together, at the minimum length, with an access in the first cycle
       after release. STA recovery and removal checks on the reset pins.
   * - R5
     - A spare flop on a gated leaf (the counter bank's, for example) became
       revision B's HALVE bit. A write between bursts met a closed gate, the
       bit read back 0 and no LLR was halved, and moving its clock pin in
       revision B would change the clock tree.
     - serious
     - Spare flops take ungated leaves. The flops of revision B's gate list
       are chosen by name and take the clock of the register bank that they
       join.
     - Revision B's bench run writes HALVE between bursts, reads it back and
       checks halved LLRs. The frozen table of
       ``signoff/effingham_eq_revb.toml`` holds the clock tree.
   * - R6
     - With the correlator in band B and band A nearly empty, band B started
       at about 63% and the ACS and LLR column between FM0 and FM1 at 80% or
       more, before the 15 to 20% that the clock tree and repair add. The
       densest logic would not route.
     - serious
     - The correlator moves to band A and its registered write requests cross
       row M. Band heights follow the logic, so that each band starts near 52%
       and neither above 58%. The ACS and LLR unit spread wider than an FM
       macro.
     - The floorplan check in CI prints each band's starting density and
       fails above 58%. The first placement run records the density map and
       the layout picture.
   * - R7
     - Scan came after the power grid, and scan flop replacement fails on
       this kit once the grid exists.
     - minor
     - Scan flops are swapped in right after the floorplan, before the grid,
       and chains are stitched by location after global placement.
     - The flow order, run in CI through global placement.
   * - R8
     - The fallback for the reorder buffers, rotated at the east end of band
       B, does not fit, because a rotated 256 x 32 macro is 416.64 um tall and
       band B about 340 um.
     - minor
     - Rotated RB0 and RB1 stand at the east ends of rows M and N, spanning
       both rows and band B, and the north pin gap moves with them.
     - The first floorplan run, if the rows do not fit the outline.

A second review of the fixed architecture found four more faults.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - With ``llr_ready``, ``axi_bready`` and ``axi_rready`` registered before
       use, the block learns of a transfer one cycle late. Its output register
       then either shows the same beat again, which a ready receiver takes a
       second time, or moves on before the beat was taken, which loses it.
     - serious
     - These three inputs control the load of their output registers
       directly. The other handshake inputs stay registered.
     - ``+test=gaps`` (random ``llr_ready``) and ``+test=axi`` (random
       ``axi_bready`` and ``axi_rready``).
   * - R10
     - Admission timed from the previous header lets a burst arrive complete
       before the correlator frees after a burst whose samples came with gaps,
       and at 4 multipliers, where the correlator is the slower stage. Bursts
       then wait in the buffers and the latency limit is broken.
     - serious
     - A header is admitted only when a sample half is free, its last sample
       at full rate cannot arrive before the correlator frees, and its terms
       cannot be ready before the ACS frees. The sequencer decides this from
       countdowns of the remaining correlator and ACS work.
     - ``+test=gaps`` (gaps inside bursts, latency checked).
   * - R11
     - A reset of one domain alone reaches the other synchronous domain
       through reset-to-output arcs of the crossing registers, which static
       timing analysis does not check as paths into that domain.
     - serious
     - Registers that drive a core/control crossing reset synchronously
       through their data input, from the synchronized reset of their domain,
       and sit on ungated clocks.
     - The reset runs (``+test=reset_core``, ``+test=reset_ctrl``,
       ``+test=reset_all``) and STA of the crossings as ordinary setup and
       hold paths.
   * - R12
     - Revision B's HALVE bit can change in the middle of a burst, so that
       one burst leaves with two LLR scales.
     - serious
     - A per-burst register in revision A samples the bit at the start of
       each backward pass and holds it until the burst's last LLR. Revision B
       adds only the CTRL flop.
     - Revision B's bench run ``+test=halve``, which writes HALVE between
       bursts, while a burst's LLRs leave, inside a backward pass and at
       random instants, reads it back, and checks that each burst's LLRs
       take one scale that the burst could have sampled.

The reviewers also worked through the branch-metric formula and its
per-symbol terms, the transposed backward matrix, the multiplier count, the
12-bit modular bound with revision B's offset of 256, the Gray labelling, the
halving, the SRAM areas and read time, the ACS loop with the parallel compare,
the port budgets, the pass-through, the core/control crossing, the carrier
count and the spare-cell count, and found them sound. The static IR drop was
not checked, because the architecture gave no strap widths. It is measured on
the routed design.

Review of the first routed design
---------------------------------

The routed design of run 006, with its flow, constraints and records, was read
as a hand-off would be read, without running the flow. Each row gives the
failing case, the fix now in the specification and the run that shows it.

.. list-table:: Review of run 006
   :header-rows: 1
   :widths: 5 37 30 28

   * - ID
     - Failing case
     - Fix
     - Shown by
   * - H1
     - The branch terms were formed combinationally from the BMU's pass and
       step registers and fed the candidate adders, so the BMU register, a
       subtractor and the wire from the BMU sat inside the 7.5 ns loop. Run
       006's worst sign-off path (setup -1.672 ns) started at a pass-term
       register, with an xor2_1 taking 2.13 ns to drive 0.200 pF.
     - The branch terms are registered at the ACS inputs (RTL freeze at
       0a0748a). The loop is state-metric register, one add, the compare and
       the select. The ACS pass moves by one cycle.
     - The bench with every LLR against the model, burst interval 312 and
       latency 774 cycles. Synthesis of 0a0748a has no path from a BMU
       register to a state-metric register.
   * - H2
     - Band B was about 360 um tall between keep-outs, so the trellis spread
       into a strip of 1,100 um and loop nets ran about 1 mm. No sizing on the
       routed database recovers a wire-bound loop.
     - FM0 is lowered into band A, so that band B is about 470 um tall between
       FM0 and FM1, and the loop has a fence of its own there.
     - The global placement report gives the fence, the loop cells' box and
       the longest loop net. The fence was tried at 70%, 62% and 50% (runs 007
       to 009) and failed at legalization each time, so it is off and H2 stays
       open (run 010: loop cells over 1,746 x 627 um).
   * - H3
     - The radio tree was the stock builder's, and 71 of its nets crossed row
       M although all 155 sinks lie in band A. The pass-through stages arrived
       1.28 ns apart, port skew was 1.22 ns, clock-pin slew 438 ps, and pt_in
       hold failed by 0.21 ns.
     - A root at the east port and a trunk along the middle of band A, found
       from the memory rows, with the stock builder only below the taps.
     - The clock-tree stage report and ``scripts/check_clocks.tcl``: radio
       nets across row M, pass-through stage arrivals.
   * - H4
     - clk_core was balanced by padding every gate group to the latest, for
       3.19 to 4.16 ns of insertion and 0.97 ns of skew. The derate on the
       unshared part cost about 0.3 ns on every path between groups.
     - A designed trunk on Metal4 and Metal5 at double width and spacing,
       gates at their registers, SRAM clock pins on the register tree, and
       about 150 ps of skew inside the trellis.
     - The clock-tree stage report: insertion per tree and trellis skew.
   * - H5
     - No SDC set a slew, capacitance or fanout limit, so repair worked to
       1.0 ns of data slew and the tree reached 438 to 655 ps at clock pins.
       The core/control crossing carried no allowance for port alignment.
     - Limits in the SDC of both modes (0.75 ns, 0.45 pF, fanout 8, 180 ps on
       clock paths at the slow corner), the port alignment of 0.1 ns in the
       integration notes and in the crossing's uncertainty.
     - Sign-off's electrical and clocks checks and
       ``scripts/check_clock_slew.tcl``, which reads every tree pin at every
       corner and mode.
   * - H6
     - Setup repair on global routes took setup from -0.67 to -1.43 ns, and
       routing went on with overflow. The ECO extracted before saving, which
       dropped the router's patches (57,564 minimum-area markers), rerouted the
       whole design, sized only, and added hold buffers with no slew repair.
     - No setup repair on global routes, a stop on overflow or on a clk_core
       miss beyond 0.5 ns (0.1 ns was planned; the global-route estimate
       missed the extraction by -0.93 to +0.44 ns at run 014's worst
       endpoints), and an incremental ECO that may buffer, repairs design
       rules after hold and saves before extraction.
     - Sign-off's routing, drc and electrical checks, and the ECO report's
       estimate against its extracted result.
   * - H7
     - Spare groups stayed movable, and every later legalization could move
       them. Their reach grew from 63.1 um to 88.4 um against 80.
     - Groups are fixed where the first legalization puts them.
     - ``scripts/check_targets.tcl`` and ``scripts/check_spares.tcl`` after
       routing, on both revisions.
   * - H8
     - The static drop was fed over every TopMetal2 strap, which shows little.
     - Supply pins only at the TopMetal2 strap ends on the west and east die
       edges, where the chip's grid joins the block.
     - Sign-off's ir check, at most 3% per rail.
   * - H9
     - The correlator took about 13,000 cells against about 4,500 planned,
       because every adder was mapped as Kogge-Stone and the whole flat
       netlist was mapped for delay.
     - Synthesis by unit: fast adders and delay mapping for the trellis loop
       and LLR unit, area mapping and Booth multipliers elsewhere.
     - The synthesis report's cells and area per unit (run 007: correlator
       7,256 cells, 104,557 um2).
   * - H10
     - The README and run records mixed figures from different commits and
       build folders, and no sign-off from a clean checkout was recorded.
     - One run of record, ``make signoff`` from a clean checkout at a named
       commit and a pinned thread count, from which the README takes its
       figures.
     - The run of record in ``runs/``.

Findings after the first routed design
--------------------------------------

Each of these was found by reading a run's paths, congestion or extraction;
the run records give the figures. F28 to F34 were found by reading the project
at 780e095 as a hand-off would be read, with runs 033 and 040, without running
the flow. F35 follows from F25 and F27, and F37 from the attempts on F36.
F38 was found by reading the integration notes' clock sections against their
insertion-delay table, and F39 by reading run 050's sign-off reports. F40
comes from a stricter antenna count on run 050's final GDS of both revisions,
one that reads the metal and gates inside the memories, and F41 from run
060's spare checks.

.. list-table::
   :header-rows: 1
   :widths: 5 37 30 28

   * - ID
     - Failing case
     - Fix
     - Shown by
   * - F1
     - ``scan_en`` was one unbuffered net of 3,518 loads (36 ns transition),
       because func's case analysis holds it at 0 and the resizer leaves a
       constant net alone. Through each memory wrapper's enable gate it made
       the five worst setup paths of run 011 (-1.06 ns).
     - Design-rule and hold repair run with ``scan_en`` free of the case
       analysis; setup repair keeps it.
     - Run 012's record; the tree stage's report.
   * - F2
     - With the trunks' wider rule on all 175 designed-tree nets, global
       routing dropped the rule net by net and restarted each time (runs 010
       to 012).
     - The rule on the 52 root and trunk nets only, and one more horizontal
       track a GCell on Metal3 and Metal5.
     - Runs 013 and 014: overflow 0, every trunk keeping its rule.
   * - F3
     - The wire capacitance of the estimates was 26% below the extraction at
       the slow corner (1.73e-4 against 2.18e-4 pF/um), more on nets that
       detailed routing lengthened, so repair at placement and the ECO's own
       estimate were optimistic. This is the gap between global route and
       extraction in run 006 (-1.43 against -2.58 ns) and run 014 (-0.221
       against -1.020 ns).
     - Slow-corner wire and layer capacitance scaled by 1.26 for the nets
       that the ECO estimates. Placement and the tree keep the platform's
       figures: with 1.26 there, run 016 grew the cell area by 6% and its
       global route kept an overflow.
     - Runs 014 and 016; run 017's ECO report.
   * - F4
     - Synthesis turned arrays of registers into memories and merged four
       words into one wide word named after the first element
       (``metric[0][0..47]`` for four states). Sign-off's RTL comparison
       paired registers by name and found 319 of 3,310 next states different
       and 197 registers without a partner (run 017), although equivalence
       with the synthesized netlist and the gate-level simulation passed.
     - Arrays are mapped to flip-flops before the memory passes can widen
       them. The rtl check on a database of the new netlist passes (7 of 7,
       112 of 12,170 points on random cycles).
     - Run 017's sign-off.
   * - F5
     - The ECO's detailed route rerouted a clock trunk net that the ECO had
       not touched and left it in two pieces, with no violation reported
       (``correlator_gate_gate_B_trunk_4_net``, run 017). Routing, LVS,
       parasitics and DRC failed on it, and revision B's ECO stopped on it
       (DRT-0206).
     - The ECO's extraction is checked for nets whose resistor network does
       not join all pins; those nets are routed again.
     - Run 017's records; the mending on its ECO database.
   * - F6
     - The ECO repaired hold, then design rules: the slew repair sized the
       tree stage's delay cell ahead of TB1's ``A_DIN[16]`` (a dlygate on
       0.60 pF at 3.1 ns) up to a buf_8, and hold ended at -0.293 ns at the
       slow corner where the estimate read +0.154.
     - Hold is repaired after design rules, and again after a second
       design-rule pass.
     - Run 017's ECO paths.
   * - F7
     - On a wide miss, the ECO's setup repair made setup worse: -1.684 ns
       extracted before it, -0.94 ns in its own estimate, -1.948 ns extracted
       after it. Legalizing the resized cells in the dense trellis moved them
       up to 145 um; one then drove 0.41 pF at a 2.0 ns slew on the worst
       path.
     - The ECO repaired setup only within 0.30 ns of met, by sizing (run
       018). The estimate had kept the moved cells' nets at their old
       extracted parasitics; from run 020 it takes every touched net from
       its new placement, and sizing runs at any miss (see F12).
     - Run 017's ECO report and paths.
   * - F8
     - Clock nets of the stock trees below the trellis gates were extracted
       at up to four times their estimated capacitance, two thirds of it
       coupling to the dense signal wires (0.196 pF nominal on a 264 um net
       estimated at 0.046 pF). The branch-difference tree arrived 0.49 ns
       later than estimated, the state metrics' 0.13 ns, and the worst loop
       paths lost the difference as skew.
     - The stock trees' inner buffers are buf_16 (585 in run 018), to halve
       the delay that unplanned capacitance adds. It did not work: in run
       018 the branch-difference tree still spread over 0.75 ns extracted
       (0.73 ns in run 017). See F13 for the designed tree below the gates
       that followed.
     - Run 017's extraction against its placement estimate; run 018's
       record.
   * - F9
     - ``test_mode`` stayed unbuffered (1.605 ns at the reset
       synchronizers' select pins, typical corner), and the sample input's
       registers arrived 0.655 ns ahead of ``clk_core``'s port-register mean
       at the slow corner (limit 0.5 ns).
     - Design-rule repair frees ``test_mode`` as well as ``scan_en``; the
       tree stage delays early port registers to the others' mean.
     - Run 017's sign-off (electrical, clocks).
   * - F10
     - Upsizing every inner buffer of the stock trees to buf_16 (F8) put
       twice the input load on the nets above them: six nets went over the
       clock-path slew limit at the tree stage (0.268 ns at worst, on a
       group-gate net that also drove ``trellis.init_reg`` and
       ``init_backward_reg`` from 650 um away). Mending those nets by adding
       stages below part of a gate's tree spread the trellis's arrivals
       (0.296 ns before, 0.461 to 0.740 ns after), since the balancing
       evens out whole gates only.
     - Registers far from their net's driver move to a leaf of the same gate
       near them whose arrival lies nearest that gate's mean; other sinks
       over the limit take a buffer of their own, ahead of the balancing.
       The trellis skew stays open.
     - Run 018's tree-stage attempts (its record).
   * - F11
     - Delaying the early ``clk_core`` port registers to their mean also
       delays what they launch: ``sample_input.frame_error_reg`` starts the
       sequencer's 32-bit error counter, whose ripple path read -0.248 ns
       after the tree and -0.714 ns on the global routes, below the routing
       floor of -0.5 ns. A slack test at the balancing, before the tree
       stage's repairs, did not catch it.
     - Open: run 018 was routed with the floor at -0.8 ns on make's command
       line, and the floor in ``flow/config.tcl`` is -0.8 ns from run 020,
       since the path was 0.31 ns better once extracted and the ECO sizes it.
       The counter's carry chain, mapped for area, wants a faster adder, or
       its capture registers the same delay.
     - Run 018's global route (``11_route.endpoints``).
   * - F12
     - With its setup sizing switched off (F7), the ECO could not reach the
       loop: run 018 signed off at -1.839 ns. Sizing alone on run 018's
       extracted routed database read -0.619 ns (185 cells), and -0.623 ns
       once legalized with the moved cells' nets estimated again (161 cells
       moved, 91 by more than 10 um). Run after sizing, the fanout repair
       put two buf_1 on a loop path and the estimate fell to -1.394 ns.
     - The ECO repairs design rules, then sizes for setup at any miss, then
       repairs design rules and hold twice; every touched net is estimated
       from its new placement and routed again, and no other net is.
     - Run 019's trials on run 018's routed database.
   * - F13
     - The stock builder's tree below one tap for a gate's trellis registers
       spanned the trellis's 1.4 mm. Its branch buffers were legalized up to
       200 um from their loads (one at y = 246 um fed leaves at 401 to
       514 um), and its arrivals spread over 0.43 ns already in the estimate
       (2.702 to 3.442 ns for the trellis at the tree stage).
     - The trellis registers of each gate hang on a binary tree along band
       B's middle like any band's registers; registers far from a leaf's
       buffer move to a nearby leaf of the same gate. On run 018's repaired
       placement the trellis skew at the tree stage fell from 0.740 to
       0.279 ns and the worst clock-pin slew was 0.108 ns.
     - Run 019's tree-stage trials; run 018's extracted tree.
   * - F14
     - On run 018's routed database the ECO's repairs touched three nets
       that run from band A to TB0's pins (``corr_tb_addr[5]`` and two new
       buffer nets). Rerouted, they crossed TB0 north-south on Metal5 across
       its east-west straps, and the detailed router ended with 24 shorts to
       VDD and VSS.
     - Open. Taking the global router's Metal4 capacity over every memory
       away before the ECO's incremental route (9133ff5) left the same
       shorts in that trial. On run 020's routed database the ECO with the
       step read -3.524 ns of setup extracted, and it was taken out again
       (5a7faf0) on the reading that it caused the detours; the ECO without
       it read exactly the same -3.524 ns, so the step had no effect there
       and the detours have another cause (F15). Keeping memory-pin nets
       out of the ECO's repairs is untried.
     - Run 019's ECO trials; run 020's first ECO.
   * - F15
     - The ECO's repairs read well in its estimate and fell apart once
       routed. On run 020's routed database (setup -1.146 ns, hold -0.061 ns
       fast, extracted) the repair estimated setup -0.478 ns and hold
       +0.003 ns; routed with the routing stage's reserves, 1,085 nets lost
       their wires and came back with detours (71 nets over +0.1 pF, a fanout
       net on the worst path at 0.848 pF) and setup read -3.524 ns
       extracted, hold +0.002 ns fast. With no reserves in the incremental
       global route, setup read -7.518 ns. Which of the incremental global
       route's guides or the detailed router's search makes the detours was
       not found.
     - Fixed in run 021. After its repairs the ECO takes the wires of every
       signal net and routes the whole block again from a fresh global route,
       as the routing stage does, so that no net is routed round the wires of
       others. Its estimate read -0.467 ns of setup and the extraction
       -0.616 ns (error -0.149 ns; hold +0.025 and +0.015 ns fast), and
       sign-off read -0.438 ns where run 020 read -0.970 ns. Rerouting only
       the touched nets, the ECO's form in runs 018 to 020, is not kept. The
       reroute costs about 40 minutes at 8 threads. It also routes the clock nets
       again, which moved clk_core's port registers (F19).
     - Run 020's ECOs (records in ``runs/020-run-of-record.rst``); run 021's
       ECO.
   * - F16
     - No port had a buffer: run 020's sign-off found 203 ports that meet
       logic directly, against the electrical rule that every port that
       switches has a buffer or pad.
     - Fixed in run 021. The repair stage runs ``buffer_ports`` with the test
       inputs released from their case analysis, ahead of its design-rule
       repair, which then sizes the buffers: 297 buffers (155 inputs, 142
       outputs); sign-off's port-buffer item passes.
     - Run 021's repair stage and sign-off.
   * - F17
     - Nets that cross row M come out of routing far longer than their pins
       suggest. The memories close Metal2 and Metal4, the vertical layers,
       over their whole area, and row M has two channels, so the router takes
       such a net round through one of them. ``corr_tb_addr[5]`` runs 200 um
       between its pins and carries 0.512 pF of wire (3.29 ns of slew on a
       ``sg13g2_sdfrbpq_1``); the ECO's hold buffers drive such nets too
       (``hold27312``, 0.531 pF). The resizer buffers on the Steiner tree of
       the pins, reads these nets as short, and leaves them: 147 slew and 13
       capacitance misses at the slow corner at sign-off of run 021.
     - Fixed in run 033, in part in run 026. Run 022 added a second ECO pass that puts
       a ``buf_8`` beside the driver of each such net for its far loads, and
       routed the block again; it was stopped during routing (its estimate
       read -0.89 ns of setup on placement parasitics). Run 024 put the same
       buffers into the first pass (drivers within 0.1 ns of a setup miss
       left out). Since run 026 the ECO finds the nets by their geometry
       instead: every signal net with pins on both sides of row M whose pins
       lie more than 50 um from a channel (a detour of more than 100 um) and
       whose driver is weaker than a ``buf_8`` gets a ``buf_8`` beside its
       driver, after each hold repair (89 nets in run 026). The crossing
       nets then passed: run 026's sign-off read 23 slew pins at slow (worst
       1.293 ns against 1.0, on nets that the reroute left up to about 30%
       over) and two memory outputs at 65.6 fF against 64, against 147 and 13
       in run 021. The buffers cost about 0.02 ns of setup in the ECO's
       estimate. The remaining misses come from the reroute, which lengthens
       some nets beyond the 10% margin of the ECO's design-rule repair. In
       run 027, with the same ECO, one crossing net went unbuffered: the
       delay cell ``hold27404`` drives 0.698 pF to a buffer above row M
       (4.5 ns of slew at slow), and sign-off read 49 slew and 5 capacitance
       pins at slow. A cell that stands inside row M's span when the pass
       runs counts on neither side, and the hold repair had put the delay
       cell there, at 257.3, 326.8 um (a copy of run 027's ECO, stopped after
       its estimate, printed it before the pass); legalization then moved it
       below the row. Since run 028 the pass runs again once the changed
       cells are legal, in the ECO's first pass and in its touch-up (F22);
       on run 027's routed database it then buffered ``hold27404``'s net
       (run 028's first pass did the same). Run 028's sign-off read 49 slew
       and 7 capacitance pins at slow, the worst 1.706 ns (a scan input's
       net with a diode) and a crossing buffer's net at 722 fF against 600.
       Run 030 put a ``buf_16`` on each crossing instead of a ``buf_8``; its
       sign-off read 8 slew and 7 capacitance pins at slow, the capacitance
       pins all crossing buffers (worst ``row_m_drive27570``, 699.6 fF): the
       600 fF limit is the constraints' limit on the net's load, which the
       detour round the row sets whatever drives it.
       Fixed in run 033. The 15 pins lay on eight nets: six crossing nets
       already driven by a ``buf_16`` (0.52 to 0.70 pF of wire each) and two
       memory outputs (``fm0.dout[10]``, 76 fF against the pin's 64). A
       stage after the ECO (``12_eco_drv``, the electrical ECO) reads the
       extracted layout, gives each crossing net a ``buf_16`` in the middle
       of the channel that it runs through, which takes the loads on the far
       side of row M, and each memory output a ``buf_4`` at its pin; only the
       eight new cells are legalized and only the touched nets routed again.
       The flow's extraction then read no pin over its limit at slow (15
       before), setup -0.615 ns (-0.616) and hold unchanged, and run 033's
       sign-off passes the electrical check at every corner (worst slew
       0.977 ns against 1.0 at ``trellis.cell8396/B``, worst capacitance
       59.3 fF against 64 at ``fm0.macro/A_DOUT[3]``).
     - Run 021's sign-off; ``build/effingham_eq/final.odb`` nets read with
       the final parasitics; runs 022, 024, 026, 027 and 033.
   * - F18
     - Revision B drove the register bank's read gate, the scan chain and the
       core's per-burst HALVE register from one net, from the HALVE flop.
       On run 020's final database it broke the antenna rule on Metal3 at the
       read gate (cumulative ratio 203.05 against 200), and shift-mode hold
       into the core's register missed by 0.017 ns at the fast corner. B may
       add no diode, and rerouting the net alone gave the same Metal3 run.
     - Fixed in run 021. The core's load takes the HALVE bit through two
       spare inverters of the unused group nearest to it whose loss keeps
       every site within reach (spare_185 on run 021's database), which adds
       gate area to the long net and delay to the hold path. B's sign-off
       found neither miss; its spare share stays 3.26%, reach 77.2 um.
     - Run 020's and run 021's revision B sign-off.
   * - F19
     - Routing the clock nets again in the ECO moved clk_core's port
       registers: 0.478 ns from their mean on run 020's layout (whose clock
       wires the ECO kept), 0.511 ns on run 021's (limit 0.5 ns;
       ``sample_input.beat_data[39]`` the earliest at 1.764 ns).
     - Fixed in run 026. Keeping the clock wires through the ECO's reroute
       (run 023) left ten signal pins beside register clock pins without an
       access point, and the router stopped (DRT-1231). The cause lay in the
       tree stage: it delayed the early port registers as one group, to the
       others' mean, so the group's mean met the target while its earliest
       leaf (``beat_data[39]`` and seven neighbours, near the port, read
       within 0.15 ns at the tree stage) kept its lead and got no buffer.
       The stage now delays each clock net's early port registers by what
       they lack, from half a delay buffer (0.06 ns) ahead of the mean (27
       nets in run 026): sign-off read 0.283 ns at slow (limit 0.5 ns), with
       the ECO still routing the clock nets again.
     - Run 021's sign-off; run 023; run 026's sign-off.
   * - F20
     - The trellis's clock taps arrive unevenly. On run 021's final layout
       the eight taps below the group gate, which clock the state metrics,
       read 2.778 to 2.995 ns at slow, three of them one stage later than
       the rest and one two stages later, since the stock builder gives the
       trees below the taps different depths; the worst loop path ran from a
       register on the latest tap to one on an early tap, with 0.275 ns of
       skew after reconvergence.
     - Fixed in run 033; tried in runs 026 and 030. The tree stage delays each earlier tap of a
       gate's trellis tree to its latest tap with delay buffers at the tap's
       top (13 of 17 taps, one buffer each); the padding stays inside the
       trellis and clk_core's latest insertion fell from 2.934 to 2.878 ns.
       The tree stage then read 0.150 ns of trellis skew (0.279 before). On
       the final layout the group gate's taps spread 0.144 ns (0.217 in run
       021), but the tap that the tree stage read early ended the latest,
       and the branch-difference registers below the diff gate ended 0.1 to
       0.2 ns ahead of the state metrics, which the extraction delays more
       than the placement estimate does: the own check read 0.272 ns at
       slow (0.262 ns in run 027, which passes at typical with 0.143). Setup
       in the loop did not follow (see runs 026 and 027): its worst paths
       are data paths, which move by several tenths of a nanosecond from one
       run of the ECO to the next.
       Tried again in runs 031 and 030: the ECO balances the taps on the
       routed and extracted layout, adding delay buffers at a tap's top or
       taking the tree stage's from it, to the plan with the least spread
       that moves the trellis least as a whole. On run 028's routed database
       (run 031) the tap means spread 0.254 ns and the estimate 0.103 ns,
       but the estimate's worst setup fell from -0.499 to -0.590 ns: a
       buffer at one tap lengthens the clock path below the point where the
       state metrics' launch and capture part, and the loop pays its late and
       early derates; routed again and extracted, the pass read -0.641 ns
       (run 028's first pass: -0.617) and 0.121 ns of trellis skew. In run
       030 the plan took one buffer from the diff gate's tap 3_5 and added
       one on six group gate taps (0.244 ns extracted, 0.120 ns estimated);
       the own check read 0.154 ns at slow, 0.108 ns at typical and 0.080 ns
       at fast, and sign-off's worst setup path had 0.012 ns of skew in its
       favour after reconvergence. Still open at slow by 4 ps: the step is
       one ``buf_4`` (about 0.15 ns), and the touch-up and the reroute move
       the taps after the plan.
       Fixed in run 033 with a finer step. Below the taps the registers'
       arrivals ran evenly over 0.165 ns (late arrivals at slow in the flow's
       extraction) across 156 leaf buffers, all ``buf_8``. A ``buf_4`` ahead
       of an early leaf adds about 0.145 ns and moves it to the latest (run
       034, trial 1); the same leaf buffer swapped for a ``buf_4`` in place
       adds 0.040 to 0.071 ns (trial 2). The electrical ECO so resizes every
       leaf whose earliest register arrives more than 0.140 ns before the
       trellis's latest, unless the estimate reads more than 0.150 ns of slew
       at its output: 14 leaves in run 033, whose flow extraction then read
       0.141 ns of spread (0.165 before), setup and hold unchanged, and the
       worst resized leaf's slew 0.148 ns at slow. The own check read 0.132
       ns at slow, 0.095 ns at typical and 0.072 ns at fast.
     - Runs 021, 026 and 027, tree stage and own clock check; runs 030,
       031, 033 and 034.
   * - F21
     - Clock gates' hookups crossed row M over a memory. The tree stage put
       a gate's hookup repeaters on the straight line from its tap's driver
       to the gate; in run 021 three hookups crossed row M over TB0, whose
       memory closes Metal2 and Metal4, and the router took the net into
       ``clk_core_to_14381_3`` round through a channel, 863 um of wire for
       271 um between the repeaters: 192.2 ps of slew at its input at slow
       (limit 180 ps), and in run 026 198.8 ps, with
       ``trellis_group_gate_gate_A_trunk_5/A`` at 187.0 ps.
     - Fixed in run 027. A hookup that changes band passes through the
       channel of row M that adds the least way, from the row's edge on one
       side to its edge on the other, and its repeaters stand along that
       path. Every clock-tree pin passed the own clock-slew check at every
       corner and mode (worst 161.4 ps at slow, 125.6 ps at typical).
       Open again in run 028: ``trellis_group_gate_gate_A_trunk_5/A`` read
       217.6 ps at slow and 176.7 ps at typical, since the ECO routes the
       clock nets again and the trunk net into it came back at 0.207 pF
       against run 027's 0.179 pF. Keeping the clock nets' wires through the
       ECO (run 023 stopped on DRT-1231) or shorter trunk segments are
       untried.
       The cause was in the tree stage: a climb from band B's middle to band
       A's had one stage for 408 um (``trellis_group_gate_gate_A_trunk_4``,
       from y 601 to 193 um over row M), since a repeater stood only where
       the climb leaves row M on the far side. Fixed again in run 030: a
       repeater also stands where the climb reaches row M, when the own
       band's middle is far from it (at y 408 um there), and the padding
       repeater at the trunk's start that kept the stage count went. Every
       clock-tree pin passed the own check at every corner and mode (worst
       134.7 ps at slow, at a register's clock pin; 80.1 ps at typical), the
       ECO's reroute of the clock nets included.
     - Runs 021, 026, 027, 028 and 030, own clock-slew check.
   * - F22
     - The ECO's reroute of the whole block moved its result away from its
       estimate. Its repairs are judged on the first route's extraction, with
       the nets that they change estimated; the fresh global route then lays
       every net anew, and some nets come back longer than either. In run 027
       the ECO estimated -0.497 ns of setup and read -0.827 ns extracted; a
       ``nor2_2`` on the worst path (``trellis.cell2966``) drove 0.232 pF
       with 1.49 ns of slew, and sign-off found 49 slew and 5 capacitance
       pins at slow. Runs 021, 026 and 027 read -0.616, -0.897 and -0.827 ns
       extracted after the reroute, from estimates within 0.38 ns of each
       other.
     - Tried in runs 028 and 029; open. After the first pass, a touch-up pass
       repairs the extracted layout as it stands: crossing buffers, design
       rules, setup by sizing and pin swaps, and hold, with every net at its
       extracted parasitics but those that the repair changes. The nets that
       it touches get new guides from an incremental global route, every
       other net keeps its guides from the first pass's route, and the block
       is routed again inside them. On run 027's routed database (run 029,
       trials outside the chain to GDS) one round took setup from -0.827 to -0.533
       ns extracted, within 0.048 ns of its estimate, and the pins over
       their limits at slow from 54 to 12, with no router violation. A
       detailed route of the touched nets alone, in the wiring of the rest,
       stopped with a pin that the wires left without access (DRT-1231). A
       second round read -0.518 ns and 16 pins and was not kept; the resizer's
       sizing stops near -0.485 ns on this placement in either round, and
       adding buffering and cloning to it reached -0.474 ns (estimate only).
       Run 028 made one round on its first pass's result (-0.617 ns
       extracted, 58 pins): estimate -0.470 ns, extracted -0.661 ns with 23
       pins, so the round was not kept and the first pass's layout went on.
       The detailed route inside the kept guides still lays every wire anew,
       and the loop's nets move with it (estimate error -0.191 ns there,
       against -0.048 ns in the trial). Open: a route that keeps the
       untouched nets' wires would hold the rest of the layout, but needs the
       pins that the old wires block freed first (DRT-1231 above). Run
       028's sign-off, on its first pass's layout, read -0.438 ns. A round
       with design rules and hold alone on run 028's first pass (run 029,
       trial 5) touched 155 nets, took the pins from 58 to 21 and read
       -0.631 ns against -0.617 (estimate error -0.057 ns): not kept under
       the rule that a round loses no setup. In run 030 the round was kept:
       52 pins over their limits at slow before it, 740 nets touched,
       estimate -0.599 ns, extracted -0.616 ns against the first pass's
       -0.662, and 15 pins after it; sign-off read -0.478 ns and 8 slew and
       7 capacitance pins at slow (F17). The electrical ECO that follows
       since run 033 buffers those nets by their routed detours, which the
       round's resizer reads as short, and left none (F17).
     - Run 027's ECO; run 029's trials; run 028's ECO and sign-off; runs
       030 and 033.
   * - F23
     - The ECO's global route of the whole block can overflow in the
       stage's own session. In run 030's ECO at b8af571 (no tap balance) it read
       2 overflows on Metal5 (horizontal, 26 and 27 tracks used of 25 and
       26, below TB0's east end near x 730 um, one GCell at y 240 um and one
       at y 155 um) after 50 iterations, and the stage stopped, as the flow
       asks. The same database, saved at that point and routed in a session
       of its own, read none, at 50 and at 100 iterations.
     - Open. Since 8b00c62 an overflow in the stage's session sends the
       saved database to a session of its own for the global route, whose
       guides are read back. In run 032 (run 030's stages 1 to 11, the ECO
       without the tap balance) that session routed without overflow, but
       the antenna repair that follows, back in the stage's session, stopped
       in the global router's maze on the second of two nets that it
       rerouted for its diodes (GRT-0183, heap underflow, ``net20422``), and
       the stage failed. The antenna repair and the detailed route would
       have to follow the global route in that same session; that is not
       written. Run 030's ECO with the tap balance (F20) routed in its own
       session without overflow. The column is a power strap's: in run
       042 (the flow on sign-off's Liberty files) the ECO's global route
       stopped on 2 overflows, and 3 in a session of its own, all in the
       GCell column at x 698.4 to 705.6 um over band A (y 129.6 to 252.0
       um), where the VDD strap on TopMetal1 (x 701.98 to 704.18 um) drops a
       via stack to Metal1 at every rail, each with a 1.93 x 0.62 um pad on
       Metal5, across the buses that band A carries west of TB0's east end;
       run 042's first global route had left 16 GCells one track over there
       (x 698 to 735 um). A strap grid that keeps its straps out of that
       stretch of band A is not tried: it changes every stage from the
       power grid on.
     - Run 030's ECO at b8af571; run 032.
   * - F24
     - The flow and sign-off time the design with different Liberty files.
       The flow reads the kit's standard-cell views (``libs.ref``, revision
       0.1.4); sign-off reads the flow platform's copies, revision 0.1.3.
       On run 033's final layout, with sign-off's slow-corner extraction and
       the functional constraints in one session each, the worst path (the
       trellis loop, ``trellis.metric[5][1]`` to ``trellis.metric[1][0]``)
       reads -0.615 ns with the kit's views and -0.477 ns with sign-off's:
       the data path is 0.148 ns slower (10.443 against 10.295 ns of
       arrival, about 2% in each gate) and the launch and capture clocks
       differ by 0.03 ns. This is most of the gap between the flow's
       extraction (-0.615 ns) and sign-off (-0.477 ns) since run 027, and
       every repair of the flow has judged the loop 0.14 ns more
       pessimistically than sign-off does. The timing models of ``make
       views`` are written with the kit's views, so they are the slower of
       the two for the chip.
       On the same layout, a schedule of clock delays at the leaf buffers of
       the registers (run 035, an estimate without routing) bounds what
       useful skew can give: over the 688 pairs of leaves that paths of less
       than 0.25 ns of slack join, the best schedule reads -0.503 ns with delays
       of up to 0.15 ns and -0.49 ns without a bound, against -0.615 ns, in
       the flow's timing: the loop's register cycles have a mean slack below
       zero whatever the clocks do.
     - Open, tried and not taken. Run 042 read sign-off's Liberty files at
       every stage (fee0f30): the loop looked better after the trees
       (+0.435 against -0.244 ns in run 040 with the kit's views) and on
       global routes (-0.116 against -0.699 ns), but detailed routing took
       1.0 ns from the global route's figure, the ECO's sizing stopped at
       -0.554 ns against run 040's -0.441 ns in the kit's views (about 0.14
       ns slower), and the ECO's global route stopped on an overflow (F23).
       The flow keeps the kit's views, as in run 040. A trial in one stage
       (run 036: the electrical ECO on sign-off's views, with the touch-up's
       sizing) read
       -0.478 ns on run 030's ECO database with the flow's extraction, as
       sign-off did, and -0.454 ns estimated after sizing 37 cells, one of
       them legalized 133.7 um away; its detailed route left a clock trunk
       net open, which that stage does not mend, so it kept its input and
       the extracted figure is unknown.
     - Run 033's final layout; runs 035, 036, 042 and 044.
   * - F25
     - A state metric's fanout is spread over the whole trellis, and copies
       of the register do not gather it. Each state metric feeds a candidate
       adder in each of the eight destination states and the compare terms
       of every pair of states, which the destinations share; on the loop's
       worst path at the tree stage its buffer tree takes 1.87 ns of six
       stages (run 030), and each register's first gates past that tree
       (35.7 of them) spread over a box of 1,016 x 324 um. With two copies,
       each read by four destination states (runs 037 and 039), each
       copy's 25 to 26 gates spread over 1,076 x 266 and 822 x 296 um: the
       placer does not part the halves, and the tree keeps its stages and
       its delay (1.90 and 1.78 ns). The loop's slack at the tree stage
       moved by +0.21 and -0.05 ns against run 030 on one netlist whose
       placements differ by band A's height. A copy for each destination
       state removes the shared compare terms but, mapped for delay as the
       loop is, takes 471,500 um2 for the trellis and a die far over the
       ceiling; mapped for area it fits (start 0.524) but reads -0.715 ns
       after placement repair (run 038), the shared compare offsets
       (``branch_diff_reg``) and the next metric's fanout to eight copies
       taking the delay that the copies saved. Four copies start at 0.543,
       over the floorplan check's 0.53. The loop is limited by its wires,
       not its gates: on run 030's database after the trees, with the wires'
       resistance and capacitance set to zero (pin loads alone, ideal
       clocks, placement estimate), its worst path reads +2.655 ns, its
       gates taking 4.29 ns of the 7.5 ns cycle; the 3.1 ns between that
       and sign-off's -0.477 ns of run 033 are the wires of its spread and
       the clock tree's skew. A placement that gathers the
       loop's cells is what the next attempt needs, where the fences of runs
       007 to 009 failed.
     - Open, not taken: the RTL stays at 0a0748a. The larger die of the
       two-copy trials also moved row S and the correlator against TB0's
       east end, and both their global routes stopped on overflows there
       (10 and 106), where F23 found two.
     - Runs 030, 037, 038 and 039 (``runs/037-state-metric-copies.rst``);
       the zero-wire reading is a scratch script on run 030's database.
   * - F26
     - Sizing on the routed layout gains less than routing its nets again
       loses. The loop's worst paths at sign-off end in weak gates on long
       wires (run 040: a ``nand3_1`` driving 51 fF at 0.753 ns of slew), and
       the ECO's setup repair stops after three passes. On run 040's
       electrical-ECO database with sign-off's Liberty files, sizing and pin
       swaps until no gain estimated -0.097 ns on the extracted wires (141
       cells). A setup ECO that placed only the resized cells again and
       routed only their nets read -0.576 and -0.533 ns once extracted
       (estimates -0.402 and -0.262 ns, against -0.477 ns before): the 605 to
       675 nets routed again in the wiring of the dense trellis came out
       longer than their first routes.
     - Open, not taken. Two more trials kept the touched nets' wires and
       let the router join the moved pins (no open net, no violation): -0.496
       ns with sizing and pin swaps, -0.514 ns with sizing alone and moves
       of at most 5 um, against estimates of -0.262 and -0.321 ns. The
       router's repair around the resized cells reaches untouched nets,
       clock leaves among them (a launch register's clock slew 0.146 against
       0.057 ns). The ECO keeps its three passes of sizing.
     - Run 043 (``runs/043-setup-eco-trials.rst``).
   * - F27
     - The trellis loop cannot have a near-square region inside the frozen
       outline. Its cells (26,894, 294,608 um2 in run 040) need about
       750 x 750 um at the placement density, and band B is 455 um high
       between rows N and M. Rows N and M hold 1,797.6 um of memories each
       (784.48 + 596.48 + 416.64) in a core 2,090.4 um wide, so neither row
       can leave a gap of more than 292.8 um less the keep-outs, and a
       square region would need about 750 um clear in both at the same
       place. Moving macros of rows M and N toward the ends gives band B at
       most that gap's width in extra height; the loop's fence stays about
       1,419 x 412 um (run 040's virtual fence).
     - Superseded by F35. The premise, a frozen arrangement of unturned
       memories in three rows, no longer holds: since a0e965b the middle row
       is gone, the input buffers stand upright at the west end, and the loop
       has a region of 850.56 x 659.88 um between FM0 and FM1. Up to run 040
       the loop kept band B's full height between FM0 and FM1.
     - Run 040's floorplan report; the memories' sizes in the kit's views.
   * - F28
     - ``make signoff`` ended with "sign-off and own checks passed" while
       both verdicts were SIGNOFF OPEN, in runs 033 and 040. The sign-off
       driver counted only a non-zero exit of the signoff command, which
       exits 0 on SIGNOFF OPEN as it does on SIGNOFF PASS.
     - Fixed. The driver reads each revision's verdict from its run's
       ``report.json`` and log (``scripts/signoff_verdict.py``) and prints
       both verdicts and every open key. ``make signoff`` fails unless both
       verdicts are SIGNOFF PASS and every own check passes. A missing,
       unparsed or stale report fails.
     - ``make check-verdict-inputs``: the reader passes a hand-written PASS
       report and fails an open, a missing, a truncated and a stale one. On
       a copy of run 040's sign-off both verdicts read SIGNOFF OPEN (setup
       -0.477 ns) and the driver ended with exit 1 and ``NOT SIGNED OFF``.
   * - F29
     - Revision B's scan shift, X check, targets, clock and clock-slew checks
       ran on A's database and RTL in runs 033 and 040. Only B's own sign-off,
       the XOR against A and B's spare coverage read B's layout, yet the
       README and the release notes reported every own check for both
       revisions. B rewires a scan flop and its router moves other nets'
       wires, so A's results do not stand for B's layout.
     - Fixed. The driver runs each of these checks on B's final database,
       the parasitics of B's sign-off and B's patched RTL, under log names
       ending in ``_revb``. The scan shift and X check scripts take the
       database or design list and an output folder for this.
     - B's own checks in the run of record. On run 040's revision B
       database, run after the fix and outside a run of record, every one
       passed (trellis skew 0.133, 0.094 and 0.072 ns and clock-tree slew at
       most 149.1, 97.1 and 81.2 ps at slow, typical and fast).
   * - F30
     - Three mutants break rules that the specification states, and the bench
       had no assertion on any of them: FM0's macro enable not held off by
       ``scan_en`` and ``ib_read[3]`` stuck at 1 (both survivors of the
       default draw), and the correlator's clock-gate enable stuck at 1 (seed
       2, which the signoff command proves equivalent, since only a
       power-saving enable changes). A fourth, ``acs_free`` stuck at 1 in
       ``acs_waiting`` (seed 2), was called equivalent in the README although
       the command's proof did not finish.
     - Bench assertions could not be added: sign-off's design check fails a
       bench that reaches inside the design, a bind included (bench/inside),
       and the mutants run on a flat netlist. The rules are proved on the RTL
       instead (``make formal``, SBY on smtbmc z3): ``scan_en`` holds all ten
       macro enables off, an IB is read only at a correlator request, the
       clock gates of the correlator, the ACS control group and the output
       unit are closed while their unit is idle, and, by k-induction from
       reset, ``acs_waiting`` is unchanged with ``acs_free`` held at 1.
       Sign-off's mutant figures do not change with the proofs. Mutants 15
       and 21 of the default draw and mutant 25 of seed 2 (``acs_free``)
       still count as survivors there, because the bench does not kill them.
       ``make formal`` is not in CI.
     - ``make formal``, and ``make formal-fails``, in which each rule's
       proof fails on its mutant and the ``acs_waiting`` proof fails without
       its reset. Signoff mutants, the same before and after the proofs: 28
       of 30 in the default draw (run 040), 29 of 30 in seed 2 (at 5c6971d),
       control 20 of 20.
   * - F31
     - Revision B's guards passed bad layouts. The XOR accepted any change
       on the power grid's layers (TopVia1 to TopMetal2), the spares check
       reported removed or moved spares without failing, and the ECO
       sessions, B's included, only reported router violations and antenna
       nets.
     - Fixed. The XOR reads the kit's layer table at run time and only
       reports differences on Metal1 to Metal5 and Via1 to Via4. Every other
       drawn layer must match, and a layer that the table does not name
       fails. Given A's database, the spares check fails where a spare of A
       was removed, moved, resized or rewired other than as B's ECO report
       names. The timing ECO, the electrical ECO and B's ECO stop where the
       detailed router leaves violations or antenna nets.
     - ``make check-revb-bad-inputs``: a box on Activ, one on TopMetal1 and
       one on layer 250/0 each fail the XOR, and a moved spare, a resized
       spare and a B report without the tail tie-high each fail the spares
       check. ``make check-eco-bad-inputs``: each ECO script's route
       acceptance fails on a marker report and an antenna report with one
       entry each.
   * - F32
     - The timing ECO routed the whole block again and kept its result
       whatever it was, even where setup, hold or slew got worse, and its
       results moved by tenths of a nanosecond between runs.
     - Added. The stage compares its result with the routed database's
       extraction at each corner: setup WNS and hold WNS over all clocks (0
       where met) and the counts of pins over their slew and capacitance
       limits. Where any figure is worse it writes the routed database as
       its output and reports ``eco_result passed_on`` with the reason. WNS
       is judged per corner across all clocks, because a rule per clock
       would have refused run 040's ECO for clk_ctrl's hold at slow (0.298
       to 0.281 ns, met both times). The decision inside the stage's own
       session, with the copy of the routed database, has not yet run end to
       end, because the timing ECO takes about 1.6 h. A run of record will
       show it.
     - ``make check-eco-bad-inputs``: the rule keeps run 040's ECO result
       (setup at slow -1.128 to -0.616 ns, ``eco_result kept``) and passes on
       each result made worse by one figure. The ECO stage's report in the
       run of record.
   * - F33
     - The data slew limit was 1.000 ns while its written reason, an eighth
       of the 7.5 ns period, gives 0.9375 ns. The worst pin of runs 033 and
       040 (``trellis.cell8396/B``, 0.977 ns at slow) passed only in that
       gap.
     - Fixed. The limit is 0.9375 ns, as its reason says. Run 040's layout
       does not meet it: timed again with 0.9375 ns, sign-off's electrical
       check fails with 5 pins over at slow, ``trellis.cell8396/B`` the
       worst. ``make slew-margin`` lists the pins within 5% of the limit or
       over it from sign-off's reports, and the integration notes name them.
     - Sign-off's electrical check in the run of record; ``make
       check-slew-margin-inputs``.
   * - F34
     - The integration notes gave the block the whole 3% IR budget and did
       not say whether the GDS holds metal fill or which mode the timing
       models cover. Some README figures named neither run nor tool (44,041
       cells), and the spare share did not state its denominator.
     - Fixed. The integration notes give the block's static drop per rail
       (run 040: VDD 7.50 mV or 0.62%, VSS 6.85 mV or 0.57%) and the 2.38%
       and 2.43% left to the chip's grid, state that the GDS holds no fill,
       and that the models cover func at the slow, typical and fast corners.
       Every README figure names its run and tool, and the spare share is
       given over the 57,962 standard cells (3.28%) and over all 105,808
       instances (1.80%).
     - The README and integration notes, taken from the run of record.
   * - F35
     - Up to run 040 the loop stood in band B, 455 um high between the
       north and middle memory rows. Its cells spread over 1,755 x 612 um
       and its wires took about 3.1 ns of the period (F25, F27), and a
       destination state's compares and select lay spread across the loop
       instead of by its register (on run 040's worst path the select took
       2.75 ns).
     - New macro arrangement (a0e965b). The middle row is gone. Each of a
       north and a south edge row holds a term buffer, a metric buffer and
       a reorder buffer, and the four input buffers stand upright at the
       west end in two facing pairs. The loop has one region between FM0 and
       FM1, 850.56 x 659.88 um (1.29:1), as wide as its cells need at a
       density of 0.525 at the start. A box for each destination state
       inside the region was tried and made the loop worse. Synthesis shares
       the compare terms of each pair of metrics among all eight states, so
       those cells stood in the shared strip and each compare took two long
       hops. With the state boxes the loop read -0.375 ns after placement
       repair and -1.730 ns after the trees, against +0.293 ns after
       placement repair with one region (floorplan trials of arrangement
       loop_middle, runs 045 and 047). The boxes stay in the flow as an
       option (``loop_groups``) and are off.
     - Run 048 (fourth attempt, the region moved to 300 um from the east
       edge by 2e41871): loop density 0.574 after repair and 0.579 after
       the trees; the loop's box 861.1 x 669.1 um after repair (F25: 1,755
       x 612 um), its longest net 1,264.5 um, the select's longest net
       624.5 um; the loop's slack +0.298 ns after repair, +0.501 ns after
       the trees (run 040: +0.269), +0.087 ns on global routes and -0.619
       ns extracted before the ECO (-0.650 ns after the ECO's first pass).
       The region holds up to the global route and is lost in detailed
       routing: on the worst extracted path the capture clock arrives
       0.240 ns before the launch clock, inside the stock subtrees below the
       trellis taps (trellis skew 0.251 ns after the trees), and the
       metric's fanout buffers drive up to 0.152 pF. Next: balance the
       trellis registers below the taps (the tree stage's 0.251 ns against
       run 040's 0.210 and the own check's 0.150), and judge the loop's nets
       on the routed layout before the ECO. Placement picture
       ``runs/048-placed.png``.
   * - F36
     - The upright input buffers at the west end leave the correlator, the
       term buffers' port logic and the input unit a block beside them and
       strips of 118 um above and below them, which the pass-through bus
       and the sample ports cross too. Run 048's correlator lane 0 lost 2.3
       ns between the global route and the extraction (-0.526 to -2.799 ns)
       on gates of unit drive strength driving 50 to 100 fF, its nets
       detoured round the congested strip under the columns; its clock tree
       took leaves across both strips (0.416 ns of slew at one tree pin and
       0.231 ns at ``tb1.rdata[4]``'s clock pin after the trees, against a
       limit of 0.180), and IB0's and IB1's clock pins lie 210 um inside
       channels closed to cells.
     - Moving the loop region 176 um east took the first global route from
       14,746 overflows to 48, and 0.25 on Metal3 with Metal5 unreserved to
       none (7838ebe); each upright memory's clock pin has a buffer of its
       own (57bcf4b). Not yet changed: a region for the correlator beside the
       columns, the pass-through bus and sample ports out of the lower strip,
       and the trees' west taps placed in the strips rather than on the
       band's middle line, which runs through the columns.
     - Run 048: extracted before the ECO -2.799 ns on lane 0 (global route
       -0.526), -3.625 ns after the ECO's first pass, whose sizing read
       -0.583 ns on Steiner estimates and -2.793 ns once legalized; the
       next run's global route against extraction for the correlator's worst
       endpoints, and its own clock and clock-slew checks.
   * - F37
     - The west end has too little room for what must stand beside the
       upright memories. A region that holds the correlator beside the
       columns (the first item left open in F36) leaves the BMU, the term
       buffers' port logic and the tree's buffers a strip of 143 um and the
       strips above and below the memories, and needs the loop region 160 um
       further east, under the north row's pins and port gap. Trees split
       in both directions (the third item) read less skew and slew but add
       buffers where the rows are full. In those attempts the tree stage's
       legalizing, the passes after its hold repair (750 to 1,000 buffers,
       the worst misses at memory data pins inside the keep-outs and
       channels) among them, moved over 1,000 cells by more than 50 um
       (attempts 3 and 4), and setup at the stage's end read 2 to 7 ns
       worse than after its first setup repair.
     - The correlator region (``correlator_fence``) and the two-way tree
       split (``tree_split both``) stay in the flow as options and are off.
       The loop region stays 300 um from the east edge and the pass-through
       bus under the memories. Each upright memory's own clock buffer now
       hangs on the net of its tree that brings its clock within 0.04 to
       0.20 ns of its capture registers (0.21 to 0.67 ns late in run 048). The
       ECO's touch-up round is off (``touch_rounds`` 0), and when on it
       stops after 45 minutes. Next, in this order: let the ECO pass the
       routed database on when its reroute leaves antenna nets, as its keep
       rule does for a worse result, so that a run reaches sign-off; split
       the trellis group's tree in both directions while the other groups
       stay on the band line, since the loop's worst extracted path has
       0.283 ns of skew; place the hold buffers of memory data pins at the
       channel ends before legalizing them, or legalize the tree stage's
       additions by incremental global placement; give the correlator's
       partial sums and their lanes room together, since their nets lose
       0.5 to 0.9 ns between global route and extraction; and add spare
       groups near the HALVE loads for revision B.
     - Run 049 (``runs/049-west-end-and-clock-trees.rst``): with the region,
       the BMU read -4.188 ns after the tree stage (second attempt), and the
       global route overflowed 227 and 1,137 times in the north band
       (third and fourth); two-way trees on run 048's placement read 0.179
       ns of trellis skew, 0.086 ns of clock-pin slew and -9.350 ns of setup
       after the tree stage. Sixth attempt (run 048's floorplan and trees,
       2bf284b and c65edbf): +0.327 ns after the tree stage (loop +0.502),
       -0.725 ns on global routes with no overflow, -1.461 ns extracted
       before the ECO (correlator partial sums; loop -0.555 ns), hold -0.252
       ns at fast; the ECO's reroute left three antenna nets and the stage
       stopped. Continued with the ECO's repair off, the electrical ECO's
       result was not kept, revision A signed off alone read SIGNOFF FAIL
       (setup -1.228 ns, hold -0.225 ns fast, 185 slew pins, clock-pin
       slew 409 ps at typical; DRC, LVS, antenna and IR pass), and
       revision B's ECO found no spare group near the HALVE loads that it
       could take and keep every site within 80 um of another.
   * - F38
     - The integration notes asked the chip to advance each clock by its own
       mean arrival at the block's registers (Clocks) and to bring each
       ``clk_ctrl`` edge to its port within 0.1 ns of the coinciding
       ``clk_core`` edge (Clock alignment). The tree stage delayed
       ``clk_ctrl`` only until its crossing registers matched
       ``clk_core``'s, so the two means stood 0.373, 0.239 and 0.164 ns apart
       at slow, typical and fast (run 033), and no chip could follow both.
       Following the first moved every crossing by up to 0.373 ns against its
       constraints; following the second moved the AXI budgets by as much.
       The own clock check printed the crossing skew without a limit.
     - The chip advances ``clk_core`` and ``clk_ctrl`` by one amount,
       ``clk_core``'s mean. The tree stage delays ``clk_ctrl`` at its root
       until the mean over its registers is ``clk_core``'s, the constraints
       give every port on ``clk_ctrl`` 0.1 ns more on both sides of its
       budget (``ctrl_offset``, func and shift), and the own clock check
       fails where the two means differ by more than that at any corner.
     - Run 050 (``runs/050-one-clock-delivery.rst``): the check failed at
       every corner on the tree database of the flow before the change
       (offsets -0.198, -0.161 and -0.133 ns) and passed on run 050's
       (+0.033, -0.022 and -0.042 ns, placement parasitics). On run 050's
       final layout sign-off's means are 2.167 and 2.144, 1.373 and 1.344,
       0.935 and 0.916 ns at slow, typical and fast (offsets -0.023, -0.028
       and -0.019 ns), and the sign-off of revision A passes hold at every
       corner (+0.014 ns fast). Its setup, electrical and clocks checks fail
       for other causes, listed in the run record.
   * - F39
     - With the clocks delivered as F38 gives, run 050's layout misses at the
       west end and in its ECOs. The tree stage re-hangs a register over the
       slew limit on another leaf up to 150 um from that leaf's driver, and
       then splits a leaf with a buffer at its sinks' centroid, which the
       legalizer can move across the upright memories
       (``sample_input.ant0_addr[6]`` on a ``buf_8`` 560 um away); 29 tree
       pins read over 180 ps at slow and three register clock pins 257 ps at
       typical. Five sample-input port registers arrive up to 0.634 ns after
       ``clk_core``'s mean. The timing ECO's full reroute read 0.88 ns worse
       than its estimate, and the electrical ECO's data buffers turned a
       0.76 ns clock skew at ``correlator.y[1][11]`` into a hold miss, so
       neither result was kept and 169 slew pins stay over the limit.
     - Not yet changed. Next, in this order: place a split leaf's buffer at a
       free point beside the sinks over the limit, and re-hang a register only
       where its new leaf's sinks stand within reach of it; check the port
       registers' arrivals after the re-hang and the splits; give the
       electrical ECO a hold repair on the cells that it adds; route only the
       nets that the timing ECO touches, as the electrical ECO does; then the
       remaining steps of F37 (the trellis group's tree split both ways, room
       for the correlator's partial sums).
     - Run 050 (``runs/050-one-clock-delivery.rst``): sign-off of revision A
       (setup -0.697 ns, the loop -0.408 ns; hold +0.014 ns fast), the own
       clock and clock-slew checks, and the ECO reports.
   * - F40
     - Run 050's final GDS breaks the antenna rule on one net in both
       revisions: ``ib1.macro/A_ADDR[7]`` (``net18229``) reads a cumulative
       ratio of 253 on Metal4 against the technology LEF's 200, counted with
       the memory's own wire and gates and with a driver or diode counted
       only from the metal layer that joins it. The memories' abstracts give
       only their pins' Metal2 wire, so the flow's ``check_antennas`` and the
       signoff command's antenna check passed it, and the kit's own antenna
       deck counts a driver that only a higher metal joins. The memories' own
       wire can take about 41% of the limit, so the repair's ratio margin
       does not reach such nets, and a new route moves the fault to others.
     - The routing stage puts an ``sg13g2_antennanp`` beside each memory
       input, in a 12 um band along the memory's pin edge that the keepout
       leaves free for them, and beside each gate that a memory output
       drives, before global routing (``flow/diodes.tcl``); the timing and
       electrical ECOs add one wherever their edits put a new gate or memory
       pin on such a net. A stage after the electrical ECO (``12_eco_ant``)
       runs the stricter count on that database's GDS and puts a diode beside
       each gate that it marks, routing only those nets again, since the
       count also marks gates away from the memories that ``check_antennas``
       passes. ``scripts/check_antenna.sh`` runs the stricter count on each
       revision's GDS as an own check of ``make signoff`` (``make
       check-antenna``), and fails on any marker.
     - Run 060 (``runs/060-memory-diodes.rst``): the check fails on a
       memory with a 200 um Metal2 wire on ``A_ADDR[0]`` and no diode, and
       passes on the memory alone (``make check-antenna-gds-inputs``). On run
       060's final GDS without the antenna stage it read no marker at a
       memory and 24 at three other gates in each revision; with the stage
       it reads no marker in either revision, and both revisions read
       SIGNOFF OPEN in ``make signoff``.
   * - F41
     - The routing stage takes the keepout's placement blockage off a 12 um
       band along each memory's pin edge for the memory inputs' diodes (F40),
       so the bands' sites count as placement sites. In run 060 those in the
       channels between the upright memories ib0 to ib3 lie up to 251.6 um
       from a complete spare group (limit 80) in the targets and spare checks
       of both revisions, and the electrical ECO put 23 buffers at memory
       data outputs in the bands. A blockage cannot stay over the fixed
       diodes, since the placer's check then reads them as cells outside the
       rows.
     - Open. A trial that legalized the ECOs' new cells with the bands
       blocked moved the buffers at ib2's and ib3's outputs 153.5 to 252.7 um
       from their pins, so it is not in the flow. Spare groups within 80 um
       of the channels would meet the reach.
     - Run 060's record: the checks' figures, a probe with the bands
       blocked (66.3 um) and the trial.
