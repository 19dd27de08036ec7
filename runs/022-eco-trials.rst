Runs 022 to 024: ECO trials on run 021's databases
==================================================

Trials in clones of the project with their build folders seeded from run
021's (every stage before the one tried up to date by its hashes), through
make at 8 threads on the seven cores that run 021's own steps left free
(``taskset``). None of them made a layout of record.

Run 022: a second ECO pass
--------------------------

At d751811: ``flow/eco_drv.tcl`` as a stage between the ECO and finishing,
on run 021's ECO database and its extraction (setup -0.616 ns slow). It found
163 slew and capacitance misses at the slow corner on 154 pins, put a
``sg13g2_buf_8`` beside the driver of each of their nets that is neither a
clock nor a port net for the loads more than 40 um away (a trial of the same
step on run 021's final database, outside make, buffered 43 nets and moved
77 loads), then sized for setup, and repaired design rules and hold twice as
the first pass does. The sizing took setup from -0.616 to -0.443 ns (105
cells up, 154 pin swaps); once the changed cells were legalized the estimate
read -0.89 ns, hold +0.05 ns fast. Legalizing upsized cells in the dense
trellis moves them, as in run 019's trial (design review F12).

The run was stopped during the detailed route's first iterations, to give its
cores to run 023. The stage stays in ``flow/backend.mk`` as ``make eco_drv``,
outside the chain to GDS, and has not been run to its end.

Run 023: the ECO keeping the clock wires
----------------------------------------

At 53f4c14: the ECO of run 021 with two changes. Nets over their slew or
capacitance limit on the extracted layout got a ``buf_8`` beside their driver
for their far loads before the repairs (drivers on paths within 0.1 ns of a
setup miss left to the resizer), and the clock nets kept their wires while
every other net was routed again, to keep clk_core's port registers where the
routing stage left them (design review F19).

The repairs estimated setup -0.467 ns and hold +0.025 ns fast, as in run 021,
and the global route had no overflow. The detailed router then stopped in its
first iteration: ten signal pins beside register clock pins had no access
point (DRT-1231; ``trellis.bmu.v_term[18]_reg/SCD``, ``correlator.cell6230/Y``,
``trellis.bmu.cell2669/A2`` and others), since the clock wires that stayed
took their access. The stage failed after 500 s.

Run 024: design-rule buffers in the first pass
----------------------------------------------

At 4ba750b: run 023's ECO with the clock nets routed again with the rest, and
a count of the pins still over their limits after the reroute, the ECO stage
alone (``make eco THREADS=8``) in run 023's clone.

Before the repairs the extraction found 509 pins over their slew or
capacitance limit at the slow corner (the flow's rules; sign-off counted 454
slew and 29 capacitance pins at slow on the same routed layout without ECO,
in a scratch sign-off). 96 nets got a ``buf_8`` (167 loads moved) and 31
were left to the resizer for their drivers' slack. The repairs then estimated
setup -0.467 ns and hold +0.025 ns fast, as in run 021; 282 cells were added
and 195 resized. The reroute of all 54,868 nets had no overflow, no router
violation, no antenna miss and no open net (2,784 s to the end of routing)::

  after_setup_wns_clk_core_slow   -0.680   (run 021: -0.616)
  after_hold_wns_clk_core_fast    +0.017   (run 021: +0.015)
  drv_pins_after                      68   (run 021's final layout: 154)

The buffers halved the pins over their limits but left 68, on nets that
their repairs and the reroute made (hold buffers among them), and setup
came out 0.064 ns worse than run 021's. Run 024 was not finished or signed
off, and run 021 stays the layout of record; the ECO's code for these
buffers is in the commits 53f4c14 and 4ba750b, and the ECO of record is run
021's.
