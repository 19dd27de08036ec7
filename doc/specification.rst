Effingham-EQ specification
==========================

Design
------

Effingham-EQ (top module ``effingham_eq``) is the uplink soft-output diversity
equalizer of the GSM/EDGE baseband pool. It receives 8PSK bursts from two
antennas, whose channels an upstream prefilter has already shortened to two
taps, and delivers three soft bits per symbol to the channel decoder. The block
runs max-log forward and backward recursions over an eight-state trellis on
``clk_core`` (133.3 MHz) in IHP SG13G2. It holds about 31,000 placed cells and
ten single-port SRAMs, and it also carries the 72-bit downlink bus from the
modulator to the radio interface through two register stages on a separate
clock.

The block sustains one burst every 340 cycles. The chip has one equalizer for 192
carriers, which deliver 192 x 8 bursts per 4.615 ms frame, or 332,800 bursts a
second, against 392,000 a second at 340 cycles. The last LLR of a burst leaves
within 800 cycles of its last sample when the decoder applies no backpressure.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 16 50 18

   * - Unit
     - Module
     - Function
     - Memories
   * - Sample input
     - ``eq_input``
     - Takes the sample stream and writes taps and samples to the free half of
       the sample buffers.
     - IB0-IB3 (write)
   * - Correlator
     - ``eq_correlator``
     - Correlates samples with taps on ``CORR_MULTS`` signed 10 x 10 bit
       multipliers and sums over antennas. It forms a and b per symbol and c
       per burst.
     - IB (read), TB (write)
   * - Branch-metric unit
     - ``eq_bmu``
     - Rotates a, b and c by the eight 8PSK points and forms the 64 branch
       metrics of a step, transposed in the backward pass.
     - TB (read)
   * - Add-compare-select
     - ``eq_acs``
     - Holds the eight 12-bit state metrics and runs the forward pass and then
       the backward pass. It contains the pass controller and instantiates the
       BMU and the LLR unit.
     - FM (write)
   * - LLR unit
     - ``eq_llr``
     - Adds forward and backward metrics and forms three max-log bit LLRs in
       6-bit sign-magnitude.
     - FM (read), RB (write)
   * - Reorder and output
     - ``eq_llr_out``
     - Reads the LLRs in symbol order and drives the LLR stream.
     - RB (read)
   * - Burst sequencer
     - ``eq_sequencer``
     - Admits bursts, starts and hands over each stage and owns the ping-pong
       selects.
     -
   * - Registers
     - ``eq_regs``
     - AXI4-Lite slave on ``clk_ctrl`` with control, status and counters.
     -
   * - Pass-through
     - ``eq_passthru``
     - Two register stages on ``clk_radio``.
     -
   * - Wrappers
     - ``eq_sram_256x32``, ``eq_sram_256x48``, ``eq_sram_256x64``,
       ``eq_clock_gate``, ``eq_sync``, ``eq_reset_sync``, ``eq_eco_const``
     - Kit SRAMs, clock gates, synchronizers and kept tie cells.
     -

``CORR_MULTS`` is 8. Trial synthesis may set it between 4 and 16, and the
schedule below gives the figures for 4.

The add-compare-select (ACS) loop is one adder and one comparison deep. Each
state adds its eight candidates, compares all 28 pairs at once and selects the
winner with a one-hot AND-OR, because a three-level compare tree does not fit
the period. The branch terms come from registers at the ACS inputs, so the loop
runs from a state-metric register through one adder, the compare and the select
back to the register, and the BMU's subtraction of the C term and its wires stay
outside it. State metrics are 12-bit modular with no normalization. The BMU
transposes the branch-metric matrix in the backward pass, so the ACS adders are
wired the same way in both passes and the loop has no direction multiplexer.
Each state-metric register drives eight candidate adders, the compares of every
state and the FM write register, which also gives the LLR unit its backward
metrics, through a buffer tree that counts against the loop budget.

Bursts and trellis
------------------

A burst arrives as two header beats followed by 148 sample beats. The first
header beat carries antenna 0's taps h0 and h1 and the second carries antenna
1's. Each sample beat carries one symbol period of both antennas. Each field is
a 10-bit two's-complement I or Q value. The bit layout and the framing rules are
given in *Effingham-EQ interface*, section Sample stream.

The prefilter has already removed the 3pi/8 symbol rotation, so the trellis
state is the previous symbol and every state can follow every state. State l
(0 to 7) is the symbol with phase index l, whose point is exp(j pi l / 4).

Step k (0 to 147) uses the terms of sample k and moves the trellis from state
s(k-1) to s(k). The forward pass starts from eight equal metrics, runs 148 steps
and writes the metrics of s(k) to FM word k after step k. The backward pass
starts from the start values of s(147) and runs 147 steps, with the terms of
steps 147 down to 1. The LLR of symbol k combines FM word k with the backward
registers as they stand before backward step k, so symbol 147 takes the start
values and symbol 0 takes the registers after step 1. LLRs are therefore formed
from symbol 147 down to symbol 0.

::

   alpha(-1, s) = 0                                            all s
   alpha(k, p)  = max over q of ( alpha(k-1, q) + gamma(k, q, p) )   k = 0 .. 147
   beta(147, s) = start value of s
   beta(k-1, q) = max over p of ( beta(k, p) + gamma(k, q, p) )      k = 147 .. 1

All metric arithmetic is modulo 4096. The ACS computes
new(j) = max over i of (old(i) + G(i, j)), with G(i, j) = gamma(k, i, j) in the
forward pass and G(i, j) = gamma(k, j, i) in the backward pass.

Numerics
--------

The model and the RTL must agree bit for bit. In this section ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity, and sat16 saturates
to the 16-bit signed range.

Correlator terms
~~~~~~~~~~~~~~~~

The Euclidean branch metric, summed over the two antennas, negated, halved and stripped
of the terms common to all branches, is

::

   gamma(q, p) = Re{a* p} + Re{b* q} - Re{c p q*}
   a = sum h0* y        b = sum h1* y        c = sum h0 h1*

where y is the sample of one antenna, h0 and h1 are that antenna's taps, p is
the symbol of the step and q the previous symbol. Larger metrics are better. For
symbol k the correlator forms, summing over antennas n = 0 and 1,

::

   ar = sum (h0r yr + h0i yi)        ai = sum (h0r yi - h0i yr)
   br = sum (h1r yr + h1i yi)        bi = sum (h1r yi - h1i yr)
   cr = sum (h0r h1r + h0i h1i)      ci = sum (h0i h1r - h0r h1i)     once per burst

and stores sat16(sum >>> SHIFT) of each. SHIFT is the value of CTRL.SHIFT that
the correlator samples when it starts the burst. One burst uses one SHIFT for
all its terms and for c. A symbol needs 16 real products and c needs 8.

Branch metrics
~~~~~~~~~~~~~~

