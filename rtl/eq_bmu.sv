module eq_bmu (
  input  logic                 clk,
  input  logic                 c_clk,
  input  logic                 pass_clk,
  input  logic [63:0]          term_data,
  input  logic                 term_valid,
  input  logic                 term_swap,
  input  logic                 c_select,
  input  logic                 pass_backward,
  output logic [3:0][7:0][9:0] branch,
  output logic [27:0][9:0]     branch_diff,
  output logic [3:0][8:0]      next_bias
);

  function automatic logic signed [7:0] clamp(input logic signed [15:0] value);
    if (value > 16'sd120)
      return 8'sd120;
    if (value < -16'sd120)
      return -8'sd120;
    return value[7:0];
  endfunction

  // (x * 181) >>> 8, the cos(pi/4) scale
  function automatic logic signed [8:0] diagonal(input logic signed [8:0] value);
    logic signed [16:0] product;
    product = value * 17'sd181;
    return product[16:8];
  endfunction

  // candidate order of the compares, the first wins a tie (as in eq_acs)
  localparam int ORDER [8] = '{0, 1, 2, 3, 7, 6, 5, 4};

  function automatic int pair_index(input int first, input int second);
    return first * (7 - first) / 2 + second - first - 1;
  endfunction

  logic signed [7:0] a_real;
  logic signed [7:0] a_imag;
  logic signed [7:0] b_real;
  logic signed [7:0] b_imag;

  logic signed [7:0] u_real_next;
  logic signed [7:0] u_imag_next;
  logic signed [7:0] v_real_next;
  logic signed [7:0] v_imag_next;

  logic signed [7:0] u_real;
  logic signed [7:0] u_imag;
  logic signed [8:0] u_sum;
  logic signed [8:0] u_diff;
  logic signed [7:0] v_real;
  logic signed [7:0] v_imag;
  logic signed [8:0] v_sum;
  logic signed [8:0] v_diff;
  logic signed [7:0] v_real_late;
  logic signed [7:0] v_imag_late;
  logic signed [8:0] v_sum_late;
  logic signed [8:0] v_diff_late;

  logic signed [8:0] u_term [4];
  logic signed [8:0] v_term [4];
  logic signed [9:0] step_term [4];
  logic signed [8:0] c_term [4];
  logic signed [8:0] pass_select [4];
  logic signed [8:0] pass_term [8];
  logic signed [9:0] pair_term [6][2];

  // clamp
  assign a_real = clamp(term_data[15:0]);
  assign a_imag = clamp(term_data[31:16]);
  assign b_real = clamp(term_data[47:32]);
  assign b_imag = clamp(term_data[63:48]);

  // u is the term of the state left, v that of the state entered, so the
  // backward pass swaps them and the state-metric adders keep their wiring
  assign u_real_next = term_valid ? (term_swap ? a_real : b_real) : 8'sd0;
  assign u_imag_next = term_valid ? (term_swap ? a_imag : b_imag) : 8'sd0;
  assign v_real_next = term_valid ? (term_swap ? b_real : a_real) : 8'sd0;
  assign v_imag_next = term_valid ? (term_swap ? b_imag : a_imag) : 8'sd0;

  // sums for the diagonal points, v held one symbol longer than u
  always_ff @(posedge clk) begin
    u_real <= u_real_next;
    u_imag <= u_imag_next;
    u_sum <= u_real_next + u_imag_next;
    u_diff <= u_imag_next - u_real_next;
    v_real <= v_real_next;
    v_imag <= v_imag_next;
    v_sum <= v_real_next + v_imag_next;
    v_diff <= c_select ? v_real_next - v_imag_next : v_imag_next - v_real_next;
    v_real_late <= v_real;
    v_imag_late <= v_imag;
    v_sum_late <= v_sum;
    v_diff_late <= v_diff;
  end

  // rotation by the eight points
  always_ff @(posedge clk) begin
    u_term[0] <= u_real;
    u_term[1] <= diagonal(u_sum);
    u_term[2] <= u_imag;
    u_term[3] <= diagonal(u_diff);
    v_term[0] <= v_real_late;
    v_term[1] <= diagonal(v_sum_late);
    v_term[2] <= v_imag_late;
    v_term[3] <= diagonal(v_diff_late);
  end

  // v of one symbol meets u of the next
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      step_term[j] <= v_term[j] + u_term[j];
      next_bias[j] <= u_term[j];
    end
  end

  // channel term, once a burst
  always_ff @(posedge c_clk) begin
    c_term <= v_term;
  end

  // per-pass channel table, reversed for the backward pass
  assign pass_select[0] = c_term[0];
  assign pass_select[1] = pass_backward ? c_term[1] : c_term[3];
  assign pass_select[2] = pass_backward ? c_term[2] : -c_term[2];
  assign pass_select[3] = pass_backward ? -c_term[3] : -c_term[1];

  // The 28 differences take 12 values (pair_term), because the table is odd
  // (entry d + 4 is minus entry d) and the order puts 7 to 4 after 0 to 3.
  always_ff @(posedge pass_clk) begin
    for (int d = 0; d < 4; d++) begin
      pass_term[d] <= pass_select[d];
      pass_term[d + 4] <= -pass_select[d];
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        pair_term[pair_index(first, second)][0] <= pass_select[second] - pass_select[first];
        pair_term[pair_index(first, second)][1] <= -pass_select[first] - pass_select[second];
      end
    end
  end

  // branch terms by entered state and distance
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int d = 0; d < 8; d++) begin
        branch[j][d] = step_term[j] - pass_term[d];
      end
    end
  end

  // pass_term[second] - pass_term[first] for each ordered pair
  always_comb begin
    int pair;
    pair = 0;
    for (int m = 0; m < 8; m++) begin
      for (int n = m + 1; n < 8; n++) begin
        int first;
        int second;
        first = ORDER[m];
        second = ORDER[n];
        if (second < 4)
          branch_diff[pair] = pair_term[pair_index(first, second)][0];
        else if (first >= 4)
          branch_diff[pair] = pair_term[pair_index(second - 4, first - 4)][0];
        else if (second == first + 4)
          branch_diff[pair] = {pass_term[second], 1'b0};
        else if (first < second - 4)
          branch_diff[pair] = pair_term[pair_index(first, second - 4)][1];
        else
          branch_diff[pair] = pair_term[pair_index(second - 4, first)][1];
        pair++;
      end
    end
  end

endmodule
