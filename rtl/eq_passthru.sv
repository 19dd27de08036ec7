module eq_passthru (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic [6:0]  in_side,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic [6:0]  out_side
);

  logic [63:0] first_data;
  logic        first_valid;
  logic [6:0]  first_side;

  // valid of both stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      first_valid <= in_valid;
      out_valid   <= first_valid;
    end
  end

  // data and sideband have no reset, because valid qualifies them and a reset would add 142
  // loads to the radio reset net, split between the two ends of the bus
  always_ff @(posedge clk) begin
    first_data <= in_data;
    first_side <= in_side;
    out_data   <= first_data;
    out_side   <= first_side;
  end

endmodule
