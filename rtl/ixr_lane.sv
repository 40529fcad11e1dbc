// Lane partition: excision and refill of one sweep at a time.
module ixr_lane #(
  parameter int ACCUMULATORS = ixr_pkg::ACCUMULATORS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [ixr_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [ixr_pkg::LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic [31:0] down_data,
  input  logic        down_valid,
  input  logic        down_sof,
  input  logic        down_kind,
  input  logic        down_last,
  output logic        down_ready,
  output logic [31:0] up_data,
  output logic        up_valid,
  output logic        up_sof,
  output logic        up_kind,
  output logic        up_last,
  input  logic        up_ready,
  output logic [3:0]  status,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail
);

  localparam int W = ixr_pkg::ACC_WIDTH;
  // The first compression reserves a block's magnitude words when it takes
  // the block, two slots before they are pushed, so three blocks' words are
  // reserved at once; the up queue holds them and the echoed H0, which keeps
  // one block every 32 cycles at any P.
  localparam int UP_DEPTH = 3 * (ACCUMULATORS / 2) + 1;
  localparam int CREDIT_BITS = $clog2(UP_DEPTH + 1);

  // RESET
  logic lane_rst_n;

  ixr_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(lane_rst_n)
  );

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // DOWN PORT
  logic        down_valid_reg;
  logic [34:0] down_entry_reg;
  logic        bist_start_reg;
  logic        fifo_valid;
  logic [34:0] fifo_entry;
  logic        fifo_pop;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      down_valid_reg <= 1'b0;
      down_entry_reg <= '0;
      bist_start_reg <= 1'b0;
    end else begin
      down_valid_reg <= down_valid;
      down_entry_reg <= {down_last, down_kind, down_sof, down_data};
      bist_start_reg <= bist_start;
    end
  end

  ixr_link_fifo #(
    .WIDTH(35)
  ) u_down_fifo (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .in_valid(down_valid_reg),
    .in_data(down_entry_reg),
    .ready(down_ready),
    .out_valid(fifo_valid),
    .out_data(fifo_entry),
    .out_ready(fifo_pop)
  );

  // SEQUENCER
  logic        bist_busy;
  logic        lane_idle;
  logic        refill;
  logic        iteration_done;
  logic [63:0] code;
  logic [15:0] target_threshold;
  logic        gap_clear;
  logic        interval_valid;
  logic        list_done;
  logic        admitted_any;
  logic        beyond_pulse;
  logic [79:0] starts;
  logic [79:0] ends;
  logic [7:0]  admitted;
  logic [10:0] read_index;
  logic [1:0]  read_source;
  logic [1:0]  class_low;
  logic [1:0]  class_high;
  logic        measured_write;
  logic [8:0]  measured_write_word;
  logic [31:0] measured_write_data;
  logic [1:0]  measured_write_mask;
  logic        measured_read;
  logic        refill_read;
  logic        estimate_read;
  logic [8:0]  read_word;
  logic [63:0] measured_data;
  logic [63:0] refill_data;
  logic [63:0] estimate_data;
  logic        running;
  logic        block_valid;
  logic [4:0]  slot_cycle;
  logic        reverse;
  logic        shift_load;
  logic [63:0] shift_word;
  logic        shift_half;
  logic        window_push;
  logic [63:0] window_pair;
  logic        drain;
  logic        drain_valid;
  logic [1:0]  drain_mode;
  logic [10:0] drain_base;
  logic [9:0]  drain_end;
  logic [3:0]  drain_index;
  logic        drain_flush;
  logic        results_busy;
  logic [CREDIT_BITS-1:0] credits;
  logic        queue_empty;
  logic [CREDIT_BITS-1:0] reserve;
  logic        sequencer_push;
  logic [31:0] sequencer_push_data;
  logic        sequencer_push_sof;
  logic        sequencer_push_last;
  logic        sequencer_push_kind;

  ixr_lane_sequencer #(
    .ACCUMULATORS(ACCUMULATORS),
    .CREDIT_BITS(CREDIT_BITS)
  ) u_sequencer (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .down_valid(fifo_valid),
    .down_data(fifo_entry[31:0]),
    .down_sof(fifo_entry[32]),
    .down_kind(fifo_entry[33]),
    .down_last(fifo_entry[34]),
    .down_pop(fifo_pop),
    .bist_busy(bist_busy),
    .idle(lane_idle),
    .refill(refill),
    .iteration_done(iteration_done),
    .code(code),
    .target_threshold(target_threshold),
    .gap_clear(gap_clear),
    .interval_valid(interval_valid),
    .list_done(list_done),
    .admitted_any(admitted_any),
    .starts(starts),
    .ends(ends),
    .admitted(admitted),
    .read_index(read_index),
    .read_source(read_source),
    .class_low(class_low),
    .class_high(class_high),
    .measured_write(measured_write),
    .measured_write_word(measured_write_word),
    .measured_write_data(measured_write_data),
    .measured_write_mask(measured_write_mask),
    .measured_read(measured_read),
    .refill_read(refill_read),
    .estimate_read(estimate_read),
    .read_word(read_word),
    .measured_data(measured_data),
    .refill_data(refill_data),
    .estimate_data(estimate_data),
    .running(running),
    .block_valid(block_valid),
    .slot_cycle(slot_cycle),
    .reverse(reverse),
    .shift_load(shift_load),
    .shift_word(shift_word),
    .shift_half(shift_half),
    .window_push(window_push),
    .window_pair(window_pair),
    .drain(drain),
    .drain_valid(drain_valid),
    .drain_mode(drain_mode),
    .drain_base(drain_base),
    .drain_end(drain_end),
    .drain_index(drain_index),
    .drain_flush(drain_flush),
    .results_busy(results_busy),
    .credits(credits),
    .queue_empty(queue_empty),
    .reserve(reserve),
    .push_valid(sequencer_push),
    .push_data(sequencer_push_data),
    .push_sof(sequencer_push_sof),
    .push_last(sequencer_push_last),
    .push_kind(sequencer_push_kind)
  );

  // GAP
  ixr_lane_gap #(
    .ACCUMULATORS(ACCUMULATORS)
  ) u_gap (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .clear(gap_clear),
    .interval_valid(interval_valid),
    .interval_data(fifo_entry[31:0]),
    .interval_last(fifo_entry[34]),
    .list_done(list_done),
    .admitted_any(admitted_any),
    .beyond_pulse(beyond_pulse),
    .starts(starts),
    .ends(ends),
    .admitted(admitted),
    .read_index(read_index),
    .read_source(read_source),
    .class_low(class_low),
    .class_high(class_high)
  );

  // ENGINE
  logic [W-1:0] result_low_i;
  logic [W-1:0] result_low_q;
  logic [W-1:0] result_high_i;
  logic [W-1:0] result_high_q;

  ixr_engine #(
    .ACCUMULATORS(ACCUMULATORS)
  ) u_engine (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .running(running),
    .block_valid(block_valid),
    .slot_cycle(slot_cycle),
    .reverse(reverse),
    .code(code),
    .shift_load(shift_load),
    .shift_word(shift_word),
    .shift_half(shift_half),
    .window_push(window_push),
    .window_pair(window_pair),
    .drain(drain),
    .result_low_i(result_low_i),
    .result_low_q(result_low_q),
    .result_high_i(result_high_i),
    .result_high_q(result_high_q)
  );

  // RESULTS
  logic        result_write;
  logic        result_write_refill;
  logic [8:0]  result_word;
  logic [63:0] result_data;
  logic [1:0]  result_mask;
  logic        result_push;
  logic [31:0] result_push_data;
  logic        result_push_last;

  ixr_lane_results u_results (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .drain_valid(drain_valid),
    .drain_mode(drain_mode),
    .drain_base(drain_base),
    .drain_end(drain_end),
    .drain_index(drain_index),
    .drain_flush(drain_flush),
    .result_low_i(result_low_i),
    .result_low_q(result_low_q),
    .result_high_i(result_high_i),
    .result_high_q(result_high_q),
    .target_threshold(target_threshold),
    .write_valid(result_write),
    .write_refill(result_write_refill),
    .write_word(result_word),
    .write_data(result_data),
    .write_mask(result_mask),
    .push_valid(result_push),
    .push_data(result_push_data),
    .push_last(result_push_last),
    .busy(results_busy)
  );

  // UP STREAM
  logic        push_valid;
  logic [34:0] push_entry;

  assign push_valid = sequencer_push | result_push;
  assign push_entry = result_push ? {ixr_pkg::KIND_MAGNITUDES, result_push_last, 1'b0, result_push_data}
                                  : {sequencer_push_kind, sequencer_push_last, sequencer_push_sof, sequencer_push_data};

  ixr_lane_output #(
    .DEPTH(UP_DEPTH),
    .CREDIT_BITS(CREDIT_BITS)
  ) u_output (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .reserve(reserve),
    .credits(credits),
    .queue_empty(queue_empty),
    .up_ready_in(up_ready),
    .up_data(up_data),
    .up_valid(up_valid),
    .up_sof(up_sof),
    .up_kind(up_kind),
    .up_last(up_last)
  );

  // MEMORY BIST
  logic       bist_mode;
  logic       bist_enable;
  logic       bist_write;
  logic [8:0] bist_address;
  logic       bist_background;

  ixr_lane_mbist u_mbist (
    .clk(clk),
    .rst_n(lane_rst_n),
    .bist_start(bist_start_reg),
    .lane_idle(lane_idle),
    .busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .mode(bist_mode),
    .enable(bist_enable),
    .write(bist_write),
    .address(bist_address),
    .background(bist_background),
    .measured_data(measured_data),
    .refill_data(refill_data),
    .estimate_data(estimate_data)
  );

  // SRAM INPUT REGISTERS
  logic        measured_enable;
  logic        measured_write_reg;
  logic [8:0]  measured_address;
  logic [1:0]  measured_mask;
  logic [31:0] measured_din;
  logic        refill_enable;
  logic        refill_write;
  logic [8:0]  refill_address;
  logic [63:0] refill_din;
  logic [1:0]  refill_mask;
  logic        estimate_enable;
  logic        estimate_write;
  logic [8:0]  estimate_address;
  logic [63:0] estimate_din;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      measured_enable <= 1'b0;
      measured_write_reg <= 1'b0;
      measured_address <= '0;
      measured_mask <= '0;
      refill_enable <= 1'b0;
      refill_write <= 1'b0;
      refill_address <= '0;
      refill_mask <= '0;
      estimate_enable <= 1'b0;
      estimate_write <= 1'b0;
      estimate_address <= '0;
    end else begin
      measured_enable <= measured_write | measured_read;
      measured_write_reg <= measured_write;
      measured_address <= measured_write ? measured_write_word : read_word;
      measured_mask <= measured_write_mask;
      refill_enable <= refill_read | (result_write & result_write_refill);
      refill_write <= result_write & result_write_refill;
      refill_address <= refill_read ? read_word : result_word;
      refill_mask <= result_mask;
      estimate_enable <= estimate_read | (result_write & !result_write_refill);
      estimate_write <= result_write & !result_write_refill;
      estimate_address <= estimate_read ? read_word : result_word;
    end
  end

  // Each din loads only in a cycle that requests a write of its macro. The
  // macro reads din only when writing, and its enable and write registers
  // make that the next cycle.
  logic measured_din_clk;
  logic refill_din_clk;
  logic estimate_din_clk;

  ixr_clock_gate u_measured_din_gate (
    .clk(clk),
    .enable(measured_write),
    .scan_en(scan_en),
    .gated_clk(measured_din_clk)
  );

  ixr_clock_gate u_refill_din_gate (
    .clk(clk),
    .enable(result_write & result_write_refill),
    .scan_en(scan_en),
    .gated_clk(refill_din_clk)
  );

  ixr_clock_gate u_estimate_din_gate (
    .clk(clk),
    .enable(result_write & !result_write_refill),
    .scan_en(scan_en),
    .gated_clk(estimate_din_clk)
  );

  always_ff @(posedge measured_din_clk) begin
    measured_din <= measured_write_data;
  end

  always_ff @(posedge refill_din_clk) begin
    refill_din <= result_data;
  end

  always_ff @(posedge estimate_din_clk) begin
    estimate_din <= result_data;
  end

  // SRAMS
  logic [63:0] measured_dout;
  logic [63:0] refill_dout;
  logic [63:0] estimate_dout;
  logic [63:0] bist_din;

  assign bist_din = {64{bist_background}};

  ixr_sram_512x64 u_measured (
    .clk(clk),
    .rst_n(lane_rst_n),
    .enable(measured_enable),
    .write(measured_write_reg),
    .address(measured_address),
    .write_data({measured_din, measured_din}),
    .write_mask({{32{measured_mask[1]}}, {32{measured_mask[0]}}}),
    .read_data(measured_dout),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_din)
  );

  ixr_sram_512x64 u_reconstructed (
    .clk(clk),
    .rst_n(lane_rst_n),
    .enable(refill_enable),
    .write(refill_write),
    .address(refill_address),
    .write_data(refill_din),
    .write_mask({{32{refill_mask[1]}}, {32{refill_mask[0]}}}),
    .read_data(refill_dout),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_din)
  );

  ixr_sram_512x64 u_estimate (
    .clk(clk),
    .rst_n(lane_rst_n),
    .enable(estimate_enable),
    .write(estimate_write),
    .address(estimate_address),
    .write_data(estimate_din),
    .write_mask({64{1'b1}}),
    .read_data(estimate_dout),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_din)
  );

  // READ DATA REGISTERS
  // Each macro output goes straight into a register at the macro edge. A
  // register loads only after a read, so it never takes unwritten contents
  // that were not asked for.
  logic measured_pending;
  logic refill_pending;
  logic estimate_pending;
  logic bist_read;

  assign bist_read = bist_enable & !bist_write;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      measured_pending <= 1'b0;
      refill_pending <= 1'b0;
      estimate_pending <= 1'b0;
    end else begin
      measured_pending <= (measured_enable & !measured_write_reg) | bist_read;
      refill_pending <= (refill_enable & !refill_write) | bist_read;
      estimate_pending <= (estimate_enable & !estimate_write) | bist_read;
    end
  end

  logic measured_data_clk;
  logic refill_data_clk;
  logic estimate_data_clk;

  ixr_clock_gate u_measured_data_gate (
    .clk(clk),
    .enable(measured_pending),
    .scan_en(scan_en),
    .gated_clk(measured_data_clk)
  );

  ixr_clock_gate u_refill_data_gate (
    .clk(clk),
    .enable(refill_pending),
    .scan_en(scan_en),
    .gated_clk(refill_data_clk)
  );

  ixr_clock_gate u_estimate_data_gate (
    .clk(clk),
    .enable(estimate_pending),
    .scan_en(scan_en),
    .gated_clk(estimate_data_clk)
  );

  always_ff @(posedge measured_data_clk) begin
    measured_data <= measured_dout;
  end

  always_ff @(posedge refill_data_clk) begin
    refill_data <= refill_dout;
  end

  always_ff @(posedge estimate_data_clk) begin
    estimate_data <= estimate_dout;
  end

  // STATUS
  logic beyond_reg;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      status <= '0;
      beyond_reg <= 1'b0;
    end else begin
      beyond_reg <= beyond_pulse;
      status <= {refill, beyond_reg, iteration_done, lane_idle};
    end
  end

endmodule
