module eq_sequencer #(
  parameter int INPUT_CYCLES = 152,
  parameter int CORR_CYCLES  = 306,
  parameter int ACS_CYCLES   = 310
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  output logic        admit,
  output logic        input_half,
  input  logic        input_busy,
  input  logic        input_complete,
  input  logic        frame_error,
  output logic        corr_start,
  output logic        corr_half,
  input  logic        corr_done,
  output logic        acs_start,
  output logic        acs_half,
  input  logic        acs_busy,
  input  logic        acs_done,
  output logic        out_start,
  output logic        out_half,
  input  logic        out_done,
  output logic [3:0]  status,
  output logic [31:0] burst_count,
  output logic [31:0] error_count
);

  // halves in use between stages: complete in IB, written in TB, written in RB
  logic [1:0] ib_count;
  logic [1:0] tb_count;
  logic [1:0] rb_count;
  logic [1:0] ib_count_next;
  logic [1:0] tb_count_next;
  logic [1:0] rb_count_next;

  assign ib_count_next = ib_count + {1'b0, input_complete} - {1'b0, corr_done};
  assign tb_count_next = tb_count + {1'b0, corr_done} - {1'b0, acs_done};
  assign rb_count_next = rb_count + {1'b0, acs_done} - {1'b0, out_done};

  // stage starts
  logic corr_active;
  logic acs_active;
  logic out_active;
  logic corr_free;
  logic acs_free;
  logic out_free;
  logic corr_go;
  logic acs_go;
  logic out_go;

  assign corr_free = ~corr_active | corr_done;
  assign acs_free  = ~acs_active | acs_done;
  assign out_free  = ~out_active | out_done;

  assign corr_go = corr_free & (ib_count_next != 2'd0) & (tb_count_next != 2'd2);
  assign acs_go  = acs_free & (tb_count_next != 2'd0) & (rb_count_next != 2'd2);
  assign out_go  = out_free & (rb_count_next != 2'd0);

  logic corr_active_next;
  logic acs_active_next;

  assign corr_active_next = corr_go | ~corr_free;
  assign acs_active_next  = acs_go | ~acs_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_count    <= 2'd0;
      tb_count    <= 2'd0;
      rb_count    <= 2'd0;
      corr_start  <= 1'b0;
      acs_start   <= 1'b0;
      out_start   <= 1'b0;
      corr_active <= 1'b0;
      acs_active  <= 1'b0;
      out_active  <= 1'b0;
    end else begin
      ib_count    <= ib_count_next;
      tb_count    <= tb_count_next;
      rb_count    <= rb_count_next;
      corr_start  <= corr_go;
      acs_start   <= acs_go;
      out_start   <= out_go;
      corr_active <= corr_active_next;
      acs_active  <= acs_active_next;
      out_active  <= out_go | ~out_free;
    end
  end

  // ping-pong selects, one per stage, each advancing when the stage hands its burst on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_half <= 1'b0;
      corr_half  <= 1'b0;
      acs_half   <= 1'b0;
      out_half   <= 1'b0;
    end else begin
      input_half <= input_half ^ input_complete;
      corr_half  <= corr_half ^ corr_done;
      acs_half   <= acs_half ^ acs_done;
      out_half   <= out_half ^ out_done;
    end
  end

  // cycles to the done pulse of the running correlator and ACS burst
  localparam int COUNT_BITS = 11;

  typedef logic [COUNT_BITS-1:0] count_t;

  localparam count_t CORR_RUN = count_t'(CORR_CYCLES);
  localparam count_t ACS_RUN  = count_t'(ACS_CYCLES);
  localparam count_t ACS_NEXT = count_t'(ACS_CYCLES + 1);

  count_t corr_run;
  count_t acs_run;
  count_t corr_run_next;
  count_t acs_run_next;

  assign corr_run_next = corr_go ? CORR_RUN : corr_run - count_t'(corr_run != '0);
  assign acs_run_next  = acs_go ? ACS_RUN : acs_run - count_t'(acs_run != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_run <= '0;
      acs_run  <= '0;
    end else begin
      corr_run <= corr_run_next;
      acs_run  <= acs_run_next;
    end
  end

  // admission of the next header
  // The decision uses the next cycle's state, because in the current one a stage can look idle
  // in the cycle its start fires. It takes two register stages, and the limits count the header
  // one cycle after admit, so they add two cycles to the input time. No header is admitted
  // while a stage waits for a memory half, because that wait has no known end.
  localparam count_t CORR_LIMIT = count_t'(INPUT_CYCLES + 2);
  localparam count_t ACS_LIMIT  = count_t'(INPUT_CYCLES + 3 + CORR_CYCLES);

  logic   corr_waiting;
  logic   acs_waiting;
  logic   tb_queued;
  logic   hold;
  logic   hold_stage;
  logic   corr_active_stage;
  count_t corr_run_stage;
  count_t acs_free_stage;
  count_t tb_release_stage;
  count_t tb_release;
  count_t acs_after_corr;
  count_t acs_finish;

  assign corr_waiting = corr_free & (ib_count_next != 2'd0) & (tb_count_next == 2'd2);
  assign acs_waiting  = acs_free & (tb_count_next != 2'd0) & (rb_count_next == 2'd2);
  assign tb_queued    = tb_count_next != {1'b0, acs_active_next};

  assign hold = ~enable
              | input_busy
              | (ib_count_next == 2'd2)
              | corr_waiting
              | acs_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_stage        <= 1'b1;
      corr_active_stage <= 1'b0;
      corr_run_stage    <= '0;
      acs_free_stage    <= '0;
      tb_release_stage  <= '0;
    end else begin
      hold_stage        <= hold;
      corr_active_stage <= corr_active_next;
      corr_run_stage    <= corr_run_next;
      acs_free_stage    <= tb_queued ? acs_run_next + ACS_NEXT : acs_run_next;
      tb_release_stage  <= tb_queued ? acs_run_next : '0;
    end
  end

  // the ACS finishes every burst ahead by acs_finish, and all but the last by tb_release
  assign acs_after_corr = (corr_run_stage > acs_free_stage) ? corr_run_stage : acs_free_stage;
  assign acs_finish     = corr_active_stage ? acs_after_corr + ACS_NEXT : acs_free_stage;
  assign tb_release     = corr_active_stage ? acs_free_stage : tb_release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit <= 1'b0;
    end else begin
      admit <= ~hold_stage
             & (corr_run_stage <= CORR_LIMIT)
             & (tb_release <= CORR_LIMIT)
             & (acs_finish <= ACS_LIMIT);
    end
  end

  // status and counters, read from the control domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status      <= 4'd0;
      burst_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      status      <= {out_active, acs_busy, corr_active, input_busy};
      burst_count <= burst_count + {31'd0, out_done};
      error_count <= error_count + {31'd0, frame_error};
    end
  end

endmodule
