`timescale 1ns/1ps

module tap_stopped_tck_tb;

  import ixr_pkg::*;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam int STATUS_BIST_DONE = 4;

  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real RETURN_LIMIT_NS = 300.0e3;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic rx_ready;
  logic [31:0] vid_data;
  logic vid_valid;
  logic vid_sof;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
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
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .rx_data(32'h0),
    .rx_valid(1'b0),
    .rx_sof(1'b0),
    .rx_ready(rx_ready),
    .vid_data(vid_data),
    .vid_valid(vid_valid),
    .vid_sof(vid_sof),
    .vid_ready(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hready(hreadyout),
    .hwdata(32'h0),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  int errors = 0;
  int tck_rises = 0;
  logic tck_enable = 1'b1;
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

  // With tck_enable low the generator finishes a high phase and then holds tck low.
  initial begin
    #3.71;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_enable || tck) begin
        tck = ~tck;
      end
    end
  end

  always @(posedge tck) begin
    tck_rises++;
  end

  // TAP DRIVER
  // tms and tdi change on the falling edge of tck, tdo is sampled on the rising edge.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction);
    bit unused;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], unused);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      bit bit_out;
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // AHB READ
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("read at %03h: hreadyout %b hresp %b", address, hreadyout, hresp));
    end
    data = hrdata;
  endtask

  task automatic wait_rx_ready(input logic level, input real limit_ns, output real waited_ns);
    real start = $realtime;
    while (rx_ready !== level && $realtime - start < limit_ns) begin
      @(negedge clk);
    end
    waited_ns = $realtime - start;
  endtask

  // The resets fall at time zero, so the asynchronous clears act before the first
  // clock edge from any start state.
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
  end

  // MAIN
  initial begin
    logic [31:0] captured;
    logic [31:0] status;
    logic [31:0] bist_status;
    real waited_ns;
    real return_ns;
    int rises_at_stop;
    string outcome;

    // each reset released just after an edge of its own clock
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
    tap_move(1'b0);

    // quiet unit, configuration copy valid
    wait_rx_ready(1'b1, 20.0e3, waited_ns);
    if (rx_ready !== 1'b1) begin
      fail("rx_ready low after the resets");
    end

    // BIST request through Update-DR, which starts the hold
    tap_shift_ir(IR_MBIST_CTRL);
    tap_shift_dr(1, 32'h1, captured);
    wait_rx_ready(1'b0, 2.0e3, waited_ns);
    if (rx_ready !== 1'b0) begin
      fail("rx_ready stays high after MBIST_CTRL was written 1");
    end

    // into Shift-DR under MBIST_STATUS
    tap_shift_ir(IR_MBIST_STATUS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (4) begin
      tap_move(1'b0);
    end

    // Test-Logic-Reset on the fifth rising edge, then tck parked low after the next falling edge
    repeat (5) begin
      tap_move(1'b1);
    end
    tck_enable = 1'b0;
    @(negedge tck);
    rises_at_stop = tck_rises;

    wait_rx_ready(1'b1, RETURN_LIMIT_NS, return_ns);
    outcome = (rx_ready === 1'b1) ? "back" : "still low";
    if (rx_ready !== 1'b1) begin
      fail($sformatf("rx_ready still low %0.1f us after Test-Logic-Reset with tck stopped", return_ns / 1000.0));
    end
    if (tck_rises != rises_at_stop || tck !== 1'b0) begin
      fail($sformatf("tck moved while stopped: %0d rising edges, tck %b", tck_rises - rises_at_stop, tck));
    end

    // One rising edge with tms still high, then Run-Test/Idle. The hold must end before
    // MBIST_STATUS can read done 0.
    tck_enable = 1'b1;
    tap_move(1'b0);
    wait_rx_ready(1'b1, RETURN_LIMIT_NS, waited_ns);
    if (rx_ready !== 1'b1) begin
      fail($sformatf("rx_ready still low %0.1f us after tck restarted", waited_ns / 1000.0));
    end

    // The run completed: STATUS bit 4 is set within a snapshot, and done has fallen again.
    ahb_read(REG_STATUS, status);
    for (int i = 0; i < 100 && status[STATUS_BIST_DONE] !== 1'b1; i++) begin
      ahb_read(REG_STATUS, status);
    end
    if (status[STATUS_BIST_DONE] !== 1'b1) begin
      fail($sformatf("STATUS %08h: no BIST done", status));
    end
    tap_shift_ir(IR_MBIST_STATUS);
    tap_shift_dr(17, 32'h0, bist_status);
    if (bist_status[16:0] !== 17'h0) begin
      fail($sformatf("MBIST_STATUS reads %05h, expected done and fail bits 0", bist_status[16:0]));
    end

    tap_shift_ir(IR_MBIST_CTRL);
    tap_shift_dr(1, 32'h0, captured);
    if (captured[0] !== 1'b0) begin
      fail("MBIST_CTRL shifts out 1 after Test-Logic-Reset");
    end

    $display("tap stopped tck: rx_ready %s %0.1f us after Test-Logic-Reset with tck stopped, MBIST_CTRL %0b",
             outcome, return_ns / 1000.0, captured[0]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
