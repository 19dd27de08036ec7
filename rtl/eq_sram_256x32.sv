module eq_sram_256x32 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          en,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata
);

  logic [31:0] dout;

  // scan shift must never write the array
  logic enable;
  assign enable = en & ~scan_en;

  RM_IHPSG13_1P_256x32_c2_bm_bist macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (we),
    .A_REN      (~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN ({32{1'b0}}),
    .A_BIST_BM  ({32{1'b0}})
  );

  // read data is late (about 5.2 ns at slow), so it is captured right at the pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
