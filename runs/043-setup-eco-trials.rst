Run 043: a setup ECO after the electrical ECO (trials)
=====================================================

The flow's worst paths at sign-off end in weak gates on long wires: on run
040's final layout the trellis loop's worst path (``trellis.metric[5][1]`` to
``trellis.metric[1][0]``, -0.477 ns) passes a ``nand3_1`` driving 51 fF at
0.753 ns of slew (0.866 ns of delay), a ``nor3_2`` on 55 fF and a ``nand3_1``
on 44 fF. The ECO stage's setup repair on the extracted layout stops after
three passes over the failing endpoints. These trials sized cells on run
040's electrical-ECO database (``12_eco_drv``, its extraction, sign-off's
Liberty files: -0.477 ns, hold +0.056 ns at fast, as sign-off read), in a
scratch folder on cores 8 to 14.

Estimates without routing (a scratch script: sizing and pin swaps,
``repair_timing -setup -sequence sizeup,swap``, no legalization):

::

  nets of resized cells                      passes          worst (ns)   cells resized
  Steiner estimate, extraction's capacitance  3              -0.224        50
  Steiner estimate, extraction's capacitance  until no gain  -0.008        98
  Steiner estimate, 1.26 x at slow            until no gain  -0.310        211
  their extracted wires kept                  until no gain  -0.097        141

The stage (``flow/eco_setup.tcl`` of 2c5e2f3, stage ``12_eco_setup``) sized,
placed only the resized cells again with every other cell locked, took back
the size of a cell that would move more than a limit, routed only the nets
whose pins moved, extracted in a session of its own and kept the result only
if setup gained at least 0.010 ns with no new hold miss and no pin over its
limits.

::

                               trial A (draft)          trial B (2c5e2f3)
  nets of resized cells        Steiner, 1.26 x at slow  extracted wires kept
  move limit                   10 um, one round         25 um, three sizing rounds
  resized / taken back         189 / 104                165 / 34
  largest move                 9.1 um                   24.6 um
  nets routed again            675 (no clock net)       605 (no clock net)
  estimate before routing      -0.402                   -0.262
  routing                      913 s, 0 violations,     1,651 s, 0 violations,
                               0 antenna nets           0 antenna nets
  extracted                    -0.576                   -0.533
  hold (fast)                  +0.056                   +0.056
  kept                         no                       no

Both results were worse once routed than the input (-0.477 ns): routed again
in the wiring of the rest of the dense trellis, the touched nets came out
longer than their first routes, and the 0.27 ns between trial B's estimate on
the old wires and its extraction is more than the sizing gained. Trial A's
worst path after routing (``trellis.metric[1][6]`` to
``trellis.metric[0][8]``) again ended in a ``nand3_1`` on 60 fF (0.994 ns).
The stage is not taken into the flow; a sizing ECO on the routed layout needs
the touched nets to keep their wires (an open-mending route of the moved pins
only), which is not written.
