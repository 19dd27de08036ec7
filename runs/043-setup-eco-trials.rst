Run 043: a setup ECO after the electrical ECO (trials)
=====================================================

The flow's worst paths at sign-off end in weak gates on long wires: on run
040's final layout the trellis loop's worst path (``trellis.metric[5][1]`` to
``trellis.metric[1][0]``, -0.477 ns) passes a ``nand3_1`` driving 51 fF at
0.753 ns of slew (0.866 ns of delay), a ``nor3_2`` on 55 fF and a ``nand3_1``
on 44 fF. The ECO stage's setup repair on the extracted layout stops after
three passes over the failing endpoints. These trials sized cells on run
040's electrical-ECO database (``12_eco_drv``, its extraction, sign-off's
Liberty files: -0.477 ns, hold +0.056 ns at fast, as sign-off read), in
scratch folders (trials A and B on cores 8 to 14, C and D on cores 0 to 7).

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
Two more trials (C and D, 3cc10bf's flow with a scratch copy of the stage)
kept the wires of the touched nets, so that the detailed router joined the
moved pins to their old routes instead of routing the nets again; trial D
also sized without pin swaps and took back every cell that would move more
than 5 um.

::

                               trial C                  trial D
  moves                        sizing and pin swaps     sizing only
  move limit                   25 um                    5 um
  resized / taken back         165 / 34                 440 / 266
  largest move                 24.6 um                  4.8 um
  nets touched, wires kept     609                      656
  estimate before routing      -0.262                   -0.321
  routing                      963 s, 0 violations,     1,069 s, 0 violations,
                               0 antenna nets, 0 open   0 antenna nets, 0 open
                               nets                     nets
  extracted                    -0.496                   -0.514
  hold (fast)                  +0.056                   +0.056
  kept                         no                       no

With the wires kept every net was joined (the opens check found none), but
the extraction again read about 0.2 ns worse than the estimate and worse
than the input. Trial C's worst path after routing (``trellis.metric[3][4]``
to ``trellis.metric[0][8]``) passes the same weak gates, none of which the
sizing had chosen, and its launch register's clock pin read 0.146 ns of slew
against 0.057 ns on the input's worst path: the router's repair of the
first pass's 602 violations around the resized cells reaches nets that the
stage did not touch, the trellis's clock leaves among them. The stage is not
taken into the flow.
