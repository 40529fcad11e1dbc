`timescale 1ns/1ps

// LANE PHASES AT THE PORTS
// Bound into every lane of the unit's testbench. A port register that changes on
// the rising edge n is seen on the falling edge after it: an up word or a status
// bit is presented at edge n, and a down word is taken by the lane at edge n + 1.
module lane_phases (
  input logic       clk,
  input logic       rst_n,
  input logic       down_valid,
  input logic       down_sof,
  input logic       down_kind,
  input logic       down_last,
  input logic       up_valid,
  input logic       up_sof,
  input logic       up_kind,
  input logic       up_last,
  input logic [3:0] status
);

  int lane;
  int sweep = 0;
  longint edge_count = 0;
  longint first_taken;
  longint h2_taken;
  longint magnitudes_done;
  longint list_taken;
  longint refill_rise;
  longint refill_fall;
  longint output_first;
  int iterations;
  bit refill_seen = 1'b0;

  initial begin
    lane = ixr_tb_sram_pkg::lane_of($sformatf("%m"));
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic void clear();
    first_taken = -1;
    h2_taken = -1;
    magnitudes_done = -1;
    list_taken = -1;
    refill_rise = -1;
    refill_fall = -1;
    output_first = -1;
    iterations = 0;
  endfunction

  initial clear();

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      clear();
      refill_seen = 1'b0;
    end else begin
      if (down_valid && down_kind == ixr_pkg::KIND_SWEEP && down_sof) begin
        clear();
        first_taken = edge_count + 1;
      end
      if (down_valid && down_kind == ixr_pkg::KIND_SWEEP && down_last) begin
        h2_taken = edge_count + 1;
      end
      if (down_valid && down_kind == ixr_pkg::KIND_INTERVALS && down_last) begin
        list_taken = edge_count + 1;
      end
      if (up_valid && up_kind == ixr_pkg::KIND_MAGNITUDES && up_last) begin
        magnitudes_done = edge_count;
      end
      if (status[3] && !refill_seen) begin
        refill_rise = edge_count;
      end
      if (!status[3] && refill_seen) begin
        refill_fall = edge_count;
      end
      refill_seen = status[3];
      if (status[1]) begin
        iterations++;
      end
      if (up_valid && up_kind == ixr_pkg::KIND_OUTPUT && up_sof) begin
        output_first = edge_count;
      end

      // Clean sweeps have no refill, so their tail runs to the first output word.
      if (up_valid && up_kind == ixr_pkg::KIND_OUTPUT && up_last && first_taken >= 0) begin
        $display("PHASES lane %0d sweep %0d: load %0d, first compression %0d, tail %0d, list %0d, refill %0d (%0d iterations), output %0d, lane window %0d",
                 lane, sweep, h2_taken - first_taken, magnitudes_done - h2_taken,
                 ((refill_rise >= 0) ? refill_rise : output_first) - magnitudes_done,
                 list_taken - magnitudes_done,
                 (refill_rise >= 0) ? refill_fall - refill_rise : 0, iterations,
                 edge_count - ((refill_rise >= 0) ? refill_fall : output_first),
                 edge_count - first_taken);
        sweep++;
        clear();
      end
    end
  end

endmodule

bind ixr_lane lane_phases u_lane_phases (.*);
