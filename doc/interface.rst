Effingham-EQ interface
======================

Ports
-----

``effingham_eq`` has three clock domains. The sample and LLR streams are on
``clk_core``, the AXI4-Lite register port on ``clk_ctrl`` and the pass-through
bus on ``clk_radio``. The budget of a port is the largest external delay, from 0
to the figure given, counted from ``clk_core``'s mean clock arrival at the
block's registers for the ports on ``clk_core`` and ``clk_ctrl``, and from
``clk_radio``'s for the pass-through (*Effingham-EQ integration notes*, section
Clocks).
Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 7 7 13 12 41

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 133.3 MHz.
   * - ``clk_ctrl``
     - in
     - 1
     -
     -
     - Control clock, 66.7 MHz, whose rising edges coincide with every other
       rising edge of ``clk_core``.
   * - ``clk_radio``
     - in
     - 1
     -
     -
     - Radio clock, 122.88 MHz, asynchronous to the others.
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - Core reset, active low, synchronized inside.
   * - ``rst_ctrl_n``
     - in
     - 1
     - asynchronous
     -
     - Control reset, active low, synchronized inside.
   * - ``rst_radio_n``
     - in
     - 1
     - asynchronous
     -
     - Radio reset, active low, synchronized inside.
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - 3.0 ns
     - The source offers a beat.
   * - ``smp_ready``
     - out
     - 1
     - ``clk_core``
     - 3.0 ns
     - The block takes the beat offered. Driven from a register.
   * - ``smp_first``
     - in
     - 1
     - ``clk_core``
     - 3.0 ns
     - Marks header beat 0 of a burst.
   * - ``smp_data``
     - in
     - 40
     - ``clk_core``
     - 3.0 ns
     - Header or sample beat.
   * - ``llr_valid``
     - out
     - 1
     - ``clk_core``
     - 4.1 ns
     - The block offers an LLR beat. Driven from a register.
   * - ``llr_ready``
     - in
     - 1
     - ``clk_core``
     - 4.1 ns
     - The decoder takes the beat offered. Controls the load of the output
       register directly.
   * - ``llr_data``
     - out
     - 18
     - ``clk_core``
     - 4.1 ns
     - Three 6-bit LLRs of one symbol.
   * - ``llr_last``
     - out
     - 1
     - ``clk_core``
     - 4.1 ns
     - Marks symbol 147 of a burst.
   * - ``axi_awvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Write address valid.
   * - ``axi_awready``
     - out
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Write address ready.
   * - ``axi_awaddr``
     - in
     - 8
     - ``clk_ctrl``
     - 6.8 ns
     - Write byte address. Bits 1:0 are ignored.
   * - ``axi_wvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Write data valid.
   * - ``axi_wready``
     - out
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Write data ready.
   * - ``axi_wdata``
     - in
     - 32
     - ``clk_ctrl``
     - 6.8 ns
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - ``clk_ctrl``
     - 6.8 ns
     - Byte strobes.
   * - ``axi_bvalid``
     - out
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Write response valid.
   * - ``axi_bready``
     - in
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Write response ready. Controls the load of the response register
       directly.
   * - ``axi_bresp``
     - out
     - 2
     - ``clk_ctrl``
     - 6.8 ns
     - Write response, OKAY (00) or SLVERR (10).
   * - ``axi_arvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Read address valid.
   * - ``axi_arready``
     - out
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Read address ready.
   * - ``axi_araddr``
     - in
     - 8
     - ``clk_ctrl``
     - 6.8 ns
     - Read byte address. Bits 1:0 are ignored.
   * - ``axi_rvalid``
     - out
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Read data valid.
   * - ``axi_rready``
     - in
     - 1
     - ``clk_ctrl``
     - 6.8 ns
     - Read data ready. Controls the load of the read data register directly.
   * - ``axi_rdata``
     - out
     - 32
     - ``clk_ctrl``
     - 6.8 ns
     - Read data.
   * - ``axi_rresp``
     - out
     - 2
     - ``clk_ctrl``
     - 6.8 ns
     - Read response, OKAY (00) or SLVERR (10).
   * - ``pt_in_data``
     - in
     - 64
     - ``clk_radio``
     - 3.7 ns
     - Downlink data from the modulator.
   * - ``pt_in_valid``
     - in
     - 1
     - ``clk_radio``
     - 3.7 ns
     - Downlink valid.
   * - ``pt_in_side``
     - in
     - 7
     - ``clk_radio``
     - 3.7 ns
     - Downlink sideband bits.
   * - ``pt_out_data``
     - out
     - 64
     - ``clk_radio``
     - 3.7 ns
     - ``pt_in_data`` two ``clk_radio`` cycles later.
   * - ``pt_out_valid``
     - out
     - 1
     - ``clk_radio``
     - 3.7 ns
     - ``pt_in_valid`` two ``clk_radio`` cycles later.
   * - ``pt_out_side``
     - out
     - 7
     - ``clk_radio``
     - 3.7 ns
     - ``pt_in_side`` two ``clk_radio`` cycles later.
   * - ``scan_en``
     - in
     - 1
     - all
     - 20 ns in shift
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - all
     - 20 ns in shift
     - Opens the clock gates and bypasses the reset synchronizers. 0 in
       functional mode.
   * - ``scan_in``
     - in
     - 10
     - chain's clock
     - 20 ns in shift
     - Chain inputs. Chains 0 to 7 are on ``clk_core``, chain 8 on
       ``clk_ctrl`` and chain 9 on ``clk_radio``.
   * - ``scan_out``
     - out
     - 10
     - chain's clock
     - 20 ns in shift
     - Chain outputs.

