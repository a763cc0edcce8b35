module recife_eoc (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic [15:0]  mx_valid,
  input  logic [511:0] mx_data,
  output logic [15:0]  mx_ready,
  input  logic         ttc_trigger,
  input  logic         ttc_count_reset,
  output logic [63:0]  link_data,
  output logic [3:0]   link_valid,
  output logic         link_phase,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  localparam int N_CONTEXTS = eoc_pkg::N_CONTEXTS_DEFAULT;

  logic         clk_rst_n;
  logic         pclk_rst_n;
  logic [3:0]   quad_run;
  logic [3:0]   isolation;
  logic [6:0]   latency;
  logic [2:0]   window;
  logic [3:0]   isolate;
  logic [3:0]   quad_reset;
  logic [3:0]   link_enable;
  logic         bist_run;
  logic         link_test;
  logic         traffic_stop;
  logic         aligned;
  logic         odd_phase_next;
  logic [11:0]  bx_count;
  logic         bx_start;
  logic [3:0]   trig_valid;
  logic [7:0]   trig_tag;
  logic [6:0]   cfg_latency;
  logic [2:0]   cfg_window;
  logic         push;
  logic [11:0]  push_number;
  logic [11:0]  push_crossing;
  logic [3:0]   push_mask;
  logic         lost;
  logic [11:0]  trigger_number;
  logic         queue_free_one;
  logic         queue_free_two;
  logic         head_valid;
  logic [11:0]  head_number;
  logic [11:0]  head_crossing;
  logic [3:0]   head_live;
  logic [3:0]   head_truncated;
  logic         pop;
  logic         trailer_taken;
  logic [7:0]   lost_since_trailer;
  logic [15:0]  lost_total;
  logic         word_valid;
  logic [31:0]  word_data;
  logic         word_first;
  logic         word_last;
  logic         word_ready;
  logic [15:0]  frames_sent;
  logic         bist_active;
  logic         bist_clear;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pattern;
  logic         bist_done;
  logic [19:0]  bist_pass;
  logic         bist_all_pass;
  logic [3:0]   link_pass;
  logic [15:0]  quadrant_pass;
  logic [3:0]   stream_valid;
  logic [127:0] stream_data;
  logic [3:0]   stream_start;
  logic [3:0]   stream_ready;

  // quadrant side of the clamps and channel registers
  logic [3:0]   quadrant_mx_valid [4];
  logic [127:0] quadrant_mx_data [4];
  logic [3:0]   quadrant_mx_ready [4];
  logic         quadrant_out_valid [4];
  logic [31:0]  quadrant_out_data [4];
  logic         quadrant_out_start [4];
  logic [3:0]   quadrant_bist_pass [4];
  logic [3:0]   quadrant_scan_out [4];
  logic [3:0]   clamped_mx_ready [4];
  logic [3:0]   clamped_bist_pass [4];
  logic [3:0]   clamped_scan_out [4];
  logic [18:0]  scan_chain_out;
  logic         channel_rst_n [4];
  logic [11:0]  channel_bx_count [4];
  logic         channel_bx_start [4];
  logic         channel_trig_valid [4];
  logic [7:0]   channel_trig_tag [4];
  logic [6:0]   channel_cfg_latency [4];
  logic [2:0]   channel_cfg_window [4];
  logic         channel_bist_active [4];
  logic         channel_bist_clear [4];
  logic         channel_bist_write [4];
  logic         channel_bist_read [4];
  logic [7:0]   channel_bist_addr [4];
  logic [1:0]   channel_bist_pattern [4];

  // resets
  eoc_reset_ctrl u_reset_ctrl (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .scan_mode (scan_mode),
    .isolate   (isolate),
    .quad_reset(quad_reset),
    .bist_force(traffic_stop),
    .clk_rst_n (clk_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .quad_run  (quad_run),
    .isolation (isolation)
  );

  // registers
  eoc_apb_regs #(
    .CONTEXTS(N_CONTEXTS)
  ) u_apb_regs (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .paddr         (apb_paddr),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .aligned       (aligned),
    .bist_done     (bist_done),
    .bist_all_pass (bist_all_pass),
    .bist_pass     (bist_pass),
    .trigger_number(trigger_number),
    .lost_total    (lost_total),
    .frames_sent   (frames_sent),
    .latency       (latency),
    .window        (window),
    .isolate       (isolate),
    .quad_reset    (quad_reset),
    .link_enable   (link_enable),
    .bist_run      (bist_run),
    .link_test     (link_test),
    .traffic_stop  (traffic_stop),
    .scan_en       (scan_en)
  );

  // crossing counter and trigger acceptance
  eoc_crossing_counter u_crossing_counter (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ttc_trigger    (ttc_trigger),
    .ttc_count_reset(ttc_count_reset),
    .live           (quad_run),
    .bist_force     (traffic_stop),
    .queue_free_one (queue_free_one),
    .queue_free_two (queue_free_two),
    .latency        (latency),
    .window         (window),
    .aligned        (aligned),
    .odd_phase_next (odd_phase_next),
    .bx_count       (bx_count),
    .bx_start       (bx_start),
    .trig_valid     (trig_valid),
    .trig_tag       (trig_tag),
    .cfg_latency    (cfg_latency),
    .cfg_window     (cfg_window),
    .push           (push),
    .push_number    (push_number),
    .push_crossing  (push_crossing),
    .push_mask      (push_mask),
    .lost           (lost),
    .trigger_number (trigger_number),
    .scan_en        (scan_en)
  );

  eoc_trigger_queue u_trigger_queue (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clear             (traffic_stop),
    .live              (quad_run),
    .push              (push),
    .push_number       (push_number),
    .push_crossing     (push_crossing),
    .push_mask         (push_mask),
    .free_one          (queue_free_one),
    .free_two          (queue_free_two),
    .head_valid        (head_valid),
    .head_number       (head_number),
    .head_crossing     (head_crossing),
    .head_live         (head_live),
    .head_truncated    (head_truncated),
    .pop               (pop),
    .lost              (lost),
    .trailer_taken     (trailer_taken),
    .lost_since_trailer(lost_since_trailer),
    .lost_total        (lost_total),
    .scan_en           (scan_en)
  );

  // memory test
  eoc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .run          (bist_run),
    .odd_phase_next(odd_phase_next),
    .quadrant_pass(quadrant_pass),
    .link_pass    (link_pass),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .done         (bist_done),
    .pass         (bist_pass),
    .all_pass     (bist_all_pass),
    .scan_en      (scan_en)
  );

  // Mirrored quadrants (2 and 3) see the global regions in reverse order.
  for (genvar q = 0; q < 4; q++) begin : region_map
    for (genvar r = 0; r < 4; r++) begin : region
      localparam int G = (q < 2) ? 4 * q + r : 4 * q + 3 - r;
      assign quadrant_mx_valid[q][r] = mx_valid[G];
      assign quadrant_mx_data[q][32*r+:32] = mx_data[32*G+:32];
      assign mx_ready[G] = clamped_mx_ready[q][r];
    end
    assign quadrant_pass[4*q+:4] = clamped_bist_pass[q];
    assign scan_chain_out[4*q+:4] = clamped_scan_out[q];
  end

  assign scan_chain_out[18:16] = 3'd0;

  // Scan outputs are held low outside scan mode, so that chain ends of flops without
  // reset never toggle or float the pins in functional mode.
  for (genvar i = 0; i < 19; i++) begin : scan_gate
    sg13g2_and2_1 u_and (
      .A(scan_chain_out[i]),
      .B(scan_mode),
      .X(scan_out[i])
    );
  end

  // quadrant 0
  eoc_channel_regs u_channel_0 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .quad_run_in    (quad_run[0]),
    .bx_count_in    (bx_count),
    .bx_start_in    (bx_start),
    .trig_valid_in  (trig_valid[0]),
    .trig_tag_in    (trig_tag),
    .cfg_latency_in (cfg_latency),
    .cfg_window_in  (cfg_window),
    .bist_active_in (bist_active),
    .bist_clear_in  (bist_clear),
    .bist_write_in  (bist_write),
    .bist_read_in   (bist_read),
    .bist_addr_in   (bist_addr),
    .bist_pattern_in(bist_pattern),
    .quad_rst_n     (channel_rst_n[0]),
    .bx_count       (channel_bx_count[0]),
    .bx_start       (channel_bx_start[0]),
    .trig_valid     (channel_trig_valid[0]),
    .trig_tag       (channel_trig_tag[0]),
    .cfg_latency    (channel_cfg_latency[0]),
    .cfg_window     (channel_cfg_window[0]),
    .bist_active    (channel_bist_active[0]),
    .bist_clear     (channel_bist_clear[0]),
    .bist_write     (channel_bist_write[0]),
    .bist_read      (channel_bist_read[0]),
    .bist_addr      (channel_bist_addr[0]),
    .bist_pattern   (channel_bist_pattern[0])
  );

  eoc_quadrant u_quadrant_0 (
    .clk         (clk),
    .rst_n       (channel_rst_n[0]),
    .mx_valid    (quadrant_mx_valid[0]),
    .mx_data     (quadrant_mx_data[0]),
    .mx_ready    (quadrant_mx_ready[0]),
    .bx_count    (channel_bx_count[0]),
    .bx_start    (channel_bx_start[0]),
    .trig_valid  (channel_trig_valid[0]),
    .trig_tag    (channel_trig_tag[0]),
    .cfg_latency (channel_cfg_latency[0]),
    .cfg_window  (channel_cfg_window[0]),
    .out_valid   (quadrant_out_valid[0]),
    .out_data    (quadrant_out_data[0]),
    .out_start   (quadrant_out_start[0]),
    .out_ready   (stream_ready[0]),
    .bist_active (channel_bist_active[0]),
    .bist_clear  (channel_bist_clear[0]),
    .bist_write  (channel_bist_write[0]),
    .bist_read   (channel_bist_read[0]),
    .bist_addr   (channel_bist_addr[0]),
    .bist_pattern(channel_bist_pattern[0]),
    .bist_pass   (quadrant_bist_pass[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (quadrant_scan_out[0])
  );

  eoc_clamp u_clamp_0 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .isolation   (isolation[0]),
    .scan_mode   (scan_mode),
    .mx_ready_in (quadrant_mx_ready[0]),
    .out_valid_in(quadrant_out_valid[0]),
    .out_data_in (quadrant_out_data[0]),
    .out_start_in(quadrant_out_start[0]),
    .bist_pass_in(quadrant_bist_pass[0]),
    .scan_out_in (quadrant_scan_out[0]),
    .mx_ready    (clamped_mx_ready[0]),
    .out_valid   (stream_valid[0]),
    .out_data    (stream_data[31:0]),
    .out_start   (stream_start[0]),
    .bist_pass   (clamped_bist_pass[0]),
    .scan_out    (clamped_scan_out[0])
  );

  // quadrant 1
  eoc_channel_regs u_channel_1 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .quad_run_in    (quad_run[1]),
    .bx_count_in    (bx_count),
    .bx_start_in    (bx_start),
    .trig_valid_in  (trig_valid[1]),
    .trig_tag_in    (trig_tag),
    .cfg_latency_in (cfg_latency),
    .cfg_window_in  (cfg_window),
    .bist_active_in (bist_active),
    .bist_clear_in  (bist_clear),
    .bist_write_in  (bist_write),
    .bist_read_in   (bist_read),
    .bist_addr_in   (bist_addr),
    .bist_pattern_in(bist_pattern),
    .quad_rst_n     (channel_rst_n[1]),
    .bx_count       (channel_bx_count[1]),
    .bx_start       (channel_bx_start[1]),
    .trig_valid     (channel_trig_valid[1]),
    .trig_tag       (channel_trig_tag[1]),
    .cfg_latency    (channel_cfg_latency[1]),
    .cfg_window     (channel_cfg_window[1]),
    .bist_active    (channel_bist_active[1]),
    .bist_clear     (channel_bist_clear[1]),
    .bist_write     (channel_bist_write[1]),
    .bist_read      (channel_bist_read[1]),
    .bist_addr      (channel_bist_addr[1]),
    .bist_pattern   (channel_bist_pattern[1])
  );

  eoc_quadrant u_quadrant_1 (
    .clk         (clk),
    .rst_n       (channel_rst_n[1]),
    .mx_valid    (quadrant_mx_valid[1]),
    .mx_data     (quadrant_mx_data[1]),
    .mx_ready    (quadrant_mx_ready[1]),
    .bx_count    (channel_bx_count[1]),
    .bx_start    (channel_bx_start[1]),
    .trig_valid  (channel_trig_valid[1]),
    .trig_tag    (channel_trig_tag[1]),
    .cfg_latency (channel_cfg_latency[1]),
    .cfg_window  (channel_cfg_window[1]),
    .out_valid   (quadrant_out_valid[1]),
    .out_data    (quadrant_out_data[1]),
    .out_start   (quadrant_out_start[1]),
    .out_ready   (stream_ready[1]),
    .bist_active (channel_bist_active[1]),
    .bist_clear  (channel_bist_clear[1]),
    .bist_write  (channel_bist_write[1]),
    .bist_read   (channel_bist_read[1]),
    .bist_addr   (channel_bist_addr[1]),
    .bist_pattern(channel_bist_pattern[1]),
    .bist_pass   (quadrant_bist_pass[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (quadrant_scan_out[1])
  );

  eoc_clamp u_clamp_1 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .isolation   (isolation[1]),
    .scan_mode   (scan_mode),
    .mx_ready_in (quadrant_mx_ready[1]),
    .out_valid_in(quadrant_out_valid[1]),
    .out_data_in (quadrant_out_data[1]),
    .out_start_in(quadrant_out_start[1]),
    .bist_pass_in(quadrant_bist_pass[1]),
    .scan_out_in (quadrant_scan_out[1]),
    .mx_ready    (clamped_mx_ready[1]),
    .out_valid   (stream_valid[1]),
    .out_data    (stream_data[63:32]),
    .out_start   (stream_start[1]),
    .bist_pass   (clamped_bist_pass[1]),
    .scan_out    (clamped_scan_out[1])
  );

  // quadrant 2
  eoc_channel_regs u_channel_2 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .quad_run_in    (quad_run[2]),
    .bx_count_in    (bx_count),
    .bx_start_in    (bx_start),
    .trig_valid_in  (trig_valid[2]),
    .trig_tag_in    (trig_tag),
    .cfg_latency_in (cfg_latency),
    .cfg_window_in  (cfg_window),
    .bist_active_in (bist_active),
    .bist_clear_in  (bist_clear),
    .bist_write_in  (bist_write),
    .bist_read_in   (bist_read),
    .bist_addr_in   (bist_addr),
    .bist_pattern_in(bist_pattern),
    .quad_rst_n     (channel_rst_n[2]),
    .bx_count       (channel_bx_count[2]),
    .bx_start       (channel_bx_start[2]),
    .trig_valid     (channel_trig_valid[2]),
    .trig_tag       (channel_trig_tag[2]),
    .cfg_latency    (channel_cfg_latency[2]),
    .cfg_window     (channel_cfg_window[2]),
    .bist_active    (channel_bist_active[2]),
    .bist_clear     (channel_bist_clear[2]),
    .bist_write     (channel_bist_write[2]),
    .bist_read      (channel_bist_read[2]),
    .bist_addr      (channel_bist_addr[2]),
    .bist_pattern   (channel_bist_pattern[2])
  );

  eoc_quadrant u_quadrant_2 (
    .clk         (clk),
    .rst_n       (channel_rst_n[2]),
    .mx_valid    (quadrant_mx_valid[2]),
    .mx_data     (quadrant_mx_data[2]),
    .mx_ready    (quadrant_mx_ready[2]),
    .bx_count    (channel_bx_count[2]),
    .bx_start    (channel_bx_start[2]),
    .trig_valid  (channel_trig_valid[2]),
    .trig_tag    (channel_trig_tag[2]),
    .cfg_latency (channel_cfg_latency[2]),
    .cfg_window  (channel_cfg_window[2]),
    .out_valid   (quadrant_out_valid[2]),
    .out_data    (quadrant_out_data[2]),
    .out_start   (quadrant_out_start[2]),
    .out_ready   (stream_ready[2]),
    .bist_active (channel_bist_active[2]),
    .bist_clear  (channel_bist_clear[2]),
    .bist_write  (channel_bist_write[2]),
    .bist_read   (channel_bist_read[2]),
    .bist_addr   (channel_bist_addr[2]),
    .bist_pattern(channel_bist_pattern[2]),
    .bist_pass   (quadrant_bist_pass[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (quadrant_scan_out[2])
  );

  eoc_clamp u_clamp_2 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .isolation   (isolation[2]),
    .scan_mode   (scan_mode),
    .mx_ready_in (quadrant_mx_ready[2]),
    .out_valid_in(quadrant_out_valid[2]),
    .out_data_in (quadrant_out_data[2]),
    .out_start_in(quadrant_out_start[2]),
    .bist_pass_in(quadrant_bist_pass[2]),
    .scan_out_in (quadrant_scan_out[2]),
    .mx_ready    (clamped_mx_ready[2]),
    .out_valid   (stream_valid[2]),
    .out_data    (stream_data[95:64]),
    .out_start   (stream_start[2]),
    .bist_pass   (clamped_bist_pass[2]),
    .scan_out    (clamped_scan_out[2])
  );

  // quadrant 3
  eoc_channel_regs u_channel_3 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .quad_run_in    (quad_run[3]),
    .bx_count_in    (bx_count),
    .bx_start_in    (bx_start),
    .trig_valid_in  (trig_valid[3]),
    .trig_tag_in    (trig_tag),
    .cfg_latency_in (cfg_latency),
    .cfg_window_in  (cfg_window),
    .bist_active_in (bist_active),
    .bist_clear_in  (bist_clear),
    .bist_write_in  (bist_write),
    .bist_read_in   (bist_read),
    .bist_addr_in   (bist_addr),
    .bist_pattern_in(bist_pattern),
    .quad_rst_n     (channel_rst_n[3]),
    .bx_count       (channel_bx_count[3]),
    .bx_start       (channel_bx_start[3]),
    .trig_valid     (channel_trig_valid[3]),
    .trig_tag       (channel_trig_tag[3]),
    .cfg_latency    (channel_cfg_latency[3]),
    .cfg_window     (channel_cfg_window[3]),
    .bist_active    (channel_bist_active[3]),
    .bist_clear     (channel_bist_clear[3]),
    .bist_write     (channel_bist_write[3]),
    .bist_read      (channel_bist_read[3]),
    .bist_addr      (channel_bist_addr[3]),
    .bist_pattern   (channel_bist_pattern[3])
  );

  eoc_quadrant u_quadrant_3 (
    .clk         (clk),
    .rst_n       (channel_rst_n[3]),
    .mx_valid    (quadrant_mx_valid[3]),
    .mx_data     (quadrant_mx_data[3]),
    .mx_ready    (quadrant_mx_ready[3]),
    .bx_count    (channel_bx_count[3]),
    .bx_start    (channel_bx_start[3]),
    .trig_valid  (channel_trig_valid[3]),
    .trig_tag    (channel_trig_tag[3]),
    .cfg_latency (channel_cfg_latency[3]),
    .cfg_window  (channel_cfg_window[3]),
    .out_valid   (quadrant_out_valid[3]),
    .out_data    (quadrant_out_data[3]),
    .out_start   (quadrant_out_start[3]),
    .out_ready   (stream_ready[3]),
    .bist_active (channel_bist_active[3]),
    .bist_clear  (channel_bist_clear[3]),
    .bist_write  (channel_bist_write[3]),
    .bist_read   (channel_bist_read[3]),
    .bist_addr   (channel_bist_addr[3]),
    .bist_pattern(channel_bist_pattern[3]),
    .bist_pass   (quadrant_bist_pass[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (quadrant_scan_out[3])
  );

  eoc_clamp u_clamp_3 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .isolation   (isolation[3]),
    .scan_mode   (scan_mode),
    .mx_ready_in (quadrant_mx_ready[3]),
    .out_valid_in(quadrant_out_valid[3]),
    .out_data_in (quadrant_out_data[3]),
    .out_start_in(quadrant_out_start[3]),
    .bist_pass_in(quadrant_bist_pass[3]),
    .scan_out_in (quadrant_scan_out[3]),
    .mx_ready    (clamped_mx_ready[3]),
    .out_valid   (stream_valid[3]),
    .out_data    (stream_data[127:96]),
    .out_start   (stream_start[3]),
    .bist_pass   (clamped_bist_pass[3]),
    .scan_out    (clamped_scan_out[3])
  );

  // frames
  eoc_frame_builder u_frame_builder (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clear             (traffic_stop),
    .live              (quad_run),
    .stream_valid      (stream_valid),
    .stream_data       (stream_data),
    .stream_start      (stream_start),
    .stream_ready      (stream_ready),
    .head_valid        (head_valid),
    .head_number       (head_number),
    .head_crossing     (head_crossing),
    .head_live         (head_live),
    .head_truncated    (head_truncated),
    .pop               (pop),
    .lost_since_trailer(lost_since_trailer),
    .trailer_taken     (trailer_taken),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_ready        (word_ready),
    .scan_en           (scan_en)
  );

  // links
  eoc_link_assigner u_link_assigner (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .clear       (traffic_stop),
    .link_test   (link_test),
    .link_enable (link_enable),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_first  (word_first),
    .word_last   (word_last),
    .word_ready  (word_ready),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_pass   (link_pass),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_phase  (link_phase),
    .frames_sent (frames_sent),
    .scan_en     (scan_en)
  );

endmodule
