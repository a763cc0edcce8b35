--- a/tb/recife_eoc_tb.sv
+++ b/tb/recife_eoc_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] ADDR_QUAD_RESET = 12'h010;
   localparam logic [11:0] ADDR_LINK_ENABLE = 12'h014;
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h018;
+  localparam logic [11:0] ADDR_LINK_TEST = 12'h01C;
   localparam logic [11:0] ADDR_STATUS = 12'h040;
   localparam logic [11:0] ADDR_BIST_PASS = 12'h044;
   localparam logic [11:0] ADDR_TRIGGERS = 12'h048;
@@ -33,6 +34,8 @@
 
   localparam logic [31:0] FILLER = 32'hFFFF_FFFF;
   localparam logic [31:0] APPLIED_AT_RESET = 32'h00F0_F428;
+  localparam logic [31:0] APPLIED_LINK_TEST = 32'h0200_0000;
+  localparam int PATTERN_WORDS = 127;
   localparam int CONTEXTS = 6;
   localparam int LATENCY_MAX = 128 - 8 - 8 * CONTEXTS;
   localparam logic [31:0] ID_VALUE = 32'h4543_0100 | CONTEXTS;
@@ -226,6 +229,42 @@
   } frame_record_t;
   frame_record_t frames [$];
 
+  // link test
+  string       case_dir = "tests/cases/";
+  // the pattern words exist only in the ECO's copy of the cases
+  string       pattern_dir = "build/recife_eoc_eco/src/tests/cases/";
+  logic [31:0] pattern_table [PATTERN_WORDS + 1];
+  bit          pattern_watch = 1'b0;
+  bit          pattern_on = 1'b0;
+  bit          test_armed = 1'b0;
+  bit          test_leaving = 1'b0;
+  bit          cut_pending = 1'b0;
+  int          link_slot = -1;
+  logic [3:0]  slot_valid_first = '0;
+  logic [63:0] slot_data_first = '0;
+  logic [3:0]  valid_history [6];
+  int          pattern_index = 0;
+  int          pattern_start_index = -1;
+  int          pattern_words_seen = 0;
+  logic [3:0]  pattern_mask = '0;
+  logic [3:0]  upper_mask = '0;
+  int          mask_changes = 0;
+  longint      pattern_start_cycle = -1;
+  longint      pattern_end_cycle = -1;
+  int          cut_words_checked = 0;
+  int          cut_words_later = 0;
+  int          base_accepted = 0;
+  int          base_lost = 0;
+  int          base_frames_register = 0;
+  int          base_frames = 0;
+  int          base_sent = 0;
+  int          base_skipped = 0;
+  int          base_frame_index = 0;
+  bit          test_setting = 1'b0;
+  logic [31:0] cut_expected [$];
+  logic [3:0]  ready_watch = '0;
+  longint      ready_rise [4];
+
   // reporting
   function automatic longint port_cycle();
     return (align_cycle >= 0) ? clk_cycle - align_cycle : -1;
