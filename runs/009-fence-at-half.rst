Run 009: the trellis fence at 50%, through repair
================================================

Flow of commit e5ea211, 7 threads, started beside run 010 from the netlist of
run 007. The fence was sized for 50% of the loop's cells (1,224.0 x 468.7 um)
and legalization kept the tool's default reach::

  loop_fence_um 600.5 336.4 1824.5 805.1 (1224.0 x 468.7)
  loop_cells_inside_fence 26553
  loop_cells_box_um 600.5 339.3 1819.7 801.9 (1219.3 x 462.6)

Both setup repair rounds ended near -0.4 ns (-0.454 and -0.383 ns), but the
last legalization after them moved cells out of the full fence, and the stage
ended at -9.427 ns (TNS -684.8) with no repair after it. The worst path runs
through a string of nor2_1 cells, each driving about 0.1 pF of wire that the
legalization stretched (1.3 to 1.6 ns a stage)::

  1    0.119    1.559    1.643    9.682 ^ trellis.cell8369/Y (sg13g2_nor2_1)
  3    0.109    1.446    1.590   12.646 ^ trellis.cell8371/Y (sg13g2_nor2_1)

The picture shows the fence packed row by row, its cells shifted sideways by
legalization.

.. image:: 009-repaired.png

This is the third fence size to fail (70% in run 007, 62% in run 008, 50%
here). The cause is the same each time: the loop's cells fill the fence, other
band B cells share it because a nested region is not exclusive, and repair's
buffers leave legalization no room. The fence is switched off
(``trellis_fence`` 0) and run 010 is taken forward. Without the fence the loop's
cells span 1,746 x 627 um, against 1,219 x 463 um with it.
