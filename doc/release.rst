Effingham-EQ release 1.0
========================

Release 1.0 delivers revisions A and B of the block as built by run 030, the
release run (``runs/030-release-run.rst``). Neither revision is signed off:
setup in the trellis loop and a set of slew and capacitance pins stay open,
and the project's own clock check misses its trellis-skew figure at the slow
corner by 4 ps, after the attempts that the README's Status section and the
design review list. The release is made with those misses open, each after
at least three attempts at its cause; each is listed below with its best
figure and what limits it. Release 1.0 was first recorded from run 027; run
030 replaces it, from the flow as it now stands.

Commit
------

- Release commit: 36d55e8, on top of 8b00c62.
  ``make signoff THREADS=8 ECO_TRELLIS_BALANCE=1`` ran in a fresh clone
  with ``build`` linked to an empty folder and built stages 1 to 11 from
  empty at 4d52114; the clone was brought forward to 8b00c62, which changes
  no input of those stages, before the ECO stage's third start, and the ECO,
  every later stage of both revisions, the sign-off and the own checks ran
  there (``runs/030-release-run.rst`` gives the two earlier starts of the
  ECO stage and why they ended). The release commit changes documents,
  ``signoff/pending``'s texts (the same keys), ``runs/signoff.csv`` (the
  run's recorded figures) and the default of ``ECO_TRELLIS_BALANCE`` in
  ``flow/backend.mk`` (now 1), which no stage reads as a file; a clean
  checkout at the release commit makes the same stages from the same
  inputs with ``make signoff THREADS=8``.
- Thread count: 8 (``THREADS=8``), the processes pinned to eight cores.
- Tools: signoff 1.6d, with the locked limits compared (its lock check
  passed in both revisions' sign-off).
- CI: ``bash .ci/run`` on a fresh clone at 36d55e8 with an empty HOME
  passed, 6 of 6 steps, in 457 s. The commit after it adds this CI result
  to this record and the README alone.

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
map and spare cells, and how to rebuild the views.

GDS checksums
-------------

SHA-256 of the GDS files of run 030::

  69afcb4d47b12cfa4a2e2ba58563079de0f132862c3ab5a56e4a9442034630cb  build/effingham_eq/final.gds  (revision A)
  e988d268f69cfba30834a3d3c023adf9ebcc6d837cbe16d0acce28d1e70294c9  build/revb/final.gds          (revision B)

Sign-off verdicts
-----------------

Revision A: **SIGNOFF OPEN**. 27 checks pass, lock, clocks, rtl, equiv,
gatesim, lvs, drc, routing, parasitics, antenna, ir, power, mutants and
coverage among them; slack and electrical are open.

Revision B: **SIGNOFF OPEN**. 28 checks pass, frozen (A's cells, pins,
placement, clock tree and outline kept; only Metal1 to Metal5 changed),
lock, clocks, antenna, lvs, drc, rtl, equiv and gatesim among them; slack
and electrical are open with A's figures; hold passes in both modes
(+0.009 ns at the fast corner, from the HALVE flop into the core's
register).

Own checks: scan shift, X check, targets, clock slew at every corner and
mode, spare coverage on both revisions and B's XOR against A (empty on
every drawn layer through Contact) pass; the clock check fails at the slow corner on the trellis
skew (0.154 ns against 0.150).

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Item
     - Release figure (run 030)
     - Best figure
     - What limits it
   * - Setup, clk_core, slow corner (both revisions)
     - -0.478 ns, 74 of 7,329 endpoints, all in the trellis loop
     - -0.438 ns (runs 021 and 028)
     - The loop's eight states each compare all eight candidates; its cells
       spread over 1,755 x 612 um and its worst paths are data paths through
       a state metric's fanout tree (1.9 ns before the compare) and weak
       gates on long nets. The ECO's sizing stops near -0.48 ns, and its
       result moves by tenths of a nanosecond between runs (runs 021, 026,
       027, 028 and 030).
   * - Slew and capacitance (both revisions)
     - 8 slew and 7 capacitance pins at slow (worst 1.603 ns and 699.6 fF)
     - 8 and 7 (run 030); run 027: 49 and 5
     - Nets that cross row M go round through its channels and carry more
       than the constraints' 600 fF whatever drives them (design review
       F17); scan and signal nets come out of the ECO's reroute longer than
       its repair read them, and the touch-up takes most of them out (F22).
   * - Trellis skew, own clock check, slow corner
     - 0.154 ns (0.108 ns at typical, which passes)
     - 0.154 ns (run 030)
     - The ECO balances the taps on the routed layout with one delay buffer
       (about 0.15 ns) as its step, and the touch-up and the reroute move the
       taps after the plan (F20).
