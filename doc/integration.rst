Effingham-EQ integration notes
==============================

Effingham-EQ (``effingham_eq``) is delivered to the chip as a hardened block for
the slot between the modulator and the radio interface. It comes in two
revisions. Revision A tapes out first, and revision B is a metal-only respin of
A's routed database for the next stepping. Both revisions have the same outline,
pins, supplies, clocks and scan chains, so the chip can take either layout
without a change at its level. Port behaviour and the registers are specified in
*Effingham-EQ interface*, and the design in *Effingham-EQ specification*.

Outline and pins
----------------

The outline is a rectangle with its long side east-west. Signal pins are on
Metal2 on the north and south edges and on Metal3 on the west and east edges.
The block routes signals on Metal1 to Metal5, and its abstract obstructs every
layer from Metal1 to TopMetal2 over the whole outline, so the chip routes
nothing across the block. The tables below are written from a final database by
``make doc-pins`` (``scripts/pin_table.tcl``). The floorplan script gives each
group of ports a stretch of its edge between the memories, and the pin placer
orders the pins inside it, so their positions can move between runs. The tables
must therefore be written again from the run that is delivered. Revision B
keeps the pins and the outline of A, which its sign-off configuration holds
against A's database.

.. include:: integration_pins.inc

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the core voltage. Both
enter on TopMetal2 straps that run east-west across the whole die, each net at a
pitch of 50.4 um, and the supply pins are the ends of those straps on the west
and east die edges. TopMetal1 straps join them to the Metal1 rails of the
standard cells, and Metal5 straps over each memory join its supply pins to
TopMetal1. The pin and supply tables above are generated from run 033's final database; runs 018, 020, 021, 027 and 030 gave the same tables.

The chip's grid feeds the block at those pins and at no other point, and
sign-off judges the block's static IR drop with the pins as its only sources
(36 pin shapes on VDD and 38 on VSS). The statement of work allows a static
drop of 3% of the supply on each rail from the chip's supply to the cells, and
the drop of the chip's grid up to the feed points adds to the block's. The
block's share is its measured drop, and the rest of the 3% is left to the
chip's grid.

.. list-table:: Static drop per rail, run 040 (1.2 V, 102.1 mW on the workload at the typical corner)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block, worst from the feed points
     - Left to the chip's grid
     - Worst instance
   * - ``VDD``
     - 7.50 mV (0.62%)
     - 28.50 mV (2.38%)
     - ``fanout20538`` at 1250.85, 75.43 um
   * - ``VSS``
     - 6.85 mV (0.57%)
     - 29.15 mV (2.43%)
     - ``clk_radio_A_trunk_5`` at 1053.84, 192.39 um

