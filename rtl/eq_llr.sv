module eq_llr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] alpha,
  input  logic [95:0] beta,
  input  logic        halve_load,
  input  logic        halve_bit,
  output logic [17:0] llr
);

  // states whose label has bit i set (labels of the 8PSK Gray mapping)
  localparam logic [2:0][7:0] BIT_SET = {8'b0011_0011, 8'b1000_0111, 8'b1110_0001};

  logic [11:0] total [8];
  logic        ahead [8][8];
  logic [11:0] peak [3][2];
  logic        halve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      halve <= 1'b0;
    else if (halve_load)
      halve <= halve_bit;
  end

  // path metric sums
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      total[s] <= alpha[12 * s +: 12] + beta[12 * s +: 12];
    end
  end

  // modular compare, the lower state wins a tie
  always_comb begin
    for (int first = 0; first < 8; first++) begin
      ahead[first][first] = 1'b1;
      for (int second = first + 1; second < 8; second++) begin
        logic [11:0] difference;
        difference = total[first] - total[second];
        ahead[first][second] = ~difference[11];
        ahead[second][first] = difference[11];
      end
    end
  end

  // largest sum over the states with bit i clear and with it set
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int value = 0; value < 2; value++) begin
        logic [11:0] best;
        best = '0;
        for (int s = 0; s < 8; s++) begin
          logic wins;
          wins = (BIT_SET[i][s] == value[0]);
          for (int other = 0; other < 8; other++) begin
            if (other != s && BIT_SET[i][other] == value[0])
              wins = wins & ahead[s][other];
          end
          best = best | ({12{wins}} & total[s]);
        end
        peak[i][value] <= best;
      end
    end
  end

  // sign and magnitude, scale, halving, saturation
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      logic [11:0] lead;
      logic [11:0] trail;
      logic [10:0] magnitude;
      logic [7:0]  scaled;
      logic [7:0]  halved;
      lead = peak[i][0] - peak[i][1];
      trail = peak[i][1] - peak[i][0];
      magnitude = lead[11] ? trail[10:0] : lead[10:0];
      scaled = magnitude[10:3];
      halved = halve ? {1'b0, scaled[7:1]} : scaled;
      llr[6 * i +: 6] <= {lead[11], (halved > 8'd31) ? 5'd31 : halved[4:0]};
    end
  end

endmodule
