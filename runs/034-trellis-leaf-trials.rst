Run 034: trellis leaf trials
============================

Trials for the electrical ECO's handling of the trellis's earliest clock
leaves (design review F20), each a copy of the stage's script that stops
after its estimate and writes nothing back. They ran on 8 threads beside run
033, on copies of the routed databases named below; no trial routed.

Trial 1: a ``buf_4`` ahead of each early leaf
---------------------------------------------

On run 030's ECO database (``12_eco.odb`` and its extraction), with a draft
of e725dc5's script: every leaf buffer of the trellis whose earliest
register arrived more than a threshold (late arrival at slow, flow's
extraction) before the trellis's latest got a ``sg13g2_buf_4`` ahead of it,
unless the fast-corner hold slack into the registers that it clocks, less
0.05 ns for the buffer, fell under a floor.

::

  spread of late arrivals at slow         0.165 ns before
  pass 1 (threshold 0.140, floor 0.02)    14 leaves found, 11 buffered,
                                          3 left for hold; 0.164 ns
                                          estimated
  pass 2 (threshold 0.150, floor 0.01)    11 leaves, all buffered; 0.151
                                          ns estimated
  delay added per leaf                    about 0.145 ns at slow
                                          (2.889 -> 3.036 ns on
                                          clkbuf_2_2_0 of tree 3_1)
  hold into the leaves' registers         down to 0.008 ns at fast (pass 2)
  setup (estimate)                        -0.616 ns, as before

The added buffer moves a leaf from the earliest arrivals to the latest, so
the spread barely falls, and hold into the registers of the leaves whose
paths were closest loses most of its margin. Not taken into the stage.

Trial 2: the early leaf buffers resized in place
------------------------------------------------

On the electrical ECO's first result in run 033 (at e725dc5, with its
extraction): the 12 leaf buffers whose earliest register arrived more than
0.150 ns before the trellis's latest were swapped from ``sg13g2_buf_8`` to a
smaller buffer in place, and their nets estimated.

::

                   spread    per leaf        worst leaf slew   setup    hold
  before           0.167     -               -                 -0.615   +0.039
  buf_4            0.149     +0.040..0.071   0.144 ns          -0.615   +0.039
  buf_2            0.150     +0.048..0.128   0.256 ns          -0.615   +0.027

The ``buf_4`` took the earliest leaves into the middle of the spread without
a cost in setup or hold; the ``buf_2`` overshot on some leaves and broke the
constraints' 0.180 ns clock-path slew limit at slow. The stage at 2f04cba
takes the ``buf_4`` at a threshold of 0.140 ns and keeps a leaf's ``buf_8``
where the estimate reads more than 0.150 ns of slew or a latest register past
the trellis's latest; run 033 resized 14 leaves so.
