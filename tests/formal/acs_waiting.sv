module eq_acs_waiting_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,

  // sequencer
  input logic        acs_active,
  input logic        acs_free,
  input logic        acs_start,
  input logic        acs_done,
  input logic        out_active,
  input logic        out_start,
  input logic        out_done,
  input logic [1:0]  rb_count,
  input logic [1:0]  tb_count_next,
  input logic [1:0]  rb_count_next,

  // ACS control
  input logic        acs_busy,
  input logic [8:0]  acs_cycle,

  // output unit
  input logic        out_busy,
  input logic        reading,
  input logic [7:0]  rb_addr,
  input logic [2:0]  outstanding,
  input logic        flight_valid,
  input logic        flight_last,
  input logic        arrive_valid,
  input logic        arrive_last,
  input logic [1:0]  head,
  input logic [1:0]  tail,
  input logic [1:0]  stored,
  input logic [2:0]  prefetch_last,
  input logic        llr_valid,
  input logic        llr_last
);

  // the ACS's last cycle, LAST in eq_acs
  localparam logic [8:0] ACS_LAST = 9'd311;

  // The proof starts in reset. The harness's failing case leaves the start free, where the
  // assertions cannot hold.
  logic starting = 1'b1;

  always_ff @(posedge clk)
    starting <= 1'b0;

`ifndef ACS_WAITING_ANY_START
  always_comb
    if (starting)
      assume (!rst_n && test_mode);
`endif

  // acs_waiting equals its form with acs_free held at 1
  always_comb assert (!(!acs_free && tb_count_next != 2'd0 && rb_count_next == 2'd2));

  // reorder buffer halves
  always_comb begin
    assert (rb_count != 2'd3);
    if (acs_active)
      assert (rb_count != 2'd2);
    if (out_active)
      assert (rb_count != 2'd0);
  end

  // the sequencer's view of the ACS
  always_comb begin
    assert (acs_active == (acs_start || acs_busy));
    if (acs_start)
      assert (!acs_busy);
    assert (acs_busy == (acs_cycle != 9'd0));
    assert (acs_cycle <= ACS_LAST);
    assert (acs_done == (acs_cycle == ACS_LAST));
  end

  // the sequencer's view of the output unit
  always_comb begin
    assert (out_active == (out_start || out_busy));
    if (out_start)
      assert (!out_busy);
  end

  // the output unit's words by age: output register, prefetch from head, arrival, flight
  logic [1:0] oldest;
  logic [1:0] middle;
  logic [1:0] newest;
  logic [2:0] words;
  logic       stored_last;

  assign oldest = head;
  assign middle = (head == 2'd2) ? 2'd0 : head + 2'd1;
  assign newest = (middle == 2'd2) ? 2'd0 : middle + 2'd1;
  assign words  = {2'd0, flight_valid} + {2'd0, arrive_valid} + {1'd0, stored} + {2'd0, llr_valid};
  assign stored_last = (stored == 2'd1 && prefetch_last[oldest])
                    || (stored == 2'd2 && prefetch_last[middle])
                    || (stored == 2'd3 && prefetch_last[newest]);

  always_comb begin
    assert (head != 2'd3);
    assert (tail == ((stored == 2'd0) ? head : (stored == 2'd1) ? middle : (stored == 2'd2) ? newest : head));
    assert (outstanding == words);
    assert (outstanding <= 3'd4);
    if (reading) begin
      assert (out_busy);
      assert (rb_addr <= 8'd147);
    end
    if (!out_busy)
      assert (words == 3'd0 && !reading && !out_done);
    if (out_done)
      assert (out_busy && words == 3'd0 && !reading);

    // the last word is the newest one in the unit, and no read follows it
    if (flight_valid && flight_last)
      assert (!reading);
    if (arrive_valid && arrive_last)
      assert (!reading && !flight_valid);
    if (stored != 2'd0 && prefetch_last[oldest])
      assert (stored == 2'd1 && !reading && !flight_valid && !arrive_valid);
    if (stored >= 2'd2 && prefetch_last[middle])
      assert (stored == 2'd2 && !reading && !flight_valid && !arrive_valid);
    if (stored == 2'd3 && prefetch_last[newest])
      assert (!reading && !flight_valid && !arrive_valid);
    if (llr_valid && llr_last)
      assert (words == 3'd1 && !reading);

    // once the reads end, the last word is still in the unit or has just left
    if (out_busy && !reading)
      assert ((flight_valid && flight_last)
              || (!flight_valid && arrive_valid && arrive_last)
              || (!flight_valid && !arrive_valid && stored_last)
              || (!flight_valid && !arrive_valid && stored == 2'd0 && llr_valid && llr_last)
              || (words == 3'd0 && out_done));
  end

endmodule

bind effingham_eq eq_acs_waiting_check acs_waiting_check (
  .clk          (clk_core),
  .rst_n        (rst_core_n),
  .test_mode    (test_mode),
  .acs_active   (sequencer.acs_active),
  .acs_free     (sequencer.acs_free),
  .acs_start    (acs_start),
  .acs_done     (acs_done),
  .out_active   (sequencer.out_active),
  .out_start    (out_start),
  .out_done     (out_done),
  .rb_count     (sequencer.rb_count),
  .tb_count_next(sequencer.tb_count_next),
  .rb_count_next(sequencer.rb_count_next),
  .acs_busy     (acs_busy),
  .acs_cycle    (trellis.cycle),
  .out_busy     (out_busy),
  .reading      (llr_output.reading),
  .rb_addr      (llr_output.rb_addr),
  .outstanding  (llr_output.outstanding),
  .flight_valid (llr_output.flight_valid),
  .flight_last  (llr_output.flight_last),
  .arrive_valid (llr_output.arrive_valid),
  .arrive_last  (llr_output.arrive_last),
  .head         (llr_output.head),
  .tail         (llr_output.tail),
  .stored       (llr_output.stored),
  .prefetch_last({llr_output.prefetch[2][18], llr_output.prefetch[1][18], llr_output.prefetch[0][18]}),
  .llr_valid    (llr_valid),
  .llr_last     (llr_last)
);
