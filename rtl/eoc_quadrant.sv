// The top sends bx_count and bx_start two cycles ahead: in the cycle in which
// port cycle t is at the chip's ports, these pins carry C(t+2) and the phase
// of t+2, so the region stage holds C(t) in port cycle t and a hit taken in
// that cycle is stamped with it. A trigger sampled at the ports in cycle t is
// on trig_valid two cycles later, beside bx_count = C(t) + 1, and its window
// starts at bx_count - 1 - cfg_latency.
module eoc_quadrant #(
  parameter int N_CONTEXTS = eoc_pkg::N_CONTEXTS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   mx_valid,
  input  logic [127:0] mx_data,
  output logic [3:0]   mx_ready,
  input  logic [11:0]  bx_count,
  input  logic         bx_start,
  input  logic         trig_valid,
  input  logic [7:0]   trig_tag,
  input  logic [6:0]   cfg_latency,
  input  logic [2:0]   cfg_window,
  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic         out_start,
  input  logic         out_ready,
  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  output logic [3:0]   bist_pass,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // quadrant stage
  logic        quad_rst_n;
  logic        quad_aligned;
  logic [1:0]  quad_phase;
  logic [11:0] quad_crossing;
  logic [6:0]  quad_latency;
  logic [2:0]  quad_window;
  logic        quad_trig_valid;
  logic [7:0]  quad_trig_tag;
  logic        quad_bist_active;
  logic        quad_bist_clear;
  logic        quad_bist_write;
  logic        quad_bist_read;
  logic [7:0]  quad_bist_addr;
  logic [1:0]  quad_bist_pattern;
  logic [11:0] quad_window_start;

  logic                            alloc_valid;
  logic [2:0]                      alloc_context;
  logic [3:0]                      match_valid;
  logic [3:0][2:0]                 match_context;
  logic [3:0][31:0]                match_word;
  logic [3:0]                      done_valid;
  logic [3:0][2:0]                 done_context;
  logic [3:0]                      done_overflow;
  logic [3:0]                      region_pass;
  logic                            drain_valid;
  logic [2:0]                      drain_context;
  logic [1:0]                      drain_region;
  logic [2:0]                      drain_index;
  logic [N_CONTEXTS-1:0]           context_ready;
  logic [N_CONTEXTS-1:0][3:0][3:0] context_count;
  logic [N_CONTEXTS-1:0]           context_overflow;
  logic [N_CONTEXTS-1:0]           buffer_overflow;
  logic [N_CONTEXTS-1:0][31:0]     context_word;

  // input registers, every edge as they sample the pins
  always_ff @(posedge clk) begin
    quad_rst_n <= rst_n;
    quad_crossing <= bx_count;
    quad_latency <= cfg_latency;
    quad_window <= cfg_window;
    quad_trig_tag <= trig_tag;
    quad_bist_active <= bist_active;
    quad_bist_clear <= bist_clear;
    quad_bist_write <= bist_write;
    quad_bist_read <= bist_read;
    quad_bist_addr <= bist_addr;
    quad_bist_pattern <= bist_pattern;
  end

  // phase regenerated from bx_start; nothing runs before the first one
  always_ff @(posedge clk) begin
    if (!quad_rst_n) begin
      quad_aligned <= 1'b0;
      quad_phase <= 2'd0;
      quad_trig_valid <= 1'b0;
    end else begin
      quad_aligned <= quad_aligned | bx_start;
      quad_phase <= bx_start ? 2'd0 : quad_phase + 2'd1;
      quad_trig_valid <= trig_valid;
    end
  end

  assign quad_window_start = quad_crossing + {5'h1F, ~quad_latency};

  // regions
  for (genvar r = 0; r < 4; r++) begin : g_region
    eoc_region #(
      .N_CONTEXTS(N_CONTEXTS)
    ) u_region (
      .clk          (clk),
      .scan_en      (scan_en),
      .rst_n        (quad_rst_n),
      .check_enable (rst_n | bist_active),
      .aligned      (quad_aligned),
      .phase        (quad_phase),
      .crossing     (quad_crossing),
      .latency      (quad_latency),
      .window       (quad_window),
      .trig_valid   (alloc_valid),
      .trig_context (alloc_context),
      .window_start (quad_window_start),
      .bist_active  (quad_bist_active),
      .bist_clear   (quad_bist_clear),
      .bist_write   (quad_bist_write),
      .bist_read    (quad_bist_read),
      .bist_addr    (quad_bist_addr),
      .bist_pattern (quad_bist_pattern),
      .mx_valid     (mx_valid[r]),
      .mx_data      (mx_data[32*r+:32]),
      .mx_ready     (mx_ready[r]),
      .match_valid  (match_valid[r]),
      .match_context(match_context[r]),
      .match_word   (match_word[r]),
      .done_valid   (done_valid[r]),
      .done_context (done_context[r]),
      .done_overflow(done_overflow[r]),
      .bist_pass    (region_pass[r])
    );
  end

  // contexts
  for (genvar c = 0; c < N_CONTEXTS; c++) begin : g_context
    eoc_context #(
      .CONTEXT_ID(3'(c))
    ) u_context (
      .clk             (clk),
      .rst_n           (quad_rst_n),
      .scan_en         (scan_en),
      .alloc           (alloc_valid && (alloc_context == 3'(c))),
      .match_valid     (match_valid),
      .match_context   (match_context),
      .match_word      (match_word),
      .done_valid      (done_valid),
      .done_context    (done_context),
      .done_overflow   (done_overflow),
      .drain_valid     (drain_valid),
      .drain_context   (drain_context),
      .drain_region    (drain_region),
      .drain_index     (drain_index),
      .drain_word      (context_word[c]),
      .ready           (context_ready[c]),
      .count           (context_count[c]),
      .context_overflow(context_overflow[c]),
      .buffer_overflow (buffer_overflow[c])
    );
  end

  // order queue and stream
  eoc_quadrant_out #(
    .N_CONTEXTS(N_CONTEXTS)
  ) u_out (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .trig_valid      (quad_trig_valid),
    .trig_tag        (quad_trig_tag),
    .alloc_valid     (alloc_valid),
    .alloc_context   (alloc_context),
    .context_ready   (context_ready),
    .context_count   (context_count),
    .context_overflow(context_overflow),
    .buffer_overflow (buffer_overflow),
    .context_word    (context_word),
    .drain_valid     (drain_valid),
    .drain_context   (drain_context),
    .drain_region    (drain_region),
    .drain_index     (drain_index),
    .out_ready       (out_ready),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_start       (out_start)
  );

  // output registers
  always_ff @(posedge clk) begin
    bist_pass <= region_pass;
  end

  assign scan_out = 4'd0;

endmodule
