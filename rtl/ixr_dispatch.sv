// Sweep dispatcher: input policing, round-robin to the lanes and configuration words.
module ixr_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SAMPLE INPUT
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sof,
  output logic        rx_ready,

  // CONFIGURATION AND CONTROL
  input  logic        config_valid,
  input  logic [31:0] code_lo,
  input  logic [31:0] code_hi,
  input  logic [31:0] thresholds,
  input  logic        bist_hold,
  input  logic [3:0]  lane_idle,
  input  logic [3:0]  down_ready,       // registered copies of the lanes' ready
  input  logic [3:0]  released,         // last output word of a lane forwarded
  input  logic        detect_start,     // the detector took the first word of a magnitude stream
  input  logic        detector_busy,    // the detector works on a sweep (not waiting for a header)

  // TO THE LANE DOWN PORTS
  output logic        out_valid,
  output logic [1:0]  out_lane,
  output logic [31:0] out_data,
  output logic        out_sof,
  output logic        out_last,

  // STATE AND EVENTS
  output logic [3:0]  owned,
  output logic        loading,
  output logic        busy,
  output logic        history_mark,     // restart the detector's history count
  output logic        event_headless,
  output logic        event_short,
  output logic        event_long
);

  import ixr_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    SAMPLES,
    PAD,
    CONFIG
  } dispatch_state_t;

  // INPUT REGISTER
  logic [31:0] rx_data_q;
  logic rx_sof_q;
  logic rx_taken_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_taken_q <= 1'b0;
    end else begin
      rx_taken_q <= rx_valid & rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
    rx_sof_q <= rx_sof;
  end

  // SWEEP STATE
  // A word taken at rx is sent on or dropped in the next cycle. rx_ready
  // guarantees that the lane can take it then, so nothing here waits.
  dispatch_state_t state;
  logic [1:0] next_lane;
  logic [1:0] lane;
  logic [1:0] config_index;
  logic [9:0] sample_count;
  logic after_sweep;                    // the last sweep ended at its 1,024th sample
  logic [3:0] lane_free;
  logic start;
  logic pass;
  logic drop;
  logic early_sof;
  logic bist_pad;
  logic send;
  logic sweep_end;
  logic detect_pending;

  assign lane_free = ~owned & lane_idle & down_ready;

  assign start = (state == IDLE) && rx_taken_q && rx_sof_q;
  assign drop = (state == IDLE) && rx_taken_q && !rx_sof_q;
  assign pass = (state == SAMPLES) && rx_taken_q && !rx_sof_q;
  assign early_sof = (state == SAMPLES) && rx_taken_q && rx_sof_q;
  assign bist_pad = (state == SAMPLES) && bist_hold && !rx_ready && !rx_taken_q;

  always_comb begin
    case (state)
      IDLE:    send = start;
      SAMPLES: send = pass;
      default: send = 1'b1;
    endcase
  end

  assign sweep_end = send && (state != CONFIG) && (sample_count == 10'(CELLS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_lane <= '0;
      lane <= '0;
      config_index <= '0;
      sample_count <= '0;
      after_sweep <= 1'b0;
    end else begin
      if (send && (state != CONFIG)) begin
        sample_count <= sample_count + 10'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= SAMPLES;
            lane <= next_lane;
            next_lane <= next_lane + 2'd1;
            after_sweep <= 1'b0;
          end
        end
        SAMPLES: begin
          if (early_sof || bist_pad) begin
            state <= PAD;
          end else if (sweep_end) begin
            state <= CONFIG;
            after_sweep <= 1'b1;
          end
        end
        PAD: begin
          if (sweep_end) begin
            state <= CONFIG;
          end
        end
        CONFIG: begin
          config_index <= config_index + 2'd1;
          if (config_index == 2'd2) begin
            config_index <= '0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // DETECTOR PACING
  // A sweep starts only once the detector has begun the sweep before it. With
  // sweeps offered back to back after a reset, the lanes' first compressions
  // would otherwise queue behind one another at the detector, and the fourth
  // lane's window would run past four sweep periods.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_pending <= 1'b0;
    end else if (start) begin
      detect_pending <= 1'b1;
    end else if (detect_start) begin
      detect_pending <= 1'b0;
    end
  end

  // LANE OWNERSHIP
  // A lane is owned from its sample 0 until the collector has forwarded its
  // last output word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (start && (next_lane == 2'(i))) begin
          owned[i] <= 1'b1;
        end else if (released[i]) begin
          owned[i] <= 1'b0;
        end
      end
    end
  end

  // CONFIGURATION WORDS
  // The configuration is read once, when the sweep starts, and follows the
  // sweep's last sample.
  logic config_clk;
  logic [31:0] config_h0;
  logic [31:0] config_h1;
  logic [31:0] config_h2;

  ixr_clock_gate u_config_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_h0 <= '0;
      config_h1 <= '0;
      config_h2 <= '0;
    end else begin
      config_h0 <= thresholds;
      config_h1 <= code_lo;
      config_h2 <= code_hi;
    end
  end

  // HISTORY RESTART AFTER THE RESET CODE
  // A sweep dispatched with a code that is not all zeros, right after a sweep
  // under the all-zero reset code, restarts the detector's history count: the
  // history then holds no magnitudes compressed under a code that the front end
  // did not send. The mark is decided when the sweep starts, from the same code
  // words that the configuration load takes, and is held one deep. The pacing
  // rule lets a sweep start only once the detector has begun the sweep before
  // it, so at most one dispatched sweep is ahead of the detector. The detector
  // takes the mark in a cycle in which it waits for a header, which comes after
  // the sweep before has advanced the count and before the marked sweep begins.
  logic code_real;
  logic code_real_last;                 // the last sweep started with a code that is not all zeros
  logic restart_mark;

  assign code_real = |{code_hi, code_lo};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_real_last <= 1'b0;
      restart_mark <= 1'b0;
    end else if (start) begin
      code_real_last <= code_real;
      restart_mark <= code_real && !code_real_last;
    end else if (!detector_busy) begin
      restart_mark <= 1'b0;
    end
  end

  assign history_mark = restart_mark && !detector_busy;

  // OUTPUT
  assign out_valid = send;
  assign out_lane = (state == IDLE) ? next_lane : lane;
  assign out_sof = start;
  assign out_last = (state == CONFIG) && (config_index == 2'd2);

  always_comb begin
    case (state)
      CONFIG: begin
        case (config_index)
          2'd0:    out_data = config_h0;
          2'd1:    out_data = config_h1;
          default: out_data = config_h2;
        endcase
      end
      PAD:     out_data = '0;
      default: out_data = rx_data_q;
    endcase
  end

  // INPUT READY
  // While a sweep is open rx_ready looks at this cycle's offer, so that it
  // falls right after the word that closes the sweep (its 1,024th sample or
  // an early sof). Between sweeps it rises only when the next sof can go
  // straight to its lane.
  logic sweep_open;
  logic final_sample;
  logic between_ready;

  assign sweep_open = start || ((state == SAMPLES) && !early_sof && !sweep_end);
  assign final_sample = (state == SAMPLES) && (sample_count == (rx_taken_q ? 10'(CELLS - 2) : 10'(CELLS - 1)));
  assign between_ready = (state == IDLE) && !start && lane_free[next_lane] && !detect_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else if (!config_valid || bist_hold) begin
      rx_ready <= 1'b0;
    end else if (sweep_open) begin
      rx_ready <= !(rx_valid && rx_ready && (rx_sof || final_sample));
    end else begin
      rx_ready <= between_ready;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_headless <= 1'b0;
      event_short <= 1'b0;
      event_long <= 1'b0;
    end else begin
      event_headless <= drop && !after_sweep;
      event_short <= early_sof || bist_pad;
      event_long <= drop && after_sweep;
    end
  end

  assign loading = (state != IDLE);

  // A word can be taken in any cycle with rx_ready high, including the first
  // cycle of a BIST hold, so BIST waits until rx_ready is low and the input
  // register is empty.
  assign busy = (state != IDLE) || rx_taken_q || rx_ready;

  // NO WORD WAITS
  through_check: assert property (@(posedge clk) disable iff (!rst_n) rx_taken_q |-> ((state == IDLE) || (state == SAMPLES)))
    else $error("word taken at rx while the dispatcher could not pass it on");

  link_check: assert property (@(posedge clk) disable iff (!rst_n) out_valid |-> down_ready[out_lane])
    else $error("word sent to a lane whose ready is low");

  start_check: assert property (@(posedge clk) disable iff (!rst_n) start |-> (lane_free[next_lane] && !detect_pending))
    else $error("sweep started on a busy lane or ahead of the detector");

  mark_check: assert property (@(posedge clk) disable iff (!rst_n) start |-> !restart_mark)
    else $error("sweep started while the mark of the sweep before was not taken");

endmodule