The 20 ns of the test ports is 40% of the 50 ns shift period. In the RTL,
``scan_in`` is unread and ``scan_out`` is tied low, and the flow connects both
to the chains after placement. The AXI port has no PROT signals, which the
master ties off.

Sample stream
-------------

A beat is transferred at a rising edge of ``clk_core`` at which ``smp_valid``
and ``smp_ready`` are both high. The source holds the beat and ``smp_valid``
until the transfer, and may leave gaps anywhere, inside a burst or between
bursts. ``smp_valid`` goes straight into registers.

A burst is two header beats followed by 148 sample beats, each field a 10-bit
two's-complement value.

.. list-table:: Beats on ``smp_data``
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Beat
     - ``smp_first``
     - Bits 39:30
     - Bits 29:20
     - Bits 19:10
     - Bits 9:0
   * - Header 0
     - 1
     - Antenna 0, h1 Q
     - Antenna 0, h1 I
     - Antenna 0, h0 Q
     - Antenna 0, h0 I
   * - Header 1
     - 0
     - Antenna 1, h1 Q
     - Antenna 1, h1 I
     - Antenna 1, h0 Q
     - Antenna 1, h0 I
   * - Sample k, k = 0 to 147
     - 0
     - Antenna 1, Q
     - Antenna 1, I
     - Antenna 0, Q
     - Antenna 0, I

``smp_ready`` rises for a header only when admission allows it
(*Effingham-EQ specification*, section Admission) and while CTRL.ENABLE is 1.
Once header beat 0 is taken, ``smp_ready`` stays high until the burst's last
sample has been taken.

The block checks the framing with ``smp_first`` alone.

* While the block waits for a header, a beat with ``smp_first`` = 0 is taken,
  discarded and counted as one framing error.
* A beat with ``smp_first`` = 1 in the place of header beat 1 or of a sample
  abandons the partial burst, which is neither processed nor output. It counts
  as one framing error and is taken as header beat 0 of a new burst, whatever
  CTRL.ENABLE is.

LLR stream
----------

Each burst leaves as 148 beats in symbol order, 0 to 147, with ``llr_last``
high on symbol 147. Bursts leave in the order in which their headers were
taken, and an abandoned or reset burst does not appear.

.. list-table:: ``llr_data``
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - LLR
     - Field
   * - 17:12
     - Bit 2, d(3k+2)
     - Bit 17 sign, bits 16:12 magnitude
   * - 11:6
     - Bit 1, d(3k+1)
     - Bit 11 sign, bits 10:6 magnitude
   * - 5:0
     - Bit 0, d(3k)
     - Bit 5 sign, bits 4:0 magnitude

The sign is 1 when the bit is more likely 1. The magnitude saturates at 31, and
the value -0 (sign 1, magnitude 0) is emitted as it stands. How the fields are
computed is given in *Effingham-EQ specification*, section LLRs.

