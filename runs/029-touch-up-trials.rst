Run 029: trials of the ECO's touch-up pass on run 027's routed database
========================================================================

Trials outside the chain to GDS, on copies of run 027's ECO output
(``12_eco.odb`` and its extraction, ``12_eco_after_*.spef``), in a folder of
their own, at 8 threads on cores 0 to 7, beside run 028. They tried the
touch-up pass of the ECO (design review F22) before run 028's ECO stage
began, and decided its form there. No sign-off was run on them.

Trial 1: touched nets alone routed again (an uncommitted draft, stopped)
------------------------------------------------------------------------

The pass repaired the extracted layout (crossing buffers, design rules, setup
by sizing and pin swaps, hold), took up the wires of the 812 nets that it
touched, and routed them in the wiring of the rest. The detailed router
stopped at 70% of its first iteration with 43,332 violations::

  [ERROR DRT-1231] Pin fanout22218/X does not have access point

Trial 2: one round, the block routed inside the kept guides
-----------------------------------------------------------

The pass of e0b0ac6, before its report lines took a round number. The same
repairs; the touched nets get new guides from the incremental
global route, every other net keeps the guides of run 027's ECO route, and
every signal wire is taken up and the block routed again inside the guides::

  before     setup -0.827 slow, hold +0.035 fast; 54 pins over their slew
             or capacitance limit at slow
  repair     2 row M crossing buffers (one on hold27404's net), 73 cells
             added, 209 changed, 812 nets touched; sizing ended at -0.485
  estimate   setup -0.485, hold +0.050 fast
  routed     router violations 0, antenna nets 0 (one round), no open net
  after      setup -0.533 slow (estimate error -0.048), hold +0.036 fast;
             12 pins over their limits at slow: kept
  time       2,567 s

The worst path after it (slow) keeps a ``nand3_1`` with 0.765 ns of slew
(``trellis.cell16679``, 0.055 pF) and a launch-to-capture skew that the
reconvergence credit nearly cancels (2.939 against 2.597 + 0.306 ns). The 12
pins: three crossing buffers' outputs (``buf_8``) over their 0.6 pF limit by up to
0.102 pF, a hold buffer's net with an antenna diode at 1.61 ns of slew,
five other slew pins at 1.03 to 1.18 ns (among them
``correlator.tb_wdata[31]_reg``'s scan input and a diode on its net), and two
memory outputs at 65 and 66 fF against 64.

Trial 3: a second round on trial 2's result (e0b0ac6)
-----------------------------------------------------

::

  repair     4 crossing buffers, 26 cells added, 112 changed, 607 nets
             touched; sizing ended again at -0.485
  after      setup -0.518, hold +0.035 fast; 16 pins over their limits:
             not kept (more pins), trial 2's result restored
  time       3,452 s (one antenna round with a second detailed route)

The flow therefore makes one round (e4bcab4).

Trial 4: buffering and cloning in the touch-up's setup repair (a modified copy)
-------------------------------------------------------------------------------

On trial 2's result, ``repair_timing`` with ``-sequence
"sizeup,swap,buffer,clone"`` in place of ``"sizeup,swap"``, stopped after
the estimate: 66 buffers inserted, 57 cells resized, estimate -0.474 ns
against -0.485 ns. Not taken: 0.011 ns for 66 cells in the loop's region.

Trial 5: design rules alone, on run 028's first pass (a modified copy)
----------------------------------------------------------------------

On a copy of run 028's ECO output (its first pass's layout, which the stage
kept), the touch-up round of e4bcab4 with its setup repair taken out, so
that it adds the crossing buffers, repairs design rules and hold only::

  before     setup -0.617 slow, hold +0.043 fast; 58 pins over their limits
  repair     68 cells added, 76 changed, 155 nets touched; estimate -0.574
  after      setup -0.631 slow (estimate error -0.057), hold +0.043 fast;
             21 pins over their limits: not kept (setup 0.014 ns worse)
  time       2,187 s

With 155 touched nets in place of 881 (run 028's round), the untouched
nets' guides held the loop's timing to within 0.014 ns of the first pass,
against 0.044 ns lost in run 028's round, which also sized the loop. The
pass's rule keeps no round that loses any setup.
