Run 041: placement target density 0.70 (trial)
===============================================

Design review F25 finds the trellis loop limited by its wires. This trial
raised the global placer's target density from 0.60 to 0.70
(``place_density`` in ``flow/config.tcl``), on eb5c6c0 in a scratch clone,
to gather the loop's cells, and ran ``make signoff THREADS=8`` from an empty
build folder on cores 8 to 14. It was stopped during the global route,
after the tree stage.

::

                          run 030 (0.60)            run 041 (0.70)
  loop cells' box         1,754.9 x 611.7 um         1,496.9 x 546.3 um
  loop's longest net      1,623.5 um                 1,434.9 um
  cells inside the        24,141 of 26,894           25,393 of 26,894
  loop's virtual fence
  9_repair                +0.217                     +0.181
  10_cts, worst           -0.244 (sequencer)         -6.863 (correlator lane 0)
  10_cts, loop's worst    +0.269                     -0.168
  10_cts, stage time      -                          1,533 s

At 0.70 the loop's box shrank by a quarter in area, but the loop's worst
endpoint after the trees fell by 0.44 ns, and band A broke: the correlator's
first lane ended 6.863 ns short after the trees, through cells driving
0.06 to 0.08 pF with up to 1.1 ns of slew (``correlator.cell1153`` to
``cell1254``, xor and xnor cells of the multiplier), which repair at
placement had left at +0.181 ns. The loop's figure after the trees was read
by the same scratch script as in runs 037 to 039. Not taken; the target
stays 0.60.
