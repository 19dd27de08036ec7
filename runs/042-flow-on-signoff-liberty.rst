Run 042: the flow on sign-off's Liberty files (attempt)
======================================================

Design review F24 found that the flow timed the design with the kit's
standard-cell views (``libs.ref``, revision 0.1.4) while sign-off reads the
flow platform's copies (revision 0.1.3), about 2% faster in each gate, so
that every repair judged the trellis loop about 0.14 ns more pessimistically
than sign-off. This attempt read the platform's standard-cell Liberty files
at every stage, from synthesis to the views and in the own clock checks
(fee0f30; the memories' views stayed the kit's, which sign-off reads too
after its correction of one ``max_capacitance`` value).

Runs: ``make signoff THREADS=8`` in a fresh clone with an empty build folder,
cores 0 to 7, at fee0f30; after the first global route (below) at 2c5e2f3,
whose stages 1 to 10 were up to date by their hashes. Run 044 is the same
command in a fresh clone at 3cc10bf (the flow of 2c5e2f3 without the setup
ECO of run 043), cores 8 to 14: its synthesized netlist and its databases
after global placement, placement repair, the trees and routing were
identical to run 042's byte for byte, and its ECO estimate the same; it was
stopped during the ECO, which would have ended as run 042's did.

::

                                     run 040 (kit's views)     run 042 (sign-off's views)
  logic cells, area (synthesis)      44,059, 553,136 um2        44,057, 553,334 um2
  start utilization                  0.519                      0.519
  placement repair, worst            +0.217                     +0.274
  after the trees, worst             -0.244 (loop +0.269)       +0.435
  global route, first                overflow 0, -0.699         overflow 16, -0.257
  global route, Metal5 unreserved    -                          overflow 0, -0.116
                                                                (correlator lane 0; the
                                                                loop +0.062), hold -0.087 fast
  routed                             -                          105,585 instances, 0 router
                                                                violations, 0 antenna nets
  extracted after routing            -1.128                     -1.147 (correlator.tb_wdata[17])
  ECO, loop after design rules       -0.955                     -0.968 (trellis.metric[2][8])
  ECO, after sizing (resizer)        -0.441                     -0.554
  ECO estimate                       -0.487                     -0.525
  ECO global route                   overflow 0                 overflow 2, 3 in a session of
                                                                its own: stopped

Figures of run 040 are in the kit's views, those of run 042 in sign-off's;
on the same layout the kit's views read the loop about 0.14 ns worse (F24),
so the loop after the ECO's sizing stood about 0.25 ns worse in run 042
than in run 040 in sign-off's terms, although it looked better after the
trees and on global routes.

The first global route left 16 GCells one horizontal track over (14 on
Metal5, 2 on Metal3), all in band A at x 698 to 735 um, y 136 to 259 um.
With no reserve on Metal5 (2c5e2f3) it routed with no overflow. Detailed
routing then took 1.0 ns from the global route's figure: the worst endpoints
moved from -0.116 to -0.785 ns (the correlator's first lane) and from +0.073
to -1.147 ns (``correlator.tb_wdata``, through ``correlator.cell4363``, an
``inv_4`` on 0.508 pF from ``correlator.shift_amount[2]``), and the loop's
worst from +0.062 to -0.572 ns (``trellis.metric[0][11]``).

The ECO's global route stopped on an overflow in the GCell column at x 698.4
to 705.6 um, y 129.6 to 252.0 um (capacity 26, usage 27): the VDD strap on
TopMetal1 at x 701.98 to 704.18 um runs there over band A, and its via
stacks reach Metal1 at every rail, each with a 1.93 x 0.62 um pad on Metal5,
in the column that the buses of band A cross west of TB0's east end (design
review F23).

Not taken: the flow returns to the kit's views (3a8ccac's flow), which run
040, the run of record, used. The loop after the trees and on global routes
is no guide to its routed figure.
