module eoc_link_assigner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        link_test,
  input  logic [3:0]  link_enable,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  output logic        word_ready,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic [3:0]  bist_pass,
  output logic [63:0] link_data,
  output logic [3:0]  link_valid,
  output logic        link_phase,
  output logic [15:0] frames_sent,
  input  logic        scan_en
);

  localparam int LINKS = eoc_pkg::LINKS;
  localparam int BIST_STAGES = 3;

  logic        hold_valid;
  logic [31:0] hold_data;
  logic        hold_first;
  logic        hold_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic        word_taken;
  logic        hold_load;
  logic [1:0]  slot;
  logic        flag_clear_n;
  logic [3:0]  enable_mask;
  logic [1:0]  first_link;
  logic [3:0]  frame_mask;
  logic [1:0]  next_link;
  logic [3:0]  target_mask;
  logic [1:0]  target;
  logic [1:0]  target_after;
  logic        accept;
  logic        frame_done;
  logic [31:0] front_data [LINKS][2];
  logic [1:0]  front_count [LINKS];
  logic        front_write_pointer [LINKS];
  logic        front_read_pointer [LINKS];
  logic [3:0]  front_push;
  logic [3:0]  front_pop;
  logic [7:0]  sram_write_pointer [LINKS];
  logic [7:0]  sram_read_pointer [LINKS];
  logic [8:0]  sram_count [LINKS];
  logic [3:0]  write_due;
  logic [3:0]  read_due;
  logic [3:0]  func_enable;
  logic [3:0]  func_write;
  logic [7:0]  func_addr [LINKS];
  logic [31:0] func_wdata [LINKS];
  logic [31:0] rdata [LINKS];
  logic [3:0]  rdata_valid;
  logic [3:0]  word_available;
  logic [15:0] lower_half [LINKS];
  logic [15:0] link_word [LINKS];
  logic [15:0] frame_half [LINKS];
  logic [3:0]  link_word_valid;
  logic [13:0] bist_pipe [BIST_STAGES];
  logic        collar_active;
  logic        collar_clear;
  logic        collar_write;
  logic        collar_read;
  logic [7:0]  collar_addr;
  logic [1:0]  collar_pattern;
  logic        hold_clock;
  logic        skid_clock;
  logic        frames_clock;
  logic        lower_clock;
  logic        link_word_clock;
  logic        bist_pipe_load;
  logic        bist_pipe_clock;
  logic        test_run;
  logic        test_run_clock;
  logic [6:0]  pattern_state;
  logic [22:0] pattern_sequence;
  logic [15:0] pattern_word;
  logic        pattern_load;
  logic        pattern_valid_load;
  logic        pattern_clock;

  // slot counter and link phase, both free-running from reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      link_phase <= 1'b1;
      flag_clear_n <= 1'b0;
    end else begin
      slot <= slot + 2'd1;
      link_phase <= ~link_phase;
      flag_clear_n <= 1'b1;
    end
  end

  // Input skid buffer: ready is a register, so the builder's flow control
  // does not wait for the choice of link.
  assign word_ready = ~skid_valid & ~clear;
  assign word_taken = word_valid & word_ready;
  assign hold_load = ~hold_valid | accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
    end else if (clear) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
    end else if (hold_load) begin
      skid_valid <= 1'b0;
      if (skid_valid) begin
        hold_valid <= 1'b1;
        hold_first <= skid_first;
        hold_last <= skid_last;
      end else begin
        hold_valid <= word_taken;
        hold_first <= word_first;
        hold_last <= word_last;
      end
    end else if (word_taken) begin
      skid_valid <= 1'b1;
      skid_first <= word_first;
      skid_last <= word_last;
    end
  end

  // The hold word is read only while hold_valid is high, so its clock waits
  // for a word in the skid buffer or at the input.
  eoc_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (~rst_n | (hold_load & (skid_valid | word_valid))),
    .test_enable(scan_en),
    .gated_clk  (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (hold_load) begin
      hold_data <= skid_valid ? skid_data : word_data;
    end
  end

  eoc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (~rst_n | word_taken),
    .test_enable(scan_en),
    .gated_clk  (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!hold_load && word_taken) begin
      skid_data <= word_data;
    end
  end

  // round robin over the links enabled at the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_mask <= 4'hF;
      first_link <= 2'd0;
    end else begin
      enable_mask <= link_enable;
      if (link_enable[0]) begin
        first_link <= 2'd0;
      end else if (link_enable[1]) begin
        first_link <= 2'd1;
      end else if (link_enable[2]) begin
        first_link <= 2'd2;
      end else begin
        first_link <= 2'd3;
      end
    end
  end

  assign target_mask = hold_first ? enable_mask : frame_mask;
  assign target = hold_first ? first_link : next_link;

  always_comb begin
    target_after = target;
    for (int step = 3; step >= 1; step--) begin
      if (target_mask[2'(target + 2'(step))]) begin
        target_after = 2'(target + 2'(step));
      end
    end
  end

  assign link_valid = link_word_valid;
  assign accept = hold_valid & (front_count[target] != 2'd2) & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_mask <= 4'h1;
      next_link <= 2'd0;
    end else if (accept) begin
      frame_mask <= target_mask;
      next_link <= target_after;
    end
  end

  // frame counter, one cycle behind the trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= accept & hold_last;
    end
  end

  eoc_clock_gate u_frames_gate (
    .clk        (clk),
    .enable     (~rst_n | frame_done),
    .test_enable(scan_en),
    .gated_clk  (frames_clock)
  );

  always_ff @(posedge frames_clock or negedge rst_n) begin
    if (!rst_n) begin
      frames_sent <= 16'd0;
    end else if (frame_done) begin
      frames_sent <= frames_sent + 16'd1;
    end
  end

  // serializer clocks, shared by the links: lower halves load in slot 3 and
  // the link words in slots 1 and 3
  eoc_clock_gate u_lower_gate (
    .clk        (clk),
    .enable     (~rst_n | (clear | (slot == 2'd3))),
    .test_enable(scan_en),
    .gated_clk  (lower_clock)
  );

  eoc_clock_gate u_link_word_gate (
    .clk        (clk),
    .enable     (~rst_n | ((clear & ~(link_test | test_run)) | slot[0])),
    .test_enable(scan_en),
    .gated_clk  (link_word_clock)
  );

  // Link test pattern, PRBS-7 (x^7 + x^6 + 1). The state holds the last seven bits sent,
  // the oldest in bit 6, and each link word carries the next sixteen with the first in bit 15.
  // test_run follows the setting at frame word boundaries, so a pattern word is always whole.
  eoc_clock_gate u_test_run_gate (
    .clk        (clk),
    .enable     (~rst_n | ((slot == 2'd3) & (link_test | test_run))),
    .test_enable(scan_en),
    .gated_clk  (test_run_clock)
  );

  always_ff @(posedge test_run_clock or negedge rst_n) begin
    if (!rst_n) begin
      test_run <= 1'b0;
    end else begin
      test_run <= link_test;
    end
  end

  assign pattern_sequence[22:16] = pattern_state;

  for (genvar i = 0; i < 16; i++) begin : pattern_bit
    assign pattern_sequence[i] = pattern_sequence[i+6] ^ pattern_sequence[i+7];
  end

  assign pattern_word = pattern_sequence[15:0];
  assign pattern_load = slot[0] & (slot[1] ? link_test : test_run);
  assign pattern_valid_load = (slot == 2'd3) ? link_test : test_run;

  eoc_clock_gate u_pattern_gate (
    .clk        (clk),
    .enable     (~rst_n | pattern_load),
    .test_enable(scan_en),
    .gated_clk  (pattern_clock)
  );

  always_ff @(posedge pattern_clock or negedge rst_n) begin
    if (!rst_n) begin
      pattern_state <= 7'h7F;
    end else begin
      pattern_state <= pattern_word[6:0];
    end
  end

  for (genvar n = 0; n < LINKS; n++) begin : link

    // front buffer
    assign front_push[n] = accept & (target == n[1:0]);
    assign front_pop[n] = func_enable[n] & func_write[n];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        front_count[n] <= 2'd0;
        front_write_pointer[n] <= 1'b0;
        front_read_pointer[n] <= 1'b0;
      end else if (clear) begin
        front_count[n] <= 2'd0;
        front_write_pointer[n] <= 1'b0;
        front_read_pointer[n] <= 1'b0;
      end else begin
        if (front_push[n]) begin
          front_write_pointer[n] <= ~front_write_pointer[n];
        end
        if (front_pop[n]) begin
          front_read_pointer[n] <= ~front_read_pointer[n];
        end
        front_count[n] <= front_count[n] + {1'b0, front_push[n]} - {1'b0, front_pop[n]};
      end
    end

    // one gated clock per entry
    for (genvar k = 0; k < 2; k++) begin : front_entry
      logic        entry_clock;
      logic [31:0] entry;

      eoc_clock_gate u_gate (
        .clk        (clk),
        .enable     (~rst_n | (hold_valid & (target == n[1:0]) & (front_write_pointer[n] == k[0]))),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (front_push[n] && front_write_pointer[n] == k[0]) begin
          entry <= hold_data;
        end
      end

      assign front_data[n][k] = entry;
    end

    // The SRAM op is registered one cycle ahead: writes reach the macro in
    // slot 2 and reads in slot 0, so read data is captured by the end of slot 2.
    assign write_due[n] = (slot == 2'd1) & (front_count[n] != 2'd0) & ~sram_count[n][8];
    assign read_due[n] = (slot == 2'd3) & (sram_count[n] != 9'd0);

    // every edge: op strobes, low again the cycle after an op
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        func_enable[n] <= 1'b0;
        func_write[n] <= 1'b0;
      end else if (clear) begin
        func_enable[n] <= 1'b0;
        func_write[n] <= 1'b0;
      end else begin
        func_enable[n] <= write_due[n] | read_due[n];
        func_write[n] <= write_due[n];
      end
    end

    // address and pointers, clocked for an op or a clear
    logic sram_clock;

    eoc_clock_gate u_sram_gate (
      .clk        (clk),
      .enable     (~rst_n | (clear | write_due[n] | read_due[n])),
      .test_enable(scan_en),
      .gated_clk  (sram_clock)
    );

    always_ff @(posedge sram_clock or negedge rst_n) begin
      if (!rst_n) begin
        func_addr[n] <= 8'd0;
        sram_write_pointer[n] <= 8'd0;
        sram_read_pointer[n] <= 8'd0;
        sram_count[n] <= 9'd0;
      end else if (clear) begin
        func_addr[n] <= 8'd0;
        sram_write_pointer[n] <= 8'd0;
        sram_read_pointer[n] <= 8'd0;
        sram_count[n] <= 9'd0;
      end else begin
        if (write_due[n]) begin
          func_addr[n] <= sram_write_pointer[n];
          sram_write_pointer[n] <= sram_write_pointer[n] + 8'd1;
          sram_count[n] <= sram_count[n] + 9'd1;
        end else if (read_due[n]) begin
          func_addr[n] <= sram_read_pointer[n];
          sram_read_pointer[n] <= sram_read_pointer[n] + 8'd1;
          sram_count[n] <= sram_count[n] - 9'd1;
        end
      end
    end

    assign func_wdata[n] = front_data[n][front_read_pointer[n]];
    assign link_data[16*n+:16] = link_word[n];

    // serializer, upper half in slots 0 and 1, lower half in slots 2 and 3
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_available[n] <= 1'b0;
        link_word_valid[n] <= 1'b0;
      end else begin
        if (clear) begin
          word_available[n] <= 1'b0;
          link_word_valid[n] <= 1'b0;
        end else if (slot == 2'd3) begin
          word_available[n] <= 1'b0;
          link_word_valid[n] <= word_available[n] | rdata_valid[n];
        end else begin
          word_available[n] <= word_available[n] | rdata_valid[n];
        end

        // pattern words go out on the links enabled at each frame word boundary
        if (pattern_valid_load) begin
          link_word_valid[n] <= (slot == 2'd3) ? enable_mask[n] : link_word_valid[n];
        end
      end
    end

    always_ff @(posedge lower_clock or negedge rst_n) begin
      if (!rst_n) begin
        lower_half[n] <= 16'd0;
      end else if (clear) begin
        lower_half[n] <= 16'd0;
      end else if (slot == 2'd3 && (word_available[n] || rdata_valid[n])) begin
        lower_half[n] <= rdata[n][15:0];
      end
    end

    always_comb begin
      if (clear) begin
        frame_half[n] = 16'd0;
      end else if (slot == 2'd3) begin
        frame_half[n] = (word_available[n] || rdata_valid[n]) ? rdata[n][31:16] : 16'd0;
      end else if (slot == 2'd1) begin
        frame_half[n] = lower_half[n];
      end else begin
        frame_half[n] = link_word[n];
      end
    end

    // A pattern word loads only while the frame half is 0: under the stop, and in the
    // last pattern word after it, before any lower half has loaded. The two merge with an OR.
    always_ff @(posedge link_word_clock or negedge rst_n) begin
      if (!rst_n) begin
        link_word[n] <= 16'd0;
      end else begin
        link_word[n] <= frame_half[n] | (pattern_load ? pattern_word : 16'd0);
      end
    end

  end

  // Bist ops are delayed to the timing of the quadrants' region stage. The
  // collars read the other fields only with active set, so the pipe is
  // clocked only while an active or clear bit is in it or at its input.
  assign bist_pipe_load = bist_active | bist_clear
    | bist_pipe[0][13] | bist_pipe[0][12] | bist_pipe[1][13] | bist_pipe[1][12]
    | bist_pipe[2][13] | bist_pipe[2][12];

  eoc_clock_gate u_bist_pipe_gate (
    .clk        (clk),
    .enable     (~rst_n | bist_pipe_load),
    .test_enable(scan_en),
    .gated_clk  (bist_pipe_clock)
  );

  always_ff @(posedge bist_pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BIST_STAGES; i++) begin
        bist_pipe[i] <= 14'd0;
      end
    end else begin
      bist_pipe[0] <= {bist_active, bist_clear, bist_write, bist_read, bist_addr, bist_pattern};
      for (int i = 1; i < BIST_STAGES; i++) begin
        bist_pipe[i] <= bist_pipe[i-1];
      end
    end
  end

  assign {collar_active, collar_clear, collar_write, collar_read, collar_addr, collar_pattern} = bist_pipe[BIST_STAGES-1];

  // link fifo memories
  eoc_bist_collar u_collar_0 (
    .clk         (clk),
    .flag_clear_n(flag_clear_n),
    .check_enable(rst_n),
    .bist_active (collar_active),
    .bist_clear  (collar_clear),
    .bist_write  (collar_write),
    .bist_read   (collar_read),
    .bist_addr   (collar_addr),
    .bist_pattern(collar_pattern),
    .func_enable (func_enable[0]),
    .func_write  (func_write[0]),
    .func_addr   (func_addr[0]),
    .func_wdata  (func_wdata[0]),
    .rdata       (rdata[0]),
    .rdata_valid (rdata_valid[0]),
    .pass        (bist_pass[0])
  );

  eoc_bist_collar u_collar_1 (
    .clk         (clk),
    .flag_clear_n(flag_clear_n),
    .check_enable(rst_n),
    .bist_active (collar_active),
    .bist_clear  (collar_clear),
    .bist_write  (collar_write),
    .bist_read   (collar_read),
    .bist_addr   (collar_addr),
    .bist_pattern(collar_pattern),
    .func_enable (func_enable[1]),
    .func_write  (func_write[1]),
    .func_addr   (func_addr[1]),
    .func_wdata  (func_wdata[1]),
    .rdata       (rdata[1]),
    .rdata_valid (rdata_valid[1]),
    .pass        (bist_pass[1])
  );

  eoc_bist_collar u_collar_2 (
    .clk         (clk),
    .flag_clear_n(flag_clear_n),
    .check_enable(rst_n),
    .bist_active (collar_active),
    .bist_clear  (collar_clear),
    .bist_write  (collar_write),
    .bist_read   (collar_read),
    .bist_addr   (collar_addr),
    .bist_pattern(collar_pattern),
    .func_enable (func_enable[2]),
    .func_write  (func_write[2]),
    .func_addr   (func_addr[2]),
    .func_wdata  (func_wdata[2]),
    .rdata       (rdata[2]),
    .rdata_valid (rdata_valid[2]),
    .pass        (bist_pass[2])
  );

  eoc_bist_collar u_collar_3 (
    .clk         (clk),
    .flag_clear_n(flag_clear_n),
    .check_enable(rst_n),
    .bist_active (collar_active),
    .bist_clear  (collar_clear),
    .bist_write  (collar_write),
    .bist_read   (collar_read),
    .bist_addr   (collar_addr),
    .bist_pattern(collar_pattern),
    .func_enable (func_enable[3]),
    .func_write  (func_write[3]),
    .func_addr   (func_addr[3]),
    .func_wdata  (func_wdata[3]),
    .rdata       (rdata[3]),
    .rdata_valid (rdata_valid[3]),
    .pass        (bist_pass[3])
  );

endmodule
