Run 004: cells held in their bands
==================================

Commit 569363d, 8 threads. The fix that run 003 named: band A's cells
(``eq_input``, ``eq_correlator``, ``eq_passthru``, the correlator's clock gate
and the radio reset synchronizer, with the gates that feed them) stay in band A
and all others in band B during global placement; the pass-through stages go to
their pins; the spare groups are sized for the growth after the tree.

How the bands are held
----------------------

OpenROAD's global placer (26Q2) honours a placement region only as a power
domain's, and then only as the box around the region. It also subtracts the
area of every fixed cell and keep-out in the design from a region's free area,
wherever they stand (``GPL-0017`` gave 757,682 um2 for a region over band A,
which holds less than that). The flow therefore makes band B the region (from
the bottom of row M to the north edge) and places band A's cells outside it.
With the keep-outs in place the placer raised band B's target density to 1.0
(``GPL-0302``); with the keep-outs lifted during global placement and put back
afterwards, band B's region counted 441,788 um2 of fixed area and the target
stayed at 0.60. A second pass that held band A's cells fixed and spread band
B's diverged (``GPL-0305``) and was dropped. The region is removed after global
placement, so that later buffers, which join no group, may stand anywhere.

Cell density in 100 um squares after global placement (percent, rows of the
core from north to south, read from the database by a short script that is
not kept)::

  700:   0  19  50  51  50  49  53  50  49  49  49  51  54  53  49  49  49  50  53  15   0   0
  600:   0  17  45  53  51  54  56  57  55  52  54  51  55  52  52  52  53  55  52  12   0   0
  500:   2   8  56  58  64  52  53  52  55  51  51  52  51  52  50  54  54  49  47  49  11   0
  400:   4   7  25  27  31  34  30  31  50  33  30  32  30  31  30  50  59  34  33  30  29   0
  300:  23   1   7   7   6   6   7   9  33  11   7   5   7   7   6  38  28   1   0   0   0  21
  200:  43  51  54  53  54  54  57  52  56  53  55  56  54  56  53  54  57  44  40   5   0  24

Of 14,502 band A cells 1 ended outside band A, and 349 of 33,572 band B cells
(in the row M channels' lower halves) outside band B.

Crossings and global route
--------------------------

Nets whose pins lie on both sides of row M, after the tree (10_cts.odb): 259,
against about 1,000 in run 003. Of these, 81 are clock nets (the H-tree spans
both bands), 48 are constant nets whose tie chunks ran on from one band of
rows into the next, and about 130 are signals: the correlator's term-buffer
write data and other registered crossings the plan expects, and hold buffers
on them.

Global routing with the adjustments 0.65, 0.5, 0.15 and 0.15 still stopped
with congestion after 50 iterations (613 s)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          121868         74489           61.12%             1 /  3 / 720
  Metal3          221169        161610           73.07%             4 /  1 / 546
  Metal4          306924        122081           39.78%             1 /  4 / 825
  Metal5          369381        202493           54.82%             4 /  1 / 660
  Total          1019342        560673           55.00%            10 /  9 / 2751

2,023 of the 2,751 lie in cells of no capacity: 1,384 vertical over the row M
memories (101 nets cross the memories instead of the channels), and the rest
horizontal at the memories' pin edges in rows M and N.

Timing
------

After the repair stage (ideal clocks) clk_core missed by 0.28 ns. After the
tree: clk_core setup -0.353 ns slow, hold +0.065 slow and +0.050 fast; clk_ctrl
+4.125 and clk_radio +2.761. The worst path runs on the trellis loop between
two metric registers whose clock arrivals differ by 0.35 ns (3.256 against
2.908 ns) and carries a string of eight single-load buf_1 rebuffer cells (1.1
ns) that setup repair after the tree had added. Band B now holds the trellis
in a strip of its own height, 1,100 um wide, where run 003 let it spread into
band A as well.

Next fixes (run 005)
--------------------

- Tie chunks formed inside each 40 um band of rows.
- Rebuffer strings removed after every setup repair, in the clock-tree and
  routing stages too, with slew repaired again behind them.
- Global-route adjustments 0.45, 0.35, 0.1 and 0.1 (run 003's trials gave
  6,168 against 9,715 at 30 iterations), and routing goes on to detailed
  routing and the GDS with whatever overflow remains, which the report gives.

Not addressed in this run: the clock-tree topology across row M, and the
0.35 ns skew inside the trellis group.