The BMU clamps each of ar, ai, br, bi, cr and ci to the range -120 to 120 and
then forms the rotation terms for phase index m and phase difference d.

::

   D(x) = (181 x) >>> 8                         181/256 approximates cos(pi/4)
   A[0] = ar   A[1] = D(ar + ai)   A[2] = ai    A[3] = D(ai - ar)
   C[0] = cr   C[1] = D(cr - ci)   C[2] = -ci   C[3] = -D(cr + ci)
   A[m+4] = -A[m]   C[d+4] = -C[d]              m, d = 0 .. 3
   gamma(k, q, p) = A[p] + B[q] - C[(p - q) mod 8]

B is formed from br and bi as A is from ar and ai. A, B and C lie in -170 to
170, so gamma lies in -510 to 510. In the backward pass the BMU swaps A and B
and uses C[(i - j) mod 8], which presents G(i, j) = gamma(k, j, i) to the same
adders.

.. list-table:: Widths
   :header-rows: 1
   :widths: 46 24 30

   * - Quantity
     - Width
     - Range
   * - Sample and tap components
     - 10-bit signed
     - -512 to 511
   * - Product of two components
     - 20-bit signed
     - up to 2^18 in magnitude
   * - Full sum of four products (ar to ci)
     - 22-bit signed
     - up to 2^20 in magnitude
   * - SHIFT
     - 4-bit unsigned
     - 0 to 15
   * - Stored term, sat16(sum >>> SHIFT)
     - 16-bit signed
     - -32,768 to 32,767
   * - Clamped term
     - 8-bit signed
     - -120 to 120
   * - A, B, C
     - 9-bit signed
     - -170 to 170
   * - gamma
     - 10-bit signed
     - -510 to 510
   * - State metrics alpha, beta and sums S
     - 12-bit modular
     - spread below 2^11
   * - LLR magnitude before scaling
     - 11-bit unsigned
     - 0 to 2,040
   * - LLR field
     - 6-bit sign-magnitude
     - magnitude 0 to 31

Metric bound
~~~~~~~~~~~~

Because the trellis is fully connected, each metric after a step lies
between the largest metric before the step plus the smallest gamma and that
metric plus the largest gamma. The spread of the metrics after any step is
therefore at most the range of gamma, 1,020. The start spread is 0 for the
forward pass, and for the backward pass 0 in revision A and 256 in revision B,
both below 1,020. The spread before any step is thus at most 1,020, and two
candidates for one state differ by at most 1,020 + 1,020 = 2,040. A sum
S(s) = alpha(k, s) + beta(k, s) has a spread of at most 2,040 as well.

Since 2,040 < 2^11 = 2,048, the difference of two 12-bit residues read as a
signed 12-bit number equals the true difference. Comparisons in the ACS, maxima
in the LLR unit and the LLR differences are therefore exact, and the metrics
need no normalization. Revision B's offset of 256 is covered by the same bound.

LLRs
~~~~

For symbol k the LLR unit forms S(s) = (alpha(k, s) + beta(k, s)) mod 4096 for
the eight states. States carry the Gray labels of 3GPP TS 45.004, section on
8PSK symbol mapping, where bit 0 is d(3k), bit 1 is d(3k+1) and bit 2 is
d(3k+2).

.. list-table:: Gray labels
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - State
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Bits 0, 1, 2
     - 1 1 1
     - 0 1 1
     - 0 1 0
     - 0 0 0
     - 0 0 1
     - 1 0 1
     - 1 0 0
     - 1 1 0

For bit i, L is the signed 12-bit reading of the largest S over states whose
bit i is 0 minus the largest S over states whose bit i is 1, with maxima taken
by modular comparison. The output field is formed as follows.

::

   sign    = (L < 0)
   mag     = |L|                     0 .. 2040
   scaled  = mag >> 3                fixed scale of 1/8
   scaled  = scaled >> 1             only when HALVE is set (revision B)
   out_mag = min(scaled, 31)
   field   = {sign, out_mag[4:0]}

A positive L favours a bit value of 0, so the sign bit is the hard decision. The
field -0 (sign 1, magnitude 0) occurs and is emitted as it stands. Halving
shifts the magnitude, which rounds toward zero, and it comes before
saturation. The three fields of a symbol form one 18-bit word in the layout of
``llr_data`` (*Effingham-EQ interface*, section LLR stream).

Memories
--------

The ten SRAMs are kit macros behind wrappers. ``A_DLY`` is tied high, the BIST
pins are tied inactive and ``scan_en`` holds the macro enable off. A request
(enable, write enable, address, write data) presented in cycle n is taken at the
edge that ends cycle n. The read word is in the wrapper's capture register
during cycle n+2 and stays there until the next capture. The capture register
is placed at the macro pins, loads in each cycle and has no logic ahead of it,
because read data settles only 5.1 to 5.4 ns after the clock at the slow corner
(an estimate from the macro model).

.. list-table:: Memories
   :header-rows: 1
   :widths: 12 36 52

   * - Name
     - Macro
     - Contents
   * - IB0, IB1
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - One ping-pong half of the samples, antenna 0 and antenna 1. Word k is
       sample k, words 148 and 149 are that antenna's h0 and h1, each as
       {Q, I} in bits 19:0.
   * - IB2, IB3
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - The other half, arranged the same way.
   * - TB0, TB1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Term ping-pong. Word k (0 to 147) is {bi, br, ai, ar} with ar in bits
       15:0. Word 148 is {0, 0, ci, cr}.
   * - FM0, FM1
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - One 96-bit forward-metric word, not ping-pong. FM0 holds states 0 to 3
       and FM1 states 4 to 7, each as 4 x 12 bits with the lowest state in
       bits 11:0.
   * - RB0, RB1
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - LLR ping-pong. Word k is the 18-bit LLR word of symbol k, written in
       descending order by the backward pass and read in ascending order by
       the output.

The next burst's header arrives while the current burst is still in the
correlator and the ACS, so the per-burst values travel with their burst in the
ping-pong memories. The taps stay at words 148 and 149 of their antenna's
sample buffer, and c stays at word 148 of the term buffer. The ACS reads TB word
148 first, then words 0 to 147 for the forward pass and words 147 down to 1 for
the backward pass.

IB0 to IB3 are written by the sample input and read only at a request of the
correlator. A request reads the two IBs of the half that the correlator is
working on, at one address, so no IB is read while the correlator is idle or for
the other half.

Burst schedule
--------------

