// Nordend-IXR top: four lanes and the hub that feeds, watches and controls them.
module ixr
  import ixr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // TEST
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // SAMPLES
  input  logic [31:0]            rx_data,
  input  logic                   rx_valid,
  input  logic                   rx_sof,
  output logic                   rx_ready,

  // VIDEO
  output logic [31:0]            vid_data,
  output logic                   vid_valid,
  output logic                   vid_sof,
  input  logic                   vid_ready,

  // AHB-LITE
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic                   irq
);

  // CORE RESET
  logic core_rst_n;

  ixr_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  // LANE PORT SIGNALS
  logic [3:0][31:0] lane_down_data;
  logic [3:0]       lane_down_valid;
  logic [3:0]       lane_down_sof;
  logic [3:0]       lane_down_kind;
  logic [3:0]       lane_down_last;
  logic [3:0]       lane_down_ready;
  logic [3:0][31:0] lane_up_data;
  logic [3:0]       lane_up_valid;
  logic [3:0]       lane_up_sof;
  logic [3:0]       lane_up_kind;
  logic [3:0]       lane_up_last;
  logic [3:0]       lane_up_ready;
  logic [3:0][3:0]  lane_status;
  logic [3:0]       lane_bist_start;
  logic [3:0]       lane_bist_done;
  logic [3:0][2:0]  lane_bist_fail;

  // LANES
  ixr_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .down_data(lane_down_data[0]),
    .down_valid(lane_down_valid[0]),
    .down_sof(lane_down_sof[0]),
    .down_kind(lane_down_kind[0]),
    .down_last(lane_down_last[0]),
    .down_ready(lane_down_ready[0]),
    .up_data(lane_up_data[0]),
    .up_valid(lane_up_valid[0]),
    .up_sof(lane_up_sof[0]),
    .up_kind(lane_up_kind[0]),
    .up_last(lane_up_last[0]),
    .up_ready(lane_up_ready[0]),
    .status(lane_status[0]),
    .bist_start(lane_bist_start[0]),
    .bist_done(lane_bist_done[0]),
    .bist_fail(lane_bist_fail[0])
  );

  ixr_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .down_data(lane_down_data[1]),
    .down_valid(lane_down_valid[1]),
    .down_sof(lane_down_sof[1]),
    .down_kind(lane_down_kind[1]),
    .down_last(lane_down_last[1]),
    .down_ready(lane_down_ready[1]),
    .up_data(lane_up_data[1]),
    .up_valid(lane_up_valid[1]),
    .up_sof(lane_up_sof[1]),
    .up_kind(lane_up_kind[1]),
    .up_last(lane_up_last[1]),
    .up_ready(lane_up_ready[1]),
    .status(lane_status[1]),
    .bist_start(lane_bist_start[1]),
    .bist_done(lane_bist_done[1]),
    .bist_fail(lane_bist_fail[1])
  );

  ixr_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .down_data(lane_down_data[2]),
    .down_valid(lane_down_valid[2]),
    .down_sof(lane_down_sof[2]),
    .down_kind(lane_down_kind[2]),
    .down_last(lane_down_last[2]),
    .down_ready(lane_down_ready[2]),
    .up_data(lane_up_data[2]),
    .up_valid(lane_up_valid[2]),
    .up_sof(lane_up_sof[2]),
    .up_kind(lane_up_kind[2]),
    .up_last(lane_up_last[2]),
    .up_ready(lane_up_ready[2]),
    .status(lane_status[2]),
    .bist_start(lane_bist_start[2]),
    .bist_done(lane_bist_done[2]),
    .bist_fail(lane_bist_fail[2])
  );

  ixr_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .down_data(lane_down_data[3]),
    .down_valid(lane_down_valid[3]),
    .down_sof(lane_down_sof[3]),
    .down_kind(lane_down_kind[3]),
    .down_last(lane_down_last[3]),
    .down_ready(lane_down_ready[3]),
    .up_data(lane_up_data[3]),
    .up_valid(lane_up_valid[3]),
    .up_sof(lane_up_sof[3]),
    .up_kind(lane_up_kind[3]),
    .up_last(lane_up_last[3]),
    .up_ready(lane_up_ready[3]),
    .status(lane_status[3]),
    .bist_start(lane_bist_start[3]),
    .bist_done(lane_bist_done[3]),
    .bist_fail(lane_bist_fail[3])
  );

  // The top's own chains are stitched by scan insertion in the flow.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // HUB PORT REGISTERS
  logic             dispatch_valid;
  logic [1:0]       dispatch_lane;
  logic [31:0]      dispatch_data;
  logic             dispatch_sof;
  logic             dispatch_last;
  logic             detect_valid;
  logic [1:0]       detect_lane;
  logic [31:0]      detect_data;
  logic             detect_last;
  logic [3:0]       down_ready_q;
  logic [3:0][31:0] up_data_q;
  logic [3:0]       up_valid_q;
  logic [3:0]       up_sof_q;
  logic [3:0]       up_kind_q;
  logic [3:0]       up_last_q;
  logic [3:0][3:0]  status_q;
  logic [3:0]       bist_done_q;
  logic [3:0][2:0]  bist_fail_q;
  logic [3:0]       fifo_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_down_valid <= '0;
      lane_down_sof <= '0;
      lane_down_kind <= '0;
      lane_down_last <= '0;
      down_ready_q <= '0;
      up_valid_q <= '0;
      up_sof_q <= '0;
      up_kind_q <= '0;
      up_last_q <= '0;
      lane_up_ready <= '0;
      status_q <= '0;
      bist_done_q <= '0;
      bist_fail_q <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (dispatch_valid && (dispatch_lane == 2'(i))) begin
          lane_down_valid[i] <= 1'b1;
          lane_down_sof[i] <= dispatch_sof;
          lane_down_kind[i] <= KIND_SWEEP;
          lane_down_last[i] <= dispatch_last;
        end else if (detect_valid && (detect_lane == 2'(i))) begin
          lane_down_valid[i] <= 1'b1;
          lane_down_sof[i] <= 1'b0;
          lane_down_kind[i] <= KIND_INTERVALS;
          lane_down_last[i] <= detect_last;
        end else begin
          lane_down_valid[i] <= 1'b0;
          lane_down_sof[i] <= 1'b0;
          lane_down_kind[i] <= 1'b0;
          lane_down_last[i] <= 1'b0;
        end
      end
      down_ready_q <= lane_down_ready;
      up_valid_q <= lane_up_valid;
      up_sof_q <= lane_up_sof;
      up_kind_q <= lane_up_kind;
      up_last_q <= lane_up_last;
      lane_up_ready <= fifo_ready;
      status_q <= lane_status;
      bist_done_q <= lane_bist_done;
      bist_fail_q <= lane_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (dispatch_valid && (dispatch_lane == 2'(i))) begin
        lane_down_data[i] <= dispatch_data;
      end else if (detect_valid && (detect_lane == 2'(i))) begin
        lane_down_data[i] <= detect_data;
      end
      if (lane_up_valid[i]) begin
        up_data_q[i] <= lane_up_data[i];
      end
    end
  end

  // UP-STREAM RECEIVERS
  // Magnitudes (kind 0) go to the detector, output samples (kind 1) to the
  // collector. A lane's two kinds never share the FIFO at the same time.
  logic [3:0]       head_valid;
  logic [3:0][31:0] head_data;
  logic [3:0]       head_sof;
  logic [3:0]       head_kind;
  logic [3:0]       head_last;
  logic [3:0]       head_pop;
  logic [3:0]       magnitude_pop;
  logic [3:0]       sample_pop;

  for (genvar i = 0; i < LANES; i++) begin : g_receiver
    ixr_link_fifo #(.WIDTH(35)) u_up_fifo (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(up_valid_q[i]),
      .in_data({up_last_q[i], up_kind_q[i], up_sof_q[i], up_data_q[i]}),
      .ready(fifo_ready[i]),
      .out_valid(head_valid[i]),
      .out_data({head_last[i], head_kind[i], head_sof[i], head_data[i]}),
      .out_ready(head_pop[i])
    );

    assign head_pop[i] = (head_kind[i] == KIND_OUTPUT) ? sample_pop[i] : magnitude_pop[i];
  end

  // The detector takes the H0 echo that opens a magnitude stream.
  logic detect_start;

  assign detect_start = |(magnitude_pop & head_valid & head_sof & ~head_kind);

  // CONFIGURATION
  logic        commit_request;
  logic        commit_ack;
  logic        replay_request;
  logic [31:0] held_code_lo;
  logic [31:0] held_code_hi;
  logic [31:0] held_thresholds;
  logic        config_valid;
  logic [31:0] code_lo;
  logic [31:0] code_hi;
  logic [31:0] thresholds;

  ixr_core_config u_core_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .commit_request(commit_request),
    .held_code_lo(held_code_lo),
    .held_code_hi(held_code_hi),
    .held_thresholds(held_thresholds),
    .commit_ack(commit_ack),
    .replay_request(replay_request),
    .config_valid(config_valid),
    .code_lo(code_lo),
    .code_hi(code_hi),
    .thresholds(thresholds)
  );

  // DISPATCHER
  logic [3:0] lane_idle;
  logic [3:0] lane_owned;
  logic [3:0] released;
  logic       bist_hold;
  logic       dispatch_loading;
  logic       dispatch_busy;
  logic       event_headless;
  logic       event_short;
  logic       event_long;
  logic       history_mark;
  logic       detector_busy;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_idle[i] = status_q[i][0];
    end
  end

  ixr_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_ready(rx_ready),
    .config_valid(config_valid),
    .code_lo(code_lo),
    .code_hi(code_hi),
    .thresholds(thresholds),
    .bist_hold(bist_hold),
    .lane_idle(lane_idle),
    .down_ready(down_ready_q),
    .released(released),
    .detect_start(detect_start),
    .detector_busy(detector_busy),
    .out_valid(dispatch_valid),
    .out_lane(dispatch_lane),
    .out_data(dispatch_data),
    .out_sof(dispatch_sof),
    .out_last(dispatch_last),
    .owned(lane_owned),
    .loading(dispatch_loading),
    .busy(dispatch_busy),
    .history_mark(history_mark),
    .event_headless(event_headless),
    .event_short(event_short),
    .event_long(event_long)
  );

  // DETECTOR
  logic             bist_history_restart;
  logic             history_restart;
  logic             history_full;
  logic             history_bist_mode;
  logic             history_bist_enable;
  logic             history_bist_write;
  logic [8:0]       history_bist_address;
  logic [31:0]      history_bist_write_data;
  logic [3:0][31:0] history_read;

  // The history count restarts at the end of a BIST run and at the mark of a
  // sweep with a real code after a sweep under the reset code.
  assign history_restart = bist_history_restart || history_mark;

  ixr_detect u_detect (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mag_valid(head_valid & ~head_kind),
    .mag_data(head_data),
    .mag_sof(head_sof),
    .mag_pop(magnitude_pop),
    .down_ready(down_ready_q),
    .out_valid(detect_valid),
    .out_lane(detect_lane),
    .out_data(detect_data),
    .out_last(detect_last),
    .history_restart(history_restart),
    .busy(detector_busy),
    .history_full(history_full),
    .bist_mode(history_bist_mode),
    .bist_enable(history_bist_enable),
    .bist_write(history_bist_write),
    .bist_address(history_bist_address),
    .bist_write_data(history_bist_write_data),
    .history_read(history_read)
  );

  // COLLECTOR
  logic sweep_sent;

  ixr_collect u_collect (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sample_valid(head_valid & head_kind),
    .sample_data(head_data),
    .sample_sof(head_sof),
    .sample_last(head_last),
    .sample_pop(sample_pop),
    .vid_data(vid_data),
    .vid_valid(vid_valid),
    .vid_sof(vid_sof),
    .vid_ready(vid_ready),
    .released(released),
    .sweep_sent(sweep_sent)
  );

  // MEMORY BIST
  logic        bist_request;
  logic        bist_done;
  logic [15:0] bist_fail;
  logic        bist_running;
  logic        event_bist_done;

  ixr_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(bist_request),
    .done(bist_done),
    .fail(bist_fail),
    .dispatch_loading(dispatch_busy),
    .lane_owned(lane_owned),
    .lane_idle(lane_idle),
    .detector_busy(detector_busy),
    .hold(bist_hold),
    .running(bist_running),
    .history_restart(bist_history_restart),
    .event_done(event_bist_done),
    .lane_start(lane_bist_start),
    .lane_done(bist_done_q),
    .lane_fail(bist_fail_q),
    .bist_mode(history_bist_mode),
    .bist_enable(history_bist_enable),
    .bist_write(history_bist_write),
    .bist_address(history_bist_address),
    .bist_write_data(history_bist_write_data),
    .history_read(history_read)
  );

  // MONITOR
  logic [3:0]  window_start;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [15:0] held_sweeps;
  logic [15:0] held_cap_count;
  logic [19:0] held_window_max;
  logic [15:0] held_iteration_max;
  logic [7:0]  held_iterations_last;
  logic [11:0] held_activity;
  logic [4:0]  held_events;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      window_start[i] = dispatch_valid && dispatch_sof && (dispatch_lane == 2'(i));
    end
  end

  ixr_monitor u_monitor (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_status(status_q),
    .window_start(window_start),
    .up_valid(up_valid_q),
    .up_kind(up_kind_q),
    .up_sof(up_sof_q),
    .up_last(up_last_q),
    .lane_owned(lane_owned),
    .released(released),
    .dispatch_loading(dispatch_loading),
    .detector_busy(detector_busy),
    .history_full(history_full),
    .bist_running(bist_running),
    .sweep_sent(sweep_sent),
    .event_headless(event_headless),
    .event_short(event_short),
    .event_long(event_long),
    .event_bist_done(event_bist_done),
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

  // REGISTERS
  ixr_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .commit_request(commit_request),
    .commit_ack(commit_ack),
    .replay_request(replay_request),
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

  // TAP
  ixr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_request(bist_request),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
