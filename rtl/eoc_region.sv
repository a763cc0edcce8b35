module eoc_region #(
  parameter int N_CONTEXTS = eoc_pkg::N_CONTEXTS_DEFAULT
) (
  input  logic        clk,
  input  logic        scan_en,

  // quadrant stage
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        aligned,
  input  logic [1:0]  phase,
  input  logic [11:0] crossing,
  input  logic [6:0]  latency,
  input  logic [2:0]  window,
  input  logic        trig_valid,
  input  logic [2:0]  trig_context,
  input  logic [11:0] window_start,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,

  // matrix
  input  logic        mx_valid,
  input  logic [31:0] mx_data,
  output logic        mx_ready,

  // to the contexts
  output logic        match_valid,
  output logic [2:0]  match_context,
  output logic [31:0] match_word,
  output logic        done_valid,
  output logic [2:0]  done_context,
  output logic        done_overflow,
  output logic        bist_pass
);

  // region stage
  logic        region_rst_n;
  logic        region_aligned;
  logic [1:0]  region_phase;
  logic [11:0] region_crossing;
  logic [6:0]  region_latency;
  logic [2:0]  region_window;
  logic        region_trig_valid;
  logic [2:0]  region_trig_context;
  logic [11:0] region_window_start;
  logic        region_bist_active;
  logic        region_bist_clear;
  logic        region_bist_write;
  logic        region_bist_read;
  logic [7:0]  region_bist_addr;
  logic [1:0]  region_bist_pattern;

  logic        pend_valid;
  logic [31:0] pend_word;
  logic [4:0]  pend_index;
  logic        pend_taken;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        sram_rdata_valid;

  // every edge: the fourth distribution stage, which follows the quadrant stage each cycle
  always_ff @(posedge clk) begin
    region_rst_n <= rst_n;
    region_aligned <= aligned;
    region_phase <= phase;
    region_crossing <= crossing;
    region_latency <= latency;
    region_window <= window;
    region_trig_valid <= trig_valid;
    region_trig_context <= trig_context;
    region_window_start <= window_start;
    region_bist_active <= bist_active;
    region_bist_clear <= bist_clear;
    region_bist_write <= bist_write;
    region_bist_read <= bist_read;
    region_bist_addr <= bist_addr;
    region_bist_pattern <= bist_pattern;
  end

  // mx_ready rises only for a cycle in which the region is out of reset and aligned
  eoc_region_writer u_writer (
    .clk         (clk),
    .rst_n       (region_rst_n),
    .running_next(rst_n & aligned),
    .crossing    (region_crossing[6:0]),
    .mx_valid    (mx_valid),
    .mx_data     (mx_data),
    .mx_ready    (mx_ready),
    .pend_valid  (pend_valid),
    .pend_word   (pend_word),
    .pend_index  (pend_index),
    .pend_taken  (pend_taken)
  );

  eoc_buffer_ctrl #(
    .N_CONTEXTS(N_CONTEXTS)
  ) u_buffer_ctrl (
    .clk             (clk),
    .rst_n           (region_rst_n),
    .scan_en         (scan_en),
    .aligned         (region_aligned),
    .phase           (region_phase),
    .crossing        (region_crossing),
    .latency         (region_latency),
    .window          (region_window),
    .trig_valid      (region_trig_valid),
    .trig_context    (region_trig_context),
    .window_start    (region_window_start),
    .pend_valid      (pend_valid),
    .pend_word       (pend_word),
    .pend_index      (pend_index),
    .pend_taken      (pend_taken),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_addr       (sram_addr),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata),
    .sram_rdata_valid(sram_rdata_valid),
    .match_valid     (match_valid),
    .match_context   (match_context),
    .match_word      (match_word),
    .done_valid      (done_valid),
    .done_context    (done_context),
    .done_overflow   (done_overflow)
  );

  // pass flags survive the reset that holds the quadrant during BIST
  eoc_bist_collar u_collar (
    .clk         (clk),
    .flag_clear_n(region_rst_n | region_bist_active),
    .check_enable(check_enable),
    .bist_active (region_bist_active),
    .bist_clear  (region_bist_clear),
    .bist_write  (region_bist_write),
    .bist_read   (region_bist_read),
    .bist_addr   (region_bist_addr),
    .bist_pattern(region_bist_pattern),
    .func_enable (sram_enable),
    .func_write  (sram_write),
    .func_addr   (sram_addr),
    .func_wdata  (sram_wdata),
    .rdata       (sram_rdata),
    .rdata_valid (sram_rdata_valid),
    .pass        (bist_pass)
  );

endmodule
