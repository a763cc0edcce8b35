`timescale 1ns/1ps

module eoc_xprop_isolated_tb;

  localparam int LATENCY = 16;
  localparam int TRIGGERS = 12;
  localparam int TRIGGER_PERIOD = 100;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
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

  int          errors = 0;
  int          quadrant = 1;
  longint      cycle = 0;
  longint      align_cycle = -1;
  bit          watching = 1'b0;
  logic [31:0] link_words [4][$];
  logic [15:0] link_upper [4];
  bit          link_have_upper [4];
  logic [31:0] frame [$];
  int          frame_link = 0;
  int          frames_seen = 0;
  int          frames_checked = 0;
  logic [15:0] taken = '0;

  // the chosen quadrant has no supply: every output it drives is unknown from the start
  initial begin
    void'($value$plusargs("quadrant=%d", quadrant));
    $display("quadrant %0d isolated", quadrant);
    case (quadrant)
      0: begin
        force dut.u_quadrant_0.mx_ready = 'x;
        force dut.u_quadrant_0.out_valid = 'x;
        force dut.u_quadrant_0.out_data = 'x;
        force dut.u_quadrant_0.out_start = 'x;
        force dut.u_quadrant_0.bist_pass = 'x;
        force dut.u_quadrant_0.scan_out = 'x;
      end
      1: begin
        force dut.u_quadrant_1.mx_ready = 'x;
        force dut.u_quadrant_1.out_valid = 'x;
        force dut.u_quadrant_1.out_data = 'x;
        force dut.u_quadrant_1.out_start = 'x;
        force dut.u_quadrant_1.bist_pass = 'x;
        force dut.u_quadrant_1.scan_out = 'x;
      end
      2: begin
        force dut.u_quadrant_2.mx_ready = 'x;
        force dut.u_quadrant_2.out_valid = 'x;
        force dut.u_quadrant_2.out_data = 'x;
        force dut.u_quadrant_2.out_start = 'x;
        force dut.u_quadrant_2.bist_pass = 'x;
        force dut.u_quadrant_2.scan_out = 'x;
      end
      3: begin
        force dut.u_quadrant_3.mx_ready = 'x;
        force dut.u_quadrant_3.out_valid = 'x;
        force dut.u_quadrant_3.out_data = 'x;
        force dut.u_quadrant_3.out_start = 'x;
        force dut.u_quadrant_3.bist_pass = 'x;
        force dut.u_quadrant_3.scan_out = 'x;
      end
      default: error($sformatf("no quadrant %0d", quadrant));
    endcase
  end

  initial forever #3.125 clk = ~clk;

  initial begin
    #7.3;
    forever #25 pclk = ~pclk;
  end

  function automatic void error(input string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) error($sformatf("write of %h to %h refused", data, address));
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // hits on every region with a valid/ready handshake, and periodic triggers
  initial begin
    logic [31:0] word;
    longint t;
    int sent;
    sent = 0;
    word = 32'h1357_9BDF;
    forever begin
      @(posedge clk);
      cycle++;
      #1;
      ttc_count_reset = 1'b0;
      ttc_trigger = 1'b0;
      t = (align_cycle >= 0) ? cycle - align_cycle : -1;
      if (t >= 64) begin
        for (int g = 0; g < 16; g++) begin
          if (!mx_valid[g] || taken[g]) begin
            word = word ^ (word << 13);
            word = word ^ (word >> 17);
            word = word ^ (word << 5);
            mx_valid[g] = 1'b1;
            mx_data[32 * g +: 32] = (word & ~(32'hF << 19)) | (32'(g) << 19);
          end
        end
        if (t >= 4 * (LATENCY + 12) && (t % TRIGGER_PERIOD) == 1 && sent < TRIGGERS) begin
          ttc_trigger = 1'b1;
          sent++;
        end
      end
    end
  end

  // every output known once the resets have acted
  initial begin
    forever begin
      @(negedge clk);
      if (watching) begin
        if ($isunknown(mx_ready)) error($sformatf("mx_ready %b", mx_ready));
        if ($isunknown(link_valid)) error($sformatf("link_valid %b", link_valid));
        if ($isunknown(link_phase)) error("link_phase unknown");
        if ($isunknown(link_data)) error($sformatf("link_data %h", link_data));
        if ($isunknown(apb_pready)) error("apb_pready unknown");
        if ($isunknown(apb_pslverr)) error("apb_pslverr unknown");
        if ($isunknown(apb_prdata)) error($sformatf("apb_prdata %h", apb_prdata));
        if ($isunknown(scan_out)) error($sformatf("scan_out %b", scan_out));
      end
      taken = mx_valid & mx_ready;
      collect_links();
    end
  end

  function automatic void collect_links();
    if (link_phase !== 1'b1) return;
    for (int n = 0; n < 4; n++) begin
      if (link_valid[n] === 1'b1) begin
        if (link_have_upper[n]) link_words[n].push_back({link_upper[n], link_data[16 * n +: 16]});
        else link_upper[n] = link_data[16 * n +: 16];
        link_have_upper[n] = !link_have_upper[n];
      end
    end
    while (link_words[frame_link].size() > 0) begin
      frame.push_back(link_words[frame_link].pop_front());
      frame_link = (frame_link + 1) % 4;
      if (frame_complete()) begin
        check_frame();
        frame.delete();
        frame_link = 0;
      end
    end
  endfunction

  function automatic bit frame_complete();
    int position;
    position = 1;
    for (int q = 0; q < 4; q++) begin
      if (frame[0][4 + q]) begin
        if (position >= frame.size()) return 1'b0;
        position += 1 + int'(frame[position][21:16]);
      end
    end
    return frame.size() == position + 1;
  endfunction

  // frames mark the isolated quadrant absent, and the other three present once their windows are full
  function automatic void check_frame();
    logic [31:0] header;
    logic [31:0] trailer;
    logic [3:0] present;
    present = 4'hF & ~(4'h1 << quadrant);
    header = frame[0];
    trailer = frame[frame.size() - 1];
    frames_seen++;
    if (int'(header[31:20]) != frames_seen - 1) error($sformatf("frame number %0d, expected %0d", header[31:20], frames_seen - 1));
    if (int'(trailer[31:24]) != frame.size()) error($sformatf("trailer %h for a frame of %0d words", trailer, frame.size()));
    if (header[4 + quadrant] || trailer[12 + quadrant]) begin
      error($sformatf("frame %0d marks quadrant %0d: header %h trailer %h", header[31:20], quadrant, header, trailer));
    end
    if (int'(header[19:8]) - LATENCY >= 12) begin
      frames_checked++;
      if (header[7:4] != present) error($sformatf("frame %0d present mask %b, expected %b", header[31:20], header[7:4], present));
    end
  endfunction

  initial begin
    #100;
    watching = 1'b1;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(12'h004, LATENCY);
    apb_write(12'h008, 4);
    apb_write(12'h014, 4'hF);
    apb_write(12'h00C, 32'h1 << quadrant);
    #2000;
    @(posedge clk);
    #1;
    ttc_count_reset = 1'b1;
    align_cycle = cycle;
    repeat (4 * (LATENCY + 12) + TRIGGERS * TRIGGER_PERIOD + 1500) @(posedge clk);

    if (frames_seen != TRIGGERS || frames_checked < TRIGGERS - 2) begin
      error($sformatf("%0d frames of %0d, %0d with full windows", frames_seen, TRIGGERS, frames_checked));
    end
    if (errors == 0) begin
      $display("XPROP PASS: %0d frames without quadrant %0d, no unknown output", frames_seen, quadrant);
    end else begin
      $error("XPROP FAIL: quadrant %0d, %0d errors", quadrant, errors);
    end
    $finish;
  end

endmodule
