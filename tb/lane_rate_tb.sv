`timescale 1ns/1ps

module lane_rate_tb #(
  parameter int ACCUMULATORS = 12,
  parameter int PORT_ALLOWANCE = 4   // cycles over the lane window table
);

  import ixr_pkg::*;

  // The port registers at both ends may add a cycle or two to the table's count.
  localparam int SLOT = 32;
  localparam int BLOCKS = (CELLS + ACCUMULATORS - 1) / ACCUMULATORS;
  localparam int SPEC_CYCLES = BLOCKS * SLOT + 47;
  localparam int BOUND = SPEC_CYCLES + PORT_ALLOWANCE;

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
    .up_ready(1'b1),
    .status(status),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  int errors = 0;
  real clk_period_ns = 7.143;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DOWN SENDER
  // As in the hub, the sender looks at a registered copy of down_ready and drives
  // registered outputs, so the link runs at the full rate it allows.
  logic [34:0] send_queue[$];   // {kind, last, sof, data}
  logic ready_copy = 1'b0;

  always @(posedge clk) begin
    ready_copy <= down_ready;
    if (rst_n && ready_copy && send_queue.size() > 0) begin
      {down_kind, down_last, down_sof, down_data} <= send_queue.pop_front();
      down_valid <= 1'b1;
    end else begin
      down_valid <= 1'b0;
    end
  end

  // PORT EDGES
  longint header_taken = -1;
  longint last_magnitude = -1;
  longint previous_word = -1;
  int magnitude_words = 0;
  int echoes = 0;
  int longest_gap = 0;

  always @(posedge clk) begin
    if (rst_n && down_valid && down_last && down_kind == KIND_SWEEP) begin
      header_taken = cycle;
    end
    if (rst_n && up_valid === 1'b1 && up_kind == KIND_MAGNITUDES) begin
      if (up_sof) begin
        echoes++;
      end else begin
        magnitude_words++;
        if (previous_word >= 0 && cycle - previous_word > longest_gap) begin
          longest_gap = int'(cycle - previous_word);
        end
        previous_word = cycle;
        if (up_last) begin
          last_magnitude = cycle;
          if (magnitude_words != WORDS) begin
            fail($sformatf("up_last on magnitude word %0d", magnitude_words));
          end
        end
      end
    end
  end

  // MAIN
  initial begin
    logic [31:0] header[3];
    longint measured;

    header = '{32'h00C8_04B0, 32'h9C68_E3D7, 32'h4B1C_29A5};   // thresholds, code low, code high
    for (int i = 0; i < CELLS; i++) begin
      send_queue.push_back({KIND_SWEEP, 1'b0, i == 0, 32'($urandom)});
    end
    for (int i = 0; i < 3; i++) begin
      send_queue.push_back({KIND_SWEEP, i == 2, 1'b0, header[i]});
    end

    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;

    fork
      wait (last_magnitude >= 0);
      repeat (20000) @(posedge clk);
    join_any
    disable fork;

    if (header_taken < 0 || last_magnitude < 0) begin
      fail($sformatf("H2 taken at %0d, 512th magnitude word at %0d", header_taken, last_magnitude));
      measured = -1;
    end else begin
      measured = last_magnitude - header_taken;
    end
    if (echoes != 1) begin
      fail($sformatf("%0d H0 echoes", echoes));
    end
    if (measured > BOUND) begin
      fail($sformatf("first compression took %0d cycles, bound %0d", measured, BOUND));
    end

    // A block's words leave within its own slot, so two words are never further
    // apart than a slot unless a block slot went by empty.
    if (longest_gap > SLOT) begin
      fail($sformatf("%0d cycles between two magnitude words, more than a block slot", longest_gap));
    end

    $display("lane rate P = %0d: H2 to the 512th magnitude word %0d cycles (specification %0d, bound %0d), longest gap %0d cycles",
             ACCUMULATORS, measured, SPEC_CYCLES, BOUND, longest_gap);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
