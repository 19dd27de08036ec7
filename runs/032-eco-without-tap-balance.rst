Run 032: the ECO without the tap balance (stopped)
=================================================

A comparison beside run 030: run 030's build folder after its routing
stage (stages 1 to 11 made from empty at 4d52114 in run 030's clone) was
copied with ``cp -a`` into an empty folder, and ``make signoff THREADS=8``
ran in a fresh clone at 8b00c62, pinned to cores 8 to 14; stages 1 to 11
were up to date by their hashes, and the ECO ran without the trellis tap
balance (``ECO_TRELLIS_BALANCE`` empty), as run 030's second ECO attempt
had.

::

  12_eco     first pass: estimate -0.487 ns setup, +0.050 hold fast
             (run 030 with the balance: the same figures); hold repair
             95 endpoints, 39 buffers, then 12 and 8
             all nets routed again: the stage's session read 2 overflows on
             Metal5, as run 030's second attempt had; the global route in a
             session of its own read none (4,975,466 um of wire); its guides
             were read back, the antenna repair found 2 violations, put in 2
             diodes, and stopped rerouting their nets (GRT-0183, heap
             underflow during 3D maze routing, net20422)

The stage failed; nothing after it ran. Design review F23 has the finding.
