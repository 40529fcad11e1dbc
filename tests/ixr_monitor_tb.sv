`timescale 1ns/1ps

module ixr_monitor_tb;

  import ixr_pkg::*;

  localparam logic [11:0] REG_WINDOW_MAX = 12'h024;
  localparam logic [11:0] REG_ITERATION_MAX = 12'h028;
  localparam logic [11:0] REG_ITERATIONS_LAST = 12'h02C;

  localparam real HCLK_PERIOD_NS = 20.0;
  // A core value read over AHB is at most 1 us old (interface, Core values).
  localparam real SETTLE_NS = 1500.0;
  localparam int OUTPUT_WORDS = 32;

  // CLOCKS AND RESETS
  real clk_period_ns = 7.143;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PERIOD_NS / 3.0);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // LANE SIDE OF THE MONITOR
  logic [3:0][3:0] lane_status = '0;
  logic [3:0] window_start = '0;
  logic [3:0] up_valid = '0;
  logic [3:0] up_kind = '0;
  logic [3:0] up_sof = '0;
  logic [3:0] up_last = '0;
  logic [3:0] lane_owned = '0;
  logic [3:0] released = '0;

  // AHB SIDE
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;

  logic snapshot_request;
  logic snapshot_ack;
  logic [15:0] held_sweeps;
  logic [15:0] held_cap_count;
  logic [19:0] held_window_max;
  logic [15:0] held_iteration_max;
  logic [7:0] held_iterations_last;
  logic [11:0] held_activity;
  logic [4:0] held_events;
  logic commit_request;
  logic [31:0] held_code_lo;
  logic [31:0] held_code_hi;
  logic [31:0] held_thresholds;

  ixr_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_status(lane_status),
    .window_start(window_start),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .up_sof(up_sof),
    .up_last(up_last),
    .lane_owned(lane_owned),
    .released(released),
    .dispatch_loading(1'b0),
    .detector_busy(1'b0),
    .history_full(1'b0),
    .bist_running(1'b0),
    .sweep_sent(1'b0),
    .event_headless(1'b0),
    .event_short(1'b0),
    .event_long(1'b0),
    .event_bist_done(1'b0),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .held_sweeps(held_sweeps),
    .held_cap_count(held_cap_count),
    .held_window_max(held_window_max),
    .held_iteration_max(held_iteration_max),
    .held_iterations_last(held_iterations_last),
    .held_activity(held_activity),
    .held_events(held_events)
  );

  ixr_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .commit_request(commit_request),
    .commit_ack(1'b0),
    .replay_request(1'b0),
    .held_code_lo(held_code_lo),
    .held_code_hi(held_code_hi),
    .held_thresholds(held_thresholds),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .core_sweeps(held_sweeps),
    .core_cap_count(held_cap_count),
    .core_window_max(held_window_max),
    .core_iteration_max(held_iteration_max),
    .core_iterations_last(held_iterations_last),
    .core_activity(held_activity),
    .core_events(held_events)
  );

  // REPORTING
  string test_name = "window";
  int seed = 1;
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR in %s at %0.1f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
    end
  endfunction

  // EXPECTED REGISTERS
  // WINDOW_MAX counts from the cycle of a lane's first down word to the cycle of its last
  // up word. ITERATION_MAX counts from the rise of refill to the first iteration_done
  // pulse, or between two pulses of one sweep. ITERATIONS_LAST counts the pulses of the
  // refill phase that ended last. The lane's last pulse comes in the cycle in which its
  // refill status falls.
  longint expected_window_max = 0;
  longint expected_iteration_max = 0;
  longint expected_iterations_last = 0;
  longint changed_cycle = 0;
  bit last_end_shared = 1'b0;

  longint window_from [4];
  bit window_open [4];
  longint iteration_from [4];
  int pulses [4];
  bit refill_seen [4];

  initial begin
    for (int i = 0; i < LANES; i++) begin
      window_open[i] = 1'b0;
      refill_seen[i] = 1'b0;
      pulses[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      int ends;
      ends = 0;
      for (int i = 0; i < LANES; i++) begin
        if (window_start[i]) begin
          window_from[i] = cycle;
          window_open[i] = 1'b1;
        end else if (up_valid[i] && up_kind[i] && up_last[i] && window_open[i]) begin
          window_open[i] = 1'b0;
          if (cycle - window_from[i] > expected_window_max) begin
            expected_window_max = cycle - window_from[i];
            changed_cycle = cycle;
          end
        end
        if (lane_status[i][3] && !refill_seen[i]) begin
          iteration_from[i] = cycle;
          pulses[i] = 0;
        end
        if (lane_status[i][1]) begin
          pulses[i]++;
          if (cycle - iteration_from[i] > expected_iteration_max) begin
            expected_iteration_max = cycle - iteration_from[i];
            changed_cycle = cycle;
          end
          iteration_from[i] = cycle;
        end
        if (!lane_status[i][3] && refill_seen[i]) begin
          ends++;
          if (expected_iterations_last != pulses[i]) begin
            changed_cycle = cycle;
          end
          expected_iterations_last = pulses[i];
        end
        refill_seen[i] = lane_status[i][3];
      end
      // Lanes whose refills end in one cycle leave ITERATIONS_LAST to the monitor's choice.
      if (ends > 0) begin
        last_end_shared = (ends > 1);
      end
    end
  end

  // AHB READS
  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    value = hrdata;
    checks++;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("read of %03h: hreadyout %b hresp %b", address, hreadyout, hresp));
    end
  endtask

  task automatic expect_register(string what, logic [11:0] address, longint expected);
    logic [31:0] value;
    ahb_read(address, value);
    // an unknown bit fails too
    if (value !== 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
    end
  endtask

  // The registers are read SETTLE_NS after the call. The stimulus must leave every
  // expected value still for that time, and a change in it fails the check.
  task automatic settle_and_check(string where);
    longint from;
    from = changed_cycle;
    #(SETTLE_NS);
    if (changed_cycle != from) begin
      fail($sformatf("%s: an expected value changed while it settled", where));
      return;
    end
    expect_register({where, ": WINDOW_MAX"}, REG_WINDOW_MAX, expected_window_max);
    expect_register({where, ": ITERATION_MAX"}, REG_ITERATION_MAX, expected_iteration_max);
    if (!last_end_shared) begin
      expect_register({where, ": ITERATIONS_LAST"}, REG_ITERATIONS_LAST, expected_iterations_last);
    end
  endtask

  // LANE STIMULUS
  // Inputs change after the falling edge, as from the hub's port registers. Output
  // phases are cut to OUTPUT_WORDS samples, since the monitor reads only sof and last.
  task automatic next_cycle(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic begin_window(int lane);
    lane_owned[lane] = 1'b1;
    lane_status[lane][0] = 1'b0;
    window_start[lane] = 1'b1;
    next_cycle();
    window_start[lane] = 1'b0;
  endtask

  // The last up word comes length cycles after the first down word.
  task automatic end_window(int lane, longint started, int length);
    while (cycle < started + length - OUTPUT_WORDS + 1) begin
      next_cycle();
    end
    for (int word = 0; word < OUTPUT_WORDS; word++) begin
      up_valid[lane] = 1'b1;
      up_kind[lane] = 1'b1;
      up_sof[lane] = (word == 0);
      up_last[lane] = (word == OUTPUT_WORDS - 1);
      next_cycle();
    end
    up_valid[lane] = 1'b0;
    up_kind[lane] = 1'b0;
    up_sof[lane] = 1'b0;
    up_last[lane] = 1'b0;
    lane_status[lane][0] = 1'b1;
    released[lane] = 1'b1;
    next_cycle();
    released[lane] = 1'b0;
    lane_owned[lane] = 1'b0;
  endtask

  task automatic window_of(int lane, int length);
    longint started;
    next_cycle();
    started = cycle;
    begin_window(lane);
    end_window(lane, started, length);
  endtask

  task automatic refill_rise(int lane);
    next_cycle();
    lane_status[lane][3] = 1'b1;
    next_cycle();
  endtask

  // One iteration of length cycles from the last rise or pulse. The last one of a
  // refill drops the refill status in the cycle of its pulse, as the lane does.
  task automatic iteration_of(int lane, int length, bit last);
    next_cycle(length - 1);
    lane_status[lane][1] = 1'b1;
    if (last) begin
      lane_status[lane][3] = 1'b0;
    end
    next_cycle();
    lane_status[lane][1] = 1'b0;
  endtask

  // WINDOW RUN
  // Each lane's first window after the reset, then longer and shorter windows on every
  // lane with the last up word in each phase of the monitor's lane scan, and windows of
  // two lanes that overlap.
  task automatic run_window();
    int length;
    length = 600;
    for (int lane = 0; lane < LANES; lane++) begin
      window_of(lane, length + lane);
      settle_and_check($sformatf("first window of lane %0d", lane));
      length += 37;
    end
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        window_of(lane, length);
        settle_and_check($sformatf("round %0d, lane %0d, window %0d", round, lane, length));
        length += 5 + lane;
        window_of(lane, 400 + 3 * lane);
        settle_and_check($sformatf("round %0d, lane %0d, shorter window", round, lane));
      end
    end
    fork
      window_of(1, length + 40);
      begin
        next_cycle(7);
        window_of(3, length + 90);
      end
    join
    settle_and_check("overlapping windows of lanes 1 and 3");
  endtask

  // ITERATION RUN
  // A full refill of ITERATIONS iterations on each lane, each iteration a cycle longer
  // than the one before so that its pulse falls in the next phase of the lane scan, and
  // each checked while the next one runs. Then a short refill whose iterations are all
  // shorter than the maximum, and a refill whose first iteration is the longest.
  task automatic run_iteration();
    int length;
    length = 400;
    for (int lane = 0; lane < LANES; lane++) begin
      refill_rise(lane);
      for (int k = 0; k < ITERATIONS; k++) begin
        automatic string where = $sformatf("lane %0d, iteration %0d of %0d cycles", lane, k, length);
        iteration_of(lane, length, k == ITERATIONS - 1);
        fork
          settle_and_check(where);
        join_none
        length++;
      end
      wait fork;
      settle_and_check($sformatf("lane %0d, end of refill", lane));
    end
    refill_rise(2);
    for (int k = 0; k < 5; k++) begin
      automatic string where = $sformatf("lane 2, short iteration %0d", k);
      iteration_of(2, 300 + 2 * k, k == 4);
      fork
        settle_and_check(where);
      join_none
    end
    wait fork;
    settle_and_check("lane 2, end of the short refill");
    refill_rise(1);
    iteration_of(1, length + 100, 1'b0);
    fork
      settle_and_check("lane 1, longest first iteration");
    join_none
    iteration_of(1, 350, 1'b0);
    wait fork;
    iteration_of(1, 351, 1'b1);
    settle_and_check("lane 1, end of refill");
  endtask

  // MIXED RUN
  // Whole sweeps on four lanes at once with random lengths, each followed by a quiet
  // time in which every lane may stop, so that the registers are read while settled.
  task automatic sweep_on(int lane);
    longint started;
    int iterations;
    next_cycle($urandom_range(1, 40));
    started = cycle;
    begin_window(lane);
    next_cycle($urandom_range(100, 600));
    iterations = $urandom_range(0, 6);
    if (iterations > 0) begin
      refill_rise(lane);
      for (int k = 0; k < iterations; k++) begin
        iteration_of(lane, $urandom_range(150, 700), k == iterations - 1);
      end
    end
    end_window(lane, started, int'(cycle - started) + $urandom_range(OUTPUT_WORDS + 1, 400));
  endtask

  task automatic run_mixed();
    for (int round = 0; round < 12; round++) begin
      fork
        sweep_on(0);
        sweep_on(1);
        sweep_on(2);
        sweep_on(3);
      join
      settle_and_check($sformatf("after round %0d", round));
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
    for (int i = 0; i < LANES; i++) begin
      lane_status[i] = 4'b0001;
    end
    #100.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    next_cycle(4);
    settle_and_check("after the resets");

    case (test_name)
      "window": run_window();
      "iteration": run_iteration();
      "mixed": run_mixed();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (errors == 0 && checks < 10) begin
      fail($sformatf("only %0d checks made", checks));
    end
    $display("%0d checks, %0d errors, WINDOW_MAX %0d, ITERATION_MAX %0d, ITERATIONS_LAST %0d",
             checks, errors, expected_window_max, expected_iteration_max, expected_iterations_last);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2.0e7;
    $display("ERROR in %s: watchdog", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
