Run 001: first synthesis and placement at full size
===================================================

The whole RTL (all units, ten SRAMs, ``CORR_MULTS`` = 8) went through
synthesis, floorplan, scan flop replacement, power grid, global placement,
chain stitching, spare groups, detailed placement and one repair stage, at the
real clocks from the first run. Flow commits fcc6f95 (row M channel 40 um) and
the commit after it (channel 120 um). Timing is at slow_1p08V_125C with ideal
clocks, the specified uncertainties and 5% derates, and placement parasitics.

Size
----

Synthesis gave 48,064 cells without the mapping buffers (578,111 um2), of which
the add-compare-select and LLR part of the trellis has about 28,700 cells and
the correlator about 13,000. The specification's estimate of about 31,000
placed cells is missed by a factor of about 1.8, and no setting of
``CORR_MULTS`` reaches it: 4 multipliers gave 42,795 cells and break the
340-cycle burst interval, 16 gave 58,832. ``CORR_MULTS`` stays at 8. The
carry-save compare of the ACS loop is what costs the area (a plain
add-then-compare loop was 125,000 um2 against 171,000 um2 in the unit's trial
synthesis, but reached only 5.84 ns before placement).

::

  corr_mults 8
  cells_no_buffers 48064
  area_no_buffers_um2 578111
  flops 2703

Floorplan
---------

The die was sized from this synthesis for a starting utilization of 52%.

::

  die_um 2127.84 x 967.68
  core_um 2107.68 x 945.00
  start_utilization 0.519
  band_a_height_um 189.84 area_um2 221300 free_um2 426067 density 0.519
  band_b_height_um 398.82 area_um2 426192 free_um2 820437 density 0.519

Timing and routability
----------------------

The first repaired placement, with a 40 um channel at row M, left clk_core at
-0.10 ns. The worst paths all run from the state-metric registers back into
them, about 23 cells deep, as the specification expects for the ACS loop. A
trial global route (Metal2 0.65, Metal3 0.5, 0.15 above, 50 iterations) left a
total overflow of 8,875, mostly in band A and at row M, which 787 nets cross
while only the horizontal Metal5 is free over the memories. Widening the row M
channel to 120 um cut the overflow by 18% in 20-iteration trials and moved WNS
to -0.012 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel 40 um
     - Channel 120 um
   * - clk_core WNS (ns)
     - -0.10
     - -0.012
   * - clk_core TNS (ns)
     - -1.38
     - -0.012
   * - clk_ctrl WNS (ns)
     - +5.73
     - +5.55
   * - clk_radio WNS (ns)
     - +2.62
     - +2.60
   * - Instances after repair
     - 54,706
     - 54,518

::

  trellis.metric[0][32]_reg/D (sg13g2_sdfrbpq_1)    6.91    6.92   -0.01 (VIOLATED)
  trellis.metric[0][23]_reg/D (sg13g2_sdfrbpq_1)    6.92    6.92    0.00 (MET)

.. image:: 001-placed.png
   :width: 100%

The picture (``make image``) shows the three memory rows and the two bands of
standard cells between them, with cells also filling the channels of rows N
and S.

Not checked in this run: hold (no clock tree yet), the fast corner, routing.
Row M remains the congestion hot spot and is the open risk for routing.
