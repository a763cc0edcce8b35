diff --git a/rtl/eoc_apb_regs.sv b/rtl/eoc_apb_regs.sv
index 2015ab1..d295168 100644
--- a/rtl/eoc_apb_regs.sv
+++ b/rtl/eoc_apb_regs.sv
@@ -26,12 +26,14 @@ module eoc_apb_regs #(
   output logic [3:0]  quad_reset,
   output logic [3:0]  link_enable,
   output logic        bist_run,
+  output logic        link_test,
+  output logic        traffic_stop,
   input  logic        scan_en
 );
 
   localparam int LATENCY_MAX = eoc_pkg::latency_max(CONTEXTS);
   localparam logic [31:0] ID_VALUE = {24'h4543_01, 8'(CONTEXTS)};
-  localparam int SETTINGS_BITS = 23;
+  localparam int SETTINGS_BITS = 24;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -47,6 +49,7 @@ module eoc_apb_regs #(
   logic [3:0]               quad_reset_reg;
   logic [3:0]               link_enable_reg;
   logic                     bist_run_reg;
+  logic                     link_test_reg;
   logic [9:0]               word_address;
   logic                     address_error;
   logic                     status_address;
@@ -77,7 +80,7 @@ module eoc_apb_regs #(
   // address decode
   assign word_address = paddr[11:2];
   assign status_address = (word_address >= 10'h010) & (word_address <= 10'h014);
-  assign address_error = (paddr[1:0] != 2'd0) | ~((word_address <= 10'h006) | status_address);
+  assign address_error = (paddr[1:0] != 2'd0) | ~((word_address <= 10'h007) | status_address);
 
   always_comb begin
     write_error = 1'b0;
@@ -99,6 +102,7 @@ module eoc_apb_regs #(
       10'h004: config_data = {28'd0, quad_reset_reg};
       10'h005: config_data = {28'd0, link_enable_reg};
       10'h006: config_data = {31'd0, bist_run_reg};
+      10'h007: config_data = {31'd0, link_test_reg};
       default: config_data = 32'd0;
     endcase
   end
@@ -175,6 +179,7 @@ module eoc_apb_regs #(
       quad_reset_reg <= 4'h0;
       link_enable_reg <= 4'hF;
       bist_run_reg <= 1'b0;
+      link_test_reg <= 1'b0;
     end else if (commit) begin
       case (word_address)
         10'h001: latency_reg <= pwdata[6:0];
@@ -183,6 +188,7 @@ module eoc_apb_regs #(
         10'h004: quad_reset_reg <= pwdata[3:0];
         10'h005: link_enable_reg <= pwdata[3:0];
         10'h006: bist_run_reg <= pwdata[0];
+        10'h007: link_test_reg <= pwdata[0];
         default: begin
         end
       endcase
@@ -190,7 +196,7 @@ module eoc_apb_regs #(
   end
 
   // settings transfer, repeated for as long as both domains run
-  assign settings = {bist_run_reg, link_enable_reg, quad_reset_reg, isolate_reg, window_reg, latency_reg};
+  assign settings = {link_test_reg, bist_run_reg, link_enable_reg, quad_reset_reg, isolate_reg, window_reg, latency_reg};
 
   always_ff @(posedge pclk or negedge pclk_rst_n) begin
     if (!pclk_rst_n) begin
@@ -253,7 +259,9 @@ module eoc_apb_regs #(
     end
   end
 
-  // The gate takes its enable after the synchronizer, never from the pclk side.
+  // The gate takes its enable after the synchronizer, never from the pclk side. BIST and
+  // the link test both stop the traffic, and the stop is registered with them so that it
+  // reaches its many loads straight from a register.
   eoc_clock_gate u_settings_gate (
     .clk        (clk),
     .enable     (~clk_rst_n | (settings_request_clk & ~settings_ack)),
@@ -269,8 +277,11 @@ module eoc_apb_regs #(
       quad_reset <= 4'h0;
       link_enable <= 4'hF;
       bist_run <= 1'b0;
+      link_test <= 1'b0;
+      traffic_stop <= 1'b0;
     end else begin
-      {bist_run, link_enable, quad_reset, isolate, window, latency} <= settings_hold;
+      {link_test, bist_run, link_enable, quad_reset, isolate, window, latency} <= settings_hold;
+      traffic_stop <= settings_hold[23] | settings_hold[22];
     end
   end
 
@@ -288,7 +299,7 @@ module eoc_apb_regs #(
       3'd1: status_word = {12'd0, bist_pass};
       3'd2: status_word = {lost_total, 4'd0, trigger_number};
       3'd3: status_word = {16'd0, frames_sent};
