module eoc_channel_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quad_run_in,
  input  logic [11:0] bx_count_in,
  input  logic        bx_start_in,
  input  logic        trig_valid_in,
  input  logic [7:0]  trig_tag_in,
  input  logic [6:0]  cfg_latency_in,
  input  logic [2:0]  cfg_window_in,
  input  logic        bist_active_in,
  input  logic        bist_clear_in,
  input  logic        bist_write_in,
  input  logic        bist_read_in,
  input  logic [7:0]  bist_addr_in,
  input  logic [1:0]  bist_pattern_in,
  output logic        quad_rst_n,
  output logic [11:0] bx_count,
  output logic        bx_start,
  output logic        trig_valid,
  output logic [7:0]  trig_tag,
  output logic [6:0]  cfg_latency,
  output logic [2:0]  cfg_window,
  output logic        bist_active,
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pattern
);

  // every edge: these copies have no load condition of their own, and a
  // compare enable would cost some 750 um2 per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_rst_n <= 1'b0;
      bx_count <= 12'd0;
      bx_start <= 1'b0;
      trig_valid <= 1'b0;
      trig_tag <= 8'd0;
      cfg_latency <= 7'd0;
      cfg_window <= 3'd0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= 8'd0;
      bist_pattern <= 2'd0;
    end else begin
      quad_rst_n <= quad_run_in;
      bx_count <= bx_count_in;
      bx_start <= bx_start_in;
      trig_valid <= trig_valid_in;
      trig_tag <= trig_tag_in;
      cfg_latency <= cfg_latency_in;
      cfg_window <= cfg_window_in;
      bist_active <= bist_active_in;
      bist_clear <= bist_clear_in;
      bist_write <= bist_write_in;
      bist_read <= bist_read_in;
      bist_addr <= bist_addr_in;
      bist_pattern <= bist_pattern_in;
    end
  end

endmodule
