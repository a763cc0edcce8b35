module eoc_receive_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_start,
  output logic        out_ready,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_start,
  input  logic        pop,
  input  logic        scan_en
);

  localparam int DEPTH = 16;
  localparam int THRESHOLD = 6;

  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_start;
  logic [32:0] storage [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  stored;
  logic        storage_empty;
  logic [4:0]  discard_timer;
  logic        live_sample;
  logic        discarding;
  logic        discard;
  logic        write;
  logic        read;
  logic        head_free;
  logic        bypass;
  logic        store;
  logic        unload;
  logic [5:0]  occupancy_next;
  logic [5:0]  free_next;
  logic        sample_clock;
  logic [3:0]  storage_clock;
  logic        discard_clock;

  // input register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  // The word is only read while sample_valid is high, so it loads with
  // in_valid alone.
  eoc_clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (~rst_n | in_valid),
    .test_enable(scan_en),
    .gated_clk  (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= 32'd0;
      sample_start <= 1'b0;
    end else begin
      sample_data <= in_data;
      sample_start <= in_start;
    end
  end

  // Words still in flight from an isolated quadrant are dropped for a round
  // trip after the isolation ends, so none can land out of step. The local
  // copy of live keeps the wide flush off the shared live net.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_sample <= 1'b0;
    end else begin
      live_sample <= live;
    end
  end

  eoc_clock_gate u_discard_gate (
    .clk        (clk),
    .enable     (~rst_n | (~live_sample | discarding)),
    .test_enable(scan_en),
    .gated_clk  (discard_clock)
  );

  always_ff @(posedge discard_clock or negedge rst_n) begin
    if (!rst_n) begin
      discard_timer <= 5'd16;
      discarding <= 1'b1;
    end else if (!live_sample) begin
      discard_timer <= 5'd16;
      discarding <= 1'b1;
    end else if (discarding) begin
      discard_timer <= discard_timer - 5'd1;
      discarding <= discard_timer != 5'd1;
    end
  end

  assign discard = ~live_sample | discarding;
  assign write = sample_valid & ~discard;
  assign read = pop & head_valid;
  assign stored = write_pointer - read_pointer;
  assign storage_empty = stored == 5'd0;
  assign head_free = ~head_valid | read;
  assign unload = head_free & ~storage_empty;
  assign bypass = ~head_valid & storage_empty & write;
  assign store = write & ~bypass;

  // storage behind a registered head word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      head_valid <= 1'b0;
    end else if (discard) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      head_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 5'd1;
        head_valid <= 1'b1;
      end else if (bypass) begin
        head_valid <= 1'b1;
      end else if (read) begin
        head_valid <= 1'b0;
      end
    end
  end

  // head word
  // every edge: its load waits on the frame builder's pop, too late for a gate's enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= 32'd0;
      head_start <= 1'b0;
    end else if (!discard) begin
      if (unload) begin
        {head_start, head_data} <= storage[read_pointer[3:0]];
      end else if (bypass) begin
        {head_start, head_data} <= {sample_start, sample_data};
      end
    end
  end

  // storage, one gated clock per four entries
  for (genvar g = 0; g < 4; g++) begin : storage_group
    logic [32:0] entry [4];

    eoc_clock_gate u_gate (
      .clk        (clk),
      .enable     (~rst_n | (write & (write_pointer[3:2] == g[1:0]))),
      .test_enable(scan_en),
      .gated_clk  (storage_clock[g])
    );

    always_ff @(posedge storage_clock[g]) begin
      if (store && write_pointer[3:2] == g[1:0]) begin
        entry[write_pointer[1:0]] <= {sample_start, sample_data};
      end
    end

    for (genvar k = 0; k < 4; k++) begin : word
      assign storage[4*g+k] = entry[k];
    end
  end

  // Ready counts the word arriving in the input register as taken and leaves
  // out this cycle's pop, so at least five more words always fit.
  assign occupancy_next = {1'b0, stored} + {5'd0, head_valid} + {5'd0, write};
  assign free_next = 6'd16 - occupancy_next - {5'd0, in_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= (free_next[5] == 1'b0) & (free_next >= 6'(THRESHOLD));
    end
  end

endmodule
