`timescale 1ns/1ps

module eoc_xprop_reset_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic [15:0]  mx_valid = '0;
  logic [511:0] mx_data = '0;
  wire  [15:0]  mx_ready;
  logic         ttc_trigger = 1'b0;
  logic         ttc_count_reset = 1'b0;
  wire  [63:0]  link_data;
  wire  [3:0]   link_valid;
  wire          link_phase;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [18:0]  scan_out;

  recife_eoc dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .mx_valid       (mx_valid),
    .mx_data        (mx_data),
    .mx_ready       (mx_ready),
    .ttc_trigger    (ttc_trigger),
    .ttc_count_reset(ttc_count_reset),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .link_phase     (link_phase),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (19'h0),
    .scan_out       (scan_out)
  );

  int     errors = 0;
  bit     watching = 1'b0;
  longint cycle = 0;
  longint align_cycle = -1;
  bit     skip_reset = 1'b0;

  initial forever #3.125 clk = ~clk;

  initial begin
    #7.3;
    forever #25 pclk = ~pclk;
  end

  function automatic void error(input string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  // control outputs, from the end of the minimum reset length on
  initial begin
    forever begin
      @(negedge clk);
      if (watching) begin
        if ($isunknown(mx_ready)) error($sformatf("mx_ready %b", mx_ready));
        if ($isunknown(link_valid)) error($sformatf("link_valid %b", link_valid));
        if ($isunknown(link_phase)) error("link_phase unknown");
        if ($isunknown(apb_pready)) error("apb_pready unknown");
        if ($isunknown(apb_pslverr)) error("apb_pslverr unknown");
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    repeat (100) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // a few hits and triggers once aligned, so that frames leave on the links
  initial begin
    longint t;
    forever begin
      @(posedge clk);
      cycle++;
      #1;
      ttc_count_reset = 1'b0;
      ttc_trigger = 1'b0;
      t = (align_cycle >= 0) ? cycle - align_cycle : -1;
      mx_valid = (t >= 64) ? 16'hFFFF : 16'h0;
      for (int g = 0; g < 16; g++) mx_data[32 * g +: 32] = {t[15:0], 16'h0} | (32'(g) << 19);
      if (t >= 200 && t % 120 == 1) ttc_trigger = 1'b1;
    end
  end

  initial begin
    if ($value$plusargs("skip_reset=%d", skip_reset)) $display("resets left open");
    #1;
    if (!skip_reset) begin
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    #(4 * 50.0 + 2.0);
    watching = 1'b1;
    #100;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb_access(1'b1, 12'h004, 16);
    apb_access(1'b1, 12'h00C, 0);
    apb_access(1'b0, 12'h040, 0);
    apb_access(1'b0, 12'h050, 0);
    #1500;
    @(posedge clk);
    #1;
    ttc_count_reset = 1'b1;
    align_cycle = cycle;
    repeat (1200) @(posedge clk);
    apb_access(1'b0, 12'h04C, 0);

    if (errors == 0) begin
      $display("XPROP PASS: no control output unknown after reset");
    end else begin
      $error("XPROP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
