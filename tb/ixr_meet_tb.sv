`timescale 1ns/1ps

module ixr_meet_tb;

  localparam logic [11:0] REG_CODE_LO = 12'h004;
  localparam logic [11:0] REG_CODE_HI = 12'h008;
  localparam logic [11:0] REG_THRESHOLDS = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_SWEEPS = 12'h01C;
  localparam logic [11:0] REG_ACTIVITY = 12'h034;

  localparam logic [31:0] THRESHOLDS_RESET = 32'hFFFF_0100;
  localparam int HISTORY_FULL = 9;                    // ACTIVITY bit
  localparam int COPY_CYCLES = 3;                     // hclk cycles after hresetn that the slave's own commit copies
  localparam real COMMIT_NS = 1000.0;                 // longest commit handshake
  localparam real SNAPSHOT_NS = 1000.0;               // oldest core value a read can return

  // Real codes. With the ridge threshold at 16'hFFFF no cell is flagged under any code,
  // so every sweep leaves vid as it came in and only the history count tells the codes apart.
  localparam logic [31:0] CODE_A_LO = 32'h1B2D_9E47;
  localparam logic [31:0] CODE_A_HI = 32'hC3A5_0F69;
  localparam logic [31:0] CODE_B_LO = 32'h7E81_2DB4;
  localparam logic [31:0] CODE_B_HI = 32'h0000_0000;
  localparam logic [31:0] CODE_C_HI = 32'h5A3C_96E1;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tdo;
  logic [ixr_pkg::SCAN_CHAINS-1:0] scan_out;
  logic [31:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_sof = 1'b0;
  logic rx_ready;
  logic [31:0] vid_data;
  logic vid_valid;
  logic vid_sof;
  logic vid_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;

  ixr dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .tck(tck), .trst_n(trst_n),
    .tms(1'b1), .tdi(1'b0), .tdo(tdo), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_sof(rx_sof), .rx_ready(rx_ready),
    .vid_data(vid_data), .vid_valid(vid_valid), .vid_sof(vid_sof), .vid_ready(vid_ready),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(3'b010), .hburst(3'b000),
    .hprot(4'b0011), .hmastlock(1'b0), .hready(hreadyout), .hwdata(hwdata), .hrdata(hrdata),
    .hreadyout(hreadyout), .hresp(hresp), .irq(irq)
  );

  // REPORTING
  string test_name = "";
  int errors = 0;
  int checks = 0;
  real clk_period_ns = 8.695;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns in %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
    end
  endfunction

  always @(negedge clk) begin
    while (ixr_tb_sram_pkg::bench_faults.size() > 0) begin
      fail(ixr_tb_sram_pkg::bench_faults.pop_front());
    end
  end

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.37;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.13;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #3.71;
    forever #25.0 tck = ~tck;
  end

  longint hclk_cycles = 0;

  always @(posedge hclk) begin
    hclk_cycles <= hclk_cycles + 1;
  end

  // RX SOURCE
  // Each queued word is {headless, sof, data}. A headless word is offered between
  // sweeps, where the unit drops it.
  logic [33:0] rx_queue[$];
  logic [31:0] expected[$];
  int sweeps_sent = 0;
  real sof_ns = 0.0;

  always @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      if (!rx_queue[0][33]) begin
        expected.push_back(rx_data);
      end
      if (rx_sof) begin
        sweeps_sent++;
        sof_ns = $realtime;
      end
      void'(rx_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (rx_queue.size() > 0) begin
      rx_valid = 1'b1;
      rx_sof = rx_queue[0][32];
      rx_data = rx_queue[0][31:0];
    end else begin
      rx_valid = 1'b0;
      rx_sof = 1'b0;
    end
  end

  task automatic queue_sweeps(int count);
    repeat (count) begin
      for (int i = 0; i < ixr_pkg::CELLS; i++) begin
        logic [15:0] i_part;
        logic [15:0] q_part;
        i_part = 16'($signed($urandom_range(0, 400)) - 200);
        q_part = 16'($signed($urandom_range(0, 400)) - 200);
        rx_queue.push_back({1'b0, i == 0, q_part, i_part});
      end
    end
  endtask

  task automatic wait_sent(real limit_ns);
    real start = $realtime;
    while (rx_queue.size() > 0) begin
      @(negedge clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("rx stalled with %0d words left", rx_queue.size()));
        return;
      end
    end
  endtask

  // VID SINK
  // Every sweep leaves unchanged, in order, with vid_sof on its first word.
  int vid_words = 0;

  always @(posedge clk) begin
    if (rst_n && vid_valid && vid_ready) begin
      checks++;
      if (expected.size() == 0) begin
        fail($sformatf("vid word %08h with no sweep taken", vid_data));
      end else begin
        if (vid_data !== expected[0] || vid_sof !== (vid_words % ixr_pkg::CELLS == 0)) begin
          fail($sformatf("vid word %0d: %08h sof %b, expected %08h", vid_words % ixr_pkg::CELLS, vid_data,
                         vid_sof, expected[0]));
        end
        void'(expected.pop_front());
      end
      vid_words++;
    end
  end

  task automatic wait_out(real limit_ns);
    real start = $realtime;
    wait_sent(limit_ns);
    while (expected.size() > 0) begin
      @(negedge clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("vid stalled with %0d words due", expected.size()));
        return;
      end
    end
  endtask

  // AHB MASTER
  // Transfers back to back, each address phase in the data phase of the one before.
  // With now set the first address phase meets the next hclk edge.
  bit ahb_busy = 1'b0;

  task automatic ahb_sequence(input bit now, input bit writes[$], input logic [11:0] addresses[$],
                              input logic [31:0] data[$], output logic [31:0] read_data[$]);
    read_data.delete();
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1'b1;
    if (!now) begin
      @(negedge hclk);
    end
    for (int i = 0; i <= writes.size(); i++) begin
      if (i > 0) begin
        hwdata = writes[i - 1] ? data[i - 1] : 32'h0;
        checks++;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("transfer at %03h: hreadyout %b hresp %b", addresses[i - 1], hreadyout, hresp));
        end
        read_data.push_back(hrdata);
      end
      hsel = (i < writes.size());
      htrans = (i < writes.size()) ? 2'b10 : 2'b00;
      hwrite = (i < writes.size()) && writes[i];
      haddr = (i < writes.size()) ? addresses[i] : 12'h0;
      if (i == 0 && now) begin
        @(posedge hclk);
      end
      @(negedge hclk);
    end
    hwdata = 32'h0;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused[$];
    ahb_sequence(1'b0, '{1'b1}, '{address}, '{value}, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    logic [31:0] result[$];
    ahb_sequence(1'b0, '{1'b0}, '{address}, '{32'h0}, result);
    value = result[0];
  endtask

  task automatic ahb_wait(logic [11:0] address, logic [31:0] mask, logic [31:0] value, real limit_ns, string what);
    logic [31:0] seen;
    real start = $realtime;
    do begin
      ahb_read(address, seen);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: register %03h stays %08h", what, address, seen));
        return;
      end
    end while ((seen & mask) != value);
  endtask

  task automatic commit(logic [31:0] code_lo, logic [31:0] code_hi, logic [31:0] thresholds);
    ahb_write(REG_CODE_LO, code_lo);
    ahb_write(REG_CODE_HI, code_hi);
    ahb_write(REG_THRESHOLDS, thresholds);
    ahb_write(REG_COMMIT, 32'h1);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, COMMIT_NS + 200.0, "commit");
  endtask

  // HISTORY COUNT
  // A restart drops ACTIVITY bit 9 until the third sweep from it has been detected.
  bit watching = 1'b0;
  bit history_dropped = 1'b0;
  real dropped_ns;
  logic [31:0] dropped_activity;

  initial begin
    logic [31:0] activity;
    forever begin
      wait (watching);
      ahb_read(REG_ACTIVITY, activity);
      #200.0;
      if (watching && !activity[HISTORY_FULL] && !history_dropped) begin
        history_dropped = 1'b1;
        dropped_ns = $realtime;
        dropped_activity = activity;
      end
    end
  end

  task automatic history_full(string what);
    ahb_wait(REG_ACTIVITY, 32'h1 << HISTORY_FULL, 32'h1 << HISTORY_FULL, 3.0e5, what);
  endtask

  task automatic expect_restart(bit restart, string what);
    logic [31:0] activity;
    #(SNAPSHOT_NS);
    ahb_read(REG_ACTIVITY, activity);
    expect_equal({what, ": history count full"}, 32'(activity[HISTORY_FULL]), 32'(!restart));
  endtask

  // RESETS
  task automatic reset_core();
    rx_queue.delete();
    @(posedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    expected.delete();
  endtask

  // hresetn is released just after a rising hclk edge.
  task automatic reset_ahb();
    @(posedge hclk);
    #5.0;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  // QUEUED COMMIT AND THE SLAVE'S OWN COMMIT AFTER HRESETN
  // Both start from a history filled under the reset code, so the first sweep under a
  // real code restarts it. No sof is offered until COMMIT reads 0, so the set that the
  // sweep uses is the last one committed.
  task automatic zero_history();
    commit(32'h0, 32'h0, THRESHOLDS_RESET);
    queue_sweeps(3);
    wait_out(2.0e6);
    history_full("three sweeps under the reset code");
  endtask

  task automatic own_commit_code_hi();
    logic [31:0] unused[$];
    logic [31:0] value;
    longint released;

    zero_history();
    reset_ahb();
    released = hclk_cycles;
    ahb_sequence(1'b1, '{1'b1}, '{REG_CODE_HI}, '{CODE_C_HI}, unused);
    checks++;
    if (hclk_cycles - released > COPY_CYCLES) begin
      fail($sformatf("CODE_HI write landed %0d hclk edges after hresetn", hclk_cycles - released));
    end
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, COMMIT_NS + 200.0, "own commit after hresetn");
    ahb_read(REG_CODE_HI, value);
    expect_equal("CODE_HI after hresetn", value, CODE_C_HI);
    ahb_read(REG_CODE_LO, value);
    expect_equal("CODE_LO after hresetn", value, 32'h0);

    queue_sweeps(1);
    wait_out(1.0e6);
    expect_restart(1'b1, "first sweep under the own commit's CODE_HI");
  endtask

  task automatic queued_commit_after_hresetn();
    logic [31:0] values[$];
    real released;

    zero_history();
    reset_ahb();
    released = $realtime;

    // the code after the cycles that the own commit copies, and COMMIT while that
    // commit is in flight
    repeat (COPY_CYCLES + 1) @(posedge hclk);
    ahb_sequence(1'b0, '{1'b1, 1'b1, 1'b1, 1'b0}, '{REG_CODE_LO, REG_CODE_HI, REG_COMMIT, REG_COMMIT},
                 '{CODE_A_LO, CODE_A_HI, 32'h1, 32'h0}, values);
    expect_equal("COMMIT read after a queued write", values[3] & 32'h1, 32'h1);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 2.0 * COMMIT_NS + 200.0, "queued commit after hresetn");
    checks++;
    if ($realtime - released > 2.0 * COMMIT_NS + 200.0) begin
      fail($sformatf("own and queued commits took %0.0f ns", $realtime - released));
    end

    queue_sweeps(1);
    wait_out(1.0e6);
    expect_restart(1'b1, "first sweep after the queued commit of a real code");
  endtask

  task automatic run_hresetn_commits();
    own_commit_code_hi();
    queued_commit_after_hresetn();
  endtask

  // CODE MEETINGS IN TRAFFIC
  // Sweeps come back to back under real codes with the history full. A commit that
  // changes one real code into another, or only THRESHOLDS, restarts nothing, whichever
  // sweep takes it first. The next sof is offered as soon as rx_ready allows it, delay
  // clk cycles after the COMMIT write begins, so that it falls inside the handshake.
  task automatic meet_sof(logic [31:0] code_lo, logic [31:0] code_hi, logic [31:0] thresholds, int delay);
    real written;
    real done;
    ahb_write(REG_CODE_LO, code_lo);
    ahb_write(REG_CODE_HI, code_hi);
    ahb_write(REG_THRESHOLDS, thresholds);
    wait_sent(1.0e6);
    while (!rx_ready) begin
      @(negedge clk);
    end
    written = $realtime;
    fork
      ahb_write(REG_COMMIT, 32'h1);
      begin
        repeat (delay) @(posedge clk);
        queue_sweeps(1);
      end
    join
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, COMMIT_NS + 200.0, "commit in traffic");
    done = $realtime;
    wait_sent(1.0e6);
    $display("commit of %08h %08h %08h: sof %0.0f ns after the COMMIT write, COMMIT seen 0 after %0.0f ns",
             code_hi, code_lo, thresholds, sof_ns - written, done - written);
  endtask

  task automatic run_code_meetings();
    commit(CODE_A_LO, CODE_A_HI, THRESHOLDS_RESET);
    queue_sweeps(3);
    wait_out(2.0e6);
    history_full("three sweeps under a real code");
    history_dropped = 1'b0;
    watching = 1'b1;

    // the code changes between A and B at sweep starts across the handshake
    for (int step = 0; step < 6; step++) begin
      meet_sof(step[0] ? CODE_A_LO : CODE_B_LO, step[0] ? CODE_A_HI : CODE_B_HI, THRESHOLDS_RESET, 5 * step);
    end

    // thresholds alone at sweep starts, and in the middle of a load
    for (int step = 0; step < 3; step++) begin
      meet_sof(CODE_B_LO, CODE_B_HI, 32'hFFFF_0040 + 32'(step), 8 * step);
    end
    queue_sweeps(2);
    while (rx_queue.size() > ixr_pkg::CELLS + ixr_pkg::CELLS / 2) begin
      @(negedge clk);
    end
    commit(CODE_B_LO, CODE_B_HI, 32'hFFFF_0200);
    wait_out(3.0e6);
    #(SNAPSHOT_NS);
    watching = 1'b0;
    checks++;
    if (history_dropped) begin
      fail($sformatf("the history count restarted at a commit between real codes or of thresholds alone (ACTIVITY %03h at %0.1f us)",
                     dropped_activity, dropped_ns / 1000.0));
    end
    expect_restart(1'b0, "after the meetings");
  endtask

  // STATUS EVENT IN THE CYCLE OF A READ AFTER WRITE
  // A headless word raises STATUS bit 0 through the next snapshot. A read, a W1C of the
  // bit and a read go back to back at growing delays after the word, until the event has
  // arrived in the W1C's data phase at least once: the read after it must show the bit,
  // and it must stay set. The event lands a fixed number of hclk cycles after the word
  // give or take one, as clk and hclk drift, so the word is also moved by 0 to 5 clk cycles.
  task automatic run_status_meeting();
    int met = 0;
    logic [31:0] values[$];
    logic [31:0] after;
    commit(32'h0, 32'h0, THRESHOLDS_RESET);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    for (int trial = 0; trial < 96; trial++) begin
      int delay = trial % 16;
      ahb_write(REG_STATUS, 32'h1F);
      repeat (trial / 16) @(posedge clk);
      rx_queue.push_back({1'b1, 1'b0, 32'h0BAD_0000 | delay});
      wait_sent(1.0e4);
      repeat (delay) @(posedge hclk);
      ahb_sequence(1'b0, '{1'b0, 1'b1, 1'b0}, '{REG_STATUS, REG_STATUS, REG_STATUS}, '{32'h0, 32'h1, 32'h0}, values);
      #(2.0 * SNAPSHOT_NS);
      ahb_read(REG_STATUS, after);
      if (values[0][0]) begin
        expect_equal($sformatf("STATUS after a W1C of an earlier event (delay %0d)", delay), after & 32'h1, 32'h0);
      end else if (values[2][0]) begin
        met++;
        expect_equal($sformatf("STATUS after an event in the W1C's cycle (delay %0d)", delay), after & 32'h1, 32'h1);
      end
      @(posedge hclk);
      expect_equal($sformatf("irq with STATUS bit 0 %0b", after[0]), 32'(irq), 32'(after[0]));
    end
    checks++;
    if (met == 0) begin
      fail("no event arrived in the cycle of a W1C");
    end
    $display("events in the W1C's cycle: %0d of 96 trials", met);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(7));
    $display("run %s", test_name);
    #100.0;
    fork
      reset_core();
      reset_ahb();
      begin
        #100.0;
        trst_n = 1'b1;
      end
    join
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, COMMIT_NS + 2000.0, "commit after the resets");

    case (test_name)
      "hresetn_commits": run_hresetn_commits();
      "code_meetings": run_code_meetings();
      "status_meeting": run_status_meeting();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // every sweep since the core reset has left vid
    wait_out(1.0e6);
    #(SNAPSHOT_NS);
    begin
      logic [31:0] sweeps;
      ahb_read(REG_SWEEPS, sweeps);
      expect_equal("SWEEPS", sweeps, 32'(sweeps_sent));
    end

    if (errors == 0 && checks == 0) begin
      fail("no check was made");
    end
    $display("%0d checks, %0d errors, %0d sweeps, %0.1f us", checks, errors, sweeps_sent, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5.0e6;
    $display("ERROR in %s: watchdog", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