The stages run store-and-forward on the ping-pong memories. A stage starts only
when its source half holds a complete burst and its destination half is free.
The table gives each stage's work and its share of the 800-cycle latency, from
the cycle in which the last sample is taken to the cycle in which the last LLR
is transferred, counted in ``clk_core`` cycles at ``CORR_MULTS`` = 8 with
``llr_ready`` held high. Each share runs from the previous stage's handover to
its own handover.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 56 22 22

   * - Stage
     - Work
     - Share
   * - Input, from the last sample to its IB write and the handover
     -
     - 4
   * - Correlator, 148 x 2 multiply cycles for a and b, 1 for c, tap reads and
       pipeline
     - 297
     - 312
   * - ACS, c read, 148 forward steps, turnaround, 147 backward steps and the
       LLR pipeline to the last RB write
     - 295
     - 318
   * - Output, RB read latency and 148 beats
     - 148
     - 156
   * - Margin
     -
     - 10
   * - Total
     - 740
     - 800

The output cannot start before the backward pass has produced symbol 0, because
symbol 0 leaves first. With ``llr_ready`` high, a burst's 148 beats leave on
consecutive cycles. The ACS sets the burst interval, which must not exceed 340
cycles. At 4 multipliers the correlator's work doubles to 594 cycles and its
share becomes 609. The correlator then sets the interval (at most 620 cycles),
the latency limit is 1,100 cycles and the chip's carrier count falls to match.

ACS pass
~~~~~~~~

The ACS counts the cycles after its start pulse, which falls in cycle 0. The
BMU forms the branch terms of a step in the cycle before the step, and the
registers at the ACS inputs hold them during the step, so each pass starts one
cycle after the BMU loads its table of C. A step in cycle n updates the state
metrics at the edge that ends cycle n, and memory requests are timed as in
section Memories. The done pulse in cycle 311 hands the burst to the output,
and the sequencer's countdown of ACS work (``ACS_CYCLES``) uses that count.

.. list-table:: ACS schedule
   :header-rows: 1
   :widths: 24 76

   * - Cycles
     - Event
   * - 1
     - TB read of word 148 (c)
   * - 2 to 149
     - TB reads of words 0 to 147
   * - 7
     - The BMU loads the forward table of C
   * - 8
     - The state metrics load the forward start values
   * - 9 to 156
     - Forward steps 0 to 147
   * - 11 to 158
     - FM writes of words 0 to 147
   * - 153 to 299
     - TB reads of words 147 down to 1
   * - 158
     - The BMU loads the backward table of C
   * - 159
     - The state metrics load the backward start values, and HALVE is sampled
   * - 159 to 306
     - FM reads of words 147 down to 0
   * - 160 to 306
     - Backward steps 147 down to 1
   * - 164 to 311
     - RB writes of the LLRs of symbols 147 down to 0
   * - 311
     - Done pulse

Admission
~~~~~~~~~

The sequencer raises ``smp_ready`` for a new header only when all of the
following hold.

1. A sample half is free.
2. The burst's last sample, arriving at full rate, cannot arrive before the
   correlator is free for it.
3. The burst's terms, from a correlator that starts at that moment, cannot be
   ready before the ACS is free for them.

``smp_ready`` rises for a header as soon as conditions 1 to 3 hold, so bursts
sent back to back end one ACS stage time (at most 318 cycles) apart.

