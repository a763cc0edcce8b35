module eoc_crossing_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ttc_trigger,
  input  logic        ttc_count_reset,
  input  logic [3:0]  live,
  input  logic        bist_force,
  input  logic        queue_free_one,
  input  logic        queue_free_two,
  input  logic [6:0]  latency,
  input  logic [2:0]  window,
  output logic        aligned,
  output logic        odd_phase_next,
  output logic [11:0] bx_count,
  output logic        bx_start,
  output logic [3:0]  trig_valid,
  output logic [7:0]  trig_tag,
  output logic [6:0]  cfg_latency,
  output logic [2:0]  cfg_window,
  output logic        push,
  output logic [11:0] push_number,
  output logic [11:0] push_crossing,
  output logic [3:0]  push_mask,
  output logic        lost,
  output logic [11:0] trigger_number
);

  logic        trigger_sample;
  logic        count_reset_sample;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [11:0] count_next;
  logic        align_now;
  logic        crossing_begins;
  logic [11:0] crossing_id;
  logic [11:0] crossing_id_last;
  logic        id_reset_pending;
  logic        requested;
  logic        request;
  logic        first_request;
  logic        accept;
  logic        queue_ready;
  logic [3:0]  quiet;
  logic        cfg_update;
  logic [7:0]  enabled_crossings [4];
  logic [7:0]  enabled_crossings_now [4];
  logic [7:0]  eligible_above;
  logic [3:0]  eligible;
  logic [3:0]  sent;

  // ttc input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_sample <= 1'b0;
      count_reset_sample <= 1'b0;
    end else begin
      trigger_sample <= ttc_trigger;
      count_reset_sample <= ttc_count_reset;
    end
  end

  // The stage-1 phase and count run two cycles ahead of the port cycle, so the
  // sample registers, which hold port cycle t during t+1, see phase(t) = phase + 1.
  assign align_now = ~aligned & count_reset_sample;

  always_comb begin
    phase_next = phase + 2'd1;
    count_next = bx_count;
    if (align_now) begin
      phase_next = 2'd3;
      count_next = 12'd0;
    end else if (crossing_begins) begin
      count_next = bx_count + 12'd1;
    end
  end

  assign odd_phase_next = phase_next[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase <= 2'd0;
      bx_count <= 12'd0;
      bx_start <= 1'b0;
      crossing_begins <= 1'b0;
    end else begin
      aligned <= aligned | align_now;
      phase <= phase_next;
      bx_count <= count_next;
      bx_start <= (aligned | align_now) & (phase_next == 2'd0);
      crossing_begins <= (aligned | align_now) & (phase_next == 2'd3);
    end
  end

  // crossing id, cleared at the boundary after a count reset
  always_comb begin
    crossing_id = crossing_id_last;
    if (crossing_begins) begin
      crossing_id = id_reset_pending ? 12'd0 : crossing_id_last + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_id_last <= 12'd0;
      id_reset_pending <= 1'b0;
    end else if (align_now) begin
      crossing_id_last <= 12'd0;
      id_reset_pending <= 1'b1;
    end else if (aligned) begin
      crossing_id_last <= crossing_id;
      if (crossing_begins) begin
        id_reset_pending <= count_reset_sample;
      end else begin
        id_reset_pending <= id_reset_pending | count_reset_sample;
      end
    end
  end

  // A push in the acceptance register is counted at once, so a trigger in
  // the next cycle never finds a full queue reported free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_ready <= 1'b1;
    end else begin
      queue_ready <= accept ? queue_free_two : queue_free_one;
    end
  end

  // trigger acceptance, first request of a crossing
  assign request = aligned & trigger_sample;
  assign first_request = request & (crossing_begins | ~requested);
  assign accept = first_request & queue_ready & ~bist_force;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 1'b0;
    end else if (crossing_begins) begin
      requested <= request;
    end else begin
      requested <= requested | request;
    end
  end

  // crossings since each quadrant was enabled, counting the current one
  for (genvar q = 0; q < 4; q++) begin : enable_age
    always_comb begin
      enabled_crossings_now[q] = enabled_crossings[q];
      if (!live[q]) begin
        enabled_crossings_now[q] = 8'd0;
      end else if (crossing_begins && enabled_crossings[q] != 8'hFF) begin
        enabled_crossings_now[q] = enabled_crossings[q] + 8'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enabled_crossings[q] <= 8'd0;
      end else if (aligned) begin
        enabled_crossings[q] <= enabled_crossings_now[q];
      end
    end

    assign eligible[q] = enabled_crossings_now[q] > eligible_above;
  end

  assign eligible_above = {1'b0, cfg_latency} + 8'd1;
  assign sent = live & eligible;

  // Matching settings change only at a crossing boundary and never within
  // eight cycles after an accepted trigger, so they stay with the trigger.
  assign cfg_update = quiet[3] & ~accept & (~aligned | crossing_begins);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 4'hF;
      cfg_latency <= 7'd40;
      cfg_window <= 3'd4;
    end else begin
      if (accept) begin
        quiet <= 4'd0;
      end else if (quiet != 4'hF) begin
        quiet <= quiet + 4'd1;
      end
      if (cfg_update) begin
        cfg_latency <= latency;
        cfg_window <= window;
      end
    end
  end

  // acceptance register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 4'h0;
      trig_tag <= 8'd0;
      push <= 1'b0;
      push_number <= 12'd0;
      push_crossing <= 12'd0;
      push_mask <= 4'h0;
      lost <= 1'b0;
      trigger_number <= 12'd0;
    end else begin
      trig_valid <= {4{accept}} & sent;
      push <= accept;
      lost <= first_request & ~accept;
      trig_tag <= trigger_number[7:0];
      push_number <= trigger_number;
      push_crossing <= crossing_id;
      push_mask <= sent;
      trigger_number <= trigger_number + {11'd0, accept};
    end
  end

endmodule
