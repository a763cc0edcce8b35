module eoc_frame_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [3:0]   live,
  input  logic [3:0]   stream_valid,
  input  logic [127:0] stream_data,
  input  logic [3:0]   stream_start,
  output logic [3:0]   stream_ready,
  input  logic         head_valid,
  input  logic [11:0]  head_number,
  input  logic [11:0]  head_crossing,
  input  logic [3:0]   head_live,
  input  logic [3:0]   head_truncated,
  output logic         pop,
  input  logic [7:0]   lost_since_trailer,
  output logic         trailer_taken,
  output logic         word_valid,
  output logic [31:0]  word_data,
  output logic         word_first,
  output logic         word_last,
  input  logic         word_ready,
  input  logic         scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    SECTION,
    HITS
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  present;
  logic [3:0]  done;
  logic [3:0]  truncated;
  logic [5:0]  remaining;
  logic [7:0]  word_count;
  logic [11:0] frame_number;
  logic [3:0]  fifo_valid;
  logic [31:0] fifo_data [4];
  logic [3:0]  fifo_start;
  logic [3:0]  fifo_pop;
  logic [3:0]  pending;
  logic [1:0]  current;
  logic [3:0]  current_mask;
  logic        current_valid;
  logic [31:0] current_data;
  logic        current_start;
  logic        current_cut;
  logic        tag_match;
  logic        advance;
  logic        emit;
  logic [31:0] emit_data;
  logic        emit_first;
  logic        emit_last;
  logic        open_frame;
  logic        close_section;
  logic        cut_section;
  logic        load_hits;
  logic [3:0]  open_present;
  logic [3:0]  open_truncated;
  logic        frame_number_clock;
  logic        word_load;
  logic        word_clock;

  // receive fifos
  eoc_receive_fifo u_receive_fifo_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .live      (live[0]),
    .in_valid  (stream_valid[0]),
    .in_data   (stream_data[31:0]),
    .in_start  (stream_start[0]),
    .out_ready (stream_ready[0]),
    .head_valid(fifo_valid[0]),
    .head_data (fifo_data[0]),
    .head_start(fifo_start[0]),
    .pop       (fifo_pop[0]),
    .scan_en   (scan_en)
  );

  eoc_receive_fifo u_receive_fifo_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .live      (live[1]),
    .in_valid  (stream_valid[1]),
    .in_data   (stream_data[63:32]),
    .in_start  (stream_start[1]),
    .out_ready (stream_ready[1]),
    .head_valid(fifo_valid[1]),
    .head_data (fifo_data[1]),
    .head_start(fifo_start[1]),
    .pop       (fifo_pop[1]),
    .scan_en   (scan_en)
  );

  eoc_receive_fifo u_receive_fifo_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .live      (live[2]),
    .in_valid  (stream_valid[2]),
    .in_data   (stream_data[95:64]),
    .in_start  (stream_start[2]),
    .out_ready (stream_ready[2]),
    .head_valid(fifo_valid[2]),
    .head_data (fifo_data[2]),
    .head_start(fifo_start[2]),
    .pop       (fifo_pop[2]),
    .scan_en   (scan_en)
  );

  eoc_receive_fifo u_receive_fifo_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .live      (live[3]),
    .in_valid  (stream_valid[3]),
    .in_data   (stream_data[127:96]),
    .in_start  (stream_start[3]),
    .out_ready (stream_ready[3]),
    .head_valid(fifo_valid[3]),
    .head_data (fifo_data[3]),
    .head_start(fifo_start[3]),
    .pop       (fifo_pop[3]),
    .scan_en   (scan_en)
  );

  // section order, lowest present quadrant first
  function automatic logic [1:0] lowest(input logic [3:0] mask);
    lowest = 2'd3;
    if (mask[0]) begin
      lowest = 2'd0;
    end else if (mask[1]) begin
      lowest = 2'd1;
    end else if (mask[2]) begin
      lowest = 2'd2;
    end
  endfunction

  assign pending = present & ~done;

  assign current_mask = 4'h1 << current;
  assign current_valid = fifo_valid[current];
  assign current_data = fifo_data[current];
  assign current_start = fifo_start[current];
  assign current_cut = truncated[current] | ~live[current];
  assign tag_match = current_data[31:24] == frame_number[7:0];
  assign advance = ~word_valid | word_ready;
  assign open_present = head_live & live;
  assign open_truncated = head_truncated | (head_live & ~live);

  // next word
  always_comb begin
    state_next = state;
    emit = 1'b0;
    emit_data = 32'd0;
    emit_first = 1'b0;
    emit_last = 1'b0;
    fifo_pop = 4'h0;
    open_frame = 1'b0;
    close_section = 1'b0;
    cut_section = 1'b0;
    load_hits = 1'b0;
    pop = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid) begin
          emit = 1'b1;
          emit_first = 1'b1;
          emit_data = {head_number, head_crossing, open_present, 4'h0};
          open_frame = 1'b1;
          state_next = SECTION;
        end
      end
      SECTION: begin
        if (pending == 4'h0) begin
          emit = 1'b1;
          emit_last = 1'b1;
          emit_data = {word_count + 8'd1, lost_since_trailer, truncated, frame_number};
          pop = 1'b1;
          state_next = IDLE;
        end else if (current_cut) begin
          emit = 1'b1;
          emit_data = {current, frame_number[7:0], 6'd0, 5'd0, 1'b1, 2'b00, 8'd0};
          close_section = 1'b1;
          cut_section = 1'b1;
        end else if (current_valid) begin
          fifo_pop[current] = 1'b1;
          if (current_start) begin
            emit = 1'b1;
            close_section = 1'b1;
            if (tag_match) begin
              emit_data = {current, current_data[31:24], current_data[5:0], 5'd0, 1'b0, current_data[9:8], 8'd0};
              if (current_data[5:0] != 6'd0) begin
                close_section = 1'b0;
                load_hits = 1'b1;
                state_next = HITS;
              end
            end else begin
              emit_data = {current, frame_number[7:0], 6'd0, 5'd0, 1'b1, 2'b00, 8'd0};
              cut_section = 1'b1;
            end
          end
        end
      end
      HITS: begin
        if (current_cut) begin
          emit = 1'b1;
          emit_data = eoc_pkg::FILLER_WORD;
          cut_section = 1'b1;
        end else if (current_valid) begin
          emit = 1'b1;
          emit_data = current_data;
          fifo_pop[current] = 1'b1;
        end
        if (emit && remaining == 6'd1) begin
          close_section = 1'b1;
          state_next = SECTION;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (!advance) begin
      state_next = state;
      emit = 1'b0;
      fifo_pop = 4'h0;
      open_frame = 1'b0;
      close_section = 1'b0;
      cut_section = 1'b0;
      load_hits = 1'b0;
      pop = 1'b0;
    end
  end

  assign trailer_taken = pop;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= 2'd0;
      present <= 4'h0;
      done <= 4'h0;
      truncated <= 4'h0;
      remaining <= 6'd0;
      word_count <= 8'd0;
    end else if (clear) begin
      state <= IDLE;
      current <= 2'd0;
      present <= 4'h0;
      done <= 4'h0;
      truncated <= 4'h0;
      remaining <= 6'd0;
      word_count <= 8'd0;
    end else begin
      state <= state_next;
      if (open_frame) begin
        current <= lowest(open_present);
        present <= open_present;
        done <= 4'h0;
        truncated <= open_truncated;
        word_count <= 8'd1;
      end else begin
        if (close_section) begin
          current <= lowest(pending & ~current_mask);
        end
        // a quadrant isolated before its section ends is truncated
        truncated <= truncated | (pending & ~live) | (current_mask & {4{cut_section}});
        if (close_section) begin
          done <= done | current_mask;
        end
        if (emit) begin
          word_count <= word_count + 8'd1;
        end
      end
      if (load_hits) begin
        remaining <= current_data[5:0];
      end else if (state == HITS && emit) begin
        remaining <= remaining - 6'd1;
      end
    end
  end

  // frame number, taken at the header
  eoc_clock_gate u_frame_number_gate (
    .clk        (clk),
    .enable     (~rst_n | ((state == IDLE) & head_valid)),
    .test_enable(scan_en),
    .gated_clk  (frame_number_clock)
  );

  always_ff @(posedge frame_number_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= 12'd0;
    end else if (!clear && open_frame) begin
      frame_number <= head_number;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else if (clear) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else if (advance) begin
      word_valid <= emit;
      word_first <= emit_first;
      word_last <= emit_last;
    end
  end

  // An idle builder with no word out emits nothing and would load zeros
  // over zeros, so the data word is clocked only outside that state.
  assign word_load = clear | word_valid | head_valid | (state != IDLE);

  eoc_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (~rst_n | word_load),
    .test_enable(scan_en),
    .gated_clk  (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= 32'd0;
    end else if (clear) begin
      word_data <= 32'd0;
    end else if (advance) begin
      word_data <= emit_data;
    end
  end

endmodule
