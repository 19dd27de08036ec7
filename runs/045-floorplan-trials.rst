Runs 045 to 047: floorplan trials without the middle memory row
===============================================================

The three-row floorplan held the trellis loop in band B, 455 um high between
rows N and M, where its cells spread over 1,755 x 612 um (design review F25,
F27). These trials took the memories out of the middle of the core: TB, FM
and one 256x32 memory in each edge row, the four input buffers upright in
facing pairs at one end, and the loop in a region between FM0 and FM1 as high
as the space between the rows' keep-outs. Each ran ``make cts THREADS=8`` on
cores 0 to 7 from the synthesized netlist of run 040, which the floorplan
change leaves as it was, in a build folder of its own. The flow ran from the
working tree between 780e095 and a0e965b, not from a commit: the floorplan,
power, placement and tree scripts of a0e965b with the settings below, and
the tree stage's two faults that a0e965b mends (below) still in place.

::

                          045            046            047
  arrangement             loop_middle    loop_west      loop_middle
  loop region             per-state      per-state      one region
                          boxes          boxes
  input buffer channel    60 um          60 um          60 um
  loop density at start   0.55           0.55           0.55
  clock ports             sample gap     sample gap     sample gap
                          (south-west)   (south-east)   (south-west)

In loop_middle the metric buffers stand in the middle of the edge rows with
the loop between them and the reorder buffers at the east end, and the
upright input buffers at the west end; loop_west puts the metric buffers at
the west end, the term buffers beside them and the input buffers at the east
end. The loop region was 811.68 x 659.88 um (1.23:1) in all three, and the
starting utilization 0.519 (0.518 in run 046).

Results
-------

The loop's figures come from ``loop_lines`` (flow/util.tcl) on each stage's
database, at slow with placement parasitics, ideal clocks after repair and
propagated clocks after the trees.

::

                                  045              046              047
  repair, worst slack             -0.375 (loop)    -0.445 (loop)    -5.668 (correlator)
  repair, loop's worst            -0.375           -0.445           +0.293
  repair, cell area (um2)         781,660          782,384          711,277
  repair, loop cells (um2)        396,138          398,642          321,876
  repair, loop density            0.74             0.74             0.60
  repair, loop box (um)           965.8 x 669.1    851.5 x 657.7    838.6 x 684.2
  repair, loop's longest net      1,220.5 um       1,212.7 um       1,119.1 um
  repair, select's longest net    1,076.1 um       1,039.3 um       644.6 um
  trees, worst slack              -1.730 (loop)    stopped          stopped
  trees, cell area (um2)          879,710          -                -
  trees, clock pin slew           0.449 ns         -                -
  trees, trellis skew             0.133 ns         -                -

Run 040 read +0.217 ns after repair (the loop's worst +0.269 after the
trees) on 722,855 um2. Placement pictures, with the loop's cells red and the
other units in their colours (``make picture``): ``045-placed.png``,
``046-placed.png``, ``047-placed.png``.

Per-state boxes
~~~~~~~~~~~~~~~

The boxes held each destination state's metric registers with the gates
that feed them and no other state (2,712 to 2,884 cells a state) and left
the gates that feed several states (4,282 cells, 72,141 um2) to a strip
across the middle of the region. Synthesis shares the compare terms of each
pair of metrics among all eight states, so those terms stood in the strip and
every compare took two long hops, from the metric to the strip and from the
strip to its state. The worst path of run 045 after repair spent 1.82 ns in
the metric's fanout tree and 3.3 ns in the compare, where a ``nand2_2`` took
0.42 ns to drive 84 fF; the compare of run 040's worst loop path after repair
ran on nets of 5 to 25 fF. The placer also raised the boxes' target density to 0.66 to 0.68
(GPL-0302), and repair grew the loop by a third. Runs 045 and 046 are the
only ones that took both arrangements through placement repair into the tree
stage; neither is routed. Run 046's tree stage stopped after 2,040 s on
DPL-0036, with hold buffers, state-metric registers and FM port registers
left without a site in the loop region at 0.74.

One loop region
~~~~~~~~~~~~~~~

Run 047 held every loop cell in the region and nothing else there. The loop
met setup by 0.293 ns after repair, on 321,876 um2 (0.60 of the region), and
its select's longest net was 644.6 um against 1,076.1 in run 045. Lane 2 of
the correlator missed by 5.7 ns: its registers lay in x 142 to 457 um and y
299 to 741 um, along the 20 um rows left between the pin-side keep-outs of
the facing input buffers. The tree stage stopped at once: repair had
buffered IB1's read data, and the stage looked for the registers that
capture a memory's read data among the memory's direct loads only.

Faults found and mended in a0e965b
----------------------------------

- Run 046's tree stage moved the clk_core register ``rb0.rdata[14]_reg`` to a
  leaf of the clk_radio tree, because the leaves of the three port trees
  were kept under one key. Each tree is now keyed by its port.
- Capture registers are found through buffers and inverters.
- The facing input buffers stand 40 um apart, so that their keep-outs meet
  and no cell stands between them.
- The loop region is sized for 0.525 at the start (850.56 x 659.88 um,
  1.29:1): spares, ties and memory port registers that stand in it too took
  run 045's region from 0.550 to 0.598 at detailed placement (floorplan check).
- Spare groups keep each line inside its row's free stretch: legalizing had
  split groups across IB3 in run 045, leaving a site 186.7 um from a complete
  group.
- The clock, reset and scan ports leave through the south row's gap between
  FM0 and RB0 in loop_middle, so that the trees start beside the loop rather
  than under the upright memories; run 045's worst clock pin read 0.449 ns of
  slew after the trees.

Chosen
------

loop_middle with one loop region (a0e965b): the loop's slack after repair
and the select's wiring favour the one region, and loop_west stopped in the
tree stage at the same density. Its first attempt (run 048 at a0e965b)
read, after repair, -0.184 ns on correlator lane 2 and +0.300 ns on the
loop, with 323,595 um2 of loop cells in 561,268 um2 (0.577), a loop box of
932.2 x 661.5 um and a select's longest net of 666.7 um. The floorplan check
on its detailed placement missed once: a site below the upright memories lay
84.2 um from the nearest complete spare group (limit 80). The spare points
were brought to 60 um (aff0750) and run 048 was started again from empty.
A trial global route of run 045's tree-stage database (the route stage's
script with its floor raised, so that it stops after the global route) ran
50 extra iterations without clearing its overflow, dropped the trunks'
rule from four clock nets (GRT-0273) and started over, and was stopped by
hand after about 100 minutes and 61 extra iterations, without a final
figure. No trial global route was made of run 046 or 047; run 048's own
global routes stand for the chosen arrangement.
