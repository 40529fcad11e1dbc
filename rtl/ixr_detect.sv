// Ridge detector: median-of-three history comparison and interval builder.
module ixr_detect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // MAGNITUDE STREAMS (heads of the up-stream FIFOs, kind 0 only)
  input  logic [3:0]       mag_valid,
  input  logic [3:0][31:0] mag_data,
  input  logic [3:0]       mag_sof,
  output logic [3:0]       mag_pop,

  // INTERVAL LISTS TO THE LANE DOWN PORTS
  input  logic [3:0]       down_ready,       // registered copies of the lanes' ready
  output logic             out_valid,
  output logic [1:0]       out_lane,
  output logic [31:0]      out_data,
  output logic             out_last,

  // CONTROL AND STATE
  input  logic             history_restart,
  output logic             busy,
  output logic             history_full,

  // HISTORY BIST PORT
  input  logic             bist_mode,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [8:0]       bist_address,
  input  logic [31:0]      bist_write_data,
  output logic [3:0][31:0] history_read
);

  import ixr_pkg::*;

  typedef enum logic [1:0] {
    WAIT_HEADER,
    STREAM,
    DRAIN,
    SEND
  } detect_state_t;

  // STREAM CONTROL
  detect_state_t state;
  logic [1:0] lane;
  logic [1:0] slot;
  logic [1:0] history_count;
  logic [15:0] ridge_threshold;
  logic [8:0] word_index;
  logic accept_gap;
  logic [3:0] pending;
  logic head_valid;
  logic head_sof;
  logic [31:0] head_data;
  logic accept;
  logic header_pop;
  logic builder_done;
  logic [2:0] send_index;
  logic send;
  logic send_final;
  logic cell_pop;
  logic [3:0] interval_count;

  assign head_valid = mag_valid[lane];
  assign head_sof = mag_sof[lane];
  assign head_data = mag_data[lane];

  assign header_pop = (state == WAIT_HEADER) && head_valid;
  assign accept = (state == STREAM) && head_valid && !accept_gap && (pending <= 4'd6);

  always_comb begin
    mag_pop = '0;
    mag_pop[lane] = header_pop || accept;
  end

  assign send = (state == SEND) && down_ready[lane];
  assign send_final = send && ((interval_count == 4'd0) || (4'(send_index) == interval_count - 4'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
      lane <= '0;
      slot <= '0;
      history_count <= '0;
      word_index <= '0;
      accept_gap <= 1'b0;
      send_index <= '0;
    end else begin
      accept_gap <= accept;
      case (state)
        WAIT_HEADER: begin
          if (header_pop && head_sof) begin
            word_index <= '0;
            state <= STREAM;
          end
        end
        STREAM: begin
          if (accept) begin
            word_index <= word_index + 9'd1;
            if (word_index == 9'(WORDS - 1)) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (builder_done) begin
            send_index <= '0;
            state <= SEND;
          end
        end
        SEND: begin
          if (send) begin
            send_index <= send_index + 3'd1;
          end
          if (send_final) begin
            lane <= lane + 2'd1;
            slot <= slot + 2'd1;
            state <= WAIT_HEADER;
          end
        end
        default: state <= WAIT_HEADER;
      endcase
      if (history_restart) begin
        history_count <= '0;
      end else if (send_final && (history_count != 2'd3)) begin
        history_count <= history_count + 2'd1;
      end
    end
  end

  logic threshold_clk;

  ixr_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(header_pop && head_sof),
    .scan_en(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      ridge_threshold <= '0;
    end else begin
      ridge_threshold <= head_data[31:16];
    end
  end

  assign busy = (state != WAIT_HEADER);
  assign history_full = (history_count == 2'd3);

  // Count cells accepted and not yet taken by the builder. A word is
  // accepted only while the eight-entry flag queue has room for both cells.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + (accept ? 4'd2 : 4'd0) - (cell_pop ? 4'd1 : 4'd0);
    end
  end

  // HISTORY SRAMS
  logic [3:0] memory_enable;
  logic [3:0] memory_write;
  logic [8:0] memory_address;
  logic [31:0] memory_write_data;
  logic [3:0][31:0] memory_read;
  logic [3:0] read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        memory_enable[j] <= accept;
        memory_write[j] <= accept && (slot == 2'(j));
      end
    end
  end

  logic accept_clk;

  ixr_clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    memory_address <= word_index;
    memory_write_data <= head_data;
  end

  ixr_sram_512x32 u_history0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(memory_enable[0]),
    .write(memory_write[0]),
    .address(memory_address),
    .write_data(memory_write_data),
    .write_mask({32{1'b1}}),
    .read_data(memory_read[0]),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  ixr_sram_512x32 u_history1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(memory_enable[1]),
    .write(memory_write[1]),
    .address(memory_address),
    .write_data(memory_write_data),
    .write_mask({32{1'b1}}),
    .read_data(memory_read[1]),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  ixr_sram_512x32 u_history2 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(memory_enable[2]),
    .write(memory_write[2]),
    .address(memory_address),
    .write_data(memory_write_data),
    .write_mask({32{1'b1}}),
    .read_data(memory_read[2]),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  ixr_sram_512x32 u_history3 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(memory_enable[3]),
    .write(memory_write[3]),
    .address(memory_address),
    .write_data(memory_write_data),
    .write_mask({32{1'b1}}),
    .read_data(memory_read[3]),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // READ REGISTERS AT THE MACROS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        read_pending[j] <= bist_mode ? (bist_enable && !bist_write) : (memory_enable[j] && !memory_write[j]);
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_read
    logic read_clk;

    ixr_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_pending[j]),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      history_read[j] <= memory_read[j];
    end
  end

  // WORD PIPELINE
  logic word_valid;
  logic read_valid;
  logic cell_high;
  logic [31:0] word_at_read;
  logic [31:0] word_at_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      read_valid <= 1'b0;
      cell_high <= 1'b0;
    end else begin
      word_valid <= memory_enable[0];
      read_valid <= word_valid;
      cell_high <= read_valid;
    end
  end

  logic word_read_clk;
  logic word_cell_clk;

  ixr_clock_gate u_word_read_gate (
    .clk(clk),
    .enable(memory_enable[0]),
    .scan_en(scan_en),
    .gated_clk(word_read_clk)
  );

  ixr_clock_gate u_word_cell_gate (
    .clk(clk),
    .enable(word_valid),
    .scan_en(scan_en),
    .gated_clk(word_cell_clk)
  );

  always_ff @(posedge word_read_clk) begin
    word_at_read <= memory_write_data;
  end

  always_ff @(posedge word_cell_clk) begin
    word_at_cell <= word_at_read;
  end

  // MEDIAN OF THREE
  logic [15:0] history_a;
  logic [15:0] history_b;
  logic [15:0] history_c;
  logic [15:0] cell_magnitude;
  logic [1:0] slot_a;
  logic [1:0] slot_b;
  logic [1:0] slot_c;

  assign slot_a = slot + 2'd1;
  assign slot_b = slot + 2'd2;
  assign slot_c = slot + 2'd3;
  assign history_a = cell_high ? history_read[slot_a][31:16] : history_read[slot_a][15:0];
  assign history_b = cell_high ? history_read[slot_b][31:16] : history_read[slot_b][15:0];
  assign history_c = cell_high ? history_read[slot_c][31:16] : history_read[slot_c][15:0];
  assign cell_magnitude = cell_high ? word_at_cell[31:16] : word_at_cell[15:0];

  logic order_valid;
  logic [15:0] order_low;
  logic [15:0] order_high;
  logic [15:0] order_third;
  logic [15:0] order_magnitude;
  logic median_valid;
  logic [15:0] median;
  logic [15:0] median_magnitude;
  logic [15:0] clamped_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      median_valid <= 1'b0;
    end else begin
      order_valid <= read_valid || cell_high;
      median_valid <= order_valid;
    end
  end

  assign clamped_high = (order_high < order_third) ? order_high : order_third;

  // Both stages load only in cycles that carry a cell onward. The queue takes
  // the flag only with median_valid, so the values held between cells are
  // never read.
  logic order_clk;
  logic median_clk;

  ixr_clock_gate u_order_gate (
    .clk(clk),
    .enable(read_valid || cell_high),
    .scan_en(scan_en),
    .gated_clk(order_clk)
  );

  ixr_clock_gate u_median_gate (
    .clk(clk),
    .enable(order_valid),
    .scan_en(scan_en),
    .gated_clk(median_clk)
  );

  always_ff @(posedge order_clk) begin
    if (history_a < history_b) begin
      order_low <= history_a;
      order_high <= history_b;
    end else begin
      order_low <= history_b;
      order_high <= history_a;
    end
    order_third <= history_c;
    order_magnitude <= cell_magnitude;
  end

  always_ff @(posedge median_clk) begin
    median <= (order_low > clamped_high) ? order_low : clamped_high;
    median_magnitude <= order_magnitude;
  end

  // COMPARE
  // Detection stays off until three sweeps of history exist, which also
  // keeps unwritten SRAM words away from the flags.
  logic [16:0] limit;
  logic flag;

  assign limit = {1'b0, median} + {1'b0, ridge_threshold};
  assign flag = history_full && ({1'b0, median_magnitude} > limit);

  // FLAG QUEUE
  logic [7:0] queue;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic queue_flag;
  logic [3:0] pending_in_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      pending_in_queue <= '0;
    end else begin
      if (median_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (cell_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      pending_in_queue <= pending_in_queue + (median_valid ? 4'd1 : 4'd0) - (cell_pop ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (median_valid) begin
      queue[queue_write] <= flag;
    end
  end

  assign queue_flag = queue[queue_read];

  // RUN BUILDER
  logic [1:0] merge_step;
  logic [9:0] cell_index;
  logic cells_done;
  logic in_run;
  logic [MAX_INTERVALS-1:0][9:0] run_start;
  logic [MAX_INTERVALS-1:0][9:0] run_end;
  logic [9:0] new_start;
  logic [MAX_INTERVALS-1:0][9:0] gap;
  logic [9:0] pair_gap_low;
  logic [9:0] pair_gap_high;
  logic [2:0] pair_index_low;
  logic [2:0] pair_index_high;
  logic [2:0] merge_index;
  logic run_begin;
  logic run_extend;
  logic merge_apply;
  logic [3:0] last_interval;

  assign cell_pop = (pending_in_queue != 4'd0) && (merge_step == 2'd0) && !cells_done;
  assign run_begin = cell_pop && queue_flag && !in_run;
  assign run_extend = cell_pop && queue_flag && in_run;
  assign merge_apply = (merge_step == 2'd3);
  assign last_interval = interval_count - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_step <= '0;
      cell_index <= '0;
      cells_done <= 1'b0;
      in_run <= 1'b0;
      interval_count <= '0;
    end else begin
      if (send_final) begin
        cell_index <= '0;
        cells_done <= 1'b0;
        in_run <= 1'b0;
        interval_count <= '0;
      end else if (cell_pop) begin
        cell_index <= cell_index + 10'd1;
        cells_done <= (cell_index == 10'(CELLS - 1));
        in_run <= queue_flag;
        if (run_begin) begin
          if (interval_count == 4'(MAX_INTERVALS)) begin
            merge_step <= 2'd1;
          end else begin
            interval_count <= interval_count + 4'd1;
          end
        end
      end else if (merge_step != 2'd0) begin
        merge_step <= merge_step + 2'd1;
      end
    end
  end

  assign builder_done = cells_done && (merge_step == 2'd0);

  // MERGE REGISTERS
  logic new_start_clk;
  logic gap_clk;
  logic pair_clk;

  ixr_clock_gate u_new_start_gate (
    .clk(clk),
    .enable(!send_final && run_begin && (interval_count == 4'(MAX_INTERVALS))),
    .scan_en(scan_en),
    .gated_clk(new_start_clk)
  );

  always_ff @(posedge new_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_start <= '0;
    end else begin
      new_start <= cell_index;
    end
  end

  ixr_clock_gate u_gap_gate (
    .clk(clk),
    .enable(merge_step == 2'd1),
    .scan_en(scan_en),
    .gated_clk(gap_clk)
  );

  ixr_clock_gate u_pair_gate (
    .clk(clk),
    .enable(merge_step == 2'd2),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  // Neighbour gaps, the last one to the new run
  always_ff @(posedge gap_clk) begin
    for (int i = 0; i < MAX_INTERVALS - 1; i++) begin
      gap[i] <= run_start[i + 1] - run_end[i] - 10'd1;
    end
    gap[MAX_INTERVALS - 1] <= new_start - run_end[MAX_INTERVALS - 1] - 10'd1;
  end

  // Smallest gap, ties to the lowest pair
  function automatic logic [12:0] smaller(input logic [9:0] gap_low, input logic [2:0] index_low,
                                          input logic [9:0] gap_high, input logic [2:0] index_high);
    smaller = (gap_low <= gap_high) ? {index_low, gap_low} : {index_high, gap_high};
  endfunction

  logic [12:0] level_0;
  logic [12:0] level_1;
  logic [12:0] level_2;
  logic [12:0] level_3;
  logic [12:0] level_4;
  logic [12:0] level_5;

  assign level_0 = smaller(gap[0], 3'd0, gap[1], 3'd1);
  assign level_1 = smaller(gap[2], 3'd2, gap[3], 3'd3);
  assign level_2 = smaller(gap[4], 3'd4, gap[5], 3'd5);
  assign level_3 = smaller(gap[6], 3'd6, gap[7], 3'd7);
  assign level_4 = smaller(level_0[9:0], level_0[12:10], level_1[9:0], level_1[12:10]);
  assign level_5 = smaller(level_2[9:0], level_2[12:10], level_3[9:0], level_3[12:10]);

  always_ff @(posedge pair_clk) begin
    pair_gap_low <= level_4[9:0];
    pair_index_low <= level_4[12:10];
    pair_gap_high <= level_5[9:0];
    pair_index_high <= level_5[12:10];
  end

  assign merge_index = (pair_gap_low <= pair_gap_high) ? pair_index_low : pair_index_high;

  // INTERVAL REGISTERS
  logic interval_update;
  logic interval_clk;
  logic [MAX_INTERVALS:0][9:0] extended_start;
  logic [MAX_INTERVALS:0][9:0] extended_end;

  assign interval_update = run_begin || run_extend || merge_apply;

  ixr_clock_gate u_interval_gate (
    .clk(clk),
    .enable(interval_update),
    .scan_en(scan_en),
    .gated_clk(interval_clk)
  );

  always_comb begin
    for (int i = 0; i < MAX_INTERVALS; i++) begin
      extended_start[i] = run_start[i];
      extended_end[i] = run_end[i];
    end
    extended_start[MAX_INTERVALS] = new_start;
    extended_end[MAX_INTERVALS] = new_start;
  end

  always_ff @(posedge interval_clk) begin
    for (int i = 0; i < MAX_INTERVALS; i++) begin
      if (merge_apply) begin
        if (3'(i) == merge_index) begin
          run_end[i] <= extended_end[i + 1];
        end else if (3'(i) > merge_index) begin
          run_start[i] <= extended_start[i + 1];
          run_end[i] <= extended_end[i + 1];
        end
      end else if (run_begin && (interval_count == 4'(i))) begin
        run_start[i] <= cell_index;
        run_end[i] <= cell_index;
      end else if (run_extend && (last_interval == 4'(i))) begin
        run_end[i] <= cell_index;
      end
    end
  end

  // INTERVAL LIST
  assign out_valid = send;
  assign out_lane = lane;
  assign out_last = send_final;
  assign out_data = (interval_count == 4'd0) ? 32'd0
                  : {1'b1, 5'b0, run_end[send_index], 6'b0, run_start[send_index]};

endmodule
