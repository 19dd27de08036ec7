module effingham_eq #(
  parameter int CORR_MULTS = 8
) (
  input  logic        clk_core,
  input  logic        clk_ctrl,
  input  logic        clk_radio,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,
  input  logic        rst_radio_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [39:0] smp_data,
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [17:0] llr_data,
  output logic        llr_last,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic [63:0] pt_in_data,
  input  logic        pt_in_valid,
  input  logic [6:0]  pt_in_side,
  output logic [63:0] pt_out_data,
  output logic        pt_out_valid,
  output logic [6:0]  pt_out_side,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Stage times in clk_core cycles, start pulse to done pulse (input: header beat to handover),
  // by which the sequencer paces admission. ACS_CYCLES must follow any change in eq_acs.
  localparam int SYMBOL_CYCLES   = 16 / CORR_MULTS;
  localparam int COUPLING_CYCLES = (SYMBOL_CYCLES > 1) ? SYMBOL_CYCLES / 2 : 1;
  localparam int INPUT_CYCLES    = 152;
  localparam int CORR_CYCLES     = 9 + COUPLING_CYCLES + 148 * SYMBOL_CYCLES;
  localparam int ACS_CYCLES      = 311;

  // scan chains are stitched by the flow
  logic [9:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out    = 10'd0;

  // resets
  logic core_rst_n;
  logic ctrl_rst_n;
  logic radio_rst_n;

  eq_reset_sync core_reset_sync (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  eq_reset_sync ctrl_reset_sync (
    .clk      (clk_ctrl),
    .rst_n_in (rst_ctrl_n),
    .test_mode(test_mode),
    .rst_n_out(ctrl_rst_n)
  );

  eq_reset_sync radio_reset_sync (
    .clk      (clk_radio),
    .rst_n_in (rst_radio_n),
    .test_mode(test_mode),
    .rst_n_out(radio_rst_n)
  );

  // control registers
  logic        ctrl_enable;
  logic [3:0]  ctrl_shift;
  logic        halve_bit;
  logic [3:0]  status;
  logic [31:0] burst_count;
  logic [31:0] error_count;

  eq_regs registers (
    .clk        (clk_ctrl),
    .rst_n      (ctrl_rst_n),
    .test_mode  (test_mode),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .ctrl_enable(ctrl_enable),
    .ctrl_shift (ctrl_shift),
    .halve_bit  (halve_bit),
    .status     (status),
    .burst_count(burst_count),
    .error_count(error_count)
  );

  // pass-through bus
  eq_passthru passthru (
    .clk      (clk_radio),
    .rst_n    (radio_rst_n),
    .in_data  (pt_in_data),
    .in_valid (pt_in_valid),
    .in_side  (pt_in_side),
    .out_data (pt_out_data),
    .out_valid(pt_out_valid),
    .out_side (pt_out_side)
  );

  // sequencer
  logic admit;
  logic input_half;
  logic input_busy;
  logic input_complete;
  logic frame_error;
  logic corr_start;
  logic corr_half;
  logic corr_busy;
  logic corr_done;
  logic acs_start;
  logic acs_half;
  logic acs_busy;
  logic acs_done;
  logic out_start;
  logic out_half;
  logic out_busy;
  logic out_done;

  eq_sequencer #(
    .INPUT_CYCLES(INPUT_CYCLES),
    .CORR_CYCLES (CORR_CYCLES),
    .ACS_CYCLES  (ACS_CYCLES)
  ) sequencer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .enable        (ctrl_enable),
    .admit         (admit),
    .input_half    (input_half),
    .input_busy    (input_busy),
    .input_complete(input_complete),
    .frame_error   (frame_error),
    .corr_start    (corr_start),
    .corr_half     (corr_half),
    .corr_done     (corr_done),
    .acs_start     (acs_start),
    .acs_half      (acs_half),
    .acs_busy      (acs_busy),
    .acs_done      (acs_done),
    .out_start     (out_start),
    .out_half      (out_half),
    .out_done      (out_done),
    .status        (status),
    .burst_count   (burst_count),
    .error_count   (error_count)
  );

  // sample input
  logic        ant0_we;
  logic [7:0]  ant0_addr;
  logic [19:0] ant0_wdata;
  logic        ant1_we;
  logic [7:0]  ant1_addr;
  logic [19:0] ant1_wdata;

  eq_input sample_input (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_first  (smp_first),
    .smp_data   (smp_data),
    .admit      (admit),
    .busy       (input_busy),
    .complete   (input_complete),
    .frame_error(frame_error),
    .ant0_we    (ant0_we),
    .ant0_addr  (ant0_addr),
    .ant0_wdata (ant0_wdata),
    .ant1_we    (ant1_we),
    .ant1_addr  (ant1_addr),
    .ant1_wdata (ant1_wdata)
  );

  // correlator, clocked while it has a burst
  logic        corr_clk;
  logic        corr_ib_en;
  logic [7:0]  corr_ib_addr;
  logic [39:0] corr_ib_rdata;
  logic        corr_tb_en;
  logic [7:0]  corr_tb_addr;
  logic [63:0] corr_tb_wdata;

  eq_clock_gate correlator_gate (
    .clk      (clk_core),
    .enable   (corr_start | corr_busy),
    .test_mode(test_mode),
    .gclk     (corr_clk)
  );

  eq_correlator #(
    .CORR_MULTS(CORR_MULTS)
  ) correlator (
    .clk      (corr_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .start    (corr_start),
    .shift    (ctrl_shift),
    .busy     (corr_busy),
    .done     (corr_done),
    .ib_en    (corr_ib_en),
    .ib_addr  (corr_ib_addr),
    .ib_rdata (corr_ib_rdata),
    .tb_en    (corr_tb_en),
    .tb_addr  (corr_tb_addr),
    .tb_wdata (corr_tb_wdata)
  );

  // trellis group
  logic        acs_tb_en;
  logic [7:0]  acs_tb_addr;
  logic [63:0] acs_tb_rdata;
  logic        fm_en;
  logic        fm_we;
  logic [7:0]  fm_addr;
  logic [95:0] fm_wdata;
  logic [95:0] fm_rdata;
  logic        acs_rb_we;
  logic [7:0]  acs_rb_addr;
  logic [17:0] acs_rb_wdata;
  logic [7:0]  start_bit8;

  // revision B reconnects the tail state's tie in metal
  for (genvar state = 0; state < 8; state++) begin : start_bit8_ties
    eq_eco_const #(
      .VALUE(1'b0)
    ) tie (
      .y(start_bit8[state])
    );
  end

  eq_acs trellis (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .start     (acs_start),
    .busy      (acs_busy),
    .done      (acs_done),
    .tb_en     (acs_tb_en),
    .tb_addr   (acs_tb_addr),
    .tb_rdata  (acs_tb_rdata),
    .fm_en     (fm_en),
    .fm_we     (fm_we),
    .fm_addr   (fm_addr),
    .fm_wdata  (fm_wdata),
    .fm_rdata  (fm_rdata),
    .rb_we     (acs_rb_we),
    .rb_addr   (acs_rb_addr),
    .rb_wdata  (acs_rb_wdata),
    .start_bit8(start_bit8),
    .halve_bit (halve_bit)
  );

  // reorder and output, clocked while it has a burst
  logic        out_clk;
  logic        out_rb_en;
  logic [7:0]  out_rb_addr;
  logic [17:0] out_rb_rdata;

  eq_clock_gate output_gate (
    .clk      (clk_core),
    .enable   (out_start | out_busy),
    .test_mode(test_mode),
    .gclk     (out_clk)
  );

  eq_llr_out llr_output (
    .clk      (out_clk),
    .rst_n    (core_rst_n),
    .start    (out_start),
    .busy     (out_busy),
    .done     (out_done),
    .rb_en    (out_rb_en),
    .rb_addr  (out_rb_addr),
    .rb_rdata (out_rb_rdata),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data (llr_data),
    .llr_last (llr_last)
  );

  // sample buffers: IB0 and IB1 hold half 0, IB2 and IB3 half 1, antenna 0 then antenna 1
  logic [3:0]  ib_write;
  logic [3:0]  ib_read;
  logic [19:0] ib0_rdata;
  logic [11:0] ib0_unused;
  logic [19:0] ib1_rdata;
  logic [11:0] ib1_unused;
  logic [19:0] ib2_rdata;
  logic [11:0] ib2_unused;
  logic [19:0] ib3_rdata;
  logic [11:0] ib3_unused;

  assign ib_write[0] = ant0_we & ~input_half;
  assign ib_write[1] = ant1_we & ~input_half;
  assign ib_write[2] = ant0_we & input_half;
  assign ib_write[3] = ant1_we & input_half;
  assign ib_read[0]  = corr_ib_en & ~corr_half;
  assign ib_read[1]  = corr_ib_en & ~corr_half;
  assign ib_read[2]  = corr_ib_en & corr_half;
  assign ib_read[3]  = corr_ib_en & corr_half;

  eq_sram_256x32 ib0 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (ib_write[0] | ib_read[0]),
    .we     (ib_write[0]),
    .addr   (ib_write[0] ? ant0_addr : corr_ib_addr),
    .wdata  ({12'd0, ant0_wdata}),
    .rdata  ({ib0_unused, ib0_rdata})
  );

  eq_sram_256x32 ib1 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (ib_write[1] | ib_read[1]),
    .we     (ib_write[1]),
    .addr   (ib_write[1] ? ant1_addr : corr_ib_addr),
    .wdata  ({12'd0, ant1_wdata}),
    .rdata  ({ib1_unused, ib1_rdata})
  );

  eq_sram_256x32 ib2 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (ib_write[2] | ib_read[2]),
    .we     (ib_write[2]),
    .addr   (ib_write[2] ? ant0_addr : corr_ib_addr),
    .wdata  ({12'd0, ant0_wdata}),
    .rdata  ({ib2_unused, ib2_rdata})
  );

  eq_sram_256x32 ib3 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (ib_write[3] | ib_read[3]),
    .we     (ib_write[3]),
    .addr   (ib_write[3] ? ant1_addr : corr_ib_addr),
    .wdata  ({12'd0, ant1_wdata}),
    .rdata  ({ib3_unused, ib3_rdata})
  );

  assign corr_ib_rdata = corr_half ? {ib3_rdata, ib2_rdata} : {ib1_rdata, ib0_rdata};

  // term buffers
  logic [1:0]  tb_write;
  logic [1:0]  tb_read;
  logic [63:0] tb0_rdata;
  logic [63:0] tb1_rdata;

  assign tb_write[0] = corr_tb_en & ~corr_half;
  assign tb_write[1] = corr_tb_en & corr_half;
  assign tb_read[0]  = acs_tb_en & ~acs_half;
  assign tb_read[1]  = acs_tb_en & acs_half;

  eq_sram_256x64 tb0 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (tb_write[0] | tb_read[0]),
    .we     (tb_write[0]),
    .addr   (tb_write[0] ? corr_tb_addr : acs_tb_addr),
    .wdata  (corr_tb_wdata),
    .rdata  (tb0_rdata)
  );

  eq_sram_256x64 tb1 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (tb_write[1] | tb_read[1]),
    .we     (tb_write[1]),
    .addr   (tb_write[1] ? corr_tb_addr : acs_tb_addr),
    .wdata  (corr_tb_wdata),
    .rdata  (tb1_rdata)
  );

  assign acs_tb_rdata = acs_half ? tb1_rdata : tb0_rdata;

  // forward metrics, states 0 to 3 in FM0 and 4 to 7 in FM1
  eq_sram_256x48 fm0 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (fm_en),
    .we     (fm_we),
    .addr   (fm_addr),
    .wdata  (fm_wdata[47:0]),
    .rdata  (fm_rdata[47:0])
  );

  eq_sram_256x48 fm1 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (fm_en),
    .we     (fm_we),
    .addr   (fm_addr),
    .wdata  (fm_wdata[95:48]),
    .rdata  (fm_rdata[95:48])
  );

  // reorder buffers
  logic [1:0]  rb_write;
  logic [1:0]  rb_read;
  logic [17:0] rb0_rdata;
  logic [13:0] rb0_unused;
  logic [17:0] rb1_rdata;
  logic [13:0] rb1_unused;

  assign rb_write[0] = acs_rb_we & ~acs_half;
  assign rb_write[1] = acs_rb_we & acs_half;
  assign rb_read[0]  = out_rb_en & ~out_half;
  assign rb_read[1]  = out_rb_en & out_half;

  eq_sram_256x32 rb0 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (rb_write[0] | rb_read[0]),
    .we     (rb_write[0]),
    .addr   (rb_write[0] ? acs_rb_addr : out_rb_addr),
    .wdata  ({14'd0, acs_rb_wdata}),
    .rdata  ({rb0_unused, rb0_rdata})
  );

  eq_sram_256x32 rb1 (
    .clk    (clk_core),
    .scan_en(scan_en),
    .en     (rb_write[1] | rb_read[1]),
    .we     (rb_write[1]),
    .addr   (rb_write[1] ? acs_rb_addr : out_rb_addr),
    .wdata  ({14'd0, acs_rb_wdata}),
    .rdata  ({rb1_unused, rb1_rdata})
  );

  assign out_rb_rdata = out_half ? rb1_rdata : rb0_rdata;

endmodule