The drops are those of sign-off's ir check on run 040's final layout
(``signoff`` 1.6d, OpenROAD's ``analyze_power_grid``), the same as run 033's
(run 030: 7.50 and 6.86 mV). Sign-off still holds the block alone to 3% per
rail, which is looser than this share, so a later layout can take more of the
budget. The chip's remainder must be taken again from the delivered run. Run
006 read 0.18%, but it was fed along every TopMetal2 strap, which is not the
arrangement delivered.

Fill
----

The GDS holds no metal or active fill. The routing stage fills the empty row
sites with the kit's filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``), which
the netlist leaves out, and the finishing stage streams the DEF to GDS with
KLayout without a fill step. Run 040's GDS, read with KLayout, has no shape on
the fill datatype (22) of any layer, Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2 included. Sign-off's DRC of run 040 did not check
density. The chip must add the fill of every layer over the block's outline
and check the density rules on the merged GDS. The delivered parasitics and
timing models contain no fill.

Clocks
------

The block takes three clocks at its ports (``clk_core``, ``clk_ctrl`` and
``clk_radio``) and builds a tree for each inside. ``clk_radio`` is asynchronous
to the other two and shares no path with them except through the test ports.

The insertion delay of a clock is its arrival at a register's clock pin after an
edge at the block's port, taken midway between the early and the late arrival.
It is measured with the extracted parasitics of one corner at a time, and from
the pin itself, since the chip's own driver takes the place of the driving cell
that the constraints assume. The mean over all registers of a clock is the
reference for the port delays of that clock (see Port timing). The chip
delivers ``clk_core`` and ``clk_ctrl`` to the block earlier than to its own
registers by one amount, ``clk_core``'s mean at the corner, and ``clk_radio``
earlier by its own mean. The block's tree stage delays ``clk_ctrl`` until the
mean at its registers is ``clk_core``'s, and the project's own clock check
holds the two means within 0.1 ns of each other at every corner. The
constraints time each port of ``clk_ctrl`` with 0.1 ns more on both sides of
its budget, so the budgets hold from the one advance. The timing models give
the earliest and the latest register arrival, without derates, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin.

.. list-table:: Insertion delay, run 050 (ns)
   :header-rows: 1
   :widths: 20 24 20 18 18

   * - Clock
     - Corner
     - Mean at registers (sign-off)
     - Earliest (model)
     - Latest (model)
   * - ``clk_core``
     - slow_1p08V_125C
     - 2.167
     - 1.715
     - 3.159
   * - ``clk_core``
     - typ_1p20V_25C
     - 1.373
     - 1.081
     - 2.040
   * - ``clk_core``
     - fast_1p32V_m40C
     - 0.935
     - 0.733
     - 1.413
   * - ``clk_ctrl``
     - slow_1p08V_125C
     - 2.144
     - 1.958
     - 2.237
   * - ``clk_ctrl``
     - typ_1p20V_25C
     - 1.344
     - 1.230
     - 1.405
   * - ``clk_ctrl``
     - fast_1p32V_m40C
     - 0.916
     - 0.844
     - 0.961
   * - ``clk_radio``
     - slow_1p08V_125C
     - 2.154
     - 1.789
     - 2.204
   * - ``clk_radio``
     - typ_1p20V_25C
     - 1.381
     - 1.139
     - 1.428
   * - ``clk_radio``
     - fast_1p32V_m40C
     - 0.960
     - 0.790
     - 1.004

The earliest and latest arrivals are the rising-edge ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of run 050's timing models (``make views``,
written one corner a session from the constraints without their
``set_driving_cell`` lines). The means are sign-off's, taken over each
clock's registers on run 050's final layout; they include the
``sg13g2_buf_4`` that the constraints place on each clock port, which the
models leave out, and a mean can therefore exceed the model's latest arc.
``clk_ctrl``'s mean lies 0.023, 0.028 and 0.019 ns before ``clk_core``'s at
slow, typical and fast (the own clock check on sign-off's parasitics reads the
same), within the 0.1 ns that the constraints allow for.
``clk_core``'s latest registers are the trellis's. Five of its 89 port
registers lie more than the 0.5 ns that sign-off's clocks check holds from
their mean at the slow corner, the latest ``sample_input.beat_data[31]`` at
2.802 ns against 2.167, so run 050's layout does not meet that limit.

Clock alignment
---------------

``clk_ctrl`` is ``clk_core`` divided by two outside the block, and the block
times every path between the two clocks as synchronous on their rising edges.
The chip must deliver each rising edge of ``clk_ctrl`` to its port within
0.1 ns of the coinciding rising edge of ``clk_core`` at its port, either one
first, at every corner and in both modes. The figure covers the divider and the
chip's clock network up to the two ports. The chip advances both clocks by
``clk_core``'s mean insertion delay (see Clocks), so that the ports stay
aligned.

The block's constraints add the 0.1 ns to the clock uncertainty of every path
between the two clocks, in both directions and for setup and hold, and time
those paths through both trees from aligned ports. The chip therefore needs no
other allowance for the crossing. A chip that cannot hold
0.1 ns needs the block's constraints and timing views rebuilt with its own
figure.

Resets
------

