`timescale 1ns/1ps

module snapshot_reset_tb;

  import ixr_pkg::*;

  localparam logic [11:0] REG_CODE_LO = 12'h004;
  localparam logic [11:0] REG_CODE_HI = 12'h008;
  localparam logic [11:0] REG_THRESHOLDS = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;

  // code of the model's cases, ridge threshold 200, target threshold 1200
  localparam logic [31:0] CODE_LO = 32'h1865_E17B;
  localparam logic [31:0] CODE_HI = 32'h3230_22A4;
  localparam logic [31:0] THRESHOLDS = 32'h00C8_04B0;

  // CORE VALUES
  localparam int VALUES = 6;
  localparam logic [VALUES-1:0][11:0] VALUE_ADDRESS = {12'h034, 12'h02C, 12'h028, 12'h024, 12'h020, 12'h01C};
  localparam logic [VALUES-1:0][31:0] VALUE_IDLE = '0;   // ACTIVITY too: lanes idle, history empty
  localparam string VALUE_NAME[VALUES] = '{"SWEEPS", "CAP_COUNT", "WINDOW_MAX", "ITERATION_MAX",
                                           "ITERATIONS_LAST", "ACTIVITY"};

  // Three clean sweeps refill the history after each core reset, and the fourth carries
  // eight impulses. Each flags 32 cells and widens to 63 samples, six blocks, so seven
  // fit in the cap and the eighth lies beyond it.
  localparam int SWEEPS_PER_TRIAL = 4;
  localparam int IMPULSES = 8;
  localparam int IMPULSE_FIRST = 100;
  localparam int IMPULSE_STEP = 110;
  localparam logic [31:0] IMPULSE_WORD = {16'sd12000, 16'sd12000};

  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 3000.0;
  localparam real EARLY_READ_NS = 1200.0;
  localparam real LATE_READ_NS = 2600.0;
  localparam real READY_LIMIT_NS = 5000.0;
  localparam real IDLE_LIMIT_NS = 2000.0;
  localparam int LAST_OFFSET_MIN = 20;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [31:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_sof = 1'b0;
  logic rx_ready;
  logic [31:0] vid_data;
  logic vid_valid;
  logic vid_sof;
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
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_ready(rx_ready),
    .vid_data(vid_data),
    .vid_valid(vid_valid),
    .vid_sof(vid_sof),
    .vid_ready(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  int errors = 0;
  real clk_period_ns = 7.143;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.37;
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #1.13;
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  initial begin
    #3.71;
    forever begin
      #25.0 tck = ~tck;
    end
  end

  // RX DRIVER
  // rx_ready seen at the falling edge holds through the next rising edge, which
  // takes the word offered with it.
  logic [32:0] rx_queue[$];   // {sof, data}

  always @(negedge clk) begin
    if (rst_n && rx_queue.size() > 0) begin
      {rx_sof, rx_data} = rx_queue[0];
      rx_valid = 1'b1;
      if (rx_ready === 1'b1) begin
        void'(rx_queue.pop_front());
      end
    end else begin
      rx_valid = 1'b0;
      rx_sof = 1'b0;
    end
  end

  function automatic void queue_sweep(bit impulses);
    bit impulse;
    for (int i = 0; i < CELLS; i++) begin
      impulse = impulses && i >= IMPULSE_FIRST && i < IMPULSE_FIRST + IMPULSES * IMPULSE_STEP
                && (i - IMPULSE_FIRST) % IMPULSE_STEP == 0;
      rx_queue.push_back({i == 0, impulse ? IMPULSE_WORD : 32'h0});
    end
  endfunction

  int vid_words = 0;

  always @(posedge clk) begin
    if (rst_n && vid_valid === 1'b1) begin
      vid_words++;
    end
  end

  task automatic wait_vid_words(int count, real limit_ns);
    real start = $realtime;
    while (vid_words < count && $realtime - start < limit_ns) begin
      @(posedge clk);
    end
    if (vid_words < count) begin
      fail($sformatf("%0d of %0d vid words after %0.0f us", vid_words, count, limit_ns / 1000.0));
    end
  endtask

  // AHB SINGLE TRANSFERS
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data_in : 32'h0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("transfer at %03h: hreadyout %b hresp %b", address, hreadyout, hresp));
    end
    data_out = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic ahb_wait(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input real limit_ns);
    logic [31:0] data;
    real start = $realtime;
    ahb_read(address, data);
    while ((data & mask) !== expected && $realtime - start < limit_ns) begin
      ahb_read(address, data);
    end
    if ((data & mask) !== expected) begin
      fail($sformatf("register %03h stays %08h", address, data));
    end
  endtask

  task automatic read_values(output logic [VALUES-1:0][31:0] values);
    for (int v = 0; v < VALUES; v++) begin
      ahb_read(VALUE_ADDRESS[v], values[v]);
    end
  endtask

  // RESET TRIAL
  // Only the rise of the monitor's snapshot request is read inside the unit, to place
  // the fall of rst_n k clk cycles after it.
  logic [VALUES-1:0][31:0] kept;
  int nonzero[VALUES];
  int failed_trials = 0;
  string failed_offsets = "";
  real slowest_idle_ns = 0.0;
  int since_request = 0;
  int request_gap = 0;   // clk cycles between the last two request rises

  always @(posedge clk) begin
    since_request++;
  end

  always @(posedge dut.u_monitor.snapshot_request) begin
    request_gap = since_request;
    since_request = 0;
  end

  function automatic void check_values(int offset, string when, logic [VALUES-1:0][31:0] values,
                                      logic [VALUES-1:0][31:0] expected, inout bit missed);
    string seen = "";
    for (int v = 0; v < VALUES; v++) begin
      if (values[v] !== expected[v]) begin
        seen = {seen, (seen == "") ? "" : ", ",
                $sformatf("%s 0x%0h, expected 0x%0h", VALUE_NAME[v], values[v], expected[v])};
      end
    end
    if (seen != "") begin
      missed = 1'b1;
      fail($sformatf("k %0d, %s: %s", offset, when, seen));
    end
  endfunction

  task automatic reset_trial(int offset);
    logic [VALUES-1:0][31:0] early;
    logic [VALUES-1:0][31:0] late;
    logic [VALUES-1:0][31:0] values;
    real fall_ns;
    real release_ns;
    real ready_ns;
    bit missed = 1'b0;
    bit settled = 1'b0;
    int reset_cycles;

    // one trial's traffic
    for (int number = 0; number < SWEEPS_PER_TRIAL; number++) begin
      queue_sweep(number == SWEEPS_PER_TRIAL - 1);
    end
    wait_vid_words(vid_words + SWEEPS_PER_TRIAL * CELLS, 2.0e6);
    #1500.0;

    read_values(kept);
    for (int v = 0; v < VALUES; v++) begin
      nonzero[v] += (kept[v] != 0);
    end
    if (kept[0] == 0) begin
      fail($sformatf("k %0d: SWEEPS reads 0 before the reset", offset));
    end

    // rst_n falls 1 ns after the k-th clk edge from the request
    @(posedge dut.u_monitor.snapshot_request);
    repeat (offset) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    fall_ns = $realtime;
    reset_cycles = $rtoi(RESET_NS / clk_period_ns + 0.5);

    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
      end
      begin
        #(EARLY_READ_NS);
        read_values(early);
        check_values(offset, "1.2 us into the reset", early, kept, missed);
        #(fall_ns + LATE_READ_NS - $realtime);
        read_values(late);
        check_values(offset, "2.6 us into the reset", late, kept, missed);
      end
    join
    release_ns = $realtime;

    // After the release each value may read its kept value until the first snapshot,
    // then its idle value and nothing else.
    ready_ns = -1.0;
    while (!settled) begin
      read_values(values);
      for (int v = 0; v < VALUES; v++) begin
        if (values[v] !== kept[v] && values[v] !== VALUE_IDLE[v]) begin
          missed = 1'b1;
          fail($sformatf("k %0d, %0.0f ns after the reset: %s 0x%0h, neither 0x%0h nor 0x%0h", offset,
                         $realtime - release_ns, VALUE_NAME[v], values[v], kept[v], VALUE_IDLE[v]));
        end
      end
      if (ready_ns < 0.0 && rx_ready === 1'b1) begin
        ready_ns = $realtime;
      end
      settled = (ready_ns >= 0.0) && (values === VALUE_IDLE);
      if (settled && $realtime - release_ns > slowest_idle_ns) begin
        slowest_idle_ns = $realtime - release_ns;
      end
      if (!settled && ready_ns < 0.0 && $realtime - release_ns > READY_LIMIT_NS) begin
        missed = 1'b1;
        fail($sformatf("k %0d: rx_ready low %0.1f us after the reset", offset, READY_LIMIT_NS / 1000.0));
        break;
      end
      if (!settled && ready_ns >= 0.0 && $realtime - ready_ns > IDLE_LIMIT_NS) begin
        missed = 1'b1;
        check_values(offset, "2 us after rx_ready rose", values, VALUE_IDLE, missed);
        break;
      end
    end

    if (missed) begin
      failed_trials++;
      failed_offsets = {failed_offsets, $sformatf(" %0d", offset)};
    end
  endtask

  // MAIN
  initial begin
    int longest = 0;
    int last_offset;
    string shown;

    // each reset released just after an edge of its own clock
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
      begin
        repeat (4) @(posedge tck);
        #1;
        trst_n = 1'b1;
      end
    join
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20.0e3);

    ahb_write(REG_CODE_LO, CODE_LO);
    ahb_write(REG_CODE_HI, CODE_HI);
    ahb_write(REG_THRESHOLDS, THRESHOLDS);
    ahb_write(REG_COMMIT, 32'h1);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20.0e3);

    // SNAPSHOT PERIOD
    @(posedge dut.u_monitor.snapshot_request);
    repeat (16) begin
      @(posedge dut.u_monitor.snapshot_request);
      longest = (request_gap > longest) ? request_gap : longest;
    end
    last_offset = (longest > LAST_OFFSET_MIN) ? longest : LAST_OFFSET_MIN;

    // TRIALS
    // Offsets of a period or more fall after the next request, some of them 1 ns after
    // its rise, which an hclk edge in that nanosecond still takes.
    for (int offset = 0; offset <= last_offset; offset++) begin
      reset_trial(offset);
    end

    shown = "";
    for (int v = 0; v < VALUES; v++) begin
      shown = {shown, (v == 0) ? "" : ", ", $sformatf("%s %0d", VALUE_NAME[v], nonzero[v])};
    end
    $display("snapshot reset: request every %0d clk cycles at most, trials for k 0 to %0d", longest, last_offset);
    $display("snapshot reset: trials with the value nonzero before the reset: %s", shown);
    if (failed_trials == 0) begin
      $display("snapshot reset: %0d trials, values kept through the reset and idle at most %0.2f us after it",
               last_offset + 1, slowest_idle_ns / 1000.0);
    end else begin
      $display("snapshot reset: %0d of %0d trials missed, k%s", failed_trials, last_offset + 1, failed_offsets);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(40.0e6);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
