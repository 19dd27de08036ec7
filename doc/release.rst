Effingham-EQ release 1.1
========================

Release 1.1 delivers revisions A and B of the block as built by run 033, the
release run (``runs/033-release-run.rst``). Neither revision is signed off:
setup in the trellis loop stays open, after the attempts that the README's
Status section and the design review list. Every other check of sign-off
passes in both revisions, and every own check that was run passes. Revision
B's scan shift, X check, targets, clocks and clock slew were run on A's
database and RTL, not on B's (design review F29). The release also misses
the one delivery of ``clk_core`` and ``clk_ctrl`` that the integration notes
ask for, because run 033's two clock means lie up to 0.373 ns apart. The
release is made with both misses open. They are listed below with their best
figures and what limits them.
Release 1.1 replaces release 1.0 (run 030, below), whose slew, capacitance
and trellis-skew misses run 033's electrical ECO closed.

Commit
------

- Release commit: 8638b23, on top of 56c20d0.
  Run 033 copied run 030's build folder into a fresh clone: stages 1 to 11
  built from empty at 4d52114 and the ECO made at 8b00c62, all up to date by
  their hashes at the commits below. ``make signoff THREADS=8`` at 2f04cba
  made the electrical ECO and every later stage of both revisions, and at
  56c20d0, which changes ``signoff/pending`` alone, the sign-off of both
  revisions and the own checks, B's scan shift, X check, targets, clocks and
  clock slew on A's database (``runs/033-release-run.rst`` gives the earlier
  attempts and why they ended). The release commit changes documents and
  ``runs/signoff.csv`` (the run's recorded figures); a clean checkout at the
  release commit makes the same stages from the same inputs with ``make
  signoff THREADS=8``. Run 040 (``runs/040-release-run-from-empty.rst``)
  did so from an empty build folder at 3a8ccac, which differs from the
  release commit in documents alone: every database equals run 033's, every
  recorded figure and verdict is the same, and the GDS files differ only in
  the dates of their headers.
- Thread count: 8 (``THREADS=8``), the processes pinned to eight cores.
- Tools: signoff 1.6d, with the locked limits compared (its lock check
  passed in both revisions' sign-off).
- CI: ``bash .ci/run`` on a fresh clone at the release commit (8638b23)
  with an empty HOME passed, 6 of 6 steps, in 504 s, and at 7be1deb in
  596 s. The commits from the release commit to 7be1deb change documents
  alone: this result, and the records of runs 035 to 041. Later commits
  change the flow (design review F28 to F35), so a checkout of the head no
  longer rebuilds this release; the release commit does.

What is delivered
-----------------

For each revision, from ``make views`` and ``make views_revb`` (folders
``build/effingham_eq/views`` and ``build/revb/views``), all checked against
the revision's RTL ports by ``scripts/check_views.tcl``:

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
map and spare cells, and how to rebuild the views. Their sections Clocks and
Clock alignment, with the insertion-delay table, hold for run 050's layout
and not for this release's (see Open items).

GDS checksums
-------------

SHA-256 of the GDS files of run 033::

  35806149f425a49267460ea45121bf2e5f9e2d9b253a7bcb766f79abf8201fdc  build/effingham_eq/final.gds  (revision A)
  c4b140bcd3c2eabb5cc1faff99ddc0edc386046c65e9ec798c5fe8fc1b0d05d3  build/revb/final.gds          (revision B)

and of run 040, whose files differ from run 033's only in the dates that the
library header and each structure header carry (1,896 bytes in A's file and
1,264 in B's, all in the date fields of the ``BGNLIB`` and ``BGNSTR``
records), so a rebuild gives other checksums with the same content::

  fdf42bc17b70c25bff43e5896cdb026000bbefbcc5f2299f69cc8b3d1ff9b862  build/effingham_eq/final.gds  (revision A)
  93a7ba2e39f015900cbb04d8de1af1d2153c22435f1c4d25000cceb35ff795ea  build/revb/final.gds          (revision B)

Sign-off verdicts
-----------------

Revision A: **SIGNOFF OPEN**. 28 checks pass, lock, clocks, electrical,
rtl, equiv, gatesim, lvs, drc, routing, parasitics, antenna, ir, power,
mutants and coverage among them; slack is open.

Revision B: **SIGNOFF OPEN**. 29 checks pass, frozen (A's ports, placement,
base layers, clock tree, pins, pin order and outline kept; only Metal1 to
Metal5 changed), lock, clocks, electrical, antenna, lvs, drc, rtl, equiv and
gatesim among them; slack is open with A's figure; hold passes in both
modes (+0.004 ns at the fast corner, from the HALVE flop into the core's
register).

Own checks of revision A: scan shift, X check, targets, clocks (trellis skew
0.132 ns at slow, 0.095 ns at typical, 0.072 ns at fast, limit 0.150) and
clock slew at every corner and mode pass. Spare coverage on both revisions
and B's XOR against A (empty on every drawn layer through Contact) pass.
For revision B the scan shift, X check, targets, clocks and clock slew ran on
A's final database and A's RTL, so they were not checked on B's layout or
B's patched RTL in this release (design review F29). ``make signoff`` ended
with "sign-off and own checks passed" although both verdicts were SIGNOFF
OPEN, because the sign-off driver then counted only a non-zero exit of the
signoff command (F28).

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Item
     - Release figure (run 033)
     - Best figure
     - What limits it
   * - Setup, clk_core, slow corner (both revisions)
     - -0.477 ns, 73 of 7,329 endpoints, all in the trellis loop
     - -0.438 ns (runs 021 and 028)
     - The loop's eight states each compare all eight candidates; its cells
       spread over 1,755 x 612 um and its worst paths are data paths through
       a state metric's fanout tree (1.9 ns before the compare) and weak
       gates on long nets. The ECO's sizing stops near -0.48 ns, and its
       result moves by tenths of a nanosecond between runs (runs 021, 026,
       027, 028 and 030); the electrical ECO of run 033 left it where it was.
       The flow times with the kit's Liberty views, which read the loop
       0.14 ns slower than sign-off's (F24), and an ideal clock schedule at
       the leaf buffers gains at most 0.125 ns (run 035).
   * - Clock delivery, ``clk_core`` and ``clk_ctrl`` (both revisions)
     - ``clk_ctrl``'s mean arrival at its registers 0.373, 0.239 and
       0.164 ns before ``clk_core``'s at slow, typical and fast, against the
       0.1 ns that the constraints and the own clock check allow
     - Within 0.023, 0.028 and 0.019 ns (run 050, not released)
     - Run 033's tree stage delayed ``clk_ctrl`` only until its crossing
       registers matched ``clk_core``'s (design review F38). A chip that
       advances both clocks by ``clk_core``'s mean, as the integration notes
       ask, moves the AXI budgets by up to 0.373 ns, and the AXI outputs lose
       up to 0.164 ns of hold margin at fast. Advancing each clock by its own
       mean moves every path between the two clocks by as much against its
       constraints instead.

Release 1.0
-----------

Release 1.0 was made from run 030 (``runs/030-release-run.rst``) at
36d55e8, on top of 8b00c62; CI passed there on a fresh clone in 457 s.
Both revisions were SIGNOFF OPEN on slack (-0.478 ns) and electrical (8 slew
and 7 capacitance pins at slow), and the own clock check missed the trellis
skew at slow (0.154 ns against 0.150). SHA-256 of its GDS files::

  69afcb4d47b12cfa4a2e2ba58563079de0f132862c3ab5a56e4a9442034630cb  build/effingham_eq/final.gds  (revision A)
  e988d268f69cfba30834a3d3c023adf9ebcc6d837cbe16d0acce28d1e70294c9  build/revb/final.gds          (revision B)