Each clock domain has its own active-low reset port (``rst_core_n``,
``rst_ctrl_n``, ``rst_radio_n``). A reset is asynchronous at the pin and is taken
in through a synchronizer on its own domain's clock, so that clock must run while
the reset is asserted. The minimum length of each reset, what a reset of one
domain alone does to that domain and to the others, and the order in which the
resets may be released are given in *Effingham-EQ specification*, section
Resets. In shift mode ``test_mode`` carries the reset ports past the
synchronizers, and the resets are held inactive.

Port timing
-----------

Every input is constrained as driven by ``sg13g2_buf_4`` and every output as
driving 20 fF. Each external delay counts from the mean arrival of its clock at
the block's registers, which the constraints express as a reference to the
register clock pin nearest that mean at all three corners. The delays on
``clk_ctrl`` count from ``clk_core``'s mean, the one advance of both clocks
(see Clocks), and the constraints write them 0.1 ns wider on both sides from
``clk_ctrl``'s own mean. The maximum input
delay is the latest time after that edge at which an input settles, and the
minimum the earliest time at which it may change. The maximum output delay is
the time that the chip's path from an output to its own register takes, so the
output must settle that long before the next edge.

.. list-table:: Functional mode (``func``)
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Input, max / min (ns)
     - Output, max / min (ns)
     - Note
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - ``clk_core``
     - 3.0 / 0.0
     -
     - South, from the prefilter
   * - ``smp_ready``
     - ``clk_core``
     -
     - 3.0 / 0.0
     -
   * - ``llr_valid``, ``llr_data``, ``llr_last``
     - ``clk_core``
     -
     - 4.1 / 0.0
     - North, to the decoder
   * - ``llr_ready``
     - ``clk_core``
     - 4.1 / 0.0
     -
     -
   * - AXI4-Lite inputs (``axi_*valid``, ``axi_*addr``, ``axi_wdata``,
       ``axi_wstrb``, ``axi_bready``, ``axi_rready``)
     - ``clk_ctrl``
     - 6.8 / 0.0
     -
     - North
   * - AXI4-Lite outputs (``axi_*ready``, ``axi_bvalid``, ``axi_bresp``,
       ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``)
     - ``clk_ctrl``
     -
     - 6.8 / 0.0
     -
   * - ``pt_in_data``, ``pt_in_valid``, ``pt_in_side``
     - ``clk_radio``
     - 3.7 / 0.0
     -
     - West
   * - ``pt_out_data``, ``pt_out_valid``, ``pt_out_side``
     - ``clk_radio``
     -
     - 3.7 / 0.0
     - East
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 3.0 / 0.0
     - 3.0 / 0.0
     - 40% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_ctrl``
     - 6.0 / 0.0
     - 6.0 / 0.0
     - 40% of the period
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_radio``
     - 3.255 / 0.0
     - 3.255 / 0.0
     - 40% of the period
   * - ``scan_en``, ``test_mode``
     - all three
     - 3.0, 6.0 and 3.256 / 0.0
     -
     - Held at 0 in this mode
   * - ``rst_core_n``, ``rst_ctrl_n``, ``rst_radio_n``
     - own domain
     - 3.0, 6.0 and 3.255 / 0.0
     -
     - See below

Each reset port is bounded to one period of its own clock from the port to the
first synchronizer stage (7.5, 15.0 and 8.138 ns), with clock latency ignored,
and has no hold check, because that stage may go metastable by design.

In shift mode (``shift``) all three clocks run at 50 ns from their ports, and
``scan_en``, ``test_mode`` and the three resets are held at 1. Every data and
test port has an external delay of 20.0 ns max and 0.0 min (40% of the period)
on the clock of its interface. The sample and LLR ports, ``scan_en``,
``test_mode`` and chains 0 to 7 are on ``clk_core``, the AXI ports and chain 8
on ``clk_ctrl``, and the pass-through ports and chain 9 on ``clk_radio``.

Slew margin
-----------

