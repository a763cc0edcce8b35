`timescale 1ns/1ps

module eoc_scan_shift_tb;

  localparam int CHAINS = 19;
  localparam int LENGTH_MAX = 4096;
  localparam int EXTRA = 64;
  localparam realtime PERIOD = 50.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [18:0]  scan_in = '0;
  wire  [18:0]  scan_out;
  wire  [15:0]  mx_ready;
  wire  [63:0]  link_data;
  wire  [3:0]   link_valid;
  wire          link_phase;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  recife_eoc dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (1'b1),
    .presetn        (1'b1),
    .mx_valid       (16'd0),
    .mx_data        (512'd0),
    .mx_ready       (mx_ready),
    .ttc_trigger    (1'b0),
    .ttc_count_reset(1'b0),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .link_phase     (link_phase),
    .apb_paddr      (12'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int          lengths [CHAINS];
  bit          pattern [CHAINS][LENGTH_MAX + EXTRA];
  int          mismatches [CHAINS];
  int          first_miss [CHAINS];
  int          cycles;
  int          failed;
  int unsigned state;

  function automatic int unsigned mix(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Shift one bit per edge into every chain and compare each scan_out after the falling edge with the
  // bit that went in exactly as many edges before as its chain has flip-flops.
  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), lengths[c]) || lengths[c] < 1 || lengths[c] > LENGTH_MAX) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $finish;
      end
      if (lengths[c] > cycles) cycles = lengths[c];
      mismatches[c] = 0;
      first_miss[c] = -1;
    end
    cycles += EXTRA;
    state = 32'h2545_F491;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < cycles; k++) begin
        state = mix(state);
        pattern[c][k] = state[7];
      end
    end

    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      #(PERIOD / 2.0 - 1.0);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
      #(1.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= lengths[c] - 1 && scan_out[c] !== pattern[c][k - lengths[c] + 1]) begin
          if (first_miss[c] < 0) first_miss[c] = k;
          mismatches[c]++;
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) begin
        failed++;
        $display("chain %2d: %0d flip-flops, %0d of %0d bits wrong, first at edge %0d", c, lengths[c],
                 mismatches[c], cycles - lengths[c] + 1, first_miss[c]);
      end else begin
        $display("chain %2d: %0d flip-flops, %0d bits through", c, lengths[c], cycles - lengths[c] + 1);
      end
    end
    if (failed == 0) $display("SCAN PASS: %0d chains shift their length, %0d edges at %0.0f ns", CHAINS, cycles, PERIOD);
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
