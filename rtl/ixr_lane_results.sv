// Result path: magnitude, estimate and threshold, and refill word packing.
module ixr_lane_results (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        drain_valid,
  input  logic [1:0]  drain_mode,
  input  logic [10:0] drain_base,    // first cell or sample of the block
  input  logic [9:0]  drain_end,     // last sample of the interval
  input  logic [3:0]  drain_index,   // pair within the block
  input  logic        drain_flush,
  input  logic [ixr_pkg::ACC_WIDTH-1:0] result_low_i,
  input  logic [ixr_pkg::ACC_WIDTH-1:0] result_low_q,
  input  logic [ixr_pkg::ACC_WIDTH-1:0] result_high_i,
  input  logic [ixr_pkg::ACC_WIDTH-1:0] result_high_q,
  input  logic [15:0] target_threshold,
  output logic        write_valid,
  output logic        write_refill,  // reconstructed memory, else estimate
  output logic [8:0]  write_word,
  output logic [63:0] write_data,
  output logic [1:0]  write_mask,
  output logic        push_valid,
  output logic [31:0] push_data,
  output logic        push_last,
  output logic        busy
);

  localparam int W = ixr_pkg::ACC_WIDTH;
  localparam logic [1:0] MODE_MAGNITUDE = 2'd0;
  localparam logic [1:0] MODE_ESTIMATE = 2'd1;
  localparam logic [1:0] MODE_REFILL = 2'd2;

  function automatic logic [15:0] saturate(input logic [W-1:0] value);
    if (!value[W-1] && (value[W-2:15] != '0)) begin
      return 16'h7FFF;
    end
    if (value[W-1] && (value[W-2:15] != '1)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [W-1:0] absolute(input logic [W-1:0] value);
    return value[W-1] ? W'(0) - value : value;
  endfunction

  function automatic logic [16:0] absolute16(input logic [15:0] value);
    return value[15] ? 17'd0 - {1'b1, value} : {1'b0, value};
  endfunction

  // STAGE 1: CAPTURE
  logic         first_valid;
  logic [1:0]   first_mode;
  logic [11:0]  first_cell;
  logic [9:0]   first_end;
  logic         first_flush;
  logic         first_start;
  logic         first_odd;
  logic [W-1:0] first_value [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_mode <= MODE_MAGNITUDE;
      first_cell <= '0;
      first_end <= '0;
      first_flush <= 1'b0;
      first_start <= 1'b0;
      first_odd <= 1'b0;
    end else begin
      first_valid <= drain_valid;
      first_mode <= drain_mode;
      first_cell <= {drain_base[10], drain_base} + {7'd0, drain_index, 1'b0};
      first_end <= drain_end;
      first_flush <= drain_flush;
      first_start <= (drain_index == 4'd0);
      first_odd <= drain_base[0];
    end
  end

  // The values load only in drain cycles. Every use of stage 2 waits for
  // second_valid, which follows a drain cycle by two.
  logic first_value_clk;

  ixr_clock_gate u_first_value_gate (
    .clk(clk),
    .enable(drain_valid),
    .scan_en(scan_en),
    .gated_clk(first_value_clk)
  );

  always_ff @(posedge first_value_clk) begin
    first_value[0] <= result_low_i;
    first_value[1] <= result_low_q;
    first_value[2] <= result_high_i;
    first_value[3] <= result_high_q;
  end

  // STAGE 2: SCALE
  logic          second_valid;
  logic [1:0]    second_mode;
  logic [11:0]   second_cell;
  logic [9:0]    second_end;
  logic          second_flush;
  logic          second_start;
  logic          second_odd;
  logic [15:0]   second_value [4];
  logic [W:0]    second_sum [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_mode <= MODE_MAGNITUDE;
      second_cell <= '0;
      second_end <= '0;
      second_flush <= 1'b0;
      second_start <= 1'b0;
      second_odd <= 1'b0;
    end else begin
      second_valid <= first_valid;
      second_mode <= first_mode;
      second_cell <= first_cell;
      second_end <= first_end;
      second_flush <= first_flush;
      second_start <= first_start;
      second_odd <= first_odd;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (first_mode == MODE_REFILL) begin
        second_value[c] <= saturate(first_value[c]);
      end else begin
        second_value[c] <= saturate(W'($signed(first_value[c]) >>> 5));
      end
    end
    for (int c = 0; c < 2; c++) begin
      second_sum[c] <= {1'b0, absolute(first_value[2*c])} + {1'b0, absolute(first_value[2*c+1])};
    end
  end

  // STAGE 3: OUTPUT WORD
  logic [15:0] magnitude [2];
  logic [31:0] thresholded [2];
  logic [31:0] carried;
  logic [9:0]  cell_word;
  logic        cell_in_sweep;
  logic        low_in_interval;
  logic        high_in_interval;
  logic        before_in_interval;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [17:0] level;
      logic [W-5:0] scaled;
      scaled = second_sum[c][W:5];
      magnitude[c] = (scaled[W-5:16] != '0) ? 16'hFFFF : scaled[15:0];
      level = {1'b0, absolute16(second_value[2*c])} + {1'b0, absolute16(second_value[2*c+1])};
      thresholded[c] = (level > {2'b00, target_threshold}) ? {second_value[2*c+1], second_value[2*c]} : 32'd0;
    end
  end

  assign cell_word = second_cell[10:1];
  assign cell_in_sweep = !second_cell[11] && !second_cell[10];
  assign low_in_interval = (second_cell <= {2'b00, second_end});
  assign high_in_interval = ((second_cell + 12'd1) <= {2'b00, second_end});
  assign before_in_interval = ((second_cell - 12'd1) <= {2'b00, second_end});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_refill <= 1'b0;
      write_word <= '0;
      write_mask <= '0;
      push_valid <= 1'b0;
      push_last <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      push_valid <= 1'b0;
      push_last <= 1'b0;
      if (second_valid) begin
        case (second_mode)
          MODE_MAGNITUDE: begin
            push_valid <= cell_in_sweep && !second_flush;
            push_last <= (cell_word == 10'd511);
          end
          MODE_ESTIMATE: begin
            write_valid <= cell_in_sweep && !second_flush;
            write_refill <= 1'b0;
            write_word <= cell_word[8:0];
            write_mask <= 2'b11;
          end
          default: begin
            write_refill <= 1'b1;
            if (second_odd) begin
              write_valid <= 1'b1;
              write_word <= 9'((second_cell - 12'd1) >> 1);
              write_mask <= {!second_flush && low_in_interval, !second_start && before_in_interval};
            end else begin
              write_valid <= !second_flush;
              write_word <= cell_word[8:0];
              write_mask <= {high_in_interval, low_in_interval};
            end
          end
        endcase
      end
    end
  end

  // Refill words of an odd block pair the previous high sample with the
  // current low sample.
  always_ff @(posedge clk) begin
    if (second_valid) begin
      carried <= {second_value[3], second_value[2]};
    end
    push_data <= {magnitude[1], magnitude[0]};
  end

  // The word loads only with second_valid, the one condition under which
  // write_valid can rise in the next cycle.
  logic write_data_clk;

  ixr_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(second_valid),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (second_mode == MODE_ESTIMATE) begin
      write_data <= {thresholded[1], thresholded[0]};
    end else if (second_odd) begin
      write_data <= {second_value[1], second_value[0], carried};
    end else begin
      write_data <= {second_value[3], second_value[2], second_value[1], second_value[0]};
    end
  end

  assign busy = first_valid | second_valid | write_valid | push_valid;

endmodule
