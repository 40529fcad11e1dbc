`timescale 1ns/1ps

module lane_timing_tb #(
  parameter int ACCUMULATORS = 12
);

  import ixr_pkg::*;

  localparam int P = ACCUMULATORS;
  localparam int BLOCKS = (CELLS + P - 1) / P;
  localparam int CAP = (WORDS + P - 1) / P;
  localparam int FIXED_CYCLES = 47;   // first compression beyond its blocks
  localparam int ITERATION_BOUND = (BLOCKS + CAP) * 32 + 128;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic [31:0] down_data = '0;
  logic down_valid = 1'b0;
  logic down_sof = 1'b0;
  logic down_kind = 1'b0;
  logic down_last = 1'b0;
  logic down_ready;
  logic [31:0] up_data;
  logic up_valid;
  logic up_sof;
  logic up_kind;
  logic up_last;
  logic up_ready = 1'b0;
  logic [3:0] status;
  logic bist_done;
  logic [2:0] bist_fail;

  ixr_lane #(
    .ACCUMULATORS(ACCUMULATORS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .down_data(down_data),
    .down_valid(down_valid),
    .down_sof(down_sof),
    .down_kind(down_kind),
    .down_last(down_last),
    .down_ready(down_ready),
    .up_data(up_data),
    .up_valid(up_valid),
    .up_sof(up_sof),
    .up_kind(up_kind),
    .up_last(up_last),
    .up_ready(up_ready),
    .status(status),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  initial begin
    forever begin
      #4.0 clk = ~clk;
    end
  end

  // DOWN SENDER
  // Registered ready copy and registered outputs, as in the hub.
  logic [34:0] send_queue[$];   // {kind, last, sof, data}
  logic ready_copy = 1'b0;
  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    ready_copy <= down_ready;
    if (rst_n && ready_copy && send_queue.size() > 0) begin
      {down_kind, down_last, down_sof, down_data} <= send_queue.pop_front();
      down_valid <= 1'b1;
    end else begin
      down_valid <= 1'b0;
    end
  end

  // PORT EDGES
  // A port register that changes on edge n is seen on the falling edge after it. An
  // up word or a status bit is presented at edge n, a down word is taken at n + 1.
  longint h2_taken;
  longint magnitudes_done;
  longint list_taken;
  longint refill_rise;
  longint refill_fall;
  longint last_pulse;
  longint output_first;
  longint output_last;
  longint iteration_longest;
  int magnitudes;
  int output_words;
  int iterations;
  bit refill_seen = 1'b0;

  function automatic void clear();
    h2_taken = -1;
    magnitudes_done = -1;
    list_taken = -1;
    refill_rise = -1;
    refill_fall = -1;
    last_pulse = -1;
    output_first = -1;
    output_last = -1;
    iteration_longest = 0;
    magnitudes = 0;
    output_words = 0;
    iterations = 0;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      if (down_valid && down_kind == KIND_SWEEP && down_last) begin
        h2_taken = edge_count + 1;
      end
      if (down_valid && down_kind == KIND_INTERVALS && down_last) begin
        list_taken = edge_count + 1;
      end
      if (up_valid && up_kind == KIND_MAGNITUDES && !up_sof) begin
        magnitudes++;
        if (up_last) begin
          magnitudes_done = edge_count;
        end
      end
      if (up_valid && up_kind == KIND_OUTPUT) begin
        output_words++;
        if (up_sof) begin
          output_first = edge_count;
        end
        if (up_last) begin
          output_last = edge_count;
        end
      end
      if (status[3] && !refill_seen) begin
        refill_rise = edge_count;
        last_pulse = edge_count;
      end
      if (!status[3] && refill_seen) begin
        refill_fall = edge_count;
      end
      refill_seen = status[3];
      if (status[1]) begin
        iterations++;
        if (edge_count - last_pulse > iteration_longest) begin
          iteration_longest = edge_count - last_pulse;
        end
        last_pulse = edge_count;
      end
    end
  end

  // SWEEPS
  // Random samples and code. The lists have eight intervals whose widened
  // lengths are whole blocks and abut. One list takes exactly the cap. In the
  // other the first interval takes all but one block of the cap and the second
  // runs over it, so the cap's count and seven beyond-cap pulses run longest.
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR: P = %0d, %s", P, message);
  endfunction

  task automatic send_sweep();
    for (int i = 0; i < CELLS; i++) begin
      send_queue.push_back({KIND_SWEEP, 1'b0, i == 0, $urandom()});
    end
    send_queue.push_back({KIND_SWEEP, 1'b0, 1'b0, $urandom()});
    send_queue.push_back({KIND_SWEEP, 1'b0, 1'b0, $urandom()});
    send_queue.push_back({KIND_SWEEP, 1'b1, 1'b0, $urandom()});
  endtask

  task automatic send_list(int blocks[$]);
    int start = 0;
    if (blocks.size() == 0) begin
      send_queue.push_back({KIND_INTERVALS, 1'b1, 1'b0, 32'h0});
      return;
    end
    foreach (blocks[i]) begin
      send_queue.push_back({KIND_INTERVALS, i == blocks.size() - 1, 1'b0,
                            1'b1, 5'b0, 10'(start + blocks[i] * P - 32), 6'b0, 10'(start)});
      start += blocks[i] * P;
    end
  endtask

  task automatic run_sweep(string name, int blocks[$], int iterations_expected);
    longint started;
    longint first_compression;
    longint lane_tail;
    longint output_phase;

    while (status[0] !== 1'b1) begin
      @(posedge clk);
    end
    clear();
    send_sweep();
    started = edge_count;
    while (magnitudes_done < 0 && edge_count < started + 20000) begin
      @(posedge clk);
    end
    send_list(blocks);
    while (output_last < 0 && edge_count < started + 2 * P * ITERATION_BOUND + 20000) begin
      @(posedge clk);
    end
    @(posedge clk);

    first_compression = magnitudes_done - h2_taken;
    lane_tail = ((refill_rise >= 0) ? refill_rise : output_first) - list_taken;
    output_phase = output_last - ((refill_rise >= 0) ? refill_fall : output_first);
    $display("P = %0d %s: first compression %0d, list to %s %0d, %0d iterations, longest %0d (bound %0d), output %0d",
             P, name, first_compression, (refill_rise >= 0) ? "refill" : "output", lane_tail,
             iterations, iteration_longest, ITERATION_BOUND, output_phase);
    if (magnitudes != WORDS || output_words != CELLS) begin
      error($sformatf("%s: %0d magnitude and %0d output words", name, magnitudes, output_words));
    end
    if (first_compression > BLOCKS * 32 + FIXED_CYCLES) begin
      error($sformatf("%s: first compression %0d cycles over %0d x 32 + %0d", name, first_compression, BLOCKS, FIXED_CYCLES));
    end
    if (iterations != iterations_expected) begin
      error($sformatf("%s: %0d iterations, expected %0d", name, iterations, iterations_expected));
    end
    if (iteration_longest > ITERATION_BOUND) begin
      error($sformatf("%s: iteration of %0d cycles over %0d", name, iteration_longest, ITERATION_BOUND));
    end
  endtask

  initial begin
    int seed = 1;
    int shortest;
    int empty[$];
    int at_cap[$];
    int over_cap[$];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    up_ready = 1'b1;

    shortest = (32 + P - 1) / P;
    for (int i = 0; i < MAX_INTERVALS; i++) begin
      at_cap.push_back((i < MAX_INTERVALS - 1) ? CAP / MAX_INTERVALS : CAP - (MAX_INTERVALS - 1) * (CAP / MAX_INTERVALS));
      over_cap.push_back((i == 0) ? CAP - 1 : shortest);
    end
    run_sweep("empty list", empty, 0);
    run_sweep("eight intervals at the cap", at_cap, 2 * P);
    run_sweep("seven intervals beyond the cap", over_cap, 2 * P);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(30.0e6);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
