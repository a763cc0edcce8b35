module eoc_context #(
  parameter logic [2:0] CONTEXT_ID = 3'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             alloc,

  // from the regions
  input  logic [3:0]       match_valid,
  input  logic [3:0][2:0]  match_context,
  input  logic [3:0][31:0] match_word,
  input  logic [3:0]       done_valid,
  input  logic [3:0][2:0]  done_context,
  input  logic [3:0]       done_overflow,

  // drain
  input  logic             drain_valid,
  input  logic [2:0]       drain_context,
  input  logic [1:0]       drain_region,
  input  logic [2:0]       drain_index,
  output logic [31:0]      drain_word,

  // status
  output logic             ready,
  output logic [3:0][3:0]  count,
  output logic             context_overflow,
  output logic             buffer_overflow
);

  localparam int STAGE_DEPTH = eoc_pkg::STAGE_DEPTH;

  logic [3:0]                   region_match;
  logic [3:0]                   region_done;
  logic [3:0]                   done;
  logic [3:0][STAGE_DEPTH-1:0]  stage_load;
  logic [3:0][STAGE_DEPTH-1:0]  stage_clock;
  logic [31:0]                  stage_word [4][STAGE_DEPTH];
  logic                         stage_any;
  logic                         stage_upper_clock;
  logic                         drain_load;
  logic                         drain_clock;

  // events for this context
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      region_match[r] = match_valid[r] & (match_context[r] == CONTEXT_ID);
      region_done[r] = done_valid[r] & (done_context[r] == CONTEXT_ID);
      for (int k = 0; k < STAGE_DEPTH; k++) begin
        stage_load[r][k] = region_match[r] & (count[r] == 4'(k));
      end
    end
  end

  // counts and flags
  always_ff @(posedge clk) begin
    if (!rst_n || alloc) begin
      count <= '0;
      done <= '0;
      ready <= 1'b0;
      context_overflow <= 1'b0;
      buffer_overflow <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (region_match[r] && (count[r] != 4'(STAGE_DEPTH))) begin
          count[r] <= count[r] + 4'd1;
        end
        if (region_done[r]) begin
          done[r] <= 1'b1;
        end
      end
      if (|(region_match & {count[3][3], count[2][3], count[1][3], count[0][3]})) begin
        context_overflow <= 1'b1;
      end
      if (|(region_done & done_overflow)) begin
        buffer_overflow <= 1'b1;
      end
      ready <= &(done | region_done);
    end
  end

  // staging, one gated clock per word behind a gate for the context
  assign stage_any = |region_match;

  eoc_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_any),
    .test_enable(scan_en),
    .gated_clk  (stage_upper_clock)
  );

  for (genvar r = 0; r < 4; r++) begin : g_region
    for (genvar k = 0; k < STAGE_DEPTH; k++) begin : g_word
      eoc_clock_gate u_gate (
        .clk        (stage_upper_clock),
        .enable     (stage_load[r][k]),
        .test_enable(scan_en),
        .gated_clk  (stage_clock[r][k])
      );

      logic [31:0] word;

      always_ff @(posedge stage_clock[r][k]) begin
        word <= match_word[r];
      end

      assign stage_word[r][k] = word;
    end
  end

  // drain word
  assign drain_load = drain_valid & (drain_context == CONTEXT_ID);

  eoc_clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (drain_load),
    .test_enable(scan_en),
    .gated_clk  (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_word <= stage_word[drain_region][drain_index];
  end

endmodule
