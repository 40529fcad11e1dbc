`timescale 1ns/1ps

module ixr_lane_tb #(
  parameter int ACCUMULATORS = 12
);

  import ixr_pkg::*;

  localparam int CASE_WORDS = 16384;
  localparam logic [47:0] CASE_END = 48'hFFFF_FFFF_FFFF;
  localparam int ROUND_TRIP = 4;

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

  // REPORTING
  string prefix;
  int errors = 0;
  int checks = 0;
  int seed = 1;
  real clk_period_ns = 8.695;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // CASE DATA
  logic [47:0] down_words [CASE_WORDS];   // {idle[7:0], 5'b0, kind, last, sof, data}
  logic [47:0] up_words [CASE_WORDS];     // {13'b0, kind, last, sof, data}
  logic [31:0] case_table [256];          // down words, up words, iterations, beyond cap

  task automatic load_cases();
    int handle;
    string names[3];
    names = '{"_down.hex", "_up.hex", "_cases.hex"};
    foreach (names[i]) begin
      handle = $fopen({prefix, names[i]}, "r");
      if (handle == 0) begin
        $display("ERROR: cannot read %s%s", prefix, names[i]);
        $display("BENCH FAIL");
        $fatal(1, "case data missing");
      end
      $fclose(handle);
    end
    for (int i = 0; i < CASE_WORDS; i++) begin
      down_words[i] = CASE_END;
      up_words[i] = CASE_END;
    end
    for (int i = 0; i < 256; i++) begin
      case_table[i] = 32'hFFFF_FFFF;
    end
    $readmemh({prefix, "_down.hex"}, down_words);
    $readmemh({prefix, "_up.hex"}, up_words);
    $readmemh({prefix, "_cases.hex"}, case_table);
  endtask

  // DOWN SENDER
  // The sender mirrors the hub: a registered copy of down_ready and a registered
  // output, so that the words in flight reach the full round trip.
  logic [47:0] send_queue[$];
  logic ready_copy = 1'b0;
  int send_gap_percent = 0;

  longint cycle = 0;
  longint header_sent = -1;   // cycle of the last H2 sent

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_copy <= down_ready;
    if (!rst_n) begin
      down_valid <= 1'b0;
    end else if (ready_copy && send_queue.size() > 0 && $urandom_range(99) >= send_gap_percent) begin
      down_valid <= 1'b1;
      down_data <= send_queue[0][31:0];
      down_sof <= send_queue[0][32];
      down_last <= send_queue[0][33];
      down_kind <= send_queue[0][34];
      if (send_queue[0][34:33] == 2'b01) begin
        header_sent = cycle;
      end
      void'(send_queue.pop_front());
    end else begin
      down_valid <= 1'b0;
    end
  end

  // UP RECEIVER
  // Every word offered is taken. After up_ready falls, no more than the round trip
  // may still arrive.
  logic [35:0] received[$];
  int stall_percent = 0;
  int words_while_stalled = 0;
  logic ready_driven = 1'b0;

  always @(posedge clk) begin
    if (rst_n && up_valid === 1'b1) begin
      received.push_back({up_kind, up_last, up_sof, up_data});
      if (!ready_driven) begin
        words_while_stalled++;
        if (words_while_stalled > ROUND_TRIP) begin
          fail($sformatf("%0d words arrived after up_ready fell", words_while_stalled));
        end
      end
    end
    if (ready_driven) begin
      words_while_stalled = 0;
    end
    if (!rst_n) begin
      ready_driven = 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      ready_driven = 1'b0;
    end else begin
      ready_driven = 1'b1;
    end
    up_ready <= ready_driven;
  end

  // STATUS PULSES
  int iteration_pulses = 0;
  int beyond_pulses = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (status[1] === 1'b1) begin
        iteration_pulses++;
      end
      if (status[2] === 1'b1) begin
        beyond_pulses++;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n && (down_ready !== 1'b0 || up_valid !== 1'b0)) begin
      fail("lane port open during reset");
    end
  end

  // CASES
  task automatic wait_received(int count, int limit_cycles, string what);
    int waited = 0;
    while (received.size() < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d up words after %0d cycles", what, received.size(), count, limit_cycles));
        return;
      end
    end
  endtask

  task automatic run_case(int number, ref int down_index, ref int up_index);
    int down_count;
    int up_count;
    int iterations;
    int beyond;
    int list_words;
    int first_up;
    logic [35:0] expected;

    down_count = case_table[4 * number];
    up_count = case_table[4 * number + 1];
    iterations = case_table[4 * number + 2];
    beyond = case_table[4 * number + 3];
    list_words = down_count - 3 - CELLS;
    if (up_count != 1 + WORDS + CELLS || list_words < 1 || list_words > MAX_INTERVALS) begin
      fail($sformatf("case %0d: table entry %0d %0d", number, down_count, up_count));
      return;
    end

    // The sweep is 1,024 samples, sof on the first, then H0, H1 and H2, last on H2.
    checks++;
    for (int i = 0; i < 3 + CELLS; i++) begin
      logic [2:0] flags;
      flags = down_words[down_index + i][34:32];
      if (flags !== {1'b0, i == 2 + CELLS, i == 0}) begin
        fail($sformatf("case %0d down word %0d: kind, last and sof %03b", number, i, flags));
      end
    end

    while (status[0] !== 1'b1) begin
      @(posedge clk);
    end
    received.delete();
    iteration_pulses = 0;
    beyond_pulses = 0;
    header_sent = -1;

    // sweep, then magnitudes, which start only once H2 has arrived
    for (int i = 0; i < 3 + CELLS; i++) begin
      send_queue.push_back(down_words[down_index + i]);
    end
    wait_received(1, 20000, $sformatf("case %0d H0 echo", number));
    checks++;
    if (header_sent < 0 || send_queue.size() > 0) begin
      fail($sformatf("case %0d: H0 echo before H2 was sent", number));
    end
    wait_received(1 + WORDS, 20000, $sformatf("case %0d magnitudes", number));

    // interval list, then output samples
    for (int i = 3 + CELLS; i < down_count; i++) begin
      send_queue.push_back(down_words[down_index + i]);
    end
    wait_received(up_count, 64 * 4500 + 20000, $sformatf("case %0d output", number));

    first_up = up_index;
    for (int i = 0; i < up_count && i < received.size(); i++) begin
      expected = up_words[first_up + i][35:0];
      checks++;
      if (received[i] !== expected) begin
        fail($sformatf("case %0d up word %0d: expected %09h, seen %09h", number, i, expected, received[i]));
      end
    end
    repeat (20) @(posedge clk);
    if (received.size() != up_count) begin
      fail($sformatf("case %0d: %0d up words, expected %0d", number, received.size(), up_count));
    end
    checks++;
    if (iteration_pulses != iterations || beyond_pulses != beyond) begin
      fail($sformatf("case %0d: %0d iteration and %0d beyond-cap pulses, expected %0d and %0d",
                     number, iteration_pulses, beyond_pulses, iterations, beyond));
    end
    $display("case %0d: %0d up words, %0d iterations, %0d beyond the cap", number, received.size(), iteration_pulses, beyond_pulses);
    down_index += down_count;
    up_index += up_count;
  endtask

  // MAIN
  initial begin
    int down_index;
    int up_index;
    int cases;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    prefix = $sformatf("tests/cases/p%0d", ACCUMULATORS);
    load_cases();

    cases = 0;
    while (cases < 64 && case_table[4 * cases] != 32'hFFFF_FFFF) begin
      cases++;
    end
    if (cases == 0) begin
      fail("no cases");
    end

    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // The first pass streams freely, the second with gaps and stalls on both links.
    for (int pass = 0; pass < 2; pass++) begin
      send_gap_percent = pass * 20;
      stall_percent = pass * 40;
      down_index = 0;
      up_index = 0;
      for (int number = 0; number < cases; number++) begin
        run_case(number, down_index, up_index);
      end
    end

    $display("P = %0d: %0d cases, %0d checks, %0d errors", ACCUMULATORS, cases, checks, errors);
    if (errors == 0 && checks > 0) begin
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