The constraints limit the transition of every data pin to 0.9375 ns, an eighth
of the core period, in both modes and at every corner. A pin whose Liberty
limit is tighter keeps its own. The delivered constraints carry the limit, so
the chip's flat timing checks it too. ``make slew-margin``
(``scripts/slew_margin.py``) reads the ``max_slew`` reports of sign-off's
timing (``build/signoff/effingham_eq/timing/MODE/CORNER/``) and lists every pin
whose slew lies within 5% of its limit or over it. Sign-off's report names the
worst pin and every pin over the limit, but no other pin. Where the worst pin
lies inside the 5% band, other pins may lie there unnamed, so the script calls
that report incomplete and fails, as it does on a missing or unreadable report.

Run 040 was repaired and signed off against an earlier limit of 1.0 ns, under
which its worst pin (``trellis.cell8396/B``, 0.977 ns at the slow corner)
passed. Its final layout was timed again by sign-off's electrical check
(``signoff`` 1.6d, ``--only electrical``) with the 0.9375 ns limit. The pins
below are over the limit at the slow corner in both modes. Pins between 0.891
and 0.9375 ns at the slow corner are not in that report and are not known. At
the typical and fast corners no pin lies within 5% of its limit (worst
``ib0.macro/A_WEN``, 0.412 ns against its Liberty limit of 0.476 ns at the
typical corner, and 0.329 ns against 0.38 ns at the fast corner).

.. list-table:: Pins within 5% of the 0.9375 ns limit or over it, run 040's final layout, slow corner
   :header-rows: 1
   :widths: 50 25 25

   * - Pin
     - Slew (ns)
     - Share of the limit
   * - ``trellis.cell8396/B``
     - 0.977
     - 104.2%
   * - ``trellis.cell23258/B``
     - 0.977
     - 104.2%
   * - ``trellis.cell8416/A``
     - 0.977
     - 104.2%
   * - ``tb1.rdata[57]_reg/SCD``
     - 0.974
     - 103.9%
   * - ``trellis.branch_reg[282]_reg/Q``
     - 0.974
     - 103.9%

The flow repairs against the limit that the constraints give, so the next run
is repaired against 0.9375 ns, and this table must be written again from its
sign-off.

Scan and shift mode
-------------------

Every flop of the block is a scan flop, and the flow stitches them into ten
chains by location after placement. No chain mixes clock domains, so no chain
has a lockup latch. A chain's order is that of the delivered netlist, and
changes from run to run.

.. list-table:: Scan chains, runs 018, 020 and 033
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 412, 399, 403, 435, 404, 410, 422 and 424
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_ctrl``
     - 67
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_radio``
     - 152

To shift, the tester sets ``scan_en`` and ``test_mode`` to 1, holds the three
resets high and runs the clocks at up to 20 MHz, each from its own port.
``test_mode`` opens every clock gate and carries the reset ports past the
synchronizers, so that shifting through a synchronizer cannot reset a chain.
``scan_en`` holds the memory enables off, so that shifting cannot write an
array. The memory BIST ports are tied inactive inside the block. The chain
lengths above are from the scan shift simulations of runs 018, 020 and 033 (the
same chains) through every chain of the final netlist, and include the spare flops, which join the chain of their
domain.

Registers
---------

The register map is given in *Effingham-EQ interface*, section Registers.
Revision B differs only in CTRL bit 1 (HALVE), which is reserved and reads 0 in
revision A and halves each LLR in revision B.

Views
-----

``make views`` builds revision A's views from its final database into
``build/effingham_eq/views/``, and ``make views_revb`` builds revision B's from
B's final database into ``build/revb/views/``. Both run the flow up to their
final database first if it is not up to date, and take one recipe
(``flow/views.mk`` and ``flow/views.tcl``).

The timing models are written with the kit's standard-cell Liberty views
(``libs.ref``, revision 0.1.4), as the flow times the design; sign-off reads
the flow platform's copies (revision 0.1.3), with which the block's worst
path is 0.14 ns faster at the slow corner (design review F24). The models
are therefore the slower of the two.

