Runs 037 to 039: copies of the state metrics (trials)
=====================================================

The trellis loop's worst sign-off path in run 033 (setup -0.477 ns, slow,
``trellis.metric[5][1]`` to ``trellis.metric[1][0]``) spends 1.65 ns between
the launching register's output and the first compare gate, in a buffer tree
of eight stages: each state metric drives a candidate adder in each of the
eight destination states and the compare terms of every pair of states,
which the eight destinations share. These trials held the state metrics in
more than one register, each copy driving the logic of some destination
states alone, so that each copy's tree would be smaller and nearer its
loads. Each copy sits in a module of its own (``eq_metric_bank``): Yosys
merges registers of equal inputs inside a module (``opt_merge``, with or
without a ``keep`` attribute on the wire or the cell), and keeps them apart
across module boundaries until the netlist is flattened after mapping.

They ran in scratch clones on branches that this history does not keep.
``runs/037-state-metric-copies.diff`` is run 039's change against 3a8ccac
(the RTL, both design descriptions and the floorplan); run 037's change is
the same without ``band_a_height_min``. Each ran ``make signoff THREADS=8``
from an empty build folder on 8 cores. Sign-off's bench, coverage and
mutants checks (``signoff run --only lock,design,bench,mutants,coverage``)
passed on the RTL of runs 037 and 038, with the burst interval and latency
unchanged (312 and 774 cycles) and the same two surviving mutants as the
RTL of record; CI (``bash .ci/run``, empty HOME, fresh clone) passed on run
039's change, 6 of 6 steps.

Run 037: two copies
-------------------

Destination states j and j + 4, which share their branch terms, read the
same copy: copy 0 serves states 0, 1, 4 and 5, copy 1 the others. The
floorplan snaps the die to the site grid, which took it one site over the
specification's ceiling (2,129.76 x 967.68 um, 2,060,907 um2); the change
holds it under the ceiling (``die_area_ceiling_um2``).

::

  1_synth       53,416 cells, 570,034 um2 without buffers (run 030: 51,739,
                553,136), 3,434 flops (3,338); trellis 35,952 cells,
                415,967 um2 (34,467, 399,950)
  2_floorplan   die 2,128.80 x 967.68 um (2,059,977 um2), start 0.520;
                band A 123.06 um high (run 030: 126.00)
  9_repair      setup +0.276 (run 030: +0.217), placement parasitics
  10_cts        setup +0.465 (run 030: -0.244, on the sequencer's error
                counter); the loop's worst endpoint +0.483 (run 030's
                +0.269, read by the same script on both databases);
                trellis skew 0.172 ns
  11_route      global route: overflow 10, all horizontal, each one track
                over, at x 727 to 734 um and y 137 to 259 um, below TB0's
                east end; setup -0.437 on global routes at
                ``tb0.macro/A_DIN[25]``, no loop endpoint among the 20
                worst (all above +0.043); the stage stopped on the overflow
                (200 s)

Run 038: a copy for each destination state
------------------------------------------

With eight copies each destination's candidate adders and compares read
their own registers and share no compare terms with the other destinations.
Mapped for delay with Kogge-Stone adders, as the loop was until then, the
trellis took 41,084 cells and 471,502 um2 of logic, and the floorplan asked
for a die of 2,221.44 x 1,009.26 um, far over the ceiling. With four copies
it would start at 0.543 inside the ceiling, over the floorplan check's 0.53.
Run 038 mapped every unit for area (the trellis then took 338,880 um2) and
started at 0.524 inside the ceiling.

::

  9_repair      setup -0.715, placement parasitics (run 030: +0.217):
                the worst path starts at ``trellis.branch_diff_reg[69]``, a
                compare offset that all eight destinations share, through
                a buffer tree of 1.3 ns, and ends in a chain of seven
                buffers (1.2 ns) that carries the selected metric to the
                copies of all eight destinations; stopped there

The shared compare offsets and the next metric's fanout to eight places
take the delay that the copies saved, and area mapping slows the compare.

Run 039: two copies, band A at least 126 um
-------------------------------------------

Run 037's overflow lay in band A, whose height the density balance had cut
to 123.06 um as the trellis grew; run 039 kept band A at no less than run
030's 126.00 um (band A then starts at 0.509, band B at 0.524).

::

  9_repair      setup +0.295
  10_cts        setup +0.217, the loop's worst endpoint
                (``trellis.metric[0].bank.q[89]``; run 030: +0.269);
                trellis skew 0.148 ns; clk_core insertion 1.779 to 3.698 ns
  11_route      global route: overflow 106 after 50 iterations (Metal2 3,
                Metal3 24, Metal4 17, Metal5 62), at x 680 to 785 um and y
                137 to 281 um, below TB0's east end next to the row M
                channel between TB0 and FM0 (x 784 to 904 um), where the
                correlator's writes to TB (bits of ``corr_tb_wdata`` 368 times
                in the congestion report's net lists, of ``corr_tb_addr``
                29 times) reach
                TB0's pins along its lower edge; setup
                -0.349 on global routes
                (``trellis.bmu.pair_term[5][12]``), the loop's worst -0.197
                (run 030: -0.035); the stage stopped on the overflow
                (1,100 s)

Why two copies gain nothing
---------------------------

A scratch script (not kept) read, at the tree stage, the first gates past the buffers and
inverters of each state-metric register's output (its leaf loads) and the
box around them:

::

  run 030, one copy     96 registers, 35.7 leaf loads each, box 1,016 x 324 um
  run 039, copy 0       96 registers, 25.1 leaf loads each, box 1,076 x 266 um
  run 039, copy 1       96 registers, 26.1 leaf loads each, box   822 x 296 um

The placer does not part the two halves of the trellis: each copy's loads
spread over nearly the same box as the single register's, so its tree keeps
its stages and its delay, and only its load falls by a third. On each run's
worst loop path at the tree stage, from the register's output to the first
compare gate:

::

  run 030   6 buffers and inverters, 1.865 ns
  run 037   5 buffers and inverters, 1.902 ns
  run 039   6 buffers and inverters, 1.779 ns

The loop's slack at the tree stage moved by +0.21 ns in run 037 and by
-0.05 ns in run 039 against run 030's; the two runs have the same netlist,
and only band A's height parts their placements. Both routes stopped on overflows
below TB0's east end, where the ECO's global route of run 030 at b8af571
also met two (design review F23); the larger die moves row S and the
correlator against TB0.

Outcome
-------

Not taken: the RTL stays at 0a0748a, the flow at 3a8ccac. The copies that
would localize the fanout (one per destination) cost more cells than the
52% start leaves room for inside the die-area ceiling, and even then move
the delay to the shared compare offsets and the next metric's fanout (run
038). Design review F25.
