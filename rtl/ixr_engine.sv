// Correlator engine: P complex accumulators fed by a shifting sample window.
module ixr_engine #(
  parameter int ACCUMULATORS = ixr_pkg::ACCUMULATORS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        running,       // an engine phase is active
  input  logic        block_valid,   // the current slot holds a block
  input  logic [4:0]  slot_cycle,
  input  logic        reverse,       // reconvolution order and sign
  input  logic [63:0] code,
  input  logic        shift_load,
  input  logic [63:0] shift_word,
  input  logic        shift_half,
  input  logic        window_push,
  input  logic [63:0] window_pair,
  input  logic        drain,
  output logic [ixr_pkg::ACC_WIDTH-1:0] result_low_i,
  output logic [ixr_pkg::ACC_WIDTH-1:0] result_low_q,
  output logic [ixr_pkg::ACC_WIDTH-1:0] result_high_i,
  output logic [ixr_pkg::ACC_WIDTH-1:0] result_high_q
);

  localparam int P = ACCUMULATORS;
  localparam int W = ixr_pkg::ACC_WIDTH;

  logic [31:0] window [P];
  logic [31:0] next_window [P];
  logic [63:0] shift_hold;
  logic [W-1:0] acc_i [P];
  logic [W-1:0] acc_q [P];
  logic [W-1:0] sum_i [P];
  logic [W-1:0] sum_q [P];
  logic [W-1:0] result_i [P];
  logic [W-1:0] result_q [P];

  logic first_cycle;
  logic last_cycle;
  logic [31:0] sample_in;

  assign first_cycle = (slot_cycle == 5'd0);
  assign last_cycle = (slot_cycle == 5'd31);
  assign sample_in = shift_half ? shift_hold[63:32] : shift_hold[31:0];

  // CHIP ROTATION
  // The rotation is registered one cycle ahead, so it is computed for the
  // following slot cycle.
  logic [4:0] next_cycle;
  logic [4:0] chip_index;
  logic [1:0] chip;
  logic [1:0] rotation_next;

  // Each accumulator has its own copy of the rotation flops, so that no one
  // flop drives every accumulator and result word.
  logic [P-1:0] swap;
  logic [P-1:0] negate_i;
  logic [P-1:0] negate_q;

  assign next_cycle = slot_cycle + 5'd1;
  assign chip_index = reverse ? ~next_cycle : next_cycle;
  assign chip = code[2*chip_index +: 2];
  assign rotation_next = reverse ? chip : 2'd0 - chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap <= '0;
      negate_i <= '0;
      negate_q <= '0;
    end else begin
      swap <= {P{rotation_next[0]}};
      negate_i <= {P{rotation_next[0] ^ rotation_next[1]}};
      negate_q <= {P{rotation_next[1]}};
    end
  end

  // CLOCK GATES
  logic window_clk;
  logic next_window_clk;
  logic shift_clk;
  logic acc_clk;
  logic result_clk;

  ixr_clock_gate u_window_gate (
    .clk(clk),
    .enable(running),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  ixr_clock_gate u_next_window_gate (
    .clk(clk),
    .enable(window_push),
    .scan_en(scan_en),
    .gated_clk(next_window_clk)
  );

  ixr_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_load),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  ixr_clock_gate u_acc_gate (
    .clk(clk),
    .enable(block_valid),
    .scan_en(scan_en),
    .gated_clk(acc_clk)
  );

  ixr_clock_gate u_result_gate (
    .clk(clk),
    .enable((block_valid & last_cycle) | drain),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  // SAMPLE WINDOW
  always_ff @(posedge window_clk) begin
    for (int j = 0; j < P; j++) begin
      if (last_cycle) begin
        window[j] <= next_window[j];
      end else if (j == P - 1) begin
        window[j] <= sample_in;
      end else begin
        window[j] <= window[j+1];
      end
    end
  end

  always_ff @(posedge next_window_clk) begin
    for (int j = 0; j < P - 2; j++) begin
      next_window[j] <= next_window[j+2];
    end
    next_window[P-2] <= window_pair[31:0];
    next_window[P-1] <= window_pair[63:32];
  end

  always_ff @(posedge shift_clk) begin
    shift_hold <= shift_word;
  end

  // ACCUMULATORS
  // A negated term is added as its complement plus a carry in, so -(-32768)
  // is exact in the accumulator width.
  always_comb begin
    for (int j = 0; j < P; j++) begin
      logic [15:0] part_i;
      logic [15:0] part_q;
      logic [15:0] term_i;
      logic [15:0] term_q;
      logic [W-1:0] base_i;
      logic [W-1:0] base_q;
      part_i = swap[j] ? window[j][31:16] : window[j][15:0];
      part_q = swap[j] ? window[j][15:0] : window[j][31:16];
      term_i = negate_i[j] ? ~part_i : part_i;
      term_q = negate_q[j] ? ~part_q : part_q;
      base_i = first_cycle ? '0 : acc_i[j];
      base_q = first_cycle ? '0 : acc_q[j];
      sum_i[j] = base_i + {{(W-16){term_i[15]}}, term_i} + {{(W-1){1'b0}}, negate_i[j]};
      sum_q[j] = base_q + {{(W-16){term_q[15]}}, term_q} + {{(W-1){1'b0}}, negate_q[j]};
    end
  end

  always_ff @(posedge acc_clk) begin
    for (int j = 0; j < P; j++) begin
      acc_i[j] <= sum_i[j];
      acc_q[j] <= sum_q[j];
    end
  end

  // RESULT BANK
  always_ff @(posedge result_clk) begin
    for (int j = 0; j < P; j++) begin
      if (block_valid && last_cycle) begin
        result_i[j] <= sum_i[j];
        result_q[j] <= sum_q[j];
      end else if (j < P - 2) begin
        result_i[j] <= result_i[j+2];
        result_q[j] <= result_q[j+2];
      end
    end
  end

  assign result_low_i = result_i[0];
  assign result_low_q = result_q[0];
  assign result_high_i = result_i[1];
  assign result_high_q = result_q[1];

endmodule
