`timescale 1ns / 1ps

module effingham_eq_tb;

`ifdef EQ_REVISION_B
  localparam bit REVISION_B = 1'b1;
`else
  localparam bit REVISION_B = 1'b0;
`endif

  localparam int MAX_BEATS = 16384;
  localparam int BURST_BEATS = 150;
  localparam int SYMBOLS = 148;
  localparam int LATENCY_LIMIT = 800;
  localparam int ACS_SHARE = 318;
  localparam int RELEASE_EDGES = 8;
  localparam int ENABLE_DELAY = 8;
  localparam int OUTPUT_LEAD = 8;
  localparam real RADIO_RESET_NS = 32.6;
  localparam int HISTORY = 65536;
  // the backward pass samples HALVE as it starts, after the burst's last sample and at least its
  // 147 steps before symbol 0's LLR can leave, and the bench allows a few cycles more
  localparam int HALVE_LEAD = 140;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] BURSTS = 8'h08;
  localparam logic [7:0] FRAME_ERRORS = 8'h0C;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0B01;
  localparam logic [31:0] HALVE = 32'h0000_0002;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SEGMENTS = 3;

  localparam int CORE = 0;
  localparam int CONTROL = 1;
  localparam int RADIO = 2;

  // ports
  logic clk_core;
  logic clk_ctrl;
  logic clk_radio;
  logic rst_core_n;
  logic rst_ctrl_n;
  logic rst_radio_n;

  logic smp_valid;
  logic smp_ready;
  logic smp_first;
  logic [39:0] smp_data;

  logic llr_valid;
  logic llr_ready;
  logic [17:0] llr_data;
  logic llr_last;

  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic [63:0] pt_in_data;
  logic pt_in_valid;
  logic [6:0] pt_in_side;
  logic [63:0] pt_out_data;
  logic pt_out_valid;
  logic [6:0] pt_out_side;

  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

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

  // run settings
  string test_name;
  int seed;
  real core_period;
  real radio_period;
  real radio_start;
  int errors;
  int watchdog_cycles;

  // random streams, one per process group so that the domains stay reproducible
  logic [31:0] main_random;
  logic [31:0] ready_random;
  logic [31:0] radio_random;
  logic [31:0] axi_random;
  logic [31:0] source_random;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(inout logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = next_random(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // a rule that fails on every transaction prints three times and is then only counted
  int rule_reports [3];

  function automatic void fail_rule(input int rule, input string message);
    rule_reports[rule]++;
    if (rule_reports[rule] <= 3) fail(message);
    else errors++;
  endfunction

  // case vectors
  logic [41:0] in_mem [MAX_BEATS];
  logic [18:0] out_mem [MAX_BEATS];
  logic [18:0] halve_mem [MAX_BEATS];
  logic [31:0] count_mem [4];
  int burst_of_last_beat [MAX_BEATS];
  int burst_start [$];
  string case_name;
  int in_beats;
  int out_beats;
  int case_bursts;
  int case_framing;
  int case_shift;

  task automatic load_case(input string name);
    string base;
    int count;
    int header;
    int framing;

    base = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_mem[i] = {1'b1, 41'b0};
      out_mem[i] = {1'b1, 18'b0};
      halve_mem[i] = {1'b1, 18'b0};
      burst_of_last_beat[i] = -1;
    end
    for (int i = 0; i < 4; i++) count_mem[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".count.hex"}, count_mem);
    $readmemh({base, ".in.hex"}, in_mem);
    if (REVISION_B) begin
      $readmemh({"tests/cases/revb_", name, ".out.hex"}, out_mem);
      $readmemh({"tests/cases/revb_", name, ".halve.hex"}, halve_mem);
    end else begin
      $readmemh({base, ".out.hex"}, out_mem);
    end

    in_beats = int'(count_mem[0]);
    out_beats = int'(count_mem[1]);
    case_shift = int'(count_mem[3]);
    if (count_mem[3] == 32'hFFFF_FFFF || in_beats <= 0 || in_beats >= MAX_BEATS || out_beats < 0
        || out_beats >= MAX_BEATS || case_shift > 15) begin
      fail($sformatf("vectors of case %s missing or unreadable (count file %h %h %h %h)", name,
                     count_mem[0], count_mem[1], count_mem[2], count_mem[3]));
      finish_run();
    end
    if (in_mem[in_beats - 1][41] || !in_mem[in_beats][41])
      fail($sformatf("%s.in.hex does not hold exactly %0d beats", name, in_beats));
    if ((out_beats > 0 && out_mem[out_beats - 1][18]) || !out_mem[out_beats][18])
      fail($sformatf("%s.out.hex does not hold exactly %0d beats", name, out_beats));
    if (REVISION_B && ((out_beats > 0 && halve_mem[out_beats - 1][18]) || !halve_mem[out_beats][18]))
      fail($sformatf("revb_%s.halve.hex does not hold exactly %0d beats", name, out_beats));

    // framing of the stream, by the same rules as the block
    burst_start.delete();
    count = 0;
    header = 0;
    framing = 0;
    for (int i = 0; i < in_beats; i++) begin
      if (in_mem[i][40]) begin
        if (count != 0) framing++;
        count = 1;
        header = i;
      end else if (count == 0) begin
        framing++;
      end else begin
        count++;
        if (count == BURST_BEATS) begin
          burst_of_last_beat[i] = burst_start.size();
          burst_start.push_back(header);
          count = 0;
        end
      end
    end
    case_bursts = burst_start.size();
    case_framing = framing;
    if (case_bursts * SYMBOLS != out_beats || 32'(case_framing) != count_mem[2] || case_bursts == 0)
      fail($sformatf("case %s: %0d bursts and %0d framing errors in the stream, count file says %0d beats, %0d errors",
                     name, case_bursts, case_framing, out_beats, count_mem[2]));
    $display("case %s: %0d beats, %0d bursts, %0d framing errors, SHIFT %0d", name, in_beats, case_bursts,
             case_framing, case_shift);
  endtask

  // clocks
  real last_core_rise;
  real last_ctrl_rise;
  real last_radio_rise;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_radio_clock();
    #(radio_start);
    forever begin
      clk_radio = 1'b1;
      #(radio_period / 2.0);
      clk_radio = 1'b0;
      #(radio_period / 2.0);
    end
  endtask

  always @(posedge clk_core) last_core_rise = $realtime;
  always @(posedge clk_ctrl) last_ctrl_rise = $realtime;
  always @(posedge clk_radio) last_radio_rise = $realtime;

  // inputs change a quarter period after the rising edge and outputs are read at the falling edge
  // before the next rising one, so the bench never races the design, in RTL or in a netlist
  task automatic core_next();
    @(posedge clk_core);
    #(core_period * 0.25);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_next();
  endtask

  task automatic core_align();
    real since;
    since = $realtime - last_core_rise;
    if (since < core_period * 0.25 - 0.001 || since > core_period * 0.25 + 0.001) core_next();
  endtask

  task automatic ctrl_next();
    @(posedge clk_ctrl);
    #(core_period * 0.25);
  endtask

  task automatic ctrl_wait(input int cycles);
    repeat (cycles) ctrl_next();
  endtask

  task automatic ctrl_align();
    real since;
    since = $realtime - last_ctrl_rise;
    if (since < core_period * 0.25 - 0.001 || since > core_period * 0.25 + 0.001) ctrl_next();
  endtask

  task automatic ctrl_sample();
    @(negedge clk_core iff (clk_ctrl == 1'b0));
  endtask

  task automatic radio_next();
    @(posedge clk_radio);
    #(radio_period * 0.25);
  endtask

  // reset synchronizer models: the synchronized reset asserts and releases two or three edges
  // after the port, so a domain is surely in reset only when both readings agree
  logic [2:0] core_sync;
  logic [2:0] ctrl_sync;
  logic [2:0] radio_sync;

  always @(posedge clk_core) core_sync <= {core_sync[1:0], rst_core_n};
  always @(posedge clk_ctrl) ctrl_sync <= {ctrl_sync[1:0], rst_ctrl_n};

  // with test_mode set the port acts at once
  function automatic bit core_held();
    return (test_mode && !rst_core_n) || (!core_sync[1] && !core_sync[2]);
  endfunction

  function automatic bit core_touched();
    return (test_mode && !rst_core_n) || !core_sync[1] || !core_sync[2];
  endfunction

  function automatic bit ctrl_held();
    return (test_mode && !rst_ctrl_n) || (!ctrl_sync[1] && !ctrl_sync[2]);
  endfunction

  function automatic bit ctrl_touched();
    return (test_mode && !rst_ctrl_n) || !ctrl_sync[1] || !ctrl_sync[2];
  endfunction

  function automatic bit radio_bypassed();
    return test_mode && !rst_radio_n;
  endfunction

  // HALVE as far as the bench can know it. A write to it may land at any edge while it is in
  // flight, and a control reset may leave the old value until the port rises again. In revision
  // A the bit ignores writes, so only 0 is ever possible.
  logic halve_model;
  bit halve_writing;
  logic halve_written;
  logic [1:0] halve_reset_mask;
  int ctrl_reset_asserts;

  function automatic logic [1:0] halve_possible();
    logic [1:0] mask;
    mask = 2'b01 << halve_model;
    if (halve_writing) mask |= 2'b01 << halve_written;
    if (!rst_ctrl_n) mask |= halve_reset_mask;
    return mask;
  endfunction

  function automatic string halve_values(input logic [1:0] mask);
    if (mask == 2'b11) return "0 or 1";
    return mask == 2'b10 ? "1" : "0";
  endfunction

  function automatic void ctrl_reset_asserted();
    halve_reset_mask = halve_possible();
    halve_model = 1'b0;
    ctrl_reset_asserts++;
  endfunction

  // core monitor state
  typedef struct packed {
    int burst;
    int header_cycle;
    int last_sample_cycle;
    bit back_to_back;
  } pending_t;

  int core_cycle;
  bit core_live;
  bit core_was_held;
  int core_reset_count;
  int drive_index;
  int parse_count;
  int parse_header_cycle;
  int headers_taken;
  int frame_errors_seen;
  int bursts_done;
  pending_t pending [$];
  int llr_position;
  int last_ready_low;
  int last_progress;
  bit previous_llr_valid;
  bit previous_llr_ready;
  bit previous_llr_last;
  logic [17:0] previous_llr_data;
  int end_cycles [$];
  int latency_max;
  bit check_latency;
  int latency_checked;
  int latency_checked_max;
  bit enable_model;
  int enable_off_cycle;
  int core_moves_in_ctrl_reset;
  int llr_beats_checked;
  bit llr_gap;
  bit smp_gap;
  bit enable_ignored;
  int bursts_dropped;
  int outputs_cut;

  // llr_data between bursts
  int idle_start;
  int idle_change;
  logic [17:0] idle_data;
  int idle_gaps_checked;

  // LLR scales: HALVE as it may have been in each cycle, the values that the burst leaving may
  // have sampled, and those that its LLRs so far agree with
  logic [1:0] halve_history [HISTORY];
  logic [1:0] burst_halve_mask;
  logic [1:0] scale_left;
  int first_llr_delay;
  int halved_bursts;
  int whole_bursts;
  int either_bursts;

  // back-to-back bursts: the header offered from the cycle after the previous burst's last sample,
  // every beat at full rate, ENABLE at 1 and no control reset
  int offer_cycle;
  bit offer_open;
  int header_offer_cycle;
  int burst_last_cycle;
  int admission_upset_cycle;
  int intervals_checked;
  int interval_max;

  // smp_ready after a core reset
  int release_edges;
  bit release_watch;
  int releases_checked;
  int enable_settled_cycle;

  always @(posedge clk_core) release_edges++;

  always @(negedge rst_core_n) release_watch = 1'b0;

  always @(posedge rst_core_n) begin
    release_edges = 0;
    release_watch = enable_model && core_cycle >= enable_settled_cycle;
  end

  function automatic void core_monitor();
    bit held;
    bit touched;
    pending_t entry;
    int index;
    logic [18:0] expected;
    logic [18:0] halved;

    core_cycle++;
    halve_history[core_cycle % HISTORY] = halve_possible();
    held = core_held();
    touched = core_touched();

    if (held) begin
      core_live = 1'b1;
      if (!core_was_held) begin
        core_reset_count++;
        bursts_dropped += pending.size() + (parse_count != 0);
        outputs_cut += llr_position != 0;
      end
      core_was_held = 1'b1;
      if (smp_ready) fail("smp_ready is high while the core is in reset");
      if (llr_valid) fail("llr_valid is high while the core is in reset");
      parse_count = 0;
      pending.delete();
      burst_last_cycle = -1;
      llr_position = 0;
      frame_errors_seen = 0;
      bursts_done = 0;
      end_cycles.delete();
      previous_llr_valid = 1'b0;
      previous_llr_ready = 1'b0;
      idle_start = -1;
      last_progress = core_cycle;
      return;
    end
    core_was_held = 1'b0;
    if (!core_live) return;

    if (release_watch && release_edges >= 1) begin
      if (smp_ready) begin
        release_watch = 1'b0;
        releases_checked++;
      end else if (release_edges >= RELEASE_EDGES) begin
        release_watch = 1'b0;
        fail($sformatf("smp_ready still low %0d clk_core edges after rst_core_n rose, with CTRL.ENABLE at 1",
                       release_edges));
      end
    end
    if (!enable_model || ctrl_touched()) admission_upset_cycle = core_cycle;

    if (ctrl_touched() && ((smp_valid && smp_ready) || (llr_valid && llr_ready))) core_moves_in_ctrl_reset++;

    // output stream rules
    if (!touched) begin
      if (previous_llr_valid && !previous_llr_ready) begin
        if (!llr_valid)
          fail("llr_valid fell before its beat was taken");
        else if (llr_data != previous_llr_data || llr_last != previous_llr_last)
          fail($sformatf("llr beat changed while stalled: %h/%b became %h/%b", previous_llr_data,
                         previous_llr_last, llr_data, llr_last));
      end
      // level rules are reported when they start to fail, so that one fault does not hide the next
      if (llr_position != 0 && !llr_valid && !llr_gap)
        fail($sformatf("llr_valid low inside a burst, after symbol %0d", llr_position - 1));
      if (parse_count != 0 && !smp_ready && !smp_gap)
        fail($sformatf("smp_ready low inside a burst, after beat %0d", parse_count - 1));
      if (!enable_model && parse_count == 0 && smp_ready && core_cycle > enable_off_cycle + ENABLE_DELAY
          && !enable_ignored)
        fail("smp_ready high between bursts while CTRL.ENABLE is 0");
    end
    llr_gap = llr_position != 0 && !llr_valid;

    // the output unit's clock is gated while it holds no burst, so once a burst's last beat has
    // left, llr_data keeps that beat until the unit starts on the next burst. The start may come a
    // few cycles before the first beat is offered, since the unit reads its memory first.
    if (idle_start >= 0 && (touched || test_mode)) begin
      idle_start = -1;
    end else if (idle_start >= 0 && llr_valid) begin
      if (core_cycle - idle_start > OUTPUT_LEAD + 2) idle_gaps_checked++;
      idle_start = -1;
    end else if (idle_start >= 0) begin
      if (idle_change < 0 && llr_data != idle_data) idle_change = core_cycle;
      if (idle_change >= 0 && core_cycle - idle_change > OUTPUT_LEAD) begin
        fail($sformatf("llr_data changed from the last beat %h to %h %0d cycles after a burst left, with no beat offered in the %0d cycles since",
                       idle_data, llr_data, idle_change - idle_start, OUTPUT_LEAD));
        idle_start = -1;
      end
    end
    smp_gap = parse_count != 0 && !smp_ready;
    enable_ignored = !enable_model && parse_count == 0 && smp_ready;
    previous_llr_valid = llr_valid;
    previous_llr_ready = llr_ready;
    previous_llr_data = llr_data;
    previous_llr_last = llr_last;
    if (!llr_ready) last_ready_low = core_cycle;

    // sample beat
    if (smp_valid && !offer_open) offer_cycle = core_cycle;
    offer_open = smp_valid && !smp_ready;
    if (smp_valid && smp_ready) begin
      if (smp_first) begin
        headers_taken++;
        header_offer_cycle = offer_cycle;
        if (!enable_model && core_cycle > enable_off_cycle + ENABLE_DELAY)
          fail("header taken while CTRL.ENABLE is 0");
        if (parse_count != 0) frame_errors_seen++;
        parse_count = 1;
        parse_header_cycle = core_cycle;
      end else if (parse_count == 0) begin
        frame_errors_seen++;
      end else begin
        parse_count++;
        if (parse_count == BURST_BEATS) begin
          parse_count = 0;
          index = drive_index >= 0 ? burst_of_last_beat[drive_index] : -1;
          if (index < 0) begin
            fail($sformatf("bench: a burst ended on beat %0d, which ends no burst of case %s", drive_index,
                           case_name));
          end else begin
            entry.burst = index;
            entry.header_cycle = parse_header_cycle;
            entry.last_sample_cycle = core_cycle;
            entry.back_to_back = burst_last_cycle >= 0 && header_offer_cycle <= burst_last_cycle + 1
                                 && core_cycle - parse_header_cycle == BURST_BEATS - 1
                                 && admission_upset_cycle + 16 < burst_last_cycle;
            burst_last_cycle = core_cycle;
            pending.push_back(entry);
          end
        end
      end
    end

    // llr beat
    if (pending.size() == 0) last_progress = core_cycle;
    if (llr_valid && llr_ready) begin
      last_progress = core_cycle;
      if (pending.size() == 0) begin
        fail($sformatf("llr beat %h (last %b) with no burst pending", llr_data, llr_last));
      end else begin
        entry = pending[0];
        expected = out_mem[entry.burst * SYMBOLS + llr_position];
        halved = halve_mem[entry.burst * SYMBOLS + llr_position];
        llr_beats_checked++;

        // every LLR of a burst has one scale, the HALVE value sampled for that burst
        if (llr_position == 0) begin
          burst_halve_mask = 2'b00;
          for (int cycle = entry.last_sample_cycle; cycle <= core_cycle - HALVE_LEAD; cycle++)
            burst_halve_mask |= halve_history[cycle % HISTORY];
          if (burst_halve_mask == 2'b00) begin
            fail($sformatf("burst %0d: first LLR %0d cycles after the last sample", entry.burst,
                           core_cycle - entry.last_sample_cycle));
            burst_halve_mask = 2'b11;
          end
          scale_left = burst_halve_mask;
          first_llr_delay = core_cycle - entry.last_sample_cycle;
        end
        if (llr_data != expected[17:0]) scale_left[0] = 1'b0;
        if (llr_data != halved[17:0]) scale_left[1] = 1'b0;
        if (scale_left == 2'b00) begin
          if (!REVISION_B)
            fail($sformatf("case %s burst %0d symbol %0d: llr_data %h, model %h", case_name, entry.burst,
                           llr_position, llr_data, expected[17:0]));
          else
            fail($sformatf("case %s burst %0d symbol %0d: llr_data %h, model %h with HALVE 0 and %h with HALVE 1, burst may take HALVE %s",
                           case_name, entry.burst, llr_position, llr_data, expected[17:0], halved[17:0],
                           halve_values(burst_halve_mask)));
          scale_left = burst_halve_mask;
        end
        if (llr_last != (llr_position == SYMBOLS - 1))
          fail($sformatf("case %s burst %0d symbol %0d: llr_last %b", case_name, entry.burst, llr_position,
                         llr_last));
        llr_position++;
        if (llr_position == SYMBOLS) begin
          llr_position = 0;
          pending.pop_front();
          idle_start = core_cycle;
          idle_change = -1;
          idle_data = llr_data;
          bursts_done++;
          if (scale_left == 2'b10) halved_bursts++;
          if (scale_left == 2'b01) whole_bursts++;
          if (burst_halve_mask == 2'b11) either_bursts++;
          // admission lets a back-to-back burst reach the ACS just as it frees, so with llr_ready high
          // from its header on, the burst ends at most one ACS share after the previous one
          if (entry.back_to_back && end_cycles.size() > 0 && last_ready_low < entry.header_cycle) begin
            intervals_checked++;
            if (core_cycle - end_cycles[end_cycles.size() - 1] > interval_max)
              interval_max = core_cycle - end_cycles[end_cycles.size() - 1];
            if (core_cycle - end_cycles[end_cycles.size() - 1] > ACS_SHARE)
              fail($sformatf("burst %0d offered back to back with llr_ready high ended %0d cycles after the previous one, over %0d (header taken at cycle %0d, last sample at %0d)",
                             entry.burst, core_cycle - end_cycles[end_cycles.size() - 1], ACS_SHARE,
                             entry.header_cycle, entry.last_sample_cycle));
          end
          end_cycles.push_back(core_cycle);
          if (core_cycle - entry.last_sample_cycle > latency_max) latency_max = core_cycle - entry.last_sample_cycle;
          if (check_latency && last_ready_low < entry.header_cycle) begin
            latency_checked++;
            if (core_cycle - entry.last_sample_cycle > latency_checked_max)
              latency_checked_max = core_cycle - entry.last_sample_cycle;
            if (core_cycle - entry.last_sample_cycle > LATENCY_LIMIT)
              fail($sformatf("burst %0d: latency %0d cycles with llr_ready high since its header", entry.burst,
                             core_cycle - entry.last_sample_cycle));
          end
        end
      end
    end
    if (core_cycle - last_progress > 4000) begin
      fail($sformatf("no llr beat for 4000 cycles while %0d bursts are pending", pending.size()));
      finish_run();
    end
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  endfunction

  always @(negedge clk_core) core_monitor();

  // control monitor
  int ctrl_cycle;
  bit ctrl_live;
  bit ctrl_was_held;
  int ctrl_reset_count;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit previous_bvalid;
  bit previous_bready;
  logic [1:0] previous_bresp;
  bit previous_rvalid;
  bit previous_rready;
  bit awready_early;
  bit wready_early;
  bit arready_early;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;

  function automatic void ctrl_monitor();
    ctrl_cycle++;
    if (ctrl_held()) begin
      ctrl_live = 1'b1;
      if (!ctrl_was_held) ctrl_reset_count++;
      ctrl_was_held = 1'b1;
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail($sformatf("AXI outputs during control reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
      enable_model = 1'b1;
      return;
    end
    ctrl_was_held = 1'b0;
    if (!ctrl_live) return;

    if (!ctrl_touched()) begin
      if (previous_bvalid && !previous_bready) begin
        if (!axi_bvalid) fail("axi_bvalid fell before the response was taken");
        else if (axi_bresp != previous_bresp) fail("axi_bresp changed while the response waited");
      end
      if (previous_rvalid && !previous_rready) begin
        if (!axi_rvalid) fail("axi_rvalid fell before the data were taken");
        else if (axi_rdata != previous_rdata || axi_rresp != previous_rresp)
          fail($sformatf("read data changed while waiting: %h/%b became %h/%b", previous_rdata, previous_rresp,
                         axi_rdata, axi_rresp));
      end
      if (axi_bvalid && (b_count >= aw_count || b_count >= w_count))
        fail("axi_bvalid without a write address and data taken");
      if (axi_rvalid && r_count >= ar_count) fail("axi_rvalid without a read address taken");
      if (axi_awready && aw_count > b_count && !awready_early)
        fail_rule(0, "axi_awready high before the previous write was answered");
      if (axi_wready && w_count > b_count && !wready_early)
        fail_rule(1, "axi_wready high before the previous write was answered");
      if (axi_arready && ar_count > r_count && !arready_early)
        fail_rule(2, "axi_arready high before the previous read was answered");
    end
    awready_early = axi_awready && aw_count > b_count;
    wready_early = axi_wready && w_count > b_count;
    arready_early = axi_arready && ar_count > r_count;

    if (axi_awvalid && axi_awready) aw_count++;
    if (axi_wvalid && axi_wready) w_count++;
    if (axi_bvalid && axi_bready) b_count++;
    if (axi_arvalid && axi_arready) ar_count++;
    if (axi_rvalid && axi_rready) r_count++;
    previous_bvalid = axi_bvalid;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rready = axi_rready;
    previous_rdata = axi_rdata;
    previous_rresp = axi_rresp;
  endfunction

  always @(negedge clk_core) if (!clk_ctrl) ctrl_monitor();

  // pass-through model, once for a two-edge and once for a three-edge synchronizer
  typedef struct packed {
    logic valid;
    logic known;
    logic [6:0] side;
    logic [63:0] data;
  } stage_t;

  stage_t fast_first;
  stage_t fast_second;
  stage_t slow_first;
  stage_t slow_second;
  bit radio_live;
  int radio_reset_count;
  bit radio_was_held;
  int radio_checked;
  int radio_valid_seen;

  always @(posedge clk_radio) begin
    stage_t incoming;
    incoming = {pt_in_valid, 1'b1, pt_in_side, pt_in_data};
    radio_sync <= {radio_sync[1:0], rst_radio_n};
    if (!radio_sync[1] || !radio_sync[0] || radio_bypassed()) begin
      fast_first <= '0;
      fast_second <= '0;
    end else begin
      fast_first <= incoming;
      fast_second <= fast_first;
    end
    if (!radio_sync[2] || !radio_sync[1] || radio_bypassed()) begin
      slow_first <= '0;
      slow_second <= '0;
    end else begin
      slow_first <= incoming;
      slow_second <= slow_first;
    end
  end

  always @(negedge clk_radio) begin
    if (radio_bypassed() || (!radio_sync[1] && !radio_sync[2])) begin
      radio_live = 1'b1;
      if (!radio_was_held) radio_reset_count++;
      radio_was_held = 1'b1;
    end else begin
      radio_was_held = 1'b0;
    end
    if (radio_live && radio_bypassed()) begin
      if (pt_out_valid) fail("pt_out_valid high while rst_radio_n is low with test_mode 1");
    end else if (radio_live) begin
      radio_checked++;
      if (pt_out_valid) radio_valid_seen++;
      if (fast_second.valid == slow_second.valid && pt_out_valid != fast_second.valid)
        fail($sformatf("pt_out_valid %b, expected %b", pt_out_valid, fast_second.valid));
      if (fast_second.known && slow_second.known && fast_second == slow_second
          && {pt_out_side, pt_out_data} != {fast_second.side, fast_second.data})
        fail($sformatf("pt_out side/data %h/%h, expected %h/%h", pt_out_side, pt_out_data, fast_second.side,
                       fast_second.data));
    end
  end

  // radio traffic
  int radio_percent;
  int radio_force;

  task automatic run_radio_traffic();
    forever begin
      radio_next();
      if (radio_force > 0) begin
        pt_in_valid = 1'b1;
        radio_force--;
      end else begin
        pt_in_valid = pick(radio_random, 0, 99) < radio_percent;
      end
      pt_in_data = {next_random(radio_random), next_random(radio_random)};
      pt_in_side = 7'(next_random(radio_random));
    end
  endtask

  // llr_ready
  int ready_mode;
  int ready_percent;

  task automatic run_llr_ready();
    int segment;
    bit steady;
    segment = 0;
    steady = 1'b0;
    forever begin
      core_next();
      case (ready_mode)
        READY_HIGH: llr_ready = 1'b1;
        READY_RANDOM: llr_ready = pick(ready_random, 0, 99) < ready_percent;
        READY_SEGMENTS: begin
          if (segment == 0) begin
            steady = !steady;
            segment = steady ? pick(ready_random, 1800, 3000) : pick(ready_random, 200, 700);
          end
          segment--;
          llr_ready = steady || pick(ready_random, 0, 99) < 50;
        end
        default: llr_ready = 1'b0;
      endcase
    end
  endtask

  // sample source
  bit traffic_stop;
  bit traffic_running;

  task automatic drive_beat(input logic [40:0] beat, input int index, input int epoch, output bit aborted);
    bit taken;
    int waited;
    aborted = core_reset_count != epoch;
    if (aborted) return;
    smp_valid = 1'b1;
    {smp_first, smp_data} = beat;
    drive_index = index;
    waited = 0;
    do begin
      @(negedge clk_core);
      taken = smp_ready;
      waited = core_touched() ? 0 : waited + 1;
      if (waited == 4000) begin
        fail($sformatf("beat %0d (smp_first %b) offered for 4000 cycles without smp_ready, %0d beats of its burst taken from cycle %0d, %0d bursts pending",
                       index, beat[40], parse_count, parse_header_cycle, pending.size()));
        finish_run();
      end
      core_next();
      if (!taken && core_reset_count != epoch) aborted = 1'b1;
    end while (!taken && !aborted);
    smp_valid = 1'b0;
    smp_first = 1'(next_random(source_random));
    smp_data = {8'(next_random(source_random)), next_random(source_random)};
    drive_index = -1;
  endtask

  task automatic source_idle(input int cycles);
    smp_valid = 1'b0;
    core_wait(cycles);
  endtask

  // a core reset cuts the burst short, and its header is then offered again at once and held
  // through the reset, so that it is also the access in the first cycle after the reset ends
  task automatic send_burst(input int burst, input int gap_percent, input int gap_longest);
    int epoch;
    int start;
    bit aborted;
    start = burst_start[burst];
    epoch = core_reset_count;
    for (int beat = 0; beat < BURST_BEATS; beat++) begin
      if (beat > 0 && gap_percent > 0 && pick(source_random, 0, 99) < gap_percent)
        source_idle(pick(source_random, 1, gap_longest));
      drive_beat(in_mem[start + beat][40:0], start + beat, epoch, aborted);
      if (aborted) begin
        epoch = core_reset_count;
        beat = -1;
      end
    end
  endtask

  task automatic send_stray(input int epoch);
    bit aborted;
    drive_beat({1'b0, 8'(next_random(source_random)), next_random(source_random)}, -1, epoch, aborted);
  endtask

  task automatic send_stream(input int gap_percent, input int gap_longest);
    int epoch;
    bit aborted;
    epoch = core_reset_count;
    for (int beat = 0; beat < in_beats; beat++) begin
      if (gap_percent > 0 && pick(source_random, 0, 99) < gap_percent)
        source_idle(pick(source_random, 1, gap_longest));
      drive_beat(in_mem[beat][40:0], beat, epoch, aborted);
      if (aborted) begin
        fail("bench: core reset during a plain stream");
        return;
      end
    end
  endtask

  // bursts in order, round and round, until told to stop
  task automatic run_traffic(input int gap_percent, input int gap_longest, input int pause_longest);
    int burst;
    int since_reset;
    int epoch;
    traffic_running = 1'b1;
    burst = 0;
    since_reset = 0;
    epoch = core_reset_count;
    while (!traffic_stop) begin
      if (core_reset_count != epoch) begin
        epoch = core_reset_count;
        since_reset = 0;
      end
      if (since_reset > 0 && pause_longest > 0) source_idle(pick(source_random, 0, pause_longest));
      if (since_reset == 1 || pick(source_random, 0, 3) == 0) send_stray(epoch);
      send_burst(burst % case_bursts, gap_percent, gap_longest);
      burst++;
      since_reset++;
    end
    traffic_running = 1'b0;
  endtask

  task automatic wait_drained(input int timeout);
    int start;
    start = core_cycle;
    core_align();
    while (traffic_running || pending.size() != 0 || llr_position != 0 || parse_count != 0) begin
      core_next();
      if (core_cycle - start > timeout) begin
        fail($sformatf("%0d bursts still pending after %0d cycles", pending.size(), timeout));
        return;
      end
    end
  endtask

  // AXI4-Lite master: one write and one read at a time, each in its own process
  logic [31:0] ctrl_model;
  real write_bvalid_time;
  real read_address_time;
  bit write_busy;
  bit read_busy;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int address_wait;
    int data_wait;
    int hold;
    int seen;
    int cycles;
    int epoch;
    int asserts;
    bit address_done;
    bit data_done;
    bit early;
    bit taken;

    wait (!write_busy);
    write_busy = 1'b1;
    ctrl_align();
    epoch = ctrl_reset_count;
    asserts = ctrl_reset_asserts;
    if (REVISION_B && address[7:2] == 6'd0 && strobe[0]) begin
      halve_writing = 1'b1;
      halve_written = data[1];
    end
    done = 1'b0;
    response = 2'b11;
    address_wait = pick(axi_random, 0, 5);
    data_wait = pick(axi_random, 0, 5);
    address_wait = address_wait > 2 ? 0 : address_wait;
    data_wait = data_wait > 2 ? 0 : data_wait;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    if (address[7:2] == 6'd0 && strobe[0] && data[0]) begin
      if (!enable_model) enable_settled_cycle = 32'h7FFF_FFFF;
      enable_model = 1'b1;
    end

    while (!(address_done && data_done)) begin
      axi_awvalid = !address_done && cycles >= address_wait;
      axi_awaddr = axi_awvalid ? address : 8'(next_random(axi_random));
      axi_wvalid = !data_done && cycles >= data_wait;
      axi_wdata = axi_wvalid ? data : next_random(axi_random);
      axi_wstrb = axi_wvalid ? strobe : 4'(next_random(axi_random));
      ctrl_sample();
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      ctrl_next();
      cycles++;
      if (ctrl_reset_count != epoch || cycles > 200) break;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;

    early = pick(axi_random, 0, 2) == 0;
    hold = pick(axi_random, 0, 4);
    seen = 0;
    taken = 1'b0;
    cycles = 0;
    while (address_done && data_done && !taken && ctrl_reset_count == epoch && cycles <= 200) begin
      axi_bready = early || seen > hold;
      ctrl_sample();
      if (axi_bvalid && seen == 0) write_bvalid_time = $realtime;
      if (axi_bvalid && axi_bready) begin
        taken = 1'b1;
        response = axi_bresp;
      end else if (axi_bvalid) begin
        seen++;
      end
      ctrl_next();
      cycles++;
    end
    axi_bready = 1'b0;
    if (cycles > 200) fail($sformatf("AXI write to %h timed out", address));
    done = taken;
    if (halve_writing && taken && response == OKAY && asserts == ctrl_reset_asserts) halve_model = halve_written;
    halve_writing = 1'b0;
    if (taken && address[7:2] == 6'd0 && strobe[0] && data[0] && enable_settled_cycle > core_cycle + 2)
      enable_settled_cycle = core_cycle + 2;
    if (taken && response == OKAY && address[7:2] == 6'd0 && strobe[0] && !data[0]) begin
      enable_model = 1'b0;
      enable_off_cycle = core_cycle;
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int address_wait;
    int hold;
    int seen;
    int cycles;
    int epoch;
    bit address_done;
    bit early;
    bit taken;

    wait (!read_busy);
    read_busy = 1'b1;
    ctrl_align();
    epoch = ctrl_reset_count;
    done = 1'b0;
    data = 32'hDEAD_BEEF;
    response = 2'b11;
    address_wait = pick(axi_random, 0, 5);
    address_wait = address_wait > 2 ? 0 : address_wait;
    address_done = 1'b0;
    cycles = 0;

    while (!address_done) begin
      axi_arvalid = cycles >= address_wait;
      axi_araddr = axi_arvalid ? address : 8'(next_random(axi_random));
      ctrl_sample();
      if (axi_arvalid && axi_arready) begin
        address_done = 1'b1;
        read_address_time = $realtime;
      end
      ctrl_next();
      cycles++;
      if (ctrl_reset_count != epoch || cycles > 200) break;
    end
    axi_arvalid = 1'b0;

    early = pick(axi_random, 0, 2) == 0;
    hold = pick(axi_random, 0, 4);
    seen = 0;
    taken = 1'b0;
    cycles = 0;
    while (address_done && !taken && ctrl_reset_count == epoch && cycles <= 200) begin
      axi_rready = early || seen > hold;
      ctrl_sample();
      if (axi_rvalid && axi_rready) begin
        taken = 1'b1;
        data = axi_rdata;
        response = axi_rresp;
      end else if (axi_rvalid) begin
        seen++;
      end
      ctrl_next();
      cycles++;
    end
    axi_rready = 1'b0;
    if (cycles > 200) fail($sformatf("AXI read of %h timed out", address));
    done = taken;
    read_busy = 1'b0;
  endtask

  function automatic logic [31:0] ctrl_after(input logic [31:0] old, input logic [31:0] data,
                                             input logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    if (strobe[0]) value[0] = data[0];
    if (strobe[0] && REVISION_B) value[1] = data[1];
    if (strobe[1]) value[11:8] = data[11:8];
    return value;
  endfunction

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
    if (!done) fail($sformatf("AXI write to %h got no response", address));
    else if (response != expected)
      fail($sformatf("AXI write to %h: response %b, expected %b", address, response, expected));
    if (done && address[7:2] == 6'd0) ctrl_model = ctrl_after(ctrl_model, data, strobe);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done) fail($sformatf("AXI read of %h got no response", address));
    else if (data != expected || response != expected_response)
      fail($sformatf("AXI read of %h: %h/%b, expected %h/%b", address, data, response, expected, expected_response));
  endtask

  // a counter read while traffic runs may return the value before or after an increment
  task automatic read_counter(input logic [7:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int low;
    int high;
    low = address == BURSTS ? bursts_done : frame_errors_seen;
    axi_read(address, data, response, done);
    high = address == BURSTS ? bursts_done : frame_errors_seen;
    if (!done) fail($sformatf("AXI read of %h got no response", address));
    else if (response != OKAY || int'(data) < low - 1 || int'(data) > high)
      fail($sformatf("AXI read of %h: %0d/%b, expected %0d to %0d", address, data, response, low - 1, high));
  endtask

  task automatic program_ctrl(input logic [31:0] value);
    write_expect(CTRL, value, 4'b1111, OKAY);
    read_expect(CTRL, ctrl_model, OKAY);
  endtask

  task automatic check_idle_registers();
    core_wait(24);
    read_expect(STATUS, 32'd0, OKAY);
    read_expect(BURSTS, 32'(bursts_done), OKAY);
    read_expect(FRAME_ERRORS, 32'(frame_errors_seen), OKAY);
  endtask

  // resets at random instants that avoid every clock edge
  task automatic core_reset_instant(input int parity);
    @(posedge clk_ctrl);
    if (parity != 0) @(posedge clk_core);
    #(0.1 + (core_period - 0.2) * real'(pick(main_random, 0, 999)) / 1000.0);
  endtask

  task automatic ctrl_reset_instant();
    @(posedge clk_ctrl);
    #(0.1 + (core_period - 0.2) * real'(pick(main_random, 0, 999)) / 1000.0);
    if (pick(main_random, 0, 1) == 1) #(core_period);
  endtask

  task automatic radio_reset_instant();
    @(posedge clk_radio);
    #(0.1 + (radio_period - 0.3) * real'(pick(main_random, 0, 999)) / 1000.0);
  endtask

  // in test mode each reset port bypasses its synchronizer, so the domain's outputs must fall
  // between the assertion and the next edge of its clock. The instant avoids every edge of that
  // clock and of clk_core, on which the monitors sample. test_mode returns to 0 while the port is
  // still low and the synchronizer has taken the reset, so the release is the functional one.
  function automatic bit outputs_live(input int domain);
    case (domain)
      CORE: return smp_ready && llr_valid;
      CONTROL: return axi_awready && axi_wready && axi_arready;
      default: return pt_out_valid;
    endcase
  endfunction

  function automatic bit outputs_quiet(input int domain);
    case (domain)
      CORE: return !smp_ready && !llr_valid;
      CONTROL: return !axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid;
      default: return !pt_out_valid;
    endcase
  endfunction

  task automatic bypass_reset(input int domain);
    real period;
    real asserted;
    real edge_before;
    string name;
    case (domain)
      CORE: name = "rst_core_n";
      CONTROL: name = "rst_ctrl_n";
      default: name = "rst_radio_n";
    endcase
    period = domain == RADIO ? radio_period : core_period;

    core_align();
    test_mode = 1'b1;
    case (domain)
      CORE: core_wait(2);
      CONTROL: ctrl_wait(2);
      default: repeat (2) radio_next();
    endcase

    // a quarter period after a rising edge: the next edges come a quarter and three quarters on
    #(period * (0.3 + 0.4 * real'(pick(main_random, 0, 999)) / 1000.0));
    if (domain == CONTROL && pick(main_random, 0, 1) == 1) #(core_period);
    if (!outputs_live(domain)) fail($sformatf("bench: outputs of the %s domain not active before the reset", name));
    edge_before = domain == CORE ? last_core_rise : domain == CONTROL ? last_ctrl_rise : last_radio_rise;
    asserted = $realtime;
    case (domain)
      CORE: rst_core_n = 1'b0;
      CONTROL: begin
        ctrl_reset_asserted();
        rst_ctrl_n = 1'b0;
        if (!enable_model || enable_settled_cycle > core_cycle) enable_settled_cycle = core_cycle + 10;
        enable_model = 1'b1;
        ctrl_model = CTRL_RESET;
      end
      default: rst_radio_n = 1'b0;
    endcase
    #(0.1);
    if ((domain == CORE ? last_core_rise : domain == CONTROL ? last_ctrl_rise : last_radio_rise) != edge_before)
      fail("bench: a clock edge came between the reset and its check");
    else if (!outputs_quiet(domain))
      case (domain)
        CORE: fail($sformatf("%s fell with test_mode 1, and before the next clk_core edge smp_ready is %b, llr_valid %b",
                             name, smp_ready, llr_valid));
        CONTROL: fail($sformatf("%s fell with test_mode 1, and before the next clk_ctrl edge awready %b wready %b arready %b bvalid %b rvalid %b",
                                name, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
        default: fail($sformatf("%s fell with test_mode 1, and before the next clk_radio edge pt_out_valid is %b", name,
                                pt_out_valid));
      endcase
    $display("%s asserted with test_mode 1 at %0.3f ns, %0.3f ns after the clock edge", name, asserted,
             asserted - edge_before);

    case (domain)
      CORE: #(4.0 * core_period);
      CONTROL: #(8.0 * core_period);
      default: #(RADIO_RESET_NS);
    endcase
    core_align();
    test_mode = 1'b0;
    case (domain)
      CORE: begin
        #(0.3 * core_period);
        rst_core_n = 1'b1;
      end
      CONTROL: begin
        #(0.3 * core_period);
        rst_ctrl_n = 1'b1;
      end
      default: begin
        radio_next();
        rst_radio_n = 1'b1;
        radio_force = 3;
      end
    endcase
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #(4.0 * core_period);
    rst_core_n = 1'b1;
  endtask

  // CTRL takes its reset values by the fourth clk_ctrl edge
  task automatic pulse_ctrl_reset();
    ctrl_reset_asserted();
    rst_ctrl_n = 1'b0;
    if (!enable_model || enable_settled_cycle > core_cycle) enable_settled_cycle = core_cycle + 10;
    enable_model = 1'b1;
    ctrl_model = CTRL_RESET;
    #(8.0 * core_period);
    rst_ctrl_n = 1'b1;
  endtask

  task automatic pulse_radio_reset();
    rst_radio_n = 1'b0;
    #(RADIO_RESET_NS);
    rst_radio_n = 1'b1;
    radio_force = 3;
  endtask

  // the resets start high so that the synchronized resets fall after power-up. A synchronizer
  // that starts at 0 would give no falling edge, and in simulation the flops behind a closed clock
  // gate would then keep their start values.
  task automatic initial_reset();
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    rst_radio_n = 1'b1;
    #(4.0 * core_period + 0.3);
    ctrl_reset_asserted();
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    rst_radio_n = 1'b0;
    #(12.0 * core_period);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    #(0.2);
    rst_radio_n = 1'b1;
    ctrl_wait(4);
    if (!core_live || !ctrl_live || !radio_live) fail("bench: initial reset not seen by the models");
    ready_mode = READY_HIGH;
  endtask

  function automatic void finish_run();
    $display("%s: %0d core cycles, %0d llr beats checked, %0d core, %0d control and %0d radio resets",
             test_name, core_cycle, llr_beats_checked, core_reset_count, ctrl_reset_count, radio_reset_count);
    if (core_reset_count > 1)
      $display("%s: %0d bursts dropped by core resets, %0d of them cut while leaving", test_name, bursts_dropped,
               outputs_cut);
    $display("%s: smp_ready checked after %0d core resets, llr_data held through %0d gaps between bursts", test_name,
             releases_checked, idle_gaps_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // runs
  task automatic run_workload();
    int repeats;
    int steady;
    int burst_cycles;
    load_case("nominal");
    program_ctrl((32'(case_shift) << 8) | 32'h1);
    ready_mode = READY_HIGH;
    check_latency = 1'b1;
    radio_percent = 75;
    repeats = (12 + case_bursts - 1) / case_bursts;
    core_align();
    for (int round = 0; round < repeats; round++) send_stream(0, 1);
    wait_drained(2000 * case_bursts);
    if (bursts_done != repeats * case_bursts || end_cycles.size() < 4) begin
      fail($sformatf("workload: %0d bursts done of %0d", bursts_done, repeats * case_bursts));
    end else begin
      steady = end_cycles.size() - 2;
      burst_cycles = (end_cycles[end_cycles.size() - 1] - end_cycles[1] + steady - 1) / steady;
      $display("workload: %0d bursts, first end at cycle %0d, last at %0d", bursts_done, end_cycles[0],
               end_cycles[end_cycles.size() - 1]);
      $display("FIGURE burst_cycles %0d", burst_cycles);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (intervals_checked < repeats * case_bursts - 1)
      fail($sformatf("workload: only %0d bursts ended back to back", intervals_checked));
    $display("workload: %0d back-to-back intervals checked, the longest %0d cycles", intervals_checked, interval_max);
    check_idle_registers();
  endtask

  task automatic run_gaps();
    int rounds;
    int gap_percent;
    int gap_longest;
    int sent;
    load_case("nominal");
    program_ctrl((32'(case_shift) << 8) | 32'h1);
    ready_mode = READY_SEGMENTS;
    check_latency = 1'b1;
    radio_percent = 30;
    rounds = (16 + case_bursts - 1) / case_bursts;
    sent = 0;
    core_align();
    for (int round = 0; round < rounds; round++) begin
      for (int burst = 0; burst < case_bursts; burst++) begin
        case (pick(main_random, 0, 9))
          0, 1, 2, 3: ;
          4, 5, 6: source_idle(pick(main_random, 1, 30));
          default: source_idle(pick(main_random, 150, 700));
        endcase
        case (pick(main_random, 0, 3))
          0: gap_percent = 0;
          1: gap_percent = 3;
          2: gap_percent = 12;
          default: gap_percent = 40;
        endcase
        gap_longest = pick(main_random, 1, 10);
        send_burst(burst, gap_percent, gap_longest);
        sent++;
      end
    end

    // a slow burst, then three back to back, with llr_ready high
    ready_mode = READY_HIGH;
    core_wait(2);
    send_burst(0, 40, pick(main_random, 2, 10));
    for (int burst = 1; burst < 4; burst++) send_burst(burst % case_bursts, 0, 1);
    sent += 4;
    wait_drained(3000 * case_bursts);

    // llr_ready low for several burst times while bursts are offered back to back, so that every
    // stage fills and waits for its memory half
    fork
      for (int burst = 4; burst < 11; burst++) send_burst(burst % case_bursts, 0, 1);
      begin
        core_wait(pick(main_random, 100, 400));
        ready_mode = READY_LOW;
        core_wait(pick(main_random, 1200, 1600));
        ready_mode = READY_HIGH;
      end
    join
    sent += 7;
    wait_drained(3000 * case_bursts);
    if (bursts_done != sent) fail($sformatf("gaps: %0d bursts done of %0d", bursts_done, sent));
    if (intervals_checked < 3) fail($sformatf("gaps: only %0d bursts ended back to back", intervals_checked));
    if (latency_checked == 0) fail("gaps: no burst saw llr_ready high from header to last LLR");
    $display("gaps: %0d bursts, %0d with llr_ready high throughout, their largest latency %0d cycles", bursts_done,
             latency_checked, latency_checked_max);
    $display("gaps: %0d back-to-back intervals checked, the longest %0d cycles", intervals_checked, interval_max);
    check_idle_registers();
  endtask

  task automatic run_case(input string name, input int ready, input int gap_percent, input bit halve);
    load_case(name);
    program_ctrl((32'(case_shift) << 8) | (halve ? 32'h3 : 32'h1));
    ready_mode = READY_RANDOM;
    ready_percent = ready;
    radio_percent = 40;
    core_align();
    send_stream(gap_percent, 6);
    wait_drained(3000 * case_bursts);
    if (bursts_done != case_bursts) fail($sformatf("%s: %0d bursts done of %0d", name, bursts_done, case_bursts));
    if (frame_errors_seen != case_framing)
      fail($sformatf("%s: bench counted %0d framing errors, case has %0d", name, frame_errors_seen, case_framing));
    check_idle_registers();
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [7:0] address;
    logic [7:0] addresses [7];
    logic [1:0] response;
    logic [3:0] status_seen;
    logic [7:0] write_address;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit done;
    bit write_done;
    bit read_done;
    bit source_done;

    // reset values, offsets and ignored low address bits
    read_expect(CTRL, CTRL_RESET, OKAY);
    read_expect(STATUS, 32'd0, OKAY);
    read_expect(BURSTS, 32'd0, OKAY);
    read_expect(FRAME_ERRORS, 32'd0, OKAY);
    read_expect(8'h03, CTRL_RESET, OKAY);
    read_expect(8'h09, 32'd0, OKAY);
    addresses = '{8'h10, 8'h14, 8'h1C, 8'h40, 8'h80, 8'hFC, 8'hF3};
    foreach (addresses[i]) read_expect(addresses[i], 32'd0, SLVERR);

    // every strobe combination on CTRL
    ctrl_model = CTRL_RESET;
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = next_random(main_random);
      data[1] = REVISION_B ? !ctrl_model[1] : 1'b1;
      data[0] = strobe[2];
      address = {6'd0, 2'(pick(main_random, 0, 3))};
      write_expect(address, data, 4'(strobe), OKAY);
      read_expect(CTRL, ctrl_model, OKAY);
    end

    // HALVE is written only in revision B, and stays 0 in A
    write_expect(CTRL, 32'hFFFF_FFFF, 4'b0001, OKAY);
    read_expect(CTRL, ctrl_model, OKAY);
    if (ctrl_model[1] != REVISION_B) fail("bench: HALVE in the CTRL model");

    // read-only and unmapped writes
    addresses = '{STATUS, BURSTS, FRAME_ERRORS, 8'h0E, 8'h10, 8'h7C, 8'hFF};
    foreach (addresses[i]) begin
      write_expect(addresses[i], 32'hFFFF_FFFF, 4'(pick(main_random, 0, 15)), SLVERR);
      read_expect(CTRL, ctrl_model, OKAY);
    end
    read_expect(STATUS, 32'd0, OKAY);
    read_expect(BURSTS, 32'd0, OKAY);
    read_expect(FRAME_ERRORS, 32'd0, OKAY);

    // a read and a write in flight together
    for (int round = 0; round < 16; round++) begin
      old_value = ctrl_model;
      data = next_random(main_random);
      write_address = round % 5 == 4 ? BURSTS : CTRL;
      new_value = write_address == CTRL ? ctrl_after(old_value, data, 4'b0011) : old_value;
      address = round % 4 == 3 ? 8'h20 : 8'(4 * (round % 4));
      write_bvalid_time = 1.0e12;
      fork
        axi_write(write_address, data, 4'b0011, write_response, write_done);
        begin
          ctrl_wait(pick(main_random, 0, 3));
          axi_read(address, read_data, read_response, read_done);
        end
      join
      if (!write_done || write_response != (write_address == CTRL ? OKAY : SLVERR))
        fail($sformatf("write to %h beside a read: %b", write_address, write_response));
      if (!read_done)
        fail($sformatf("read of %h beside a write got no response", address));
      else if (address == CTRL) begin
        if (read_response != OKAY || (read_data != new_value
            && (read_data != old_value || read_address_time >= write_bvalid_time)))
          fail($sformatf("CTRL read beside a write: %h/%b, old %h, new %h", read_data, read_response, old_value,
                         new_value));
      end else if (read_data != 0 || read_response != (address == 8'h20 ? SLVERR : OKAY))
        fail($sformatf("read of %h beside a write: %h/%b", address, read_data, read_response));
      ctrl_model = new_value;
    end
    program_ctrl(CTRL_RESET);

    // traffic: STATUS flags, BURSTS counting, ENABLE holding back a header
    load_case("nominal");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    status_seen = 4'b0;
    source_done = 1'b0;
    fork
      begin
        core_align();
        send_burst(0, 2, 4);
        send_stray(core_reset_count);
        send_burst(1, 2, 4);
        send_burst(2, 0, 1);
        source_done = 1'b1;
      end
      begin
        wait (headers_taken >= 2);
        write_expect(CTRL, 32'h0000_0B00, 4'b0001, OKAY);
        core_wait(500);
        if (headers_taken != 2) fail($sformatf("%0d headers taken while CTRL.ENABLE was 0", headers_taken - 2));
        write_expect(CTRL, CTRL_RESET, 4'b0001, OKAY);
      end
      begin
        while (!source_done || pending.size() != 0 || llr_position != 0) begin
          axi_read(STATUS, data, response, done);
          if (!done || response != OKAY || data[31:4] != 0)
            fail($sformatf("STATUS read %h/%b", data, response));
          status_seen |= data[3:0];
          read_counter(BURSTS);
          read_counter(FRAME_ERRORS);
        end
      end
    join
    if (status_seen != 4'hF) fail($sformatf("STATUS flags seen during traffic: %b", status_seen));
    if (bursts_done != 3 || frame_errors_seen != 1)
      fail($sformatf("axi traffic: %0d bursts and %0d framing errors", bursts_done, frame_errors_seen));
    check_idle_registers();
  endtask

  task automatic run_passthru();
    int percents [5];
    percents = '{50, 100, 0, 90, 20};
    foreach (percents[i]) begin
      radio_percent = percents[i];
      repeat (pick(main_random, 200, 500)) radio_next();
    end
    if (radio_checked < 1000 || radio_valid_seen < 300)
      fail($sformatf("passthru: %0d cycles checked, %0d valid", radio_checked, radio_valid_seen));
    read_expect(CTRL, CTRL_RESET, OKAY);
  endtask

  // a write to the same CTRL value in the first control cycle after a core reset, then the counters
  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int bursts_before;
    int errors_before;
    bit counters_were_set;
    int count_before;
    load_case("shift");
    program_ctrl((32'(case_shift) << 8) | 32'h1);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    radio_percent = 50;
    counters_were_set = 1'b0;
    traffic_stop = 1'b0;
    fork
      begin
        core_align();
        run_traffic(3, 3, 60);
      end
      begin
        for (int event_index = 0; event_index < 6; event_index++) begin
          count_before = core_reset_count;
          if (event_index % 2 == 1) begin
            wait (bursts_done >= 1);
            core_wait(pick(main_random, 0, 400));
          end else begin
            core_wait(pick(main_random, 60, 900));
          end
          bursts_before = bursts_done;
          errors_before = frame_errors_seen;
          fork
            begin
              axi_read(event_index % 2 == 0 ? BURSTS : FRAME_ERRORS, data, response, done);
              if (!done || response != OKAY) fail("counter read across a core reset got no OKAY");
              else if (data != 0 && int'(data) + 1 < (event_index % 2 == 0 ? bursts_before : errors_before))
                fail($sformatf("counter read across a core reset returned %0d", data));
            end
            begin
              ctrl_wait(pick(main_random, 0, 3));
              core_reset_instant(event_index % 2);
              pulse_core_reset();
              write_expect(CTRL, ctrl_model, 4'b0011, OKAY);
            end
          join
          if (bursts_before > 0 && errors_before > 0) counters_were_set = 1'b1;
          if (core_reset_count != count_before + 1) fail("bench: core reset not seen by the model");
          read_expect(BURSTS, 32'd0, OKAY);
          read_expect(FRAME_ERRORS, 32'd0, OKAY);
          read_expect(CTRL, ctrl_model, OKAY);
        end
        traffic_stop = 1'b1;
      end
    join
    wait_drained(3000 * case_bursts);
    if (!counters_were_set) fail("reset_core: no reset met non-zero counters");
    check_idle_registers();

    // a core reset in test mode while a burst waits at the output
    ready_mode = READY_LOW;
    core_align();
    send_burst(0, 0, 1);
    for (int cycle = 0; !(llr_valid && smp_ready); cycle++) begin
      if (cycle == 2000) begin
        fail("reset_core: no llr beat waiting at the output");
        break;
      end
      core_next();
    end
    bypass_reset(CORE);
    ready_mode = READY_RANDOM;
    core_wait(RELEASE_EDGES + 4);
    if (releases_checked != core_reset_count)
      fail($sformatf("reset_core: smp_ready checked after %0d of %0d core resets", releases_checked, core_reset_count));
    check_idle_registers();
  endtask

  task automatic run_reset_ctrl();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int count_before;
    load_case("nominal");

    // idle core, CTRL away from its reset value
    program_ctrl(32'h0000_0500 | (REVISION_B ? HALVE : 32'd0));
    fork
      axi_read(CTRL, data, response, done);
      begin
        ctrl_wait(pick(main_random, 0, 2));
        ctrl_reset_instant();
        pulse_ctrl_reset();
        read_expect(CTRL, CTRL_RESET, OKAY);
      end
    join
    if (done && (response != OKAY || data != (32'h0000_0500 | (REVISION_B ? HALVE : 32'd0))))
      fail($sformatf("CTRL read before reset: %h", data));

    // with traffic
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    radio_percent = 50;
    traffic_stop = 1'b0;
    core_moves_in_ctrl_reset = 0;
    fork
      begin
        core_align();
        run_traffic(3, 3, 40);
      end
      begin
        for (int event_index = 0; event_index < 5; event_index++) begin
          count_before = ctrl_reset_count;
          core_wait(pick(main_random, 150, 1100));
          if (event_index % 2 == 0) begin
            write_expect(CTRL, 32'h0000_0B00 | (REVISION_B ? HALVE : 32'd0), 4'b0011, OKAY);
            core_wait(pick(main_random, 0, 200));
          end
          fork
            begin
              case (pick(main_random, 0, 3))
                0: axi_read(STATUS, data, response, done);
                1: axi_read(BURSTS, data, response, done);
                2: axi_read(CTRL, data, response, done);
                default: axi_write(CTRL, 32'h0000_0B00 | (REVISION_B ? HALVE : 32'd0), 4'b0011, response, done);
              endcase
            end
            begin
              ctrl_wait(pick(main_random, 0, 4));
              ctrl_reset_instant();
              pulse_ctrl_reset();
              read_expect(CTRL, CTRL_RESET, OKAY);
            end
          join
          if (ctrl_reset_count != count_before + 1) fail("bench: control reset not seen by the model");
        end
        traffic_stop = 1'b1;
      end
    join
    wait_drained(3000 * case_bursts);
    if (core_moves_in_ctrl_reset == 0) fail("reset_ctrl: no core transfer during a control reset");
    read_expect(CTRL, CTRL_RESET, OKAY);
    check_idle_registers();

    program_ctrl(32'h0000_0500 | (REVISION_B ? HALVE : 32'd0));
    bypass_reset(CONTROL);
    read_expect(CTRL, CTRL_RESET, OKAY);
  endtask

  task automatic run_reset_radio();
    int count_before;
    load_case("nominal");
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    radio_percent = 70;
    traffic_stop = 1'b0;
    fork
      begin
        core_align();
        run_traffic(0, 1, 0);
      end
      begin
        for (int event_index = 0; event_index < 8; event_index++) begin
          count_before = radio_reset_count;
          repeat (pick(main_random, 10, 150)) radio_next();
          radio_reset_instant();
          pulse_radio_reset();
          repeat (4) radio_next();
          if (radio_reset_count != count_before + 1) fail("bench: radio reset not seen by the model");
          read_expect(CTRL, CTRL_RESET, OKAY);
        end
        traffic_stop = 1'b1;
      end
    join
    wait_drained(3000 * case_bursts);
    check_idle_registers();

    radio_percent = 100;
    repeat (4) radio_next();
    bypass_reset(RADIO);
    repeat (6) radio_next();
  endtask

  task automatic run_reset_all();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int counts_before [3];
    real now;
    real radio_phase;
    load_case("nominal");
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    radio_percent = 60;
    traffic_stop = 1'b0;
    fork
      begin
        core_align();
        run_traffic(3, 3, 40);
      end
      begin
        for (int event_index = 0; event_index < 4; event_index++) begin
          counts_before = '{core_reset_count, ctrl_reset_count, radio_reset_count};
          if (event_index % 2 == 1) wait (bursts_done >= 1);
          core_wait(pick(main_random, 100, 900));
          write_expect(CTRL, event_index % 2 == 0 ? 32'h0000_0B00 : CTRL_RESET, 4'b0011, OKAY);
          fork
            begin
              axi_read(event_index % 2 == 0 ? BURSTS : CTRL, data, response, done);
            end
            begin
              ctrl_wait(pick(main_random, 0, 3));
              if (event_index % 2 == 0) begin
                // all three at one instant, each released after its own minimum
                @(posedge clk_ctrl);
                if (event_index == 2) @(posedge clk_core);
                #(0.5 + (core_period - 1.5) * real'(pick(main_random, 0, 999)) / 1000.0);
                now = $realtime;
                radio_phase = now - last_radio_rise;
                if (radio_phase < 0.15) #(0.4);
                else if (radio_phase > radio_period - 0.35) #(radio_period - radio_phase + 0.3);
                fork
                  pulse_core_reset();
                  pulse_ctrl_reset();
                  pulse_radio_reset();
                join
              end else begin
                // overlapping, each at its own phase
                fork
                  begin
                    core_reset_instant(pick(main_random, 0, 1));
                    pulse_core_reset();
                  end
                  begin
                    core_wait(pick(main_random, 0, 3));
                    ctrl_reset_instant();
                    pulse_ctrl_reset();
                  end
                  begin
                    core_wait(pick(main_random, 0, 3));
                    radio_reset_instant();
                    pulse_radio_reset();
                  end
                join
              end
              read_expect(CTRL, CTRL_RESET, OKAY);
              read_expect(BURSTS, 32'd0, OKAY);
              read_expect(FRAME_ERRORS, 32'd0, OKAY);
            end
          join
          if (core_reset_count != counts_before[0] + 1 || ctrl_reset_count != counts_before[1] + 1
              || radio_reset_count != counts_before[2] + 1)
            fail("bench: a reset was not seen by its model");
        end
        traffic_stop = 1'b1;
      end
    join
    wait_drained(3000 * case_bursts);
    check_idle_registers();
  endtask

  task automatic wait_leaving(input int burst, input int symbol);
    for (int cycle = 0; !(pending.size() > 0 && pending[0].burst == burst && llr_position >= symbol); cycle++) begin
      if (cycle == 3000) begin
        fail($sformatf("halve: burst %0d never reached symbol %0d at the output", burst, symbol));
        return;
      end
      core_next();
    end
  endtask

  task automatic write_halve(input bit value, output bit leaving, output bit arriving);
    write_expect(CTRL, (ctrl_model & ~HALVE) | (value ? HALVE : 32'd0), 4'b0001, OKAY);
    leaving = llr_position != 0;
    arriving = parse_count != 0;
    read_expect(CTRL, ctrl_model, OKAY);
  endtask

  task automatic run_halve();
    int expected_halved;
    int writes_leaving;
    int writes_arriving;
    int bursts_before;
    int either_before;
    int delay;
    int last_sample;
    bit leaving;
    bit arriving;
    bit source_done;
    load_case("nominal");
    ready_mode = READY_HIGH;
    radio_percent = 40;

    // between bursts, each burst on its own
    for (int burst = 0; burst < 4; burst++) begin
      program_ctrl((32'(case_shift) << 8) | 32'h1 | (burst % 2 == 0 ? HALVE : 32'd0));
      core_align();
      send_burst(burst, 0, 1);
      wait_drained(3000);
    end
    expected_halved = REVISION_B ? 2 : 0;
    if (halved_bursts != expected_halved || whole_bursts != 4 - expected_halved)
      fail($sformatf("halve: %0d bursts halved and %0d whole after writes between bursts, expected %0d and %0d",
                     halved_bursts, whole_bursts, expected_halved, 4 - expected_halved));

    // HALVE flipped while a burst's LLRs leave: that burst keeps its scale, and the next, whose
    // header follows the write, takes the new one
    for (int burst = 4; burst < 8; burst++) begin
      fork
        send_burst(burst, 0, 1);
        begin
          wait_leaving(burst, pick(main_random, 1, 100));
          write_halve(!ctrl_model[1], leaving, arriving);
          if (!leaving) fail($sformatf("halve: the write to HALVE ended after burst %0d had left", burst));
        end
      join
    end
    wait_drained(3000);
    expected_halved = REVISION_B ? 4 : 0;
    if (halved_bursts != expected_halved || whole_bursts != 8 - expected_halved || either_bursts != 0)
      fail($sformatf("halve: %0d bursts halved, %0d whole and %0d open after writes inside bursts, expected %0d, %0d and 0",
                     halved_bursts, whole_bursts, either_bursts, expected_halved, 8 - expected_halved));

    // HALVE flipped 120 cycles before the first LLR is due, which is inside the backward pass
    // and after the burst has sampled it, so that the burst keeps the old value. The delay to the
    // first LLR is the one measured on the isolated bursts above.
    delay = first_llr_delay;
    for (int burst = 8; burst < 12; burst++) begin
      send_burst(burst, 0, 1);
      core_next();
      if (pending.size() == 0 || pending[pending.size() - 1].burst != burst) begin
        fail($sformatf("halve: burst %0d not pending after its last sample", burst));
      end else begin
        last_sample = pending[pending.size() - 1].last_sample_cycle;
        while (core_cycle < last_sample + delay - 120) core_next();
        write_halve(!ctrl_model[1], leaving, arriving);
        if (leaving || pending.size() == 0)
          fail($sformatf("halve: the write inside burst %0d's backward pass ended after its LLRs began to leave", burst));
      end
      wait_drained(3000);
    end
    expected_halved = REVISION_B ? 6 : 0;
    if (halved_bursts != expected_halved || whole_bursts != 12 - expected_halved || either_bursts != 0)
      fail($sformatf("halve: %0d bursts halved, %0d whole and %0d open after writes inside backward passes, expected %0d, %0d and 0",
                     halved_bursts, whole_bursts, either_bursts, expected_halved, 12 - expected_halved));

    // back to back with random llr_ready, HALVE written at random instants, often in pairs so
    // that some bursts see no write while they may sample it
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    writes_leaving = 0;
    writes_arriving = 0;
    source_done = 1'b0;
    bursts_before = bursts_done;
    either_before = either_bursts;
    fork
      begin
        core_align();
        for (int burst = 0; burst < 2 * case_bursts; burst++) send_burst(burst % case_bursts, 0, 1);
        source_done = 1'b1;
      end
      while (!source_done) begin
        core_wait(pick(main_random, 0, 1) == 0 ? pick(main_random, 20, 120) : pick(main_random, 600, 1500));
        write_halve(1'(pick(main_random, 0, 1)), leaving, arriving);
        writes_leaving += leaving;
        writes_arriving += arriving;
      end
    join
    wait_drained(3000 * case_bursts);
    $display("halve: %0d bursts halved, %0d whole, %0d of them open to either value; %0d writes ended while LLRs left, %0d while samples arrived",
             halved_bursts, whole_bursts, either_bursts, writes_leaving, writes_arriving);
    if (writes_leaving < 3 || writes_arriving < 3)
      fail($sformatf("halve: only %0d writes while LLRs left and %0d while samples arrived", writes_leaving,
                     writes_arriving));
    if (bursts_done - bursts_before - (either_bursts - either_before) < 4)
      fail($sformatf("halve: only %0d of %0d bursts saw no write while they could sample HALVE",
                     bursts_done - bursts_before - (either_bursts - either_before), bursts_done - bursts_before));
    if (REVISION_B ? (halved_bursts < 6 || whole_bursts < 6) : halved_bursts != 0)
      fail($sformatf("halve: %0d bursts halved and %0d whole", halved_bursts, whole_bursts));
    program_ctrl(CTRL_RESET);
    check_idle_registers();
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
    radio_period = 8.138;
    radio_start = 1.337 + 0.611 * real'(seed % 11);
    main_random = 32'h2545_F491 ^ 32'(seed * 7919);
    ready_random = 32'h9E37_79B9 ^ 32'(seed * 104729);
    radio_random = 32'h85EB_CA6B ^ 32'(seed * 15485863);
    axi_random = 32'hC2B2_AE35 ^ 32'(seed * 32452843);
    source_random = 32'h27D4_EB2F ^ 32'(seed * 49979687);
    errors = 0;
    rule_reports = '{0, 0, 0};
    watchdog_cycles = 40000;

    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    clk_radio = 1'b0;
    last_core_rise = 0.0;
    last_ctrl_rise = 0.0;
    last_radio_rise = 0.0;
    core_sync = 3'b111;
    ctrl_sync = 3'b111;
    radio_sync = 3'b111;
    fast_first = '0;
    fast_second = '0;
    slow_first = '0;
    slow_second = '0;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
    llr_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    pt_in_side = '0;

    core_cycle = 0;
    core_live = 1'b0;
    core_was_held = 1'b0;
    core_reset_count = 0;
    drive_index = -1;
    parse_count = 0;
    parse_header_cycle = 0;
    headers_taken = 0;
    frame_errors_seen = 0;
    bursts_done = 0;
    llr_position = 0;
    last_ready_low = 0;
    last_progress = 0;
    previous_llr_valid = 1'b0;
    previous_llr_ready = 1'b0;
    previous_llr_last = 1'b0;
    previous_llr_data = '0;
    latency_max = 0;
    check_latency = 1'b0;
    latency_checked = 0;
    latency_checked_max = 0;
    enable_model = 1'b1;
    enable_off_cycle = 0;
    halve_model = 1'b0;
    halve_writing = 1'b0;
    halve_written = 1'b0;
    halve_reset_mask = 2'b00;
    ctrl_reset_asserts = 0;
    burst_halve_mask = 2'b01;
    scale_left = 2'b01;
    first_llr_delay = 0;
    halved_bursts = 0;
    whole_bursts = 0;
    either_bursts = 0;
    core_moves_in_ctrl_reset = 0;
    llr_beats_checked = 0;
    llr_gap = 1'b0;
    smp_gap = 1'b0;
    enable_ignored = 1'b0;
    awready_early = 1'b0;
    wready_early = 1'b0;
    arready_early = 1'b0;
    bursts_dropped = 0;
    outputs_cut = 0;
    idle_start = -1;
    idle_change = -1;
    idle_data = '0;
    idle_gaps_checked = 0;
    offer_cycle = 0;
    offer_open = 1'b0;
    header_offer_cycle = 0;
    burst_last_cycle = -1;
    admission_upset_cycle = 0;
    intervals_checked = 0;
    interval_max = 0;
    release_edges = 0;
    release_watch = 1'b0;
    releases_checked = 0;
    enable_settled_cycle = 10;
    ctrl_cycle = 0;
    ctrl_live = 1'b0;
    ctrl_was_held = 1'b0;
    ctrl_reset_count = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    previous_bvalid = 1'b0;
    previous_bready = 1'b0;
    previous_bresp = '0;
    previous_rvalid = 1'b0;
    previous_rready = 1'b0;
    previous_rdata = '0;
    previous_rresp = '0;
    radio_live = 1'b0;
    radio_reset_count = 0;
    radio_was_held = 1'b0;
    radio_checked = 0;
    radio_valid_seen = 0;
    radio_percent = 50;
    radio_force = 0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    traffic_stop = 1'b0;
    traffic_running = 1'b0;
    ctrl_model = CTRL_RESET;
    write_bvalid_time = 0.0;
    read_address_time = 0.0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    case_name = "none";
    in_beats = 0;
    out_beats = 0;
    case_bursts = 0;
    case_framing = 0;
    case_shift = 11;

    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    fork
      run_core_clock();
      run_radio_clock();
      run_llr_ready();
      run_radio_traffic();
    join_none

    initial_reset();
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "extreme": run_case("extreme", 85, 2, 1'b0);
      "shift": run_case("shift", 70, 5, 1'b1);
      "framing": run_case("framing", 75, 5, 1'b0);
      "halve": run_halve();
      "axi": run_axi();
      "passthru": run_passthru();
      "reset_core": run_reset_core();
      "reset_ctrl": run_reset_ctrl();
      "reset_radio": run_reset_radio();
      "reset_all": run_reset_all();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(8);
    finish_run();
  end

endmodule
