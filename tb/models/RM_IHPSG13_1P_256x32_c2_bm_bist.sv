`timescale 1ns/1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  logic [31:0] memory [256];
  logic [31:0] read_data;

  // fault injection: +sram_fault=INDEX,ADDRESS,BIT[,VALUE] plants a bit stuck at VALUE (default 0)
  // in the macro whose BIST_PASS flag is INDEX, from +sram_fault_from_ns on
  int      own_index = -1;
  int      fault_index = -1;
  int      fault_address = 0;
  int      fault_bit = 0;
  int      fault_value = 0;
  realtime fault_from = 0.0;
  bit      faulty = 1'b0;

  // BIST_PASS numbering: bit 4q+r for SRAM r of quadrant q, bit 16+n for link FIFO n
  function automatic int index_from_path(input string path);
    int quadrant;
    int number;
    int position;
    string rest;
    quadrant = -1;
    position = -1;
    for (int k = 0; k + 11 < path.len(); k++) begin
      if (path.substr(k, k + 10) == "u_quadrant_") begin
        quadrant = path.getc(k + 11) - "0";
        position = k + 12;
      end
    end
    if (quadrant < 0) begin
      for (int k = 0; k + 3 < path.len(); k++) begin
        if (path.substr(k, k + 3) == "dut.") position = k + 4;
      end
    end
    if (position < 0) return -1;
    rest = path.substr(position, path.len() - 1);
    number = first_number(rest);
    if (number < 0 || number > 3) return -1;
    return (quadrant >= 0) ? 4 * quadrant + number : 16 + number;
  endfunction

  // the first decimal number in a name, other than the macro size
  function automatic int first_number(input string text);
    int value;
    int k;
    k = 0;
    while (k < text.len()) begin
      if (text.getc(k) >= "0" && text.getc(k) <= "9") begin
        value = 0;
        while (k < text.len() && text.getc(k) >= "0" && text.getc(k) <= "9") begin
          value = 10 * value + (text.getc(k) - "0");
          k++;
        end
        if (!(k < text.len() && text.getc(k) == "x") && value != 32) return value;
      end else begin
        k++;
      end
    end
    return -1;
  endfunction

  initial begin
    string text;
    own_index = index_from_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", text)) void'($sscanf(text, "%d,%d,%d,%d", fault_index, fault_address, fault_bit, fault_value));
    if ($value$plusargs("sram_fault_from_ns=%s", text)) fault_from = text.atoreal();
    if (fault_index >= 0 && fault_index == own_index) begin
      $display("%m: bit %0d of word %0d stuck at %0d from %0.0f ns", fault_bit, fault_address, fault_value, fault_from);
      #(fault_from);
      faulty = 1'b1;
    end
  end

  function automatic logic [31:0] stored(input logic [7:0] address, input logic [31:0] word);
    logic [31:0] value;
    value = word;
    if (faulty && int'(address) == fault_address) value[fault_bit] = fault_value[0];
    return value;
  endfunction

  // A_BIST_EN selects the port; either port's clock then times the access
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // write with bit mask, write-through when both enables are high;
  // A_DOUT holds its value except on a read
  always @(posedge clock) begin
    if (enable === 1'b1 && (write === 1'b1 || read === 1'b1) && A_DLY !== 1'b1) begin
      $error("%m: access with A_DLY not tied high");
    end
    if (enable === 1'b1 && write === 1'b1) begin
      memory[address] <= stored(address, (memory[address] & ~mask) | (data & mask));
      if (read === 1'b1) read_data <= stored(address, (memory[address] & ~mask) | (data & mask));
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_data <= stored(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
