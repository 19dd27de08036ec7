Run 007: synthesis by unit and the trellis fence, to global placement
=====================================================================

Flow of commit dceb23e, 8 threads, stopped after global placement to judge the
fence. The RTL is the freeze at 0a0748a, with the branch-term registers.

Synthesis
---------

The trellis loop (``eq_acs``) and the LLR unit keep Kogge-Stone adders and
delay-oriented mapping. Every other unit is mapped for area, with Yosys's
default adders and Booth multipliers. Cells and area per unit, without the
mapping buffers that the floorplan removes::

  unit effingham_eq.correlator cells 7256 buffers 451 area_um2 104557
  unit effingham_eq.trellis cells 33997 buffers 6605 area_um2 387537
  unit effingham_eq.trellis.bmu cells 3934 buffers 217 area_um2 56653
  unit effingham_eq.trellis.llr_unit cells 3534 buffers 180 area_um2 39622

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Logic area (um2)
   * - Run 006, flat, delay mapping, RTL before the freeze
     - 48,064
     - 578,111
   * - Flat, delay mapping, RTL 0a0748a
     - 46,136
     - 563,978
   * - By unit, array multipliers, RTL 0a0748a
     - 45,894
     - 570,528
   * - By unit, Booth multipliers, RTL 0a0748a (run 007)
     - 43,752
     - 547,356

Synthesis by unit alone gained nothing, because equal registers are no longer
merged across unit boundaries (144 more flops). The Booth multipliers took the
correlator from 128,163 to 104,557 um2. The cells fell by 5%, so the core
shrank to hold 52% utilization: die 2,104.32 x 956.34 um (2,012,464 um2).

The first try of this run left 7,500 mapping buffers in the netlist, because the
floorplan removed buffers by their private names and the cells now carry their
unit's path. It sized the die at 2,223,000 um2, above the ceiling, and was
stopped at the floorplan.

Fence
-----

FM0 stands 87.6 um lower than row M, leaving band A a 40 um channel under it,
so that band B is 468.7 um tall between the keep-outs of FM0 and FM1. The loop
(the state-metric registers and their cone back to registers) has 26,553 cells
and 289,673 um2. Sized at 70%, its fence was 874.1 x 468.7 um::

  loop_fence_um 775.2 336.4 1649.3 805.1 (874.1 x 468.7)
  loop_cells_inside_fence 26553
  loop_longest_net_um 1168.4 _21604_

The placer held every loop cell in the fence, nested in band B's region. It
raised its own target there from 0.60 to 0.83 (GPL-0302), while band B outside
the fence stood nearly empty (picture: loop cells red, other cells blue).
Other band B cells, the LLR unit and BMU among them, were placed inside the
fence as well, since a nested region is not exclusive. The longest loop net is
a control net that spans the whole fence.

.. image:: 007-global-place.png

The fence was resized for 62% for run 008. Setup at global placement, before
any buffering, was -9.389 ns (run 006: -8.050 ns).