-      default: status_word = {7'd0, bist_run, link_enable, quad_reset, isolate, 1'b0, window, 1'b0, latency};
+      default: status_word = {6'd0, link_test, bist_run, link_enable, quad_reset, isolate, 1'b0, window, 1'b0, latency};
     endcase
   end
 
diff --git a/rtl/eoc_link_assigner.sv b/rtl/eoc_link_assigner.sv
index c422ee1..714e253 100644
--- a/rtl/eoc_link_assigner.sv
+++ b/rtl/eoc_link_assigner.sv
@@ -2,6 +2,7 @@ module eoc_link_assigner (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        clear,
+  input  logic        link_test,
   input  logic [3:0]  link_enable,
   input  logic        word_valid,
   input  logic [31:0] word_data,
@@ -66,6 +67,7 @@ module eoc_link_assigner (
   logic [3:0]  word_available;
   logic [15:0] lower_half [LINKS];
   logic [15:0] link_word [LINKS];
+  logic [15:0] frame_half [LINKS];
   logic [3:0]  link_word_valid;
   logic [13:0] bist_pipe [BIST_STAGES];
   logic        collar_active;
@@ -81,6 +83,14 @@ module eoc_link_assigner (
   logic        link_word_clock;
   logic        bist_pipe_load;
   logic        bist_pipe_clock;
+  logic        test_run;
+  logic        test_run_clock;
+  logic [6:0]  pattern_state;
+  logic [22:0] pattern_sequence;
+  logic [15:0] pattern_word;
+  logic        pattern_load;
+  logic        pattern_valid_load;
+  logic        pattern_clock;
 
   // slot counter and link phase, both free-running from reset release
   always_ff @(posedge clk or negedge rst_n) begin
@@ -241,11 +251,54 @@ module eoc_link_assigner (
 
   eoc_clock_gate u_link_word_gate (
     .clk        (clk),
-    .enable     (~rst_n | (clear | slot[0])),
+    .enable     (~rst_n | ((clear & ~(link_test | test_run)) | slot[0])),
     .test_enable(scan_en),
     .gated_clk  (link_word_clock)
   );
 
+  // Link test pattern, PRBS-7 (x^7 + x^6 + 1). The state holds the last seven bits sent,
+  // the oldest in bit 6, and each link word carries the next sixteen with the first in bit 15.
+  // test_run follows the setting at frame word boundaries, so a pattern word is always whole.
+  eoc_clock_gate u_test_run_gate (
+    .clk        (clk),
+    .enable     (~rst_n | ((slot == 2'd3) & (link_test | test_run))),
+    .test_enable(scan_en),
+    .gated_clk  (test_run_clock)
+  );
+
+  always_ff @(posedge test_run_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      test_run <= 1'b0;
+    end else begin
+      test_run <= link_test;
+    end
+  end
+
+  assign pattern_sequence[22:16] = pattern_state;
+
+  for (genvar i = 0; i < 16; i++) begin : pattern_bit
+    assign pattern_sequence[i] = pattern_sequence[i+6] ^ pattern_sequence[i+7];
+  end
+
+  assign pattern_word = pattern_sequence[15:0];
+  assign pattern_load = slot[0] & (slot[1] ? link_test : test_run);
+  assign pattern_valid_load = (slot == 2'd3) ? link_test : test_run;
+
+  eoc_clock_gate u_pattern_gate (
+    .clk        (clk),
+    .enable     (~rst_n | pattern_load),
+    .test_enable(scan_en),
+    .gated_clk  (pattern_clock)
+  );
+
+  always_ff @(posedge pattern_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      pattern_state <= 7'h7F;
+    end else begin
+      pattern_state <= pattern_word[6:0];
+    end
+  end
+
   for (genvar n = 0; n < LINKS; n++) begin : link
 
     // front buffer
@@ -354,14 +407,21 @@ module eoc_link_assigner (
       if (!rst_n) begin
         word_available[n] <= 1'b0;
         link_word_valid[n] <= 1'b0;
-      end else if (clear) begin
-        word_available[n] <= 1'b0;
-        link_word_valid[n] <= 1'b0;
-      end else if (slot == 2'd3) begin
-        word_available[n] <= 1'b0;
-        link_word_valid[n] <= word_available[n] | rdata_valid[n];
       end else begin
-        word_available[n] <= word_available[n] | rdata_valid[n];
+        if (clear) begin
+          word_available[n] <= 1'b0;
+          link_word_valid[n] <= 1'b0;
+        end else if (slot == 2'd3) begin
+          word_available[n] <= 1'b0;
+          link_word_valid[n] <= word_available[n] | rdata_valid[n];
+        end else begin
+          word_available[n] <= word_available[n] | rdata_valid[n];
+        end
+
+        // pattern words go out on the links enabled at each frame word boundary
+        if (pattern_valid_load) begin
+          link_word_valid[n] <= (slot == 2'd3) ? enable_mask[n] : link_word_valid[n];
+        end
       end
     end
 
@@ -375,19 +435,25 @@ module eoc_link_assigner (
       end
     end
 
+    always_comb begin
+      if (clear) begin
+        frame_half[n] = 16'd0;
+      end else if (slot == 2'd3) begin
+        frame_half[n] = (word_available[n] || rdata_valid[n]) ? rdata[n][31:16] : 16'd0;
+      end else if (slot == 2'd1) begin
+        frame_half[n] = lower_half[n];
+      end else begin
+        frame_half[n] = link_word[n];
+      end
+    end
+
+    // A pattern word loads only while the frame half is 0: under the stop, and in the
+    // last pattern word after it, before any lower half has loaded. The two merge with an OR.
     always_ff @(posedge link_word_clock or negedge rst_n) begin
       if (!rst_n) begin
         link_word[n] <= 16'd0;
-      end else if (clear) begin
-        link_word[n] <= 16'd0;
-      end else if (slot == 2'd3) begin
-        if (word_available[n] || rdata_valid[n]) begin
-          link_word[n] <= rdata[n][31:16];
-        end else begin
-          link_word[n] <= 16'd0;
-        end
-      end else if (slot == 2'd1) begin
-        link_word[n] <= lower_half[n];
+      end else begin
+        link_word[n] <= frame_half[n] | (pattern_load ? pattern_word : 16'd0);
       end
     end
 
diff --git a/rtl/recife_eoc.sv b/rtl/recife_eoc.sv
index 1986164..821df38 100644
--- a/rtl/recife_eoc.sv
+++ b/rtl/recife_eoc.sv
@@ -37,6 +37,8 @@ module recife_eoc (
   logic [3:0]   quad_reset;
   logic [3:0]   link_enable;
   logic         bist_run;
+  logic         link_test;
+  logic         traffic_stop;
   logic         aligned;
   logic         odd_phase_next;
   logic [11:0]  bx_count;
@@ -120,7 +122,7 @@ module recife_eoc (
     .scan_mode (scan_mode),
     .isolate   (isolate),
     .quad_reset(quad_reset),
-    .bist_force(bist_run),
+    .bist_force(traffic_stop),
     .clk_rst_n (clk_rst_n),
     .pclk_rst_n(pclk_rst_n),
     .quad_run  (quad_run),
@@ -156,6 +158,8 @@ module recife_eoc (
     .quad_reset    (quad_reset),
     .link_enable   (link_enable),
     .bist_run      (bist_run),
+    .link_test     (link_test),
+    .traffic_stop  (traffic_stop),
     .scan_en       (scan_en)
   );
 
@@ -166,7 +170,7 @@ module recife_eoc (
     .ttc_trigger    (ttc_trigger),
     .ttc_count_reset(ttc_count_reset),
     .live           (quad_run),
-    .bist_force     (bist_run),
+    .bist_force     (traffic_stop),
     .queue_free_one (queue_free_one),
     .queue_free_two (queue_free_two),
     .latency        (latency),
@@ -191,7 +195,7 @@ module recife_eoc (
   eoc_trigger_queue u_trigger_queue (
     .clk               (clk),
     .rst_n             (clk_rst_n),
-    .clear             (bist_run),
+    .clear             (traffic_stop),
     .live              (quad_run),
     .push              (push),
     .push_number       (push_number),
@@ -580,7 +584,7 @@ module recife_eoc (
   eoc_frame_builder u_frame_builder (
     .clk               (clk),
     .rst_n             (clk_rst_n),
-    .clear             (bist_run),
+    .clear             (traffic_stop),
     .live              (quad_run),
     .stream_valid      (stream_valid),
     .stream_data       (stream_data),
@@ -606,7 +610,8 @@ module recife_eoc (
   eoc_link_assigner u_link_assigner (
     .clk         (clk),
     .rst_n       (clk_rst_n),
-    .clear       (bist_run),
+    .clear       (traffic_stop),
+    .link_test   (link_test),
     .link_enable (link_enable),
     .word_valid  (word_valid),
     .word_data   (word_data),
