module eoc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        odd_phase_next,
  input  logic [15:0] quadrant_pass,
  input  logic [3:0]  link_pass,
  output logic        bist_active,
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        done,
  output logic [19:0] pass,
  output logic        all_pass,
  input  logic        scan_en
);

  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES = 32;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SETTLE,
    MARCH,
    DRAIN,
    HOLD
  } state_t;

  state_t      state;
  logic        run_last;
  logic [5:0]  timer;
  logic        background;
  logic [2:0]  element;
  logic        operation;
  logic [7:0]  address;
  logic        descending;
  logic        read_op;
  logic        second_data;
  logic        last_operation;
  logic        last_address;
  logic        slot_fits;
  logic        issue;
  logic [19:0] pass_sample;
  logic        pass_clock;
  logic        sample_clock;
  logic        control_clock;
  logic        op_clock;

  // March C-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0.
  // It runs on a solid background (patterns 0, 1), then on a checkerboard (2, 3).
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_op = (element == 3'd5) | ((element != 3'd0) & ~operation);
  assign second_data = ((element == 3'd1) | (element == 3'd3)) ? operation : (((element == 3'd2) | (element == 3'd4)) & ~operation);
  assign last_operation = (element == 3'd0) | (element == 3'd5) | operation;
  assign last_address = descending ? (address == 8'd0) : (address == 8'hFF);

  // Ops reach the region stage three cycles after this register, where writes
  // need an even phase and reads an odd one; never two reads in a row.
  assign slot_fits = read_op ? (odd_phase_next & ~bist_read) : ~odd_phase_next;
  assign issue = run & (state == MARCH) & slot_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b0;
    end else begin
      run_last <= run;
    end
  end

  // the sequencer is clocked only during a run and on its return to idle
  eoc_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (~rst_n | (run | (state != IDLE))),
    .test_enable(scan_en),
    .gated_clk  (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= 6'd0;
      background <= 1'b0;
      element <= 3'd0;
      operation <= 1'b0;
      address <= 8'd0;
      done <= 1'b0;
    end else begin
      if (!run) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (!run_last) begin
              state <= CLEAR;
              done <= 1'b0;
            end
          end
          CLEAR: begin
            state <= SETTLE;
            timer <= 6'd0;
          end
          SETTLE: begin
            timer <= timer + 6'd1;
            if (timer == 6'(SETTLE_CYCLES - 1)) begin
              state <= MARCH;
              background <= 1'b0;
              element <= 3'd0;
              operation <= 1'b0;
              address <= 8'd0;
            end
          end
          MARCH: begin
            if (issue) begin
              if (!last_operation) begin
                operation <= 1'b1;
              end else begin
                operation <= 1'b0;
                if (!last_address) begin
                  address <= descending ? address - 8'd1 : address + 8'd1;
                end else if (element != 3'd5) begin
                  element <= element + 3'd1;
                  address <= ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'd0;
                end else if (!background) begin
                  background <= 1'b1;
                  element <= 3'd0;
                  address <= 8'd0;
                end else begin
                  state <= DRAIN;
                  timer <= 6'd0;
                end
              end
            end
          end
          DRAIN: begin
            timer <= timer + 6'd1;
            if (timer == 6'(DRAIN_CYCLES - 1)) begin
              state <= HOLD;
              done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Op register, first distribution stage. Without a run every op bit falls
  // the cycle after bist_active does, so the clock stops with bist_active.
  eoc_clock_gate u_op_gate (
    .clk        (clk),
    .enable     (~rst_n | (run | bist_active)),
    .test_enable(scan_en),
    .gated_clk  (op_clock)
  );

  always_ff @(posedge op_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= 8'd0;
      bist_pattern <= 2'd0;
    end else begin
      bist_active <= run;
      bist_clear <= run & (state == CLEAR);
      bist_write <= issue & ~read_op;
      bist_read <= issue & read_op;
      if (issue) begin
        bist_addr <= address;
        bist_pattern <= {background, second_data};
      end
    end
  end

  // result, cleared at the start of a run and taken at the end of the drain
  eoc_clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (~rst_n | (run & ((state == IDLE) | (state == DRAIN)))),
    .test_enable(scan_en),
    .gated_clk  (pass_clock)
  );

  always_ff @(posedge pass_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 20'd0;
    end else if (run) begin
      if (state == IDLE && !run_last) begin
        pass <= 20'd0;
      end else if (state == DRAIN && timer == 6'(DRAIN_CYCLES - 1)) begin
        pass <= pass_sample;
      end
    end
  end

  // Pass flags come from far across the strip, so they are registered first.
  // Only the drain reads them.
  eoc_clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (~rst_n | (state == DRAIN)),
    .test_enable(scan_en),
    .gated_clk  (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass_sample <= 20'd0;
    end else begin
      pass_sample <= {link_pass, quadrant_pass};
    end
  end

  assign all_pass = done & (&pass);

endmodule
