module eoc_clamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        isolation,
  input  logic        scan_mode,
  input  logic [3:0]  mx_ready_in,
  input  logic        out_valid_in,
  input  logic [31:0] out_data_in,
  input  logic        out_start_in,
  input  logic [3:0]  bist_pass_in,
  input  logic [3:0]  scan_out_in,
  output logic [3:0]  mx_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_start,
  output logic [3:0]  bist_pass,
  output logic [3:0]  scan_out
);

  localparam int WIDTH = 46;

  logic             isolated;
  logic             enable;
  logic [WIDTH-1:0] quadrant_side;
  logic [WIDTH-1:0] top_side;

  // The enable has its own register beside the gates, so the path from the
  // reset controller takes a whole cycle and the output ports see one gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isolated <= 1'b1;
    end else begin
      isolated <= isolation;
    end
  end

  assign enable = ~isolated | scan_mode;
  assign quadrant_side = {scan_out_in, bist_pass_in, out_start_in, out_data_in, out_valid_in, mx_ready_in};

  for (genvar i = 0; i < WIDTH; i++) begin : gate
    sg13g2_and2_1 u_and (
      .A(quadrant_side[i]),
      .B(enable),
      .X(top_side[i])
    );
  end

  assign mx_ready = top_side[3:0];
  assign out_valid = top_side[4];
  assign out_data = top_side[36:5];
  assign out_start = top_side[37];
  assign bist_pass = top_side[41:38];
  assign scan_out = top_side[45:42];

endmodule
