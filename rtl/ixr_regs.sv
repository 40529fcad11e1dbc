// AHB-Lite register slave with the commit and snapshot handshakes to the core.
module ixr_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // COMMIT TO THE CORE
  output logic        commit_request,
  input  logic        commit_ack,       // core clock domain
  input  logic        replay_request,   // core clock domain
  output logic [31:0] held_code_lo,
  output logic [31:0] held_code_hi,
  output logic [31:0] held_thresholds,

  // SNAPSHOT FROM THE CORE
  input  logic        snapshot_request, // core clock domain
  output logic        snapshot_ack,
  input  logic [15:0] core_sweeps,
  input  logic [15:0] core_cap_count,
  input  logic [19:0] core_window_max,
  input  logic [15:0] core_iteration_max,
  input  logic [7:0]  core_iterations_last,
  input  logic [11:0] core_activity,
  input  logic [4:0]  core_events
);

  import ixr_pkg::*;

  localparam logic [31:0] THRESHOLDS_RESET = 32'hFFFF_0100;
  localparam int REGISTER_COUNT = 14;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CODE_LO = 4'd1;
  localparam logic [3:0] INDEX_CODE_HI = 4'd2;
  localparam logic [3:0] INDEX_THRESHOLDS = 4'd3;
  localparam logic [3:0] INDEX_COMMIT = 4'd4;
  localparam logic [3:0] INDEX_STATUS = 4'd5;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd6;
  localparam logic [3:0] INDEX_SWEEPS = 4'd7;
  localparam logic [3:0] INDEX_CAP_COUNT = 4'd8;
  localparam logic [3:0] INDEX_WINDOW_MAX = 4'd9;
  localparam logic [3:0] INDEX_ITERATION_MAX = 4'd10;
  localparam logic [3:0] INDEX_ITERATIONS_LAST = 4'd11;
  localparam logic [3:0] INDEX_PARAMS = 4'd12;
  localparam logic [3:0] INDEX_ACTIVITY = 4'd13;

  // ADDRESS PHASE
  logic transfer;
  logic address_mapped;
  logic access_ok;
  logic [3:0] address_index;

  assign transfer = hsel & hready & htrans[1];
  assign address_index = haddr[5:2];
  assign address_mapped = (haddr[11:6] == 6'd0) && (haddr[1:0] == 2'd0) && (address_index < 4'(REGISTER_COUNT));
  assign access_ok = address_mapped && (hsize == 3'b010);

  logic data_write;
  logic [3:0] data_index;
  logic error_first;
  logic error_second;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_index <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= transfer & hwrite & access_ok;
      data_index <= address_index;
      error_first <= transfer & ~access_ok;
      error_second <= error_first;
    end
  end

  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  function automatic logic write_to(input logic [3:0] index);
    write_to = data_write && (data_index == index);
  endfunction

  // WRITABLE REGISTERS
  logic [31:0] code_lo;
  logic [31:0] code_hi;
  logic [31:0] thresholds;
  logic [4:0] irq_enable;
  logic [31:0] code_lo_next;
  logic [31:0] code_hi_next;
  logic [31:0] thresholds_next;
  logic [4:0] irq_enable_next;

  assign code_lo_next = write_to(INDEX_CODE_LO) ? hwdata : code_lo;
  assign code_hi_next = write_to(INDEX_CODE_HI) ? hwdata : code_hi;
  assign thresholds_next = write_to(INDEX_THRESHOLDS) ? hwdata : thresholds;
  assign irq_enable_next = write_to(INDEX_IRQ_ENABLE) ? hwdata[4:0] : irq_enable;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= irq_enable_next;
    end
  end

  logic code_lo_write;
  logic code_hi_write;
  logic thresholds_write;
  logic code_lo_clk;
  logic code_hi_clk;
  logic thresholds_clk;

  // A continuous assignment would not follow the signals that write_to reads
  // in an event-driven simulator, so the enables come from always_comb.
  always_comb begin
    code_lo_write = write_to(INDEX_CODE_LO);
    code_hi_write = write_to(INDEX_CODE_HI);
    thresholds_write = write_to(INDEX_THRESHOLDS);
  end

  ixr_clock_gate u_code_lo_gate (
    .clk(hclk),
    .enable(code_lo_write),
    .scan_en(scan_en),
    .gated_clk(code_lo_clk)
  );

  ixr_clock_gate u_code_hi_gate (
    .clk(hclk),
    .enable(code_hi_write),
    .scan_en(scan_en),
    .gated_clk(code_hi_clk)
  );

  ixr_clock_gate u_thresholds_gate (
    .clk(hclk),
    .enable(thresholds_write),
    .scan_en(scan_en),
    .gated_clk(thresholds_clk)
  );

  always_ff @(posedge code_lo_clk or negedge hresetn) begin
    if (!hresetn) begin
      code_lo <= '0;
    end else begin
      code_lo <= hwdata;
    end
  end

  always_ff @(posedge code_hi_clk or negedge hresetn) begin
    if (!hresetn) begin
      code_hi <= '0;
    end else begin
      code_hi <= hwdata;
    end
  end

  always_ff @(posedge thresholds_clk or negedge hresetn) begin
    if (!hresetn) begin
      thresholds <= THRESHOLDS_RESET;
    end else begin
      thresholds <= hwdata;
    end
  end

  // COMMIT HANDSHAKE
  logic ack_sync;
  logic replay_sync;
  logic [1:0] settle;
  logic commit_queued;
  logic commit_write;
  logic can_launch;
  logic launch_commit;
  logic launch_replay;
  logic commit_request_next;
  logic commit_queued_next;

  ixr_sync #(.WIDTH(2)) u_commit_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .async_in({commit_ack, replay_request}),
    .sync_out({ack_sync, replay_sync})
  );

  // The synchronizer reads low for two cycles after hresetn, so a launch
  // waits until it shows the core's real acknowledge.
  assign can_launch = (settle == 2'd3) && !commit_request && !ack_sync;
  assign commit_write = write_to(INDEX_COMMIT) && hwdata[0];
  assign launch_commit = can_launch && (commit_queued || commit_write);
  assign launch_replay = can_launch && !commit_queued && !commit_write && replay_sync;

  always_comb begin
    commit_request_next = commit_request;
    commit_queued_next = commit_queued;
    if (launch_commit || launch_replay) begin
      commit_request_next = 1'b1;
    end else if (commit_request && ack_sync) begin
      commit_request_next = 1'b0;
    end
    if (launch_commit) begin
      commit_queued_next = 1'b0;
    end else if (commit_write) begin
      commit_queued_next = 1'b1;
    end
  end

  // The queued flag comes out of reset set, so the reset values are
  // committed whenever hresetn ends.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= '0;
      commit_request <= 1'b0;
      commit_queued <= 1'b1;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      commit_request <= commit_request_next;
      commit_queued <= commit_queued_next;
    end
  end

  // Held registers have no reset, so an hresetn during a core copy
  // cannot change the bits the core samples.
  logic held_clk;

  ixr_clock_gate u_held_gate (
    .clk(hclk),
    .enable(launch_commit),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_code_lo <= code_lo;
    held_code_hi <= code_hi;
    held_thresholds <= thresholds;
  end

  // SNAPSHOT HANDSHAKE
  logic request_sync;
  logic snapshot_take;
  logic snapshot_clk;

  ixr_sync #(.WIDTH(1)) u_snapshot_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .async_in(snapshot_request),
    .sync_out(request_sync)
  );

  assign snapshot_take = request_sync && !snapshot_ack;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (!request_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  ixr_clock_gate u_snapshot_gate (
    .clk(hclk),
    .enable(snapshot_take),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  logic [15:0] sweeps;
  logic [15:0] cap_count;
  logic [19:0] window_max;
  logic [15:0] iteration_max;
  logic [7:0] iterations_last;
  logic [11:0] activity;

  always_ff @(posedge snapshot_clk or negedge hresetn) begin
    if (!hresetn) begin
      sweeps <= '0;
      cap_count <= '0;
      window_max <= '0;
      iteration_max <= '0;
      iterations_last <= '0;
      activity <= '0;
    end else begin
      sweeps <= core_sweeps;
      cap_count <= core_cap_count;
      window_max <= core_window_max;
      iteration_max <= core_iteration_max;
      iterations_last <= core_iterations_last;
      activity <= core_activity;
    end
  end

  // STATUS AND IRQ
  // A new event wins over a write-one-to-clear of the same bit.
  logic [4:0] status;
  logic [4:0] status_next;
  logic [4:0] status_clear;
  logic [4:0] status_set;

  assign status_clear = write_to(INDEX_STATUS) ? hwdata[4:0] : 5'd0;
  assign status_set = snapshot_take ? core_events : 5'd0;
  assign status_next = (status & ~status_clear) | status_set;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= status_next;
      irq <= |(status & irq_enable);
    end
  end

  // READ DATA
  // The mux reads next-state values so that a read right after a write to
  // the same register returns the written data.
  logic [31:0] read_value;
  logic commit_busy_next;

  assign commit_busy_next = commit_queued_next | commit_request_next | ack_sync;

  always_comb begin
    case (address_index)
      INDEX_ID:              read_value = IDCODE;
      INDEX_CODE_LO:         read_value = code_lo_next;
      INDEX_CODE_HI:         read_value = code_hi_next;
      INDEX_THRESHOLDS:      read_value = thresholds_next;
      INDEX_COMMIT:          read_value = {31'b0, commit_busy_next};
      INDEX_STATUS:          read_value = {27'b0, status_next};
      INDEX_IRQ_ENABLE:      read_value = {27'b0, irq_enable_next};
      INDEX_SWEEPS:          read_value = {16'b0, snapshot_take ? core_sweeps : sweeps};
      INDEX_CAP_COUNT:       read_value = {16'b0, snapshot_take ? core_cap_count : cap_count};
      INDEX_WINDOW_MAX:      read_value = {12'b0, snapshot_take ? core_window_max : window_max};
      INDEX_ITERATION_MAX:   read_value = {16'b0, snapshot_take ? core_iteration_max : iteration_max};
      INDEX_ITERATIONS_LAST: read_value = {24'b0, snapshot_take ? core_iterations_last : iterations_last};
      INDEX_PARAMS:          read_value = {16'b0, 8'(ITERATIONS), 8'(ACCUMULATORS)};
      INDEX_ACTIVITY:        read_value = {20'b0, snapshot_take ? core_activity : activity};
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (transfer && !hwrite && access_ok) begin
      hrdata <= read_value;
    end else begin
      hrdata <= '0;
    end
  end

endmodule
