module eoc_apb_regs #(
  parameter int CONTEXTS = eoc_pkg::N_CONTEXTS_DEFAULT
) (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        aligned,
  input  logic        bist_done,
  input  logic        bist_all_pass,
  input  logic [19:0] bist_pass,
  input  logic [11:0] trigger_number,
  input  logic [15:0] lost_total,
  input  logic [15:0] frames_sent,
  output logic [6:0]  latency,
  output logic [2:0]  window,
  output logic [3:0]  isolate,
  output logic [3:0]  quad_reset,
  output logic [3:0]  link_enable,
  output logic        bist_run,
  output logic        link_test,
  output logic        traffic_stop,
  input  logic        scan_en
);

  localparam int LATENCY_MAX = eoc_pkg::latency_max(CONTEXTS);
  localparam logic [31:0] ID_VALUE = {24'h4543_01, 8'(CONTEXTS)};
  localparam int SETTINGS_BITS = 24;

  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    WAIT
  } state_t;

  // pclk side
  state_t                   state;
  logic [6:0]               latency_reg;
  logic [2:0]               window_reg;
  logic [3:0]               isolate_reg;
  logic [3:0]               quad_reset_reg;
  logic [3:0]               link_enable_reg;
  logic                     bist_run_reg;
  logic                     link_test_reg;
  logic [9:0]               word_address;
  logic                     address_error;
  logic                     status_address;
  logic                     write_error;
  logic [31:0]              config_data;
  logic                     commit;
  logic [5:0]               timer;
  logic [2:0]               status_select;
  logic                     status_request;
  logic                     status_ack_pclk;
  logic                     clk_running_pclk;
  logic [SETTINGS_BITS-1:0] settings;
  logic [SETTINGS_BITS-1:0] settings_hold;
  logic                     settings_request;
  logic                     settings_ack_pclk;

  // clk side
  logic                     clk_running;
  logic                     settings_request_clk;
  logic                     settings_ack;
  logic                     status_request_clk;
  logic                     status_ack;
  logic [31:0]              status_word;
  logic [31:0]              status_hold;
  logic                     settings_clock;
  logic                     status_clock;

  // address decode
  assign word_address = paddr[11:2];
  assign status_address = (word_address >= 10'h010) & (word_address <= 10'h014);
  assign address_error = (paddr[1:0] != 2'd0) | ~((word_address <= 10'h007) | status_address);

  always_comb begin
    write_error = 1'b0;
    case (word_address)
      10'h000: write_error = 1'b1;
      10'h001: write_error = (pwdata < 32'(eoc_pkg::LATENCY_MIN)) | (pwdata > 32'(LATENCY_MAX));
      10'h002: write_error = (pwdata < 32'd1) | (pwdata > 32'd4);
      10'h005: write_error = pwdata[3:0] == 4'h0;
      default: write_error = status_address;
    endcase
  end

  always_comb begin
    case (word_address)
      10'h000: config_data = ID_VALUE;
      10'h001: config_data = {25'd0, latency_reg};
      10'h002: config_data = {29'd0, window_reg};
      10'h003: config_data = {28'd0, isolate_reg};
      10'h004: config_data = {28'd0, quad_reset_reg};
      10'h005: config_data = {28'd0, link_enable_reg};
      10'h006: config_data = {31'd0, bist_run_reg};
      10'h007: config_data = {31'd0, link_test_reg};
      default: config_data = 32'd0;
    endcase
  end

  // Every access answers from registers. Configuration accesses take no wait
  // state; status reads wait for the clk side, at most 64 cycles.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      state <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      timer <= 6'd0;
      status_select <= 3'd0;
      status_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            if (address_error) begin
              state <= RESPOND;
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= 32'd0;
            end else if (status_address && !pwrite) begin
              state <= WAIT;
              timer <= 6'd0;
              status_select <= word_address[2:0];
            end else begin
              state <= RESPOND;
              pready <= 1'b1;
              pslverr <= pwrite & write_error;
              prdata <= pwrite ? 32'd0 : config_data;
            end
          end
        end
        RESPOND: begin
          state <= IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= 32'd0;
        end
        WAIT: begin
          timer <= timer + 6'd1;
          if (status_request && status_ack_pclk) begin
            state <= RESPOND;
            pready <= 1'b1;
            prdata <= status_hold;
            status_request <= 1'b0;
          end else if (!clk_running_pclk || timer == 6'd63) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
            status_request <= 1'b0;
          end else if (!status_request && !status_ack_pclk) begin
            status_request <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // register writes
  assign commit = (state == RESPOND) & psel & penable & pwrite & ~pslverr;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      latency_reg <= 7'd40;
      window_reg <= 3'd4;
      isolate_reg <= 4'hF;
      quad_reset_reg <= 4'h0;
      link_enable_reg <= 4'hF;
      bist_run_reg <= 1'b0;
      link_test_reg <= 1'b0;
    end else if (commit) begin
      case (word_address)
        10'h001: latency_reg <= pwdata[6:0];
        10'h002: window_reg <= pwdata[2:0];
        10'h003: isolate_reg <= pwdata[3:0];
        10'h004: quad_reset_reg <= pwdata[3:0];
        10'h005: link_enable_reg <= pwdata[3:0];
        10'h006: bist_run_reg <= pwdata[0];
        10'h007: link_test_reg <= pwdata[0];
        default: begin
        end
      endcase
    end
  end

  // settings transfer, repeated for as long as both domains run
  assign settings = {link_test_reg, bist_run_reg, link_enable_reg, quad_reset_reg, isolate_reg, window_reg, latency_reg};

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      settings_request <= 1'b0;
    end else if (!settings_request && !settings_ack_pclk) begin
      settings_request <= 1'b1;
    end else if (settings_request && settings_ack_pclk) begin
      settings_request <= 1'b0;
    end
  end

  // The held word has no reset and loads only while neither the request nor the
  // synchronized acknowledge is up.
  always_ff @(posedge pclk) begin
    if (!settings_request && !settings_ack_pclk) begin
      settings_hold <= settings;
    end
  end

  // The three synchronizers into pclk have no reset: they follow the clk side through a
  // reset of the pclk domain alone, so that the pclk side neither reloads a held word that
  // the clk side may still be taking nor takes a running clk domain as stopped. The clk
  // side clears all three levels in its own reset, and the pclk domain's reset lasts two
  // pclk edges at least, so they hold the clk side's state when the pclk domain leaves reset.
  eoc_sync u_settings_ack_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (settings_ack),
    .q    (settings_ack_pclk)
  );

  eoc_sync u_status_ack_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (status_ack),
    .q    (status_ack_pclk)
  );

  eoc_sync u_clk_running_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (clk_running),
    .q    (clk_running_pclk)
  );

  // clk side, settings in force
  eoc_sync u_settings_request_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    (settings_request),
    .q    (settings_request_clk)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clk_running <= 1'b0;
      settings_ack <= 1'b0;
    end else begin
      clk_running <= 1'b1;
      if (settings_request_clk && !settings_ack) begin
        settings_ack <= 1'b1;
      end else if (!settings_request_clk) begin
        settings_ack <= 1'b0;
      end
    end
  end

  // The gate takes its enable after the synchronizer, never from the pclk side. BIST and
  // the link test both stop the traffic, and the stop is registered with them so that it
  // reaches its many loads straight from a register.
  eoc_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (~clk_rst_n | (settings_request_clk & ~settings_ack)),
    .test_enable(scan_en),
    .gated_clk  (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      latency <= 7'd40;
      window <= 3'd4;
      isolate <= 4'hF;
      quad_reset <= 4'h0;
      link_enable <= 4'hF;
      bist_run <= 1'b0;
      link_test <= 1'b0;
      traffic_stop <= 1'b0;
    end else begin
      {link_test, bist_run, link_enable, quad_reset, isolate, window, latency} <= settings_hold;
      traffic_stop <= settings_hold[23] | settings_hold[22];
    end
  end

  // clk side, status
  eoc_sync u_status_request_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    (status_request),
    .q    (status_request_clk)
  );

  always_comb begin
    case (status_select)
      3'd0: status_word = {28'd0, bist_all_pass, bist_run, bist_done, aligned};
      3'd1: status_word = {12'd0, bist_pass};
      3'd2: status_word = {lost_total, 4'd0, trigger_number};
      3'd3: status_word = {16'd0, frames_sent};
      default: status_word = {6'd0, link_test, bist_run, link_enable, quad_reset, isolate, 1'b0, window, 1'b0, latency};
    endcase
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_request_clk && !status_ack) begin
      status_ack <= 1'b1;
    end else if (!status_request_clk) begin
      status_ack <= 1'b0;
    end
  end

  // status_hold has no reset and takes no clock in reset, so it keeps the acknowledged
  // word while a reset of the clk domain takes the acknowledge down.
  eoc_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (status_request_clk & ~status_ack),
    .test_enable(scan_en),
    .gated_clk  (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_hold <= status_word;
  end

endmodule
