// gated clock behind a latch that is open while CLK is low
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enabled;

  always_latch
    if (!CLK)
      enabled <= GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule

// shift never reads the array, so the macro reads as zero and only its enable is watched
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  assign A_DOUT = '0;

  // scan_en must hold the array off, or shift would overwrite the stored words
  always @(posedge A_CLK)
    if (A_MEN !== 1'b0)
      $display("SRAM ENABLED IN SHIFT: %m");

endmodule

// shift never reads the array, so the macro reads as zero and only its enable is watched
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  assign A_DOUT = '0;

  // scan_en must hold the array off, or shift would overwrite the stored words
  always @(posedge A_CLK)
    if (A_MEN !== 1'b0)
      $display("SRAM ENABLED IN SHIFT: %m");

endmodule

// shift never reads the array, so the macro reads as zero and only its enable is watched
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  assign A_DOUT = '0;

  // scan_en must hold the array off, or shift would overwrite the stored words
  always @(posedge A_CLK)
    if (A_MEN !== 1'b0)
      $display("SRAM ENABLED IN SHIFT: %m");

endmodule
