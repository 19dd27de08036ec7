module eq_correlator #(
  parameter int CORR_MULTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [3:0]  shift,
  output logic        busy,
  output logic        done,
  output logic        ib_en,
  output logic [7:0]  ib_addr,
  input  logic [39:0] ib_rdata,
  output logic        tb_en,
  output logic [7:0]  tb_addr,
  output logic [63:0] tb_wdata
);

  // Each lane multiplies one complex tap by one complex sample into one real part of one term
  // (two products). The eight lane results of a symbol are numbered tap * 4 + antenna * 2 + part,
  // and a symbol takes PHASES cycles. c needs only the four results of tap h0, so its slot is
  // COUPLING_PHASES cycles.
  localparam int LANES           = CORR_MULTS / 2;
  localparam int PHASES          = 8 / LANES;
  localparam int COUPLING_PHASES = (PHASES > 1) ? PHASES / 2 : 1;
  localparam int PHASE_BITS      = (PHASES > 2) ? 2 : 1;

  typedef logic [PHASE_BITS-1:0] phase_t;

  localparam phase_t LAST_PHASE          = phase_t'(PHASES - 1);
  localparam phase_t LAST_COUPLING_PHASE = phase_t'(COUPLING_PHASES - 1);

  // burst control
  logic [3:0] shift_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (busy & ~done);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift_amount <= shift;
    end
  end

  // sample buffer reads: h0 (148), h1 (149), then samples 0 to 147, one every PHASES cycles
  logic       reading;
  logic [7:0] read_next;
  phase_t     read_wait;
  logic       read_tap0;
  logic       read_tap1;
  logic       read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      ib_en     <= 1'b0;
      read_wait <= '0;
    end else if (start) begin
      reading   <= 1'b1;
      ib_en     <= 1'b1;
      read_wait <= '0;
    end else if (reading && read_wait == '0) begin
      reading   <= read_next != 8'd147;
      ib_en     <= 1'b1;
      read_wait <= (read_next == 8'd149) ? LAST_COUPLING_PHASE : LAST_PHASE;
    end else begin
      ib_en     <= 1'b0;
      read_wait <= read_wait - phase_t'(reading);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ib_addr   <= 8'd148;
      read_next <= 8'd149;
      read_tap0 <= 1'b1;
      read_tap1 <= 1'b0;
      read_last <= 1'b0;
    end else if (reading && read_wait == '0) begin
      ib_addr   <= read_next;
      read_next <= (read_next == 8'd149) ? 8'd0 : read_next + 8'd1;
      read_tap0 <= 1'b0;
      read_tap1 <= read_next == 8'd149;
      read_last <= read_next == 8'd147;
    end
  end

  // read data arrives two cycles after the request
  logic flight_valid;
  logic flight_tap0;
  logic flight_tap1;
  logic flight_last;
  logic arrive_valid;
  logic arrive_tap0;
  logic arrive_tap1;
  logic arrive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      flight_valid <= ib_en;
      arrive_valid <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_tap0 <= read_tap0;
    flight_tap1 <= read_tap1;
    flight_last <= read_last;
    arrive_tap0 <= flight_tap0;
    arrive_tap1 <= flight_tap1;
    arrive_last <= flight_last;
  end

  // taps of the burst, each bank clocked only when its word arrives
  logic        tap0_load;
  logic        tap1_load;
  logic        tap0_clk;
  logic        tap1_clk;
  logic [19:0] h0 [2];
  logic [19:0] h1 [2];

  assign tap0_load = arrive_valid & arrive_tap0;
  assign tap1_load = arrive_valid & arrive_tap1;

  eq_clock_gate tap0_gate (
    .clk      (clk),
    .enable   (tap0_load),
    .test_mode(test_mode),
    .gclk     (tap0_clk)
  );

  eq_clock_gate tap1_gate (
    .clk      (clk),
    .enable   (tap1_load),
    .test_mode(test_mode),
    .gclk     (tap1_clk)
  );

  always_ff @(posedge tap0_clk) begin
    h0[0] <= ib_rdata[19:0];
    h0[1] <= ib_rdata[39:20];
  end

  always_ff @(posedge tap1_clk) begin
    h1[0] <= ib_rdata[19:0];
    h1[1] <= ib_rdata[39:20];
  end

  // sample of both antennas, held for the phases of its symbol
  logic        sample_load;
  logic [19:0] y [2];

  assign sample_load = arrive_valid & ~arrive_tap0 & ~arrive_tap1;

  always_ff @(posedge clk) begin
    if (sample_load) begin
      y[0] <= ib_rdata[19:0];
      y[1] <= ib_rdata[39:20];
    end
  end

  // beat sequence: COUPLING_PHASES beats after h1 arrives, PHASES beats after each sample
  logic   beat_valid;
  phase_t beat_phase;
  logic   beat_coupling;
  logic   beat_last;
  logic   beat_end;
  logic   slot_start;
  phase_t phase_next;

  assign slot_start = arrive_valid & ~arrive_tap0;
  assign phase_next = beat_phase + phase_t'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= slot_start | (beat_valid & ~beat_end);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      beat_phase    <= '0;
      beat_coupling <= arrive_tap1;
      beat_last     <= arrive_last;
      beat_end      <= arrive_tap1 ? (COUPLING_PHASES == 1) : (PHASES == 1);
    end else begin
      beat_phase <= phase_next;
      beat_end   <= phase_next == (beat_coupling ? LAST_COUPLING_PHASE : LAST_PHASE);
    end
  end

  // pipeline tags: operands, products, partial sums, terms
  logic   operand_valid;
  logic   product_valid;
  logic   partial_valid;
  logic   term_valid;
  phase_t operand_phase;
  phase_t product_phase;
  logic   operand_end;
  logic   product_end;
  logic   partial_end;
  logic   operand_coupling;
  logic   product_coupling;
  logic   partial_coupling;
  logic   term_coupling;
  logic   operand_last;
  logic   product_last;
  logic   partial_last;
  logic   term_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      operand_valid <= beat_valid;
      product_valid <= operand_valid;
      partial_valid <= product_valid;
      term_valid    <= partial_valid & partial_end;
    end
  end

  always_ff @(posedge clk) begin
    operand_phase    <= beat_phase;
    product_phase    <= operand_phase;
    operand_end      <= beat_end;
    product_end      <= operand_end;
    partial_end      <= product_end;
    operand_coupling <= beat_coupling;
    product_coupling <= operand_coupling;
    partial_coupling <= product_coupling;
    term_coupling    <= partial_coupling;
    operand_last     <= beat_last;
    product_last     <= operand_last;
    partial_last     <= product_last;
    term_last        <= partial_last;
  end

  // lanes
  // For c, part 0 lanes take h0 against h1 (cr) and part 1 lanes h1 against h0 (ci). The
  // tap h1 lanes then repeat cr and ci, which the c word does not store.
  logic signed [20:0] partial_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam bit PART = 1'(lane % 2);

    logic               antenna;
    logic               tap;
    logic               tap_is_h1;
    logic [19:0]        tap_word;
    logic [19:0]        sample_word;
    logic [19:0]        tap_operand;
    logic [19:0]        sample_operand;
    logic signed [9:0]  tap_real;
    logic signed [9:0]  tap_imaginary;
    logic signed [9:0]  sample_first;
    logic signed [9:0]  sample_second;
    logic signed [19:0] product_first;
    logic signed [19:0] product_second;

    assign {tap, antenna} = 2'((int'(beat_phase) * LANES + lane) / 2);

    assign tap_is_h1 = beat_coupling ? PART : tap;
    assign tap_word  = tap_is_h1 ? h1[antenna] : h0[antenna];

    if (PART) begin : imaginary
      assign sample_word = beat_coupling ? h0[antenna] : y[antenna];
    end else begin : real_part
      assign sample_word = beat_coupling ? h1[antenna] : y[antenna];
    end

    always_ff @(posedge clk) begin
      tap_operand    <= tap_word;
      sample_operand <= sample_word;
    end

    // real part: hr yr + hi yi, imaginary part: hr yi - hi yr
    assign tap_real      = tap_operand[9:0];
    assign tap_imaginary = tap_operand[19:10];

    if (PART) begin : imaginary_operands
      assign sample_first  = sample_operand[19:10];
      assign sample_second = sample_operand[9:0];
    end else begin : real_operands
      assign sample_first  = sample_operand[9:0];
      assign sample_second = sample_operand[19:10];
    end

    always_ff @(posedge clk) begin
      product_first  <= tap_real * sample_first;
      product_second <= tap_imaginary * sample_second;
    end

    if (PART) begin : imaginary_sum
      assign partial_sum[lane] = 21'(product_first) - 21'(product_second);
    end else begin : real_sum
      assign partial_sum[lane] = 21'(product_first) + 21'(product_second);
    end
  end

  // partial sums of one symbol, collected over its phases
  logic signed [20:0] partial [8];

  for (genvar entry = 0; entry < 8; entry++) begin : partials
    always_ff @(posedge clk) begin
      if (product_valid && int'(product_phase) == entry / LANES) begin
        partial[entry] <= partial_sum[entry % LANES];
      end
    end
  end

  // sums over antennas: ar, ai, br, bi (c: cr, ci)
  logic signed [21:0] term [4];

  for (genvar index = 0; index < 4; index++) begin : terms
    localparam int TAP  = index / 2;
    localparam int PART = index % 2;

    always_ff @(posedge clk) begin
      term[index] <= 22'(partial[TAP * 4 + PART]) + 22'(partial[TAP * 4 + 2 + PART]);
    end
  end

  // scale and saturate
  logic [15:0] stored [4];

  for (genvar index = 0; index < 4; index++) begin : scale
    logic signed [21:0] shifted;
    logic               overflow;

    assign shifted  = term[index] >>> shift_amount;
    assign overflow = (shifted[21:15] != {7{shifted[15]}});
    assign stored[index] = overflow ? {shifted[21], {15{~shifted[21]}}} : shifted[15:0];
  end

  // term buffer write request, registered here because it crosses a macro row
  logic [7:0] write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_en <= 1'b0;
      done  <= 1'b0;
    end else begin
      tb_en <= term_valid;
      done  <= term_valid & term_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_addr <= 8'd148;
    end else if (term_valid) begin
      write_addr <= (write_addr == 8'd148) ? 8'd0 : write_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      tb_addr <= write_addr;
      tb_wdata[31:0] <= {stored[1], stored[0]};
      tb_wdata[63:32] <= term_coupling ? 32'd0 : {stored[3], stored[2]};
    end
  end

endmodule