The sequencer keeps countdowns of the remaining cycles of correlator and ACS
work, including bursts already queued for each, and compares them with the
earliest arrival of the last sample (149 cycles after the header's first beat)
plus the input and correlator times. Once a header is taken,
``smp_ready`` stays high until the burst's last sample has been taken, and a
burst whose samples arrive with gaps only reaches each stage later than
planned. With ``llr_ready`` high, a burst admitted this way does not wait in a
buffer, so its latency is the sum of the shares above.

A source that sends whenever ``smp_ready`` is high would otherwise fill both
halves, and each burst would wait in the buffers. Timing admission from the
previous header fails as well, after a slow burst and whenever the correlator is
the slower stage, as it is at 4 multipliers.

The countdowns assume that ``llr_ready`` stays high from the moment of the
decision, and the ACS countdown includes any wait for an RB half that the
output is still reading. When ``llr_ready`` is held low, the output keeps its
RB half and the stages behind it wait for their halves in turn. A stage that
waits for a memory half has no known end, so no header is admitted while one
waits. The block then takes samples only as admission allows, and nothing is
overwritten or lost. The latency limit applies to a burst when ``llr_ready``
stays high from its header to its last LLR.

The testbench's workload run offers bursts back to back with ``llr_ready``
high and prints ``FIGURE burst_cycles N``, the mean interval between burst ends
at the output, and ``FIGURE latency_cycles N``, the largest latency as defined
above. The limits bound them at 340 and 800. With the RTL at commit 0a0748a the
workload run gives a burst interval of 312 cycles and a largest latency of 774
cycles (``signoff run --only lock,design,bench``, run folder
``build/signoff/rtl-loop-bench``).

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 13 13 13 17 22 22

   * - Clock
     - Frequency
     - Period
     - Uncertainty, setup and hold
     - Source
     - Sinks
   * - ``clk_core``
     - 133.3 MHz
     - 7.5 ns
     - 225 ps, 50 ps
     - Port
     - Datapath, sequencer, SRAMs, status and counters
   * - ``clk_ctrl``
     - 66.7 MHz
     - 15 ns
     - 450 ps, 50 ps
     - Port, synchronous at half ``clk_core``, rising edges aligned with every
       other ``clk_core`` rising edge
     - ``eq_regs``
   * - ``clk_radio``
     - 122.88 MHz
     - 8.138 ns
     - 250 ps, 50 ps
     - Port, asynchronous to both others
     - ``eq_passthru``

Timing is at the slow corner, 1.08 V and 125 C. Paths between ``clk_core`` and
``clk_ctrl`` are timed as ordinary synchronous paths, with no synchronizer and
no exception. The closest edge pair leaves 7.5 ns, and the two clock trees
have mean arrivals at their registers within 0.1 ns of each other. Only values held in registers cross. The core reads
the control register, and the control side reads the core's status flags and
32-bit counters, so no one-cycle core event can fall between control edges. ``clk_radio`` shares nothing with the other domains except the test
ports. ``clk_radio`` may stop while ``clk_core`` and ``clk_ctrl`` run, and those
two may stop together while ``clk_radio`` runs.

Resets
~~~~~~

Each domain has an active-low reset port (``rst_core_n``, ``rst_ctrl_n``,
``rst_radio_n``). In functional mode ``eq_reset_sync`` samples the port as data
through two flops on the domain's clock, so the synchronized reset asserts and
releases at the second or third edge after the port changes. When
``test_mode`` is 1 the port bypasses the flops. The synchronized reset clears
the domain's flops through their asynchronous reset pins, with one exception.

Registers that drive a path between ``clk_core`` and ``clk_ctrl``, in either
direction, reset synchronously through their data input from the synchronized reset
of their domain, and sit on ungated clocks. A reset arriving on a reset pin
would reach the other domain through a reset-to-output arc, which static timing
analysis does not check as a path into the other domain, and an asynchronous
assertion could change such a path at any instant and split a state of the
other domain. Through the data input, the change starts at a clock edge and is
an ordinary setup and hold path. A synchronous reset needs a clock edge, which
is why these registers are never gated.

A reset must be held low for at least four cycles of its domain's clock.
The synchronizer then holds its output low for at least two edges, which clears
the registers that reset through their data input. All other registers clear
as soon as the synchronized reset falls, and no pipeline or handshake of one
domain needs the other domain's clock to clear.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 40 34

   * - Reset
     - Minimum
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - 30 ns
     - All bursts in flight are dropped and are not output. ``smp_ready`` and
       ``llr_valid`` fall with the synchronized reset and stay low until it
       releases. STATUS, BURSTS and FRAME_ERRORS clear and read 0.
     - CTRL keeps its value and AXI accesses continue.
   * - ``rst_ctrl_n``
     - 60 ns
     - CTRL returns to its reset values (ENABLE 1, SHIFT 11). The AXI ready
       and valid outputs are 0, and an access in progress is dropped without
       a response.
     - Core traffic continues. The core sees the reset values from the next
       core edge, and a burst keeps the SHIFT that its correlator sampled.
   * - ``rst_radio_n``
     - 32.6 ns
     - ``pt_out_valid`` and the first stage's valid clear. Data and sideband
       bits need not clear.
     - None.

No port accepts a transfer while the logic behind it is in reset. After
``rst_core_n`` rises, with ENABLE at 1, ``smp_ready`` rises for a header by the
eighth ``clk_core`` edge, because every stage is empty and no countdown of
earlier work survives the reset. When the
resets are asserted together, each must meet its minimum, and they may be
released in either order. The core reads ENABLE only when it admits a header
and SHIFT only when a correlator starts, at least 150 cycles after a header,
and CTRL takes its reset values by the fourth ``clk_ctrl`` edge after
``rst_ctrl_n`` falls. A core released first can therefore see an
unreset ENABLE for a few cycles at power-up, which can only delay
``smp_ready``.

Modes, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has two timing modes. In ``func``, ``scan_en`` and ``test_mode`` are
0. In ``shift``, both are 1 and all three clocks run at 50 ns (20 MHz) from
their ports.

Every flop is a scan flop. There are ten chains (chains 0 to 7 on
``clk_core``, chain 8 on ``clk_ctrl`` and chain 9 on ``clk_radio``), stitched by
location after global placement. No chain mixes clock domains, so no lockup
latch is needed. ``test_mode`` opens all clock gates and bypasses the reset
synchronizers, so that the reset ports act directly during test and shifting
through the synchronizer flops cannot reset the chains. ``scan_en`` holds the
SRAM enables off inside the wrappers, so that shifting cannot write an array.
``scan_en`` reaches every scan flop and wrapper through a buffer tree. The
flow repairs design rules and hold with ``scan_en`` free of func's case
analysis, since the resizer leaves a constant net unbuffered (run 012's
record gives what that cost). ``test_mode``, constant in both modes, is freed
for design-rule repair too, so that its net to the clock gates and reset
synchronizers meets the slew limit (run 017 left it unbuffered, 1.605 ns at
the typical corner).

``eq_clock_gate`` wraps the kit's ``sg13g2_slgcp_1``, with ``GATE`` on the
enable and ``SCE`` on ``test_mode``. Each unit's clock is gated while the unit
is idle, and each wide register bank is gated from its enable. Registers on a
core/control crossing and spare flops take ungated clock leaves.

Timing budgets
--------------

.. list-table:: Budgets at the slow corner
   :header-rows: 1
   :widths: 28 36 36

   * - Path
     - Budget
     - Design
   * - ACS loop
     - 7.5 ns less 225 ps uncertainty and 5% derate, about 6.9 ns
     - About 5.0 to 5.4 ns with the parallel compare (estimate). A three-level
       compare tree would need 7.7 to 8 ns.
   * - SRAM read
     - About 1.5 ns after the read data settles
     - Capture register at the macro pins
   * - Sample input and output
     - 4.3 ns inside the block
     - Registers at the pins
   * - LLR output
     - 3.2 ns inside the block
     - Registers at the pins, ``llr_ready`` into the output register load
   * - AXI
     - 7.75 ns inside the block on ``clk_ctrl``
     - Registers at the pins, ``axi_bready`` and ``axi_rready`` into the
       response register load
   * - Pass-through, stage to stage
     - About 7.9 ns across about 1.9 mm
     - Repeaters along the south part of the band between the rows
   * - Core/control crossing
     - 7.5 ns less the crossing's uncertainty, which includes the port
       alignment given in *Effingham-EQ integration notes*, section Clock
       alignment
     - Registers at both ends

The inside budgets follow from the external port delays in *Effingham-EQ
interface*, section Ports, which count from ``clk_core``'s mean clock arrival at
the block's registers for the ports on ``clk_core`` and ``clk_ctrl``, and from
``clk_radio``'s for the pass-through (*Effingham-EQ integration notes*, section
Clocks).

Electrical limits
~~~~~~~~~~~~~~~~~

The constraints of both modes set the limits below at every corner, in addition
to the kit's Liberty limits.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Limit
     - Value
     - Reason
   * - Data transition
     - 0.9375 ns
     - An eighth of the core period (7.5 ns / 8). A limit of 0.75 ns cost 2%
       more cells in repairing run 006's placement, for no setup gain.
   * - Clock-path transition
     - 180 ps
     - Keeps every clock pin within 150 ps at the typical corner (below)
   * - Capacitance
     - 0.6 pF
     - Just under the 0.63 pF at which ``sg13g2_buf_4``, the port driver,
       reaches 1.0 ns at the slow corner. It reaches the 0.9375 ns slew limit
       at about 0.59 pF, so on a port's net the slew limit binds first.
   * - Fanout
     - 8
     - The kit's Liberty limit, which holds on clock nets too

Sign-off holds every register clock pin to 150 ps at the typical corner, while
the trees are built and repaired at the slow corner, so the clock-path limit is
set for the slow corner. In the kit's Liberty, the output transition of
``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16`` and ``sg13g2_slgcp_1`` is
1.50 to 1.65 times larger at the slow corner than at the typical corner, for
input transitions up to 0.33 ns and typical output transitions between 0.1 and
0.3 ns. Where a long wire makes most of the slew, the ratio follows the
extracted RC instead, and on the routed nets of run 006 it fell to 1.21. A pin
at 180 ps at the slow corner is therefore at most 180 / 1.21 = 149 ps at the
typical corner.

OpenSTA's slew checks, and sign-off's electrical check with them, pass over a
clock-path limit. ``scripts/check_clock_slew.tcl`` therefore reads the slew at
every pin of every tree (port, buffers, gates, muxes, register and memory clock
pins) in both modes at all three corners on the final layout, holds it to
180 ps and at the typical corner to 150 ps, and fails ``make signoff`` where a
pin is over.

Floorplan and clocking
----------------------

