Runs
====

Timing is at slow_1p08V_125C with the specified uncertainties and 5% derates,
clk_core unless named. Placement runs use ideal clocks and placement
parasitics. A dash means the run did not reach the stage that gives the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - 001a, row M channel 40 um
     - fcc6f95
     - repair after placement
     - -0.10
     - -1.38
     - -
     - 8,875 (trial global route)
     - -
     - 692,010
   * - 001b, row M channel 120 um
     - flow/config.tcl after fcc6f95
     - repair after placement
     - -0.012
     - -0.012
     - -
     - about 18% lower than 001a (20-iteration trial)
     - -
     - 688,893
   * - 003, clock trees and global route
     - flow/cts.tcl, flow/route.tcl (first versions)
     - global route, stopped with congestion
     - +0.033 after the tree
     - 0
     - +0.050 (fast)
     - 10,600 (84% in row M)
     - -
     - 743,879 after the tree
   * - 004, bands held in global placement
     - 569363d
     - global route, stopped with congestion
     - -0.353 after the tree
     - -
     - +0.050 (fast)
     - 2,751
     - -
     - 766,328 after the tree
   * - 005, lower global-route reserves
     - 569363d and the changes of 92b0e8f
     - detailed route, 0 violations (no database kept)
     - -0.245 after the tree; -2.049 after repair at global route
     - -
     - +0.049 (fast) after the tree
     - 0
     - 0
     - 764,648 after the tree
   * - 006, routed, ECO, GDS, sign-off run
     - 9775b38
     - full sign-off run, SIGNOFF FAIL
     - -1.672 (sign-off); -2.576 extracted before the ECO
     - -103.9 (sign-off)
     - -0.208 (sign-off, fast)
     - 0
     - 0 (router); 57,564 deck markers, nearly all minimum area
     - 778,681 final
   * - 007, synthesis by unit, trellis fence at 70%
     - dceb23e
     - global placement
     - -9.389 before repair (ideal clocks)
     - -
     - -
     - -
     - -
     - 600,160 placed
   * - 008, fence at 62%
     - bdf322a to 2b6095c
     - repair, failed at legalization, then -13.233 at 1,000 um reach
     - -0.524 before legalization
     - -
     - -
     - -
     - -
     - 754,366 after repair
   * - 009, fence at 50%
     - e5ea211
     - repair
     - -9.427 after the last legalization (-0.383 before it)
     - -684.8
     - -
     - -
     - -
     - 715,768 after repair
   * - 010, no fence, designed clock trees
     - 5eb03d4
     - global route, stopped after 80 minutes without converging
     - -0.794 after repair; -1.049 after the tree
     - -7.893 after the tree
     - +0.007 (fast) after the tree
     - not reported
     - -
     - 773,310 after the tree
   * - 011, FM0 in row M, no fence
     - 901e7db
     - global route, stopped after 30 minutes without converging
     - -0.780 after repair; -1.060 after the tree
     - -1.791 after repair
     - +0.021 (fast) after the tree
     - not reported
     - -
     - 700,391 after repair
   * - 012, scan enable buffered
     - afd40f2, f5c3a33 for the trees
     - global route, stopped in the trunk rule's restart loop
     - +0.130 after repair; -0.279 after the tree
     - -1.578 after the tree
     - +0.049 (fast) after the tree
     - restart loop
     - -
     - 760,284 after the tree
   * - 013, trunk rule on trunks only
     - 28859f0
     - routing, stopped in antenna repair (GRT-0232)
     - +0.043 after the tree; -0.487 on global routes
     - 0 after the tree
     - +0.049 (fast) after the tree; -0.234 on global routes
     - 0
     - -
     - 760,377 after the tree
   * - 014, first detailed route since 006
     - d5d5ad2
     - ECO, stopped in its detailed route
     - +0.279 after the tree; -0.221 on global routes; -1.020 extracted
     - -81.4 extracted
     - -0.136 (fast) extracted
     - 0
     - 0 (router)
     - 767,214 after the tree
   * - 015, slew mending on leaves only
     - 58d4fc7
     - detailed route, stopped
     - +0.272 after the tree; -0.207 on global routes
     - 0 after the tree
     - +0.048 (fast) after the tree
     - 0
     - -
     - about 767,000 after the tree
   * - 016, extraction's capacitance in every stage
     - dab710c, clean checkout
     - global route, stopped
     - -0.484 after repair; -1.271 after the tree
     - -57.9 after the tree
     - -0.279 (slow) after the tree
     - 999 after the first pass
     - -
     - 812,330 after the tree
   * - 017, run of record from a clean checkout
     - ebc6975; a5e071d from the ECO on
     - final layout of A and its sign-off run by hand, SIGNOFF FAIL; revision B's ECO stopped (DRT-0206)
     - -1.766 (sign-off); -1.684 extracted before the ECO, -1.948 after it
     - -68.55 (sign-off)
     - -0.248 (sign-off, slow), -0.152 (fast)
     - 0
     - 0 (router); 1 deck marker and 1 open net after the ECO
     - 774,344 final
   * - 018, run of record from a clean clone
     - 4593f0d (8f735fe from the ECO on), ``ROUTE_SETUP_FLOOR=-0.8``, ``ECO_REPAIR=0``
     - final layouts of A and B, sign-off of both
     - -2.045 extracted; -0.714 on global routes (error counter), loop -0.163
     - -120.2 extracted
     - -0.206 (slow), -0.291 (fast) extracted, no ECO repair
     - 0
     - 0 (router), 0 open nets (A; B's ECO left one, mended)
     - 809,787 final
   * - 019, tree and ECO trials on run 018's databases
     - 31b6893 to 9133ff5, scratch worktrees, 3 to 7 threads
     - tree stage and ECO only
     - tree stage: trellis skew 0.740 -> 0.279 ns; ECO estimate -2.045 -> -0.578
     - -
     - -
     - -
     - 24 Metal5 shorts over TB0 in one ECO trial
     - -
   * - 020, run of record from clean clones
     - 9c0a1d4 (stages 1 to 11); 5a7faf0 with ``ECO_REPAIR=0``; B and sign-off at 65e87e2
     - final layouts of A and B, sign-off of both (SIGNOFF OPEN)
     - -0.970 (sign-off); -1.146 extracted; -0.695 on global routes (error counter); repaired ECO -3.524 extracted
     - -49.8 (sign-off)
     - -0.029 (sign-off, typical), -0.027 (fast)
     - 0
     - 0 (router), 0 open nets; B one antenna miss
     - 806,878 final
   * - 021, run of record on a new machine
     - 45914a0 (stages 1 to 11); 066818a (ECO, finishing, B with efd05df's script); sign-off at 951fc8d
     - final layouts of A and B, sign-off of both
     - -0.438 (sign-off); -0.616 extracted after the ECO (estimate -0.467); -1.229 extracted before it; -0.730 on global routes (error counter)
     - -13.66 (sign-off)
     - +0.044 (sign-off, fast)
     - 0 (routing stage and ECO)
     - 0 (router), 0 open nets, 0 antenna nets in A and B
     - 815,105 final
   * - 022, second ECO pass (trial)
     - d751811
     - stopped during the second pass's detailed route
     - -0.443 after sizing, -0.89 estimated once legalized
     - -
     - +0.05 (estimate, fast)
     - -
     - -
     - -
   * - 023, ECO keeping clock wires (trial)
     - 53f4c14
     - ECO's detailed route, stopped on DRT-1231 (ten pins without access)
     - -0.467 (estimate)
     - -
     - +0.025 (estimate, fast)
     - 0
     - -
     - -
   * - 024, design-rule buffers in the ECO (trial)
     - 4ba750b
     - ECO stage only, routed and extracted
     - -0.680 extracted (estimate -0.467)
     - -
     - +0.017 (fast, extracted)
     - 0
     - 0 (router), 0 open nets; 68 pins over their slew or capacitance limit at slow (flow's extraction)
     - 816,342
   * - 025, run 021's flow again from a clean clone (stopped)
     - 7c31dc0
     - stopped during routing, to free its cores for run 027
     - -
     - -
     - -
     - -
     - -
     - -
   * - 026, trellis taps, port registers by net, row M crossing buffers
     - 60dcce4 (every stage, clean clone)
     - final layouts of A and B, sign-off of both (SIGNOFF FAIL on run 021's clocks row, whose item passed)
     - -0.756 (sign-off); -0.897 extracted after the ECO (estimate -0.843); -1.392 before it; -0.693 on global routes
     - -26.48 (sign-off)
     - +0.039 (sign-off)
     - 0 (routing stage and ECO)
     - 0 (router), 0 open nets, 0 antenna nets; 23 slew and 2 capacitance pins at slow
     - 819,419 final
   * - 027, run of record and release run
     - f7a8b38 (every stage, clean clone); sign-off at 63cf397 (pending rows only)
     - final layouts of A and B, sign-off of both (SIGNOFF OPEN), views of both
     - -0.665 (sign-off); -0.827 extracted after the ECO (estimate -0.497); -1.354 before it; -0.707 on global routes (error counter)
     - -25.5 (sign-off)
     - +0.051 (sign-off, fast)
     - 0 (routing stage and ECO)
     - 0 (router), 0 open nets, 0 antenna nets; 49 slew and 5 capacitance pins at slow
     - 818,933 final
   * - 028, the ECO's touch-up pass (closure attempt)
     - cb5fa44 (stages 1 to 11, clean clone); ECO from e0b0ac6 and e4bcab4; sign-off at e4bcab4
     - final layouts of A and B, sign-off of both (SIGNOFF OPEN)
     - -0.438 (sign-off); -0.617 extracted after the ECO's first pass (estimate -0.497), touch-up round not kept (-0.661); -1.354 before it; -0.707 on global routes (error counter)
     - -19.64 (sign-off)
     - +0.058 (sign-off, fast)
     - 0 (routing stage and ECO)
     - 0 (router), 0 open nets, 0 antenna nets; 49 slew and 7 capacitance pins at slow
     - 818,980 final
   * - 029, touch-up trials on run 027's routed database
     - e0b0ac6 and drafts of it
     - ECO output only (no sign-off)
     - -0.533 extracted after one round (estimate -0.485), from -0.827; a second round -0.518 (not kept)
     - -
     - +0.036 (fast, after one round)
     - 0 (touch-up route)
     - 0 (router); 12 pins over their limits at slow after one round, from 54
     - -
   * - 030, run of record and release run
     - 4d52114 (stages 1 to 11, clean clone); ECO, revision B, sign-off and own checks at 8b00c62 with ECO_TRELLIS_BALANCE=1
     - final layouts of A and B, sign-off of both (SIGNOFF OPEN), views of both
     - -0.478 (sign-off); -0.616 extracted after the touch-up (kept; estimate -0.599), -0.662 after the first pass (estimate -0.487); -1.128 before it; -0.699 on global routes
     - -13.66 (sign-off)
     - +0.055 (sign-off, fast)
     - 0 (routing stage and ECO)
     - 0 (router), 0 open nets, 0 antenna nets; 8 slew and 7 capacitance pins at slow
     - 824,474 final
   * - 031, trellis tap balance trials on run 028's routed database
     - 6a2c228 and a draft of it
     - ECO estimate (trials 1 to 3); trial 3 routed and extracted
     - -0.499 (trial 1, estimate), -0.590 (trial 3, estimate), -0.641 (trial 3, extracted)
     - -
     - +0.022 (trial 3, fast)
     - 0 (trial 3)
     - -
     - -
   * - 032, the ECO without the tap balance (stopped)
     - 8b00c62, on a copy of run 030's stages 1 to 11
     - ECO stopped in its antenna repair (GRT-0183)
     - -0.487 (estimate)
     - -
     - +0.050 (estimate, fast)
     - 2 in the stage's session, 0 in a session of its own
     - -
     - -
   * - 033, run of record and release run
     - run 030's stages 1 to 11 (4d52114) and ECO (8b00c62), copied; electrical ECO, finishing and revision B at 2f04cba; sign-off and own checks at 56c20d0
     - final layouts of A and B, sign-off of both (SIGNOFF OPEN, slack alone), views of both
     - -0.477 (sign-off); -0.615 extracted after the electrical ECO (-0.616 before it)
     - -14.28 (sign-off)
     - +0.049 (sign-off, fast); B +0.004
     - 0 (routing stage and ECO)
     - 0 (router), 0 open nets, 0 antenna nets; no pin over its slew, capacitance or fanout limit at any corner
     - 824,648 final
   * - 034, trellis leaf trials on run 030's ECO database and run 033's first electrical ECO
     - drafts of e725dc5 and 2f04cba
     - estimates only
     - -0.616 (estimate, trial 1), -0.615 (estimate, trial 2)
     - -
     - +0.039 (trial 2, buf_4)
     - -
     - -
     - -
   * - 035, Liberty views and useful skew on run 033's final layout (analysis)
     - run 033's final database, scratch scripts
     - timing only
     - -0.615 with the kit's views, -0.477 with sign-off's; -0.490 with an ideal leaf-level clock schedule (kit's views)
     - -
     - -
     - -
     - -
     - -
   * - 036, setup sizing on sign-off's views in the electrical ECO (trial)
     - a draft of 2f04cba's electrical ECO, on a copy of run 033's build folder
     - electrical ECO routed; open net found, result not kept
     - -0.478 before (flow's extraction, sign-off's views); -0.454 estimated after sizing 37 cells
     - -
     - +0.056 (estimate, fast)
     - -
     - 0 (router); one open clock trunk net
     - -
   * - 037, two copies of the state metrics (trial)
     - 3a8ccac and a scratch change (``runs/037-state-metric-copies.diff`` without band A's floor)
     - global route; stopped on overflow
     - +0.465 after the trees; -0.437 on global routes (``tb0.macro/A_DIN[25]``)
     - 0.000 after the trees
     - +0.046 fast after the trees; -0.122 fast on global routes
     - 10 (global route)
     - -
     - 826,245 after the trees
   * - 038, a copy of the state metrics for each destination state, every unit mapped for area (trial)
     - 3a8ccac and a scratch change, not kept
     - repair after placement; stopped
     - -0.715
     - -45.2
     - -
     - -
     - -
     - 797,578 after repair
   * - 039, two copies of the state metrics, band A at least 126 um (trial)
     - 3a8ccac and ``runs/037-state-metric-copies.diff``
     - global route; stopped on overflow
     - +0.217 after the trees; -0.349 on global routes (``trellis.bmu.pair_term[5][12]``)
     - 0.000 after the trees
     - +0.048 fast after the trees; -0.371 fast on global routes
     - 106 (global route)
     - -
     - 828,364 after the trees
   * - 041, placement target density 0.70 (trial)
     - eb5c6c0 and ``place_density`` 0.70, not kept
     - clock trees; stopped in the global route
     - +0.181 after repair; -6.863 after the trees (correlator), the loop -0.168
     - -
     - +0.032 fast after the trees
     - -
     - -
     - 803,197 after the trees
   * - 040, the release run from empty (run of record)
     - 3a8ccac
     - sign-off of both revisions and the own checks
     - -0.477 (sign-off, slow); -0.615 in the flow's extraction
     - -14.28 (sign-off)
     - +0.049 fast (A), +0.004 fast (B)
     - 0 (routing stage and ECO)
     - 0 (router), 0 open nets, 0 antenna nets; no pin over its slew, capacitance or fanout limit at any corner
     - 824,648 final
   * - 042, the flow on sign-off's Liberty files (attempt)
     - fee0f30, from the global route on at 2c5e2f3 (Metal5 unreserved)
     - ECO; stopped on its global route's overflow (2, 3 in a session of its own)
     - +0.435 after the trees; -0.116 on global routes; -1.147 extracted after routing; -0.525 ECO estimate (sign-off's views)
     - -
     - -0.087 fast on global routes; -0.053 fast extracted after routing
     - 16 (first global route), 0 (Metal5 unreserved), 2 (ECO)
     - 0 (router)
     - 806,374 routed
   * - 043, a setup ECO after the electrical ECO (trials)
     - 2c5e2f3's ``flow/eco_setup.tcl``, a draft and two scratch variants, on copies of run 040's electrical-ECO database
     - the setup ECO routed and extracted; not kept
     - -0.477 before; -0.576, -0.533, -0.496 and -0.514 extracted after (estimates -0.402, -0.262, -0.262 and -0.321)
     - -
     - +0.056 fast
     - -
     - 0 (router), 0 antenna nets
     - -
   * - 044, run 042's flow from empty at one commit
     - 3cc10bf
     - ECO; stopped by hand
     - the same as run 042, database for database
     - -
     - -
     - 0 (global route)
     - 0 (router)
     - 806,374 routed
   * - 045, loop_middle with per-state boxes (trial)
     - working tree before a0e965b
     - the trees
     - -1.730 (loop)
     - -56.73
     - +0.046 (fast)
     - see the record
     - -
     - 879,710
   * - 046, loop_west with per-state boxes (trial)
     - working tree before a0e965b
     - the trees; stopped on DPL-0036
     - -0.445 after repair (loop)
     - -4.34 after repair
     - -
     - -
     - -
     - 782,384 after repair
   * - 047, loop_middle with one loop region (trial)
     - working tree before a0e965b
     - repair; the trees stopped at once
     - -5.668 after repair (correlator); loop +0.293
     - -
     - -
     - -
     - -
     - 711,277 after repair
   * - 048, the floorplan without the middle memory row (run of record's attempt)
     - 7838ebe (route), a927f73 (ECO)
     - see the record
     - -0.423 after the trees (correlator); -2.799 extracted before the ECO
     - -69.66 extracted
     - -0.115 (fast, extracted)
     - 0 (global route)
     - 0 (router)
     - 778,517 routed
   * - 049, attempts 2 to 5: correlator region, two-way clock trees (trials)
     - fb05530 to c0de37e
     - the trees; attempts 3 and 4 global route
     - -2.293 to -6.818 after the trees; -3.929 and -4.653 on global routes
     - -
     - +0.045 to +0.050 (fast) after the trees
     - 227 and 1,137 (global route)
     - -
     - 804,033 to 837,030 after the trees
   * - 049, attempt 6: run 048's floorplan and trees, memories' clock buffers matched
     - 2bf284b (to the route), c65edbf (ECO and later)
     - timing ECO stopped on three antenna nets after its reroute; with ECO_REPAIR=0, revision A finished and signed off alone, revision B's ECO stopped (no spare group to take)
     - +0.327 after the trees (loop +0.502); -0.725 on global routes; -1.461 extracted before the ECO (correlator; loop -0.555)
     - -
     - -0.252 (fast, extracted)
     - 0 (global route)
     - 0 (router)
     - 775,458 routed
   * - 050, one delivery of clk_core and clk_ctrl (run 049's floorplan and trees)
     - 5eb2605
     - both revisions to GDS and sign-off; neither ECO's result kept, revision A's GDS is the routed database
     - +0.437 after the trees (loop +0.502); -0.381 on global routes; -0.905 extracted before the ECO; -0.697 at sign-off (correlator; loop -0.408)
     - -18.99 at sign-off
     - +0.014 (fast, sign-off)
     - 0 (global route)
     - 0 (router and sign-off)
     - 776,044 routed
   * - 060, antenna diodes at the memories and the antenna ECO stage (run 050's flow otherwise)
     - 67e4b1e (route to electrical ECO), a440e01 (antenna ECO stage and later); fabac46 (synthesis to trees)
     - both revisions to GDS and sign-off, SIGNOFF OPEN in both; the stricter antenna count reads no marker; spare reach fails in the diode bands (251.6 um)
     - +0.437 after the trees; -0.727 on global routes; -1.248 extracted before the ECO (correlator); -0.672 after the electrical ECO; -0.510 at sign-off (trellis loop)
     - -16.22 at sign-off
     - -0.016 (fast, sign-off)
     - 0 (global route)
     - 0 (router and sign-off)
     - 777,797 after the electrical ECO
