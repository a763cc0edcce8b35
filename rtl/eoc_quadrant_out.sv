module eoc_quadrant_out #(
  parameter int N_CONTEXTS = eoc_pkg::N_CONTEXTS_DEFAULT
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // trigger at the quadrant stage
  input  logic                            trig_valid,
  input  logic [7:0]                      trig_tag,
  output logic                            alloc_valid,
  output logic [2:0]                      alloc_context,

  // contexts
  input  logic [N_CONTEXTS-1:0]           context_ready,
  input  logic [N_CONTEXTS-1:0][3:0][3:0] context_count,
  input  logic [N_CONTEXTS-1:0]           context_overflow,
  input  logic [N_CONTEXTS-1:0]           buffer_overflow,
  input  logic [N_CONTEXTS-1:0][31:0]     context_word,
  output logic                            drain_valid,
  output logic [2:0]                      drain_context,
  output logic [1:0]                      drain_region,
  output logic [2:0]                      drain_index,

  // stream
  input  logic                            out_ready,
  output logic                            out_valid,
  output logic [31:0]                     out_data,
  output logic                            out_start
);

  localparam int ORDER_DEPTH = eoc_pkg::TRIGGER_QUEUE_DEPTH;
  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WAIT,
    DRAIN_START,
    DRAIN_HITS
  } drain_state_t;

  typedef struct packed {
    logic       no_context;
    logic [2:0] context_id;
    logic [7:0] tag;
  } order_t;

  // allocation and order queue
  logic [N_CONTEXTS-1:0] busy;
  logic                  context_free;
  logic [2:0]            free_context;
  order_t                order_queue [ORDER_DEPTH];
  logic [2:0]            order_write;
  logic [2:0]            order_read;
  logic [3:0]            order_count;
  logic                  order_push;
  logic                  order_pop;
  logic                  release_context;

  // drain sequencer
  drain_state_t          state;
  order_t                current;
  logic [3:0][3:0]       current_count;
  logic                  current_context_overflow;
  logic                  current_buffer_overflow;
  logic [5:0]            hit_total;
  logic [1:0]            region;
  logic [2:0]            index;
  logic                  last_in_region;
  logic [3:0]            later_regions;
  logic [1:0]            next_region;
  logic                  credit;
  logic [2:0]            reserved;
  logic                  issue;
  logic                  issue_start;
  logic [31:0]           start_word;

  // word pipeline and output
  logic                  pick_valid;
  logic                  pick_start;
  logic [31:0]           pick_start_word;
  logic                  word_valid;
  logic                  word_start;
  logic [2:0]            word_context;
  logic [31:0]           word_data;
  logic [32:0]           fifo [FIFO_DEPTH];
  logic [1:0]            fifo_write;
  logic [1:0]            fifo_read;
  logic [2:0]            fifo_count;
  logic                  fifo_pop;
  logic                  ready_q;

  // selected context
  logic                  head_ready;
  logic [3:0][3:0]       head_count;
  logic                  head_context_overflow;
  logic                  head_buffer_overflow;
  logic [31:0]           selected_word;

  // first free context
  always_comb begin
    context_free = 1'b0;
    free_context = 3'd0;
    for (int c = N_CONTEXTS - 1; c >= 0; c--) begin
      if (!busy[c]) begin
        context_free = 1'b1;
        free_context = 3'(c);
      end
    end
  end

  assign alloc_valid = order_push & context_free;
  assign alloc_context = free_context;
  assign order_push = trig_valid & (order_count != 4'(ORDER_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int c = 0; c < N_CONTEXTS; c++) begin
        if (alloc_valid && (free_context == 3'(c))) begin
          busy[c] <= 1'b1;
        end else if (release_context && (current.context_id == 3'(c))) begin
          busy[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 3'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + 4'(order_push) - 4'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_queue[order_write].no_context <= ~context_free;
      order_queue[order_write].context_id <= free_context;
      order_queue[order_write].tag <= trig_tag;
    end
  end

  always_comb begin
    head_ready = 1'b0;
    head_count = '0;
    head_context_overflow = 1'b0;
    head_buffer_overflow = 1'b0;
    selected_word = '0;
    for (int c = 0; c < N_CONTEXTS; c++) begin
      if (current.context_id == 3'(c)) begin
        head_ready = context_ready[c];
        head_count = context_count[c];
        head_context_overflow = context_overflow[c];
        head_buffer_overflow = buffer_overflow[c];
      end
      if (word_context == 3'(c)) begin
        selected_word = context_word[c];
      end
    end
  end

  // drain sequencer: start word, then hits of regions 0 to 3
  assign credit = reserved != 3'(FIFO_DEPTH);
  assign order_pop = (state == DRAIN_IDLE) & (order_count != 4'd0);
  assign hit_total = 6'(current_count[0]) + 6'(current_count[1]) + 6'(current_count[2]) + 6'(current_count[3]);
  assign start_word = {current.tag, 13'd0, 1'b0, current_buffer_overflow, current_context_overflow, 2'd0, hit_total};
  assign issue_start = (state == DRAIN_START) & credit;
  assign issue = issue_start | ((state == DRAIN_HITS) & credit);
  assign last_in_region = ({1'b0, index} + 4'd1) >= current_count[region];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      later_regions[r] = (2'(r) > region) & (current_count[r] != 4'd0);
    end
    next_region = region;
    for (int r = 3; r >= 0; r--) begin
      if (later_regions[r]) begin
        next_region = 2'(r);
      end
    end
  end

  assign release_context = ~current.no_context & ((issue_start & (hit_total == 6'd0)) | ((state == DRAIN_HITS) & credit & last_in_region & (later_regions == 4'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (order_pop) begin
            state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (current.no_context || head_ready) begin
            state <= DRAIN_START;
          end
        end
        DRAIN_START: begin
          if (credit) begin
            state <= (hit_total == 6'd0) ? DRAIN_IDLE : DRAIN_HITS;
          end
        end
        default: begin
          if (credit && last_in_region && (later_regions == 4'd0)) begin
            state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      DRAIN_IDLE: begin
        if (order_pop) begin
          current <= order_queue[order_read];
        end
      end
      DRAIN_WAIT: begin
        if (current.no_context) begin
          current_count <= '0;
          current_context_overflow <= 1'b1;
          current_buffer_overflow <= 1'b0;
        end else begin
          current_count <= head_count;
          current_context_overflow <= head_context_overflow;
          current_buffer_overflow <= head_buffer_overflow;
        end
        region <= 2'd0;
        index <= 3'd0;
      end
      DRAIN_START: begin
        // the first non-empty region is taken together with the start word
        if (credit && (current_count[0] == 4'd0)) begin
          region <= next_region;
        end
      end
      default: begin
        if (credit) begin
          if (last_in_region) begin
            region <= next_region;
            index <= 3'd0;
          end else begin
            index <= index + 3'd1;
          end
        end
      end
    endcase
  end

  // request to the contexts, one word per cycle while the FIFO has room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      drain_valid <= issue & ~issue_start;
      pick_valid <= issue;
    end
    drain_context <= current.context_id;
    drain_region <= region;
    drain_index <= index;
    pick_start <= issue_start;
    // every edge: follows the sum of the counts, too deep for a change test
    pick_start_word <= start_word;
  end

  // The request and the context's word register add two cycles, so FIFO
  // room is reserved when a word is requested.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(fifo_pop);
    end
  end

  // output FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pick_valid;
    end
    word_start <= pick_start;
    word_context <= drain_context;
    // every edge: copy of the start word a cycle later
    word_data <= pick_start_word;
  end

  assign fifo_pop = ready_q & (fifo_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (word_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(word_valid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      fifo[fifo_write] <= {word_start, word_start ? word_data : selected_word};
    end
  end

  // pins
  always_ff @(posedge clk) begin
    ready_q <= out_ready;
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fifo_pop;
    end
    if (fifo_pop) begin
      out_start <= fifo[fifo_read][32];
      out_data <= fifo[fifo_read][31:0];
    end
  end

endmodule
