module eq_llr_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        rb_en,
  output logic [7:0]  rb_addr,
  input  logic [17:0] rb_rdata,
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [17:0] llr_data,
  output logic        llr_last
);

  logic transfer;

  assign transfer = llr_valid & llr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & ~done);
      done <= transfer & llr_last;
    end
  end

  // read requests
  // A word is requested only when a place is sure to be free for it two cycles later, even if
  // llr_ready stays low from now on. The output register and three prefetch entries hold the
  // four words that can be outstanding when reads go out every cycle.
  logic       reading;
  logic [2:0] outstanding;
  logic [2:0] outstanding_held;

  assign rb_en            = reading & (outstanding != 3'd4);
  assign outstanding_held = outstanding + {2'd0, rb_en};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      rb_addr     <= 8'd0;
      outstanding <= 3'd0;
    end else begin
      reading     <= start | (reading & ~(rb_en & rb_addr == 8'd147));
      rb_addr     <= start ? 8'd0 : rb_addr + {7'd0, rb_en};
      outstanding <= transfer ? outstanding_held - 3'd1 : outstanding_held;
    end
  end

  logic flight_valid;
  logic flight_last;
  logic arrive_valid;
  logic arrive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      flight_valid <= rb_en;
      arrive_valid <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_last <= rb_addr == 8'd147;
    arrive_last <= flight_last;
  end

  // prefetch entries, a ring of three
  // Every arriving word is written at the tail, and the tail advances unless the output
  // register takes the word directly. Each register that depends on llr_ready has both of its
  // next values ready, so llr_ready only selects between them.
  logic [18:0] prefetch [3];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  stored;
  logic [1:0]  head_step;
  logic [1:0]  tail_step;
  logic [1:0]  stored_held;
  logic        prefetch_empty;
  logic        load;

  assign prefetch_empty = stored == 2'd0;
  assign load           = ~llr_valid | llr_ready;
  assign head_step      = (head == 2'd2) ? 2'd0 : head + 2'd1;
  assign tail_step      = (tail == 2'd2) ? 2'd0 : tail + 2'd1;
  assign stored_held    = stored + {1'b0, arrive_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= 2'd0;
      tail   <= 2'd0;
      stored <= 2'd0;
    end else if (load) begin
      if (!prefetch_empty) begin
        head   <= head_step;
        stored <= stored_held - 2'd1;
      end
      if (arrive_valid && !prefetch_empty) begin
        tail <= tail_step;
      end
    end else begin
      stored <= stored_held;
      if (arrive_valid) begin
        tail <= tail_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      prefetch[tail] <= {arrive_last, rb_rdata};
    end
  end

  // output register, loaded straight from llr_ready
  logic [18:0] next_word;
  logic        next_valid;

  assign next_word  = prefetch_empty ? {arrive_last, rb_rdata} : prefetch[head];
  assign next_valid = ~prefetch_empty | arrive_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_last  <= 1'b0;
    end else if (load) begin
      llr_valid <= next_valid;
      llr_last  <= next_valid & next_word[18];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      llr_data <= next_word[17:0];
    end
  end

endmodule
