// Sorong-DMAP top-level testbench
`timescale 1ns/1ps

module sorong_dmap_tb;

  // Frame geometry
  localparam int SYM_BEATS = 256;
  localparam int PRI_BEATS = 224;
  localparam int ROWS = 128;
  localparam int GROUPS = 32;
  localparam int GROUP_ROWS = 4;
  localparam int GROUP_BEATS = 7;
  localparam int ROW_SYMBOLS = 8;
  localparam int LABEL_BITS = 7;
  localparam int MAX_FRAMES = 16;

  // Registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_FRAME_CFG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CFG_STATE = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h444D4150;
  localparam logic [31:0] CFG_RESET = 32'h00001F10;
  localparam logic [31:0] CFG_MASK = 32'h00001FFF;

  // Clocks and resets
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 2.37;
  localparam real APB_SAMPLE_LEAD_NS = 0.5;
  localparam int RST_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;

  // Settings transfer (Sorong-DMAP specification, section 7.2)
  // The pclk side runs the handshake continuously, one transfer every
  // 6 pclk cycles (60 clk cycles) with the bench's clocks. A write waits at
  // most one transfer for the next to start, which then takes one more, so
  // the sweeps place a reset in each of the two transfers' cycles.
  localparam int TRANSFER_SWEEP_CLK_CYCLES = 120;
  localparam int TRANSFER_SWEEP_PCLK_CYCLES = 12;

  // Rows sent after each reset of a sweep: one prior group, checked in both passes
  localparam int SWEEP_ROWS = 4;
  localparam int SWEEP_TRAFFIC_PERCENT = 70;

  // Ready and valid may still be high on the first edges after a reset asserts: two synchronizer
  // flops and the register that drives the port.
  localparam int RESET_GRACE_EDGES = 3;

  // apb_pready is low from the second rising edge of pclk at which presetn is low until the third
  // at which it is high (Sorong-DMAP specification, section 8.2)
  localparam int PREADY_LOW_FROM_EDGE = 2;
  localparam int PREADY_HIGH_AFTER_EDGE = 3;

  // Credits and egress FIFO beats (Sorong-DMAP specification, section 10)
  localparam int CREDITS = 17;

  // Round trip and throughput
  // R_max of the Sorong-DMAP specification, section 10; +rmax overrides it
  localparam int RMAX_SPEC = 491;
  localparam int FULL_RATE_SYM_PER_KCYCLE = 4000;
  localparam int WINDOW_FIRST_FRAME = 2;
  localparam int WINDOW_LAST_FRAME = 5;
  localparam int PRIOR_LEAD_CYCLES = 2;

  // Limits of the bench
  localparam int APB_MAX_WAITS = 64;
  localparam int APPLIED_POLLS = 100;
  localparam int STATUS_POLLS = 100;
  localparam int STALL_WATCHDOG_CYCLES = 30000;
  localparam int MAX_CYCLES = 400000;
  localparam int DRAIN_CYCLES = 200;
  localparam int SETTLE_CYCLES = 100;
  localparam int MAX_ERRORS = 20;

  // Handshakes across a clk reset (specification, sections 7.2, 7.3 and 8.3)
  // A prior beat can first transfer at the fifth rising edge of clk after
  // rst_n rises (section 8.2). The status sweep puts the reset's first low
  // edge at each of one pclk period of offsets after a symbol beat that
  // raised an event, and a second event at each of the first 20 edges at
  // which a prior beat can transfer after the release.
  localparam int PRI_FIRST_EDGE = 5;
  localparam int STATUS_EVENT_EDGES = 20;
  localparam int STATUS_RESET_FIRST_OFFSET = 8;
  localparam int STATUS_RESET_OFFSETS = 10;
  // The sweep runs pclk 0.5% slow, the tolerance of section 8.1, so that its
  // phase to clk drifts by 0.05 ns a cycle, through every phase rather than
  // the ten that a period of exactly 10 clk cycles gives
  localparam real PCLK_DRIFT_PERIOD_NS = 10.05;
  localparam int STATUS_PHASE_CYCLES = 10;
  // After a clk reset the clk side loads nothing for 40 cycles (section 7.3).
  // A load raises the request; the pclk side's two-flop synchronizer passes
  // it on its second rising edge at the earliest, and STATUS takes the held
  // word on the edge after, so STATUS cannot show an event raised after the
  // reset until 40 clk cycles and two pclk periods of at least 9.95 ns
  // (section 8.1) after rst_n rises.
  localparam int STATUS_GUARD_CYCLES = 40;
  localparam real PCLK_MIN_PERIOD_NS = 9.95;
  localparam int STATUS_SYNC_PCLK_PERIODS = 2;
  localparam int MANUAL_WAIT_CYCLES = 2000;
  // The settings storms: 40 writes before any clk reset since power-up and
  // 40 after storms of two to six minimum-length clk resets, 1 to 30 cycles
  // apart. A transfer begun after a write that completes at pclk edge W
  // raises its request at W + 1; its acknowledge passes the two-flop
  // synchronizer by W + 3 and sets APPLIED at W + 4, so a read completing at
  // W + 4 or earlier reads APPLIED = 0.
  localparam int STORM_WRITES = 40;
  localparam int STORM_MIN_PULSES = 2;
  localparam int STORM_MAX_PULSES = 6;
  localparam int STORM_MAX_GAP_CYCLES = 30;
  localparam int APPLIED_FIRST_READ_EDGE = 5;
  localparam int APPLIED_READS = 30;
  // sym_ready rises at most 10 pclk cycles after rst_n is released while
  // presetn is high (section 8.3)
  localparam real SYM_READY_MAX_NS = 10 * PCLK_PERIOD_NS;

  // Ports
  logic clk;
  logic rst_n;
  logic sym_valid;
  logic sym_ready;
  logic [127:0] sym_data;
  logic sym_last;
  logic pri_valid;
  logic pri_ready;
  logic [191:0] pri_data;
  logic pri_last;
  logic ext_valid;
  logic ext_ready;
  logic [335:0] ext_data;
  logic ext_pass;
  logic ext_last;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  sorong_dmap dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .pri_valid(pri_valid),
    .pri_ready(pri_ready),
    .pri_data(pri_data),
    .pri_last(pri_last),
    .ext_valid(ext_valid),
    .ext_ready(ext_ready),
    .ext_data(ext_data),
    .ext_pass(ext_pass),
    .ext_last(ext_last),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [31:0] frames_word [1];
  logic [31:0] cfg_a [MAX_FRAMES];
  logic [31:0] cfg_b [MAX_FRAMES];
  logic [127:0] sym_mem [MAX_FRAMES * SYM_BEATS];
  logic [191:0] pri_mem [MAX_FRAMES * PRI_BEATS];
  logic [335:0] fp_a [MAX_FRAMES * ROWS];
  logic [335:0] fb_a [MAX_FRAMES * ROWS];
  logic [335:0] fp_b [MAX_FRAMES * ROWS];
  logic [335:0] fb_b [MAX_FRAMES * ROWS];
  int case_frames;
  bit have_b;

  // Run settings
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  int rmax;
  int roundtrip;
  int over;
  int sym_percent;
  int pri_percent;
  int ext_percent;
  bit ext_bursts;
  bit eager;
  bit auto_cfg;
  int sweep_rows;

  // Stream state, all in the clk domain
  int cycle;
  int errors;
  bit finished;
  bit streams_on;
  int frames_limit;
  int next_frames_limit;
  int sym_beat_limit;
  int pri_beat_limit;
  int sym_beat;
  int pri_beat;
  int fp_count;
  int fb_count;
  int epoch;
  bit ext_block;
  int ext_transfer_limit;
  int ext_low_burst;
  int sym_flip [4];
  int pri_flip [4];
  int delay_frame;
  int delay_group;
  int delay_cycles;
  int hold_frame;
  int hold_group;
  int watch_feedback;
  int watch_first_position;
  int fp_cycle [MAX_FRAMES * ROWS];
  int release_cycle [MAX_FRAMES * GROUPS];
  int early_cycle [MAX_FRAMES * GROUPS];
  int last_ext_cycle;
  int window_start;
  int window_end;
  int roundtrip_min;
  int roundtrip_max;
  int sym_stall;
  int sym_stall_max;
  int rst_low_edges;
  bit clk_in_reset;
  bit restart_pending;
  bit ext_held;
  logic [335:0] held_data;
  logic held_pass;
  logic held_last;
  logic [31:0] random_state;

  // Frame state
  int frame_required [MAX_FRAMES];
  int frame_accept_cycle [MAX_FRAMES];
  bit match_a [MAX_FRAMES];
  bit match_b [MAX_FRAMES];
  bit frame_failed [MAX_FRAMES];
  int frames_only_a;
  int frames_only_b;
  int frames_both;

  // Half period of pclk, which a test may stretch within its tolerance
  real pclk_half_ns;

  // Single beats that a test drives outside the streams (manual_drive)
  bit manual_drive;
  bit manual_sym_offer;
  int manual_sym_taken;
  int manual_pri_edge;
  int manual_pri_taken;

  // sym_ready after a clk reset alone
  bit ready_waiting;
  bit ready_preset_seen;
  bit ready_rst_prev;
  real ready_release_ns;
  real ready_worst_ns;
  int ready_resets;

  // APB state, in the pclk domain
  bit apb_busy;
  bit settled;
  int settled_value;
  int programmed_value;
  int preset_low_edges;
  int preset_high_edges;
  int preset_last_low_run;

  // Draw a pseudo-random word (xorshift32, seeded by +seed)
  function automatic logic [31:0] draw();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  // $finish ends the run only after the current time step, so nothing prints after the verdict
  task automatic fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  endtask

  // Clocks: pclk's edges never meet clk's
  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    pclk_half_ns = PCLK_PERIOD_NS / 2.0;
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  // Drivers, decoder model and checker (clk)

  always @(posedge clk) begin
    int sym_before;
    int pri_before;
    int fp_before;
    int fb_before;
    cycle++;
    if (cycle > MAX_CYCLES && !finished) begin
      fail("watchdog: cycle limit reached");
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end

    // Reset window
    if (rst_n !== 1'b1) begin
      rst_low_edges++;
    end else begin
      rst_low_edges = 0;
    end
    clk_in_reset = rst_low_edges > RESET_GRACE_EDGES;
    if (clk_in_reset) begin
      if (sym_ready !== 1'b0 || pri_ready !== 1'b0 || ext_valid !== 1'b0) begin
        fail($sformatf("in reset: sym_ready %b, pri_ready %b, ext_valid %b, expected all low",
                       sym_ready, pri_ready, ext_valid));
      end
      if (rst_low_edges == RESET_GRACE_EDGES + 1) begin
        restart_streams();
      end
      ext_held = 1'b0;
    end else begin
      sym_before = sym_beat;
      pri_before = pri_beat;
      fp_before = fp_count;
      fb_before = fb_count;
      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        on_symbol_transfer();
      end
      if (pri_valid === 1'b1 && pri_ready === 1'b1) begin
        on_prior_transfer();
      end
      // Once rst_n is low the reset clears the traffic a few edges late, and
      // an extrinsic beat at those edges belongs to that traffic
      // (specification, section 8.2). From a random power-up state
      // ext_valid may rise or fall there.
      if (rst_low_edges == 0) begin
        check_ext(sym_before, pri_before, fp_before, fb_before);
      end else begin
        ext_held = 1'b0;
      end
      if (sym_valid === 1'b1 && sym_ready !== 1'b1) begin
        sym_stall++;
        if (sym_stall > sym_stall_max) sym_stall_max = sym_stall;
      end else begin
        sym_stall = 0;
      end
    end

    drive_ext_ready();
    drive_symbols();
    drive_priors();
    restart_pending = 1'b0;
  end

  // sym_ready after rst_n is released: measured from the first rising edge
  // of clk with rst_n high to the first at which sym_ready is high, for each
  // clk reset in which presetn stays high from the fall of rst_n on
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (ready_rst_prev) ready_preset_seen = 1'b0;
      ready_waiting = 1'b1;
      ready_release_ns = -1.0;
    end else if (ready_waiting && ready_release_ns < 0.0) begin
      ready_release_ns = $realtime;
    end
    ready_rst_prev = rst_n === 1'b1;
    if (presetn !== 1'b1) ready_preset_seen = 1'b1;
    if (ready_waiting && ready_release_ns >= 0.0 && sym_ready === 1'b1) begin
      ready_waiting = 1'b0;
      if (!ready_preset_seen) begin
        ready_resets++;
        if ($realtime - ready_release_ns > ready_worst_ns) ready_worst_ns = $realtime - ready_release_ns;
        if ($realtime - ready_release_ns > SYM_READY_MAX_NS) begin
          fail($sformatf("sym_ready rose %0.1f ns after rst_n was released with presetn high, limit %0.1f ns",
                         $realtime - ready_release_ns, SYM_READY_MAX_NS));
        end
      end
    end
  end

  // Restart every stream from frame 0 once the block is in reset
  task automatic restart_streams();
    sym_beat = 0;
    pri_beat = 0;
    fp_count = 0;
    fb_count = 0;
    frames_limit = next_frames_limit;
    sym_beat_limit = frames_limit * SYM_BEATS;
    pri_beat_limit = frames_limit * PRI_BEATS;
    if (sweep_rows > 0) begin
      sym_beat_limit = 2 * sweep_rows;
      pri_beat_limit = GROUP_BEATS * ((sweep_rows + GROUP_ROWS - 1) / GROUP_ROWS);
    end
    window_start = -1;
    window_end = -1;
    sym_stall = 0;
    last_ext_cycle = cycle;
    restart_pending = 1'b1;
    epoch++;
    if (epoch > 1) begin
      $display("cycle %0d: clk reset, streams restart from frame 0 (%0d frames)", cycle, frames_limit);
    end
  endtask

  task automatic on_symbol_transfer();
    int frame;
    frame = sym_beat / SYM_BEATS;
    if (sym_beat % SYM_BEATS == 0) begin
      frame_accept_cycle[frame] = cycle;
      frame_required[frame] = settled ? settled_value : -1;
      match_a[frame] = 1'b1;
      match_b[frame] = have_b;
      frame_failed[frame] = 1'b0;
    end
    sym_beat++;
  endtask

  task automatic on_prior_transfer();
    int frame;
    int beat;
    int group;
    int measured;
    frame = pri_beat / PRI_BEATS;
    beat = pri_beat % PRI_BEATS;
    group = beat / GROUP_BEATS;
    if (!eager && beat % GROUP_BEATS == GROUP_BEATS - 1) begin
      measured = cycle - fp_cycle[frame * ROWS + group * GROUP_ROWS];
      if (measured < roundtrip_min) roundtrip_min = measured;
      if (measured > roundtrip_max) roundtrip_max = measured;
    end
    pri_beat++;
  endtask

  // Extrinsic beats: hold rule, order, data and causality
  task automatic check_ext(int sym_before, int pri_before, int fp_before, int fb_before);
    if (ext_held) begin
      if (ext_valid !== 1'b1) begin
        fail("ext_valid fell while ext_ready was low");
      end else if (ext_data !== held_data || ext_pass !== held_pass || ext_last !== held_last) begin
        fail("ext_data, ext_pass or ext_last changed while ext_ready was low");
      end
    end
    ext_held = ext_valid === 1'b1 && ext_ready !== 1'b1;
    held_data = ext_data;
    held_pass = ext_pass;
    held_last = ext_last;
    if (ext_valid === 1'b1 && ext_ready === 1'b1) begin
      check_beat(sym_before, pri_before, fp_before, fb_before);
    end
  endtask

  task automatic check_beat(int sym_before, int pri_before, int fp_before, int fb_before);
    int index;
    int frame;
    int row;
    bit pass;
    logic [335:0] expect_a;
    logic [335:0] expect_b;
    bit ok_a;
    bit ok_b;
    int required;
    bit required_a;
    bit required_b;
    bit good;
    if (ext_pass !== 1'b0 && ext_pass !== 1'b1) begin
      fail("ext_pass unknown");
      return;
    end
    pass = ext_pass;
    index = pass ? fb_count : fp_count;
    if (index >= frames_limit * ROWS) begin
      fail($sformatf("%s beat beyond the %0d frames sent", pass ? "feedback" : "first-pass", frames_limit));
      return;
    end
    frame = index / ROWS;
    row = index % ROWS;
    last_ext_cycle = cycle;

    // Framing of the pass
    if (ext_last !== (row == ROWS - 1)) begin
      fail($sformatf("frame %0d row %0d pass %0d: ext_last %b", frame, row, pass, ext_last));
    end

    // Causality: symbols before the first pass, first pass and priors before feedback, ring
    if (!pass && sym_before < frame * SYM_BEATS + 2 * row + 2) begin
      fail($sformatf("frame %0d row %0d first pass left before its symbol beats were accepted", frame, row));
    end
    if (!pass && frame >= 2 && fb_before <= (frame - 2) * ROWS + row) begin
      fail($sformatf("frame %0d row %0d first pass left before feedback of frame %0d row %0d",
                     frame, row, frame - 2, row));
    end
    if (pass && fp_before <= index) begin
      fail($sformatf("frame %0d row %0d feedback left before its first pass", frame, row));
    end
    if (pass && pri_before < frame * PRI_BEATS + (row / GROUP_ROWS + 1) * GROUP_BEATS) begin
      fail($sformatf("frame %0d row %0d feedback left before its prior group was accepted", frame, row));
    end

    // Data against setting A and, where the case has it, setting B
    expect_a = pass ? fb_a[index] : fp_a[index];
    expect_b = pass ? fb_b[index] : fp_b[index];
    ok_a = ext_data === expect_a;
    ok_b = have_b && ext_data === expect_b;
    if (!ok_a) match_a[frame] = 1'b0;
    if (!ok_b) match_b[frame] = 1'b0;
    required = frame_required[frame];
    required_a = required >= 0 && (cfg_a[frame] & CFG_MASK) == required;
    required_b = required >= 0 && have_b && (cfg_b[frame] & CFG_MASK) == required;
    if (required >= 0 && !required_a && !required_b && !frame_failed[frame]) begin
      frame_failed[frame] = 1'b1;
      fail($sformatf("frame %0d was accepted under FRAME_CFG %h, for which case %s has no expectations",
                     frame, required, case_name));
    end
    if (required >= 0) begin
      good = (required_a && match_a[frame]) || (required_b && match_b[frame]);
    end else begin
      good = match_a[frame] || match_b[frame];
    end
    if (!good && !frame_failed[frame]) begin
      frame_failed[frame] = 1'b1;
      report_mismatch(frame, row, pass, expect_a, expect_b, required);
    end

    // Bookkeeping and the decoder model
    if (!pass) begin
      fp_cycle[index] = cycle;
      fp_count++;
      if (row % GROUP_ROWS == GROUP_ROWS - 1) begin
        release_group(frame, row / GROUP_ROWS);
      end
    end else begin
      if (index == watch_feedback && fp_before + fb_before < watch_first_position) begin
        fail($sformatf("frame %0d row %0d feedback left as beat %0d, so it was issued before beat %0d",
                       frame, row, fp_before + fb_before, watch_first_position));
      end
      fb_count++;
      if (index == WINDOW_FIRST_FRAME * ROWS) window_start = cycle;
      if (index == (WINDOW_LAST_FRAME + 1) * ROWS - 1) window_end = cycle;
      if (row == ROWS - 1) frame_done(frame);
    end
  endtask

  task automatic report_mismatch(int frame, int row, bit pass, logic [335:0] expect_a,
                                 logic [335:0] expect_b, int required);
    int symbol;
    int bit_index;
    string setting;
    setting = required >= 0 ? $sformatf("FRAME_CFG %h", required) : "either setting";
    symbol = -1;
    bit_index = -1;
    for (int q = 0; q < ROW_SYMBOLS; q++) begin
      for (int b = 0; b < LABEL_BITS; b++) begin
        if (ext_data[42 * q + 6 * b +: 6] !== expect_a[42 * q + 6 * b +: 6]) begin
          symbol = ROW_SYMBOLS * row + q;
          bit_index = b;
        end
      end
    end
    fail($sformatf("frame %0d row %0d %s (%s): got %h", frame, row, pass ? "feedback" : "first pass",
                   setting, ext_data));
    $display("    expected A (cfg %h) %h", cfg_a[frame], expect_a);
    if (have_b) $display("    expected B (cfg %h) %h", cfg_b[frame], expect_b);
    $display("    last differing LLR against A: symbol %0d bit %0d", symbol, bit_index);
  endtask

  task automatic frame_done(int frame);
    string setting;
    if (match_a[frame] && match_b[frame]) begin
      setting = "A and B";
      frames_both++;
    end else if (match_a[frame]) begin
      setting = $sformatf("A (%h)", cfg_a[frame]);
      frames_only_a++;
    end else if (match_b[frame]) begin
      setting = $sformatf("B (%h)", cfg_b[frame]);
      frames_only_b++;
    end else begin
      setting = "no setting";
    end
    $display("cycle %0d: frame %0d checked in both passes, matches %s%s", cycle, frame, setting,
             frame_required[frame] >= 0 ? $sformatf(", required %h", frame_required[frame]) : "");
  endtask

  // Decoder model: a group's priors go back once its four rows have come out. The round trip
  // counts from row 4g's first-pass beat to the group's last prior beat (Sorong-DMAP
  // specification, section 5.5), so the last beat is offered exactly then and the other six a
  // little earlier, because the block takes at most seven prior beats in eight cycles.
  task automatic release_group(int frame, int group);
    int earliest;
    int wanted;
    earliest = cycle + 1;
    wanted = fp_cycle[frame * ROWS + group * GROUP_ROWS] + roundtrip;
    if (frame == delay_frame && group == delay_group) wanted += delay_cycles;
    release_cycle[frame * GROUPS + group] = wanted > earliest ? wanted : earliest;
    wanted -= GROUP_BEATS + PRIOR_LEAD_CYCLES;
    early_cycle[frame * GROUPS + group] = wanted > earliest ? wanted : earliest;
  endtask

  // Drivers for the next edge
  task automatic drive_ext_ready();
    bit ready;
    ready = chance(ext_percent);
    if (ext_bursts) begin
      if (ext_low_burst > 0) begin
        ext_low_burst--;
        ready = 1'b0;
      end else if (chance(1)) begin
        ext_low_burst = 5 + int'(draw() % 60);
      end
    end
    if (ext_block) ready = 1'b0;
    if (ext_transfer_limit >= 0 && fp_count + fb_count >= ext_transfer_limit) ready = 1'b0;
    ext_ready <= ready;
  endtask

  function automatic bit flipped(int beat, bit prior);
    for (int i = 0; i < 4; i++) begin
      if (!prior && sym_flip[i] == beat) return 1'b1;
      if (prior && pri_flip[i] == beat) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit symbol_offer_allowed(int beat);
    int frame;
    if (!streams_on || beat >= sym_beat_limit) return 1'b0;
    frame = beat / SYM_BEATS;
    if (auto_cfg && beat % SYM_BEATS == 0) begin
      return settled && settled_value == (cfg_a[frame] & CFG_MASK);
    end
    return 1'b1;
  endfunction

  function automatic bit prior_offer_allowed(int beat);
    int frame;
    int group;
    if (!streams_on || beat >= pri_beat_limit) return 1'b0;
    if (eager) return 1'b1;
    frame = beat / PRI_BEATS;
    group = (beat % PRI_BEATS) / GROUP_BEATS;
    if (frame == hold_frame && group == hold_group) return 1'b0;
    if (fp_count <= frame * ROWS + group * GROUP_ROWS + GROUP_ROWS - 1) return 1'b0;
    if (beat % GROUP_BEATS == GROUP_BEATS - 1) return cycle + 1 >= release_cycle[frame * GROUPS + group];
    return cycle + 1 >= early_cycle[frame * GROUPS + group];
  endfunction

  // Manual beats: symbol beat 0 with sym_last high, offered until taken, and
  // prior beat 0 with pri_last high, offered so that it transfers at the edge
  // of cycle manual_pri_edge. Each raises a framing event (section 5.7).
  task automatic drive_manual_symbol();
    if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
      manual_sym_taken = cycle;
      manual_sym_offer = 1'b0;
    end
    sym_valid <= manual_sym_offer;
    sym_data <= {draw(), draw(), draw(), draw()};
    sym_last <= 1'b1;
  endtask

  task automatic drive_manual_prior();
    bit offer;
    offer = pri_valid === 1'b1;
    if (pri_valid === 1'b1 && pri_ready === 1'b1) begin
      manual_pri_taken = cycle;
      offer = 1'b0;
    end
    if (manual_pri_edge >= 0 && cycle + 1 == manual_pri_edge) offer = 1'b1;
    pri_valid <= offer;
    pri_data <= {draw(), draw(), draw(), draw(), draw(), draw()};
    pri_last <= 1'b1;
  endtask

  // A source holds valid and data until the transfer, so only a free driver draws anew
  task automatic drive_symbols();
    bit holding;
    if (manual_drive) begin
      drive_manual_symbol();
      return;
    end
    holding = sym_valid === 1'b1 && sym_ready !== 1'b1 && !restart_pending;
    if (holding) return;
    if (symbol_offer_allowed(sym_beat) && (chance(sym_percent) || (sweep_rows > 0 && sym_beat == 0))) begin
      sym_valid <= 1'b1;
      sym_data <= sym_mem[sym_beat];
      sym_last <= (sym_beat % SYM_BEATS == SYM_BEATS - 1) ^ flipped(sym_beat, 1'b0);
    end else begin
      sym_valid <= 1'b0;
      sym_data <= {draw(), draw(), draw(), draw()};
      sym_last <= draw() % 2 == 0;
    end
  endtask

  task automatic drive_priors();
    bit holding;
    if (manual_drive) begin
      drive_manual_prior();
      return;
    end
    holding = pri_valid === 1'b1 && pri_ready !== 1'b1 && !restart_pending;
    if (holding) return;
    if (prior_offer_allowed(pri_beat) && chance(pri_percent)) begin
      pri_valid <= 1'b1;
      pri_data <= pri_mem[pri_beat];
      pri_last <= (pri_beat % PRI_BEATS == PRI_BEATS - 1) ^ flipped(pri_beat, 1'b1);
    end else begin
      pri_valid <= 1'b0;
      pri_data <= {draw(), draw(), draw(), draw(), draw(), draw()};
      pri_last <= draw() % 2 == 0;
    end
  endtask

  // APB master and reset monitor (pclk)

  // Count the rising edges of pclk at which presetn is low, and since it rose
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      preset_low_edges++;
      preset_high_edges = 0;
    end else begin
      if (preset_low_edges > 0) preset_last_low_run = preset_low_edges;
      preset_low_edges = 0;
      preset_high_edges++;
    end
  end

  // Check apb_pready between edges, where the next rising edge samples it
  always @(negedge pclk) begin
    bit after_reset;
    bit low_expected;
    bit high_expected;
    after_reset = preset_last_low_run >= PREADY_LOW_FROM_EDGE;
    low_expected = preset_low_edges >= PREADY_LOW_FROM_EDGE ||
                   (after_reset && preset_high_edges > 0 && preset_high_edges < PREADY_HIGH_AFTER_EDGE);
    high_expected = after_reset && preset_high_edges >= PREADY_HIGH_AFTER_EDGE;
    if (low_expected && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b after %0d rising edges of pclk with presetn low and %0d with it high, expected low",
                     apb_pready, preset_low_edges > 0 ? preset_low_edges : preset_last_low_run, preset_high_edges));
    end
    if (high_expected && apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready %b %0d rising edges of pclk after presetn rose, expected high", apb_pready,
                     preset_high_edges));
    end
  end

  // Drive on the falling edge, sample just before the rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, input bit may_wait);
    int waits;
    bit ready;
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD_NS / 2.0 - APB_SAMPLE_LEAD_NS);
      ready = apb_pready === 1'b1;
      read_data = apb_prdata;
      slave_error = apb_pslverr === 1'b1;
      @(posedge pclk);
      if (ready) break;
      waits++;
      if (waits > APB_MAX_WAITS) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    if (waits > 0 && !may_wait) begin
      fail($sformatf("APB access to %h took %0d wait cycles, expected two cycles", address, waits));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] unused;
    bit slave_error;
    apb_access(1'b1, address, value, unused, slave_error, 1'b0);
    if (slave_error != expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", value, address, slave_error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error);
    bit slave_error;
    apb_access(1'b0, address, 32'h0, value, slave_error, 1'b0);
    if (slave_error != expect_error) begin
      fail($sformatf("read of %h: pslverr %b, expected %b", address, slave_error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value, 1'b0);
    if (value !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
    end
  endtask

  // An access that starts in the first pclk cycle after a reset and may wait for apb_pready
  task automatic first_access_after_reset();
    logic [31:0] value;
    bit slave_error;
    apb_access(1'b0, ADDR_ID, 32'h0, value, slave_error, 1'b1);
    if (value !== ID_VALUE || slave_error) begin
      fail($sformatf("first access after pclk reset: ID %h, pslverr %b", value, slave_error));
    end
  endtask

  // A write to FRAME_CFG set up while presetn is low waits in its access phase. apb_pready first
  // rises after the third rising edge of pclk with presetn high, so the write completes at the
  // fourth and then takes effect.
  task automatic write_during_preset(input int value);
    logic [31:0] unused;
    bit slave_error;
    fork
      pulse_preset(PRESET_CYCLES);
      begin
        wait (preset_low_edges >= PREADY_LOW_FROM_EDGE);
        $display("cycle %0d: FRAME_CFG <- %h set up while presetn is low", cycle, value & CFG_MASK);
        settled = 1'b0;
        programmed_value = value & CFG_MASK;
        apb_access(1'b1, ADDR_FRAME_CFG, value, unused, slave_error, 1'b1);
        if (preset_high_edges != PREADY_HIGH_AFTER_EDGE + 1 || slave_error) begin
          fail($sformatf("write set up in pclk reset completed at rising edge %0d after presetn rose, pslverr %b; expected edge %0d",
                         preset_high_edges, slave_error, PREADY_HIGH_AFTER_EDGE + 1));
        end
      end
    join
    apb_expect(ADDR_FRAME_CFG, value & CFG_MASK, "FRAME_CFG after a write that waited through a pclk reset");
    wait_applied();
  endtask

  // Settings: unknown from a write until APPLIED reads 1
  task automatic cfg_write(input int value);
    settled = 1'b0;
    programmed_value = value & CFG_MASK;
    apb_write(ADDR_FRAME_CFG, value, 1'b0);
  endtask

  task automatic wait_applied();
    logic [31:0] value;
    for (int i = 0; i < APPLIED_POLLS; i++) begin
      apb_read(ADDR_CFG_STATE, value, 1'b0);
      if (value[0] === 1'b1) begin
        settled_value = programmed_value;
        settled = 1'b1;
        return;
      end
    end
    fail($sformatf("CFG_STATE.APPLIED still 0 after %0d reads (FRAME_CFG %h)", APPLIED_POLLS, programmed_value));
  endtask

  task automatic wait_status(input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int i = 0; i < STATUS_POLLS; i++) begin
      apb_read(ADDR_STATUS, value, 1'b0);
      if (value == expected) return;
      if ((value & ~expected) != 0) begin
        fail($sformatf("%s: STATUS %h, expected %h", what, value, expected));
        return;
      end
    end
    fail($sformatf("%s: STATUS never reached %h", what, expected));
  endtask

  // Settings service: program each frame's setting before its first beat is offered
  initial begin
    int next_frame;
    int wanted;
    forever begin
      @(negedge pclk);
      if (auto_cfg && streams_on && rst_n === 1'b1) begin
        next_frame = (sym_beat + SYM_BEATS - 1) / SYM_BEATS;
        if (next_frame < frames_limit) begin
          wanted = cfg_a[next_frame] & CFG_MASK;
          if (!(settled && settled_value == wanted)) begin
            cfg_write(wanted);
            wait_applied();
          end
        end
      end
    end
  end

  // Resets

  task automatic pulse_rst(input int cycles, input int frames_after);
    next_frames_limit = frames_after;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_preset(input int cycles);
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    settled = 1'b0;
    programmed_value = CFG_RESET;
    repeat (cycles) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  // Both resets at once, released together
  task automatic pulse_both(input int frames_after);
    next_frames_limit = frames_after;
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    settled = 1'b0;
    programmed_value = CFG_RESET;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (PRESET_CYCLES) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    rst_n = 1'b1;
  endtask

  // Case loading

  function automatic bit case_file_exists(string name);
    int handle;
    handle = $fopen({"tests/cases/", case_name, "/", name}, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input bit with_b);
    string base;
    base = {"tests/cases/", case_name, "/"};
    if (!case_file_exists("frames.hex")) begin
      fail($sformatf("case %s not found under tests/cases", case_name));
      finish_run();
    end
    $readmemh({base, "frames.hex"}, frames_word);
    case_frames = frames_word[0];
    if (case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s: %0d frames, the bench holds 1 to %0d", case_name, case_frames, MAX_FRAMES));
      finish_run();
    end
    $readmemh({base, "cfg.hex"}, cfg_a, 0, case_frames - 1);
    $readmemh({base, "sym.hex"}, sym_mem, 0, case_frames * SYM_BEATS - 1);
    $readmemh({base, "pri.hex"}, pri_mem, 0, case_frames * PRI_BEATS - 1);
    $readmemh({base, "fp.hex"}, fp_a, 0, case_frames * ROWS - 1);
    $readmemh({base, "fb.hex"}, fb_a, 0, case_frames * ROWS - 1);
    have_b = 1'b0;
    if (with_b) begin
      if (!case_file_exists("cfg_b.hex")) begin
        fail($sformatf("case %s has no setting B (cfg_b.hex, fp_b.hex, fb_b.hex)", case_name));
        finish_run();
      end
      $readmemh({base, "cfg_b.hex"}, cfg_b, 0, case_frames - 1);
      $readmemh({base, "fp_b.hex"}, fp_b, 0, case_frames * ROWS - 1);
      $readmemh({base, "fb_b.hex"}, fb_b, 0, case_frames * ROWS - 1);
      have_b = 1'b1;
    end
    $display("case %s: %0d frames, setting A %h%s", case_name, case_frames, cfg_a[0],
             have_b ? $sformatf(", setting B %h", cfg_b[0]) : "");
  endtask

  // Run control

  task automatic start_streams(input int frames);
    frames_limit = frames;
    next_frames_limit = frames;
    sym_beat_limit = frames * SYM_BEATS;
    pri_beat_limit = frames * PRI_BEATS;
    last_ext_cycle = cycle;
    streams_on = 1'b1;
  endtask

  // Wait until every beat of the current frames has come out in both passes
  task automatic wait_streams_done();
    forever begin
      @(posedge clk);
      if (fp_count == frames_limit * ROWS && fb_count == frames_limit * ROWS &&
          sym_beat == sym_beat_limit && pri_beat == pri_beat_limit) break;
      if (cycle - last_ext_cycle > STALL_WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no extrinsic beat for %0d cycles (symbols %0d, priors %0d, first pass %0d, feedback %0d)",
                       STALL_WATCHDOG_CYCLES, sym_beat, pri_beat, fp_count, fb_count));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_symbol_beat(input int beat);
    while (sym_beat < beat) @(posedge clk);
  endtask

  // Window throughput: symbols completing the feedback pass per 1,000 cycles
  function automatic int window_rate();
    int beats;
    beats = (WINDOW_LAST_FRAME - WINDOW_FIRST_FRAME + 1) * ROWS;
    if (window_start < 0 || window_end <= window_start) return -1;
    return (1000 * ROW_SYMBOLS * (beats - 1)) / (window_end - window_start);
  endfunction

  task automatic finish_run();
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (finished) return;
    $display("cycles %0d, frames checked: %0d only A, %0d only B, %0d both; longest symbol stall %0d cycles",
             cycle, frames_only_a, frames_only_b, frames_both, sym_stall_max);
    if (ready_resets > 0) begin
      $display("sym_ready rose at most %0.1f ns after the release in %0d clk resets with presetn high",
               ready_worst_ns, ready_resets);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
    forever @(posedge clk);
  endtask

  // No framing error in clean traffic
  task automatic expect_status_clear();
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clean traffic");
  endtask

  // Tests

  // From an unknown start the pclk side may hold a request until its own reset acts, so rst_n is
  // released only after presetn has been low for its minimum length
  task automatic initial_reset();
    repeat (50) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    // No settings transfer can arrive while pclk is in reset, so symbols wait
    while (cycle < 100) begin
      @(posedge clk);
      if (sym_ready !== 1'b0) fail("sym_ready high before the first settings transfer");
    end
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  task automatic require_frames(input int frames);
    if (case_frames < frames) begin
      fail($sformatf("test %s needs %0d frames, case %s has %0d", test_name, frames, case_name, case_frames));
      finish_run();
    end
  endtask

  task automatic report_rate(input bit as_figure, output int rate);
    rate = window_rate();
    if (rate < 0) begin
      fail("throughput window not seen");
      return;
    end
    $display("feedback beats of frames %0d to %0d: %0d cycles, %0d symbols per 1000 cycles",
             WINDOW_FIRST_FRAME, WINDOW_LAST_FRAME, window_end - window_start, rate);
    if (!eager) begin
      $display("decoder round trip measured %0d to %0d cycles (set %0d)", roundtrip_min, roundtrip_max, roundtrip);
    end
    if (as_figure) $display("FIGURE sym_per_kcycle %0d", rate);
  endtask

  task automatic test_workload();
    int rate;
    require_frames(WINDOW_LAST_FRAME + 1);
    auto_cfg = 1'b1;
    start_streams(case_frames);
    wait_streams_done();
    report_rate(1'b1, rate);
    if (rate >= 0 && rate < FULL_RATE_SYM_PER_KCYCLE) begin
      fail($sformatf("throughput %0d below %0d symbols per 1000 cycles (Sorong-DMAP interface, section 2.4)",
                     rate, FULL_RATE_SYM_PER_KCYCLE));
    end
    expect_status_clear();
  endtask

  task automatic test_stalls();
    auto_cfg = 1'b1;
    start_streams(case_frames);
    wait_streams_done();
    $display("decoder round trip measured %0d to %0d cycles", roundtrip_min, roundtrip_max);
    expect_status_clear();
  endtask

  task automatic test_slow_decoder();
    int rate;
    require_frames(WINDOW_LAST_FRAME + 1);
    auto_cfg = 1'b1;
    start_streams(case_frames);
    wait_streams_done();
    report_rate(1'b0, rate);
    if (rate >= FULL_RATE_SYM_PER_KCYCLE) begin
      fail($sformatf("round trip %0d beyond R_max %0d still gives full rate (%0d)", roundtrip, rmax, rate));
    end
    if (over >= 100 && sym_stall_max < over / 2) begin
      fail($sformatf("longest symbol stall %0d cycles, expected at least %0d with the round trip %0d cycles over R_max",
                     sym_stall_max, over / 2, over));
    end
    expect_status_clear();
  endtask

  task automatic test_roundtrip();
    int rate;
    require_frames(WINDOW_LAST_FRAME + 1);
    auto_cfg = 1'b1;
    start_streams(case_frames);
    wait_streams_done();
    report_rate(1'b1, rate);
    if (rate >= 0 && rate < FULL_RATE_SYM_PER_KCYCLE) begin
      fail($sformatf("round trip R_max = %0d gives %0d symbols per 1000 cycles, below full rate",
                     roundtrip, rate));
    end
    expect_status_clear();
  endtask

  task automatic test_extremes();
    auto_cfg = 1'b1;
    start_streams(case_frames);
    wait_streams_done();
    expect_status_clear();
  endtask

  // Writes of FRAME_CFG land at several points of frames; each frame keeps one setting
  task automatic test_reconfig();
    int setting_a;
    int setting_b;
    int stuck_beats;
    setting_a = cfg_a[0] & CFG_MASK;
    setting_b = cfg_b[0] & CFG_MASK;
    require_frames(6);
    cfg_write(setting_a);
    wait_applied();

    // Frame 2's last prior group waits for the test, so frame 2's feedback and, by the ring rule,
    // frame 4's first pass stop at row 124. The egress then takes beats only until two credits
    // are left for that point.
    hold_frame = 2;
    hold_group = GROUPS - 1;
    stuck_beats = (4 * ROWS + hold_group * GROUP_ROWS) + (2 * ROWS + hold_group * GROUP_ROWS);
    ext_transfer_limit = stuck_beats - CREDITS + 2;
    start_streams(case_frames);

    // Two writes in a row in frame 0: the later one wins
    wait_symbol_beat(120);
    $display("cycle %0d: FRAME_CFG <- B then A in frame 0", cycle);
    cfg_write(setting_b);
    cfg_write(setting_a);
    wait_applied();

    // Write landing shortly before the boundary of frame 2
    wait_symbol_beat(SYM_BEATS + 200);
    $display("cycle %0d: FRAME_CFG <- B late in frame 1", cycle);
    cfg_write(setting_b);
    wait_applied();

    // Write closer still to the boundary of frame 3
    wait_symbol_beat(2 * SYM_BEATS + 236);
    $display("cycle %0d: FRAME_CFG <- A just before frame 3", cycle);
    cfg_write(setting_a);
    wait_applied();

    // Ring full across the boundary of frame 4: frame 1's last prior group comes late, so the
    // last rows of frame 3 wait and the skid fills up to the boundary
    wait_symbol_beat(4 * SYM_BEATS - 16);
    for (int i = 0; i < 2000 && !(sym_valid === 1'b1 && sym_stall > 30); i++) @(posedge clk);
    if (sym_stall <= 30) fail("symbols never stalled with frame 1's last priors held back");
    $display("cycle %0d: FRAME_CFG <- B while symbols stall at beat %0d (ring full)", cycle, sym_beat);
    cfg_write(setting_b);
    wait_applied();

    // Egress blocked across the boundary of frame 5 while frame 2's last feedback rows wait
    // (Sorong-DMAP specification, section 5.8). Once frame 2's last group arrives, the two credits
    // left issue frame 2's feedback row 124 and frame 4's first-pass row 124. Frame 4's last
    // beats then enter, and frame 5's first beat waits with frame 2's rows 125 to 127 unissued.
    while (fp_count + fb_count < ext_transfer_limit) begin
      @(posedge clk);
      if (cycle - last_ext_cycle > STALL_WATCHDOG_CYCLES) begin
        fail($sformatf("egress stopped at beat %0d before beat %0d", fp_count + fb_count, ext_transfer_limit));
        finish_run();
      end
    end
    wait_cycles(SETTLE_CYCLES);
    if (sym_beat >= 5 * SYM_BEATS) begin
      fail($sformatf("frame 4 complete (%0d symbol beats) while frame 2's last prior group was held back", sym_beat));
    end
    $display("cycle %0d: egress stopped after beat %0d, frame 2's last prior group sent", cycle, fp_count + fb_count);
    hold_frame = -1;
    for (int i = 0; i < SETTLE_CYCLES && sym_beat < 5 * SYM_BEATS; i++) @(posedge clk);
    wait_cycles(SETTLE_CYCLES);
    if (sym_beat != 5 * SYM_BEATS || sym_valid !== 1'b1) begin
      fail($sformatf("expected frame 5's first beat offered and waiting, symbol beat %0d, sym_valid %b", sym_beat, sym_valid));
    end
    $display("cycle %0d: frame 5's first beat waits, FRAME_CFG <- A", cycle);
    cfg_write(setting_a);
    wait_applied();
    if (sym_beat != 5 * SYM_BEATS) begin
      fail($sformatf("frame 5's first beat taken before APPLIED (symbol beat %0d)", sym_beat));
    end

    // No beat from this position on can have been issued yet
    watch_feedback = 2 * ROWS + ROWS - 1;
    watch_first_position = fp_count + fb_count + CREDITS;
    $display("cycle %0d: setting applied, egress released; frame 2's feedback row 127 must leave as beat %0d or later",
             cycle, watch_first_position);
    ext_transfer_limit = -1;

    wait_streams_done();
    if (frames_only_a == 0 || frames_only_b == 0) begin
      fail($sformatf("expected frames under both settings, saw %0d only A and %0d only B", frames_only_a, frames_only_b));
    end
    expect_status_clear();
  endtask

  // rst_n alone: mid-frame with transfers pending, then across settings transfers
  task automatic test_reset();
    int programmed;
    int other;
    int offsets [10];
    programmed = cfg_a[0] & CFG_MASK;
    other = cfg_b[0] & CFG_MASK;
    if (programmed == (CFG_RESET & CFG_MASK)) begin
      programmed = cfg_b[0] & CFG_MASK;
      other = cfg_a[0] & CFG_MASK;
    end
    offsets = '{0, 4, 9, 15, 22, 30, 39, 49, 60, 75};
    require_frames(3);
    cfg_write(programmed);
    wait_applied();
    eager = 1'b1;
    start_streams(case_frames);

    // Mid-frame, with ext_ready low so that beats wait on both sides
    wait_symbol_beat(SYM_BEATS + 90);
    ext_block = 1'b1;
    wait_cycles(25);
    $display("cycle %0d: rst_n pulse at symbol beat %0d with ext_ready low", cycle, sym_beat);
    pulse_rst(RST_CYCLES, 2);
    ext_block = 1'b0;
    wait_streams_done();

    // Across the settings transfer that follows a write
    for (int i = 0; i < 10; i++) begin
      int value;
      value = (i % 2 == 0) ? other : programmed;
      start_streams_continue(case_frames);
      wait_cycles(50 + 37 * i);
      cfg_write(value);
      $display("cycle %0d: FRAME_CFG <- %h, rst_n pulse %0d cycles later", cycle, value, offsets[i]);
      fork
        wait_applied();
        begin
          wait_cycles(offsets[i]);
          pulse_rst(RST_CYCLES, 1);
        end
      join
      wait_streams_done();
    end

    // Minimum length in every cycle of the transfer, from random traffic
    sweep_rst(other, programmed);
    expect_status_clear();
  endtask

  // Continue the current epoch with more frames
  task automatic start_streams_continue(input int frames);
    frames_limit = frames;
    next_frames_limit = frames;
    sym_beat_limit = frames * SYM_BEATS;
    pri_beat_limit = frames * PRI_BEATS;
    last_ext_cycle = cycle;
  endtask

  // Sweeps of minimum-length resets
  // Traffic between the resets is random, so each reset starts from a state
  // that the previous traffic left. After each reset the bench offers symbol
  // beat 0 from the first cycle (it is held through the reset), and the
  // first rows come out in both passes, checked against the model.

  // More random traffic in the current epoch, so that the next reset lands mid-traffic
  task automatic extend_traffic();
    int rows;
    rows = 1 + int'(draw() % 6);
    sym_beat_limit = sym_beat + 2 * rows < SYM_BEATS ? sym_beat + 2 * rows : SYM_BEATS;
    pri_beat_limit = GROUP_BEATS * ((sym_beat_limit / 2 + GROUP_ROWS - 1) / GROUP_ROWS);
    if (pri_beat_limit > PRI_BEATS) pri_beat_limit = PRI_BEATS;
    wait_cycles(int'(draw() % 8));
  endtask

  // The rows sent after a reset, in both passes
  task automatic wait_sweep_rows();
    last_ext_cycle = cycle;
    while (fp_count < sweep_rows || fb_count < sweep_rows) begin
      @(posedge clk);
      if (cycle - last_ext_cycle > STALL_WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %0d first-pass and %0d feedback rows of %0d after the reset",
                       fp_count, fb_count, sweep_rows));
        finish_run();
      end
    end
  endtask

  task automatic start_sweep();
    sweep_rows = SWEEP_ROWS;
    sym_percent = SWEEP_TRAFFIC_PERCENT;
    pri_percent = SWEEP_TRAFFIC_PERCENT;
    ext_percent = SWEEP_TRAFFIC_PERCENT;
    eager = 1'b1;
  endtask

  // rst_n alone at its minimum length, in every clk cycle of the settings transfer
  task automatic sweep_rst(input int first_value, input int second_value);
    int value;
    start_sweep();
    $display("cycle %0d: rst_n for %0d cycles at each of %0d clk cycles after a FRAME_CFG write",
             cycle, RST_CYCLES, TRANSFER_SWEEP_CLK_CYCLES);
    for (int offset = 0; offset < TRANSFER_SWEEP_CLK_CYCLES; offset++) begin
      value = (offset % 2 == 0) ? first_value : second_value;
      extend_traffic();
      cfg_write(value);
      fork
        wait_applied();
        begin
          wait_cycles(offset);
          pulse_rst(RST_CYCLES, 1);
        end
      join
      wait_sweep_rows();
    end
    $display("cycle %0d: rst_n sweep done", cycle);
  endtask

  // Both resets asserted in one clk cycle, each for its minimum length
  // This is no power-up: rst_n rises while presetn is still low, and the clk
  // side may take the transfer that was under way.
  task automatic pulse_both_minimum();
    next_frames_limit = 1;
    @(posedge clk);
    #(period_ns * 0.3);
    presetn = 1'b0;
    rst_n = 1'b0;
    settled = 1'b0;
    programmed_value = CFG_RESET;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        #1.0;
        presetn = 1'b1;
      end
    join
  endtask

  // Both resets together in every pclk cycle of the settings transfer
  task automatic sweep_both(input int value);
    start_sweep();
    $display("cycle %0d: rst_n and presetn together at each of %0d pclk cycles after a FRAME_CFG write",
             cycle, TRANSFER_SWEEP_PCLK_CYCLES);
    for (int offset = 0; offset < TRANSFER_SWEEP_PCLK_CYCLES; offset++) begin
      extend_traffic();
      cfg_write(value);
      repeat (offset) @(posedge pclk);
      pulse_both_minimum();
      first_access_after_reset();
      apb_expect(ADDR_FRAME_CFG, CFG_RESET, "FRAME_CFG after both resets");
      wait_applied();
      wait_sweep_rows();
    end
    $display("cycle %0d: sweep of both resets done", cycle);
  endtask

  // presetn alone mid-traffic, then both resets together
  task automatic test_preset();
    int programmed;
    for (int f = 0; f < case_frames; f++) begin
      if ((cfg_b[f] & CFG_MASK) != (CFG_RESET & CFG_MASK)) begin
        fail($sformatf("case %s: setting B of frame %0d is %h; the preset run needs B = %h (reset value)",
                       case_name, f, cfg_b[f], CFG_RESET));
        finish_run();
      end
    end
    require_frames(5);
    programmed = cfg_a[0] & CFG_MASK;
    cfg_write(programmed);
    wait_applied();
    start_streams(case_frames);

    // A framing error so that STATUS holds a bit
    sym_flip[0] = 40;
    wait_symbol_beat(41);
    wait_status(32'h1, "framing error before pclk reset");
    sym_flip[0] = -1;

    // presetn alone, mid frame 1
    wait_symbol_beat(SYM_BEATS + 100);
    $display("cycle %0d: presetn pulse at symbol beat %0d", cycle, sym_beat);
    pulse_preset(PRESET_CYCLES);
    first_access_after_reset();
    apb_expect(ADDR_FRAME_CFG, CFG_RESET, "FRAME_CFG after pclk reset");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after pclk reset");
    wait_applied();
    $display("cycle %0d: reset value of FRAME_CFG applied", cycle);

    // presetn alone at each pclk cycle of the settings transfer that follows a write,
    // after a few APB reads
    for (int i = 0; i < TRANSFER_SWEEP_PCLK_CYCLES; i++) begin
      for (int j = int'(draw() % 3); j > 0; j--) begin
        apb_expect(ADDR_ID, ID_VALUE, "ID before a pclk reset");
      end
      cfg_write(programmed);
      repeat (i) @(posedge pclk);
      $display("cycle %0d: FRAME_CFG <- %h, presetn pulse %0d pclk cycles later", cycle, programmed, i);
      pulse_preset(PRESET_CYCLES);
      first_access_after_reset();
      apb_expect(ADDR_FRAME_CFG, CFG_RESET, "FRAME_CFG after pclk reset");
      wait_applied();
    end

    // presetn alone with a write that starts in the reset and completes after it
    write_during_preset(programmed);

    // Both resets together, once frame 4 is checked and frame 5 is in flight
    while (fb_count < 5 * ROWS) @(posedge clk);
    $display("cycle %0d: rst_n and presetn pulse together at symbol beat %0d", cycle, sym_beat);
    pulse_both(2);
    first_access_after_reset();
    wait_applied();
    wait_streams_done();
    if (frames_only_b == 0) begin
      fail("no frame used the reset value of FRAME_CFG after a pclk reset");
    end
    expect_status_clear();

    // Both resets at their minimum lengths in every pclk cycle of the transfer
    sweep_both(programmed);
    expect_status_clear();
  endtask

  // Registers, reset values, RW1C, read-only writes, errors
  task automatic test_apb();
    logic [31:0] value;
    bit slave_error;
    logic [11:0] unmapped [5];
    logic [11:0] unaligned [8];
    unmapped = '{12'h010, 12'h014, 12'h100, 12'h800, 12'hFFC};
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00D};

    // Reset values while the clk domain is still in reset
    apb_expect(ADDR_ID, ID_VALUE, "ID reset value");
    apb_expect(ADDR_FRAME_CFG, CFG_RESET, "FRAME_CFG reset value");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    apb_expect(ADDR_CFG_STATE, 32'h0, "CFG_STATE while clk is in reset");
    rst_n = 1'b1;

    // FRAME_CFG: unused bits read 0, APPLIED follows the transfer
    cfg_write(32'hFFFFFFFF);
    apb_expect(ADDR_CFG_STATE, 32'h0, "CFG_STATE right after a write");
    apb_expect(ADDR_FRAME_CFG, CFG_MASK, "FRAME_CFG after writing all ones");
    wait_applied();
    cfg_write(32'h00000A05);
    wait_applied();
    apb_expect(ADDR_FRAME_CFG, 32'h00000A05, "FRAME_CFG read back");

    // The symbol beats below make one row, checked against the case
    cfg_write(cfg_a[0]);
    wait_applied();

    // Read-only registers ignore writes without an error
    apb_write(ADDR_ID, 32'h0, 1'b0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_CFG_STATE, 32'h0, 1'b0);
    apb_expect(ADDR_CFG_STATE, 32'h1, "CFG_STATE after a write");

    // STATUS: RW1C on each bit
    apb_write(ADDR_STATUS, 32'h3, 1'b0);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones while clear");
    sym_flip[0] = 0;
    start_streams(1);
    sym_beat_limit = 1;
    pri_beat_limit = 0;
    wait_status(32'h1, "sym_last on symbol beat 0");
    apb_write(ADDR_STATUS, 32'h2, 1'b0);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after clearing the other bit");
    apb_write(ADDR_STATUS, 32'h0, 1'b0);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'h1, 1'b0);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing SYM_FRAMING");
    eager = 1'b1;
    pri_flip[0] = 0;
    pri_beat_limit = 1;
    wait_status(32'h2, "pri_last on prior beat 0");
    apb_write(ADDR_STATUS, 32'h1, 1'b0);
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after clearing the other bit");
    apb_write(ADDR_STATUS, 32'h2, 1'b0);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing PRI_FRAMING");

    // Unmapped and unaligned addresses: error, read 0, write nothing
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("unmapped read of %h gave %h", unmapped[i], value));
      apb_write(unmapped[i], 32'hFFFFFFFF, 1'b1);
    end
    foreach (unaligned[i]) begin
      apb_read(unaligned[i], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("unaligned read of %h gave %h", unaligned[i], value));
      apb_write(unaligned[i], 32'hFFFFFFFF, 1'b1);
    end
    apb_expect(ADDR_FRAME_CFG, cfg_a[0] & CFG_MASK, "FRAME_CFG after unmapped and unaligned writes");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after unmapped and unaligned writes");

    // pclk reset: a pending error is cleared, registers return to reset values
    sym_flip[1] = 1;
    sym_beat_limit = 2;
    wait_status(32'h1, "sym_last on symbol beat 1");
    pulse_preset(PRESET_CYCLES);
    first_access_after_reset();
    apb_expect(ADDR_FRAME_CFG, CFG_RESET, "FRAME_CFG after pclk reset");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after pclk reset");
    wait_applied();

    // An access that starts in pclk reset completes only after it
    write_during_preset(32'h00000A05);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write that waited through a pclk reset");

    // APPLIED across storms of clk resets
    storm_settings();
  endtask

  // Index of the rising edge of pclk at the current time
  function automatic int pclk_edge_now();
    return int'(($realtime - PCLK_PHASE_NS) / PCLK_PERIOD_NS);
  endfunction

  // Wait for the edge of clk cycle `target`, then step off the edge
  task automatic wait_until_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
  endtask

  // A framing event after a minimum-length clk reset that hit a status transfer
  // Specification, section 7.3: no event is lost. A symbol beat with sym_last
  // wrong starts a status transfer; the reset's first low edge follows it by
  // each offset of one pclk period; a prior beat with pri_last wrong then
  // transfers at each of the first STATUS_EVENT_EDGES edges at which a prior
  // beat can. PRI_FRAMING must reach STATUS. SYM_FRAMING, whose transfer the
  // reset interrupted, may or may not (section 8.3).
  task automatic sweep_status_after_rst();
    logic [31:0] value;
    int release_cycle_now;
    int event_time_ns;
    real release_time_ns;
    real earliest_ns;
    real sample_time_ns;
    real worst_early_margin_ns;
    int latency_pclk;
    int worst_latency_pclk;
    int sym_seen;
    int waited;
    bit found;
    worst_latency_pclk = 0;
    worst_early_margin_ns = 1.0e9;
    sym_seen = 0;
    streams_on = 1'b0;
    eager = 1'b1;
    manual_pri_edge = -1;
    manual_sym_offer = 1'b0;
    manual_drive = 1'b1;
    pclk_half_ns = PCLK_DRIFT_PERIOD_NS / 2.0;
    $display("cycle %0d: status sweep, rst_n at %0d offsets after a SYM_FRAMING beat, PRI_FRAMING at edges %0d to %0d after the release",
             cycle, STATUS_RESET_OFFSETS, PRI_FIRST_EDGE, PRI_FIRST_EDGE + STATUS_EVENT_EDGES - 1);
    for (int offset = STATUS_RESET_FIRST_OFFSET; offset < STATUS_RESET_FIRST_OFFSET + STATUS_RESET_OFFSETS; offset++) begin
      for (int edge_index = PRI_FIRST_EDGE; edge_index < PRI_FIRST_EDGE + STATUS_EVENT_EDGES; edge_index++) begin
        apb_write(ADDR_STATUS, 32'h3, 1'b0);

        // A random start within one pclk period, so that each case meets
        // pclk at its own phase, which the drift then moves further
        wait_cycles(int'(draw() % STATUS_PHASE_CYCLES));

        // First event: a symbol beat, once the settings have arrived after the last reset
        manual_sym_taken = -1;
        manual_sym_offer = 1'b1;
        waited = 0;
        while (manual_sym_taken < 0) begin
          waited++;
          if (waited > MANUAL_WAIT_CYCLES) begin
            fail("status sweep: the symbol beat was not taken");
            finish_run();
          end
          wait_until_cycle(cycle + 1);
        end

        // The reset: its first low edge is `offset` edges after the beat
        wait_until_cycle(manual_sym_taken + offset - 1);
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        release_cycle_now = cycle;
        release_time_ns = $realtime;
        earliest_ns = release_time_ns + STATUS_GUARD_CYCLES * period_ns
                    + STATUS_SYNC_PCLK_PERIODS * PCLK_MIN_PERIOD_NS;

        // Second event: a prior beat at edge `edge_index` after the release
        manual_pri_taken = -1;
        manual_pri_edge = release_cycle_now + edge_index;
        wait_until_cycle(manual_pri_edge);
        event_time_ns = int'($realtime);
        if (manual_pri_taken != manual_pri_edge) begin
          fail($sformatf("status sweep: prior beat taken at edge %0d after the release, expected %0d",
                         manual_pri_taken - release_cycle_now, edge_index));
        end
        manual_pri_edge = -1;

        // PRI_FRAMING must arrive; nothing else may show
        found = 1'b0;
        for (int i = 0; i < STATUS_POLLS && !found; i++) begin
          apb_read(ADDR_STATUS, value, 1'b0);
          if ((value & ~32'h3) != 0 || $isunknown(value)) begin
            fail($sformatf("status sweep: STATUS %h", value));
          end
          if (value[1] === 1'b1) begin
            found = 1'b1;
            // apb_read returns on the falling edge after the completing
            // rising edge; prdata was sampled just before that rising edge
            sample_time_ns = $realtime - pclk_half_ns - APB_SAMPLE_LEAD_NS;
            if (sample_time_ns - earliest_ns < worst_early_margin_ns) begin
              worst_early_margin_ns = sample_time_ns - earliest_ns;
            end
            if (sample_time_ns < earliest_ns) begin
              fail($sformatf("status sweep: PRI_FRAMING in STATUS %.1f ns after the clk reset's release, before the 40-cycle wait and the synchronizer allow (%.1f ns)",
                             sample_time_ns - release_time_ns, earliest_ns - release_time_ns));
            end
            latency_pclk = (int'($realtime) - event_time_ns + int'(PCLK_PERIOD_NS) - 1) / int'(PCLK_PERIOD_NS);
            if (latency_pclk > worst_latency_pclk) worst_latency_pclk = latency_pclk;
            if (value[0] === 1'b1) sym_seen++;
          end
        end
        if (!found) begin
          fail($sformatf("status sweep: PRI_FRAMING at edge %0d after a clk reset %0d cycles after a SYM_FRAMING beat never reached STATUS (%h)",
                         edge_index, offset, value));
        end
      end
    end
    manual_drive = 1'b0;
    pclk_half_ns = PCLK_PERIOD_NS / 2.0;
    $display("cycle %0d: status sweep done: %0d cases, PRI_FRAMING read within %0d pclk cycles of its beat, SYM_FRAMING also in %0d",
             cycle, STATUS_RESET_OFFSETS * STATUS_EVENT_EDGES, worst_latency_pclk, sym_seen);
    $display("cycle %0d: status sweep: PRI_FRAMING first read at least %.1f ns after the earliest time that the 40-cycle wait allows",
             cycle, worst_early_margin_ns);
  endtask

  // A FRAME_CFG write, then CFG_STATE read in every access after it
  // The write completes at pclk edge W. The reads follow back to back, each a
  // setup and an access phase, so they complete at W + 2, W + 4 and so on; with
  // `idle` set, one idle cycle first moves them to W + 3, W + 5 and so on.
  // APPLIED must read 0 at every read before W + APPLIED_FIRST_READ_EDGE, and
  // must read 1 within APPLIED_READS reads. Returns the edge of the first 1.
  task automatic write_then_read_applied(input int value, input bit idle, output int applied_edge);
    int write_edge;
    int read_edge;
    bit ready;
    logic [31:0] read_data;
    int waits;
    wait (!apb_busy);
    apb_busy = 1'b1;
    settled = 1'b0;
    programmed_value = value & CFG_MASK;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_FRAME_CFG;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD_NS / 2.0 - APB_SAMPLE_LEAD_NS);
      ready = apb_pready === 1'b1;
      @(posedge pclk);
      if (ready) break;
      waits++;
      if (waits > APB_MAX_WAITS) begin
        fail("FRAME_CFG write never completed");
        finish_run();
      end
      @(negedge pclk);
    end
    write_edge = pclk_edge_now();
    applied_edge = -1;
    @(negedge pclk);
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_CFG_STATE;
    if (idle) begin
      apb_psel = 1'b0;
      @(negedge pclk);
      apb_psel = 1'b1;
    end
    for (int i = 0; i < APPLIED_READS && applied_edge < 0; i++) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      #(PCLK_PERIOD_NS / 2.0 - APB_SAMPLE_LEAD_NS);
      ready = apb_pready === 1'b1;
      read_data = apb_prdata;
      @(posedge pclk);
      if (!ready) begin
        fail("CFG_STATE read waited, expected two cycles");
        finish_run();
      end
      read_edge = pclk_edge_now() - write_edge;
      if (read_data[0] === 1'b1) begin
        applied_edge = read_edge;
        if (read_edge < APPLIED_FIRST_READ_EDGE) begin
          fail($sformatf("CFG_STATE.APPLIED read 1 at edge W + %0d after a FRAME_CFG write, before any transfer begun after it can complete",
                         read_edge));
        end
      end else if (read_data[0] !== 1'b0) begin
        fail($sformatf("CFG_STATE.APPLIED read %b", read_data[0]));
      end
      @(negedge pclk);
      apb_penable = 1'b0;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    if (applied_edge < 0) begin
      fail($sformatf("CFG_STATE.APPLIED still 0 %0d reads after a FRAME_CFG write", APPLIED_READS));
    end else begin
      settled_value = programmed_value;
      settled = 1'b1;
    end
  endtask

  // FRAME_CFG writes before any clk reset and after storms of minimum-length
  // clk resets (specification, section 7.2: APPLIED is 0 from the write until
  // a transfer begun after it has completed)
  task automatic storm_settings();
    int value;
    int pulses;
    int applied_edge;
    int first_before [2];
    int first_after [2];
    streams_on = 1'b0;
    first_before = '{1 << 30, 0};
    first_after = '{1 << 30, 0};
    for (int i = 0; i < STORM_WRITES; i++) begin
      value = (i % 2 == 0) ? 32'h00000A05 : (cfg_a[0] & CFG_MASK);
      write_then_read_applied(value, i % 4 >= 2, applied_edge);
      if (applied_edge >= 0 && applied_edge < first_before[0]) first_before[0] = applied_edge;
      if (applied_edge > first_before[1]) first_before[1] = applied_edge;
    end
    for (int i = 0; i < STORM_WRITES; i++) begin
      pulses = STORM_MIN_PULSES + int'(draw() % (STORM_MAX_PULSES - STORM_MIN_PULSES + 1));
      for (int p = 0; p < pulses; p++) begin
        pulse_rst(RST_CYCLES, 0);
        wait_cycles(1 + int'(draw() % STORM_MAX_GAP_CYCLES));
      end
      value = (i % 2 == 0) ? 32'h00000A05 : (cfg_a[0] & CFG_MASK);
      write_then_read_applied(value, i % 4 >= 2, applied_edge);
      if (applied_edge >= 0 && applied_edge < first_after[0]) first_after[0] = applied_edge;
      if (applied_edge > first_after[1]) first_after[1] = applied_edge;
    end
    $display("cycle %0d: APPLIED first read 1 at W + %0d to W + %0d in %0d writes before clk resets, W + %0d to W + %0d in %0d after storms",
             cycle, first_before[0], first_before[1], STORM_WRITES, first_after[0], first_after[1], STORM_WRITES);
    apb_expect(ADDR_FRAME_CFG, value & CFG_MASK, "FRAME_CFG after the storms");
  endtask

  // Misplaced sym_last and pri_last: sticky bits, unchanged beat counts
  task automatic test_framing();
    require_frames(5);
    auto_cfg = 1'b1;
    sym_flip[0] = SYM_BEATS + 100;
    pri_flip[0] = 2 * PRI_BEATS + PRI_BEATS - 1;
    sym_flip[1] = 4 * SYM_BEATS + SYM_BEATS - 1;
    pri_flip[1] = 4 * PRI_BEATS + 5;
    start_streams(5);

    wait_symbol_beat(SYM_BEATS);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a clean frame");

    wait_symbol_beat(SYM_BEATS + 101);
    wait_status(32'h1, "sym_last on beat 100 of frame 1");
    apb_write(ADDR_STATUS, 32'h2, 1'b0);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after clearing the other bit");
    apb_write(ADDR_STATUS, 32'h1, 1'b0);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing SYM_FRAMING");

    while (pri_beat <= pri_flip[0]) @(posedge clk);
    wait_status(32'h2, "pri_last missing on beat 223 of frame 2");
    apb_write(ADDR_STATUS, 32'h0, 1'b0);
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'h2, 1'b0);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing PRI_FRAMING");

    while (sym_beat <= sym_flip[1] || pri_beat <= pri_flip[1]) @(posedge clk);
    wait_status(32'h3, "sym_last missing in frame 4, pri_last early in frame 4");
    apb_write(ADDR_STATUS, 32'h3, 1'b0);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing both");

    wait_streams_done();
    expect_status_clear();

    // Events after a clk reset that hit a status transfer
    sweep_status_after_rst();
  endtask

  // Main

  initial begin
    // Bench state
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    streams_on = 1'b0;
    frames_limit = 0;
    next_frames_limit = 0;
    sym_beat_limit = 0;
    pri_beat_limit = 0;
    sym_beat = 0;
    pri_beat = 0;
    fp_count = 0;
    fb_count = 0;
    epoch = 0;
    ext_block = 1'b0;
    ext_transfer_limit = -1;
    ext_low_burst = 0;
    delay_frame = -1;
    delay_group = 0;
    delay_cycles = 0;
    hold_frame = -1;
    hold_group = 0;
    watch_feedback = -1;
    watch_first_position = 0;
    last_ext_cycle = 0;
    window_start = -1;
    window_end = -1;
    roundtrip_min = 1 << 30;
    roundtrip_max = 0;
    sym_stall = 0;
    sym_stall_max = 0;
    rst_low_edges = 0;
    clk_in_reset = 1'b0;
    restart_pending = 1'b0;
    ext_held = 1'b0;
    held_data = '0;
    held_pass = 1'b0;
    held_last = 1'b0;
    frames_only_a = 0;
    frames_only_b = 0;
    frames_both = 0;
    apb_busy = 1'b0;
    ready_waiting = 1'b0;
    ready_preset_seen = 1'b1;
    ready_rst_prev = 1'b0;
    ready_release_ns = -1.0;
    ready_worst_ns = 0.0;
    ready_resets = 0;
    manual_drive = 1'b0;
    manual_sym_offer = 1'b0;
    manual_sym_taken = -1;
    manual_pri_edge = -1;
    manual_pri_taken = -1;
    settled = 1'b1;
    settled_value = CFG_RESET & CFG_MASK;
    programmed_value = CFG_RESET & CFG_MASK;
    preset_low_edges = 0;
    preset_high_edges = 0;
    preset_last_low_run = 0;
    have_b = 1'b0;
    case_frames = 0;
    for (int i = 0; i < 4; i++) begin
      sym_flip[i] = -1;
      pri_flip[i] = -1;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_required[i] = -1;
      frame_accept_cycle[i] = 0;
      match_a[i] = 1'b0;
      match_b[i] = 1'b0;
      frame_failed[i] = 1'b0;
    end
    for (int i = 0; i < MAX_FRAMES * GROUPS; i++) begin
      release_cycle[i] = 0;
      early_cycle[i] = 0;
    end

    // Ports
    rst_n = 1'b0;
    presetn = 1'b0;
    sym_valid = 1'b0;
    sym_data = '0;
    sym_last = 1'b0;
    pri_valid = 1'b0;
    pri_data = '0;
    pri_last = 1'b0;
    ext_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Run settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h2545F491 ^ seed;
    if (random_state == 0) random_state = 1;
    rmax = RMAX_SPEC;
    if ($value$plusargs("rmax=%d", rmax)) begin
    end
    over = 200;
    if ($value$plusargs("over=%d", over)) begin
    end
    roundtrip = 256;
    sym_percent = 100;
    pri_percent = 100;
    ext_percent = 100;
    ext_bursts = 1'b0;
    eager = 1'b0;
    auto_cfg = 1'b0;
    sweep_rows = 0;
    case_name = "workload";
    case (test_name)
      "workload", "apb": begin
      end
      "stalls": begin
        roundtrip = 24;
        sym_percent = 70;
        pri_percent = 60;
        ext_percent = 65;
        ext_bursts = 1'b1;
      end
      "slow_decoder": begin
        roundtrip = rmax > 0 ? rmax + over : 512 + over;
      end
      "roundtrip": begin
        roundtrip = rmax;
      end
      "reconfig": begin
        case_name = "reconfig";
        roundtrip = 100;
        delay_frame = 1;
        delay_group = GROUPS - 1;
        delay_cycles = 700;
      end
      "extremes": begin
        case_name = "extremes";
        eager = 1'b1;
      end
      "reset": begin
        case_name = "reconfig";
        roundtrip = 100;
      end
      "preset": begin
        case_name = "preset";
        roundtrip = 100;
      end
      "framing": begin
        roundtrip = 100;
      end
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        finished = 1'b1;
        $finish;
        forever @(posedge clk);
      end
    endcase
    if ($value$plusargs("case=%s", case_name)) begin
    end
    if ($value$plusargs("roundtrip=%d", roundtrip)) begin
    end
    if (eager) begin
      $display("test %s, seed %0d, clk period %0.3f ns, priors sent ahead of their rows", test_name, seed,
               period_ns);
    end else begin
      $display("test %s, seed %0d, clk period %0.3f ns, decoder round trip %0d cycles", test_name, seed,
               period_ns, roundtrip);
    end
    if (test_name == "roundtrip" && rmax <= 0) begin
      fail("R_max unknown: the Sorong-DMAP specification, section 10, has no value and +rmax was not given");
      finish_run();
    end
    load_case(test_name == "reconfig" || test_name == "reset" || test_name == "preset");

    // Both resets from time 0, released apart
    if (test_name == "apb") begin
      @(posedge pclk);
      repeat (5) @(posedge pclk);
      #1.0;
      presetn = 1'b1;
      first_access_after_reset();
    end else begin
      initial_reset();
    end

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "slow_decoder": test_slow_decoder();
      "roundtrip": test_roundtrip();
      "reconfig": test_reconfig();
      "extremes": test_extremes();
      "reset": test_reset();
      "preset": test_preset();
      "apb": test_apb();
      "framing": test_framing();
      default: ;
    endcase
    finish_run();
  end

endmodule
