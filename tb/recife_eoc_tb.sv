`timescale 1ns/1ps

module recife_eoc_tb;

  localparam int REGIONS = 16;
  localparam int LINKS = 4;
  localparam int CROSSINGS = 4096;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int CASE_WORDS = 17;
  localparam int FRAME_WORDS_MAX = 134;
  localparam int ERRORS_MAX = 40;
  localparam realtime DRIVE_NS = 1.0;
  localparam realtime PCLK_HALF_NS = 25.0;
  localparam int STATUS_SAMPLE_CYCLES = 19;
  localparam int BIST_DONE_MARGIN = 10;

  // STATUS.done after mx_ready falls at the start of BIST: 1 + 16 + 6144 + 32 cycles
  // from bist_clear, which leaves the engine 3 cycles before mx_ready falls
  localparam int BIST_DONE_CYCLES = 6190;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LATENCY = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_ISOLATE = 12'h00C;
  localparam logic [11:0] ADDR_QUAD_RESET = 12'h010;
  localparam logic [11:0] ADDR_LINK_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h018;
  localparam logic [11:0] ADDR_LINK_TEST = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_BIST_PASS = 12'h044;
  localparam logic [11:0] ADDR_TRIGGERS = 12'h048;
  localparam logic [11:0] ADDR_FRAMES = 12'h04C;
  localparam logic [11:0] ADDR_APPLIED = 12'h050;

  localparam logic [31:0] FILLER = 32'hFFFF_FFFF;
  localparam logic [31:0] APPLIED_AT_RESET = 32'h00F0_F428;
  localparam logic [31:0] APPLIED_LINK_TEST = 32'h0200_0000;
  localparam int PATTERN_WORDS = 127;
  localparam int CONTEXTS = 6;
  localparam int LATENCY_MAX = 128 - 8 - 8 * CONTEXTS;
  localparam logic [31:0] ID_VALUE = 32'h4543_0100 | CONTEXTS;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [15:0]  mx_valid = '0;
  logic [511:0] mx_data = '0;
  wire  [15:0]  mx_ready;
  logic         ttc_trigger = 1'b0;
  logic         ttc_count_reset = 1'b0;
  wire  [63:0]  link_data;
  wire  [3:0]   link_valid;
  wire          link_phase;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [18:0]  scan_in = '0;
  wire  [18:0]  scan_out;

  recife_eoc dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .mx_valid       (mx_valid),
    .mx_data        (mx_data),
    .mx_ready       (mx_ready),
    .ttc_trigger    (ttc_trigger),
    .ttc_count_reset(ttc_count_reset),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .link_phase     (link_phase),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string   test_name = "workload";
  int      run_seed = 1;
  int      errors = 0;
  realtime clk_period = 6.25;
  bit      clk_running = 1'b1;
  longint  clk_cycle = 0;
  longint  align_cycle = -1;
  int      session = 0;
  longint  clk_reset_release_cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  // stimulus control
  bit          case_mode = 1'b0;
  bit          align_request = 1'b0;
  bit          traffic_on = 1'b0;
  int          traffic_start = 64;
  int unsigned traffic_seed = 32'h0000_0BE7;
  int          traffic_rate16 = 65536;
  logic [15:0] traffic_regions = 16'hFFFF;
  logic [15:0] pending_valid = '0;
  logic [31:0] pending_word [REGIONS];
  int          trigger_period = 0;
  longint      trigger_next = 0;
  longint      trigger_at [$];
  bit          raw_trigger_request = 1'b0;
  int          last_trigger_crossing = -1;
  int          triggers_sent = 0;
  int          sent_crossing [$];
  int          sent_id [$];
  int          id_offset_old = 0;
  int          id_offset_new = 0;
  int          id_change_from = 0;
  int          triggers_skipped = 0;
  int          lost_total = 0;
  int          lost_in_trailers = 0;
  longint      count_reset_at = -1;
  bit          double_pulse = 1'b0;
  bit          pulse_again = 1'b0;
  int          case_triggers_periodic = 0;
  int          case_triggers_second = 0;

  // case settings, in the order of the case file
  int unsigned case_seed;
  int          case_rate16;
  int          case_hit_start;
  int          case_hit_end;
  int          case_trig_mode;
  int          case_trig_start;
  int          case_trig_end;
  int          case_period;
  int          case_n_triggers;
  int          case_latency;
  int          case_window;
  int          case_links;
  int          case_isolate;
  int          case_cycles;
  int          case_trig2_start;
  int          case_trig2_period;
  int          case_trig2_count;
  logic [31:0] expect_words [EXPECT_WORDS];
  int          expect_offsets [$];
  int          expect_total = 0;

  // settings the bench believes in force
  int          latency_now = 40;
  int          window_now = 4;
  int          latency_other = -1;
  int          window_other = -1;
  logic [3:0]  links_now = 4'hF;
  logic [15:0] quiet_regions = '0;
  bit          check_hits = 1'b0;
  bit          allow_buffer_overflow = 1'b0;
  bit          links_quiet = 1'b0;
  bit          ready_quiet = 1'b0;

  // accepted hits by region and crossing
  logic [31:0] stored_word [REGIONS][CROSSINGS][2];
  longint      stored_t [REGIONS][CROSSINGS][2];
  int          stored_count [REGIONS][CROSSINGS];
  logic [15:0] accepted_last = '0;
  longint      first_accept [REGIONS];
  longint      ready_high_last [REGIONS];
  longint      ready_grace_until = -1;
  int          watch_region = -1;
  longint      watch_low_from = -1;
  int          watch_runs [$];
  bit          bist_start_armed = 1'b0;
  longint      bist_start_cycle = -1;

  // link capture
  logic [15:0] link_upper [LINKS];
  bit          link_have_upper [LINKS];
  logic [31:0] link_queue [LINKS][$];
  logic [3:0]  first_half_valid = '0;
  logic [63:0] first_half_data = '0;
  bit          first_half_seen = 1'b0;
  bit          phase_seen = 1'b0;
  logic        phase_last = 1'b0;
  int          cycles_out_of_reset = 0;
  bit          outputs_judged = 1'b0;

  // frame assembly
  typedef enum int {PARSE_HEADER, PARSE_SECTION, PARSE_HITS, PARSE_TRAILER} parse_state_t;
  parse_state_t parse_state = PARSE_HEADER;
  logic [31:0] frame_words [$];
  longint      frame_word_cycle [$];
  logic [3:0]  frame_links = 4'hF;
  int          frame_link = 0;
  logic [3:0]  parse_mask = '0;
  int          parse_quadrant = -1;
  int          parse_left = 0;
  int          expected_number = 0;
  int          frames_in_session = 0;
  logic [31:0] expected_hits [$];
  bit          expected_overflow = 1'b0;

  typedef struct {
    int         session;
    int         number;
    int         id;
    int         crossing;
    logic [3:0] present;
    logic [3:0] truncated;
    int         lost;
    int         length;
    longint     done_cycle;
    logic [3:0] filler;
    logic [3:0] section_truncated;
    logic [3:0] buffer_overflow;
    logic [3:0] context_overflow;
    int         latency_used;
    longint     section_end [4];
  } frame_record_t;
  frame_record_t frames [$];

  // link test
  string       case_dir = "tests/cases/";
  // the pattern words exist only in the ECO's copy of the cases
  string       pattern_dir = "build/recife_eoc_eco/src/tests/cases/";
  logic [31:0] pattern_table [PATTERN_WORDS + 1];
  bit          pattern_watch = 1'b0;
  bit          pattern_on = 1'b0;
  bit          test_armed = 1'b0;
  bit          test_leaving = 1'b0;
  bit          cut_pending = 1'b0;
  int          link_slot = -1;
  logic [3:0]  slot_valid_first = '0;
  logic [63:0] slot_data_first = '0;
  logic [3:0]  valid_history [6];
  int          pattern_index = 0;
  int          pattern_start_index = -1;
  int          pattern_words_seen = 0;
  logic [3:0]  pattern_mask = '0;
  logic [3:0]  upper_mask = '0;
  int          mask_changes = 0;
  longint      pattern_start_cycle = -1;
  longint      pattern_end_cycle = -1;
  int          cut_words_checked = 0;
  int          cut_words_later = 0;
  int          base_accepted = 0;
  int          base_lost = 0;
  int          base_frames_register = 0;
  int          base_frames = 0;
  int          base_sent = 0;
  int          base_skipped = 0;
  int          base_frame_index = 0;
  bit          test_setting = 1'b0;
  logic [31:0] cut_expected [$];
  logic [3:0]  ready_watch = '0;
  longint      ready_rise [4];

  // reporting
  function automatic longint port_cycle();
    return (align_cycle >= 0) ? clk_cycle - align_cycle : -1;
  endfunction

  function automatic void fail(input string message);
    if (errors >= ERRORS_MAX) return;
    errors++;
    $display("ERROR at %0t ps, cycle %0d (t %0d): %s", $time, clk_cycle, port_cycle(), message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t ps, t %0d] %s", $time, port_cycle(), message);
  endfunction

  // stimulus hash, shared with the reference model
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] hash(input logic [31:0] seed, input logic [31:0] a, input logic [31:0] b);
    logic [31:0] scaled_a;
    logic [31:0] scaled_b;
    scaled_a = a * 32'h9E37_79B1;
    scaled_b = b * 32'h85EB_CA77;
    return mix(mix(seed ^ scaled_a) ^ scaled_b);
  endfunction

  function automatic logic [31:0] hit_of(input logic [31:0] seed, input int region, input longint t);
    logic [31:0] word;
    word = hash(seed ^ 32'hA5A5_A5A5, region, t[31:0]);
    return (word & ~(32'hF << 19)) | (32'(region) << 19);
  endfunction

  function automatic bit hit_due(input logic [31:0] seed, input int rate16, input int region, input longint t);
    logic [31:0] draw;
    draw = hash(seed, region, t[31:0]);
    return int'(draw & 32'hFFFF) < rate16;
  endfunction

  function automatic int unsigned next_random();
    random_state = mix(random_state);
    return random_state;
  endfunction

  function automatic int crossing_of(input longint t);
    return int'(((t - 1) >>> 2) & 64'hFFF);
  endfunction

  function automatic int wrap_crossing(input int crossing);
    return ((crossing % CROSSINGS) + CROSSINGS) % CROSSINGS;
  endfunction

  function automatic int global_region(input int quadrant, input int local_region);
    return (quadrant < 2) ? 4 * quadrant + local_region : 4 * quadrant + 3 - local_region;
  endfunction

  function automatic logic [31:0] stream_word(input logic [31:0] hit, input int offset);
    return {offset[1:0], hit[31:23], hit[20:0]};
  endfunction

  function automatic int lowest_link(input logic [3:0] mask);
    for (int n = 0; n < LINKS; n++) begin
      if (mask[n]) return n;
    end
    return 0;
  endfunction

  function automatic int following_link(input logic [3:0] mask, input int link);
    for (int step = 1; step <= LINKS; step++) begin
      if (mask[(link + step) % LINKS]) return (link + step) % LINKS;
    end
    return link;
  endfunction

  function automatic logic [15:0] regions_of(input logic [3:0] quadrants);
    logic [15:0] regions;
    for (int q = 0; q < 4; q++) begin
      regions[4 * q +: 4] = {4{quadrants[q]}};
    end
    return regions;
  endfunction

  // clocks
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    forever begin
      #(clk_period / 2.0);
      if (clk_running || clk) clk = ~clk;
    end
  end

  // pclk has its own phase, since the two clocks are unrelated
  initial begin
    #(7.3);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // matrix and trigger drive
  initial begin
    forever begin
      @(posedge clk);
      clk_cycle++;
      #(DRIVE_NS);
      drive_cycle();
    end
  end

  function automatic bit case_trigger_due(input longint t);
    bit due;
    due = 1'b0;
    if (t >= case_cycles || t < 1) return 1'b0;
    if (case_trig_mode == 0) begin
      if (t >= case_trig_start && case_period > 0 && (t - case_trig_start) % case_period == 0
          && case_triggers_periodic < case_n_triggers) begin
        case_triggers_periodic++;
        due = 1'b1;
      end
    end else if (t >= case_trig_start && t < case_trig_end && case_period > 0) begin
      if (hash(case_seed ^ 32'h5A5A_5A5A, 99, t[31:0]) % case_period == 0) due = 1'b1;
    end
    if (case_trig2_count > 0 && case_trig2_period > 0 && t >= case_trig2_start
        && (t - case_trig2_start) % case_trig2_period == 0 && case_triggers_second < case_trig2_count) begin
      case_triggers_second++;
      due = 1'b1;
    end
    return due;
  endfunction

  function automatic bit directed_trigger_due(input longint t);
    bit due;
    due = 1'b0;
    while (trigger_at.size() > 0 && trigger_at[0] <= t) begin
      void'(trigger_at.pop_front());
      due = 1'b1;
    end
    if (trigger_period > 0 && t >= trigger_next) begin
      trigger_next = t + trigger_period;
      due = 1'b1;
    end
    return due;
  endfunction

  function automatic void drive_cycle();
    longint t;
    bit due;
    ttc_count_reset = 1'b0;
    ttc_trigger = 1'b0;
    if (align_request) begin
      align_request = 1'b0;
      ttc_count_reset = 1'b1;
      align_cycle = clk_cycle;
      last_trigger_crossing = -1;
      id_offset_old = 0;
      id_offset_new = 0;
      id_change_from = 0;
      for (int g = 0; g < REGIONS; g++) begin
        for (int c = 0; c < CROSSINGS; c++) stored_count[g][c] = 0;
      end
    end
    t = port_cycle();

    // a later count reset restarts the crossing ID at the next crossing boundary
    if (t >= 1 && t == count_reset_at) begin
      count_reset_at = -1;
      ttc_count_reset = 1'b1;
      id_offset_old = id_offset_new;
      id_offset_new = crossing_of(t) + 1;
      id_change_from = crossing_of(t) + 1;
    end

    // hits
    if (case_mode) begin
      for (int g = 0; g < REGIONS; g++) begin
        pending_valid[g] = 1'b0;
        if (t >= case_hit_start && t < case_hit_end && t < case_cycles && t >= 1
            && (t - case_hit_start) % 2 == 0 && hit_due(case_seed, case_rate16, g, t)) begin
          pending_valid[g] = 1'b1;
          pending_word[g] = hit_of(case_seed, g, t);
        end
      end
    end else if (traffic_on && t >= traffic_start) begin
      for (int g = 0; g < REGIONS; g++) begin
        if (traffic_regions[g] && !pending_valid[g] && hit_due(traffic_seed, traffic_rate16, g, t)) begin
          pending_valid[g] = 1'b1;
          pending_word[g] = hit_of(traffic_seed, g, t);
        end
      end
    end
    mx_valid = pending_valid;
    for (int g = 0; g < REGIONS; g++) begin
      mx_data[32 * g +: 32] = pending_valid[g] ? pending_word[g] : 32'h0;
    end

    // trigger, at most one per crossing
    if (raw_trigger_request) begin
      raw_trigger_request = 1'b0;
      ttc_trigger = 1'b1;
    end
    if (pulse_again && t >= 1 && crossing_of(t) == last_trigger_crossing) ttc_trigger = 1'b1;
    pulse_again = 1'b0;
    if (t >= 1) begin
      due = case_mode ? case_trigger_due(t) : directed_trigger_due(t);
      if (due && crossing_of(t) != last_trigger_crossing) begin
        ttc_trigger = 1'b1;
        last_trigger_crossing = crossing_of(t);
        triggers_sent++;
        sent_crossing.push_back(crossing_of(t));
        sent_id.push_back(id_of(crossing_of(t)));
        links_quiet = 1'b0;
        pulse_again = double_pulse;
      end
    end
  endfunction

  // crossing ID of a free-running crossing, after the count resets so far
  function automatic int id_of(input int crossing);
    return wrap_crossing(crossing - ((crossing >= id_change_from) ? id_offset_new : id_offset_old));
  endfunction

  // output sampling, half a cycle after the drive; outputs count once the first reset has acted
  initial begin
    repeat (4) @(posedge clk);
    outputs_judged = 1'b1;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (outputs_judged) sample_cycle();
    end
  end

  function automatic void sample_cycle();
    longint t;
    logic [15:0] accepted;
    int crossing;
    t = port_cycle();
    crossing = crossing_of(t);
    if (t >= 1 && (t - 1) % 4 == 0) begin
      for (int g = 0; g < REGIONS; g++) stored_count[g][crossing] = 0;
    end

    // matrix handshake
    if ((t <= 0 || !rst_n || ready_quiet) && mx_ready !== 16'h0 && clk_cycle > ready_grace_until) begin
      fail($sformatf("mx_ready %h while the design is unaligned, in reset or in BIST", mx_ready));
    end
    if ((mx_ready & quiet_regions) !== 16'h0) begin
      fail($sformatf("mx_ready %h on isolated regions %h", mx_ready, quiet_regions));
    end
    if ((mx_ready & accepted_last) !== 16'h0) begin
      fail($sformatf("mx_ready %h in the cycle after hits were accepted on %h", mx_ready, accepted_last));
    end
    accepted = mx_valid & mx_ready;
    for (int g = 0; g < REGIONS; g++) begin
      if (mx_ready[g] === 1'b1) ready_high_last[g] = clk_cycle;
    end
    if (bist_start_armed && mx_ready[0] !== 1'b1) begin
      bist_start_armed = 1'b0;
      bist_start_cycle = clk_cycle;
    end
    if (watch_region >= 0) begin
      if (mx_ready[watch_region] !== 1'b1 && watch_low_from < 0) begin
        watch_low_from = clk_cycle;
      end else if (mx_ready[watch_region] === 1'b1 && watch_low_from >= 0) begin
        watch_runs.push_back(int'(clk_cycle - watch_low_from));
        watch_low_from = -1;
      end
    end
    for (int g = 0; g < REGIONS; g++) begin
      if (accepted[g] === 1'b1 && t >= 1) begin
        if (stored_count[g][crossing] < 2) begin
          stored_word[g][crossing][stored_count[g][crossing]] = mx_data[32 * g +: 32];
          stored_t[g][crossing][stored_count[g][crossing]] = t;
        end
        stored_count[g][crossing]++;
        if (first_accept[g] < 0) first_accept[g] = t;
        if (!case_mode) pending_valid[g] = 1'b0;
      end else if (case_mode && mx_valid[g] && !quiet_regions[g] && mx_ready[g] !== 1'b1) begin
        fail($sformatf("hit offered on region %0d not accepted (mx_ready low)", g));
      end
    end
    accepted_last = accepted;

    sample_links();
  endfunction

  function automatic void reset_link_capture();
    for (int n = 0; n < LINKS; n++) begin
      link_have_upper[n] = 1'b0;
      link_queue[n].delete();
    end
    first_half_seen = 1'b0;
    frame_words.delete();
    frame_word_cycle.delete();
    parse_state = PARSE_HEADER;
  endfunction

  function automatic void sample_links();
    logic [15:0] half;
    if (!rst_n) begin
      if (link_valid !== 4'h0) fail($sformatf("link_valid %h during the clk reset", link_valid));
      cycles_out_of_reset = 0;
      reset_link_capture();
      link_test_reset();
      return;
    end
    cycles_out_of_reset++;
    if (pattern_watch) begin
      watch_links();
      return;
    end
    if (links_quiet && link_valid !== 4'h0) begin
      fail($sformatf("link_valid %h before any trigger since the clk reset", link_valid));
    end
    if (cycles_out_of_reset > 4 && phase_seen && link_phase === phase_last) begin
      fail("link_phase did not toggle");
    end
    if (link_phase !== 1'b0 && link_phase !== 1'b1) fail("link_phase unknown");
    phase_seen = 1'b1;
    phase_last = link_phase;

    if (link_phase === 1'b1) begin
      for (int n = 0; n < LINKS; n++) begin
        if (link_valid[n] === 1'b1) begin
          if (!links_now[n]) fail($sformatf("link %0d carries data while disabled", n));
          half = link_data[16 * n +: 16];
          if (!link_have_upper[n]) begin
            link_upper[n] = half;
            link_have_upper[n] = 1'b1;
          end else begin
            link_queue[n].push_back({link_upper[n], half});
            link_have_upper[n] = 1'b0;
          end
        end else if (link_valid[n] !== 1'b0) begin
          fail($sformatf("link_valid[%0d] unknown", n));
        end
      end
      first_half_valid = link_valid;
      first_half_data = link_data;
      first_half_seen = 1'b1;
    end else begin
      if (first_half_seen) begin
        if (link_valid !== first_half_valid) fail($sformatf("link_valid changed within a link word: %h then %h", first_half_valid, link_valid));
        for (int n = 0; n < LINKS; n++) begin
          if (first_half_valid[n] && link_data[16 * n +: 16] !== first_half_data[16 * n +: 16]) begin
            fail($sformatf("link %0d data changed within a link word: %h then %h", n, first_half_data[16 * n +: 16], link_data[16 * n +: 16]));
          end
        end
      end else if (link_valid !== 4'h0) begin
        fail($sformatf("link word starting with link_phase low: link_valid %h", link_valid));
      end
      first_half_seen = 1'b0;
    end
    pump_frames();
  endfunction

  // frame assembly: words alternate over the enabled links, from the lowest at each frame
  function automatic void pump_frames();
    logic [31:0] word;
    while (1) begin
      if (parse_state == PARSE_HEADER && frame_words.size() == 0) begin
        frame_links = links_now;
        frame_link = lowest_link(links_now);
      end
      if (link_queue[frame_link].size() == 0) return;
      word = link_queue[frame_link].pop_front();
      frame_link = following_link(frame_links, frame_link);
      take_frame_word(word);
    end
  endfunction

  function automatic void next_section();
    for (int q = parse_quadrant + 1; q < 4; q++) begin
      if (parse_mask[q]) begin
        parse_quadrant = q;
        parse_state = PARSE_SECTION;
        return;
      end
    end
    parse_state = PARSE_TRAILER;
  endfunction

  function automatic void take_frame_word(input logic [31:0] word);
    frame_words.push_back(word);
    frame_word_cycle.push_back(clk_cycle);
    case (parse_state)
      PARSE_HEADER: begin
        parse_mask = word[7:4];
        parse_quadrant = -1;
        next_section();
      end
      PARSE_SECTION: begin
        parse_left = int'(word[21:16]);
        if (parse_left > 32) begin
          fail($sformatf("section header %h announces %0d hits", word, parse_left));
          parse_left = 32;
        end
        if (parse_left == 0) next_section();
        else parse_state = PARSE_HITS;
      end
      PARSE_HITS: begin
        parse_left--;
        if (parse_left == 0) next_section();
      end
      default: begin
        frame_done();
        frame_words.delete();
        frame_word_cycle.delete();
        parse_state = PARSE_HEADER;
      end
    endcase
  endfunction

  function automatic string frame_text();
    string text;
    text = "";
    for (int k = 0; k < frame_words.size() && k < 8; k++) text = {text, $sformatf(" %h", frame_words[k])};
    return text;
  endfunction

  function automatic void frame_done();
    frame_record_t record;
    logic [31:0] header;
    logic [31:0] trailer;
    logic [31:0] section;
    logic [31:0] word;
    int position;
    int count;
    int region;
    int region_last;
    int region_hits;
    bit filler_seen;
    int length;

    length = frame_words.size();
    header = frame_words[0];
    trailer = frame_words[length - 1];
    record.session = session;
    record.number = int'(header[31:20]);
    record.id = int'(header[19:8]);
    record.crossing = -1;
    while (sent_id.size() > 0 && record.crossing < 0) begin
      if (sent_id[0] == record.id) record.crossing = sent_crossing[0];
      else triggers_skipped++;
      void'(sent_id.pop_front());
      void'(sent_crossing.pop_front());
    end
    if (record.crossing < 0) begin
      fail($sformatf("frame %0d carries crossing ID %0d, which no trigger sent since its last match had", record.number, record.id));
      record.crossing = record.id;
    end
    record.present = header[7:4];
    record.truncated = trailer[15:12];
    record.lost = int'(trailer[23:16]);
    record.length = length;
    record.done_cycle = clk_cycle;
    record.filler = '0;
    record.section_truncated = '0;
    record.buffer_overflow = '0;
    record.context_overflow = '0;
    record.latency_used = -1;
    for (int q = 0; q < 4; q++) record.section_end[q] = -1;

    // structure
    if (header[3:0] != 4'h0) fail($sformatf("frame %0d header %h has bits 3:0 set", record.number, header));
    if (record.number != expected_number) begin
      fail($sformatf("frame number %0d, expected %0d", record.number, expected_number));
    end
    expected_number = (record.number + 1) % 4096;
    if (int'(trailer[31:24]) != length) begin
      fail($sformatf("frame %0d trailer %h gives %0d words, the frame holds %0d", record.number, trailer, trailer[31:24], length));
    end
    if (trailer[11:0] != header[31:20]) fail($sformatf("frame %0d trailer %h carries another trigger number", record.number, trailer));
    if (length > FRAME_WORDS_MAX) fail($sformatf("frame %0d holds %0d words", record.number, length));
    position = 1;
    for (int q = 0; q < 4; q++) begin
      if (record.present[q]) begin
        section = frame_words[position];
        count = int'(section[21:16]);
        if (section[31:30] != q[1:0]) fail($sformatf("frame %0d: section header %h where quadrant %0d was due", record.number, section, q));
        if (section[29:22] != header[27:20]) fail($sformatf("frame %0d: section header %h has tag %0d, out of step", record.number, section, section[29:22]));
        if (section[15:11] != 5'h0 || section[7:0] != 8'h0) fail($sformatf("frame %0d: section header %h has reserved bits set", record.number, section));
        record.section_truncated[q] = section[10];
        record.buffer_overflow[q] = section[9];
        record.context_overflow[q] = section[8];
        filler_seen = 1'b0;
        region_last = -1;
        region_hits = 0;
        for (int k = 0; k < count; k++) begin
          word = frame_words[position + 1 + k];
          if (word == FILLER) begin
            filler_seen = 1'b1;
          end else begin
            if (filler_seen) fail($sformatf("frame %0d quadrant %0d: hit %h after a filler word", record.number, q, word));
            region = (q < 2) ? int'(word[20:19]) : 3 - int'(word[20:19]);
            if (region < region_last) fail($sformatf("frame %0d quadrant %0d: hit %h out of region order", record.number, q, word));
            region_hits = (region == region_last) ? region_hits + 1 : 1;
            if (region_hits > 8) fail($sformatf("frame %0d quadrant %0d: more than 8 hits from local region %0d", record.number, q, region));
            region_last = region;
          end
        end
        record.filler[q] = filler_seen;
        record.section_end[q] = frame_word_cycle[position + count];
        if (section[10] && count != 0) fail($sformatf("frame %0d: truncated section header %h announces hits", record.number, section));
        position += 1 + count;
      end
    end
    if ((record.filler | record.section_truncated) & ~record.truncated) begin
      fail($sformatf("frame %0d: filled or truncated sections %b not in the trailer's truncated mask %b",
                     record.number, record.filler | record.section_truncated, record.truncated));
    end

    if (case_mode) compare_with_model(frames_in_session, record);
    else if (check_hits) record.latency_used = check_frame_hits(record);
    frames.push_back(record);
    frames_in_session++;
  endfunction

  // comparison with the reference model's frames
  function automatic void compare_with_model(input int index, input frame_record_t record);
    int expect_position;
    int position;
    int got_count;
    int model_count;
    int replaced;
    logic [31:0] got;
    logic [31:0] model;
    if (index >= expect_offsets.size()) begin
      fail($sformatf("frame %0d is one more than the model's %0d:%s", record.number, expect_offsets.size(), frame_text()));
      return;
    end
    expect_position = expect_offsets[index];
    if (frame_words[0] !== expect_words[expect_position]) begin
      fail($sformatf("frame %0d word 0 (header): seen %h, model %h", index, frame_words[0], expect_words[expect_position]));
      return;
    end
    position = 1;
    expect_position++;
    replaced = 0;
    for (int q = 0; q < 4; q++) begin
      if (record.present[q]) begin
        got = frame_words[position];
        model = expect_words[expect_position];
        got_count = int'(got[21:16]);
        model_count = int'(model[21:16]);
        if (got === model) begin
          for (int k = 1; k <= got_count; k++) begin
            if (frame_words[position + k] !== expect_words[expect_position + k]) begin
              fail($sformatf("frame %0d quadrant %0d hit %0d (word %0d): seen %h, model %h",
                             index, q, k - 1, position + k, frame_words[position + k], expect_words[expect_position + k]));
              break;
            end
          end
        end else if (got_count == 0 && got[8] && got[31:22] == model[31:22]) begin
          note($sformatf("frame %0d quadrant %0d found no free context (model: %0d hits)", index, q, model_count));
          replaced += model_count;
        end else begin
          fail($sformatf("frame %0d quadrant %0d section header (word %0d): seen %h, model %h", index, q, position, got, model));
        end
        position += 1 + got_count;
        expect_position += 1 + model_count;
      end
    end
    got = frame_words[position];
    model = expect_words[expect_position];
    if (got[23:0] !== model[23:0] || int'(got[31:24]) != int'(model[31:24]) - replaced) begin
      fail($sformatf("frame %0d trailer (word %0d): seen %h, model %h", index, position, got, model));
    end
  endfunction

  // hits that a section must hold, from the hits the bench saw accepted
  function automatic void build_expected(input int quadrant, input int trigger_crossing, input int latency, input int window);
    int g;
    int taken;
    int crossing;
    expected_hits.delete();
    expected_overflow = 1'b0;
    for (int r = 0; r < 4; r++) begin
      g = global_region(quadrant, r);
      taken = 0;
      for (int offset = 0; offset < window; offset++) begin
        crossing = wrap_crossing(trigger_crossing - latency + offset);
        for (int k = 0; k < stored_count[g][crossing] && k < 2; k++) begin
          if (taken < 8) expected_hits.push_back(stream_word(stored_word[g][crossing][k], offset));
          else expected_overflow = 1'b1;
          taken++;
        end
      end
    end
  endfunction

  function automatic bit section_matches(input int position, input logic [31:0] section);
    int count;
    count = int'(section[21:16]);
    if (count != expected_hits.size() || section[8] != expected_overflow) return 1'b0;
    for (int k = 0; k < count; k++) begin
      if (frame_words[position + 1 + k] == FILLER) break;
      if (frame_words[position + 1 + k] !== expected_hits[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // where the bench saw a hit accepted, for reports
  function automatic void report_hit_origin(input int quadrant, input logic [31:0] word);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < CROSSINGS; c++) begin
        for (int k = 0; k < stored_count[global_region(quadrant, r)][c] && k < 2; k++) begin
          if ({stored_word[global_region(quadrant, r)][c][k][31:23], stored_word[global_region(quadrant, r)][c][k][20:0]} == word[29:0]) begin
            $display("  the seen hit was accepted on region %0d in cycle t %0d (crossing %0d, phase %0d)", global_region(quadrant, r),
                     stored_t[global_region(quadrant, r)][c][k], c, (stored_t[global_region(quadrant, r)][c][k] - 1) % 4);
            return;
          end
        end
      end
    end
    $display("  the seen hit matches no accepted hit");
  endfunction

  function automatic int check_frame_hits(input frame_record_t record);
    int position;
    int count;
    logic [31:0] section;
    bit matched;
    int latency_used;
    int shown;
    latency_used = -1;
    position = 1;
    for (int q = 0; q < 4; q++) begin
      if (record.present[q]) begin
        section = frame_words[position];
        count = int'(section[21:16]);
        matched = 1'b0;
        if (section[10] || record.filler[q]) begin
          matched = 1'b1;
        end else if (section[9]) begin
          if (!allow_buffer_overflow) fail($sformatf("frame %0d quadrant %0d has the buffer overflow flag: %h", record.number, q, section));
          matched = 1'b1;
        end else if (count == 0 && section[8]) begin
          matched = 1'b1;
        end else begin
          if (latency_other >= 0) begin
            build_expected(q, record.crossing, latency_other, window_other);
            if (section_matches(position, section)) begin
              matched = 1'b1;
              latency_used = latency_other;
            end
          end
          build_expected(q, record.crossing, latency_now, window_now);
          if (!matched && section_matches(position, section)) begin
            matched = 1'b1;
            latency_used = latency_now;
          end
        end
        if (!matched) begin
          fail($sformatf("frame %0d (crossing %0d) quadrant %0d: section %h with %0d hits, expected %0d hits (context overflow %0d) at L %0d W %0d",
                         record.number, record.crossing, q, section, count, expected_hits.size(),
                         expected_overflow, latency_now, window_now));
          shown = 0;
          for (int k = 0; k < count || k < expected_hits.size(); k++) begin
            if (k >= count || k >= expected_hits.size() || frame_words[position + 1 + k] !== expected_hits[k]) begin
              if (shown < 10 && errors < 4) begin
                $display("  hit %0d: seen %h, expected %h", k,
                         (k < count) ? frame_words[position + 1 + k] : 32'hx, (k < expected_hits.size()) ? expected_hits[k] : 32'hx);
                if (k < count) report_hit_origin(q, frame_words[position + 1 + k]);
              end
              shown++;
            end
          end
          if (errors < ERRORS_MAX) $display("  %0d of the hits differ", shown);
        end
        position += 1 + count;
      end
    end
    return latency_used;
  endfunction

  // APB master
  bit apb_busy = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits,
                              input bit at_once = 1'b0);
    if (apb_busy) fail("two APB transfers at once in the bench");
    apb_busy = 1'b1;
    if (!at_once) begin
      @(posedge pclk);
      #(DRIVE_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    while (1) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail("apb_pready unknown");
      waits++;
      if (waits > 400) break;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown at the end of a transfer");
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
    if (waits > 400) fail($sformatf("APB transfer to %h never ended", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, unused, error, waits);
    if (error || waits != 0) fail($sformatf("APB write %h to %h: pslverr %0d after %0d wait states", data, address, error, waits));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, unused, error, waits);
    if (!error) fail($sformatf("APB write %h to %h was not refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, data, error, waits);
    if (error) fail($sformatf("APB read of %h ended with pslverr", address));
    if (address < 12'h040 && waits != 0) fail($sformatf("APB read of %h took %0d wait states", address, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  function automatic logic [31:0] applied_word(input int latency, input int window, input logic [3:0] isolate,
                                               input logic [3:0] quad_reset, input logic [3:0] links, input bit bist);
    return {7'h0, bist, links, quad_reset, isolate, 1'b0, window[2:0], 1'b0, latency[6:0]};
  endfunction

  // pready stays low while presetn is asserted
  initial begin
    forever begin
      @(negedge pclk);
      if (outputs_judged && !presetn && apb_pready !== 1'b0) fail("apb_pready high while presetn is asserted");
    end
  end

  // first mx_ready of each watched quadrant after its release
  initial begin
    forever begin
      @(negedge clk);
      for (int q = 0; q < 4; q++) begin
        if (ready_watch[q] && ready_rise[q] < 0 && align_cycle >= 0 && mx_ready[4 * q +: 4] !== 4'h0) ready_rise[q] = port_cycle();
      end
    end
  end

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (frames_in_session < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (frames_in_session < count) fail($sformatf("%s: %0d frames of %0d after %0d cycles", what, frames_in_session, count, limit));
  endtask

  task automatic wait_until_t(input longint t);
    while (port_cycle() < t) @(posedge clk);
  endtask

  // resets
  function automatic void clk_reset_begin();
    align_cycle = -1;
    sent_id.delete();
    sent_crossing.delete();
    triggers_skipped = 0;
    session++;
    expected_number = 0;
    frames_in_session = 0;
    triggers_sent = 0;
    last_trigger_crossing = -1;
    links_quiet = 1'b1;
    accepted_last = '0;
    trigger_at.delete();
    reset_link_capture();
  endfunction

  task automatic release_clk_reset();
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    clk_reset_release_cycle = clk_cycle;
  endtask

  task automatic release_pclk_reset();
    @(posedge pclk);
    #(DRIVE_NS);
    presetn = 1'b1;
  endtask

  task automatic program_settings(input int latency, input int window, input logic [3:0] isolate,
                                  input logic [3:0] quad_reset, input logic [3:0] links);
    apb_write(ADDR_LATENCY, latency);
    apb_write(ADDR_WINDOW, window);
    apb_write(ADDR_QUAD_RESET, quad_reset);
    apb_write(ADDR_LINK_ENABLE, links);
    apb_write(ADDR_ISOLATE, isolate);
    latency_now = latency;
    window_now = window;
    links_now = links;
  endtask

  task automatic expect_applied(input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(ADDR_APPLIED, data);
    if (data !== value) fail($sformatf("%s: APPLIED reads %h, expected %h", what, data, value));
  endtask

  task automatic align();
    align_request = 1'b1;
    wait (align_request == 1'b0);
    for (int g = 0; g < REGIONS; g++) first_accept[g] = -1;
  endtask

  // Stimulus as at the start of a run, for a part that follows another in the same run.
  // The random state is seeded again, so that the part draws the same numbers whatever
  // ran before it.
  task automatic restart_stimulus();
    traffic_on = 1'b0;
    traffic_start = 64;
    traffic_seed = 32'h0000_0BE7;
    traffic_rate16 = 65536;
    traffic_regions = 16'hFFFF;
    pending_valid = '0;
    trigger_period = 0;
    check_hits = 1'b0;
    allow_buffer_overflow = 1'b0;
    ready_quiet = 1'b0;
    double_pulse = 1'b0;
    count_reset_at = -1;
    latency_other = -1;
    window_other = -1;
    pattern_watch = 1'b0;
    random_state = mix(32'(run_seed) ^ 32'h9E37_79B1);
  endtask

  // both resets, settings, then the count reset; the caller starts traffic at t = 64 or later
  task automatic bring_up(input int latency, input int window, input logic [3:0] isolate,
                          input logic [3:0] quad_reset, input logic [3:0] links);
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_reset_begin();
    quiet_regions = 16'hFFFF;
    wait_cycles(12);
    @(posedge pclk);
    @(posedge pclk);
    release_pclk_reset();
    release_clk_reset();
    repeat (4) @(posedge pclk);
    program_settings(latency, window, isolate, quad_reset, links);
    #(2000.0);
    expect_applied(applied_word(latency, window, isolate, quad_reset, links, 1'b0), "after bring-up");
    quiet_regions = regions_of(isolate | quad_reset);
    align();
  endtask

  task automatic start_triggers(input int period, input int first_delay);
    trigger_next = port_cycle() + first_delay;
    trigger_period = period;
  endtask

  // stop triggers, wait for every accepted trigger's frame, and check the counters
  task automatic drain_and_account(input string what);
    logic [31:0] triggers;
    logic [31:0] frames_register;
    int accepted;
    int lost;
    int lost_reported;
    trigger_period = 0;
    trigger_at.delete();
    wait_cycles(16);
    apb_read(ADDR_TRIGGERS, triggers);
    accepted = int'(triggers[11:0]);
    lost = int'(triggers[31:16]);
    wait_frames(accepted, 6000, what);
    wait_cycles(200);
    if (frames_in_session != accepted) fail($sformatf("%s: %0d frames for %0d accepted triggers", what, frames_in_session, accepted));
    if (triggers_sent != accepted + lost) begin
      fail($sformatf("%s: %0d triggers sent, the design counts %0d accepted and %0d lost", what, triggers_sent, accepted, lost));
    end
    lost_reported = 0;
    foreach (frames[k]) begin
      if (frames[k].session == session) lost_reported += frames[k].lost;
    end
    if (lost_reported > lost) fail($sformatf("%s: trailers report %0d lost triggers, the counter %0d", what, lost_reported, lost));
    if (triggers_skipped + sent_id.size() != lost) begin
      fail($sformatf("%s: %0d sent triggers have no frame, the design counts %0d lost", what, triggers_skipped + sent_id.size(), lost));
    end
    lost_total = lost;
    lost_in_trailers = lost_reported;
    apb_read(ADDR_FRAMES, frames_register);
    if (int'(frames_register[15:0]) != frames_in_session) begin
      fail($sformatf("%s: FRAMES reads %0d, %0d frames seen", what, frames_register[15:0], frames_in_session));
    end
    note($sformatf("%s: %0d triggers sent, %0d accepted, %0d lost, %0d frames", what, triggers_sent, accepted, lost, frames_in_session));
  endtask

  // quadrants must be present in every frame whose window starts at or after a crossing
  function automatic void expect_presence(input int first_frame, input logic [3:0] quadrants, input int from_window,
                                         input int minimum);
    int checked;
    checked = 0;
    for (int k = first_frame; k < frames.size(); k++) begin
      if (frames[k].session == session && frames[k].crossing - latency_now >= from_window) begin
        checked++;
        if ((frames[k].present & quadrants) != quadrants) begin
          fail($sformatf("frame %0d (crossing %0d): present %b, quadrants %b must be present",
                         frames[k].number, frames[k].crossing, frames[k].present, quadrants));
        end
      end
    end
    if (checked < minimum) fail($sformatf("only %0d frames with windows from crossing %0d, %0d needed", checked, from_window, minimum));
  endfunction

  function automatic int frames_total();
    return frames.size();
  endfunction

  // generated cases
  task automatic load_case(input string name);
    logic [31:0] settings [CASE_WORDS];
    int position;
    int count;
    logic [3:0] mask;
    for (int k = 0; k < CASE_WORDS; k++) settings[k] = 32'hFFFF_FFFF;
    for (int k = 0; k < EXPECT_WORDS; k++) expect_words[k] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, ".case.hex"}, settings);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_words);
    case_seed = settings[0];
    case_rate16 = settings[1];
    case_hit_start = settings[2];
    case_hit_end = settings[3];
    case_trig_mode = settings[4];
    case_trig_start = settings[5];
    case_trig_end = settings[6];
    case_period = settings[7];
    case_n_triggers = settings[8];
    case_latency = settings[9];
    case_window = settings[10];
    case_links = settings[11];
    case_isolate = settings[12];
    case_cycles = settings[13];
    case_trig2_start = settings[14];
    case_trig2_period = settings[15];
    case_trig2_count = settings[16];
    if (settings[13] == 32'hFFFF_FFFF || case_cycles <= 0 || case_latency < 8 || case_latency > LATENCY_MAX
        || case_window < 1 || case_window > 4 || case_links == 0 || case_links > 15) begin
      fail($sformatf("case %s: settings file missing or out of range", name));
      return;
    end

    // split the expected words into frames
    expect_total = expect_words[0];
    expect_offsets.delete();
    position = 1;
    while (position < expect_total + 1 && position < EXPECT_WORDS - 1) begin
      expect_offsets.push_back(position);
      mask = expect_words[position][7:4];
      position++;
      for (int q = 0; q < 4; q++) begin
        if (mask[q]) begin
          count = int'(expect_words[position][21:16]);
          position += 1 + count;
        end
      end
      position++;
    end
    if (position != expect_total + 1) fail($sformatf("case %s: expected frames do not add up to %0d words", name, expect_total));
    note($sformatf("case %s: %0d expected frames, L %0d W %0d links %h isolate %h, %0d cycles",
                   name, expect_offsets.size(), case_latency, case_window, case_links[3:0], case_isolate[3:0], case_cycles));
  endtask

  task automatic run_case(input string name);
    int first_frame;
    real period;
    longint first_done;
    longint last_done;
    int counted;
    load_case(name);
    if (errors > 0) return;
    case_mode = 1'b1;
    case_triggers_periodic = 0;
    case_triggers_second = 0;
    bring_up(case_latency, case_window, case_isolate[3:0], 4'h0, case_links[3:0]);
    first_frame = frames_total();
    wait_until_t(case_cycles);
    wait_frames(expect_offsets.size(), 8000, {"case ", name});
    wait_cycles(300);
    if (frames_in_session != expect_offsets.size()) begin
      fail($sformatf("case %s: %0d frames, the model has %0d", name, frames_in_session, expect_offsets.size()));
    end
    case_mode = 1'b0;
    drain_and_account({"case ", name});

    if (name == "workload") begin
      for (int k = first_frame; k < frames.size(); k++) begin
        if (frames[k].truncated != 4'h0 || frames[k].lost != 0 || frames[k].present != 4'hF) begin
          fail($sformatf("workload frame %0d: present %b truncated %b lost %0d", frames[k].number,
                         frames[k].present, frames[k].truncated, frames[k].lost));
        end
      end
      counted = frames.size() - first_frame - 2;
      if (counted < 3) begin
        fail("workload: too few frames to measure the trigger period");
      end else begin
        first_done = frames[first_frame + 2].done_cycle;
        last_done = frames[frames.size() - 1].done_cycle;
        period = real'(last_done - first_done) / real'(counted - 1);
        $display("FIGURE trigger_period_cycles %0.2f", period);
      end
    end
    if (name == "burst") begin
      for (int k = first_frame; k < frames.size(); k++) begin
        if (frames[k].buffer_overflow != 4'h0) fail($sformatf("burst frame %0d has the buffer overflow flag", frames[k].number));
      end
    end
  endtask

  // Hits on one local region per quadrant: its scans take 16 cycles and the
  // others' only a few, so a context must wait for its slowest region. Six
  // triggers on consecutive crossings take every context; single ones reuse
  // the context of the last scan.
  task automatic region_scan_bursts();
    bring_up(8, 1, 4'h0, 4'h0, 4'hF);
    check_hits = 1'b1;
    traffic_seed = 32'h0000_5CA1;
    traffic_rate16 = 65536;
    traffic_start = 64;
    traffic_on = 1'b1;
    for (int r = 0; r < 4; r++) begin
      traffic_regions = '0;
      for (int q = 0; q < 4; q++) traffic_regions[global_region(q, r)] = 1'b1;
      wait_cycles(4 * (latency_now + 10) + ((r == 0) ? 64 : 0));
      for (int k = 0; k < CONTEXTS; k++) trigger_at.push_back(port_cycle() + 4 + 4 * k);
      wait_cycles(400);
      for (int k = 0; k < 3; k++) trigger_at.push_back(port_cycle() + 4 + 100 * k);
      wait_cycles(500);
    end
    traffic_regions = 16'hFFFF;
    drain_and_account("scans of one region per quadrant");
    if (frames_in_session != 4 * (CONTEXTS + 3)) fail($sformatf("%0d frames from one-region scans, %0d triggers", frames_in_session, 4 * (CONTEXTS + 3)));
  endtask

  // raise the latency under traffic: frames reaching expired groups must carry the buffer overflow flag
  task automatic buffer_overflow_check();
    int first_frame;
    int change_frame;
    int flagged;
    int clean_late;
    int settled_crossing;
    check_hits = 1'b1;
    traffic_seed = 32'h0000_0C70;
    traffic_rate16 = 65536;
    traffic_start = int'(port_cycle()) | 1;
    traffic_on = 1'b1;
    apb_write(ADDR_LATENCY, 16);
    latency_other = latency_now;
    window_other = window_now;
    latency_now = 16;
    wait_cycles(4 * 100);
    latency_other = -1;
    first_frame = frames_total();
    start_triggers(100, 4);
    wait_cycles(700);

    change_frame = frames_total();
    allow_buffer_overflow = 1'b1;
    latency_other = 16;
    window_other = window_now;
    latency_now = LATENCY_MAX;
    apb_write(ADDR_LATENCY, LATENCY_MAX);
    settled_crossing = crossing_of(port_cycle()) + LATENCY_MAX + 12;
    wait_cycles(4 * 110 + 800);
    drain_and_account("buffer overflow");
    latency_other = -1;
    allow_buffer_overflow = 1'b0;

    // windows that start after the change hold only retained data
    flagged = 0;
    clean_late = 0;
    for (int k = change_frame; k < frames.size(); k++) begin
      if (frames[k].buffer_overflow != 4'h0) flagged++;
      if (frames[k].crossing >= settled_crossing) begin
        if (frames[k].buffer_overflow != 4'h0 || frames[k].latency_used != LATENCY_MAX) begin
          fail($sformatf("frame %0d (crossing %0d), long after the change: buffer overflow %b, matched at L %0d",
                         frames[k].number, frames[k].crossing, frames[k].buffer_overflow, frames[k].latency_used));
        end else begin
          clean_late++;
        end
      end
    end
    if (flagged == 0) fail("no frame carried the buffer overflow flag after the latency was raised");
    if (clean_late == 0) fail("no frame was checked after the latency change had settled");
    note($sformatf("buffer overflow: %0d frames flagged after the change, %0d clean later", flagged, clean_late));

    // a trigger held high for two cycles of one crossing counts once; twelve on
    // consecutive crossings overrun the eight queue entries
    double_pulse = 1'b1;
    for (int k = 0; k < 12; k++) trigger_at.push_back(port_cycle() + 8 + 4 * k);
    wait_cycles(2000);
    double_pulse = 1'b0;
    trigger_at.push_back(port_cycle() + 4);
    wait_cycles(600);
    drain_and_account("trigger queue overflow");
    if (lost_total == 0) fail("twelve triggers on consecutive crossings lost none");
    if (lost_in_trailers != lost_total) fail($sformatf("trailers report %0d lost triggers, the counter %0d", lost_in_trailers, lost_total));
  endtask

  // rst_n alone in mid-traffic, at its minimum length
  task automatic test_reset_clk();
    int first_frame;
    logic [31:0] data;
    bit error;
    int waits;
    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    check_hits = 1'b1;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 650 + next_random() % 40);

    @(posedge clk);
    #(2.2);
    rst_n = 1'b0;
    clk_reset_begin();
    repeat (8) @(posedge clk);
    #(2.2);
    rst_n = 1'b1;
    clk_reset_release_cycle = clk_cycle;
    raw_trigger_request = 1'b1;
    #(2000.0);
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after the clk reset");
    if (frames_in_session != 0) fail("frames appeared after the clk reset before any trigger");
    first_frame = frames_total();
    align();
    start_triggers(100, 64);
    wait_cycles(64 + 1000);
    drain_and_account("after the clk reset");
    expect_presence(first_frame, 4'hF, 12, 6);
    if (frames_total() - first_frame < 8) fail("too few frames after the clk reset");
    for (int k = first_frame; k < frames.size(); k++) begin
      if (frames[k].lost != 0 || frames[k].truncated != 4'h0) fail($sformatf("frame %0d after the clk reset: lost %0d truncated %b", frames[k].number, frames[k].lost, frames[k].truncated));
    end

    // a long clk reset: writes complete, status reads end in an error
    @(posedge clk);
    #(2.2);
    rst_n = 1'b0;
    clk_reset_begin();
    apb_write(ADDR_LATENCY, 24);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, waits);
    if (!error) fail("status read during the clk reset ended without pslverr");
    expect_register(ADDR_LATENCY, 24);
    latency_now = 24;
    release_clk_reset();
    #(2000.0);
    expect_applied(applied_word(24, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after the long clk reset");
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0) fail($sformatf("STATUS %h reads aligned before the count reset", data));
    first_frame = frames_total();
    align();
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS %h does not read aligned after the count reset", data));
    start_triggers(100, 64);
    wait_cycles(64 + 800);

    // a later count reset moves the crossing ID only, from the next crossing on
    trigger_period = 0;
    count_reset_at = 4 * (crossing_of(port_cycle()) + 3) + 1;
    trigger_at.push_back(count_reset_at + 2);
    for (int k = 1; k <= 6; k++) trigger_at.push_back(count_reset_at + 60 * k);
    wait_cycles(500);
    start_triggers(100, 20);
    wait_cycles(400);
    drain_and_account("after a later count reset");
    expect_presence(first_frame, 4'hF, 12, 10);
    scan_mode_reset();
  endtask

  // scan_mode bypasses the reset synchronizer and opens the clamps, so the
  // quadrants' own reset path shows at mx_ready: the channel register clears at
  // once, then the quadrant's input register and mx_ready take one edge each
  task automatic scan_mode_reset();
    longint asserted_cycle;
    traffic_on = 1'b0;
    trigger_period = 0;
    wait_cycles(64);
    if (mx_ready !== 16'hFFFF) fail($sformatf("mx_ready %h with all quadrants running and no hits", mx_ready));
    scan_mode = 1'b1;
    wait_cycles(8);
    if (mx_ready !== 16'hFFFF) fail($sformatf("mx_ready %h in scan mode before the reset", mx_ready));
    @(posedge clk);
    #(2.2);
    rst_n = 1'b0;
    asserted_cycle = clk_cycle;
    ready_grace_until = clk_cycle + 1;
    clk_reset_begin();
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    if (mx_ready !== 16'h0) fail($sformatf("mx_ready %h two edges after rst_n in scan mode", mx_ready));
    wait_cycles(8);
    scan_mode = 1'b0;
    wait_cycles(4);
    release_clk_reset();
    #(2000.0);
    expect_applied(applied_word(24, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after the reset in scan mode");
    note($sformatf("reset in scan mode at cycle %0d", asserted_cycle));
  endtask

  // presetn alone in mid-traffic, at its minimum length
  task automatic test_reset_pclk();
    logic [31:0] data;
    bit error;
    int waits;
    int first_frame;
    longint isolated_t;
    int checked;
    int enabled_crossing;
    bring_up(16, 2, 4'h0, 4'h0, 4'hF);
    check_hits = 1'b1;
    traffic_rate16 = 40000;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 600);

    @(posedge pclk);
    #(DRIVE_NS + 2.3);
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_paddr = ADDR_LATENCY;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    repeat (3) @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(2.3);
    presetn = 1'b1;

    // access in the first pclk cycle after the release
    apb_transfer(1'b0, ADDR_LATENCY, 32'h0, data, error, waits, 1'b1);
    if (error || data !== 32'd40) fail($sformatf("first read after presetn: LATENCY %h pslverr %0d", data, error));
    note($sformatf("first read after presetn took %0d wait states", waits));
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_WINDOW, 4);
    expect_register(ADDR_ISOLATE, 4'hF);
    expect_register(ADDR_QUAD_RESET, 4'h0);
    expect_register(ADDR_LINK_ENABLE, 4'hF);
    expect_register(ADDR_BIST_CTRL, 0);
    #(1200.0);
    expect_applied(APPLIED_AT_RESET, "after presetn");
    isolated_t = port_cycle();
    quiet_regions = 16'hFFFF;
    wait_cycles(700);
    checked = 0;
    foreach (frames[k]) begin
      if (frames[k].session == session && frames[k].crossing > crossing_of(isolated_t) + 2) begin
        checked++;
        if (frames[k].present != 4'h0 || frames[k].truncated != 4'h0) begin
          fail($sformatf("frame %0d after presetn: present %b truncated %b, all quadrants isolated", frames[k].number, frames[k].present, frames[k].truncated));
        end
      end
    end
    if (checked < 4) fail($sformatf("only %0d frames checked with all quadrants isolated", checked));

    // reprogram and resume
    program_settings(16, 2, 4'h0, 4'h0, 4'hF);
    quiet_regions = '0;
    #(1200.0);
    expect_applied(applied_word(16, 2, 4'h0, 4'h0, 4'hF, 1'b0), "after reprogramming");
    enabled_crossing = crossing_of(port_cycle());
    first_frame = frames_total();
    wait_cycles(1200);
    drain_and_account("after presetn");
    expect_presence(first_frame, 4'hF, enabled_crossing + 10, 6);
  endtask

  // resets at a random point, then across every cycle of a settings transfer
  task automatic test_reset_both();
    int first_frame;
    realtime skew;
    bring_up(20, 3, 4'h0, 4'h0, 4'hF);
    check_hits = 1'b1;
    traffic_seed = next_random();
    traffic_rate16 = 30000 + next_random() % 30000;
    traffic_on = 1'b1;
    start_triggers(90, 64);
    wait_cycles(64 + 200 + next_random() % 800);
    skew = real'(next_random() % 6000) / 1000.0 + 0.1;
    #(skew);
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_reset_begin();
    quiet_regions = 16'hFFFF;
    fork
      begin
        #(8.0 * clk_period);
        rst_n = 1'b1;
        clk_reset_release_cycle = clk_cycle;
      end
      begin
        #(4.0 * 2.0 * PCLK_HALF_NS);
        presetn = 1'b1;
      end
    join
    note($sformatf("both resets asserted %0.3f ns into a cycle, after frame %0d", skew, frames_total()));
    repeat (4) @(posedge pclk);
    expect_register(ADDR_LATENCY, 40);
    program_settings(20, 3, 4'h0, 4'h0, 4'hF);
    #(1500.0);
    expect_applied(applied_word(20, 3, 4'h0, 4'h0, 4'hF, 1'b0), "after both resets");
    quiet_regions = '0;
    first_frame = frames_total();
    align();
    start_triggers(90, 64);
    wait_cycles(64 + 700);
    drain_and_account("after both resets");
    expect_presence(first_frame, 4'hF, 12, 4);
    if (frames_total() - first_frame < 6) fail("too few frames after both resets");

    traffic_on = 1'b0;
    settings_transfer_sweep(1'b1);
    settings_transfer_sweep(1'b0);

    // recover and run once more
    quiet_regions = 16'hFFFF;
    rst_n = 1'b0;
    clk_reset_begin();
    wait_cycles(10);
    release_clk_reset();
    program_settings(20, 3, 4'h0, 4'h0, 4'hF);
    #(1500.0);
    expect_applied(applied_word(20, 3, 4'h0, 4'h0, 4'hF, 1'b0), "after the sweep");
    quiet_regions = '0;
    first_frame = frames_total();
    align();
    traffic_on = 1'b1;
    start_triggers(90, 64);
    wait_cycles(64 + 600);
    drain_and_account("after the sweep");
    expect_presence(first_frame, 4'hF, 12, 4);
  endtask

  // one reset per step, stepped by 9 clk cycles over 27 pclk cycles after a LATENCY write
  task automatic settings_transfer_sweep(input bit clk_side);
    int latency;
    logic [31:0] data;
    for (int step = 0; step < 24; step++) begin
      latency = 8 + (step * 7) % 70;
      if (!clk_side) begin
        apb_write(ADDR_WINDOW, 1 + step % 4);
        apb_write(ADDR_ISOLATE, step % 16);
      end
      apb_write(ADDR_LATENCY, latency);
      #(real'(step) * 9.0 * clk_period + 2.1);
      if (clk_side) begin
        rst_n = 1'b0;
        clk_reset_begin();
        #(8.0 * clk_period);
        rst_n = 1'b1;
        #(1200.0);
        apb_read(ADDR_APPLIED, data);
        if (data !== applied_word(latency, 3, 4'h0, 4'h0, 4'hF, 1'b0)) begin
          fail($sformatf("clk reset %0d cycles into a transfer: APPLIED %h, registers give %h", step * 9, data,
                         applied_word(latency, 3, 4'h0, 4'h0, 4'hF, 1'b0)));
        end
      end else begin
        presetn = 1'b0;
        #(8.0 * PCLK_HALF_NS);
        presetn = 1'b1;
        #(1200.0);
        expect_register(ADDR_LATENCY, 40);
        apb_read(ADDR_APPLIED, data);
        if (data !== APPLIED_AT_RESET) begin
          fail($sformatf("pclk reset %0d clk cycles into a transfer: APPLIED %h, registers give %h", step * 9, data, APPLIED_AT_RESET));
        end
      end
    end
  endtask

  // clk stopped while software accesses the registers
  task automatic test_apb_clk_held();
    logic [31:0] data;
    bit error;
    int waits;
    int first_frame;
    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    check_hits = 1'b1;
    traffic_rate16 = 50000;
    traffic_start = 65;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 500);
    drain_and_account("before clk stops");

    @(posedge clk);
    clk_running = 1'b0;
    #(100.0);
    apb_write(ADDR_LATENCY, 32);
    apb_write(ADDR_WINDOW, 2);
    expect_register(ADDR_LATENCY, 32);
    expect_register(ADDR_WINDOW, 2);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, waits);
    if (!error || waits < 60 || waits > 70) fail($sformatf("status read with clk held: pslverr %0d after %0d wait states", error, waits));

    // refused writes leave the registers alone
    apb_write_refused(ADDR_LATENCY, 7);
    apb_write_refused(ADDR_LATENCY, LATENCY_MAX + 1);
    apb_write_refused(ADDR_WINDOW, 0);
    apb_write_refused(ADDR_WINDOW, 5);
    apb_write_refused(ADDR_LINK_ENABLE, 0);
    apb_write_refused(ADDR_ID, 1);
    apb_write_refused(ADDR_APPLIED, 1);
    apb_write_refused(12'h020, 1);
    apb_write_refused(12'h006, 1);
    apb_transfer(1'b0, 12'h024, 32'h0, data, error, waits);
    if (!error) fail("read of an unmapped address ended without pslverr");
    expect_register(ADDR_LATENCY, 32);
    expect_register(ADDR_WINDOW, 2);
    expect_register(ADDR_LINK_ENABLE, 4'hF);
    expect_register(ADDR_ID, ID_VALUE);

    clk_running = 1'b1;
    #(1500.0);
    expect_applied(applied_word(32, 2, 4'h0, 4'h0, 4'hF, 1'b0), "after clk resumed");
    latency_now = 32;
    window_now = 2;
    wait_cycles(4 * 40);
    first_frame = frames_total();
    start_triggers(100, 8);
    wait_cycles(800);
    drain_and_account("after clk resumed");
    if (frames_total() - first_frame < 6) fail("too few frames after clk resumed");
    for (int k = first_frame; k < frames.size(); k++) begin
      if (frames[k].present != 4'hF) fail($sformatf("frame %0d after clk resumed: present %b", frames[k].number, frames[k].present));
    end
    full_turn_traffic();
  endtask

  // The expiry must pass every one of the 1024 group numbers once, so traffic and
  // triggers run for a whole turn of the crossing counter and a little more. A group
  // that stayed held would stop the expiry, fill the buffer and flag later frames.
  task automatic full_turn_traffic();
    int first_frame;
    int turn_cycles;
    turn_cycles = 4 * (CROSSINGS + 160);
    traffic_regions = 16'hFFFF;
    traffic_rate16 = 65536;
    traffic_on = 1'b1;
    first_frame = frames_total();
    start_triggers(100, 8);
    wait_cycles(turn_cycles);
    drain_and_account("a full turn of the crossing counter");
    if (frames_total() - first_frame < turn_cycles / 100 - 2) begin
      fail($sformatf("only %0d frames over a full turn of the crossing counter", frames_total() - first_frame));
    end
    for (int k = first_frame; k < frames.size(); k++) begin
      if (frames[k].present != 4'hF || frames[k].truncated != 4'h0 || frames[k].lost != 0) begin
        fail($sformatf("frame %0d in the full turn: present %b truncated %b lost %0d", frames[k].number,
                       frames[k].present, frames[k].truncated, frames[k].lost));
      end
    end
    traffic_on = 1'b0;
  endtask

  // enable a quadrant while the matrix holds a hit on it
  task automatic test_enable_midtraffic();
    int first_frame;
    longint write_t;
    longint accept_t;
    int accept_crossing;
    int window_start;
    bit seen_present;
    logic [31:0] held [4];
    bring_up(16, 4, 4'h2, 4'h0, 4'hF);
    check_hits = 1'b1;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 600);
    if (pending_valid[7:4] != 4'hF) fail($sformatf("the matrix holds no hit on quadrant 1: %b", pending_valid[7:4]));
    for (int r = 0; r < 4; r++) held[r] = pending_word[4 + r];
    foreach (frames[k]) begin
      if (frames[k].present[1]) fail($sformatf("frame %0d has isolated quadrant 1 present", frames[k].number));
    end

    first_frame = frames_total();
    write_t = port_cycle();
    quiet_regions = '0;
    for (int g = 4; g < 8; g++) first_accept[g] = -1;
    apb_write(ADDR_ISOLATE, 4'h0);
    while (first_accept[4] < 0 && first_accept[5] < 0 && first_accept[6] < 0 && first_accept[7] < 0
           && port_cycle() < write_t + 2000) begin
      @(posedge clk);
    end
    accept_t = port_cycle();
    for (int g = 4; g < 8; g++) begin
      if (first_accept[g] >= 0 && first_accept[g] < accept_t) accept_t = first_accept[g];
    end
    if (accept_t >= write_t + 2000) begin
      fail("quadrant 1 never accepted its held hit after it was enabled");
      return;
    end
    accept_crossing = crossing_of(accept_t);
    note($sformatf("quadrant 1 enabled at t %0d, held hit accepted at t %0d (crossing %0d)", write_t, accept_t, accept_crossing));

    // windows back to back around the acceptance
    trigger_period = 0;
    for (int k = 0; k < 5; k++) trigger_at.push_back(4 * (accept_crossing + latency_now - 3 + 4 * k) + 1);
    wait_cycles(4 * (latency_now + 30));
    for (int g = 4; g < 8; g++) begin
      if (first_accept[g] < 0) fail($sformatf("region %0d never accepted its held hit %h", g, held[g - 4]));
    end
    start_triggers(100, 10);
    wait_cycles(600);
    drain_and_account("after enabling quadrant 1");

    seen_present = 1'b0;
    for (int k = first_frame; k < frames.size(); k++) begin
      window_start = frames[k].crossing - latency_now;
      if (frames[k].present[1]) begin
        seen_present = 1'b1;
        if (window_start <= accept_crossing - 10) begin
          fail($sformatf("frame %0d: quadrant 1 present for a window at crossing %0d, before its release (held hit accepted in crossing %0d)",
                         frames[k].number, window_start, accept_crossing));
        end
      end else begin
        if (seen_present) fail($sformatf("frame %0d: quadrant 1 absent again", frames[k].number));
        if (window_start >= accept_crossing + 2) begin
          fail($sformatf("frame %0d: quadrant 1 absent for a window at crossing %0d, after it ran (crossing %0d)",
                         frames[k].number, window_start, accept_crossing));
        end
      end
      if (frames[k].truncated != 4'h0) fail($sformatf("frame %0d: truncated mask %b", frames[k].number, frames[k].truncated));
    end
    if (!seen_present) fail("quadrant 1 never became present");
  endtask

  // isolation, or the quadrant reset register, with triggers queued
  task automatic isolate_with_queue(input int quadrant, input bit use_reset);
    int first_frame;
    int marked;
    int absent;
    int after_crossing;
    int enabled_crossing;
    logic [3:0] bit_of;
    bit_of = 4'h1 << quadrant;
    first_frame = frames_total();
    for (int k = 0; k < 5; k++) trigger_at.push_back(port_cycle() + 8 + 4 * k);
    wait_cycles(8);
    if (use_reset) apb_write(ADDR_QUAD_RESET, bit_of);
    else apb_write(ADDR_ISOLATE, bit_of);
    #(1000.0);
    quiet_regions = regions_of(bit_of);
    after_crossing = crossing_of(port_cycle());
    for (int k = 0; k < 3; k++) trigger_at.push_back(port_cycle() + 4 + 40 * k);
    wait_cycles(1200);

    marked = 0;
    absent = 0;
    for (int k = first_frame; k < frames.size(); k++) begin
      if (frames[k].truncated[quadrant]) begin
        marked++;
        if (!frames[k].present[quadrant]) absent++;
        if (frames[k].present[quadrant] && !frames[k].filler[quadrant] && !frames[k].section_truncated[quadrant]) begin
          fail($sformatf("frame %0d: quadrant %0d section complete but marked truncated", frames[k].number, quadrant));
        end
      end
      if (frames[k].crossing > after_crossing) begin
        if (frames[k].present[quadrant] || frames[k].truncated[quadrant]) begin
          fail($sformatf("frame %0d after quadrant %0d was isolated: present %b truncated %b",
                         frames[k].number, quadrant, frames[k].present, frames[k].truncated));
        end
      end
    end
    if (marked < 3) fail($sformatf("%0d frames mark quadrant %0d truncated, expected at least 3 queued", marked, quadrant));
    if (absent == 0) fail($sformatf("no frame queued at the isolation of quadrant %0d left it out and marked it truncated", quadrant));
    if (use_reset) note($sformatf("quadrant %0d reset with triggers queued: %0d frames marked truncated", quadrant, marked));
    else note($sformatf("quadrant %0d isolated with triggers queued: %0d frames marked truncated", quadrant, marked));

    // enable again
    if (use_reset) apb_write(ADDR_QUAD_RESET, 4'h0);
    else apb_write(ADDR_ISOLATE, 4'h0);
    quiet_regions = '0;
    #(1000.0);
    enabled_crossing = crossing_of(port_cycle());
    first_frame = frames_total();
    start_triggers(100, 4);
    wait_cycles(4 * (latency_now + 12) + 800);
    trigger_period = 0;
    wait_cycles(400);
    expect_presence(first_frame, 4'hF, enabled_crossing + 10, 5);
  endtask

  // isolate quadrant 0 after its section of the frame being built has arrived
  task automatic isolate_after_section();
    int first_frame;
    int landed;
    longint isolated_cycle;
    landed = 0;
    traffic_regions = 16'hFFFF;
    for (int attempt = 0; attempt < 6 && landed == 0; attempt++) begin
      apb_write(ADDR_ISOLATE, 4'h0);
      quiet_regions = '0;
      #(1000.0);
      wait_cycles(4 * (latency_now + 12));
      first_frame = frames_total();
      start_triggers(170, 4);
      wait_cycles(250 + 29 * attempt);
      apb_write(ADDR_ISOLATE, 4'h1);
      #(1000.0);
      quiet_regions = regions_of(4'h1);
      trigger_period = 0;
      wait_cycles(900);

      // the clamp closed right after the last cycle with mx_ready high
      isolated_cycle = ready_high_last[0];
      for (int g = 1; g < 4; g++) begin
        if (ready_high_last[g] > isolated_cycle) isolated_cycle = ready_high_last[g];
      end
      for (int k = first_frame; k < frames.size(); k++) begin
        if (frames[k].present[0] && !frames[k].filler[0] && !frames[k].section_truncated[0]) begin
          if (frames[k].truncated[0]) begin
            fail($sformatf("frame %0d: quadrant 0 section complete but marked truncated", frames[k].number));
          end
          if (isolated_cycle > frames[k].section_end[0] + 16 && isolated_cycle + 16 < frames[k].done_cycle) landed++;
        end
      end
      note($sformatf("isolation after a complete section, attempt %0d: isolated at cycle %0d, %0d frames", attempt,
                     isolated_cycle, landed));
    end
    if (landed == 0) fail("isolation never fell between the end of quadrant 0's section and its trailer");
    apb_write(ADDR_ISOLATE, 4'h0);
    quiet_regions = '0;
    #(1000.0);
  endtask

  // isolate a quadrant and enable it again at once while its start words stream
  // out: words past the clamp must be flushed, and the quadrant stays in step
  task automatic isolate_flicker(input int quadrant);
    int first_frame;
    int quick;
    int enabled_crossing;
    logic [3:0] bit_of;
    bit_of = 4'h1 << quadrant;
    traffic_regions = '0;
    wait_cycles(4 * (latency_now + 12));
    watch_region = 4 * quadrant;
    watch_low_from = -1;
    watch_runs.delete();
    first_frame = frames_total();
    start_triggers(8, 4);
    for (int gap = 0; gap < 8; gap++) begin
      wait_cycles(37 + 13 * gap);
      apb_write(ADDR_ISOLATE, bit_of);
      repeat (gap % 4) @(posedge pclk);
      apb_write(ADDR_ISOLATE, 4'h0);
      wait_cycles(4 * (latency_now + 4));
    end
    trigger_period = 0;
    drain_and_account("quick isolations");
    watch_region = -1;
    quick = 0;
    foreach (watch_runs[k]) begin
      if (watch_runs[k] < 160) quick++;
    end
    note($sformatf("quick isolations of quadrant %0d: %0d in force, %0d shorter than 160 cycles", quadrant, watch_runs.size(), quick));
    if (quick == 0) fail($sformatf("no isolation of quadrant %0d was both in force and short", quadrant));

    // in step afterwards, with hits
    traffic_regions = 16'hFFFF;
    enabled_crossing = crossing_of(port_cycle());
    first_frame = frames_total();
    start_triggers(100, 4 * (latency_now + 4));
    wait_cycles(4 * (latency_now + 4) + 700);
    drain_and_account("after quick isolations");
    expect_presence(first_frame, 4'hF, enabled_crossing + 10, 5);
  endtask

  task automatic test_isolate_queued();
    int first_frame;
    int filled;
    bit caught;
    int enabled_crossing;
    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    check_hits = 1'b1;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 400);
    trigger_period = 0;
    wait_cycles(300);

    isolate_with_queue(1, 1'b0);
    isolate_with_queue(2, 1'b1);

    // isolation within a section: only quadrant 3 runs, so its hits fill most frames
    apb_write(ADDR_ISOLATE, 4'h7);
    #(1000.0);
    quiet_regions = regions_of(4'h7);
    caught = 1'b0;
    for (int attempt = 0; attempt < 3 && !caught; attempt++) begin
      wait_cycles(4 * (latency_now + 12));
      first_frame = frames_total();
      start_triggers(36, 4);
      wait_cycles(300 + 37 * attempt);
      apb_write(ADDR_ISOLATE, 4'hF);
      #(1000.0);
      quiet_regions = 16'hFFFF;
      wait_cycles(200);
      trigger_period = 0;
      wait_cycles(400);
      filled = 0;
      for (int k = first_frame; k < frames.size(); k++) begin
        if (frames[k].filler[3]) begin
          filled++;
          if (!frames[k].truncated[3]) fail($sformatf("frame %0d: filler without the truncated mark", frames[k].number));
        end
      end
      caught = (filled > 0);
      note($sformatf("isolation within a section, attempt %0d: %0d frames with filler", attempt, filled));
      quiet_regions = regions_of(4'h7);
      apb_write(ADDR_ISOLATE, 4'h7);
    end
    if (!caught) fail("isolation never landed within a section");

    isolate_after_section();
    isolate_flicker(2);

    // all quadrants again, in step
    apb_write(ADDR_ISOLATE, 4'h0);
    quiet_regions = '0;
    #(1000.0);
    enabled_crossing = crossing_of(port_cycle());
    first_frame = frames_total();
    start_triggers(100, 4);
    wait_cycles(4 * (latency_now + 12) + 800);
    drain_and_account("after isolation tests");
    expect_presence(first_frame, 4'hF, enabled_crossing + 10, 5);
  endtask

  // A status read samples the clk side at the third clk edge after its request
  // rises, which is two pclk edges after the bench drives psel.
  task automatic status_read_at(input longint cycle, output logic [31:0] data, output longint sampled);
    bit error;
    int waits;
    while (clk_cycle + STATUS_SAMPLE_CYCLES + 9 < cycle) @(posedge clk);
    @(posedge pclk);
    #(DRIVE_NS);
    sampled = clk_cycle + STATUS_SAMPLE_CYCLES;
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, waits, 1'b1);
    if (error) fail("STATUS read during BIST ended with pslverr");
  endtask

  // STATUS.done rises a fixed number of cycles after mx_ready falls at the start of
  // BIST, so one read lands just before that cycle or just after it
  task automatic check_bist_length(input bit read_early);
    logic [31:0] data;
    longint sampled;
    if (bist_start_cycle < 0) begin
      fail("mx_ready did not fall when BIST came into force");
      return;
    end
    if (read_early) begin
      status_read_at(bist_start_cycle + BIST_DONE_CYCLES - BIST_DONE_MARGIN, data, sampled);
      if (data[1] !== 1'b0 || sampled > bist_start_cycle + BIST_DONE_CYCLES - 4) begin
        fail($sformatf("STATUS %h sampled %0d cycles after mx_ready fell: BIST done too early",
                       data, sampled - bist_start_cycle));
      end
    end else begin
      status_read_at(bist_start_cycle + BIST_DONE_CYCLES + BIST_DONE_MARGIN, data, sampled);
      if (data[1] !== 1'b1 || sampled < bist_start_cycle + BIST_DONE_CYCLES + 4) begin
        fail($sformatf("STATUS %h sampled %0d cycles after mx_ready fell: BIST not done in time",
                       data, sampled - bist_start_cycle));
      end
    end
  endtask

  // the 20 pass flags, printed with the indices of the SRAMs that failed
  task automatic expect_bist_pass(input string what, input logic [19:0] flags);
    logic [31:0] data;
    string failed;
    apb_read(ADDR_BIST_PASS, data);
    failed = "";
    for (int n = 0; n < 20; n++) begin
      if (data[n] !== 1'b1) failed = {failed, $sformatf(" %0d", n)};
    end
    if (failed == "") failed = " none";
    note($sformatf("BIST_PASS %h %s: %0d of 20 SRAMs passed, failed:%s", data, what, $countones(data[19:0]), failed));
    if (data !== {12'h0, flags}) fail($sformatf("BIST_PASS reads %h %s, expected %h", data, what, {12'h0, flags}));
  endtask

  // stop BIST, let the quadrants run again, and start a new run
  task automatic bist_restart(input bit read_early, input logic [19:0] pass_flags);
    logic [31:0] data;
    int polls;
    ready_quiet = 1'b0;
    apb_write(ADDR_BIST_CTRL, 0);
    #(1500.0);
    polls = 0;
    while (mx_ready[0] !== 1'b1 && polls < 200) begin
      @(posedge clk);
      polls++;
    end
    if (mx_ready[0] !== 1'b1) fail("mx_ready[0] stayed low after BIST was stopped");
    wait_cycles(8);
    bist_start_cycle = -1;
    bist_start_armed = 1'b1;
    apb_write(ADDR_BIST_CTRL, 1);
    #(1500.0);
    ready_quiet = 1'b1;
    check_bist_length(read_early);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
      if (!data[1]) #(2000.0);
    end while (!data[1] && polls < 50);
    if (data[3:1] != {&pass_flags, 2'b11}) fail($sformatf("STATUS %h after a restarted BIST, pass flags %h", data, pass_flags));
    expect_bist_pass("after a restarted BIST", pass_flags);
  endtask

  // memory BIST, then a planted fault in one macro's model
  task automatic test_bist();
    logic [31:0] data;
    int polls;
    int fault_index;
    int fault_address;
    int fault_bit;
    string text;
    realtime fault_from;
    realtime bist_time;
    realtime start;
    int first_frame;
    int enabled_crossing;
    fault_index = -1;
    fault_from = 0.0;
    if ($value$plusargs("sram_fault=%s", text)) void'($sscanf(text, "%d,%d,%d", fault_index, fault_address, fault_bit));
    if ($value$plusargs("sram_fault_from_ns=%s", text)) fault_from = text.atoreal();
    if (fault_index < 0 || fault_index > 19) fail("the bist run needs +sram_fault=INDEX,ADDRESS,BIT");

    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    apb_read(ADDR_STATUS, data);
    if (data[2:1] != 2'b00) fail($sformatf("STATUS %h before BIST", data));

    start = $realtime;
    bist_start_cycle = -1;
    bist_start_armed = 1'b1;
    apb_write(ADDR_BIST_CTRL, 1);
    #(1500.0);
    ready_quiet = 1'b1;
    apb_read(ADDR_STATUS, data);
    if (!data[2]) fail($sformatf("STATUS %h: BIST not in force", data));
    trigger_at.push_back(port_cycle() + 8);
    check_bist_length(1'b1);
    polls = 0;
    do begin
      #(2000.0);
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (!data[1] && polls < 200);
    bist_time = $realtime - start;
    note($sformatf("BIST done after %0.1f us, STATUS %h", bist_time / 1000.0, data));
    if (data[3:1] != 3'b111) fail($sformatf("STATUS %h after BIST: done, in force and passed expected", data));
    expect_bist_pass("after BIST", 20'hF_FFFF);
    apb_read(ADDR_TRIGGERS, data);
    if (data[31:16] != 16'd1) fail($sformatf("TRIGGERS %h: the trigger during BIST is not counted lost", data));
    bist_restart(1'b0, 20'hF_FFFF);
    ready_quiet = 1'b0;
    apb_write(ADDR_BIST_CTRL, 0);
    #(1500.0);
    apb_read(ADDR_STATUS, data);
    if (data[2]) fail($sformatf("STATUS %h: BIST still in force", data));
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after BIST");
    enabled_crossing = crossing_of(port_cycle());

    // traffic after BIST
    check_hits = 1'b1;
    traffic_rate16 = 45000;
    traffic_start = port_cycle() + 8;
    traffic_on = 1'b1;
    first_frame = frames_total();
    start_triggers(100, 4 * 30);
    wait_cycles(4 * 30 + 900);
    drain_and_account("after BIST");
    if (lost_in_trailers != 1) fail($sformatf("trailers after BIST report %0d lost triggers, 1 was lost", lost_in_trailers));
    expect_presence(first_frame, 4'hF, enabled_crossing + 10, 5);
    traffic_on = 1'b0;

    // planted stuck bit
    if ($realtime + 2000.0 > fault_from) fail($sformatf("the fault is planted at %0.0f ns, before the clean BIST ended", fault_from));
    while ($realtime < fault_from) #(1000.0);
    bist_start_cycle = -1;
    bist_start_armed = 1'b1;
    apb_write(ADDR_BIST_CTRL, 1);
    #(1500.0);
    ready_quiet = 1'b1;
    check_bist_length(1'b0);
    #(1500.0);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
      if (!data[1]) #(2000.0);
    end while (!data[1] && polls < 50);
    if (data[3:1] != 3'b011) fail($sformatf("STATUS %h with a planted fault: done, in force and failed expected", data));
    expect_bist_pass("with a planted fault", 20'hF_FFFF & ~(20'h1 << fault_index));
    bist_restart(1'b1, 20'hF_FFFF & ~(20'h1 << fault_index));
    ready_quiet = 1'b0;
    apb_write(ADDR_BIST_CTRL, 0);
    #(1500.0);
  endtask

  // link test: pattern file from the model, one period of 127 words
  // The bench has twelve runs at most, so the link test parts follow the base runs whose
  // subject they share: link enables, clk resets and isolation.
  task automatic link_test_start();
    pattern_watch = 1'b1;
    load_pattern();
  endtask

  task automatic load_pattern();
    for (int k = 0; k <= PATTERN_WORDS; k++) pattern_table[k] = 32'hFFFF_FFFF;
    $readmemh({pattern_dir, "link_pattern.expect.hex"}, pattern_table);
    for (int k = 0; k < PATTERN_WORDS; k++) begin
      if (pattern_table[k] > 32'h0000_FFFF) begin
        fail($sformatf("link pattern in %s: word %0d missing", pattern_dir, k));
        return;
      end
    end
    if (pattern_table[PATTERN_WORDS] != 32'hFFFF_FFFF) fail("the link pattern file holds more than one period");
  endtask

  // the clk reset sets the generator to its seed and ends the test
  function automatic void link_test_reset();
    if (pattern_on) pattern_end_cycle = clk_cycle;
    link_slot = -1;
    slot_valid_first = 4'h0;
    pattern_on = 1'b0;
    cut_pending = 1'b0;
    pattern_index = 0;
    test_armed = test_setting;
    for (int k = 0; k < 6; k++) valid_history[k] = 4'h0;
  endfunction

  function automatic bit pattern_matches(input logic [3:0] links);
    for (int n = 0; n < LINKS; n++) begin
      if (links[n] && link_data[16 * n +: 16] !== pattern_table[pattern_index][15:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // slot-aware capture of frame halves, for runs that may cut a frame
  function automatic void take_halves(input logic [3:0] links, input bit upper);
    for (int n = 0; n < LINKS; n++) begin
      if (links[n]) begin
        if (!links_now[n]) fail($sformatf("link %0d carries data while disabled", n));
        if (upper) begin
          if (link_have_upper[n]) fail($sformatf("link %0d: upper half %h without its lower half", n, link_upper[n]));
          link_upper[n] = slot_data_first[16 * n +: 16];
          link_have_upper[n] = 1'b1;
        end else if (!link_have_upper[n]) begin
          fail($sformatf("link %0d: lower half %h without an upper half", n, slot_data_first[16 * n +: 16]));
        end else begin
          link_queue[n].push_back({link_upper[n], slot_data_first[16 * n +: 16]});
          link_have_upper[n] = 1'b0;
        end
      end
    end
  endfunction

  // Every link carries its last frame word whole, or drops it in the cycle after
  // the test arrives, the same cycle on every link, and stays low up to slot 0.
  function automatic void check_cut_history();
    int cut_at;
    int ones;
    cut_at = -1;
    for (int n = 0; n < LINKS; n++) begin
      ones = 0;
      while (ones < 4 && valid_history[ones][n]) ones++;
      for (int k = ones; k < 4; k++) begin
        if (valid_history[k][n]) fail($sformatf("link %0d valid again before the pattern: %b%b%b%b in slots 0 to 3", n,
                                                valid_history[0][n], valid_history[1][n], valid_history[2][n], valid_history[3][n]));
      end
      if (ones > 0) begin
        if (cut_at >= 0 && ones != cut_at) fail($sformatf("links stopped in different cycles at the link test: %0d and %0d cycles into the frame word", cut_at, ones));
        cut_at = ones;
      end
    end
    if (cut_at >= 0 && cut_at < 4) note($sformatf("frame word cut after slot %0d by the link test", cut_at - 1));
  endfunction

  function automatic void cut_compare(input int position, input logic [31:0] word, input logic [31:0] mask);
    logic [31:0] bits;
    if (position >= cut_expected.size()) begin
      cut_words_later++;
      return;
    end
    bits = mask;
    if (position == cut_expected.size() - 1) bits = bits & 32'hFF00_FFFF;
    if ((word & bits) !== (cut_expected[position] & bits)) begin
      fail($sformatf("word %0d of the frame cut by the link test: seen %h, model %h", position, word & bits, cut_expected[position] & bits));
    end
    cut_words_checked++;
  endfunction

  // the frame on the links at the cut: what arrived must be a prefix of the model's frame
  function automatic void check_cut_frame();
    logic [31:0] header;
    logic [3:0] present;
    int number;
    int id;
    int crossing;
    int pending;
    int distance;
    int link;
    int links;
    pending = 0;
    for (int n = 0; n < LINKS; n++) pending += link_queue[n].size() + int'(link_have_upper[n]);
    if (frame_words.size() == 0 && pending == 0) return;
    crossing = -1;
    if (frame_words.size() > 0) begin
      header = frame_words[0];
      id = int'(header[19:8]);
      for (int k = 0; k < sent_id.size() && crossing < 0; k++) begin
        if (sent_id[k] == id) crossing = sent_crossing[k];
      end
    end else if (sent_id.size() > 0) begin
      crossing = sent_crossing[0];
      header = {12'(expected_number), 12'(sent_id[0]), 4'hF, 4'h0};
    end
    if (crossing < 0) begin
      fail($sformatf("%0d link words at the cut belong to no trigger sent", frame_words.size() + pending));
      return;
    end

    // the model's frame
    present = header[7:4];
    number = int'(header[31:20]);
    cut_expected.delete();
    cut_expected.push_back(header);
    for (int q = 0; q < 4; q++) begin
      if (present[q]) begin
        build_expected(q, crossing, latency_now, window_now);
        cut_expected.push_back({q[1:0], 8'(number), 6'(expected_hits.size()), 7'h0, expected_overflow, 8'h0});
        foreach (expected_hits[k]) cut_expected.push_back(expected_hits[k]);
      end
    end
    cut_expected.push_back({8'(cut_expected.size() + 1), 12'h0, 12'(number)});

    // assembled words, then what waits on each link in round-robin order
    for (int k = 0; k < frame_words.size(); k++) cut_compare(k, frame_words[k], 32'hFFFF_FFFF);
    links = $countones(frame_links);
    for (int n = 0; n < LINKS; n++) begin
      if (!frame_links[n]) begin
        if (link_queue[n].size() > 0 || link_have_upper[n]) fail($sformatf("link %0d holds words at the cut but is not used by the frame", n));
        continue;
      end
      distance = 0;
      link = frame_link;
      while (link != n && distance < LINKS) begin
        link = following_link(frame_links, link);
        distance++;
      end
      foreach (link_queue[n][j]) cut_compare(frame_words.size() + distance + j * links, link_queue[n][j], 32'hFFFF_FFFF);
      if (link_have_upper[n]) begin
        cut_compare(frame_words.size() + distance + link_queue[n].size() * links, {link_upper[n], 16'h0}, 32'hFFFF_0000);
      end
    end
    note($sformatf("frame %0d cut by the link test: %0d words assembled, %0d more waiting on the links, %0d words checked so far",
                   number, frame_words.size(), pending, cut_words_checked));
  endfunction

  function automatic void pattern_begin(input logic [3:0] links);
    check_cut_history();
    check_cut_frame();
    reset_link_capture();
    pattern_on = 1'b1;
    test_armed = 1'b0;
    cut_pending = 1'b0;
    pattern_mask = links;
    pattern_start_cycle = clk_cycle;
    pattern_start_index = pattern_index;
    note($sformatf("link test pattern starts on links %b at word %0d of the period", links, pattern_index));
  endfunction

  function automatic void pattern_word_check(input logic [3:0] whole, input logic [3:0] broken, input bit upper);
    if (broken != 4'h0) fail($sformatf("pattern word broken off on links %b", broken));
    if (upper) begin
      if (whole == 4'h0) begin
        pattern_on = 1'b0;
        pattern_end_cycle = clk_cycle;
        if (!test_leaving) fail("the pattern stopped while the test is set");
        note($sformatf("link test pattern ends after %0d words", pattern_words_seen));
        return;
      end
      if (whole != pattern_mask) begin
        if (whole == links_now) begin
          note($sformatf("pattern moves from links %b to %b", pattern_mask, whole));
          pattern_mask = whole;
          mask_changes++;
        end else begin
          fail($sformatf("pattern on links %b, links %b enabled", whole, pattern_mask));
        end
      end
      upper_mask = whole;
    end else if (whole != upper_mask) begin
      fail($sformatf("pattern on links %b in slots 2 and 3, on %b in slots 0 and 1", whole, upper_mask));
    end
    for (int n = 0; n < LINKS; n++) begin
      if (whole[n] && link_data[16 * n +: 16] !== pattern_table[pattern_index][15:0]) begin
        fail($sformatf("link %0d pattern word %0d (word %0d of the period): seen %h, model %h", n, pattern_words_seen,
                       pattern_index, link_data[16 * n +: 16], pattern_table[pattern_index][15:0]));
      end
    end
    pattern_index = (pattern_index + 1) % PATTERN_WORDS;
    pattern_words_seen++;
  endfunction

  // link words by slot: slot 0 is the first cycle after the clk domain leaves reset
  function automatic void watch_links();
    logic [3:0] whole;
    logic [3:0] broken;
    bit upper;
    if (link_slot < 0) begin
      if (link_phase === 1'b0) link_slot = 1;
    end else begin
      link_slot = (link_slot + 1) % 4;
    end
    if (link_slot < 0) begin
      if (link_valid !== 4'h0) fail($sformatf("link_valid %h before the first link word", link_valid));
      return;
    end
    if (link_phase !== ((link_slot % 2 == 0) ? 1'b1 : 1'b0)) fail($sformatf("link_phase %b in slot %0d", link_phase, link_slot));
    if ($isunknown(link_valid)) fail($sformatf("link_valid %b unknown", link_valid));
    for (int k = 0; k < 5; k++) valid_history[k] = valid_history[k + 1];
    valid_history[5] = link_valid;
    if (link_slot % 2 == 0) begin
      slot_valid_first = link_valid;
      slot_data_first = link_data;
      return;
    end

    // second cycle of a link word
    upper = (link_slot == 1);
    whole = slot_valid_first & link_valid;
    broken = slot_valid_first & ~link_valid;
    if ((link_valid & ~slot_valid_first) != 4'h0) fail($sformatf("link_valid rose within a link word: %h then %h", slot_valid_first, link_valid));
    for (int n = 0; n < LINKS; n++) begin
      if (whole[n] && link_data[16 * n +: 16] !== slot_data_first[16 * n +: 16]) begin
        fail($sformatf("link %0d data changed within a link word: %h then %h", n, slot_data_first[16 * n +: 16], link_data[16 * n +: 16]));
      end
    end

    if (pattern_on) begin
      pattern_word_check(whole, broken, upper);
      return;
    end
    if (test_armed && upper && whole != 4'h0 && whole == links_now && pattern_matches(whole)) begin
      pattern_begin(whole);
      pattern_word_check(whole, broken, upper);
      return;
    end
    if (broken != 4'h0) begin
      if (!test_armed || cut_pending) fail($sformatf("link word broken off on links %b outside a cut", broken));
      cut_pending = 1'b1;
    end else if (cut_pending && whole != 4'h0) begin
      fail($sformatf("link_valid %b after the cut, before the pattern", whole));
    end else if (cut_pending && upper) begin
      fail("no pattern at the frame word boundary after the cut");
      cut_pending = 1'b0;
    end
    take_halves(whole | broken, upper);
    pump_frames();
  endfunction

  task automatic wait_pattern_words(input int count);
    int target;
    int waited;
    target = pattern_words_seen + count;
    waited = 0;
    while (pattern_words_seen < target && waited < 2 * count + 200) begin
      @(posedge clk);
      waited++;
    end
    if (pattern_words_seen < target) fail($sformatf("%0d of %0d pattern words after %0d cycles", pattern_words_seen, target, waited));
  endtask

  task automatic start_link_test(input logic [31:0] value);
    int waited;
    test_setting = 1'b1;
    test_armed = 1'b1;
    test_leaving = 1'b0;
    apb_write(ADDR_LINK_TEST, value);
    waited = 0;
    while (!pattern_on && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!pattern_on) fail("no pattern within 400 cycles of the LINK_TEST write");
    wait_cycles(8);
    ready_quiet = 1'b1;
  endtask

  task automatic stop_link_test();
    int waited;
    ready_quiet = 1'b0;
    ready_watch = 4'hF;
    for (int q = 0; q < 4; q++) ready_rise[q] = -1;
    test_setting = 1'b0;
    test_leaving = 1'b1;
    apb_write(ADDR_LINK_TEST, 0);
    waited = 0;
    while (pattern_on && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (pattern_on) fail("the pattern went on for 400 cycles after LINK_TEST was cleared");
  endtask

  // frames dropped by the test are written off, and the counts start again from the registers
  task automatic rebase_accounting();
    logic [31:0] triggers;
    logic [31:0] frames_register;
    apb_read(ADDR_TRIGGERS, triggers);
    apb_read(ADDR_FRAMES, frames_register);
    base_accepted = int'(triggers[11:0]);
    base_lost = int'(triggers[31:16]);
    base_frames_register = int'(frames_register[15:0]);
    base_frames = frames_in_session;
    base_frame_index = frames.size();
    base_sent = triggers_sent;
    base_skipped = triggers_skipped;
    sent_id.delete();
    sent_crossing.delete();
    expected_number = base_accepted % 4096;
  endtask

  task automatic account_since(input string what);
    logic [31:0] triggers;
    logic [31:0] frames_register;
    int accepted;
    int lost;
    int seen;
    int lost_reported;
    trigger_period = 0;
    trigger_at.delete();
    wait_cycles(16);
    apb_read(ADDR_TRIGGERS, triggers);
    accepted = int'(triggers[11:0]) - base_accepted;
    lost = int'(triggers[31:16]) - base_lost;
    wait_frames(base_frames + accepted, 6000, what);
    wait_cycles(200);
    seen = frames_in_session - base_frames;
    if (seen != accepted) fail($sformatf("%s: %0d frames for %0d accepted triggers", what, seen, accepted));
    if (triggers_sent - base_sent != accepted + lost) begin
      fail($sformatf("%s: %0d triggers sent, the design counts %0d accepted and %0d lost", what, triggers_sent - base_sent, accepted, lost));
    end
    if (triggers_skipped - base_skipped + sent_id.size() != lost) begin
      fail($sformatf("%s: %0d sent triggers have no frame, the design counts %0d lost", what, triggers_skipped - base_skipped + sent_id.size(), lost));
    end
    lost_reported = 0;
    for (int k = base_frame_index; k < frames.size(); k++) lost_reported += frames[k].lost;
    if (lost_reported > lost) fail($sformatf("%s: trailers report %0d lost triggers, the counter %0d", what, lost_reported, lost));
    apb_read(ADDR_FRAMES, frames_register);
    if (int'(frames_register[15:0]) - base_frames_register != seen) begin
      fail($sformatf("%s: FRAMES went from %0d to %0d, %0d frames seen", what, base_frames_register, frames_register[15:0], seen));
    end
    note($sformatf("%s: %0d triggers sent, %0d accepted, %0d lost, %0d frames", what, triggers_sent - base_sent, accepted, lost, seen));
  endtask

  function automatic int crossing_distance(input int later, input int earlier);
    int difference;
    difference = wrap_crossing(later - earlier);
    return (difference >= CROSSINGS / 2) ? difference - CROSSINGS : difference;
  endfunction

  // After a restart a quadrant is absent for windows that start two crossings or more
  // before mx_ready rises, and present from one crossing after; in between either.
  function automatic void expect_restart_presence(input int first_frame, input logic [3:0] quadrants, input int minimum);
    int rise_crossing;
    int offset;
    int present_count;
    int last_absent;
    int first_present;
    for (int q = 0; q < 4; q++) begin
      if (!quadrants[q]) continue;
      if (ready_rise[q] < 0) begin
        fail($sformatf("quadrant %0d never raised mx_ready after its release", q));
        continue;
      end
      rise_crossing = crossing_of(ready_rise[q]);
      present_count = 0;
      last_absent = -9999;
      first_present = 9999;
      for (int k = first_frame; k < frames.size(); k++) begin
        if (frames[k].session != session) continue;
        offset = crossing_distance(frames[k].crossing - latency_now, rise_crossing);
        if (frames[k].truncated[q]) fail($sformatf("frame %0d after the restart marks quadrant %0d truncated", frames[k].number, q));
        if (!frames[k].present[q] && first_present < offset) fail($sformatf("frame %0d: quadrant %0d absent again after it was present", frames[k].number, q));
        if (frames[k].present[q]) begin
          if (offset < first_present) first_present = offset;
          if (offset <= -2) fail($sformatf("frame %0d: quadrant %0d present for a window %0d crossings before mx_ready rose", frames[k].number, q, -offset));
          if (offset >= 1) present_count++;
        end else begin
          if (offset > last_absent) last_absent = offset;
          if (offset >= 1) fail($sformatf("frame %0d: quadrant %0d absent for a window %0d crossings after mx_ready rose", frames[k].number, q, offset));
        end
      end
      if (present_count < minimum) fail($sformatf("quadrant %0d present in %0d frames after its restart, %0d needed", q, present_count, minimum));
      note($sformatf("quadrant %0d restarted, mx_ready rose in crossing %0d: last absent window at %0d, first present at %0d", q,
                     rise_crossing, last_absent, first_present));
    end
  endfunction

  // one trigger for each window start from three crossings before the crossing in which
  // mx_ready rose to two after it, so that presence is seen to begin within that band
  task automatic band_triggers(input logic [3:0] quadrants);
    int waited;
    int rise_crossing;
    waited = 0;
    rise_crossing = -1;
    while (rise_crossing < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
      for (int q = 0; q < 4; q++) begin
        if (quadrants[q] && ready_rise[q] >= 0) rise_crossing = crossing_of(ready_rise[q]);
      end
    end
    if (rise_crossing < 0) begin
      fail($sformatf("quadrants %b never raised mx_ready after their release", quadrants));
      return;
    end
    for (int d = -3; d <= 2; d++) trigger_at.push_back(4 * (rise_crossing + latency_now + d) + 2);
  endtask

  // traffic, the test with the traffic stopped, then traffic again
  task automatic test_link_test();
    int first_frame;
    int index_before;
    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    check_hits = 1'b1;

    // only bit 0 is kept
    expect_register(ADDR_LINK_TEST, 0);
    apb_write(ADDR_LINK_TEST, 32'hFFFF_FFFE);
    expect_register(ADDR_LINK_TEST, 0);

    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 700);
    drain_and_account("before the link test");
    traffic_on = 1'b0;

    // 300 words and more, with link 2 left out for a while
    start_link_test(32'h0000_0003);
    expect_register(ADDR_LINK_TEST, 1);
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0) | APPLIED_LINK_TEST, "with the link test");
    rebase_accounting();
    wait_pattern_words(120);
    links_now = 4'hB;
    apb_write(ADDR_LINK_ENABLE, 4'hB);
    wait_pattern_words(120);
    links_now = 4'hF;
    apb_write(ADDR_LINK_ENABLE, 4'hF);
    wait_pattern_words(100);
    if (pattern_start_index != 0) fail($sformatf("the first test after reset began at word %0d of the pattern", pattern_start_index));
    if (mask_changes != 2) fail($sformatf("%0d changes of the pattern's links, 2 written", mask_changes));
    stop_link_test();
    expect_register(ADDR_LINK_TEST, 0);
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after the link test");
    if (pattern_words_seen < 300) fail($sformatf("only %0d pattern words", pattern_words_seen));

    // traffic again
    first_frame = frames_total();
    traffic_on = 1'b1;
    start_triggers(100, 20);
    wait_cycles(4 * (latency_now + 12) + 800);
    account_since("after the link test");
    expect_restart_presence(first_frame, 4'hF, 5);
    traffic_on = 1'b0;

    // a second test goes on from where the first stopped
    index_before = pattern_index;
    start_link_test(32'h0000_0001);
    if (pattern_start_index != index_before) fail($sformatf("second test began at word %0d, the first ended before word %0d", pattern_start_index, index_before));
    rebase_accounting();
    wait_pattern_words(40);
    stop_link_test();
    note($sformatf("link_test: %0d pattern words checked", pattern_words_seen));
  endtask

  // the test cuts a frame on the links, with more frames waiting behind it
  task automatic test_link_test_frames();
    int first_frame;
    int seen_before;
    bring_up(16, 4, 4'h0, 4'h0, 4'h5);
    check_hits = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(64 + 4 * (latency_now + 8));
    for (int k = 0; k < CONTEXTS; k++) trigger_at.push_back(port_cycle() + 4 + 130 * k);
    wait_cycles(130 * CONTEXTS + 150);
    seen_before = frames_in_session;
    start_link_test(32'h0000_0001);
    if (cut_words_checked == 0) fail("the link test found no frame on the links");
    if (pattern_start_index != 0) fail($sformatf("the pattern began at word %0d, not at the seed", pattern_start_index));
    rebase_accounting();

    // the cut frame and at least one more were accepted, and none of them counts as lost
    note($sformatf("%0d frames seen before the cut, %0d triggers accepted", seen_before, base_accepted));
    if (base_accepted < seen_before + 2) fail("no frame was queued behind the one on the links when the test came");
    if (base_lost != 0) fail($sformatf("%0d triggers counted lost before the cut", base_lost));
    wait_pattern_words(64);
    stop_link_test();

    first_frame = frames_total();
    band_triggers(4'hF);
    start_triggers(100, 4 * (latency_now + 8));
    wait_cycles(4 * (latency_now + 12) + 800);
    account_since("after the cut");
    expect_restart_presence(first_frame, 4'hF, 5);
  endtask

  // triggers, link enables, isolation and BIST while the pattern runs
  task automatic test_link_test_traffic();
    logic [31:0] data;
    int first_frame;
    int polls;
    bring_up(16, 4, 4'h0, 4'h0, 4'h7);
    check_hits = 1'b1;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 500);
    drain_and_account("before the link test");

    start_link_test(32'h0000_0001);
    rebase_accounting();

    // triggers are lost and counted
    for (int k = 0; k < 5; k++) trigger_at.push_back(port_cycle() + 8 + 40 * k);
    wait_cycles(260);
    apb_read(ADDR_TRIGGERS, data);
    if (int'(data[11:0]) != base_accepted || int'(data[31:16]) != base_lost + 5) begin
      fail($sformatf("TRIGGERS %h after 5 triggers in the link test, %0d accepted and %0d lost before", data, base_accepted, base_lost));
    end

    // link 3 joins and link 0 leaves
    mask_changes = 0;
    links_now = 4'hE;
    apb_write(ADDR_LINK_ENABLE, 4'hE);
    wait_pattern_words(60);
    if (mask_changes != 1) fail($sformatf("%0d changes of the pattern's links, 1 written", mask_changes));

    // isolation and quadrant reset
    apb_write(ADDR_ISOLATE, 4'h2);
    apb_write(ADDR_QUAD_RESET, 4'h8);
    quiet_regions = regions_of(4'hA);
    #(1200.0);
    expect_applied(applied_word(16, 4, 4'h2, 4'h8, 4'hE, 1'b0) | APPLIED_LINK_TEST, "isolation in the link test");
    wait_pattern_words(60);
    apb_write(ADDR_ISOLATE, 4'h0);
    apb_write(ADDR_QUAD_RESET, 4'h0);
    #(1200.0);
    quiet_regions = '0;
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hE, 1'b0) | APPLIED_LINK_TEST, "isolation cleared in the link test");

    // BIST beside the pattern
    apb_write(ADDR_BIST_CTRL, 1);
    #(1500.0);
    apb_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1) fail($sformatf("STATUS %h: BIST not in force during the link test", data));
    polls = 0;
    do begin
      #(2000.0);
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (!data[1] && polls < 40);
    if (data[3:1] != 3'b111) fail($sformatf("STATUS %h after BIST in the link test: done, in force and passed expected", data));
    expect_bist_pass("during the link test", 20'hF_FFFF);
    apb_write(ADDR_BIST_CTRL, 0);
    #(1500.0);
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hE, 1'b0) | APPLIED_LINK_TEST, "after BIST in the link test");
    wait_cycles(200);

    stop_link_test();
    note($sformatf("link_test_traffic: %0d pattern words checked", pattern_words_seen));
    first_frame = frames_total();
    start_triggers(100, 20);
    wait_cycles(4 * (latency_now + 12) + 800);
    account_since("after the link test");
    expect_restart_presence(first_frame, 4'hF, 5);
  endtask

  // The test ends while BIST still holds the stop. A clk reset of another length before
  // each round moves the slot counter against pclk, so that the end falls in every slot,
  // and the last pattern word must still go out whole.
  task automatic test_link_test_bist_end();
    logic [3:0] ended_in;
    int waited;
    ended_in = '0;
    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    apb_write(ADDR_BIST_CTRL, 1);
    start_link_test(32'h0000_0001);
    for (int round = 0; round < 8; round++) begin
      @(posedge clk);
      #(2.2);
      rst_n = 1'b0;
      clk_reset_begin();
      repeat (8 + round) @(posedge clk);
      #(2.2);
      rst_n = 1'b1;
      clk_reset_release_cycle = clk_cycle;
      while (!pattern_on && clk_cycle < clk_reset_release_cycle + 400) @(posedge clk);
      if (!pattern_on) fail("no pattern after the clk reset under BIST");
      wait_pattern_words(16);
      test_setting = 1'b0;
      test_leaving = 1'b1;
      apb_write(ADDR_LINK_TEST, 0);
      ended_in[link_slot] = 1'b1;
      waited = 0;
      while (pattern_on && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (pattern_on) fail("the pattern went on for 400 cycles after LINK_TEST was cleared under BIST");
      wait_cycles(20);
      if (round < 7) start_link_test(32'h0000_0001);
    end
    apb_write(ADDR_BIST_CTRL, 0);
    note($sformatf("LINK_TEST cleared under BIST in slots %b", ended_in));
    if (ended_in != 4'hF) fail($sformatf("LINK_TEST was cleared under BIST in slots %b only", ended_in));
  endtask

  // each clock domain reset alone while the pattern runs
  task automatic test_link_test_resets();
    longint released;
    int first_frame;
    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    start_link_test(32'h0000_0001);
    wait_pattern_words(50);

    // clk side: the generator restarts from the seed once the settings arrive
    @(posedge clk);
    #(2.2);
    rst_n = 1'b0;
    clk_reset_begin();
    repeat (8) @(posedge clk);
    #(2.2);
    rst_n = 1'b1;
    clk_reset_release_cycle = clk_cycle;
    if (pattern_on) fail("the pattern survived the clk reset");
    while (!pattern_on && clk_cycle < clk_reset_release_cycle + 400) @(posedge clk);
    if (!pattern_on) fail("no pattern after the clk reset");
    if (pattern_start_index != 0) fail($sformatf("the pattern after the clk reset began at word %0d, not at the seed", pattern_start_index));
    note($sformatf("pattern again %0d cycles after the clk reset", pattern_start_cycle - clk_reset_release_cycle));
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0) | APPLIED_LINK_TEST, "after the clk reset in the link test");
    wait_pattern_words(50);

    // pclk side: LINK_TEST reads 0 and the pattern ends within 16 pclk cycles
    @(posedge pclk);
    #(DRIVE_NS + 2.3);
    presetn = 1'b0;
    test_setting = 1'b0;
    test_leaving = 1'b1;
    repeat (4) @(posedge pclk);
    #(2.3);
    presetn = 1'b1;
    released = clk_cycle;
    while (pattern_on && clk_cycle < released + 400) @(posedge clk);
    if (pattern_on) fail("the pattern went on after the pclk reset");
    else if (pattern_end_cycle - released > 18 * 8 + 4) begin
      fail($sformatf("the pattern ended %0d clk cycles after presetn was released", pattern_end_cycle - released));
    end
    note($sformatf("pattern ended %0d clk cycles after presetn was released", pattern_end_cycle - released));
    ready_quiet = 1'b0;
    expect_register(ADDR_LINK_TEST, 0);
    expect_applied(APPLIED_AT_RESET, "after the pclk reset in the link test");

    // traffic with fresh settings
    program_settings(16, 4, 4'h0, 4'h0, 4'hF);
    #(1500.0);
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after reprogramming");
    quiet_regions = '0;
    first_frame = frames_total();
    align();
    check_hits = 1'b1;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 800);
    drain_and_account("after both resets in the link test");
    expect_presence(first_frame, 4'hF, 12, 5);
  endtask

  // QUAD_RESET written 1 then 0 for each quadrant in turn, in traffic
  task automatic test_quad_reset_restart();
    int first_frame;
    int stop_crossing;
    int offset;
    int absent;
    int truncated;
    int restart_frame;
    longint stopped;
    logic [3:0] bit_of;
    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    check_hits = 1'b1;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 600);
    for (int q = 0; q < 4; q++) begin
      bit_of = 4'h1 << q;
      first_frame = frames_total();
      apb_write(ADDR_QUAD_RESET, bit_of);
      #(1000.0);
      quiet_regions = regions_of(bit_of);
      expect_applied(applied_word(16, 4, 4'h0, bit_of, 4'hF, 1'b0), "with a quadrant reset");
      stopped = ready_high_last[4 * q];
      for (int g = 4 * q + 1; g < 4 * q + 4; g++) begin
        if (ready_high_last[g] > stopped) stopped = ready_high_last[g];
      end
      stop_crossing = crossing_of(stopped - align_cycle + 1);
      wait_cycles(500);
      trigger_period = 0;
      wait_cycles(400);

      // release
      ready_watch = bit_of;
      ready_rise[q] = -1;
      apb_write(ADDR_QUAD_RESET, 4'h0);
      quiet_regions = '0;
      band_triggers(bit_of);
      start_triggers(100, 4 * (latency_now + 8));
      wait_cycles(4 * (latency_now + 8) + 1100);

      // truncated only for triggers queued at the stop, absent until the release
      absent = 0;
      truncated = 0;
      restart_frame = frames.size();
      for (int k = first_frame; k < frames.size(); k++) begin
        offset = crossing_distance(frames[k].crossing, stop_crossing);
        if (offset >= 2 && k < restart_frame) restart_frame = k;
        if ((frames[k].present | frames[k].truncated | bit_of) != 4'hF || ((frames[k].truncated & ~bit_of) != 4'h0)) begin
          fail($sformatf("frame %0d: present %b truncated %b while only quadrant %0d restarts", frames[k].number,
                         frames[k].present, frames[k].truncated, q));
        end
        if (offset <= -3) begin
          if (frames[k].truncated[q]) truncated++;
          else if (!frames[k].present[q]) fail($sformatf("frame %0d, triggered before the reset of quadrant %0d, leaves it out unmarked", frames[k].number, q));
        end else if (offset >= 2 && crossing_distance(frames[k].crossing - latency_now, crossing_of(ready_rise[q])) <= -2) begin
          absent++;
          if (frames[k].present[q] || frames[k].truncated[q]) begin
            fail($sformatf("frame %0d during the reset of quadrant %0d: present %b truncated %b", frames[k].number, q,
                           frames[k].present, frames[k].truncated));
          end
        end
      end
      if (absent < 3) fail($sformatf("%0d frames checked during the reset of quadrant %0d", absent, q));
      note($sformatf("quadrant %0d reset in crossing %0d: %0d frames marked it truncated, %0d left it out", q, stop_crossing, truncated, absent));
      expect_restart_presence(restart_frame, bit_of, 4);
    end
    drain_and_account("after the quadrant restarts");
  endtask

  // Frames queue behind two links, so the receive FIFOs hold out_ready low and start
  // words wait in the quadrants. Local region 0 of Q0 and Q1 is quiet in the first
  // phase, because the drain must then find a later region while its start word waits.
  task automatic test_stream_stall();
    longint phase_end;
    int first_frame;
    logic [15:0] all_regions;
    logic [15:0] without_first;
    restart_stimulus();
    bring_up(16, 2, 4'hC, 4'h0, 4'h3);
    check_hits = 1'b1;
    all_regions = 16'h00FF;
    without_first = 16'h00EE;
    traffic_seed = 32'h0000_57A1;
    traffic_rate16 = 16384;
    traffic_start = 64;
    traffic_on = 1'b1;
    wait_cycles(64 + 4 * (latency_now + 4));
    first_frame = frames_total();

    // random triggers, 12 to 35 cycles apart
    for (int phase = 0; phase < 2; phase++) begin
      traffic_regions = (phase == 0) ? without_first : all_regions;
      phase_end = port_cycle() + 600;
      while (port_cycle() < phase_end) begin
        trigger_at.push_back(port_cycle() + 12 + next_random() % 24);
        wait_cycles(int'(trigger_at[trigger_at.size() - 1] - port_cycle()));
      end
    end
    traffic_regions = all_regions;
    drain_and_account("frames queued behind two links");
    note($sformatf("stream stall: %0d frames checked, %0d triggers lost", frames_total() - first_frame, lost_total));
    if (lost_total == 0) fail("no trigger was lost, so the frames never queued");
  endtask

  // BIST_CTRL cleared before done: no result, and no word on the links
  task automatic bist_abort(input int cycles);
    logic [31:0] data;
    int polls;
    apb_write(ADDR_BIST_CTRL, 1);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (!data[2] && polls < 20);
    if (!data[2]) fail($sformatf("STATUS %h: BIST not in force after BIST_CTRL was written", data));
    ready_quiet = 1'b1;
    wait_cycles(cycles);
    apb_read(ADDR_STATUS, data);
    if (data[1]) fail($sformatf("STATUS %h: BIST done %0d cycles into the run, before the abort", data, cycles));
    apb_write(ADDR_BIST_CTRL, 0);
    ready_quiet = 1'b0;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[2] && polls < 20);
    if (data !== 32'h1) fail($sformatf("STATUS %h after BIST was stopped %0d cycles into the run, aligned only expected", data, cycles));
    expect_bist_pass($sformatf("after a run stopped at %0d cycles", cycles), 20'h0);

    // the quadrants run again
    polls = 0;
    while (mx_ready !== 16'hFFFF && polls < 200) begin
      @(posedge clk);
      polls++;
    end
    if (mx_ready !== 16'hFFFF) fail($sformatf("mx_ready %h after BIST was stopped", mx_ready));
    wait_cycles(400);
    note($sformatf("BIST stopped %0d cycles into the run", cycles));
  endtask

  // No trigger is sent before the traffic, so links_quiet holds link_valid low over
  // every abort.
  task automatic test_bist_abort();
    logic [31:0] data;
    int polls;
    int first_frame;
    int enabled_crossing;
    restart_stimulus();
    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
    bist_abort(900 + next_random() % 8);

    // a whole run, then an abort clears its result
    apb_write(ADDR_BIST_CTRL, 1);
    #(1500.0);
    ready_quiet = 1'b1;
    polls = 0;
    do begin
      #(2000.0);
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (!data[1] && polls < 40);
    if (data[3:0] != 4'hF) fail($sformatf("STATUS %h after a whole run that followed an aborted run", data));
    expect_bist_pass("after a whole run", 20'hF_FFFF);
    apb_write(ADDR_BIST_CTRL, 0);
    ready_quiet = 1'b0;
    #(1500.0);
    wait_cycles(200);
    bist_abort(2000 + next_random() % 8);
    if (!links_quiet) fail("a trigger was sent before the traffic");

    // traffic after the aborts
    enabled_crossing = crossing_of(port_cycle());
    check_hits = 1'b1;
    traffic_start = port_cycle() + 8;
    traffic_rate16 = 45000;
    traffic_on = 1'b1;
    first_frame = frames_total();
    start_triggers(100, 4 * 30);
    wait_cycles(4 * 30 + 900);
    drain_and_account("after stopped BIST runs");
    if (frames_total() - first_frame < 8) fail("too few frames after the stopped BIST runs");
    expect_presence(first_frame, 4'hF, enabled_crossing + 10, 5);
  endtask

  // presetn is released after pclk edge 0 and the pclk domain runs from edge 2. The
  // read's setup phase begins at edge start, and a read that begins once the domain
  // runs must give its error in the second access cycle.
  task automatic status_read_at_pclk_reset(input int start, input logic [11:0] address, input logic [31:0] value,
                                           input bit clk_reset, input bit release_both, input bit error_expected);
    logic [31:0] data;
    bit error;
    int waits;
    string what;
    what = $sformatf("status read of %h from pclk edge %0d of the presetn release%s", address, start,
                     clk_reset ? (release_both ? ", rst_n released with it" : ", rst_n held") : "");
    @(posedge pclk);
    #(DRIVE_NS + 2.3);
    presetn = 1'b0;
    if (clk_reset) begin
      rst_n = 1'b0;
      clk_reset_begin();
    end
    fork
      begin
        repeat (4) @(posedge pclk);
        #(DRIVE_NS + 2.3);
        presetn = 1'b1;
        if (release_both) begin
          rst_n = 1'b1;
          clk_reset_release_cycle = clk_cycle;
        end
      end
      begin
        repeat (4 + start) @(posedge pclk);
        #(DRIVE_NS);
        apb_transfer(1'b0, address, 32'h0, data, error, waits, 1'b1);
      end
    join
    if (error !== error_expected) begin
      fail($sformatf("%s: pslverr %0d after %0d wait states, %0d expected", what, error, waits, error_expected));
    end else if (!error && data !== value) begin
      fail($sformatf("%s: reads %h, expected %h", what, data, value));
    end else if (error && start >= 2 && waits != 1) begin
      fail($sformatf("%s: pslverr after %0d wait states, in the second access cycle expected", what, waits));
    end
    note($sformatf("%s: pslverr %0d after %0d wait states", what, error, waits));
  endtask

  // status reads around a pclk reset
  task automatic test_status_pclk_reset();
    logic [31:0] triggers;
    restart_stimulus();
    bring_up(16, 4, 4'hF, 4'h0, 4'hF);
    for (int k = 0; k < 3; k++) trigger_at.push_back(port_cycle() + 16 + 8 * k);
    wait_frames(3, 400, "before the pclk resets");
    apb_read(ADDR_TRIGGERS, triggers);
    if (triggers !== 32'h3) fail($sformatf("TRIGGERS %h after 3 triggers", triggers));

    // clk runs and stays aligned
    for (int start = -3; start <= 3; start++) begin
      status_read_at_pclk_reset(start, ADDR_STATUS, 32'h1, 1'b0, 1'b0, 1'b0);
      status_read_at_pclk_reset(start, ADDR_TRIGGERS, triggers, 1'b0, 1'b0, 1'b0);
    end

    // both resets asserted together, rst_n held through the read
    for (int start = -3; start <= 3; start++) begin
      status_read_at_pclk_reset(start, (start % 2 == 0) ? ADDR_STATUS : ADDR_TRIGGERS, 32'h0, 1'b1, 1'b0, 1'b1);
      release_clk_reset();
    end

    // both resets asserted and released together: the clk domain runs by the read
    for (int start = -3; start <= 3; start++) begin
      status_read_at_pclk_reset(start, (start % 2 == 0) ? ADDR_STATUS : ADDR_TRIGGERS, 32'h0, 1'b1, 1'b1, 1'b0);
    end

    // traffic with fresh settings
    program_settings(16, 4, 4'h0, 4'h0, 4'hF);
    #(1500.0);
    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after the pclk resets");
    quiet_regions = '0;
    align();
    check_hits = 1'b1;
    traffic_on = 1'b1;
    start_triggers(100, 64);
    wait_cycles(64 + 600);
    drain_and_account("after the pclk resets");
  endtask

  // rst_n falls 0 to 297 ns into a TRIGGERS read, in steps of 27 ns, which also move
  // the fall by 2 ns against clk. One link and triggers on consecutive crossings
  // overrun the queue, so both fields are nonzero.
  task automatic test_status_clk_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int waits;
    int answered;
    int refused;
    realtime delay;
    restart_stimulus();
    bring_up(16, 4, 4'hF, 4'h0, 4'h1);
    answered = 0;
    refused = 0;
    for (int step = 0; step <= 11; step++) begin
      for (int k = 0; k < 20 + step % 7; k++) trigger_at.push_back(port_cycle() + 16 + 4 * k);
      wait_cycles(16 + 4 * 27 + 16);
      apb_read(ADDR_TRIGGERS, value);
      if (value[11:0] == 12'h0 || value[31:16] == 16'h0 || value[15:12] != 4'h0
          || int'(value[11:0]) + int'(value[31:16]) != triggers_sent) begin
        fail($sformatf("TRIGGERS %h after %0d triggers on consecutive crossings", value, triggers_sent));
      end

      delay = 27.0 * real'(step);
      @(posedge pclk);
      #(DRIVE_NS);
      fork
        apb_transfer(1'b0, ADDR_TRIGGERS, 32'h0, data, error, waits, 1'b1);
        begin
          #(delay);
          rst_n = 1'b0;
          clk_reset_begin();
        end
      join
      if (!error && data !== value) begin
        fail($sformatf("TRIGGERS read with rst_n falling %0.1f ns after its start: %h, %h before the reset", delay, data, value));
      end
      if (error) refused++;
      else answered++;

      // restore once the settings have arrived, since the reset's link enable is all four
      wait_cycles(8);
      release_clk_reset();
      #(16.0 * 2.0 * PCLK_HALF_NS);
      align();
    end
    note($sformatf("status reads over a clk reset: %0d answered, %0d refused", answered, refused));
    if (answered == 0 || refused == 0) fail("the clk resets never fell both before and after a status read took its answer");
  endtask

  // watchdog
  initial begin
    realtime limit;
    string text;
    limit = 3.0e6;
    if ($value$plusargs("watchdog_ns=%s", text)) limit = text.atoreal();
    #(limit);
    $display("ERROR watchdog: the run did not finish within %0.0f ns", limit);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", run_seed)) begin end
    if ($value$plusargs("cases=%s", text)) case_dir = text;
    if ($value$plusargs("pattern_cases=%s", text)) pattern_dir = text;
    random_state = mix(32'(run_seed) ^ 32'h9E37_79B1);
    for (int g = 0; g < REGIONS; g++) begin
      pending_word[g] = '0;
      first_accept[g] = -1;
      ready_high_last[g] = -1;
      for (int c = 0; c < CROSSINGS; c++) stored_count[g][c] = 0;
    end
    for (int q = 0; q < 4; q++) ready_rise[q] = -1;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, run_seed, clk_period));

    case (test_name)
      "workload": run_case("workload");
      "random": run_case($sformatf("random_%0d", run_seed));
      "burst": begin
        run_case("burst");
        region_scan_bursts();
      end
      "ctx_overflow": begin
        run_case("ctx_overflow");
        buffer_overflow_check();
        test_stream_stall();
      end
      "reset_clk": begin
        test_reset_clk();
        link_test_start();
        test_link_test_resets();
        test_link_test_frames();
        test_link_test_bist_end();
      end
      "reset_pclk": begin
        test_reset_pclk();
        test_status_pclk_reset();
      end
      "reset_both": test_reset_both();
      "apb_clk_held": begin
        test_apb_clk_held();
        test_status_clk_reset();
      end
      // The BIST abort part is not added to the bist run, because the stuck bit planted
      // there stays in the SRAM's model to the end of the run and would fail the part's
      // whole BIST run and its traffic.
      "enable_midtraffic": begin
        test_enable_midtraffic();
        link_test_start();
        test_link_test();
        test_link_test_traffic();
        test_bist_abort();
      end
      "isolate_queued": begin
        test_isolate_queued();
        test_quad_reset_restart();
      end
      "bist": test_bist();
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
