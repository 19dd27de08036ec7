Run 019: tree-stage and ECO trials on run 018's databases
=========================================================

Trials in scratch worktrees on copies of run 018's build folder, each
running one stage's script directly (not through make), so that no earlier
stage ran again. Their thread counts differ from run 018's 8, so their
figures compare with run 018's only as trials. Run 020 takes the changes.

Tree stage: the trellis's own binary tree
-----------------------------------------

From run 018's repaired placement (``9_repair.odb``), ``flow/cts.tcl`` at 4
threads. Run 018 hung each gate's trellis registers on one tap and the stock
builder spread its tree below it over the trellis's 1.4 mm; its branch
buffers were legalized up to 200 um from their loads (design review F13).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Trellis insertion min / mean / max (ns)
     - Trellis skew (ns)
     - Worst clock slew, pin / tree (ns)
     - Setup after the tree (ns)
     - Hold buffers
   * - run 018's tree stage
     - one tap for each gate's trellis registers
     - 2.702 / 3.218 / 3.442
     - 0.740
     - 0.123 / 0.147
     - -0.248
     - 1,518
   * - a
     - the trellis registers on a binary tree along band B like any band's
     - 2.657 / 2.756 / 3.063
     - 0.405
     - 0.199 / 0.199
     - -0.268
     - 1,112
   * - b
     - and registers more than 60 um from their leaf's buffer moved to a
       nearby leaf of the same gate
     - 2.655 / 2.754 / 2.934
     - 0.279
     - 0.108 / 0.147
     - -0.268
     - 1,106

In trial a, the leaf that held ``trellis.init_reg`` and
``init_backward_reg`` (they feed all eight states and stand apart) was split
and still read 0.199 ns; in b both moved to other leaves of the group gate,
0.089 and 0.083 ns from its mean. The worst path after the tree stayed the
sequencer's error counter (design review F11); the loop's worst endpoint read
+0.31 ns.

ECO on the extracted routed database
------------------------------------

From run 018's routed database and its ECO extraction (setup -2.045 ns,
hold -0.291 ns fast).

Sizing alone, outside the flow at 3 threads (``repair_timing -setup
-sequence sizeup,swap -max_passes 3``), then legalization with every other
cell locked, and the nets of changed or moved cells estimated from their new
placement at the extraction's slow-corner capacitance:

::

  after sizing           -0.619 ns, 185 cells resized
  legalized, locked      -0.623 ns, 161 cells moved, 91 by more than 10 um (worst 83 um)
  legalized, neighbours  -0.679 ns, with unchanged cells within 15 um free as well:
                          755 cells moved, 208 by more than 10 um (worst 87 um)

The ECO stage itself (``flow/eco.tcl``, 6 threads), three trials:

- Sizing first, then design rules and hold twice: the estimate read
  -1.394 ns. The fanout repair that followed the sizing put two buf_1 on a
  loop path (0.67 and 0.71 ns). Stopped in detailed routing.
- Design rules first, then sizing, then design rules and hold twice (176
  buffers and 74 resized for design rules, 172 cells sized for setup, 64 hold
  buffers): estimate setup -0.578 ns slow, hold +0.182 ns slow and +0.050 ns
  fast. The incremental global route then dropped a clock trunk's rule and
  stopped in its 3D maze (GRT-0183, heap underflow, on ``tb0.rdata[47]``).
- The same with congestion allowed in the incremental global route: it
  finished with congestion (GRT-0115) and the detailed router took over:
  14,494 violations after its first iteration, 1,790 after the second, 76
  after the fifth, and 24 after 64 iterations, all of them shorts on Metal5
  to VDD and VSS over TB0 (x 195 to 369 um, y 262 to 368 um), where three
  rerouted nets (``corr_tb_addr[5]``, ``net26087``, ``net26457``) crossed
  the memory north-south across its east-west Metal5 straps. The antenna
  round that followed (16 nets) began again at 1,193 violations and stood at
  48 when it was stopped.
- With the global router's Metal4 capacity over every memory taken away for
  the nets that the ECO routes again (``keep_off_memories``, 9133ff5): the
  same three nets crossed TB0 and the router ended with the same 24 shorts
  after 64 iterations. The step did not keep them off the memory here; a
  likely reason, not checked, is that the incremental global route allows
  congestion and so accepts the overflow over TB0. Run 020's ECO, on its own
  routed database, ran with the step and routed clean.

The earlier trial of this kind, with design rules and hold only and only
the touched nets rerouted (8 threads), went from 14,414 violations after
the router's first iteration to 4,333 after its second; it was stopped there
to free the cores.
