Run 036: setup sizing on sign-off's views in the electrical ECO (trial)
=======================================================================

A trial of the next step that design review F24 names, in one stage: the
electrical ECO of 2f04cba, changed in a scratch clone (not committed) to read
the flow platform's standard-cell views, which sign-off reads, in place of
the kit's, and to size for setup as the ECO's touch-up does (``repair_timing
-setup -sequence sizeup,swap`` on the extracted layout, the touched nets
estimated) after its buffers and before its leaf resizes. It ran on a copy of
run 033's build folder (run 030's ECO database as input), 8 threads, with
``make final THREADS=8``.

::

  before (flow's extraction, sign-off's views)   setup -0.478, hold +0.056 fast
                                                 (sign-off read -0.478 on run
                                                 030's final layout)
  buffers as in run 033                          8 added, 13 leaves resized
  sizing                                         37 cells up, pins swapped on
                                                 145; the resizer's own figure
                                                 -0.429 ns
  legalized                                      a sized cell moved up to
                                                 133.7 um
  estimate                                       setup -0.454, hold +0.056 fast
  routed (400 nets touched, 776 s)               router violations 0, antenna
                                                 nets 0 after one round
  extraction                                     an open net:
                                                 trellis_group_gate_gate_B_trellis_trunk_2_net
                                                 in two pieces
  result                                         not kept: the stage passed the
                                                 ECO's database on unchanged

The flow's extraction with sign-off's views read the same -0.478 ns as
sign-off, so the views alone make the gap between the flow's figures and
sign-off's (F24). The sizing found 0.024 ns in its estimate; its extracted
result is unknown, because the detailed route of the touched nets left a
clock trunk net open, which the electrical ECO does not mend (the ECO stage
mends opens in a session of its own; the electrical ECO keeps the input
database instead). Not taken into the flow.