@@ -540,9 +579,14 @@
       if (link_valid !== 4'h0) fail($sformatf("link_valid %h during the clk reset", link_valid));
       cycles_out_of_reset = 0;
       reset_link_capture();
+      link_test_reset();
       return;
     end
     cycles_out_of_reset++;
+    if (pattern_watch) begin
+      watch_links();
+      return;
+    end
     if (links_quiet && link_valid !== 4'h0) begin
       fail($sformatf("link_valid %h before any trigger since the clk reset", link_valid));
     end
@@ -991,6 +1035,16 @@
     end
   end
 
+  // first mx_ready of each watched quadrant after its release
+  initial begin
+    forever begin
+      @(negedge clk);
+      for (int q = 0; q < 4; q++) begin
+        if (ready_watch[q] && ready_rise[q] < 0 && align_cycle >= 0 && mx_ready[4 * q +: 4] !== 4'h0) ready_rise[q] = port_cycle();
+      end
+    end
+  end
+
   // waiting
   task automatic wait_cycles(input int count);
     repeat (count) @(posedge clk);
@@ -2140,6 +2194,755 @@
     #(1500.0);
   endtask
 
+  // link test: pattern file from the model, one period of 127 words
+  // The bench has twelve runs at most, so the link test parts follow the base runs whose
+  // subject they share: link enables, clk resets and isolation.
+  task automatic link_test_start();
+    pattern_watch = 1'b1;
+    load_pattern();
+  endtask
+
+  task automatic load_pattern();
+    for (int k = 0; k <= PATTERN_WORDS; k++) pattern_table[k] = 32'hFFFF_FFFF;
+    $readmemh({pattern_dir, "link_pattern.expect.hex"}, pattern_table);
+    for (int k = 0; k < PATTERN_WORDS; k++) begin
+      if (pattern_table[k] > 32'h0000_FFFF) begin
+        fail($sformatf("link pattern in %s: word %0d missing", pattern_dir, k));
+        return;
+      end
+    end
+    if (pattern_table[PATTERN_WORDS] != 32'hFFFF_FFFF) fail("the link pattern file holds more than one period");
+  endtask
+
+  // the clk reset sets the generator to its seed and ends the test
+  function automatic void link_test_reset();
+    if (pattern_on) pattern_end_cycle = clk_cycle;
+    link_slot = -1;
+    slot_valid_first = 4'h0;
+    pattern_on = 1'b0;
+    cut_pending = 1'b0;
+    pattern_index = 0;
+    test_armed = test_setting;
+    for (int k = 0; k < 6; k++) valid_history[k] = 4'h0;
+  endfunction
+
+  function automatic bit pattern_matches(input logic [3:0] links);
+    for (int n = 0; n < LINKS; n++) begin
+      if (links[n] && link_data[16 * n +: 16] !== pattern_table[pattern_index][15:0]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // slot-aware capture of frame halves, for runs that may cut a frame
+  function automatic void take_halves(input logic [3:0] links, input bit upper);
+    for (int n = 0; n < LINKS; n++) begin
+      if (links[n]) begin
+        if (!links_now[n]) fail($sformatf("link %0d carries data while disabled", n));
+        if (upper) begin
+          if (link_have_upper[n]) fail($sformatf("link %0d: upper half %h without its lower half", n, link_upper[n]));
+          link_upper[n] = slot_data_first[16 * n +: 16];
+          link_have_upper[n] = 1'b1;
+        end else if (!link_have_upper[n]) begin
+          fail($sformatf("link %0d: lower half %h without an upper half", n, slot_data_first[16 * n +: 16]));
+        end else begin
+          link_queue[n].push_back({link_upper[n], slot_data_first[16 * n +: 16]});
+          link_have_upper[n] = 1'b0;
+        end
+      end
+    end
+  endfunction
+
+  // Every link carries its last frame word whole, or drops it in the cycle after
+  // the test arrives, the same cycle on every link, and stays low up to slot 0.
+  function automatic void check_cut_history();
+    int cut_at;
+    int ones;
+    cut_at = -1;
+    for (int n = 0; n < LINKS; n++) begin
+      ones = 0;
+      while (ones < 4 && valid_history[ones][n]) ones++;
+      for (int k = ones; k < 4; k++) begin
+        if (valid_history[k][n]) fail($sformatf("link %0d valid again before the pattern: %b%b%b%b in slots 0 to 3", n,
+                                                valid_history[0][n], valid_history[1][n], valid_history[2][n], valid_history[3][n]));
+      end
+      if (ones > 0) begin
+        if (cut_at >= 0 && ones != cut_at) fail($sformatf("links stopped in different cycles at the link test: %0d and %0d cycles into the frame word", cut_at, ones));
+        cut_at = ones;
+      end
+    end
+    if (cut_at >= 0 && cut_at < 4) note($sformatf("frame word cut after slot %0d by the link test", cut_at - 1));
+  endfunction
+
+  function automatic void cut_compare(input int position, input logic [31:0] word, input logic [31:0] mask);
+    logic [31:0] bits;
+    if (position >= cut_expected.size()) begin
+      cut_words_later++;
+      return;
+    end
+    bits = mask;
+    if (position == cut_expected.size() - 1) bits = bits & 32'hFF00_FFFF;
+    if ((word & bits) !== (cut_expected[position] & bits)) begin
+      fail($sformatf("word %0d of the frame cut by the link test: seen %h, model %h", position, word & bits, cut_expected[position] & bits));
+    end
+    cut_words_checked++;
+  endfunction
+
+  // the frame on the links at the cut: what arrived must be a prefix of the model's frame
+  function automatic void check_cut_frame();
+    logic [31:0] header;
+    logic [3:0] present;
+    int number;
+    int id;
+    int crossing;
+    int pending;
+    int distance;
+    int link;
+    int links;
+    pending = 0;
+    for (int n = 0; n < LINKS; n++) pending += link_queue[n].size() + int'(link_have_upper[n]);
+    if (frame_words.size() == 0 && pending == 0) return;
+    crossing = -1;
+    if (frame_words.size() > 0) begin
+      header = frame_words[0];
+      id = int'(header[19:8]);
+      for (int k = 0; k < sent_id.size() && crossing < 0; k++) begin
+        if (sent_id[k] == id) crossing = sent_crossing[k];
+      end
+    end else if (sent_id.size() > 0) begin
+      crossing = sent_crossing[0];
+      header = {12'(expected_number), 12'(sent_id[0]), 4'hF, 4'h0};
+    end
+    if (crossing < 0) begin
+      fail($sformatf("%0d link words at the cut belong to no trigger sent", frame_words.size() + pending));
+      return;
+    end
+
+    // the model's frame
+    present = header[7:4];
+    number = int'(header[31:20]);
+    cut_expected.delete();
+    cut_expected.push_back(header);
+    for (int q = 0; q < 4; q++) begin
+      if (present[q]) begin
+        build_expected(q, crossing, latency_now, window_now);
+        cut_expected.push_back({q[1:0], 8'(number), 6'(expected_hits.size()), 7'h0, expected_overflow, 8'h0});
+        foreach (expected_hits[k]) cut_expected.push_back(expected_hits[k]);
+      end
+    end
+    cut_expected.push_back({8'(cut_expected.size() + 1), 12'h0, 12'(number)});
+
+    // assembled words, then what waits on each link in round-robin order
+    for (int k = 0; k < frame_words.size(); k++) cut_compare(k, frame_words[k], 32'hFFFF_FFFF);
+    links = $countones(frame_links);
+    for (int n = 0; n < LINKS; n++) begin
+      if (!frame_links[n]) begin
+        if (link_queue[n].size() > 0 || link_have_upper[n]) fail($sformatf("link %0d holds words at the cut but is not used by the frame", n));
+        continue;
+      end
+      distance = 0;
+      link = frame_link;
+      while (link != n && distance < LINKS) begin
+        link = following_link(frame_links, link);
+        distance++;
+      end
+      foreach (link_queue[n][j]) cut_compare(frame_words.size() + distance + j * links, link_queue[n][j], 32'hFFFF_FFFF);
+      if (link_have_upper[n]) begin
+        cut_compare(frame_words.size() + distance + link_queue[n].size() * links, {link_upper[n], 16'h0}, 32'hFFFF_0000);
+      end
+    end
+    note($sformatf("frame %0d cut by the link test: %0d words assembled, %0d more waiting on the links, %0d words checked so far",
+                   number, frame_words.size(), pending, cut_words_checked));
+  endfunction
+
+  function automatic void pattern_begin(input logic [3:0] links);
+    check_cut_history();
+    check_cut_frame();
+    reset_link_capture();
+    pattern_on = 1'b1;
+    test_armed = 1'b0;
+    cut_pending = 1'b0;
+    pattern_mask = links;
+    pattern_start_cycle = clk_cycle;
+    pattern_start_index = pattern_index;
+    note($sformatf("link test pattern starts on links %b at word %0d of the period", links, pattern_index));
+  endfunction
+
+  function automatic void pattern_word_check(input logic [3:0] whole, input logic [3:0] broken, input bit upper);
+    if (broken != 4'h0) fail($sformatf("pattern word broken off on links %b", broken));
+    if (upper) begin
+      if (whole == 4'h0) begin
+        pattern_on = 1'b0;
+        pattern_end_cycle = clk_cycle;
+        if (!test_leaving) fail("the pattern stopped while the test is set");
+        note($sformatf("link test pattern ends after %0d words", pattern_words_seen));
+        return;
+      end
+      if (whole != pattern_mask) begin
+        if (whole == links_now) begin
+          note($sformatf("pattern moves from links %b to %b", pattern_mask, whole));
+          pattern_mask = whole;
+          mask_changes++;
+        end else begin
+          fail($sformatf("pattern on links %b, links %b enabled", whole, pattern_mask));
+        end
+      end
+      upper_mask = whole;
+    end else if (whole != upper_mask) begin
+      fail($sformatf("pattern on links %b in slots 2 and 3, on %b in slots 0 and 1", whole, upper_mask));
+    end
+    for (int n = 0; n < LINKS; n++) begin
+      if (whole[n] && link_data[16 * n +: 16] !== pattern_table[pattern_index][15:0]) begin
+        fail($sformatf("link %0d pattern word %0d (word %0d of the period): seen %h, model %h", n, pattern_words_seen,
+                       pattern_index, link_data[16 * n +: 16], pattern_table[pattern_index][15:0]));
+      end
+    end
+    pattern_index = (pattern_index + 1) % PATTERN_WORDS;
+    pattern_words_seen++;
+  endfunction
+
+  // link words by slot: slot 0 is the first cycle after the clk domain leaves reset
+  function automatic void watch_links();
+    logic [3:0] whole;
+    logic [3:0] broken;
+    bit upper;
+    if (link_slot < 0) begin
+      if (link_phase === 1'b0) link_slot = 1;
+    end else begin
+      link_slot = (link_slot + 1) % 4;
+    end
+    if (link_slot < 0) begin
+      if (link_valid !== 4'h0) fail($sformatf("link_valid %h before the first link word", link_valid));
+      return;
+    end
+    if (link_phase !== ((link_slot % 2 == 0) ? 1'b1 : 1'b0)) fail($sformatf("link_phase %b in slot %0d", link_phase, link_slot));
+    if ($isunknown(link_valid)) fail($sformatf("link_valid %b unknown", link_valid));
+    for (int k = 0; k < 5; k++) valid_history[k] = valid_history[k + 1];
+    valid_history[5] = link_valid;
+    if (link_slot % 2 == 0) begin
+      slot_valid_first = link_valid;
+      slot_data_first = link_data;
+      return;
+    end
+
+    // second cycle of a link word
+    upper = (link_slot == 1);
+    whole = slot_valid_first & link_valid;
+    broken = slot_valid_first & ~link_valid;
+    if ((link_valid & ~slot_valid_first) != 4'h0) fail($sformatf("link_valid rose within a link word: %h then %h", slot_valid_first, link_valid));
+    for (int n = 0; n < LINKS; n++) begin
+      if (whole[n] && link_data[16 * n +: 16] !== slot_data_first[16 * n +: 16]) begin
+        fail($sformatf("link %0d data changed within a link word: %h then %h", n, slot_data_first[16 * n +: 16], link_data[16 * n +: 16]));
+      end
+    end
+
+    if (pattern_on) begin
+      pattern_word_check(whole, broken, upper);
+      return;
+    end
+    if (test_armed && upper && whole != 4'h0 && whole == links_now && pattern_matches(whole)) begin
+      pattern_begin(whole);
+      pattern_word_check(whole, broken, upper);
+      return;
+    end
+    if (broken != 4'h0) begin
+      if (!test_armed || cut_pending) fail($sformatf("link word broken off on links %b outside a cut", broken));
+      cut_pending = 1'b1;
+    end else if (cut_pending && whole != 4'h0) begin
+      fail($sformatf("link_valid %b after the cut, before the pattern", whole));
+    end else if (cut_pending && upper) begin
+      fail("no pattern at the frame word boundary after the cut");
+      cut_pending = 1'b0;
+    end
+    take_halves(whole | broken, upper);
+    pump_frames();
+  endfunction
+
+  task automatic wait_pattern_words(input int count);
+    int target;
+    int waited;
+    target = pattern_words_seen + count;
+    waited = 0;
+    while (pattern_words_seen < target && waited < 2 * count + 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (pattern_words_seen < target) fail($sformatf("%0d of %0d pattern words after %0d cycles", pattern_words_seen, target, waited));
+  endtask
+
+  task automatic start_link_test(input logic [31:0] value);
+    int waited;
+    test_setting = 1'b1;
+    test_armed = 1'b1;
+    test_leaving = 1'b0;
+    apb_write(ADDR_LINK_TEST, value);
+    waited = 0;
+    while (!pattern_on && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!pattern_on) fail("no pattern within 400 cycles of the LINK_TEST write");
+    wait_cycles(8);
+    ready_quiet = 1'b1;
+  endtask
+
+  task automatic stop_link_test();
+    int waited;
+    ready_quiet = 1'b0;
+    ready_watch = 4'hF;
+    for (int q = 0; q < 4; q++) ready_rise[q] = -1;
+    test_setting = 1'b0;
+    test_leaving = 1'b1;
+    apb_write(ADDR_LINK_TEST, 0);
+    waited = 0;
+    while (pattern_on && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (pattern_on) fail("the pattern went on for 400 cycles after LINK_TEST was cleared");
+  endtask
+
+  // frames dropped by the test are written off, and the counts start again from the registers
+  task automatic rebase_accounting();
+    logic [31:0] triggers;
+    logic [31:0] frames_register;
+    apb_read(ADDR_TRIGGERS, triggers);
+    apb_read(ADDR_FRAMES, frames_register);
+    base_accepted = int'(triggers[11:0]);
+    base_lost = int'(triggers[31:16]);
+    base_frames_register = int'(frames_register[15:0]);
+    base_frames = frames_in_session;
+    base_frame_index = frames.size();
+    base_sent = triggers_sent;
+    base_skipped = triggers_skipped;
+    sent_id.delete();
+    sent_crossing.delete();
+    expected_number = base_accepted % 4096;
+  endtask
+
+  task automatic account_since(input string what);
+    logic [31:0] triggers;
+    logic [31:0] frames_register;
+    int accepted;
+    int lost;
+    int seen;
+    int lost_reported;
+    trigger_period = 0;
+    trigger_at.delete();
+    wait_cycles(16);
+    apb_read(ADDR_TRIGGERS, triggers);
+    accepted = int'(triggers[11:0]) - base_accepted;
+    lost = int'(triggers[31:16]) - base_lost;
+    wait_frames(base_frames + accepted, 6000, what);
+    wait_cycles(200);
+    seen = frames_in_session - base_frames;
+    if (seen != accepted) fail($sformatf("%s: %0d frames for %0d accepted triggers", what, seen, accepted));
+    if (triggers_sent - base_sent != accepted + lost) begin
+      fail($sformatf("%s: %0d triggers sent, the design counts %0d accepted and %0d lost", what, triggers_sent - base_sent, accepted, lost));
+    end
+    if (triggers_skipped - base_skipped + sent_id.size() != lost) begin
+      fail($sformatf("%s: %0d sent triggers have no frame, the design counts %0d lost", what, triggers_skipped - base_skipped + sent_id.size(), lost));
+    end
+    lost_reported = 0;
+    for (int k = base_frame_index; k < frames.size(); k++) lost_reported += frames[k].lost;
+    if (lost_reported > lost) fail($sformatf("%s: trailers report %0d lost triggers, the counter %0d", what, lost_reported, lost));
+    apb_read(ADDR_FRAMES, frames_register);
+    if (int'(frames_register[15:0]) - base_frames_register != seen) begin
+      fail($sformatf("%s: FRAMES went from %0d to %0d, %0d frames seen", what, base_frames_register, frames_register[15:0], seen));
+    end
+    note($sformatf("%s: %0d triggers sent, %0d accepted, %0d lost, %0d frames", what, triggers_sent - base_sent, accepted, lost, seen));
+  endtask
+
+  function automatic int crossing_distance(input int later, input int earlier);
+    int difference;
+    difference = wrap_crossing(later - earlier);
+    return (difference >= CROSSINGS / 2) ? difference - CROSSINGS : difference;
+  endfunction
+
+  // After a restart a quadrant is absent for windows that start two crossings or more
+  // before mx_ready rises, and present from one crossing after; in between either.
+  function automatic void expect_restart_presence(input int first_frame, input logic [3:0] quadrants, input int minimum);
+    int rise_crossing;
+    int offset;
+    int present_count;
+    int last_absent;
+    int first_present;
+    for (int q = 0; q < 4; q++) begin
+      if (!quadrants[q]) continue;
+      if (ready_rise[q] < 0) begin
+        fail($sformatf("quadrant %0d never raised mx_ready after its release", q));
+        continue;
+      end
+      rise_crossing = crossing_of(ready_rise[q]);
+      present_count = 0;
+      last_absent = -9999;
+      first_present = 9999;
+      for (int k = first_frame; k < frames.size(); k++) begin
+        if (frames[k].session != session) continue;
+        offset = crossing_distance(frames[k].crossing - latency_now, rise_crossing);
+        if (frames[k].truncated[q]) fail($sformatf("frame %0d after the restart marks quadrant %0d truncated", frames[k].number, q));
+        if (!frames[k].present[q] && first_present < offset) fail($sformatf("frame %0d: quadrant %0d absent again after it was present", frames[k].number, q));
+        if (frames[k].present[q]) begin
+          if (offset < first_present) first_present = offset;
+          if (offset <= -2) fail($sformatf("frame %0d: quadrant %0d present for a window %0d crossings before mx_ready rose", frames[k].number, q, -offset));
+          if (offset >= 1) present_count++;
+        end else begin
+          if (offset > last_absent) last_absent = offset;
+          if (offset >= 1) fail($sformatf("frame %0d: quadrant %0d absent for a window %0d crossings after mx_ready rose", frames[k].number, q, offset));
+        end
+      end
+      if (present_count < minimum) fail($sformatf("quadrant %0d present in %0d frames after its restart, %0d needed", q, present_count, minimum));
+      note($sformatf("quadrant %0d restarted, mx_ready rose in crossing %0d: last absent window at %0d, first present at %0d", q,
+                     rise_crossing, last_absent, first_present));
+    end
+  endfunction
+
+  // one trigger for each window start from three crossings before the crossing in which
+  // mx_ready rose to two after it, so that presence is seen to begin within that band
+  task automatic band_triggers(input logic [3:0] quadrants);
+    int waited;
+    int rise_crossing;
+    waited = 0;
+    rise_crossing = -1;
+    while (rise_crossing < 0 && waited < 200) begin
+      @(posedge clk);
+      waited++;
+      for (int q = 0; q < 4; q++) begin
+        if (quadrants[q] && ready_rise[q] >= 0) rise_crossing = crossing_of(ready_rise[q]);
+      end
+    end
+    if (rise_crossing < 0) begin
+      fail($sformatf("quadrants %b never raised mx_ready after their release", quadrants));
+      return;
+    end
+    for (int d = -3; d <= 2; d++) trigger_at.push_back(4 * (rise_crossing + latency_now + d) + 2);
+  endtask
+
+  // traffic, the test with the traffic stopped, then traffic again
+  task automatic test_link_test();
+    int first_frame;
+    int index_before;
+    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
+    check_hits = 1'b1;
+
+    // only bit 0 is kept
+    expect_register(ADDR_LINK_TEST, 0);
+    apb_write(ADDR_LINK_TEST, 32'hFFFF_FFFE);
+    expect_register(ADDR_LINK_TEST, 0);
+
+    traffic_on = 1'b1;
+    start_triggers(100, 64);
+    wait_cycles(64 + 700);
+    drain_and_account("before the link test");
+    traffic_on = 1'b0;
+
+    // 300 words and more, with link 2 left out for a while
+    start_link_test(32'h0000_0003);
+    expect_register(ADDR_LINK_TEST, 1);
+    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0) | APPLIED_LINK_TEST, "with the link test");
+    rebase_accounting();
+    wait_pattern_words(120);
+    links_now = 4'hB;
+    apb_write(ADDR_LINK_ENABLE, 4'hB);
+    wait_pattern_words(120);
+    links_now = 4'hF;
+    apb_write(ADDR_LINK_ENABLE, 4'hF);
+    wait_pattern_words(100);
+    if (pattern_start_index != 0) fail($sformatf("the first test after reset began at word %0d of the pattern", pattern_start_index));
+    if (mask_changes != 2) fail($sformatf("%0d changes of the pattern's links, 2 written", mask_changes));
+    stop_link_test();
+    expect_register(ADDR_LINK_TEST, 0);
+    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after the link test");
+    if (pattern_words_seen < 300) fail($sformatf("only %0d pattern words", pattern_words_seen));
+
+    // traffic again
+    first_frame = frames_total();
+    traffic_on = 1'b1;
+    start_triggers(100, 20);
+    wait_cycles(4 * (latency_now + 12) + 800);
+    account_since("after the link test");
+    expect_restart_presence(first_frame, 4'hF, 5);
+    traffic_on = 1'b0;
+
+    // a second test goes on from where the first stopped
+    index_before = pattern_index;
+    start_link_test(32'h0000_0001);
+    if (pattern_start_index != index_before) fail($sformatf("second test began at word %0d, the first ended before word %0d", pattern_start_index, index_before));
+    rebase_accounting();
+    wait_pattern_words(40);
+    stop_link_test();
+    note($sformatf("link_test: %0d pattern words checked", pattern_words_seen));
+  endtask
+
+  // the test cuts a frame on the links, with more frames waiting behind it
+  task automatic test_link_test_frames();
+    int first_frame;
+    int seen_before;
+    bring_up(16, 4, 4'h0, 4'h0, 4'h5);
+    check_hits = 1'b1;
+    traffic_on = 1'b1;
+    wait_cycles(64 + 4 * (latency_now + 8));
+    for (int k = 0; k < CONTEXTS; k++) trigger_at.push_back(port_cycle() + 4 + 130 * k);
+    wait_cycles(130 * CONTEXTS + 150);
+    seen_before = frames_in_session;
+    start_link_test(32'h0000_0001);
+    if (cut_words_checked == 0) fail("the link test found no frame on the links");
+    if (pattern_start_index != 0) fail($sformatf("the pattern began at word %0d, not at the seed", pattern_start_index));
+    rebase_accounting();
+
+    // the cut frame and at least one more were accepted, and none of them counts as lost
+    note($sformatf("%0d frames seen before the cut, %0d triggers accepted", seen_before, base_accepted));
+    if (base_accepted < seen_before + 2) fail("no frame was queued behind the one on the links when the test came");
+    if (base_lost != 0) fail($sformatf("%0d triggers counted lost before the cut", base_lost));
+    wait_pattern_words(64);
+    stop_link_test();
+
+    first_frame = frames_total();
+    band_triggers(4'hF);
+    start_triggers(100, 4 * (latency_now + 8));
+    wait_cycles(4 * (latency_now + 12) + 800);
+    account_since("after the cut");
+    expect_restart_presence(first_frame, 4'hF, 5);
+  endtask
+
+  // triggers, link enables, isolation and BIST while the pattern runs
+  task automatic test_link_test_traffic();
+    logic [31:0] data;
+    int first_frame;
+    int polls;
+    bring_up(16, 4, 4'h0, 4'h0, 4'h7);
+    check_hits = 1'b1;
+    traffic_on = 1'b1;
+    start_triggers(100, 64);
+    wait_cycles(64 + 500);
+    drain_and_account("before the link test");
+
+    start_link_test(32'h0000_0001);
+    rebase_accounting();
+
+    // triggers are lost and counted
+    for (int k = 0; k < 5; k++) trigger_at.push_back(port_cycle() + 8 + 40 * k);
+    wait_cycles(260);
+    apb_read(ADDR_TRIGGERS, data);
+    if (int'(data[11:0]) != base_accepted || int'(data[31:16]) != base_lost + 5) begin
+      fail($sformatf("TRIGGERS %h after 5 triggers in the link test, %0d accepted and %0d lost before", data, base_accepted, base_lost));
+    end
+
+    // link 3 joins and link 0 leaves
+    mask_changes = 0;
+    links_now = 4'hE;
+    apb_write(ADDR_LINK_ENABLE, 4'hE);
+    wait_pattern_words(60);
+    if (mask_changes != 1) fail($sformatf("%0d changes of the pattern's links, 1 written", mask_changes));
+
+    // isolation and quadrant reset
+    apb_write(ADDR_ISOLATE, 4'h2);
+    apb_write(ADDR_QUAD_RESET, 4'h8);
+    quiet_regions = regions_of(4'hA);
+    #(1200.0);
+    expect_applied(applied_word(16, 4, 4'h2, 4'h8, 4'hE, 1'b0) | APPLIED_LINK_TEST, "isolation in the link test");
+    wait_pattern_words(60);
+    apb_write(ADDR_ISOLATE, 4'h0);
+    apb_write(ADDR_QUAD_RESET, 4'h0);
+    #(1200.0);
+    quiet_regions = '0;
+    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hE, 1'b0) | APPLIED_LINK_TEST, "isolation cleared in the link test");
+
+    // BIST beside the pattern
+    apb_write(ADDR_BIST_CTRL, 1);
+    #(1500.0);
+    apb_read(ADDR_STATUS, data);
+    if (data[2] !== 1'b1) fail($sformatf("STATUS %h: BIST not in force during the link test", data));
+    polls = 0;
+    do begin
+      #(2000.0);
+      apb_read(ADDR_STATUS, data);
+      polls++;
+    end while (!data[1] && polls < 40);
+    if (data[3:1] != 3'b111) fail($sformatf("STATUS %h after BIST in the link test: done, in force and passed expected", data));
+    expect_bist_pass("during the link test", 20'hF_FFFF);
+    apb_write(ADDR_BIST_CTRL, 0);
+    #(1500.0);
+    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hE, 1'b0) | APPLIED_LINK_TEST, "after BIST in the link test");
+    wait_cycles(200);
+
+    stop_link_test();
+    note($sformatf("link_test_traffic: %0d pattern words checked", pattern_words_seen));
+    first_frame = frames_total();
+    start_triggers(100, 20);
+    wait_cycles(4 * (latency_now + 12) + 800);
+    account_since("after the link test");
+    expect_restart_presence(first_frame, 4'hF, 5);
+  endtask
+
+  // The test ends while BIST still holds the stop. A clk reset of another length before
+  // each round moves the slot counter against pclk, so that the end falls in every slot,
+  // and the last pattern word must still go out whole.
+  task automatic test_link_test_bist_end();
+    logic [3:0] ended_in;
+    int waited;
+    ended_in = '0;
+    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
+    apb_write(ADDR_BIST_CTRL, 1);
+    start_link_test(32'h0000_0001);
+    for (int round = 0; round < 8; round++) begin
+      @(posedge clk);
+      #(2.2);
+      rst_n = 1'b0;
+      clk_reset_begin();
+      repeat (8 + round) @(posedge clk);
+      #(2.2);
+      rst_n = 1'b1;
+      clk_reset_release_cycle = clk_cycle;
+      while (!pattern_on && clk_cycle < clk_reset_release_cycle + 400) @(posedge clk);
+      if (!pattern_on) fail("no pattern after the clk reset under BIST");
+      wait_pattern_words(16);
+      test_setting = 1'b0;
+      test_leaving = 1'b1;
+      apb_write(ADDR_LINK_TEST, 0);
+      ended_in[link_slot] = 1'b1;
+      waited = 0;
+      while (pattern_on && waited < 400) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (pattern_on) fail("the pattern went on for 400 cycles after LINK_TEST was cleared under BIST");
+      wait_cycles(20);
+      if (round < 7) start_link_test(32'h0000_0001);
+    end
+    apb_write(ADDR_BIST_CTRL, 0);
+    note($sformatf("LINK_TEST cleared under BIST in slots %b", ended_in));
+    if (ended_in != 4'hF) fail($sformatf("LINK_TEST was cleared under BIST in slots %b only", ended_in));
+  endtask
+
+  // each clock domain reset alone while the pattern runs
+  task automatic test_link_test_resets();
+    longint released;
+    int first_frame;
+    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
+    start_link_test(32'h0000_0001);
+    wait_pattern_words(50);
+
+    // clk side: the generator restarts from the seed once the settings arrive
+    @(posedge clk);
+    #(2.2);
+    rst_n = 1'b0;
+    clk_reset_begin();
+    repeat (8) @(posedge clk);
+    #(2.2);
+    rst_n = 1'b1;
+    clk_reset_release_cycle = clk_cycle;
+    if (pattern_on) fail("the pattern survived the clk reset");
+    while (!pattern_on && clk_cycle < clk_reset_release_cycle + 400) @(posedge clk);
+    if (!pattern_on) fail("no pattern after the clk reset");
+    if (pattern_start_index != 0) fail($sformatf("the pattern after the clk reset began at word %0d, not at the seed", pattern_start_index));
+    note($sformatf("pattern again %0d cycles after the clk reset", pattern_start_cycle - clk_reset_release_cycle));
+    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0) | APPLIED_LINK_TEST, "after the clk reset in the link test");
+    wait_pattern_words(50);
+
+    // pclk side: LINK_TEST reads 0 and the pattern ends within 16 pclk cycles
+    @(posedge pclk);
+    #(DRIVE_NS + 2.3);
+    presetn = 1'b0;
+    test_setting = 1'b0;
+    test_leaving = 1'b1;
+    repeat (4) @(posedge pclk);
+    #(2.3);
+    presetn = 1'b1;
+    released = clk_cycle;
+    while (pattern_on && clk_cycle < released + 400) @(posedge clk);
+    if (pattern_on) fail("the pattern went on after the pclk reset");
+    else if (pattern_end_cycle - released > 18 * 8 + 4) begin
+      fail($sformatf("the pattern ended %0d clk cycles after presetn was released", pattern_end_cycle - released));
+    end
+    note($sformatf("pattern ended %0d clk cycles after presetn was released", pattern_end_cycle - released));
+    ready_quiet = 1'b0;
+    expect_register(ADDR_LINK_TEST, 0);
+    expect_applied(APPLIED_AT_RESET, "after the pclk reset in the link test");
+
+    // traffic with fresh settings
+    program_settings(16, 4, 4'h0, 4'h0, 4'hF);
+    #(1500.0);
+    expect_applied(applied_word(16, 4, 4'h0, 4'h0, 4'hF, 1'b0), "after reprogramming");
+    quiet_regions = '0;
+    first_frame = frames_total();
+    align();
+    check_hits = 1'b1;
+    traffic_on = 1'b1;
+    start_triggers(100, 64);
+    wait_cycles(64 + 800);
+    drain_and_account("after both resets in the link test");
+    expect_presence(first_frame, 4'hF, 12, 5);
+  endtask
+
+  // QUAD_RESET written 1 then 0 for each quadrant in turn, in traffic
+  task automatic test_quad_reset_restart();
+    int first_frame;
+    int stop_crossing;
+    int offset;
+    int absent;
+    int truncated;
+    int restart_frame;
+    longint stopped;
+    logic [3:0] bit_of;
+    bring_up(16, 4, 4'h0, 4'h0, 4'hF);
+    check_hits = 1'b1;
+    traffic_on = 1'b1;
+    start_triggers(100, 64);
+    wait_cycles(64 + 600);
+    for (int q = 0; q < 4; q++) begin
+      bit_of = 4'h1 << q;
+      first_frame = frames_total();
+      apb_write(ADDR_QUAD_RESET, bit_of);
+      #(1000.0);
+      quiet_regions = regions_of(bit_of);
+      expect_applied(applied_word(16, 4, 4'h0, bit_of, 4'hF, 1'b0), "with a quadrant reset");
+      stopped = ready_high_last[4 * q];
+      for (int g = 4 * q + 1; g < 4 * q + 4; g++) begin
+        if (ready_high_last[g] > stopped) stopped = ready_high_last[g];
+      end
+      stop_crossing = crossing_of(stopped - align_cycle + 1);
+      wait_cycles(500);
+      trigger_period = 0;
+      wait_cycles(400);
+
+      // release
+      ready_watch = bit_of;
+      ready_rise[q] = -1;
+      apb_write(ADDR_QUAD_RESET, 4'h0);
+      quiet_regions = '0;
+      band_triggers(bit_of);
+      start_triggers(100, 4 * (latency_now + 8));
+      wait_cycles(4 * (latency_now + 8) + 1100);
+
+      // truncated only for triggers queued at the stop, absent until the release
+      absent = 0;
+      truncated = 0;
+      restart_frame = frames.size();
+      for (int k = first_frame; k < frames.size(); k++) begin
+        offset = crossing_distance(frames[k].crossing, stop_crossing);
+        if (offset >= 2 && k < restart_frame) restart_frame = k;
+        if ((frames[k].present | frames[k].truncated | bit_of) != 4'hF || ((frames[k].truncated & ~bit_of) != 4'h0)) begin
+          fail($sformatf("frame %0d: present %b truncated %b while only quadrant %0d restarts", frames[k].number,
+                         frames[k].present, frames[k].truncated, q));
+        end
+        if (offset <= -3) begin
+          if (frames[k].truncated[q]) truncated++;
+          else if (!frames[k].present[q]) fail($sformatf("frame %0d, triggered before the reset of quadrant %0d, leaves it out unmarked", frames[k].number, q));
+        end else if (offset >= 2 && crossing_distance(frames[k].crossing - latency_now, crossing_of(ready_rise[q])) <= -2) begin
+          absent++;
+          if (frames[k].present[q] || frames[k].truncated[q]) begin
+            fail($sformatf("frame %0d during the reset of quadrant %0d: present %b truncated %b", frames[k].number, q,
+                           frames[k].present, frames[k].truncated));
+          end
+        end
+      end
+      if (absent < 3) fail($sformatf("%0d frames checked during the reset of quadrant %0d", absent, q));
+      note($sformatf("quadrant %0d reset in crossing %0d: %0d frames marked it truncated, %0d left it out", q, stop_crossing, truncated, absent));
+      expect_restart_presence(restart_frame, bit_of, 4);
+    end
+    drain_and_account("after the quadrant restarts");
+  endtask
+
   // watchdog
   initial begin
     realtime limit;
@@ -2156,6 +2959,8 @@
     string text;
     if ($value$plusargs("test=%s", text)) test_name = text;
     if ($value$plusargs("seed=%d", run_seed)) begin end
+    if ($value$plusargs("cases=%s", text)) case_dir = text;
+    if ($value$plusargs("pattern_cases=%s", text)) pattern_dir = text;
     random_state = mix(32'(run_seed) ^ 32'h9E37_79B1);
     for (int g = 0; g < REGIONS; g++) begin
       pending_word[g] = '0;
@@ -2163,6 +2968,7 @@
       ready_high_last[g] = -1;
       for (int c = 0; c < CROSSINGS; c++) stored_count[g][c] = 0;
     end
+    for (int q = 0; q < 4; q++) ready_rise[q] = -1;
     note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, run_seed, clk_period));
 
     case (test_name)
@@ -2176,12 +2982,26 @@
         run_case("ctx_overflow");
         buffer_overflow_check();
       end
-      "reset_clk": test_reset_clk();
+      "reset_clk": begin
+        test_reset_clk();
+        link_test_start();
+        test_link_test_resets();
+        test_link_test_frames();
+        test_link_test_bist_end();
+      end
       "reset_pclk": test_reset_pclk();
       "reset_both": test_reset_both();
       "apb_clk_held": test_apb_clk_held();
-      "enable_midtraffic": test_enable_midtraffic();
-      "isolate_queued": test_isolate_queued();
+      "enable_midtraffic": begin
+        test_enable_midtraffic();
+        link_test_start();
+        test_link_test();
+        test_link_test_traffic();
+      end
+      "isolate_queued": begin
+        test_isolate_queued();
+        test_quad_reset_restart();
+      end
       "bist": test_bist();
       default: fail({"unknown test ", test_name});
     endcase
--- /dev/null
+++ b/tests/cases/link_pattern.expect.hex
@@ -0,0 +1,128 @@
+// generated by model/gen_link_cases.py, do not edit
+020c
+28f2
+2cea
+7d0e
+24da
+dec6
+9773
+2afe
+0418
+51e4
+59d4
+fa1c
+49b5
+bd8d
+2ee6
+55fc
+0830
+a3c8
+b3a9
+f438
+936b
+7b1a
+5dcc
+abf8
+1061
+4791
+6753
+e871
+26d6
+f634
+bb99
+57f0
+20c2
+8f22
+cea7
+d0e2
+4dad
+ec69
+7732
+afe0
+4185
+1e45
+9d4f
+a1c4
+9b5b
+d8d2
+ee65
+5fc0
+830a
+3c8b
+3a9f
+4389
+36b7
+b1a5
+dcca
+bf81
+0614
+7916
+753e
+8712
+6d6f
+634b
+b995
+7f02
+0c28
+f22c
+ea7d
+0e24
+dade
+c697
+732a
+fe04
+1851
+e459
+d4fa
+1c49
+b5bd
+8d2e
+e655
+fc08
+30a3
+c8b3
+a9f4
+3893
+6b7b
+1a5d
+ccab
+f810
+6147
+9167
+53e8
+7126
+d6f6
+34bb
+9957
+f020
+c28f
+22ce
+a7d0
+e24d
+adec
+6977
+32af
+e041
+851e
+459d
+4fa1
+c49b
+5bd8
+d2ee
+655f
+c083
+0a3c
+8b3a
+9f43
+8936
+b7b1
+a5dc
+cabf
+8106
+1479
+1675
+3e87
+126d
+6f63
+4bb9
+957f
