module eq_acs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        tb_en,
  output logic [7:0]  tb_addr,
  input  logic [63:0] tb_rdata,
  output logic        fm_en,
  output logic        fm_we,
  output logic [7:0]  fm_addr,
  output logic [95:0] fm_wdata,
  input  logic [95:0] fm_rdata,
  output logic        rb_we,
  output logic [7:0]  rb_addr,
  output logic [17:0] rb_wdata,
  input  logic [7:0]  start_bit8,
  input  logic        halve_bit
);

  // burst schedule in cycles after start
  localparam int SYMBOLS = 148;
  localparam int C_WORD = 148;
  localparam int READ_C = 1;
  localparam int READ_FORWARD = 2;
  localparam int READ_FORWARD_END = READ_FORWARD + SYMBOLS - 1;
  // Three read slots stay empty between the passes. The first gives the last
  // forward step a zero next term, and the other two put the first read of the
  // forward metrics after the last write (FM_READ > FM_WRITE_END).
  localparam int READ_BACKWARD = READ_FORWARD_END + 4;
  localparam int READ_BACKWARD_END = READ_BACKWARD + SYMBOLS - 2;
  localparam int TERM_ARRIVAL = 2;
  localparam int C_SELECT = READ_C + TERM_ARRIVAL;
  localparam int C_LOAD = READ_C + TERM_ARRIVAL + 3;
  localparam int PASS_FORWARD = READ_FORWARD + TERM_ARRIVAL + 3;
  localparam int PASS_BACKWARD = READ_BACKWARD + TERM_ARRIVAL + 3;
  // a pass starts when its first branch terms reach the branch registers
  localparam int FORWARD_INIT = PASS_FORWARD + 1;
  localparam int BACKWARD_INIT = PASS_BACKWARD + 1;
  localparam int FM_WRITE = FORWARD_INIT + 3;
  localparam int FM_WRITE_END = FM_WRITE + SYMBOLS - 1;
  localparam int FM_READ = BACKWARD_INIT;
  localparam int FM_READ_END = FM_READ + SYMBOLS - 1;
  localparam int RB_WRITE = FM_READ + TERM_ARRIVAL + 3;
  localparam int LAST = RB_WRITE + SYMBOLS - 1;

  // candidate order of the compares, the first wins a tie (as in eq_bmu)
  localparam int ORDER [8] = '{0, 1, 2, 3, 7, 6, 5, 4};

  logic [8:0] cycle;
  logic [8:0] cycle_next;
  logic       term_valid;
  logic       term_swap;
  logic       c_select;
  logic       c_load;
  logic       pass_load;
  logic       pass_backward;
  logic       init;
  logic       init_backward;
  logic       llr_enable;

  logic       group_clk;
  logic       c_clk;
  logic       pass_clk;
  logic       diff_clk;
  logic       llr_clk;

  logic [3:0][7:0][9:0] branch;
  logic [27:0][9:0]     branch_diff;
  logic [3:0][8:0]      next_bias;
  logic [3:0][7:0][9:0] branch_reg;
  logic [27:0][9:0]     branch_diff_reg;
  logic [3:0][8:0]      next_bias_reg;

  logic [11:0] metric [8];
  logic [11:0] metric_next [8];
  logic [11:0] init_value [8];
  logic [8:0]  bias [4];
  logic [11:0] candidate [8][8];

  function automatic logic [11:0] widen(input logic [9:0] value);
    return {{2{value[9]}}, value};
  endfunction

  function automatic logic in_range(input logic [8:0] value, input int first, input int last);
    return value >= 9'(first) && value <= 9'(last);
  endfunction

  // clocks
  eq_clock_gate group_gate (
    .clk      (clk),
    .enable   (start | busy),
    .test_mode(test_mode),
    .gclk     (group_clk)
  );

  eq_clock_gate c_gate (
    .clk      (clk),
    .enable   (c_load),
    .test_mode(test_mode),
    .gclk     (c_clk)
  );

  eq_clock_gate pass_gate (
    .clk      (clk),
    .enable   (pass_load),
    .test_mode(test_mode),
    .gclk     (pass_clk)
  );

  eq_clock_gate diff_gate (
    .clk      (clk),
    .enable   (init),
    .test_mode(test_mode),
    .gclk     (diff_clk)
  );

  eq_clock_gate llr_gate (
    .clk      (clk),
    .enable   (llr_enable),
    .test_mode(test_mode),
    .gclk     (llr_clk)
  );

  // pass control
  assign cycle_next = start ? 9'd1 : (busy && cycle != 9'(LAST)) ? cycle + 9'd1 : 9'd0;

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      tb_en <= 1'b0;
      tb_addr <= '0;
      term_valid <= 1'b0;
      term_swap <= 1'b0;
      c_select <= 1'b0;
      c_load <= 1'b0;
      pass_load <= 1'b0;
      pass_backward <= 1'b0;
      init <= 1'b0;
      init_backward <= 1'b0;
      llr_enable <= 1'b0;
      fm_en <= 1'b0;
      fm_we <= 1'b0;
      fm_addr <= '0;
      rb_we <= 1'b0;
      rb_addr <= '0;
    end else begin
      cycle <= cycle_next;
      busy <= cycle_next != 9'd0;
      done <= cycle_next == 9'(LAST);
      tb_en <= in_range(cycle_next, READ_C, READ_FORWARD_END) || in_range(cycle_next, READ_BACKWARD, READ_BACKWARD_END);
      if (cycle_next == 9'(READ_C))
        tb_addr <= 8'(C_WORD);
      else if (cycle_next <= 9'(READ_FORWARD_END))
        tb_addr <= 8'(cycle_next - 9'(READ_FORWARD));
      else
        tb_addr <= 8'(9'(READ_BACKWARD + SYMBOLS - 1) - cycle_next);
      term_valid <= in_range(cycle_next, READ_C + TERM_ARRIVAL, READ_FORWARD_END + TERM_ARRIVAL) || in_range(cycle_next, READ_BACKWARD + TERM_ARRIVAL, READ_BACKWARD_END + TERM_ARRIVAL);
      term_swap <= cycle_next >= 9'(READ_BACKWARD + TERM_ARRIVAL);
      c_select <= cycle_next == 9'(C_SELECT);
      c_load <= cycle_next == 9'(C_LOAD);
      pass_load <= cycle_next == 9'(PASS_FORWARD) || cycle_next == 9'(PASS_BACKWARD);
      pass_backward <= cycle_next == 9'(PASS_BACKWARD);
      init <= cycle_next == 9'(FORWARD_INIT) || cycle_next == 9'(BACKWARD_INIT);
      init_backward <= cycle_next == 9'(BACKWARD_INIT);
      llr_enable <= in_range(cycle_next, BACKWARD_INIT, LAST - 1);
      fm_en <= in_range(cycle_next, FM_WRITE, FM_READ_END);
      fm_we <= in_range(cycle_next, FM_WRITE, FM_WRITE_END);
      if (cycle_next <= 9'(FM_WRITE_END))
        fm_addr <= 8'(cycle_next - 9'(FM_WRITE));
      else
        fm_addr <= 8'(9'(FM_READ_END) - cycle_next);
      rb_we <= in_range(cycle_next, RB_WRITE, LAST);
      rb_addr <= 8'(9'(LAST) - cycle_next);
    end
  end

  // branch terms
  eq_bmu bmu (
    .clk          (group_clk),
    .c_clk        (c_clk),
    .pass_clk     (pass_clk),
    .term_data    (tb_rdata),
    .term_valid   (term_valid),
    .term_swap    (term_swap),
    .c_select     (c_select),
    .pass_backward(pass_backward),
    .branch       (branch),
    .branch_diff  (branch_diff),
    .next_bias    (next_bias)
  );

  // Branch terms are registered here, beside the candidate adders, to keep the BMU
  // subtraction and its wires out of the loop. Each pass starts one cycle later for it.
  always_ff @(posedge group_clk) begin
    branch_reg <= branch;
    next_bias_reg <= next_bias;
  end

  always_ff @(posedge diff_clk) begin
    branch_diff_reg <= branch_diff;
  end

  // Each metric register holds the state metric plus the next step's own term
  // of that state (bias). Two candidates of a state then differ by a metric
  // difference plus a per-pass constant (branch_diff), so each of the 28
  // compares is one carry-save level and a sign, with no adder ahead of it.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic        ahead [8][8];
      logic        wins;
      logic [11:0] best;
      int          pair;
      for (int d = 0; d < 8; d++) begin
        if (j < 4)
          candidate[j][d] = metric[(j - d) & 7] + widen(branch_reg[j][d]);
        else
          candidate[j][d] = metric[(j - d) & 7] - widen(branch_reg[j - 4][(d + 4) & 7]);
      end
      pair = 0;
      for (int m = 0; m < 8; m++) begin
        for (int n = m + 1; n < 8; n++) begin
          int          first;
          int          second;
          logic [11:0] left;
          logic [11:0] right;
          logic [11:0] offset;
          logic [11:0] partial;
          logic [11:0] carry;
          logic [11:0] sum;
          first = ORDER[m];
          second = ORDER[n];
          left = metric[(j - first) & 7];
          right = ~metric[(j - second) & 7];
          offset = widen(branch_diff_reg[pair]);
          partial = left ^ right ^ offset;
          carry = (left & right) | (left & offset) | (right & offset);
          sum = partial + {carry[10:0], 1'b1};
          ahead[first][second] = ~sum[11];
          ahead[second][first] = sum[11];
          pair++;
        end
      end
      best = '0;
      for (int d = 0; d < 8; d++) begin
        wins = 1'b1;
        for (int other = 0; other < 8; other++) begin
          if (other != d)
            wins = wins & ahead[d][other];
        end
        best = best | ({12{wins}} & candidate[j][d]);
      end
      metric_next[j] = best;
    end
  end

  // start of a pass: the start value plus the first step's own term
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [11:0] start_value;
      start_value = {3'b000, init_backward & start_bit8[j], 8'h00};
      if (j < 4)
        init_value[j] = start_value + {{3{next_bias_reg[j][8]}}, next_bias_reg[j]};
      else
        init_value[j] = start_value - {{3{next_bias_reg[j - 4][8]}}, next_bias_reg[j - 4]};
    end
  end

  always_ff @(posedge group_clk) begin
    for (int j = 0; j < 8; j++) begin
      metric[j] <= init ? init_value[j] : metric_next[j];
    end
    for (int j = 0; j < 4; j++) begin
      bias[j] <= next_bias_reg[j];
    end
  end

  // state metrics for the forward-metric write and the LLR unit
  always_ff @(posedge group_clk) begin
    for (int j = 0; j < 8; j++) begin
      if (j < 4)
        fm_wdata[12 * j +: 12] <= metric[j] - {{3{bias[j][8]}}, bias[j]};
      else
        fm_wdata[12 * j +: 12] <= metric[j] + {{3{bias[j - 4][8]}}, bias[j - 4]};
    end
  end

  eq_llr llr_unit (
    .clk       (llr_clk),
    .rst_n     (rst_n),
    .alpha     (fm_rdata),
    .beta      (fm_wdata),
    .halve_load(init_backward),
    .halve_bit (halve_bit),
    .llr       (rb_wdata)
  );

endmodule
