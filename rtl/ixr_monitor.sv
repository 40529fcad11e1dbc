// Performance counters, activity and status events, with their snapshot to the AHB side.
module ixr_monitor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // LANE TRAFFIC AT THE HUB PORT REGISTERS
  input  logic [3:0][3:0] lane_status,
  input  logic [3:0]      window_start,     // first down word sent to the lane
  input  logic [3:0]      up_valid,
  input  logic [3:0]      up_kind,
  input  logic [3:0]      up_sof,
  input  logic [3:0]      up_last,
  input  logic [3:0]      lane_owned,
  input  logic [3:0]      released,

  // UNIT STATE AND EVENTS
  input  logic            dispatch_loading,
  input  logic            detector_busy,
  input  logic            history_full,
  input  logic            bist_running,
  input  logic            sweep_sent,
  input  logic            event_headless,
  input  logic            event_short,
  input  logic            event_long,
  input  logic            event_bist_done,

  // SNAPSHOT TO THE AHB SIDE
  output logic            snapshot_request,
  input  logic            snapshot_ack,     // AHB clock domain
  output logic [15:0]     held_sweeps,
  output logic [15:0]     held_cap_count,
  output logic [19:0]     held_window_max,
  output logic [15:0]     held_iteration_max,
  output logic [7:0]      held_iterations_last,
  output logic [11:0]     held_activity,
  output logic [4:0]      held_events
);

  import ixr_pkg::*;

  logic [3:0] lane_idle;
  logic [3:0] iteration_pulse;
  logic [3:0] beyond_cap_pulse;
  logic [3:0] refill;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_idle[i] = lane_status[i][0];
      iteration_pulse[i] = lane_status[i][1];
      beyond_cap_pulse[i] = lane_status[i][2];
      refill[i] = lane_status[i][3];
    end
  end

  // SWEEPS AND CAP COUNT
  logic [15:0] sweeps;
  logic [15:0] cap_count;
  logic [2:0] cap_new;
  logic [16:0] cap_sum;

  assign cap_new = 3'(beyond_cap_pulse[0]) + 3'(beyond_cap_pulse[1]) + 3'(beyond_cap_pulse[2]) + 3'(beyond_cap_pulse[3]);
  assign cap_sum = {1'b0, cap_count} + 17'(cap_new);

  logic sweeps_clk;
  logic cap_clk;

  ixr_clock_gate u_sweeps_gate (
    .clk(clk),
    .enable(sweep_sent),
    .scan_en(scan_en),
    .gated_clk(sweeps_clk)
  );

  always_ff @(posedge sweeps_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps <= '0;
    end else begin
      sweeps <= sweeps + 16'd1;
    end
  end

  // The count loads only with a new pulse. Without one the saturating sum
  // equals the count, so every value and its cycle are as before.
  ixr_clock_gate u_cap_gate (
    .clk(clk),
    .enable(cap_new != 3'd0),
    .scan_en(scan_en),
    .gated_clk(cap_clk)
  );

  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_count <= '0;
    end else begin
      cap_count <= cap_sum[16] ? 16'hFFFF : cap_sum[15:0];
    end
  end

  // LANE WINDOWS AND ITERATIONS
  // Each lane's finished measurement waits in its own register until the
  // scan below compares it with the maximum, one lane a cycle.
  logic [3:0] window_active;
  logic [3:0][19:0] window_count;
  logic [3:0][19:0] window_result;
  logic [3:0] window_ready;
  logic [3:0] window_end;
  logic [3:0][15:0] iteration_count;
  logic [3:0][15:0] iteration_result;
  logic [3:0] iteration_ready;
  logic [3:0][7:0] iteration_number;
  logic [3:0] refill_last;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      window_end[i] = up_valid[i] && up_kind[i] && up_last[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= '0;
      window_count <= '0;
      refill_last <= '0;
    end else begin
      refill_last <= refill;
      for (int i = 0; i < LANES; i++) begin
        if (window_start[i]) begin
          window_active[i] <= 1'b1;
          window_count[i] <= 20'd1;
        end else if (window_end[i]) begin
          window_active[i] <= 1'b0;
        end else if (window_active[i] && (window_count[i] != '1)) begin
          window_count[i] <= window_count[i] + 20'd1;
        end
      end
    end
  end

  // Per-lane banks
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic refill_start;
    logic count_load;
    logic count_clk;
    logic number_clk;
    logic window_clk;
    logic iteration_clk;

    assign refill_start = refill[i] && !refill_last[i];
    assign count_load = refill_start || iteration_pulse[i] || (refill[i] && (iteration_count[i] != '1));

    ixr_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_load),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        iteration_count[i] <= '0;
      end else if (refill_start || iteration_pulse[i]) begin
        iteration_count[i] <= 16'd1;
      end else begin
        iteration_count[i] <= iteration_count[i] + 16'd1;
      end
    end

    ixr_clock_gate u_number_gate (
      .clk(clk),
      .enable(refill_start || iteration_pulse[i]),
      .scan_en(scan_en),
      .gated_clk(number_clk)
    );

    always_ff @(posedge number_clk or negedge rst_n) begin
      if (!rst_n) begin
        iteration_number[i] <= '0;
      end else if (refill_start) begin
        iteration_number[i] <= '0;
      end else begin
        iteration_number[i] <= iteration_number[i] + 8'd1;
      end
    end

    ixr_clock_gate u_window_gate (
      .clk(clk),
      .enable(window_end[i]),
      .scan_en(scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_result[i] <= '0;
      end else begin
        window_result[i] <= window_count[i];
      end
    end

    ixr_clock_gate u_iteration_gate (
      .clk(clk),
      .enable(iteration_pulse[i]),
      .scan_en(scan_en),
      .gated_clk(iteration_clk)
    );

    always_ff @(posedge iteration_clk or negedge rst_n) begin
      if (!rst_n) begin
        iteration_result[i] <= '0;
      end else begin
        iteration_result[i] <= iteration_count[i];
      end
    end
  end

  logic [1:0] scan_lane;
  logic [19:0] window_max;
  logic [15:0] iteration_max;
  logic [7:0] iterations_last;
  logic window_max_load;
  logic iteration_max_load;
  logic refill_end;
  logic window_max_clk;
  logic iteration_max_clk;
  logic last_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready <= '0;
      iteration_ready <= '0;
      scan_lane <= '0;
    end else begin
      scan_lane <= scan_lane + 2'd1;
      for (int i = 0; i < LANES; i++) begin
        if (window_end[i]) begin
          window_ready[i] <= 1'b1;
        end else if (scan_lane == 2'(i)) begin
          window_ready[i] <= 1'b0;
        end
        if (iteration_pulse[i]) begin
          iteration_ready[i] <= 1'b1;
        end else if (scan_lane == 2'(i)) begin
          iteration_ready[i] <= 1'b0;
        end
      end
    end
  end

  // MAXIMA AND LAST ITERATION COUNT
  assign window_max_load = window_ready[scan_lane] && (window_result[scan_lane] > window_max);
  assign iteration_max_load = iteration_ready[scan_lane] && (iteration_result[scan_lane] > iteration_max);
  assign refill_end = |(~refill & refill_last);

  ixr_clock_gate u_window_max_gate (
    .clk(clk),
    .enable(window_max_load),
    .scan_en(scan_en),
    .gated_clk(window_max_clk)
  );

  always_ff @(posedge window_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_max <= '0;
    end else begin
      window_max <= window_result[scan_lane];
    end
  end

  ixr_clock_gate u_iteration_max_gate (
    .clk(clk),
    .enable(iteration_max_load),
    .scan_en(scan_en),
    .gated_clk(iteration_max_clk)
  );

  always_ff @(posedge iteration_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration_max <= '0;
    end else begin
      iteration_max <= iteration_result[scan_lane];
    end
  end

  ixr_clock_gate u_last_gate (
    .clk(clk),
    .enable(refill_end),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations_last <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (!refill[i] && refill_last[i]) begin
          iterations_last <= iteration_number[i] + 8'(iteration_pulse[i]);
        end
      end
    end
  end

  // ACTIVITY
  // A lane outputs from the fall of its refill status, or, without a refill,
  // from its first output word.
  logic [3:0] outputting;
  logic [3:0] refill_fall;
  logic [11:0] activity;

  assign refill_fall = refill_last & ~refill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outputting <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if ((up_valid[i] && up_kind[i] && up_sof[i]) || refill_fall[i]) begin
          outputting[i] <= 1'b1;
        end else if (released[i]) begin
          outputting[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (outputting[i] || refill_fall[i]) begin
        activity[2 * i +: 2] = 2'd3;
      end else if (refill[i]) begin
        activity[2 * i +: 2] = 2'd2;
      end else if (lane_owned[i] || !lane_idle[i]) begin
        activity[2 * i +: 2] = 2'd1;
      end else begin
        activity[2 * i +: 2] = 2'd0;
      end
    end
    activity[8] = detector_busy;
    activity[9] = history_full;
    activity[10] = dispatch_loading;
    activity[11] = bist_running;
  end

  // EVENTS
  // Events collect here until a snapshot takes them.
  logic [4:0] events;
  logic [4:0] events_new;
  logic snapshot_capture;

  assign events_new = {event_bist_done, |beyond_cap_pulse, event_long, event_short, event_headless};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else if (snapshot_capture) begin
      events <= events_new;
    end else begin
      events <= events | events_new;
    end
  end

  // SNAPSHOT HANDSHAKE
  logic ack_sync;
  logic [1:0] settle;
  logic held_clk;

  ixr_sync #(.WIDTH(1)) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(snapshot_ack),
    .sync_out(ack_sync)
  );

  // No capture during a core reset and until the synchronizer shows the AHB
  // side's real acknowledge, since a request raised before the reset can
  // still be taken and must find the held values unchanged.
  assign snapshot_capture = (settle == 2'd3) && !snapshot_request && !ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_request <= 1'b1;
    end else if (ack_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  ixr_clock_gate u_held_gate (
    .clk(clk),
    .enable(snapshot_capture),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  // Held values have no reset and keep the last capture through a core reset.
  always_ff @(posedge held_clk) begin
    held_sweeps <= sweeps;
    held_cap_count <= cap_count;
    held_window_max <= window_max;
    held_iteration_max <= iteration_max;
    held_iterations_last <= iterations_last;
    held_activity <= activity;
    held_events <= events;
  end

endmodule
