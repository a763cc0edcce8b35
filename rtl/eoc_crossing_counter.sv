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
  output logic [11:0] trigger_number,
  input  logic        scan_en
);

  logic        count_reset_sample;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [11:0] count_next;
  logic        align_now;
  logic        running;
  logic        crossing_begins;
  logic        crossing_first;
  logic        reset_seen;
  logic [11:0] crossing_id;
  logic [11:0] crossing_id_last;
  logic        id_reset_pending;
  logic        requested;
  logic        open;
  logic        take;
  logic        free_one;
  logic        free_two;
  logic        push_enable;
  logic        lost_enable;
  logic [3:0]  send_enable;
  logic [11:0] number_now;
  logic [3:0]  quiet;
  logic        cfg_update;
  logic [7:0]  enabled_crossings [4];
  logic [7:0]  enabled_crossings_now [4];
  logic [7:0]  eligible_above;
  logic [3:0]  eligible;
  logic [3:0]  sent;
  logic        count_clock;
  logic        crossing_clock;
  logic        age_clock;
  logic        cfg_clock;
  logic        number_clock;

  // count reset input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_reset_sample <= 1'b0;
    end else begin
      count_reset_sample <= ttc_count_reset;
    end
  end

  // The trigger logic works on the port cycle y at the pins, while the phase
  // and count registers hold port cycle y+3, so that the channel register
  // puts C(y+2) on the quadrant pins. The count reset of port cycle 0 is seen
  // in cycle 1, which loads port cycle 5, the first of crossing 1.
  assign align_now = ~aligned & count_reset_sample;
  assign running = aligned | align_now;

  always_comb begin
    phase_next = phase + 2'd1;
    count_next = bx_count;
    if (align_now) begin
      phase_next = 2'd0;
      count_next = 12'd1;
    end else if (aligned && phase == 2'd3) begin
      count_next = bx_count + 12'd1;
    end
  end

  assign odd_phase_next = phase_next[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase <= 2'd0;
      bx_start <= 1'b0;
      crossing_begins <= 1'b0;
    end else begin
      aligned <= running;
      phase <= phase_next;
      bx_start <= running & (phase_next == 2'd0);
      crossing_begins <= running & (phase_next == 2'd3);
    end
  end

  // crossing count, clocked at alignment and once per crossing
  eoc_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (~rst_n | (align_now | (aligned & (phase == 2'd3)))),
    .test_enable(scan_en),
    .gated_clk  (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      bx_count <= 12'd0;
    end else begin
      bx_count <= count_next;
    end
  end

  // port cycle 1 opens crossing 0
  assign crossing_first = crossing_begins | align_now;

  // crossing id, cleared at the boundary after a count reset
  assign reset_seen = id_reset_pending | count_reset_sample;

  always_comb begin
    crossing_id = crossing_id_last;
    if (crossing_first) begin
      crossing_id = reset_seen ? 12'd0 : crossing_id_last + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_reset_pending <= 1'b0;
    end else if (running) begin
      id_reset_pending <= reset_seen & ~crossing_first;
    end
  end

  // The id and its copy in the acceptance register change only when a
  // crossing opens.
  eoc_clock_gate u_crossing_gate (
    .clk        (clk),
    .enable     (~rst_n | crossing_first),
    .test_enable(scan_en),
    .gated_clk  (crossing_clock)
  );

  always_ff @(posedge crossing_clock or negedge rst_n) begin
    if (!rst_n) begin
      crossing_id_last <= 12'd0;
    end else if (running) begin
      crossing_id_last <= crossing_id;
    end
  end

  // Queue space is sampled a cycle early. A push in the acceptance register
  // is not counted there yet, so it asks for two free entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_one <= 1'b1;
      free_two <= 1'b1;
    end else begin
      free_one <= queue_free_one;
      free_two <= queue_free_two;
    end
  end

  assign take = (push ? free_two : free_one) & ~bist_force;

  // first request of a crossing
  assign open = running & (crossing_first | ~(requested | push | lost));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 1'b0;
    end else begin
      requested <= ~crossing_first & (requested | push | lost);
    end
  end

  // Crossings since each quadrant was enabled, counting the current one. The
  // ages move only when a crossing opens or a quadrant is not live.
  eoc_clock_gate u_age_gate (
    .clk        (clk),
    .enable     (~rst_n | (running & (crossing_first | ~(&live)))),
    .test_enable(scan_en),
    .gated_clk  (age_clock)
  );

  for (genvar q = 0; q < 4; q++) begin : enable_age
    always_comb begin
      enabled_crossings_now[q] = enabled_crossings[q];
      if (!live[q]) begin
        enabled_crossings_now[q] = 8'd0;
      end else if (crossing_first && enabled_crossings[q] != 8'hFF) begin
        enabled_crossings_now[q] = enabled_crossings[q] + 8'd1;
      end
    end

    always_ff @(posedge age_clock or negedge rst_n) begin
      if (!rst_n) begin
        enabled_crossings[q] <= 8'd0;
      end else if (running) begin
        enabled_crossings[q] <= enabled_crossings_now[q];
      end
    end

    assign eligible[q] = enabled_crossings_now[q] > eligible_above;
  end

  assign sent = live & eligible;

  // Matching settings change only at a crossing boundary and never within
  // eight cycles after an accepted trigger. A trigger sampled in the cycle of
  // the change takes the new settings, but its quadrants were chosen with
  // the old latency.
  assign cfg_update = quiet[3] & ~push & (~aligned | crossing_begins);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 4'hF;
    end else begin
      if (push) begin
        quiet <= 4'd0;
      end else if (quiet != 4'hF) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  eoc_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (~rst_n | cfg_update),
    .test_enable(scan_en),
    .gated_clk  (cfg_clock)
  );

  always_ff @(posedge cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_latency <= 7'd40;
      cfg_window <= 3'd4;
      eligible_above <= 8'd41;
    end else begin
      cfg_latency <= latency;
      cfg_window <= window;
      eligible_above <= {1'b0, latency} + 8'd1;
    end
  end

  // Only these gates lie between the ttc_trigger pin and the acceptance
  // register, to meet the port's input budget.
  assign push_enable = open & take;
  assign lost_enable = open & ~take;
  assign send_enable = {4{push_enable}} & sent;
  assign number_now = trigger_number + {11'd0, push};

  // acceptance register
  // every edge: the strobes and the mask follow the trigger pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 4'h0;
      push <= 1'b0;
      push_mask <= 4'h0;
      lost <= 1'b0;
    end else begin
      trig_valid <= {4{ttc_trigger}} & send_enable;
      push <= ttc_trigger & push_enable;
      lost <= ttc_trigger & lost_enable;
      push_mask <= sent;
    end
  end

  // The trigger number and its copies load the same value in every cycle
  // without a push, so they are clocked by push alone.
  eoc_clock_gate u_number_gate (
    .clk        (clk),
    .enable     (~rst_n | push),
    .test_enable(scan_en),
    .gated_clk  (number_clock)
  );

  always_ff @(posedge number_clock or negedge rst_n) begin
    if (!rst_n) begin
      trig_tag <= 8'd0;
      push_number <= 12'd0;
      trigger_number <= 12'd0;
    end else begin
      trig_tag <= number_now[7:0];
      push_number <= number_now;
      trigger_number <= number_now;
    end
  end

  always_ff @(posedge crossing_clock or negedge rst_n) begin
    if (!rst_n) begin
      push_crossing <= 12'd0;
    end else begin
      push_crossing <= crossing_id;
    end
  end

endmodule