A beat is transferred at a rising edge of ``clk_core`` at which ``llr_valid``
and ``llr_ready`` are both high. ``llr_valid`` comes from a register, and
``llr_data`` and ``llr_last`` hold their value while ``llr_valid`` is high and
the beat has not been taken. ``llr_ready`` enables the load of the output
register directly, so that the next beat replaces the current one at the edge
that transfers it. ``llr_valid`` rises when a beat is ready, whatever
``llr_ready`` is. While ``llr_ready`` is high, the 148 beats of a burst leave
on consecutive cycles. ``llr_ready`` may stay low for any time, and the block
then slows its intake as described below. The latency limit and the burst
interval are given in *Effingham-EQ specification*, section Burst schedule.

Registers
---------

The registers are on ``clk_ctrl`` and are reached through AXI4-Lite with 32-bit
data and an 8-bit byte address, of which bits 7:2 select the register. The
protocol follows the *AMBA AXI and ACE Protocol Specification*, section on
AXI4-Lite.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CTRL
     - RW
     - 0x0000_0B01
     - Control fields.
   * - 0x04
     - STATUS
     - RO
     - 0x0000_0000
     - Busy flags of the core.
   * - 0x08
     - BURSTS
     - RO
     - 0x0000_0000
     - Bursts whose last LLR has been transferred, 32 bits, wrapping.
   * - 0x0C
     - FRAME_ERRORS
     - RO
     - 0x0000_0000
     - Framing errors, 32 bits, wrapping.

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 10 12 12 8 58

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ENABLE
     - RW
     - 1
     - While 0, no new header is admitted. A burst already taken completes.
   * - 1
     - HALVE
     - reserved
     - 0
     - Reserved for revision B. In revision A it reads 0 and ignores writes.
       In revision B it halves each LLR magnitude before saturation.
   * - 7:2
     -
     - RO
     - 0
     - Read as 0.
   * - 11:8
     - SHIFT
     - RW
     - 11
     - Arithmetic right shift applied to the correlator sums before they are
       saturated to 16 bits.
   * - 31:12
     -
     - RO
     - 0
     - Read as 0.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 90

   * - Bits
     - Meaning
   * - 0
     - The input holds a burst that it is receiving.
   * - 1
     - The correlator holds a burst.
   * - 2
     - The ACS holds a burst.
   * - 3
     - The output holds a burst that has not fully left.
   * - 31:4
     - Read as 0.

All four flags read 0 when the block is idle. A flag is set from the start of
its stage's work on a burst to the handover, and a burst that waits in a memory
half for the next stage sets no flag. STATUS, BURSTS and FRAME_ERRORS
are core-domain registers that the control side reads over timed synchronous
paths, so a read returns one consistent value. BURSTS and FRAME_ERRORS are
cleared only by ``rst_core_n``.

A write to CTRL updates byte 0 (ENABLE and HALVE) when ``axi_wstrb[0]`` is set
and byte 1 (SHIFT) when ``axi_wstrb[1]`` is set. Strobes 3 and 2 have no effect.
A write to CTRL (0x00 to 0x03) is answered with OKAY. A write to any other byte
address is ignored and answered with SLVERR. A read of byte addresses 0x00 to
0x0F returns the register with OKAY, and a read of 0x10 to 0xFF returns 0 with
SLVERR.

The block takes the write address and the write data in either order and
answers with one write response. It takes one write and one read at a time, and
the two proceed independently. ``axi_awready`` and ``axi_wready`` stay low from
the transfer of their beat until the write response has been transferred, and
``axi_arready`` stays low from the transfer of the read address until the read
data have been transferred. The ready and valid outputs come from registers.
``axi_bready`` and ``axi_rready`` control the load of the response registers
directly, and the other AXI inputs go into registers. A response is valid by the
second ``clk_ctrl`` edge after the transfer of the request's last beat, and each
ready output is high whenever the rule above does not hold it low, outside a
control reset. A master must not rely on a fixed latency.

Pass-through
------------

