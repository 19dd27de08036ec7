module eq_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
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
  output logic        ctrl_enable,
  output logic [3:0]  ctrl_shift,
  output logic        halve_bit,
  input  logic [3:0]  status,
  input  logic [31:0] burst_count,
  input  logic [31:0] error_count
);

  // write address and data slots
  logic aw_take;
  logic aw_pending;
  logic aw_ctrl;
  logic w_take;
  logic w_pending;
  logic w_enable;
  logic [3:0] w_shift;
  logic [1:0] w_strobe;
  logic write_fire;

  // revision B loads its halving flop from this bit, so it is kept although nothing reads it here
  (* keep *) logic w_halve;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;

  // a write completes when both slots are full and the B register is empty or emptied at this edge
  assign write_fire = aw_pending & w_pending & (~axi_bvalid | axi_bready);

  // a slot takes its next beat only after the B response of the write in flight has been taken
  logic aw_pending_next;
  logic w_pending_next;
  logic bvalid_next;

  assign aw_pending_next = aw_pending ? ~write_fire : aw_take;
  assign w_pending_next  = w_pending ? ~write_fire : w_take;
  assign bvalid_next     = write_fire | (axi_bvalid & ~axi_bready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_pending  <= 1'b0;
      axi_awready <= 1'b0;
      w_pending   <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      aw_pending  <= aw_pending_next;
      axi_awready <= ~aw_pending_next & ~bvalid_next;
      w_pending   <= w_pending_next;
      axi_wready  <= ~w_pending_next & ~bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_ctrl <= axi_awaddr[7:2] == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      w_enable <= axi_wdata[0];
      w_halve  <= axi_wdata[1];
      w_shift  <= axi_wdata[11:8];
      w_strobe <= axi_wstrb[1:0];
    end
  end

  // write response
  logic write_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
    end else begin
      axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      write_error <= ~aw_ctrl;
    end
  end

  assign axi_bresp = {write_error, 1'b0};

  // control register
  logic ctrl_write;
  logic ctrl_byte1_write;

  // revision B gates its halving flop with this enable
  (* keep *) logic ctrl_byte0_write;

  assign ctrl_write = write_fire & aw_ctrl;
  assign ctrl_byte0_write = ctrl_write & w_strobe[0];
  assign ctrl_byte1_write = ctrl_write & w_strobe[1];

  // these flops feed the core domain, so they reset through D and stay on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
    end else if (ctrl_byte0_write) begin
      ctrl_enable <= w_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_shift <= 4'd11;
    end else if (ctrl_byte1_write) begin
      ctrl_shift <= w_shift;
    end
  end

  // halving bit, a tie cell that revision B replaces with a spare flop
  eq_eco_const #(
    .VALUE(1'b0)
  ) halve_tie (
    .y(halve_bit)
  );

  // read address slot
  logic ar_take;
  logic ar_pending;
  logic read_status;
  logic read_bursts;
  logic read_errors;
  logic read_load;

  // revision B reads its halving flop through this select
  (* keep *) logic read_ctrl;

  assign ar_take = axi_arvalid & axi_arready;

  // the R register loads when empty or when its beat is taken at this edge
  assign read_load = ar_pending & (~axi_rvalid | axi_rready);

  // the slot takes its next address only after the R beat of the read in flight has been taken
  logic ar_pending_next;
  logic rvalid_next;

  assign ar_pending_next = ar_pending ? ~read_load : ar_take;
  assign rvalid_next     = read_load | (axi_rvalid & ~axi_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_pending  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      ar_pending  <= ar_pending_next;
      axi_arready <= ~ar_pending_next & ~rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_ctrl   <= axi_araddr[7:2] == 6'd0;
      read_status <= axi_araddr[7:2] == 6'd1;
      read_bursts <= axi_araddr[7:2] == 6'd2;
      read_errors <= axi_araddr[7:2] == 6'd3;
    end
  end

  // read data select
  logic [31:0] ctrl_word;
  logic [31:0] read_word;
  logic read_unmapped;

  assign ctrl_word = {20'd0, ctrl_shift, 6'd0, halve_bit, ctrl_enable};

  assign read_word = ({32{read_ctrl}} & ctrl_word)
                   | ({32{read_status}} & {28'd0, status})
                   | ({32{read_bursts}} & burst_count)
                   | ({32{read_errors}} & error_count);

  assign read_unmapped = ~(read_ctrl | read_status | read_bursts | read_errors);

  // read response
  logic read_clk;
  logic read_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
    end
  end

  eq_clock_gate read_gate (
    .clk      (clk),
    .enable   (read_load),
    .test_mode(test_mode),
    .gclk     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata  <= read_word;
    read_error <= read_unmapped;
  end

  assign axi_rresp = {read_error, 1'b0};

endmodule
