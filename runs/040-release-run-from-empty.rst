Run 040: the release run from empty
===================================

A fresh clone of the project at 3a8ccac with an empty build folder (``build``
linked to a new cache folder), then ``make signoff THREADS=8`` pinned to
cores 0 to 7. Every stage, both revisions, the sign-off of both and the own
checks ran in that one command, from synthesis on. 3a8ccac differs from
56c20d0, where run 033's sign-off of record ran, in documents and
``runs/signoff.csv`` alone, and from 2f04cba, where run 033 made its last
stages, in ``signoff/pending`` besides; later commits up to this record change
documents alone.

Stages
------

::

  1_synth         48 s      13_final (A)   49 s
  5_global_place  334 s     eco_revb       317 s
  9_repair        188 s     13_final (B)   71 s
  10_cts          1,324 s
  11_route        2,594 s
  12_eco          5,936 s
  12_eco_drv      459 s

Every database that run 033 used is reproduced bit for bit: the SHA-256 of
``1_synth.v``, ``2_floorplan.odb``, ``9_repair.odb``, ``10_cts.odb``,
``11_route.odb``, ``12_eco.odb``, ``12_eco_drv.odb`` and ``final.odb`` equal
those of run 033's build folder (stages 1 to 12 there are run 030's, made at
4d52114 and 8b00c62). The two GDS files differ from run 033's only in the
dates that the library header and each of the 316 structure headers carry:
a byte compare of the records finds 1,896 differing bytes in A's file and
1,264 in B's, all inside the date fields of ``BGNLIB`` and ``BGNSTR``
records. Their SHA-256 therefore change with every run:

::

  A  build/effingham_eq/final.gds  fdf42bc17b70c25bff43e5896cdb026000bbefbcc5f2299f69cc8b3d1ff9b862
  B  build/revb/final.gds          93a7ba2e39f015900cbb04d8de1af1d2153c22435f1c4d25000cceb35ff795ea

Sign-off
--------

A (signoff 1.6d, ``--record``, 8 cores): **SIGNOFF OPEN**, 28 checks pass,
slack open at -0.477 ns (-0.47704, the same figure as run 033); hold
+0.049 ns; the 15 recorded figures equal run 033's, so ``runs/signoff.csv``
came out unchanged (bench 312 and 774 cycles, 51,729 synthesized cells,
825,982 um2 of cells, 3,954,830 um of wire, 102.06 mW).

B (signoff 1.6d, ``--record``): **SIGNOFF OPEN**, 29 checks pass, slack
open on A's path (-0.477 ns), hold +0.004 ns at fast (the HALVE flop's
path), 102.05 mW.

Own checks, all PASS, and ``make signoff`` ended with "sign-off and own
checks passed": scan shift through the ten chains, X check, targets
(utilization 0.679 after routing over 57,962 standard cells), clocks
(trellis skew 0.132, 0.095 and 0.072 ns at slow, typical and fast), clock
slew at every corner and mode (7,135 pins, none over its limit), spares
(A 3.28% in 190 groups, B 3.24% in 188, every site within 77.2 um), B's
XOR (the 10 drawn layers through Contact identical; 9 Metal1, 665 Metal2,
314 Metal3, 88 Metal4 and 21 Metal5 shapes differ), each as in run 033.

The driver printed "sign-off and own checks passed" although both verdicts
were SIGNOFF OPEN, because it counted only a non-zero exit of the signoff
command, which exits 0 on SIGNOFF OPEN (design review F28). The scan shift,
X check, targets, clocks and clock slew above ran on A's database and RTL
only. Of the checks on revision B's layout, only its own sign-off, its XOR
against A and its spare coverage were run (F29).

Outcome
-------

Run 040 is the run of record from here on: one ``make signoff
THREADS=8`` from an empty build folder at a named commit, which gives run
033's layouts and every figure that run 033 recorded. The README's figures,
first taken from run 033, are run 040's as well. The GDS checksums of a
release name the run that wrote the files, since the headers' dates differ
between runs.
