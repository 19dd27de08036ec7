Effingham-EQ integration notes
==============================

Effingham-EQ is delivered as a hardened block (``effingham_eq``) for the slot
between the modulator and the radio interface. This page lists what the chip
level must provide and what it receives. Port behaviour and registers are
given in the interface description, and the design itself in the
specification.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/effingham_eq/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``effingham_eq.gds``
   * - Abstract
     - ``effingham_eq.lef``
   * - Timing model, one per corner
     - ``effingham_eq_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
   * - Netlist with scan
     - ``effingham_eq.v``
   * - Parasitics, one per corner
     - ``effingham_eq_CORNER.spef``
   * - Constraints
     - ``effingham_eq_func.sdc``, ``effingham_eq_shift.sdc``

Each timing model is written in a session with that corner alone loaded,
because with several corners loaded the fast model takes the slow clock-to-output
delays and hides hold misses at the chip level.

Outline and pins
----------------

The outline is a rectangle of 2,127.84 x 967.68 um (aspect 2.2:1), long side
east-west. Signal pins are on Metal2 (north and south edges) and Metal3 (east
and west edges). The block routes signals on Metal1 to Metal5 only. TopMetal1
and TopMetal2 carry power, and the chip grid joins the block on its TopMetal2
straps (``VDD``, ``VSS``), which run north-south at a pitch of 50.4 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``axi_*``, ``llr_*``, through a gap in the north memory row
   * - South
     - ``smp_*``, ``clk_core``, ``clk_ctrl``, ``rst_core_n``,
       ``rst_ctrl_n``, ``scan_en``, ``test_mode``, ``scan_in[9:0]``,
       ``scan_out[9:0]``
   * - West
     - ``pt_in_*``
   * - East
     - ``pt_out_*``, ``clk_radio``, ``rst_radio_n``

Clocks and resets
-----------------

``clk_ctrl`` must be ``clk_core`` divided by two outside the block, with its
rising edges aligned to every other rising edge of ``clk_core``. The block
times paths between the two as synchronous, so the chip's clock network must
deliver both roots with the same latency to within the skew that the chip
budget gives the block (the block balances its own two trees to each other).
``clk_radio`` is asynchronous to both and shares no functional path with them.

Each reset is active low, asynchronous at the pin, and taken through a
two-flop synchronizer on its own clock, so the clocks must run while a reset
is asserted. The minimum lengths are four cycles of the domain's clock
(``rst_core_n`` 30 ns, ``rst_ctrl_n`` 60 ns, ``rst_radio_n`` 32.6 ns).

Port timing
-----------

Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to
drive 20 fF. The external delays below count from the mean clock arrival at
the block's port registers, so the chip's clock network should meet the block
at that latency, which the timing models give.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ns)
   * - ``smp_*``
     - ``clk_core``
     - 3.0 in and out
   * - ``llr_*``
     - ``clk_core``
     - 4.1 in and out
   * - ``axi_*``
     - ``clk_ctrl``
     - 6.8 in and out
   * - ``pt_in_*``
     - ``clk_radio``
     - 3.7 in
   * - ``pt_out_*``
     - ``clk_radio``
     - 3.7 out
   * - ``scan_*``, ``test_mode``
     - each chain's clock
     - 40% of the period

Test
----

Scan uses ten chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on
``clk_core``, 8 on ``clk_ctrl`` and 9 on ``clk_radio``. In shift mode
``scan_en`` and ``test_mode`` are 1, every clock runs at 20 MHz, and the
resets are held inactive. ``test_mode`` opens every clock gate and bypasses
the reset synchronizers. ``scan_en`` holds the memories disabled. The memory
BIST ports are tied inactive inside the block.

Revision B
----------

Revision B changes metal only. Its outline, pins, timing views and scan
chains are those of revision A, and the chip can take either GDS without a
change at its level. The software-visible difference is the HALVE bit of
CTRL, which reads 0 in revision A.
