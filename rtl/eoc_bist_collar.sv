module eoc_bist_collar (
  input  logic        clk,
  input  logic        flag_clear_n,
  input  logic        check_enable,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        func_enable,
  input  logic        func_write,
  input  logic [7:0]  func_addr,
  input  logic [31:0] func_wdata,
  output logic [31:0] rdata,
  output logic        rdata_valid,
  output logic        pass
);

  logic [31:0] pattern_word;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        read_issued;
  logic        read_stage_1;
  logic        read_stage_2;
  logic        func_read_stage_1;
  logic        func_read_stage_2;
  logic        bist_read_stage_1;
  logic        bist_read_stage_2;
  logic        bist_read_stage_3;
  logic [1:0]  pattern_stage_1;
  logic [1:0]  pattern_stage_2;
  logic [1:0]  pattern_stage_3;
  logic [31:0] expected_word;
  logic        miscompare;

  function automatic logic [31:0] pattern_data(input logic [1:0] pattern);
    case (pattern)
      2'd0: pattern_data = 32'h0000_0000;
      2'd1: pattern_data = 32'hFFFF_FFFF;
      2'd2: pattern_data = 32'h5555_5555;
      default: pattern_data = 32'hAAAA_AAAA;
    endcase
  endfunction

  // port select
  assign pattern_word = pattern_data(bist_pattern);
  assign sram_enable = bist_active ? (bist_write | bist_read) : func_enable;
  assign sram_write = bist_active ? bist_write : func_write;
  assign sram_addr = bist_active ? bist_addr : func_addr;
  assign sram_wdata = bist_active ? pattern_word : func_wdata;
  assign read_issued = sram_enable & ~sram_write;

  eoc_sram_256x32 u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // read tracking, every edge: one-bit stages and the pattern beside them.
  // rdata_valid follows functional reads only, so that march reads still in
  // the pipe when BIST leaves force never reach the functional side.
  always_ff @(posedge clk) begin
    read_stage_1 <= read_issued;
    read_stage_2 <= read_stage_1;
    func_read_stage_1 <= ~bist_active & func_enable & ~func_write;
    func_read_stage_2 <= func_read_stage_1;
    rdata_valid <= func_read_stage_2;
    bist_read_stage_1 <= bist_active & bist_read & ~bist_write;
    bist_read_stage_2 <= bist_read_stage_1;
    bist_read_stage_3 <= bist_read_stage_2;
    pattern_stage_1 <= bist_pattern;
    pattern_stage_2 <= pattern_stage_1;
    pattern_stage_3 <= pattern_stage_2;
  end

  // The macro's clock-to-output exceeds one period at the slow corner, so
  // A_DOUT is taken two edges after the read under a two-cycle multicycle path.
  always_ff @(posedge clk) begin
    if (read_stage_2) begin
      rdata <= sram_rdata;
    end
  end

  // compare and sticky flag
  assign expected_word = pattern_data(pattern_stage_3);
  assign miscompare = bist_read_stage_3 & (rdata != expected_word);

  always_ff @(posedge clk) begin
    if (!flag_clear_n) begin
      pass <= 1'b0;
    end else if (bist_clear) begin
      pass <= 1'b1;
    end else if (miscompare) begin
      pass <= 1'b0;
    end
  end

  // read slots; check_enable is low until a reset or a BIST run reaches the block pins,
  // because the op registers hold arbitrary values from a random start until then
  no_consecutive_reads: assert property (@(posedge clk) disable iff (!check_enable) read_issued |=> !read_issued)
    else $error("eoc_bist_collar: read enable in two consecutive cycles");

  // The tracking registers have no reset, so each check looks one cycle
  // forward from a register and never back into the start state.
  read_tracked: assert property (@(posedge clk) !read_issued |=> !read_stage_1)
    else $error("eoc_bist_collar: read tracking set without a read");

  capture_after_read: assert property (@(posedge clk) !read_stage_1 |=> !read_stage_2)
    else $error("eoc_bist_collar: capture register loaded without a read two cycles earlier");

  func_read_tracked: assert property (@(posedge clk) !(~bist_active & func_enable & ~func_write) |=> !func_read_stage_1)
    else $error("eoc_bist_collar: functional read tracking set without a functional read");

  valid_after_func_read: assert property (@(posedge clk) !func_read_stage_2 |=> !rdata_valid)
    else $error("eoc_bist_collar: read data valid without a functional read three cycles earlier");

endmodule
