module eoc_trigger_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  live,
  input  logic        push,
  input  logic [11:0] push_number,
  input  logic [11:0] push_crossing,
  input  logic [3:0]  push_mask,
  output logic        free_one,
  output logic        free_two,
  output logic        head_valid,
  output logic [11:0] head_number,
  output logic [11:0] head_crossing,
  output logic [3:0]  head_live,
  output logic [3:0]  head_truncated,
  input  logic        pop,
  input  logic        lost,
  input  logic        trailer_taken,
  output logic [7:0]  lost_since_trailer,
  output logic [15:0] lost_total,
  input  logic        scan_en
);

  localparam int DEPTH = eoc_pkg::TRIGGER_QUEUE_DEPTH;

  logic [11:0] number [DEPTH];
  logic [11:0] crossing [DEPTH];
  logic [3:0]  live_mask [DEPTH];
  logic [3:0]  truncated_mask [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        lost_clock;

  // space after this cycle, for the acceptance register
  assign count_next = clear ? 4'd0 : count + {3'd0, push} - {3'd0, pop};
  assign free_one = count_next < 4'd8;
  assign free_two = count_next < 4'd7;
  assign head_valid = count != 4'd0;
  assign head_number = number[read_pointer];
  assign head_crossing = crossing[read_pointer];
  assign head_live = live_mask[read_pointer];
  assign head_truncated = truncated_mask[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else if (clear) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  // Isolation moves a quadrant from live to truncated in every entry. An
  // entry is clocked only for a push into it or for a live quadrant that drops.
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic entry_clock;

    eoc_clock_gate u_gate (
      .clk        (clk),
      .enable     (~rst_n | ((push & (write_pointer == i[2:0])) | (|(live_mask[i] & ~live)))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        number[i] <= 12'd0;
        crossing[i] <= 12'd0;
        live_mask[i] <= 4'h0;
        truncated_mask[i] <= 4'h0;
      end else if (push && write_pointer == i[2:0]) begin
        number[i] <= push_number;
        crossing[i] <= push_crossing;
        live_mask[i] <= push_mask & live;
        truncated_mask[i] <= push_mask & ~live;
      end else begin
        live_mask[i] <= live_mask[i] & live;
        truncated_mask[i] <= truncated_mask[i] | (live_mask[i] & ~live);
      end
    end
  end

  // lost triggers
  // every edge: trailer_taken arrives late from the frame builder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_since_trailer <= 8'd0;
    end else begin
      if (trailer_taken) begin
        lost_since_trailer <= {7'd0, lost};
      end else if (lost && lost_since_trailer != 8'hFF) begin
        lost_since_trailer <= lost_since_trailer + 8'd1;
      end
    end
  end

  eoc_clock_gate u_lost_gate (
    .clk        (clk),
    .enable     (~rst_n | lost),
    .test_enable(scan_en),
    .gated_clk  (lost_clock)
  );

  always_ff @(posedge lost_clock or negedge rst_n) begin
    if (!rst_n) begin
      lost_total <= 16'd0;
    end else if (lost && lost_total != 16'hFFFF) begin
      lost_total <= lost_total + 16'd1;
    end
  end

endmodule
