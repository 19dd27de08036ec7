module eq_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [39:0] smp_data,
  input  logic        admit,
  output logic        busy,
  output logic        complete,
  output logic        frame_error,
  output logic        ant0_we,
  output logic [7:0]  ant0_addr,
  output logic [19:0] ant0_wdata,
  output logic        ant1_we,
  output logic [7:0]  ant1_addr,
  output logic [19:0] ant1_wdata
);

  // port registers
  logic        beat;
  logic        beat_first;
  logic [39:0] beat_data;
  logic        port_beat;

  assign port_beat = smp_valid & smp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= port_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= smp_first;
    beat_data  <= smp_data;
  end

  // framing of the registered beat
  logic       expect_second;
  logic       sampling;
  logic [7:0] index;
  logic       header;
  logic       stray;
  logic       abandon;
  logic       second;
  logic       sample;
  logic       last;

  assign header  = beat & beat_first;
  assign stray   = beat & ~beat_first & ~expect_second & ~sampling;
  assign abandon = header & (expect_second | sampling);
  assign second  = beat & ~beat_first & expect_second;
  assign sample  = beat & ~beat_first & sampling;
  assign last    = sample & (index == 8'd147);

  logic       expect_second_next;
  logic       sampling_next;
  logic [7:0] index_next;

  assign expect_second_next = header | (expect_second & ~beat);
  assign sampling_next      = second | (sampling & ~last & ~header);
  assign index_next         = header ? 8'd0 : index + {7'd0, sample};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      sampling      <= 1'b0;
      index         <= 8'd0;
    end else begin
      expect_second <= expect_second_next;
      sampling      <= sampling_next;
      index         <= index_next;
    end
  end

  // ready for the next cycle
  // The beat now on the port is known only from smp_valid itself, so it enters the ready
  // decision directly. This keeps smp_ready high up to and including a burst's last sample
  // and low right after it unless the sequencer admits the next header.
  logic in_burst_next;
  logic last_due;
  logic carry_on;

  assign in_burst_next = expect_second_next | sampling_next;
  assign last_due      = sampling_next & (index_next == 8'd147);
  assign carry_on      = (port_beat & smp_first) | (in_burst_next & ~(port_beat & last_due));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= carry_on | admit;
    end
  end

  // antenna 0 writes
  // Header beat 0 holds both taps of antenna 0, so h1 waits one beat for word 149.
  logic [19:0] tap_hold;

  always_ff @(posedge clk) begin
    if (header) begin
      tap_hold <= beat_data[39:20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant0_we <= 1'b0;
    end else begin
      ant0_we <= header | second | sample;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      ant0_addr <= 8'd148;
    end else if (second) begin
      ant0_addr <= 8'd149;
    end else begin
      ant0_addr <= index;
    end
  end

  always_ff @(posedge clk) begin
    ant0_wdata <= second ? tap_hold : beat_data[19:0];
  end

  // antenna 1 writes
  // Header beat 1 holds both taps of antenna 1, so antenna 1 runs one write behind antenna 0
  // for the rest of the burst. The pending word is written on the next beat or free cycle.
  logic        pending;
  logic        pending_last;
  logic [7:0]  pending_addr;
  logic [19:0] pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      pending      <= second | sample;
      pending_last <= last;
    end
  end

  always_ff @(posedge clk) begin
    pending_addr <= second ? 8'd149 : index;
    pending_data <= beat_data[39:20];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant1_we <= 1'b0;
    end else begin
      ant1_we <= second | pending;
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      ant1_addr  <= 8'd148;
      ant1_wdata <= beat_data[19:0];
    end else begin
      ant1_addr  <= pending_addr;
      ant1_wdata <= pending_data;
    end
  end

  // handover and framing events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete    <= 1'b0;
      busy        <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      complete    <= pending & pending_last;
      busy        <= header | (busy & ~complete);
      frame_error <= stray | abandon;
    end
  end

endmodule