.. list-table:: Views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``effingham_eq.gds``
     - Layout, as written by the final stage
   * - ``effingham_eq.lef``
     - Abstract with pins, supply pins and obstructions
   * - ``effingham_eq.v``
     - Netlist with scan, without filler cells and without supply
       connections
   * - ``effingham_eq_CORNER.lib``
     - Timing model for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``effingham_eq_CORNER.spef``
     - Parasitics of the same three corners
   * - ``effingham_eq_func.sdc``, ``effingham_eq_shift.sdc``
     - Constraints by mode, as sign-off reads them

The abstract is written by ``write_abstract_lef`` with every occupied layer
obstructed in full. It carries no antenna values on its pins (run 033's abstract
has no ``ANTENNA`` statement), so the chip's router and its antenna check see
neither the gate area of the port buffer behind each input nor the diffusion of
the buffer that drives each output. A chip net that reaches a block pin only on
a high metal can then break the antenna rule in the merged GDS while the chip's
own check passes. The chip should place a diode (``sg13g2_antennanp``) beside
the block's input pins on its long nets, or check the merged GDS with the kit's
antenna deck. The constraints are written by ``write_sdc`` after the
mode's constraints have been read with all three corners and their parasitics
loaded, so each port delay refers to one register pin (``-reference_pin``) that
serves every corner. They hold the block's own limits and exceptions and can be
used for flat timing of the chip with the netlist and the parasitics.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
with only its own corner's libraries and parasitics loaded. With several corners
in one session, every model takes the slow corner's clock-to-output delays, and
the fast model would then hide hold misses at the chip. The models are written
from the functional constraints without their ``set_driving_cell`` lines
(``views/model/effingham_eq_func_undriven.sdc``), because a driving cell on the
clock ports is counted into every arc. With it, the fast model's ``clk_core``
insertion read 75 to 80 ps longer and its clock-to-output 60 ps longer on run
006.
OpenSTA has no command that removes a driving cell once set, so the lines are
taken out of the written constraints. ``write_timing_model`` gives the supply
ports as plain inputs, and they are rewritten as ``pg_pin`` groups with a
``voltage_map`` at the corner's voltage. The models keep the constraints' 5% derates and propagated clocks.

The timing models cover the functional mode (``func``) only, at three corners:
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The memories have no
-40 C view, so the fast model takes their -55 C view. The scan shift mode
(``shift``) has no timing model. The chip times shift with the netlist,
``effingham_eq_shift.sdc`` and the parasitics of the same three corners, which
``make views`` writes for both modes. ``make signoff`` does not build the views,
so run 040 has none; the views last built are run 033's, whose ``views.rpt``
ends in ``views PASS``.

The clock-to-output, setup and hold arcs of a model include the block's own
insertion delay. With ideal clocks at the chip, OpenSTA takes the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs off them, as if the
block's trees had no delay. On run 006's fast model, ``llr_valid`` then followed
``clk_core`` by -0.197 ns, against 1.508 ns with propagated clocks. Port timing
between the chip and the block is therefore only meaningful with the chip's
clocks propagated.

The parasitics are the final stage's extraction with the nominal rules, with
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner.

The last step of the recipe, ``scripts/check_views.tcl``, loads the netlist, the
abstract and each timing model and compares their pins and directions with the
top-level ports of the revision's RTL, elaborated by Yosys. Ports inserted by
the flow are allowed only as the ``[[inserted]]`` entry of the sign-off
configuration lists them (the scan ports, which the RTL also declares). It also
requires a shape on every pin, a power and a ground pin in the abstract and in
each model, and obstructions on Metal1 to Metal5. Any difference fails the
recipe, and the result is written to ``views.rpt`` beside the views folder.

Revision B
----------

Revision B changes metal only. Its outline, pins, timing views and scan chains
are those of revision A, and the chip can take either GDS without a change at
its level. The software-visible difference is the HALVE bit of CTRL, which reads
0 in revision A.

