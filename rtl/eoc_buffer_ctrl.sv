module eoc_buffer_ctrl #(
  parameter int N_CONTEXTS = eoc_pkg::N_CONTEXTS_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // region stage
  input  logic        aligned,
  input  logic [1:0]  phase,
  input  logic [11:0] crossing,
  input  logic [6:0]  latency,
  input  logic [2:0]  window,
  input  logic        trig_valid,
  input  logic [2:0]  trig_context,
  input  logic [11:0] window_start,

  // region writer
  input  logic        pend_valid,
  input  logic [31:0] pend_word,
  input  logic [4:0]  pend_index,
  output logic        pend_taken,

  // functional SRAM port
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,
  input  logic        sram_rdata_valid,

  // to the contexts
  output logic        match_valid,
  output logic [2:0]  match_context,
  output logic [31:0] match_word,
  output logic        done_valid,
  output logic [2:0]  done_context,
  output logic        done_overflow
);

  localparam int GROUPS = eoc_pkg::GROUPS;
  localparam int QUEUE_BITS = (N_CONTEXTS > 1) ? $clog2(N_CONTEXTS) : 1;

  typedef struct packed {
    logic       valid;
    logic [4:0] tag;
    logic       drop;
    logic [8:0] start;
  } index_entry_t;

  typedef struct packed {
    logic [2:0] context_id;
    logic [9:0] first_group;
    logic [1:0] start_offset;
    logic [2:0] end_offset;
  } request_t;

  typedef enum logic [1:0] {
    LOOKUP_FIRST,
    LOOKUP_SECOND,
    LOOKUP_THIRD,
    LOOKUP_EXPIRY
  } lookup_t;

  typedef struct packed {
    logic [2:0] context_id;
    logic [9:0] first_group;
    logic [7:0] begin_addr;
    logic [7:0] end_addr;
    logic [7:0] split_addr;
    logic       second_only;
    logic [1:0] start_offset;
    logic [2:0] end_offset;
    logic       overflow;
  } scan_t;

  typedef struct packed {
    logic       real_read;
    logic       last;
    logic [2:0] context_id;
    logic       second;
    logic [1:0] start_offset;
    logic [2:0] end_offset;
    logic       overflow;
  } read_tag_t;

  // index table and pointers
  index_entry_t index_table [GROUPS];
  logic         table_enable;
  logic         table_clock;
  logic [GROUPS-1:0] entry_enable;
  logic [GROUPS-1:0] entry_clock;
  logic [8:0]   write_pointer;
  logic [8:0]   expiry_pointer;
  logic         full;
  logic         open_valid;
  logic [9:0]   open_group;
  logic [9:0]   expiry_group;
  logic [9:0]   expired_limit;
  logic [9:0]   next_group;
  logic         next_ok;

  // slot decision
  logic         write_slot;
  logic         read_slot;
  logic         do_write;
  logic         do_drop;
  logic         open_now;
  logic [9:0]   current_group;
  logic         held;
  logic         expiry_step;
  logic         expiry_due;
  logic         expiry_ok;
  logic [8:0]   expiry_start;

  // scan setup
  request_t     arriving;
  request_t     request [2];
  logic         request_clock;
  logic [1:0]   request_valid;
  request_t     request_next [2];
  logic [1:0]   request_valid_next;
  logic         request_pop;
  logic [1:0]   lookup_step;
  logic [4:0]   lookup_index;
  lookup_t      lookup_kind;
  index_entry_t lookup_entry;
  logic         lookup_fresh;
  logic         expiry_change;
  index_entry_t first_entry;
  index_entry_t second_entry;
  logic         first_clock;
  logic         second_clock;
  logic         check_valid;
  logic         check_clock;
  request_t     check;
  logic         check_first_expired;
  logic         check_second_expired;
  logic [4:0]   check_second_tag;
  logic [4:0]   check_third_tag;
  scan_t        checked;

  // scan queue
  scan_t                 queue_entry [N_CONTEXTS];
  logic [N_CONTEXTS-1:0] queue_valid;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic                  queue_pop;
  logic                  head_valid;
  scan_t                 head_entry;
  logic                  queue_clock;
  logic [N_CONTEXTS-1:0] queue_entry_clock;

  // active scan
  logic         scan_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  scan_t        scan;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         scan_clock;
  logic [7:0]   scan_addr;
  logic         scan_second;
  logic         reads_left;
  logic         issue_real;
  logic         issue_null;
  logic         issue_last;
  logic         issue_second;
  logic         issue_valid;
  logic         read_valid_1;
  logic         read_valid_2;
  logic         read_valid_3;
  read_tag_t    issue_tag;
  read_tag_t    read_tag_1;
  read_tag_t    read_tag_2;
  read_tag_t    read_tag_3;
  logic [2:0]   tag_load;
  logic [2:0]   tag_clock;

  // match
  logic [2:0]   relative_crossing;
  logic [1:0]   hit_offset;
  logic         hit_in_window;
  logic         match_clock;
  logic         expiry_start_clock;

  function automatic logic [QUEUE_BITS-1:0] queue_next(input logic [QUEUE_BITS-1:0] pointer);
    if (pointer == QUEUE_BITS'(N_CONTEXTS - 1)) begin
      queue_next = '0;
    end else begin
      queue_next = pointer + 1'b1;
    end
  endfunction

  // true when group a lies before group b
  function automatic logic group_before(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = b - a;
    group_before = (distance != 10'd0) & ~distance[9];
  endfunction

  // slots
  assign write_slot = aligned & ~phase[0];
  assign read_slot = aligned & phase[0];
  assign current_group = crossing[11:2];
  assign pend_taken = write_slot & pend_valid;
  assign do_write = pend_taken & ~full;
  assign do_drop = pend_taken & full;
  assign open_now = aligned & (phase == 2'd1) & (~open_valid | (open_group != current_group));

  // expiry: group g expires when 4g+3 < crossing - L - 1 and no scan holds it
  // every edge: follows the crossing count through a subtraction
  always_ff @(posedge clk) begin
    expired_limit <= 10'((crossing - {5'd0, latency} - 12'd5) >> 2);
  end

  // An entry reused by a newer group gives no start; the pointer then stays,
  // so an overrun shows as dropped hits and never frees held data.
  assign next_group = expiry_group + 10'd1;
  assign next_ok = lookup_entry.valid & (lookup_entry.tag == next_group[9:5]);

  always_comb begin
    held = (check_valid & (check.first_group == expiry_group)) | (scan_valid & (scan.first_group == expiry_group));
    for (int i = 0; i < 2; i++) begin
      held = held | (request_valid[i] & (request[i].first_group == expiry_group));
    end
    for (int i = 0; i < N_CONTEXTS; i++) begin
      held = held | (queue_valid[i] & (queue_entry[i].first_group == expiry_group));
    end
  end

  // decided in the read slot, applied in the write slot that follows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_due <= 1'b0;
    end else begin
      expiry_due <= read_slot & lookup_fresh & open_valid & ~expiry_change & (expiry_group != open_group) & ~group_before(expired_limit, expiry_group) & ~held;
    end
    expiry_ok <= next_ok;
  end

  eoc_clock_gate u_expiry_start_gate (
    .clk        (clk),
    .enable     (read_slot),
    .test_enable(scan_en),
    .gated_clk  (expiry_start_clock)
  );

  always_ff @(posedge expiry_start_clock) begin
    expiry_start <= lookup_entry.start;
  end

  assign expiry_step = write_slot & expiry_due;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      expiry_pointer <= '0;
      full <= 1'b0;
      open_valid <= 1'b0;
      open_group <= '0;
      expiry_group <= '0;
    end else begin
      if (do_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      full <= (write_pointer[8] != expiry_pointer[8]) & (write_pointer[7:0] == expiry_pointer[7:0]);
      if (open_now) begin
        open_valid <= 1'b1;
        open_group <= current_group;
      end
      if (open_now & ~open_valid) begin
        expiry_group <= current_group;
      end else if (expiry_step) begin
        expiry_group <= next_group;
        if (expiry_ok) begin
          expiry_pointer <= expiry_start;
        end
      end
    end
  end

  // index table, a gate per entry behind one for the table
  // Both enables include the reset, which clears the valid bits.
  assign table_enable = ~rst_n | open_now | do_drop;

  eoc_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (table_enable),
    .test_enable(scan_en),
    .gated_clk  (table_clock)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_entry
    assign entry_enable[g] = ~rst_n | (open_now & (current_group[4:0] == 5'(g))) | (do_drop & (pend_index == 5'(g)));

    eoc_clock_gate u_gate (
      .clk        (table_clock),
      .enable     (entry_enable[g]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[g])
    );

    index_entry_t entry;

    always_ff @(posedge entry_clock[g]) begin
      if (!rst_n) begin
        entry.valid <= 1'b0;
      end else if (open_now && (current_group[4:0] == 5'(g))) begin
        entry.valid <= 1'b1;
        entry.tag <= current_group[9:5];
        entry.drop <= 1'b0;
        entry.start <= write_pointer;
      end else if (do_drop && (pend_index == 5'(g))) begin
        entry.drop <= 1'b1;
      end
    end

    assign index_table[g] = entry;
  end

  // setup requests, two deep: triggers come at most once per crossing and
  // a setup takes three cycles
  assign arriving.context_id = trig_context;
  assign arriving.first_group = window_start[11:2];
  assign arriving.start_offset = window_start[1:0];
  assign arriving.end_offset = {1'b0, window_start[1:0]} + window - 3'd1;
  assign request_pop = request_valid[0] & (lookup_step == 2'd2);

  always_comb begin
    request_next = request;
    request_valid_next = request_valid;
    if (request_pop) begin
      request_next[0] = request[1];
      request_valid_next = {1'b0, request_valid[1]};
    end
    if (trig_valid) begin
      if (!request_valid_next[0]) begin
        request_next[0] = arriving;
        request_valid_next[0] = 1'b1;
      end else begin
        request_next[1] = arriving;
        request_valid_next[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      lookup_step <= '0;
    end else begin
      request_valid <= request_valid_next;
      if (request_valid[0]) begin
        lookup_step <= (lookup_step == 2'd2) ? 2'd0 : lookup_step + 2'd1;
      end
    end
  end

  // the requests change only on a trigger or a pop
  eoc_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (trig_valid | request_pop),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request <= request_next;
  end

  // one index lookup a cycle: the three entries of a setup, else the entry after the expiry group
  assign lookup_index = request_valid[0] ? 5'(request[0].first_group[4:0] + 5'(lookup_step)) : 5'(next_group[4:0]);
  assign expiry_change = (open_now & ~open_valid) | expiry_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_kind <= LOOKUP_EXPIRY;
      lookup_fresh <= 1'b0;
    end else begin
      lookup_kind <= request_valid[0] ? lookup_t'(lookup_step) : LOOKUP_EXPIRY;
      lookup_fresh <= ~request_valid[0] & ~expiry_change;
    end
    // every edge: the entry at the lookup index, which moves every cycle
    lookup_entry <= index_table[lookup_index];
  end

  // setup entries and request under check
  eoc_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (lookup_kind == LOOKUP_FIRST),
    .test_enable(scan_en),
    .gated_clk  (first_clock)
  );

  eoc_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (lookup_kind == LOOKUP_SECOND),
    .test_enable(scan_en),
    .gated_clk  (second_clock)
  );

  eoc_clock_gate u_check_gate (
    .clk        (clk),
    .enable     (request_pop),
    .test_enable(scan_en),
    .gated_clk  (check_clock)
  );

  always_ff @(posedge first_clock) begin
    first_entry <= lookup_entry;
  end

  always_ff @(posedge second_clock) begin
    second_entry <= lookup_entry;
  end

  always_ff @(posedge check_clock) begin
    check <= request[0];
    check_first_expired <= group_before(request[0].first_group, expiry_group);
    check_second_expired <= group_before(request[0].first_group + 10'd1, expiry_group);
    check_second_tag <= 5'((request[0].first_group + 10'd1) >> 5);
    check_third_tag <= 5'((request[0].first_group + 10'd2) >> 5);
  end

  assign check_valid = lookup_kind == LOOKUP_THIRD;

  // expiry, reuse and drop checks, then into the scan queue
  // Expiry was compared when the request left its queue. The first group is
  // held from then on, so the comparison still stands.
  always_comb begin
    logic       two_groups;
    logic       first_ok;
    logic       second_ok;
    logic       third_ok;
    two_groups = check.end_offset[2];
    first_ok = first_entry.valid & (first_entry.tag == check.first_group[9:5]) & ~check_first_expired;
    second_ok = second_entry.valid & (second_entry.tag == check_second_tag) & ~check_second_expired;
    third_ok = lookup_entry.valid & (lookup_entry.tag == check_third_tag);
    checked.context_id = check.context_id;
    checked.first_group = check.first_group;
    checked.start_offset = check.start_offset;
    checked.end_offset = check.end_offset;
    checked.second_only = 1'b0;
    checked.begin_addr = 8'd0;
    checked.end_addr = 8'd0;
    checked.split_addr = 8'd0;
    if (!two_groups) begin
      checked.overflow = ~first_ok | ~second_ok | first_entry.drop;
      if (first_ok & second_ok) begin
        checked.begin_addr = first_entry.start[7:0];
        checked.end_addr = second_entry.start[7:0];
        checked.split_addr = second_entry.start[7:0];
      end
    end else begin
      checked.overflow = ~first_ok | ~second_ok | ~third_ok | (first_ok & first_entry.drop) | (second_ok & second_entry.drop);
      if (first_ok & second_ok & third_ok) begin
        checked.begin_addr = first_entry.start[7:0];
        checked.end_addr = lookup_entry.start[7:0];
        checked.split_addr = second_entry.start[7:0];
      end else if (second_ok & third_ok) begin
        checked.second_only = 1'b1;
        checked.begin_addr = second_entry.start[7:0];
        checked.end_addr = lookup_entry.start[7:0];
        checked.split_addr = lookup_entry.start[7:0];
      end
    end
  end

  // scan queue, one entry per context at most
  always_comb begin
    head_valid = 1'b0;
    head_entry = queue_entry[0];
    for (int i = 0; i < N_CONTEXTS; i++) begin
      if (queue_read == QUEUE_BITS'(i)) begin
        head_valid = queue_valid[i];
        head_entry = queue_entry[i];
      end
    end
  end

  assign queue_pop = ~scan_valid & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (check_valid) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write <= queue_next(queue_write);
      end
      if (queue_pop) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= queue_next(queue_read);
      end
    end
  end

  // a gate per queue entry behind one for the queue
  eoc_clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (check_valid),
    .test_enable(scan_en),
    .gated_clk  (queue_clock)
  );

  for (genvar i = 0; i < N_CONTEXTS; i++) begin : g_queue
    eoc_clock_gate u_gate (
      .clk        (queue_clock),
      .enable     (check_valid & (queue_write == QUEUE_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (queue_entry_clock[i])
    );

    scan_t entry;

    always_ff @(posedge queue_entry_clock[i]) begin
      entry <= checked;
    end

    assign queue_entry[i] = entry;
  end

  // read slot: the scan at the head reads its next address
  assign reads_left = scan_addr != scan.end_addr;
  assign issue_real = read_slot & scan_valid & reads_left;
  assign issue_null = read_slot & scan_valid & ~reads_left;
  assign issue_last = issue_null | (issue_real & ((scan_addr + 8'd1) == scan.end_addr));
  assign issue_second = scan_second | (scan_addr == scan.split_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else if (queue_pop) begin
      scan_valid <= 1'b1;
    end else if (issue_last) begin
      scan_valid <= 1'b0;
    end
  end

  eoc_clock_gate u_scan_gate (
    .clk        (clk),
    .enable     (queue_pop),
    .test_enable(scan_en),
    .gated_clk  (scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    scan <= head_entry;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      scan_addr <= head_entry.begin_addr;
      scan_second <= head_entry.second_only;
    end else if (issue_real) begin
      scan_addr <= scan_addr + 8'd1;
      scan_second <= issue_second;
    end
  end

  // SRAM port
  assign sram_enable = do_write | issue_real;
  assign sram_write = do_write;
  assign sram_addr = do_write ? write_pointer[7:0] : scan_addr;
  assign sram_wdata = pend_word;

  // read tags follow the macro's two-cycle capture
  always_comb begin
    issue_tag.real_read = issue_real;
    issue_tag.last = issue_last;
    issue_tag.context_id = scan.context_id;
    issue_tag.second = issue_second;
    issue_tag.start_offset = scan.start_offset;
    issue_tag.end_offset = scan.end_offset;
    issue_tag.overflow = scan.overflow;
  end

  assign issue_valid = issue_real | issue_null;

  // every edge: valids of the read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= issue_valid;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  // read tags, each stage loaded with its valid
  assign tag_load = {read_valid_2, read_valid_1, issue_valid};

  for (genvar n = 0; n < 3; n++) begin : g_tag
    eoc_clock_gate u_gate (
      .clk        (clk),
      .enable     (tag_load[n]),
      .test_enable(scan_en),
      .gated_clk  (tag_clock[n])
    );
  end

  always_ff @(posedge tag_clock[0]) begin
    read_tag_1 <= issue_tag;
  end

  always_ff @(posedge tag_clock[1]) begin
    read_tag_2 <= read_tag_1;
  end

  always_ff @(posedge tag_clock[2]) begin
    read_tag_3 <= read_tag_2;
  end

  // match against the window and stage
  assign relative_crossing = {read_tag_3.second, sram_rdata[31:30]};
  assign hit_offset = 2'(relative_crossing - {1'b0, read_tag_3.start_offset});
  assign hit_in_window = (relative_crossing >= {1'b0, read_tag_3.start_offset}) & (relative_crossing <= read_tag_3.end_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      match_valid <= read_valid_3 & read_tag_3.real_read & sram_rdata_valid & hit_in_window;
      done_valid <= read_valid_3 & read_tag_3.last;
    end
  end

  // outputs to the contexts, loaded with the last stage's valid
  eoc_clock_gate u_match_gate (
    .clk        (clk),
    .enable     (read_valid_3),
    .test_enable(scan_en),
    .gated_clk  (match_clock)
  );

  always_ff @(posedge match_clock) begin
    match_word <= {hit_offset, sram_rdata[29:0]};
    match_context <= read_tag_3.context_id;
    done_context <= read_tag_3.context_id;
    done_overflow <= read_tag_3.overflow;
  end

endmodule
