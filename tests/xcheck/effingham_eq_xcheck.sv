`timescale 1ns / 1ps

module effingham_eq_xcheck;

  logic        clk_core = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        clk_radio = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic        rst_radio_n = 1'b0;

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_first = 1'b0;
  logic [39:0] smp_data = '0;
  logic        llr_valid;
  logic        llr_ready = 1'b1;
  logic [17:0] llr_data;
  logic        llr_last;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [63:0] pt_in_data = '0;
  logic        pt_in_valid = 1'b0;
  logic [6:0]  pt_in_side = '0;
  logic [63:0] pt_out_data;
  logic        pt_out_valid;
  logic [6:0]  pt_out_side;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  effingham_eq dut (
    .clk_core    (clk_core),
    .clk_ctrl    (clk_ctrl),
    .clk_radio   (clk_radio),
    .rst_core_n  (rst_core_n),
    .rst_ctrl_n  (rst_ctrl_n),
    .rst_radio_n (rst_radio_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_first   (smp_first),
    .smp_data    (smp_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .pt_in_data  (pt_in_data),
    .pt_in_valid (pt_in_valid),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_side (pt_out_side),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  // clk_ctrl is toggled in the same process on every clk_core rising edge, so that both clocks
  // rise in the same time step with no delta cycle between them
  initial begin
    #3.75;
    forever begin
      clk_core = ~clk_core;
      if (clk_core) clk_ctrl = ~clk_ctrl;
      #3.75;
    end
  end

  initial begin
    #1.0;
    forever begin
      clk_radio = ~clk_radio;
      #4.069;
    end
  end

  // control outputs
  localparam int CONTROLS = 19;
  localparam int CHECK_CYCLES = 2000;

  logic [CONTROLS-1:0] control;
  string names [CONTROLS];
  bit reported [CONTROLS];
  bit checking = 1'b0;
  int failures = 0;
  int core_cycles = 0;

  assign control = {smp_ready, llr_valid, llr_last, axi_awready, axi_wready, axi_arready,
                    axi_bvalid, axi_rvalid, pt_out_valid, scan_out};

  initial begin
    names[18] = "smp_ready";
    names[17] = "llr_valid";
    names[16] = "llr_last";
    names[15] = "axi_awready";
    names[14] = "axi_wready";
    names[13] = "axi_arready";
    names[12] = "axi_bvalid";
    names[11] = "axi_rvalid";
    names[10] = "pt_out_valid";
    for (int i = 0; i < 10; i++) begin
      names[i] = $sformatf("scan_out[%0d]", i);
    end
  end

  task automatic check_controls();
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        failures++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          $display("xcheck: %s is %b at %0.3f ns", names[i], control[i], $realtime);
        end
      end
    end
  endtask

  always @(control) begin
    if (checking) begin
      check_controls();
    end
  end

  always @(posedge clk_core) begin
    if (checking) begin
      core_cycles++;
      check_controls();
    end
  end

  always @(posedge clk_ctrl or posedge clk_radio) begin
    if (checking) begin
      check_controls();
    end
  end

  // every reset is held for its minimum of four cycles of its own clock
  initial begin
    fork
      #30.0 rst_core_n = 1'b1;
      #32.552 rst_radio_n = 1'b1;
      #60.0 rst_ctrl_n = 1'b1;
    join
    checking = 1'b1;
    check_controls();
    repeat (CHECK_CYCLES) @(posedge clk_core);
    if (failures == 0) begin
      $display("XCHECK PASS: %0d control outputs known for %0d clk_core cycles after reset", CONTROLS, core_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown control output samples in %0d clk_core cycles after reset", failures, core_cycles);
    end
    $finish;
  end

endmodule