``make final_revb`` builds revision B from revision A's final database into
``build/revb/``. The ECO script ``flow/eco_revb.tcl`` reconnects spare cells
and tie-offs by query and writes B's routed database, and A's finishing script
then writes B's GDS, netlist, abstract and parasitics from it, so that both
revisions are streamed the same way. The script adds, moves and resizes no
instance, keeps the fill cells of A, and stops if any of that changes. Only the
nets whose pins change lose their wires. The detailed router can still move
wires of other nets on Metal1 to Metal5. The extraction of B's routed database
is then checked for open nets, which are routed again, as in A's ECO. Its
report ``build/revb/eco_revb.rpt`` names the spare cells that it took.

.. list-table:: Spare cells taken by revision B on the final databases of runs 018, 020, 021, 027, 030 and 033
   :header-rows: 1
   :widths: 30 70

   * - Role
     - Instance
   * - HALVE flop
     - ``spare_140_flop0``, on the ungated ``clk_ctrl`` leaf
       ``clknet_1_0_0_clk_ctrl_B_tree_2_3_1_net``
   * - Hold multiplexer
     - ``spare_140_mux0``
   * - Synchronous reset
     - ``spare_140_nand0`` and ``spare_140_inverter0``
   * - Tail state's start bit
     - ``spare_189_tie_high``

   * - The core's copy of the HALVE bit
     - ``spare_185_inverter0`` and ``spare_185_inverter1`` (runs 021, 027, 030 and 033)

The first four names hold for runs 018, 020, 021, 027, 030 and 033. The ECO picks its cells by rule on whatever A
database it is given (the nearest complete group on an ungated ``clk_ctrl``
leaf whose removal keeps every site within reach of another group), so the
names for a later revision A are those of its own ``eco_revb.rpt``.

Since run 021 the core's load of the HALVE bit (the LLR unit's per-burst
register) takes it through two spare inverters of the unused group nearest to
it whose loss keeps every site within reach. On run 020's final database the
one net from the HALVE flop to the register bank's read gate, the scan chain
and the core broke the antenna rule on Metal3 at the read gate (cumulative
ratio 203.05 against 200), and shift-mode hold into the core's register missed
by 0.017 ns at the fast corner. On run 033's final database (the release
run) the ECO rerouted 16 nets with no router violation, no antenna miss and
no open net, and B's sign-off found neither miss (hold +0.004 ns at the fast
corner from the HALVE flop into the core's register; run 030: +0.009 ns, run
027: +0.021 ns); the HALVE paths kept 5.49 ns of setup slack at the core's
register and 5.54 ns at the flop's next state in the ECO's estimate. The XOR
of run 033's B against its A was empty on every drawn layer through Contact;
on the metal layers 9 Metal1, 665 Metal2, 314 Metal3, 88 Metal4 and 21 Metal5
shapes differ, with their vias (run 030: 10, 472, 350, 117 and 26). Spare
coverage passed on both revisions: 3.28% and 77.2 um on A (190 complete
unused groups of 57,962 standard cells), and 3.24% and 77.2 um on B (188
complete unused groups), which changed spare_140, spare_185 and the tie-high of spare_189. On run 018's final database the ECO rerouted 12 nets
with no router violation and no antenna miss; its extraction then found one
clock trunk net that the router had moved and left open, which the mending
routed again.

.. list-table:: Revision B checks
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Check
   * - ``make check-xor-revb``
     - XOR of B's GDS against A's in KLayout. Every layer through Contact must
       be identical. The layers come from the kit's KLayout layer table, and
       the metal layers' differences are listed.
   * - ``make check-spares``, ``make check-spares-revb``
     - Share of unused spare cells (at least 3%) and the worst standard-cell
       site's distance to all cells of a complete unused group (at most 80 um)
       on each revision, and the groups that B changed.
   * - ``make check-revb-bad-inputs``
     - Both checks above must fail, on B's GDS with one added Activ box and on
       B's database without the spare groups around the core's centre.
