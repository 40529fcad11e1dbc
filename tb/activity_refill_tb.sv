`timescale 1ns/1ps

module activity_refill_tb;

  import ixr_pkg::*;

  localparam logic [11:0] REG_CODE_LO = 12'h004;
  localparam logic [11:0] REG_CODE_HI = 12'h008;
  localparam logic [11:0] REG_THRESHOLDS = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_ITERATIONS_LAST = 12'h02C;
  localparam logic [11:0] REG_PARAMS = 12'h030;
  localparam logic [11:0] REG_ACTIVITY = 12'h034;

  // code of the model's cases, ridge threshold 200, target threshold 1200
  localparam logic [31:0] CODE_LO = 32'h1865_E17B;
  localparam logic [31:0] CODE_HI = 32'h3230_22A4;
  localparam logic [31:0] THRESHOLDS = 32'h00C8_04B0;

  // An impulse on a zero sweep at sample p flags cells p-31 to p, one interval within
  // the cap. It moves over five places, so that the three sweeps before a ridge are
  // zero at its cells.
  localparam int RIDGE_FIRST = 131;
  localparam int RIDGE_STEP = 200;
  localparam logic [31:0] RIDGE_WORD = {16'sd12000, 16'sd12000};

  // A lane sends its first output word a few cycles after its refill ends, well within
  // a snapshot period, so a late output phase shows only where a snapshot falls between
  // the two. Each lane is refilled four times to meet the snapshot at different points.
  localparam int ROUNDS = 4;

  localparam real HCLK_PERIOD_NS = 20.0;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic tck = 1'b0;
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
    .trst_n(1'b0),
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

  // sweep 0 to 3 without a ridge
  function automatic void queue_sweep(int number);
    int ridge;
    ridge = (number < LANES) ? -1 : RIDGE_FIRST + RIDGE_STEP * (number % 5);
    for (int i = 0; i < CELLS; i++) begin
      rx_queue.push_back({i == 0, (i == ridge) ? RIDGE_WORD : 32'h0});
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

  // ACTIVITY POLL
  // One read of ACTIVITY in every hclk cycle, each address phase in the data phase
  // of the one before. Each lane's phase is kept each time it changes.
  bit polling = 1'b0;
  bit read_open = 1'b0;
  int phases[LANES][$];
  real phase_ns[LANES][$];

  always @(negedge hclk) begin
    if (read_open) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || $isunknown(hrdata[7:0])) begin
        fail($sformatf("ACTIVITY read: hreadyout %b hresp %b hrdata %08h", hreadyout, hresp, hrdata));
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (phases[lane].size() == 0 || phases[lane][$] != int'(hrdata[2 * lane +: 2])) begin
            phases[lane].push_back(int'(hrdata[2 * lane +: 2]));
            phase_ns[lane].push_back($realtime);
          end
        end
      end
    end
    if (polling || read_open) begin
      hsel = polling;
      haddr = REG_ACTIVITY;
      htrans = polling ? 2'b10 : 2'b00;
    end
    read_open = polling;
  end

  // Every sweep takes a lane through 1, 2, 3 and back to 0.
  function automatic void check_lane(int lane, output string seen, output int refills, output int late);
    bit in_order;
    seen = "";
    refills = 0;
    late = 0;
    in_order = (phases[lane].size() == 4 * ROUNDS + 1);
    foreach (phases[lane][i]) begin
      seen = (i == 0) ? $sformatf("%0d", phases[lane][i]) : $sformatf("%s %0d", seen, phases[lane][i]);
      refills += (phases[lane][i] == 2);
      in_order &= (phases[lane][i] == (i % 4));
      if (i > 0 && i + 1 < phases[lane].size() && phases[lane][i - 1] == 2 && phases[lane][i] == 1) begin
        late++;
        fail($sformatf("lane %0d reads 1 for %0.2f us after its refill", lane,
                       (phase_ns[lane][i + 1] - phase_ns[lane][i]) / 1000.0));
      end
    end
    if (!in_order) begin
      fail($sformatf("lane %0d phases %s, expected 0 then 1 2 3 0 for each of %0d sweeps", lane, seen, ROUNDS));
    end
  endfunction

  // MAIN
  initial begin
    logic [31:0] value;
    logic [31:0] params;
    string seen;
    int refills;
    int late;

    // each reset released just after an edge of its own clock
    rst_n = 1'b0;
    hresetn = 1'b0;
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
    join
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20.0e3);

    ahb_write(REG_CODE_LO, CODE_LO);
    ahb_write(REG_CODE_HI, CODE_HI);
    ahb_write(REG_THRESHOLDS, THRESHOLDS);
    ahb_write(REG_COMMIT, 32'h1);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20.0e3);

    // Four sweeps without a ridge fill the history and leave lane 0 next in turn.
    for (int number = 0; number < LANES; number++) begin
      queue_sweep(number);
    end
    wait_vid_words(LANES * CELLS, 200.0e3);
    ahb_wait(REG_ACTIVITY, 32'h2FF, 32'h200, 5.0e3);

    // Rounds of one ridge a lane, each round out on vid before the next, so that
    // every lane is idle between its sweeps for longer than a snapshot period.
    polling = 1'b1;
    for (int round = 1; round <= ROUNDS; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_sweep(LANES * round + lane);
      end
      wait_vid_words(LANES * (round + 1) * CELLS, 1.5e6);
      repeat (100) @(posedge hclk);
    end
    polling = 1'b0;
    repeat (2) @(posedge hclk);

    // one interval refilled at 2P iterations
    ahb_read(REG_PARAMS, params);
    ahb_read(REG_ITERATIONS_LAST, value);
    if (value[7:0] !== params[15:8]) begin
      fail($sformatf("ITERATIONS_LAST %0d, expected %0d", value[7:0], params[15:8]));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(lane, seen, refills, late);
      $display("activity refill: lane %0d phases %s, %0d refills, %0d read 1 after the refill", lane, seen, refills, late);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(8.0e6);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