The core is a rectangle with an aspect ratio of 2.2:1, long side east-west, to
fit the slot between the modulator and the radio interface. Its size follows
from the first synthesis by this rule.

::

   A_core = A_cells / 0.52 + A_macros + A_keepout
   width  = sqrt(2.2 A_core)          height = width / 2.2

A_cells is the standard-cell area with spare cells, and without fill, decap and
antenna diodes, taken after scan and spare insertion and before the clock tree.
A_macros is the area of the ten SRAMs and A_keepout that of their placement
keep-outs. Utilization is A_cells over A_core less A_macros and A_keepout. It
starts at 52%. Neither the loop region (below) nor the rest of the core may
start above 58%.

.. list-table:: Outline
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Quantity
     - Planning estimate
     - First synthesis (run 001)
     - Synthesis by unit (run 007)
     - Floorplan trial of arrangement loop_middle
   * - Standard-cell area A_cells
     - 450,000 um2
     - 647,492 um2 (581,764 synthesized, 39,235 scan, 26,494 spare)
     - 624,255 um2 (551,592 synthesized, 48,481 scan, 24,182 spare)
     - 630,185 um2 (557,373 synthesized, 48,452 scan, 24,360 spare)
   * - SRAM area A_macros
     - 625,000 um2
     - 624,992 um2
     - 624,992 um2
     - 624,992 um2
   * - Keep-out area A_keepout
     - 150,000 um2
     - 120,262 um2
     - 120,261 um2
     - 120,323 um2
   * - Core outline
     - 1,900 x 865 um
     - 2,107.68 x 945.00 um (die 2,127.84 x 967.68 um)
     - 2,084.16 x 933.66 um (die 2,104.32 x 956.34 um)
     - 2,090.40 x 937.44 um (die 2,110.56 x 960.12 um)
   * - Starting utilization
     - 52%
     - 51.9%
     - 52.0%
     - 51.9%

The outline of the first synthesis is the ceiling (die area at most 2,060,000
um2). Synthesis by unit, with the branch-term registers in, shrank the cells by
5%, so the core shrank with them to hold 52%. The core of 2,090.40 x 937.44 um
is kept for every macro arrangement.

Macro arrangement
~~~~~~~~~~~~~~~~~

Up to run 040 the SRAMs stood unturned in three rows, and the trellis loop was
placed in the 455 um between the north row and the middle row. Its cells spread
over 1,755 x 612 um there. In run 040 the loop's setup slack was +2.655 ns with
the wires' resistance and capacitance at zero and -0.477 ns at sign-off, so its
wires took about 3.1 ns of the period. At its placement density the loop needs a
near-square region of about 750 x 750 um, which three rows of unturned macros
cannot leave. The middle row is therefore gone. The memories stand in a north
and a south edge row and in upright columns at one end, and the loop takes the
whole height between the edge rows.