``pt_out_data``, ``pt_out_valid`` and ``pt_out_side`` repeat ``pt_in_data``,
``pt_in_valid`` and ``pt_in_side`` after exactly two ``clk_radio`` register
stages, whether or not the valid bit is set. The bus has no backpressure.
During a radio reset ``pt_out_valid`` is 0, and a beat that is presented at
``pt_in`` during the reset, or that is inside the block when the synchronized
reset asserts, is lost. Data and sideband bits are not reset.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
memory half or port, and says where the order is free. Reset lengths and what
each reset does to its domain are given in *Effingham-EQ specification*,
section Resets. A reset is pending from the port's falling edge until the
synchronized reset asserts two or three edges later, and in progress from then
until it releases.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - AXI read and write of the same register at once
     - Order free. A read whose address is taken while the write is in
       progress, before ``axi_bvalid`` rises, returns the old or the new CTRL
       value. A read taken after ``axi_bvalid`` rose returns the new value. A write to a read-only register changes nothing,
       so the read returns the register's value.
   * - AXI read and write of different registers at once
     - Independent. Neither affects the other's data, response or order.
   * - A second write or read before the first has been answered
     - Not taken until the first one's response has been transferred.
   * - Write to ENABLE while the core admits headers
     - Takes effect at the next header. A header that meets the change is
       either taken and processed in full or held off (order free). While ENABLE is 0, ``smp_ready`` stays
       low between bursts, and admission resumes when it returns to 1.
       ``smp_ready`` then rises for a header by the third ``clk_core`` edge
       after the one at which ``axi_bvalid`` rises, if admission allows.
   * - Write to SHIFT while bursts are in flight
     - The correlator samples SHIFT when it starts each burst, and the burst
       uses that value for all its terms and for c. A write that meets the
       start gives either value (order free).
       A write whose response is transferred before a burst's last sample is
       taken applies to that burst, and one whose response is transferred
       after the burst's first LLR does not. Between the two, the burst uses
       either value (order free).
   * - Write to HALVE while bursts are in flight (revision B)
     - The core samples HALVE at the start of each backward pass, and the
       burst uses that value for all its LLRs. A write that meets the start
       gives either value (order free).
       A write whose response is transferred before a burst's last sample is
       taken applies to that burst, and one whose response is transferred
       after the burst's first LLR does not. Between the two, the burst uses
       either value (order free).
   * - Counter increment and AXI read of that counter
     - Order free. The read returns the value before or after the increment.
       A read returns the registers as they stand at the ``clk_ctrl`` edge at
       which ``axi_rvalid`` rises, and BURSTS and FRAME_ERRORS count an event
       by the second ``clk_core`` edge after its transfer.
   * - Header offered while a core reset is pending
     - The beat may be taken, and the burst is then dropped with the rest of
       the core's work. It is neither output nor counted.
   * - Header offered while a core reset is in progress
     - Not taken, because ``smp_ready`` is 0. The source keeps offering it, and
       it is taken once the reset has released and admission allows.
   * - Core reset during a burst
     - All bursts in flight are dropped. An LLR burst that has started to
       leave is cut short without ``llr_last``, so the decoder must discard
       it. The next burst follows with all 148 beats, so a decoder that is not
       reset with the block keeps the 148 beats that end with ``llr_last``.
   * - Reads of STATUS, BURSTS or FRAME_ERRORS during a core reset
     - Return 0 with OKAY from the first core edge after the synchronized
       reset asserts until it releases. A read that meets the assertion
       returns the old value or 0 (order free).
   * - Control reset during an AXI access
     - The access is dropped without a response, and no AXI transfer is taken
       until the reset releases. A dropped write may have changed CTRL before
       CTRL takes its reset values (order free). The master must be reset with
       the block.
   * - Control reset while bursts are in flight
     - The bursts continue. A correlator that starts after CTRL has reset uses
       SHIFT = 11, and ENABLE returns to 1.
   * - Access in the first cycle after a reset ends
     - Treated as any other. It is taken when its ready rises, and neither lost
       nor taken twice.
   * - ``llr_ready`` held low
     - The output holds its beat and its memory half, the stages behind it
       wait for their halves, and no header is admitted while a stage waits.
       Samples are taken only as admission allows, and nothing is lost. The
       block takes up to four bursts. The latency limit does not apply to a
       burst that meets the stall.
   * - Malformed burst
     - Handled by the framing rules in section Sample stream.
