Run 035: Liberty views and useful skew on run 033's final layout
================================================================

Analyses of run 033's final database (``build/effingham_eq/final.odb``) with
sign-off's slow-corner extraction (``build/signoff/effingham_eq/parasitics/
slow_1p08V_125C.spef``) and ``constraints/func.sdc``, each in an OpenROAD
session of its own with the slow corner alone, reconvergence pessimism
removal on (the timer's default). Nothing was written back; the scripts were
scratch copies and are not part of the flow (design review F24).

Liberty views
-------------

The flow reads the kit's standard-cell views (``libs.ref``, revision 0.1.4);
sign-off's timing scripts (``build/signoff/effingham_eq/timing/*/sta.tcl``)
read the flow platform's copies (revision 0.1.3), and copies of the
platform's views of two memories. The same layout, extraction and constraints::

  views                     reconvergence removal   worst setup
  kit's (flow)              off                     -0.836 ns
  kit's (flow)              on                      -0.615 ns
  sign-off's                off                     -0.655 ns
  sign-off's                on                      -0.477 ns (sign-off's figure)

On the worst path (``trellis.metric[5][1]`` to ``trellis.metric[1][0]``) the
data arrive at 10.443 ns with the kit's views and at 10.295 ns with sign-off's,
each gate about 2% slower with the former; the launch clock arrives 0.029 ns
later and the capture clock 0.033 ns earlier.

Useful skew bound
-----------------

The setup paths of less than 0.25 ns of slack (4,284 paths, up to 40 for each
endpoint; kit's views, as the flow times) were reduced to the worst slack
between each pair of leaf buffers that drive their registers' clock pins (688
pairs). A schedule of added delays at the leaf buffers (registers on other
drivers, and ports, held at zero) was then searched for the best worst slack,
by bisection on a difference-constraint system (Bellman-Ford)::

  largest delay at a leaf    best worst slack    leaves delayed
  0.05 ns                    -0.565 ns           118
  0.10 ns                    -0.528 ns           118
  0.15 ns                    -0.503 ns           118
  0.30 ns and unbounded      -0.490 ns           118

Against -0.615 ns as routed, an ideal schedule gains at most 0.125 ns: the
register cycles of the trellis loop have a mean slack below zero, so no clock
schedule closes setup. Paths of more than 0.25 ns of slack, which delays of
0.15 ns could not make critical, were left out; the schedule was not built.
