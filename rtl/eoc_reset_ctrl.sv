module eoc_reset_ctrl (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       scan_mode,
  input  logic [3:0] isolate,
  input  logic [3:0] quad_reset,
  input  logic       bist_force,
  output logic       clk_rst_n,
  output logic       pclk_rst_n,
  output logic [3:0] quad_run,
  output logic [3:0] isolation
);

  eoc_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_rst_n)
  );

  eoc_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .rst_async_n(presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (pclk_rst_n)
  );

  // quadrant reset, first stage of the distribution
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      quad_run <= 4'h0;
      isolation <= 4'hF;
    end else begin
      quad_run <= ~(isolate | quad_reset | {4{bist_force}});
      isolation <= isolate | quad_reset;
    end
  end

endmodule
