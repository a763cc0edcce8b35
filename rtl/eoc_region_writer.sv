module eoc_region_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running_next,
  input  logic [6:0]  crossing,
  input  logic        mx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] mx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mx_ready,
  output logic        pend_valid,
  output logic [31:0] pend_word,
  output logic [4:0]  pend_index,
  input  logic        pend_taken
);

  logic accept;

  assign accept = mx_valid & mx_ready;

  // at most one hit every two cycles
  always_ff @(posedge clk) begin
    mx_ready <= running_next & ~accept;
  end

  // The input register doubles as the waiting register: a hit taken in cycle t
  // is written or dropped by t+2, before the next one can arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (accept) begin
      pend_valid <= 1'b1;
    end else if (pend_taken) begin
      pend_valid <= 1'b0;
    end
  end

  // Loaded whenever mx_ready is high, so the pin mx_valid reaches only
  // pend_valid. The previous hit has been written by then.
  always_ff @(posedge clk) begin
    if (mx_ready) begin
      pend_word <= {crossing[1:0], mx_data[31:23], mx_data[20:0]};
      pend_index <= crossing[6:2];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) accept |-> !pend_valid || pend_taken)
    else $error("eoc_region_writer: hit taken while the previous one still waits");

endmodule
