Run 010: no fence, designed clock trees, global route not converging
====================================================================

Flow of commit 5eb03d4 (the fence off), 8 threads, with ``ROUTE_SETUP_FLOOR``
-2.0 on make's command line for the routing stage, which was stopped. The
netlist is run 007's (synthesis by unit, RTL at 0a0748a), and the flow reads
sign-off's func constraints alone. A first pass at 7 threads gave the same
repair figures.

Placement and repair
--------------------

Without the fence the loop's cells spanned 1,746.3 x 626.9 um after global
placement. Repair, with 0.3 ns of setup margin and design rules to the SDC's
limits after each step, took 168 s::

  instances 52457
  cell_area_um2 707043
  setup_wns_clk_core -0.794226
  setup_tns_clk_core -1.871

The three worst endpoints are memory enables (``tb0``, ``ib2``, ``rb1``
``A_MEN``), whose gate in the wrapper reads a falling slew of 4.6 ns at the
memory pin in the placement estimate. No trellis path is among the ten worst:
the branch-term registers took the BMU out of the loop.

.. image:: 010-repaired.png

Clock trees (flow/cts.tcl, 09a52ad)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow, placement parasitics)
     - Run 006
     - Run 010
   * - clk_core insertion (ns)
     - 3.19 to 4.16
     - 1.352 to 3.172 (mean 2.275)
   * - Trellis skew (ns)
     - 0.35 to 0.97
     - 0.337 (734 registers)
   * - clk_radio skew (ns)
     - port skew 1.22 at sign-off
     - 0.031
   * - Pass-through stages from the radio mean (ns)
     - 1.28 apart
     - 0.016 and 0.015
   * - Radio nets across row M
     - 71
     - 0
   * - Worst slew on a tree pin (ns)
     - 0.438 (clock pin, typical, sign-off)
     - 0.261
   * - clk_core setup after the tree (ns)
     - -0.369
     - -1.049 (TNS -7.893)
   * - Hold, fast (ns)
     - +0.047
     - +0.007, met at both corners

The worst setup endpoints after the tree are ``sample_input.smp_ready_reg``
(-1.05 ns), the memory enables of ``tb0`` and ``rb1`` and correlator products,
which synthesis now maps for area. The tree's slew (0.261 ns) is over the 0.180
ns clock-path limit, and the trellis skew over the 150 ps aimed for.

.. image:: 010-clock-tree.png

Global route
------------

The router ran its extra iterations in repeated rounds of 50 (626 in all) for
80 minutes without reporting an end, and the run was stopped; no overflow
total was written and no routed database exists. Run 006's global route ended
without overflow in about ten minutes. Against run 006, the core is 2.3%
smaller (synthesis by unit shrank the cells, and the core shrank to hold 52%),
which leaves 4% fewer routing resources (Metal2 193,593 against 201,913
derated), while the cells after the tree cover 773,310 um2 against 766,526,
and the trunk nets carry a non-default rule at double width and spacing. Which
of these holds the router was not found: the congestion map is written only
when global routing ends. The next run should first route with the non-default
rule off, and then with the core held at run 006's size, each judged at global
route.
