Effingham-EQ release 1.0
========================

Release 1.0 delivers revisions A and B of the block as built by run 027, the
release run (``runs/027-release-run.rst``). Neither revision is signed off:
setup in the trellis loop and a set of slew and capacitance pins stay open,
after the attempts that the README's Status section and the design review
list. The release is made with those misses open, each after at least
three attempts at its cause; each is listed below with its best figure and
what limits it.

Commit
------

- Release commit: 63cf397. ``make signoff THREADS=8`` ran in a fresh clone
  with ``build`` linked to an empty folder and built every stage of both
  revisions from empty at f7a8b38; the clone was brought forward to 63cf397,
  which changes only ``signoff/pending`` (the pending rows that this run's
  results called for, no stage's input), before the sign-off began, and the
  sign-off of both revisions and the own checks ran there with every stage
  up to date by its hashes. A clean checkout at 63cf397 rebuilds the same
  stages from the same inputs.
- Thread count: 8 (``THREADS=8``), the processes pinned to seven cores.
- Tools: signoff 1.6d, with the locked limits compared (its lock check
  passed in both revisions' sign-off).
- CI: ``bash .ci/run`` on a fresh clone at 63cf397 with an empty HOME
  passed, 6 of 6 steps, in 534 s.

What is delivered
-----------------

For each revision, from ``make views`` and ``make views_revb`` (folders
``build/effingham_eq/views`` and ``build/revb/views``), all checked against
the revision's RTL ports by ``scripts/check_views.tcl`` (334 pins each):

- routed database (``final.odb``) and GDS (``effingham_eq.gds``);
- abstract LEF with pins and obstructions;
- Liberty timing models at the slow, typical and fast corners, each written
  in a session of its own from constraints without ``set_driving_cell``;
- gate-level netlist;
- SPEF at the three corners;
- SDC for the ``func`` and ``shift`` modes.

The integration notes (``doc/integration.rst``) cover both revisions: the
outline and pins, insertion delays and clock alignment, resets, the power
feed points and IR drop, port timing by mode, scan, revision B's register
map and spare cells, and how to rebuild the views.

GDS checksums
-------------

SHA-256 of the GDS files of run 027::

  0ae029e4a705a255efa57d3eea389da80435161d32f848957c9ed780d0363f10  build/effingham_eq/final.gds  (revision A)
  e872d06d6bdfdabb6b0ae7006cd465a7a0b6096707ad48c16dc1e78712b5234d  build/revb/final.gds          (revision B)

Sign-off verdicts
-----------------

Revision A: **SIGNOFF OPEN**. 27 checks pass, lock, clocks, rtl, equiv,
gatesim, lvs, drc, routing, parasitics, antenna, ir, power, mutants and
coverage among them; slack and electrical are open.

Revision B: **SIGNOFF OPEN**. 28 checks pass, frozen (A's cells, pins,
placement, clock tree and outline kept; only Metal1 to Metal5 changed),
lock, clocks, antenna, lvs, drc, rtl, equiv and gatesim among them; slack
and electrical are open with A's figures.

Own checks: scan shift, X check, targets, clock slew at every corner and
mode, spare coverage on both revisions and B's XOR against A (empty on every
drawn layer through Contact) pass; the clock check fails at the slow corner
on the trellis skew.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Item
     - Release figure (run 027)
     - Best figure
     - What limits it
   * - Setup, clk_core, slow corner (both revisions)
     - -0.665 ns, 94 of 7,325 endpoints, all in the trellis loop
     - -0.438 ns (run 021)
     - The loop's eight states each compare all eight candidates; its
       26,894 cells spread over 1,755 x 612 um and its worst paths are wire
       and fanout. The ECO's sizing result moves by several tenths of a
       nanosecond between runs (runs 021, 026 and 027).
   * - Slew and capacitance (both revisions)
     - 49 slew and 5 capacitance pins at slow (worst 4.525 ns and 697.6 fF)
     - 23 slew and 2 capacitance pins, worst 1.293 ns (run 026)
     - Nets that cross row M go round through its two channels; the ECO
       buffers those that it finds, but missed one driven by a hold delay
       cell that stood inside the row's span when the pass ran and was
       legalized below it; other nets come out of the ECO's reroute longer
       than its repair read them (design review F17).
   * - Trellis skew, own clock check, slow corner
     - 0.262 ns (0.143 ns at typical, which passes)
     - 0.262 ns (run 027)
     - The branch-difference registers end 0.1 to 0.2 ns ahead of the state
       metrics once extracted, though the tree stage balances them (F20).