Each edge row holds a term buffer, a metric buffer and a reorder buffer (784.48,
596.48 and 416.64 um long, all 118.78 um high), with the pins toward the logic
between the rows. The south row is mirrored (MX, pins north) and the north row
unturned (R0, pins south), and every row macro sits flush with its core edge.
The rows have no room for the input buffers as well, so those stand upright,
turned by 90 degrees (the kit's views allow it), at 118.78 x 416.64 um. The
height between the rows' keep-outs is 659.88 um, which holds a turned 256 x 32
but not a turned 256 x 64 (784.48 um). The four input buffers form two facing
pairs, centred between the rows, with 40 um between the pin sides of a pair
(``column_channel``). That is exactly the two 20 um pin-side keep-outs, which
meet, so no cell stands between facing memories and the pins are reached by
wires along the channel. With 60 um, the 20 um strip of rows left between
the keep-outs drew a correlator lane into the channels, 440 um tall, which
missed setup by 5.7 ns after placement repair, and legalization split spare
groups across the memories (floorplan trial of arrangement loop_middle).

.. list-table:: Memories of arrangement loop_middle
   :header-rows: 1
   :widths: 12 22 12 18 36

   * - Memory
     - Place
     - Turn, pins
     - Lower-left corner (um)
     - Reason
   * - IB0, IB2
     - Upright, west end
     - R90, east
     - 10.08, 272.16 and 295.64, 272.16
     - Facing IB1 and IB3. The sample ports enter through the south row's
       gap below IB0
   * - IB1, IB3
     - Upright, west end
     - R270, west
     - 168.86, 272.16 and 454.42, 272.16
     - Facing IB0 and IB2 across a channel of keep-outs alone
   * - TB0, TB1
     - South and north rows, west
     - MX north, R0 south
     - 160.08, 11.34 and 160.08, 830.00
     - Between the correlator, east of the columns, and the BMU
   * - FM0, FM1
     - South and north rows, middle
     - MX north, R0 south
     - 952.56, 11.34 and 952.56, 830.00
     - On the south and north edges of the loop region, with the LLR adders at
       their pins
   * - RB0, RB1
     - South and north rows, east end
     - MX north, R0 south
     - 1,683.84, 11.34 and 1,683.84, 830.00
     - Toward the north LLR ports, with the output unit between them

Samples enter at the south-west gap, are written into the input buffers and
read into the channels, and flow east through the correlator to the term
buffers. The BMU reads the term buffers and feeds the branch registers in the
loop region, the LLR unit reads the metric buffers at the region's edges, and
the reorder buffers and output unit at the east end drive the north LLR ports.

::

                  north: llr_* and axi_* in the gap between FM1 and RB1
   +-------------------------------------------------------------------------+
   |     [TB1 pins S             ][FM1 pins S         ]  gap  [RB1 pins S   ]|
   |                          +--------------------------------+             |
   | +---+ +---+ +---+ +---+  |                                |  LLR,       |
   | |IB0| |IB1| |IB2| |IB3|  |                                |  reorder,   |
   | | > | | < | | > | | < |  |  loop region (trellis loop)    |  output,    |
   | |   | |   | |   | |   |  |                                |  registers  |
   | +---+ +---+ +---+ +---+  |                                |             |
   |  correlator, TB ports    |                                |             |
   | pt stage 1 --------------|--------- pass-through ---------|-- pt stage 2|
   | (smp)[TB0 pins N            ][FM0 pins N         ] (clk) [RB0 pins N   ]|
   +-------------------------------------------------------------------------+
    west: pt_in_*   south: smp_* west of TB0, clocks, resets and scan
                    between FM0 and RB0                        east: pt_out_*

The flow also builds the arrangement loop_west (setting ``arrangement``), with
the metric buffers and the loop region at the west end, the term buffers next to
them and the input buffers upright at the east end. Arrangement loop_middle is
the chosen one.

Keep-outs are 20 um on a macro's pin side and 4 um on its other sides. The
upright memories' footprints lie inside the core and clear of the rows'
keep-outs.

Loop region
~~~~~~~~~~~

The trellis loop is the state-metric registers and the logic back to the
registers that feed them (the branch registers, the candidate adders, the
compares and the selects). It is placed in one region that spans the height
between the pin-side keep-outs of FM0 and FM1 and is as wide as the loop's cell
area needs at the density ``loop_density`` (0.525), scan flops included. The
region is centred on the metric buffers and kept 30 um (``pass_margin``) from
the core's west and east edges, so that a pass-through stage fits beside it. It
must be at most 1.3:1 and clear of every memory and keep-out.

::

   width = A_loop / (0.525 x height)

.. list-table:: Loop region
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Loop cell area A_loop at the start
     - 294,608 um2 (run 040's netlist)
   * - Height between the keep-outs of FM0 and FM1 (y 150.12 to 810.00 um)
     - 659.88 um
   * - Region (x 949.92 to 1,800.48 um)
     - 850.56 x 659.88 um, 1.29:1
   * - Core east of the region
     - 300 um
   * - Density of the loop's cells in the region at the start
     - 0.525

The density is 0.525 rather than the 0.55 of the first trial because other
cells stand in the region too. At 0.55 the trial's detailed placement read 0.598
inside the region, over the limit of 0.58, with 11,944 um2 of spare cells, ties,
the metric buffers' port registers and other trellis logic besides the loop's
cells (``make check-floorplan``, which counts every cell where its centre
stands and reads the region from the database). A lower starting density would
make the region wider than 1.3:1. After placement repair the loop's cells take
322,087 um2 of the region's 561,268 um2 (0.574), and after the trees 324,805
um2 (0.579; run 048, ``loop_lines`` in the repair and tree reports).

The region ends 300 um from the core's east edge rather than centred on the
metric buffers. Centred (x 825.60 to 1,676.16 um) it left the correlator, the
term buffers' port logic, the input unit and the BMU 252 um beside the upright
memories and strips of 118 um above and below them while the east end stood
half empty, and the global route overflowed 14,746 times west of x 600 um
(run 048, third attempt).

The floorplan writes the region's corners into the database, in database units,
as the string property ``loop_region``, and every later stage reads it from
there. During global placement the loop's cells are held inside the region and
every other cell is kept out of it. The region holds only during global
placement, so that the buffers of later stages may stand anywhere.

The flow can also give each destination state a box of its own inside the
region (``loop_groups``), with the state's metric registers and the gates that
feed only that state, and the cells shared by several states in a strip across
the middle. This is off. Synthesis shares the compare terms of each pair of
metrics among all eight states, so those terms stood in the shared strip and
each compare took two long hops, from the metrics to the strip and back to its
state's box. With the state boxes the loop read -0.375 ns of setup slack after
placement repair and -1.730 ns after the trees, and with one region +0.293 ns
after placement repair (floorplan trials of arrangement loop_middle, runs 045
and 047).

Correlator region
~~~~~~~~~~~~~~~~~

The flow can hold the correlator (every cell of ``eq_correlator``) in a region
of its own during global placement, as the loop's cells are held
(``correlator_fence``). The region starts at the upright memories' keep-outs,
stays 40 um (``correlator_row_margin``) clear of the term buffers' keep-outs so
that their port registers stand at their pins, and is as wide as the
correlator's cell area needs at the density ``correlator_density`` (0.50). The
floorplan writes it into the database as the string property
``correlator_region``. The option is off. A region of 390.24 x 582.12 um
needs the loop region 140 um from the core's east edge to leave 100 um for the
BMU between them, and the loop region then stands under the north row's pins
and port gap, where the global route overflowed 1,137 times (fourth attempt of
run 049). With the loop region in place, the BMU, the term buffers' port
logic and the tree's buffers crowded the space left beside the columns, and
the BMU read -4.188 ns after the tree stage (second attempt). Sized at 0.56
and over the term buffers' pins, the region read 0.630 at detailed placement,
over the limit of 0.58, and pushed the term buffers' read registers and the
BMU out of it (floorplan trial of run 049).

Ports
~~~~~

.. list-table:: Port sides of arrangement loop_middle
   :header-rows: 1
   :widths: 36 10 54

   * - Ports
     - Side
     - Place
   * - ``llr_*``, ``axi_*`` (119)
     - North
     - The gap between FM1 and RB1, 134.80 um wide, pins within 126.80 um
   * - ``smp_*`` (43)
     - South
     - The gap between the core's west edge and TB0 (``sample_gap``, 150 um),
       under the upright memories, pins within 146.00 um
   * - ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``,
       ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*`` (26)
     - South
     - The gap between FM0 and RB0, 134.80 um wide, below the east end of
       the loop region, pins within 126.80 um
   * - ``pt_in_*`` (72)
     - West
     - 150.12 to 268.16 um from the die's south edge
   * - ``pt_out_*``, ``clk_radio``, ``rst_radio_n`` (74)
     - East
     - 150.12 to 268.16 um from the die's south edge

The north pins need 57 um at a pitch of 0.48 um, and their gap must be at least
70 um. Every north port lies in one gap of the north row. The sample ports lie
in one gap of the south row, under the upright memories, and the clock, reset
and scan ports in one other gap of the south row. The clock ports stand there
so that the trees start beside the loop rather than under the upright
memories. The west and east pins lie above the south row's keep-out and below
the upright memories. Signal pins are on Metal2 and Metal3.

The pass-through's first stage sits at the west pins and its second at the east
pins, in the rows at the core's edges. Because its pins lie below the upright
memories, the straight line between the stages meets no memory. It runs between
the south row's keep-out and the input buffers' columns and then across the
south part of the loop region. The bus routes on Metal2 to Metal5, with
repeaters where repair puts them, and crosses macros only on Metal5.

Clock trees
~~~~~~~~~~~

The logic forms one band between the edge rows, and the designed trees run
along its middle line, 480.06 um above the die's south edge, halfway between
the rows. The ``clk_radio`` tree is balanced between the two ends, so that both stages lie near its mean arrival.
The ``clk_core`` and ``clk_ctrl`` trees rise from their ports in the south row's
gap between FM0 and RB0, and the port registers of each interface are placed at
its pins. ``clk_ctrl`` is delayed at its root until the mean arrival at its
registers is ``clk_core``'s, so that one advance of both clocks serves the
ports of both (*Effingham-EQ integration notes*, section Clocks).
``clk_core``'s port registers that the tree reaches more than 0.15 ns ahead of
their mean get delay buffers up to the others' mean, since sign-off holds each
within 0.5 ns of that mean (the sample input's registers near the south port
were 0.655 ns early once extracted in run 017), unless what they launch then
has under 0.6 ns of setup slack. Each tree climbs from its port to the middle
line and runs along it to the centre of each group of registers
(``tree_split band``). A clock gate
stands on the middle line at its registers' centroid. The registers of a gate
hang on the taps of a binary tree along the middle line down to regions of
about 300 um, and the trellis registers of a gate form a group with a tree of
their own. Run 018 hung the trellis registers of each gate on one tap, and the
stock builder's tree below it spanned the trellis's 1.4 mm (0.740 ns of trellis
skew at the tree stage, against 0.279 ns with the binary tree in run 019's
trial on the same placement).

The flow can also split each group's tree in both directions (``tree_split
both``), down to taps of about 300 um in x and 450 um in y, with each node's
buffer at its registers' centroid and a point that falls inside an upright
memory's keep-out moved east of the columns. This is off. On run 048's
placement it took the trellis skew after the tree stage from 0.251 to 0.179 ns
and the worst clock-pin slew from 0.231 to 0.086 ns, but the trees had 1,850 to
2,605 buffers against run 048's 1,382, and the legalizing after the tree
stage's hold repair then moved cells further: setup after the tree stage read
-2.293 to -9.350 ns in run 049's attempts and trials, against -0.423 ns.

The stock builder's trees below the designed taps have buf_16 inner buffers and buf_8 or buf_4 leaves. Their nets cross the
trellis's dense wiring, where run 017's extraction read up to four times the
estimated capacitance, most of it coupling, and a stronger driver halves the
delay that this adds. Before the gates' trees are balanced, a register over
0.15 ns of clock slew at the slow corner and more than 150 um from its clock
net's driver (60 um on a leaf) moves to a nearby leaf of the same gate, and
other clock sinks over that slew take a buffer of their own.

A memory's clock pin hangs on the leaf of its register tree, within 150 um,
whose arrival is closest to the mean of the registers that capture its read
data. An upright memory's clock pin lies about 210 um inside a channel closed
to cells, so it has a buf_8 of its own at the channel's nearer end. That buffer
and its wire delay the pin by 0.17 to 0.23 ns, so the buffer then moves to the
net of the same tree, within 150 um, whose arrival plus that delay comes
closest to the capture registers' mean. In run 048 the input buffers' clocks
arrived 0.4 to 0.7 ns after their capture registers' mean, and in run 049's
attempts within 0.11 ns.

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. TopMetal1 straps (north-south) and
TopMetal2 straps (east-west), 2.2 um wide at a pitch of 50.4 um, cover the core
and join the Metal1 rails. An edge-row memory's supply pins run north-south on
Metal4, so Metal5 straps cross them and join the TopMetal1 straps above. An
upright memory's Metal4 supply pins run east-west, under the TopMetal1 straps,
which reach them through stacked vias from Metal4 to TopMetal1 and need no
Metal5 strap. The power-grid stage counts the vias that land on each memory's
Metal4 pins and stops where a memory has none on either supply. On the trial's
power grid (OpenROAD pdngen) an upright memory has 72 such vias on one supply
and 108 on the other. The TopMetal2 straps run to the west and east die edges,
where the chip's grid joins them, and the block's supply pins are only there,
at the strap ends (37 straps, 74 feed points). The static IR drop must stay
within 3% on each rail, measured from those feed points on the routed design.

Spare cells
~~~~~~~~~~~

Spare cells make up 3% of instances, about 930 cells or 93 groups. A group
holds two inverters, two NAND2, two NOR2, one AOI21, two MUX2 and one scan
flop, with inputs tied. Every standard-cell site must lie within 80 um of a
complete group, measured in a straight line. A staggered lattice with rows 120
um apart and groups 138 um apart along a row, offset by half a pitch in
alternate rows, meets this. Further groups are placed near the LLR saturation
stage, the registers and the ACS, sized from revision B's gate list. A spare
flop takes an ungated leaf of its domain's clock and joins that domain's chain.
Its domain is that of the nearest scan flop. The groups are fixed where the first
legalization puts them, so that later legalizations cannot move them away from
the sites they serve. The count is set at insertion for 1.35 times the
instances then placed, since repair, the trees and the ECO add about 28% (run
018's tree stage) and the share is judged on the final layout; at 1.20 run
017 ended at 2.997%.

Implementation flow
~~~~~~~~~~~~~~~~~~~

The block is one flat level. A partition would put revision B's control bit on
a new partition port, and 31,000 cells route flat in a few hours. The flow runs
one script per stage, each saving a database, in this order: synthesis,
floorplan with macros and pins, scan flop replacement, power grid, global
placement with chains stitched by location, spare cells, detailed placement,
clock tree, routing, a timing ECO on the routed database, finishing and the
revision B ECO. Scan flops are swapped in
before the power grid, because the replacement fails on this kit once the grid
exists.

Synthesis maps arrays of registers to flip-flops, one word per array element,
before the generic memory passes, so that every register keeps its RTL name
(``trellis.metric[2][5]``). Merged into wide words, the arrays took the first
element's name (``metric[0][0..47]`` for four states), and sign-off's RTL
comparison paired the wrong registers.

The ECO repairs design rules, then setup by sizing and pin swaps, then design
rules and hold, on the extracted routed database. Legalizing resized cells in the dense trellis
moves some of them (up to 83 um in run 019's trial), so the ECO's estimate
takes every net of a changed or moved cell from its new placement, and those
nets alone lose their wires and are routed again.
Hold is repaired after design-rule repair and once more after a second
design-rule pass, so that no delay cell is sized away. The saved database is
then extracted in a session of its own, and ``scripts/check_spef_opens.py``
requires every net's resistor network to join all of its pins; nets that it
finds open lose their wires and are routed again, twice at most, and an open
that stays fails the stage. Revision B's ECO ends with the same check. The
check fails on ``tests/spef/open.spef`` and on run 017's ECO extraction
(``make check-opens-inputs`` runs the first in CI). The sign-off configurations are ``signoff/effingham_eq.toml`` and, for
revision B, ``signoff/effingham_eq_revb.toml``.

RTL freeze
----------

The RTL of revision A is frozen at commit 0a0748a, the last change to
``rtl/``. That change registers the branch terms at the ACS inputs and moves
the ACS pass by one cycle. Its reason is run 006's worst sign-off path (setup
-1.672 ns at the slow corner), which started at a pass-term register of the BMU
and ran through the subtraction of the C term and the wires from the BMU into
the candidate adders, compare and select. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

Cell estimate
-------------

The figures below are an estimate made before synthesis, and the first
synthesis replaces them.

.. list-table:: Cells per unit (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - ``eq_input``
     - 600
   * - ``eq_correlator``
     - 4,500
   * - ``eq_bmu``
     - 4,800
   * - ``eq_acs``, without BMU and LLR unit
     - 9,000
   * - ``eq_llr``
     - 2,200
   * - ``eq_llr_out``
     - 500
   * - ``eq_sequencer``
     - 500
   * - ``eq_regs``
     - 800
   * - ``eq_passthru``, with repeaters
     - 500
   * - Wrappers, capture registers, clock gates and synchronizers
     - 700
   * - Spare groups
     - 930
   * - Clock tree, fanout buffers and timing repair
     - 6,000
   * - Total
     - about 31,000

Revision B
----------

Revision B is a metal-only respin of revision A's routed database for the next
stepping. It makes two changes and meets every target of A. It uses only spare
cells and tie-offs, adds, moves or resizes no instance, and leaves all layers
through Contact unchanged, which an XOR of the two GDS files shows. Revision B
is delivered as an RTL patch (``eco/revb.patch``) and an ECO script on A's
database, with a separate sign-off configuration that has the same limits and a
frozen table. Spare-cell coverage is measured on both revisions.

The first change starts the backward recursion from the known tail state, the
symbol of the tail bits (1, 1, 1), which is state 0. Revision A loads eight
equal start values. Revision B loads state 0 with 256 and the other seven with
0. Bit 8 of each state's start value comes from a separate kept tie
cell (``eq_eco_const``), all tied low in A. Revision B reconnects state
0's bit in metal to a logic-1 tie-off, so the loop's logic is untouched.

The second change halves each LLR magnitude, rounding toward zero, between the
fixed scale and the saturation, while CTRL bit 1 (HALVE) is set. HALVE is
reserved in A and reads 0. Revision A provides the following.

* A kept tie-low cell inside ``eq_regs`` stands in for the HALVE flop. Its
  output net ``halve_bit`` feeds the CTRL read-data term for bit 1 and the core
  side.
* The CTRL write enable for byte 0 and the CTRL read select exist as nets.
* In the core, a per-burst register samples ``halve_bit`` at the start of each
  backward pass and holds it until the burst's last LLR, so that a burst cannot
  have two LLR scales. It drives the halving multiplexer of ``eq_llr``. Both stay in
  A's netlist, because synthesis cannot see through the kept tie cell.
* Paths that revision B touches keep at least 1 ns of setup slack in A.

Register map difference
~~~~~~~~~~~~~~~~~~~~~~~

Only CTRL bit 1 differs. CTRL keeps its address, its other fields and its reset
value of 0x0000_0B01 in both revisions.

.. list-table:: CTRL bit 1 (HALVE)
   :header-rows: 1
   :widths: 20 40 40

   * - Property
     - Revision A
     - Revision B
   * - Access
     - Reserved, reads 0, ignores writes
     - RW, loaded from ``axi_wdata[1]`` by a CTRL write with ``axi_wstrb[0]`` set
   * - Reset
     - 0
     - 0, cleared by ``rst_ctrl_n`` with the other CTRL fields
   * - Effect
     - None
     - Every LLR of a burst whose backward pass starts while HALVE is 1 is
       halved

A burst takes the HALVE value held when its backward pass starts. That instant
lies after the burst's last sample, because the pass starts from symbol 147, and
at least 147 cycles before its first LLR leaves, because symbol 0's LLR is the
last of the pass. A HALVE write whose response is transferred before the
burst's last sample is taken therefore applies to the burst, and one whose
response is transferred after its first LLR leaves does not. A write between
the two, such as one that meets the start, gives either value (review row R12).
A control reset alone clears HALVE, and a burst whose backward pass has
started keeps the value it took.

Gate list
~~~~~~~~~

The RTL patch and the ECO make the same change. In ``eq_regs`` the tie cell
``halve_tie`` gives way to a flop on the ungated control clock, reset through its
data input like ENABLE and SHIFT:

::

   halve_hold = ctrl_byte0_write ? w_halve : halve_bit
   halve_bit  <= rst_n & halve_hold          at each clk_ctrl edge

Here ``rst_n`` is the synchronized control reset (``ctrl_rst_n`` at the top).
The flop drives a crossing into the core, so it follows the synchronous-reset
rule and sits on an ungated leaf. In the top level, ``start_bit8_ties[0]`` takes
the value 1. The ECO builds this from the cells below. The four gate-level cells
come from one complete spare group whose flop is clocked by ``clk_ctrl``: of the
six such groups nearest the CTRL flops of ``eq_regs``, the nearest whose removal
leaves every site within 77 um of another complete unused group (80 um less a
margin for the estimate). On run 017's database the nearest group belonged to
the lattice, and without it a site lay 85.8 um from a complete unused group;
the extra group at the register bank, 60.3 um away, left 75.5 um.

.. list-table:: Revision B's cells
   :header-rows: 1
   :widths: 18 22 60

   * - Role
     - Cell
     - Connections in revision B
   * - Hold
     - spare ``sg13g2_mux2_1``
     - S from ``registers.ctrl_byte0_write``, A1 from ``registers.w_halve``,
       A0 from the flop's Q
   * - Reset
     - spare ``sg13g2_nand2_1``
     - A from the MUX2's X, B from ``ctrl_rst_n``
   * - Reset
     - spare ``sg13g2_inv_1``
     - A from the NAND2's Y, Y to the flop's D
   * - HALVE flop
     - spare ``sg13g2_sdfrbpq_1``
     - Q drives every load of ``halve_bit`` and still feeds the next flop of
       scan chain 8. CLK, SCD, SCE and RESET_B stay as placed in A, RESET_B
       on its tie-high.
   * - Tail state
     - ``sg13g2_tiehi`` of the spare group nearest the loads of
       ``start_bit8[0]``
     - Drives those loads

The tie-low cells ``registers.halve_tie`` and ``start_bit8_ties[0].tie`` stay in
place with no load. Every input of the spare cells that the list does not name
stays on its tie net. The ECO script reports the spare group and tie-high that
it takes, and the integration notes name them.

Revision B's build
~~~~~~~~~~~~~~~~~~

``make rtl_revb`` applies ``eco/revb.patch`` to a copy of A's RTL in
``build/revb/rtl``, and ``make synth_revb`` synthesizes that copy with A's
synthesis script into ``build/revb/1_synth.v``. The design description
``design_revb.json`` names the patched copy and builds the testbench with
``EQ_REVISION_B`` defined. The bench then expects the LLRs of
``tests/cases/revb_*.hex``, with HALVE clear and set, and CTRL bit 1 becomes
writable in its register model. For each burst it accepts the scale of any
HALVE value that was possible between the burst's last sample and 140 cycles
before its first LLR, and it requires all of the burst's LLRs to take one
scale. The run ``+test=halve`` writes HALVE between bursts, while a burst's LLRs
leave, inside a burst's backward pass (120 cycles before its first LLR is due)
and at random instants of back-to-back traffic, and reads it back after each
write. It takes the place of A's second ``+test=gaps`` seed, since the
bench has at most twelve runs. ``signoff/effingham_eq_revb.toml`` signs off
revision B with A's limits. Its frozen table keeps A's ports, placement, base
layers, clock tree, pins, pin order and outline, and freezes Contact, TopVia1,
TopMetal1, TopVia2 and TopMetal2, so that only Metal1 to Metal5 and Via1 to Via4
can change.
