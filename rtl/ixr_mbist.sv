// Memory BIST sequencer: lane engines and a March C- engine for the history SRAMs.
module ixr_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // REQUEST FROM THE TAP
  input  logic             request,          // test clock domain, four-phase level
  output logic             done,
  output logic [15:0]      fail,

  // QUIET CONDITIONS
  input  logic             dispatch_loading,
  input  logic [3:0]       lane_owned,
  input  logic [3:0]       lane_idle,
  input  logic             detector_busy,
  output logic             hold,
  output logic             running,
  output logic             history_restart,
  output logic             event_done,

  // LANE ENGINES
  output logic [3:0]       lane_start,
  input  logic [3:0]       lane_done,
  input  logic [3:0][2:0]  lane_fail,

  // HISTORY SRAMS
  output logic             bist_mode,
  output logic             bist_enable,
  output logic             bist_write,
  output logic [8:0]       bist_address,
  output logic [31:0]      bist_write_data,
  input  logic [3:0][31:0] history_read
);

  import ixr_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    RUN,
    REPORT,
    DONE,
    UNWIND
  } sequence_state_t;

  typedef enum logic [2:0] {
    MARCH_IDLE,
    MARCH_ENTER,
    MARCH_SETTLE,
    MARCH_OPERATE,
    MARCH_DRAIN,
    MARCH_LEAVE,
    MARCH_FINISH
  } march_state_t;

  // REQUEST
  logic request_sync;
  logic armed;
  logic [1:0] settle;

  ixr_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // SEQUENCE
  // A run starts only on a request seen high after it was seen low since
  // the core's reset, so neither reset alone can start one. The synchronizer
  // reads low for two cycles after reset, so those cycles do not arm it.
  sequence_state_t state;
  march_state_t march_state;
  logic quiet;
  logic march_done;

  assign quiet = !dispatch_loading && (lane_owned == 4'd0) && (&lane_idle) && !detector_busy;
  assign march_done = (march_state == MARCH_FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      settle <= '0;
      done <= 1'b0;
      lane_start <= '0;
      history_restart <= 1'b0;
      event_done <= 1'b0;
    end else begin
      history_restart <= 1'b0;
      event_done <= 1'b0;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end else if (!request_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (armed && request_sync) begin
            armed <= 1'b0;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (quiet) begin
            lane_start <= 4'hF;
            state <= RUN;
          end
        end
        RUN: begin
          if (march_done && (&lane_done)) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          done <= 1'b1;
          history_restart <= 1'b1;
          event_done <= 1'b1;
          state <= DONE;
        end
        DONE: begin
          if (!request_sync) begin
            lane_start <= '0;
            state <= UNWIND;
          end
        end
        UNWIND: begin
          if (lane_done == 4'd0) begin
            done <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // The hold lasts until the request is seen low and the lanes have dropped
  // their done, so no sweep starts while a lane still holds its BIST result.
  assign hold = (state != IDLE);
  assign running = (state == HOLD) || (state == RUN) || (state == REPORT);

  // MARCH C- ON THE HISTORY SRAMS
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic [2:0] element;
  logic [8:0] address;
  logic second_operation;
  logic [1:0] wait_count;
  logic element_down;
  logic element_end;
  logic read_value;
  logic write_value;
  logic issue_read;
  logic issue_write;
  logic step_address;

  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_end = element_down ? (address == 9'd0) : (address == 9'(WORDS - 1));
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  always_comb begin
    issue_read = 1'b0;
    issue_write = 1'b0;
    step_address = 1'b0;
    if (march_state == MARCH_OPERATE) begin
      case (element)
        3'd0: begin
          issue_write = 1'b1;
          step_address = 1'b1;
        end
        3'd5: begin
          issue_read = 1'b1;
          step_address = 1'b1;
        end
        default: begin
          issue_read = !second_operation;
          issue_write = second_operation;
          step_address = second_operation;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_state <= MARCH_IDLE;
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
      wait_count <= '0;
    end else begin
      case (march_state)
        MARCH_IDLE: begin
          if ((state == HOLD) && quiet) begin
            wait_count <= '0;
            march_state <= MARCH_ENTER;
          end
        end
        MARCH_ENTER: begin
          march_state <= MARCH_SETTLE;
        end
        MARCH_SETTLE: begin
          element <= '0;
          address <= '0;
          second_operation <= 1'b0;
          march_state <= MARCH_OPERATE;
        end
        MARCH_OPERATE: begin
          if (element != 3'd0 && element != 3'd5) begin
            second_operation <= !second_operation;
          end
          if (step_address) begin
            if (element_end) begin
              if (element == 3'd5) begin
                wait_count <= '0;
                march_state <= MARCH_DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 9'(WORDS - 1) : 9'd0;
              end
            end else if (element_down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        MARCH_DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            march_state <= MARCH_LEAVE;
          end
        end
        MARCH_LEAVE: begin
          march_state <= MARCH_FINISH;
        end
        MARCH_FINISH: begin
          if (state != RUN) begin
            march_state <= MARCH_IDLE;
          end
        end
        default: march_state <= MARCH_IDLE;
      endcase
    end
  end

  // The mode flop takes the reset at the clock edge, one cycle after the
  // enables have dropped, so a core reset during a run keeps the macro's
  // rule of no access next to an A_BIST_EN change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else if (march_state == MARCH_ENTER) begin
      bist_mode <= 1'b1;
    end else if (march_state == MARCH_LEAVE) begin
      bist_mode <= 1'b0;
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
    end else begin
      bist_enable <= issue_read || issue_write;
      bist_write <= issue_write;
      bist_address <= address;
    end
  end

  // The word loads only when it differs from write_value, since in every other
  // cycle a load would store the value already held. The whole word is compared,
  // because a scan shift can leave its bits unequal.
  logic write_data_clk;

  ixr_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(bist_write_data != {32{write_value}}),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write_data <= '0;
    end else begin
      bist_write_data <= {32{write_value}};
    end
  end

  // COMPARE
  // Read data reaches the registers at the macros two cycles after the
  // operation registers, so the expected value follows the same delay.
  logic [2:0] check;
  logic [2:0] expect_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expect_one <= '0;
    end else begin
      check <= {check[1:0], issue_read};
      expect_one <= {expect_one[1:0], read_value};
    end
  end

  // RESULTS
  // Fail bits have no reset, so a core reset drops done and leaves the
  // results unchanged. A new run clears them.
  logic fail_clear;
  logic fail_lanes;
  logic fail_clk;

  assign fail_clear = (state == IDLE) && armed && request_sync;
  assign fail_lanes = (state == RUN) && march_done && (&lane_done);

  ixr_clock_gate u_fail_gate (
    .clk(clk),
    .enable(fail_clear || check[2] || fail_lanes),
    .scan_en(scan_en),
    .gated_clk(fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (fail_clear) begin
      fail <= '0;
    end else begin
      if (check[2]) begin
        for (int j = 0; j < LANES; j++) begin
          if (history_read[j] != {32{expect_one[2]}}) begin
            fail[12 + j] <= 1'b1;
          end
        end
      end
      if (fail_lanes) begin
        fail[11:0] <= lane_fail;
      end
    end
  end

endmodule
