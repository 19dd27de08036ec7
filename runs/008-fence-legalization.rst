Run 008: the trellis fence through repair
=========================================

Flow of commits bdf322a to 2b6095c, 8 threads, on the netlist and floorplan of
run 007. The fence was sized for 62% (986.9 x 468.7 um). The run was restarted
several times from the stage that changed, and never passed the repair stage.

What happened
-------------

- Global placement ran for over an hour and was stopped. The placer itself had
  finished in about four minutes: the band test of each cell looked up the
  memories again for every cell, which held the stage for over 30 minutes after
  the placer. Band membership now reads the memory boxes once (ba10116).
- With the flow's own exceptions still in place (clock groups, free test
  inputs), the first setup repair reached +0.004 ns with ideal clocks, but the
  bounded legalization ({240 80} um) failed on 603 cells in the fence::

    [INFO DPL-0034] Detailed placement failed on the following 603 instances:
    [ERROR DPL-0036] Detailed placement failed.

- The flow then took sign-off's func constraints alone (1c167a7), and the
  placement was redone. Repair reached -0.524 ns, and legalization with the
  tool's default reach (240 um sideways, 378 um up or down) failed on 59 cells.
- With a reach of 1,000 um (2b6095c) legalization passed, but it took cells so
  far from their paths that setup fell from -0.496 to -12.18 ns, and the second
  repair round ended at -5.68 ns. The stage finished at -13.233 ns
  (``sequencer.error_count[31]_reg``, from ``sample_input.frame_error_reg``)
  after 1,552 s.

Diagnosis and fix
-----------------

The fence held the loop at 62%, but the placer also put other band B cells
inside it (a nested region is not exclusive), and repair then added about
5,500 buffers, most of them on the loop. The fence had no free sites left, and
legalization either found none in reach or moved cells hundreds of microns.
Run 009 sizes the fence for 50% (1,224 x 468.7 um) and legalizes with the
default reach. Run 010, started beside it as a fallback, places the loop with
no fence of its own.
