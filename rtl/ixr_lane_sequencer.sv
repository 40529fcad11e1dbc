// Lane sequencer: sweep load, engine block schedule, SRAM reads and output.
module ixr_lane_sequencer #(
  parameter int ACCUMULATORS = ixr_pkg::ACCUMULATORS,
  parameter int CREDIT_BITS = $clog2(3 * (ACCUMULATORS / 2) + 2)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DOWN STREAM
  input  logic        down_valid,
  input  logic [31:0] down_data,
  input  logic        down_sof,
  input  logic        down_kind,
  input  logic        down_last,
  output logic        down_pop,

  // STATUS AND BIST
  input  logic        bist_busy,
  output logic        idle,
  output logic        refill,
  output logic        iteration_done,

  // HEADER
  output logic [63:0] code,
  output logic [15:0] target_threshold,

  // GAP
  output logic        gap_clear,
  output logic        interval_valid,
  input  logic        list_done,
  input  logic        admitted_any,
  input  logic [79:0] starts,
  input  logic [79:0] ends,
  input  logic [7:0]  admitted,
  output logic [10:0] read_index,
  output logic [1:0]  read_source,
  input  logic [1:0]  class_low,
  input  logic [1:0]  class_high,

  // SRAM REQUESTS
  output logic        measured_write,
  output logic [8:0]  measured_write_word,
  output logic [31:0] measured_write_data,
  output logic [1:0]  measured_write_mask,
  output logic        measured_read,
  output logic        refill_read,
  output logic        estimate_read,
  output logic [8:0]  read_word,
  input  logic [63:0] measured_data,
  input  logic [63:0] refill_data,
  input  logic [63:0] estimate_data,

  // ENGINE
  output logic        running,
  output logic        block_valid,
  output logic [4:0]  slot_cycle,
  output logic        reverse,
  output logic        shift_load,
  output logic [63:0] shift_word,
  output logic        shift_half,
  output logic        window_push,
  output logic [63:0] window_pair,
  output logic        drain,

  // RESULTS
  output logic        drain_valid,
  output logic [1:0]  drain_mode,
  output logic [10:0] drain_base,
  output logic [9:0]  drain_end,
  output logic [3:0]  drain_index,
  output logic        drain_flush,
  input  logic        results_busy,

  // UP QUEUE
  input  logic [CREDIT_BITS-1:0] credits,
  input  logic        queue_empty,
  output logic [CREDIT_BITS-1:0] reserve,
  output logic        push_valid,
  output logic [31:0] push_data,
  output logic        push_sof,
  output logic        push_last,
  output logic        push_kind
);

  localparam int P = ACCUMULATORS;
  localparam int HALF = P / 2;
  localparam int ITERATIONS = 2 * P;

  localparam logic [1:0] SOURCE_SWEEP = 2'd0;
  localparam logic [1:0] SOURCE_REFILLED = 2'd1;
  localparam logic [1:0] SOURCE_ESTIMATE = 2'd2;
  localparam logic [1:0] CLASS_ZERO = 2'd0;
  localparam logic [1:0] CLASS_MEASURED = 2'd1;
  localparam logic [1:0] CLASS_RECONSTRUCTED = 2'd2;
  localparam logic [1:0] CLASS_ESTIMATE = 2'd3;
  localparam logic [1:0] TAG_SHIFT = 2'd0;
  localparam logic [1:0] TAG_WINDOW = 2'd1;
  localparam logic [1:0] TAG_OUTPUT = 2'd2;
  localparam logic [1:0] MODE_MAGNITUDE = 2'd0;
  localparam logic [1:0] MODE_ESTIMATE = 2'd1;
  localparam logic [1:0] MODE_REFILL = 2'd2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_FIRST,
    PHASE_LIST,
    PHASE_COMPRESS,
    PHASE_REFILL,
    PHASE_OUTPUT,
    PHASE_FINISH
  } phase_t;

  phase_t      phase;
  logic        draining_phase;   // last block done, waiting for its results
  logic [5:0]  iteration;
  logic        engine_phase;

  assign engine_phase = (phase == PHASE_FIRST) || (phase == PHASE_COMPRESS) || (phase == PHASE_REFILL);

  // BLOCK DESCRIPTORS
  // A block is named by its first output (cell or sample) and, when
  // refilling, by its interval.
  typedef struct packed {
    logic        valid;
    logic [10:0] base;
    logic [2:0]  interval;
  } block_t;

  block_t current;
  block_t next;
  block_t upcoming;
  block_t finished;

  function automatic logic [9:0] interval_start(input logic [2:0] k);
    return starts[10*k +: 10];
  endfunction

  function automatic logic [9:0] interval_end(input logic [2:0] k);
    return ends[10*k +: 10];
  endfunction

  function automatic block_t advance(input block_t block, input logic refilling);
    block_t result;
    logic [11:0] following;
    result = block;
    following = {1'b0, block.base} + 12'(P);
    if (!refilling) begin
      result.base = following[10:0];
      result.valid = block.valid && (following < 12'd1024);
    end else if (following <= {2'b00, interval_end(block.interval)}) begin
      result.base = following[10:0];
    end else if ((block.interval != 3'd7) && admitted[block.interval + 3'd1]) begin
      result.interval = block.interval + 3'd1;
      result.base = {1'b0, interval_start(block.interval + 3'd1)};
    end else begin
      result.valid = 1'b0;
    end
    return result;
  endfunction

  // The reconvolution window starts 31 samples before the block's first output.
  function automatic logic [10:0] window_start(input block_t block, input logic refilling);
    return refilling ? block.base - 11'd31 : block.base;
  endfunction

  logic        refilling;
  logic        boundary;
  logic [4:0]  block_words;
  logic        take;
  logic [10:0] next_window_start;
  logic [10:0] current_shift_start;
  logic [10:0] next_shift_start;

  assign refilling = (phase == PHASE_REFILL);
  assign boundary = running && (slot_cycle == 5'd31);
  assign block_words = (upcoming.base[10:1] > 10'd512 - 10'(HALF)) ? 5'(10'd512 - upcoming.base[10:1]) : 5'(HALF);
  assign take = upcoming.valid && ((phase != PHASE_FIRST) || (credits >= CREDIT_BITS'(block_words)));
  assign next_window_start = window_start(next, refilling);
  assign current_shift_start = window_start(current, refilling) + 11'(P);
  assign next_shift_start = next_window_start + 11'(P);

  // READ SCHEDULE
  // Shift word q of a block must reach the engine at slot cycle 2q minus
  // the start parity, five cycles after its read is decided. Words 0 to 2
  // are decided in the last cycles of the slot before.
  logic        window_odd;
  logic [10:0] window_word;
  logic [3:0]  window_left;
  logic        window_first;
  logic        current_parity;
  logic        next_parity;
  logic [4:0]  current_step;
  logic [4:0]  prefetch_step;
  logic        shift_read;
  logic        prefetch_read;
  logic        window_read;
  logic        output_read;
  logic [9:0]  output_word;
  logic        output_wait;
  logic        output_issued;

  logic        request;
  logic [10:0] request_index;
  logic [1:0]  request_tag;
  logic        request_prime;
  logic        request_odd;

  assign current_parity = current_shift_start[0];
  assign next_parity = next_shift_start[0];
  assign current_step = slot_cycle + 5'd5 + {4'd0, current_parity};
  assign prefetch_step = slot_cycle - 5'd27 + {4'd0, next_parity};
  assign shift_read = running && current.valid && (slot_cycle[0] == !current_parity)
                      && (current_step >= 5'd6) && (current_step <= 5'd30) && (slot_cycle <= 5'd25);
  assign prefetch_read = running && next.valid && (slot_cycle >= 5'd26) && (slot_cycle[0] == !next_parity)
                         && (prefetch_step <= 5'd4);
  assign window_read = running && !shift_read && !prefetch_read && (window_left != '0) && (slot_cycle <= 5'd26);
  assign output_read = (phase == PHASE_OUTPUT) && !output_issued && !output_wait && (credits >= CREDIT_BITS'(2));

  always_comb begin
    request = shift_read || prefetch_read || window_read || output_read;
    request_tag = TAG_SHIFT;
    request_prime = 1'b0;
    request_odd = window_odd;
    request_index = {1'b0, output_word};
    if (shift_read) begin
      request_index = {current_shift_start[10], current_shift_start[10:1]} + {7'd0, current_step[4:1]};
    end else if (prefetch_read) begin
      request_index = {next_shift_start[10], next_shift_start[10:1]} + {9'd0, prefetch_step[2:1]};
    end else if (window_read) begin
      request_tag = TAG_WINDOW;
      request_index = window_word;
      request_prime = window_first && window_odd;
    end else begin
      request_tag = TAG_OUTPUT;
    end
  end

  logic [1:0] source;

  always_comb begin
    case (phase)
      PHASE_COMPRESS: source = (iteration == '0) ? SOURCE_SWEEP : SOURCE_REFILLED;
      PHASE_REFILL: source = SOURCE_ESTIMATE;
      PHASE_OUTPUT: source = admitted_any ? SOURCE_REFILLED : SOURCE_SWEEP;
      default: source = SOURCE_SWEEP;
    endcase
  end

  logic request_in_range;

  assign request_in_range = request && (request_index[10:9] == 2'b00);
  assign measured_read = request_in_range && (source != SOURCE_ESTIMATE);
  assign refill_read = request_in_range && (source == SOURCE_REFILLED);
  assign estimate_read = request_in_range && (source == SOURCE_ESTIMATE);
  assign read_word = request_index[8:0];

  // READ PIPELINE
  logic [2:0] stage_valid;
  logic [1:0] stage_tag [3];
  logic [2:0] stage_prime;
  logic [2:0] stage_odd;
  logic [1:0] class_low_late;
  logic [1:0] class_high_late;
  logic       fetched_valid;
  logic [1:0] fetched_tag;
  logic       fetched_prime;
  logic       fetched_odd;
  logic [63:0] fetched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_prime <= '0;
      stage_odd <= '0;
      for (int s = 0; s < 3; s++) begin
        stage_tag[s] <= TAG_SHIFT;
      end
      read_index <= '0;
      read_source <= SOURCE_SWEEP;
      class_low_late <= CLASS_ZERO;
      class_high_late <= CLASS_ZERO;
      fetched_valid <= 1'b0;
      fetched_tag <= TAG_SHIFT;
      fetched_prime <= 1'b0;
      fetched_odd <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], request};
      stage_tag[0] <= request_tag;
      stage_tag[1] <= stage_tag[0];
      stage_tag[2] <= stage_tag[1];
      stage_prime <= {stage_prime[1:0], request_prime};
      stage_odd <= {stage_odd[1:0], request_odd};
      read_index <= request_index;
      read_source <= source;
      class_low_late <= class_low;
      class_high_late <= class_high;
      fetched_valid <= stage_valid[2];
      fetched_tag <= stage_tag[2];
      fetched_prime <= stage_prime[2];
      fetched_odd <= stage_odd[2];
    end
  end

  function automatic logic [31:0] pick(input logic [1:0] kind, input logic [31:0] measured,
                                       input logic [31:0] reconstructed, input logic [31:0] estimate);
    case (kind)
      CLASS_MEASURED: return measured;
      CLASS_RECONSTRUCTED: return reconstructed;
      CLASS_ESTIMATE: return estimate;
      default: return 32'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    fetched[31:0] <= pick(class_low_late, measured_data[31:0], refill_data[31:0], estimate_data[31:0]);
    fetched[63:32] <= pick(class_high_late, measured_data[63:32], refill_data[63:32], estimate_data[63:32]);
  end

  // ENGINE FEED
  logic [31:0] window_carry;

  assign shift_load = fetched_valid && (fetched_tag == TAG_SHIFT);
  assign shift_word = fetched;
  assign shift_half = current_parity ^ slot_cycle[0];
  assign window_push = fetched_valid && (fetched_tag == TAG_WINDOW) && !fetched_prime;
  assign window_pair = fetched_odd ? {fetched[31:0], window_carry} : fetched;
  assign block_valid = running && current.valid;
  assign reverse = refilling;

  always_ff @(posedge clk) begin
    if (fetched_valid && (fetched_tag == TAG_WINDOW)) begin
      window_carry <= fetched[63:32];
    end
  end

  // DRAIN
  logic [3:0] drain_left;
  logic [3:0] drain_total;

  assign drain_total = 4'(HALF) + {3'd0, refilling};
  assign drain = (drain_left != '0);
  assign drain_valid = drain;
  assign drain_index = drain_total - drain_left;
  assign drain_flush = (drain_index == 4'(HALF));
  assign drain_base = finished.base;
  assign drain_end = interval_end(finished.interval);

  always_comb begin
    case (phase)
      PHASE_FIRST: drain_mode = MODE_MAGNITUDE;
      PHASE_COMPRESS: drain_mode = MODE_ESTIMATE;
      default: drain_mode = MODE_REFILL;
    endcase
  end

  // LOADER
  // A sweep arrives as its 1,024 samples and then H0, H1 and H2. Each sample
  // is written alone under its half of the bit mask, so that no sample waits
  // for the other one of its word.
  logic [1:0]  header_count;
  logic [10:0] sample_count;             // zero between sweeps
  logic [31:0] header0;
  logic        header_write;
  logic [63:0] header_code;
  logic [15:0] header_threshold;

  always_comb begin
    down_pop = 1'b0;
    interval_valid = 1'b0;
    case (phase)
      PHASE_IDLE: down_pop = down_valid && !bist_busy;
      PHASE_LOAD: down_pop = down_valid;
      PHASE_LIST: begin
        down_pop = down_valid;
        interval_valid = down_valid && down_kind;
      end
      default: begin
      end
    endcase
  end

  assign measured_write = down_pop && (((phase == PHASE_IDLE) && down_sof && !down_kind)
                                       || ((phase == PHASE_LOAD) && !sample_count[10]));
  assign measured_write_word = sample_count[9:1];
  assign measured_write_data = down_data;
  assign measured_write_mask = {sample_count[0], !sample_count[0]};
  assign header_write = down_pop && (phase == PHASE_LOAD) && sample_count[10];

  logic header_clk;

  ixr_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_write),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    case (header_count)
      2'd0:    header0 <= down_data;
      2'd1:    header_code[31:0] <= down_data;
      default: header_code[63:32] <= down_data;
    endcase
  end

  assign header_threshold = header0[15:0];
  assign code = header_code;
  assign target_threshold = header_threshold;

  // PHASES
  logic [4:0]  reserve_block;
  logic        echo_pending;
  logic        split_pending;
  logic [31:0] split_sample;
  logic        split_last;
  logic        first_entry;
  logic        output_fetched;
  logic [9:0]  output_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      draining_phase <= 1'b0;
      iteration <= '0;
      header_count <= '0;
      sample_count <= '0;
      running <= 1'b0;
      slot_cycle <= '0;
      current <= '0;
      next <= '0;
      upcoming <= '0;
      finished <= '0;
      window_odd <= 1'b0;
      window_word <= '0;
      window_left <= '0;
      window_first <= 1'b0;
      drain_left <= '0;
      output_word <= '0;
      output_wait <= 1'b0;
      output_issued <= 1'b0;
      iteration_done <= 1'b0;
      reserve_block <= '0;
    end else begin
      iteration_done <= 1'b0;
      reserve_block <= '0;

      // slot counter and block hand-over
      if (running) begin
        slot_cycle <= slot_cycle + 5'd1;
      end
      if (window_read) begin
        window_word <= window_word + 11'd1;
        window_left <= window_left - 4'd1;
        window_first <= 1'b0;
      end
      if (drain) begin
        drain_left <= drain_left - 4'd1;
      end
      if (boundary) begin
        finished <= current;
        current <= next;
        drain_left <= current.valid ? drain_total : 4'd0;
        if (take) begin
          next <= upcoming;
          upcoming <= advance(upcoming, refilling);
          if (phase == PHASE_FIRST) begin
            reserve_block <= block_words;
          end
          window_word <= {window_start(upcoming, refilling)[10], window_start(upcoming, refilling)[10:1]};
          window_left <= 4'(HALF) + {3'd0, window_start(upcoming, refilling)[0]};
          window_odd <= window_start(upcoming, refilling)[0];
          window_first <= 1'b1;
        end else begin
          next <= '0;
        end
        if (!next.valid && !upcoming.valid) begin
          running <= 1'b0;
          draining_phase <= 1'b1;
        end
      end

      case (phase)
        PHASE_IDLE: begin
          if (down_pop && down_sof && !down_kind) begin
            phase <= PHASE_LOAD;
            sample_count <= 11'd1;
          end
        end
        PHASE_LOAD: begin
          if (down_pop) begin
            if (!sample_count[10]) begin
              sample_count <= sample_count + 11'd1;
            end else begin
              header_count <= header_count + 2'd1;
              if (header_count == 2'd2) begin
                phase <= PHASE_FIRST;
                header_count <= '0;
                sample_count <= '0;
                running <= 1'b1;
                slot_cycle <= 5'd31;
                upcoming <= '{valid: 1'b1, base: 11'd0, interval: 3'd0};
              end
            end
          end
        end
        PHASE_LIST: begin
          if (list_done) begin
            iteration <= '0;
            if (admitted_any) begin
              phase <= PHASE_COMPRESS;
              running <= 1'b1;
              slot_cycle <= 5'd31;
              upcoming <= '{valid: 1'b1, base: 11'd0, interval: 3'd0};
            end else begin
              phase <= PHASE_OUTPUT;
              output_word <= '0;
              output_issued <= 1'b0;
            end
          end
        end
        PHASE_OUTPUT: begin
          output_wait <= output_read;
          if (output_read) begin
            output_word <= output_word + 10'd1;
            if (output_word == 10'd511) begin
              output_issued <= 1'b1;
            end
          end
          if (output_issued && (stage_valid == '0) && !fetched_valid && !push_valid && !split_pending) begin
            phase <= PHASE_FINISH;
          end
        end
        PHASE_FINISH: begin
          if (queue_empty) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase

      // end of an engine phase
      if (engine_phase && draining_phase && !running && !drain && !results_busy && !boundary) begin
        draining_phase <= 1'b0;
        case (phase)
          PHASE_FIRST: begin
            phase <= PHASE_LIST;
          end
          PHASE_COMPRESS: begin
            phase <= PHASE_REFILL;
            running <= 1'b1;
            slot_cycle <= 5'd31;
            upcoming <= '{valid: 1'b1, base: {1'b0, interval_start(3'd0)}, interval: 3'd0};
          end
          default: begin
            iteration_done <= 1'b1;
            iteration <= iteration + 6'd1;
            if (iteration == 6'(ITERATIONS - 1)) begin
              phase <= PHASE_OUTPUT;
              output_word <= '0;
              output_issued <= 1'b0;
            end else begin
              phase <= PHASE_COMPRESS;
              running <= 1'b1;
              slot_cycle <= 5'd31;
              upcoming <= '{valid: 1'b1, base: 11'd0, interval: 3'd0};
            end
          end
        endcase
      end
    end
  end

  assign gap_clear = (phase == PHASE_IDLE) && down_pop && down_sof && !down_kind;

  // WINDOW READS DONE
  window_check: assert property (@(posedge clk) disable iff (!rst_n) (boundary && next.valid) |-> (window_left == '0))
    else $error("next window incomplete at the block boundary");

  // SWEEP FRAMING
  // A sweep is exactly 1,024 samples and three configuration words, with
  // sof on sample 0 and last on H2.
  open_check: assert property (@(posedge clk) disable iff (!rst_n) ((phase == PHASE_IDLE) && down_pop) |-> (down_sof && !down_kind && !down_last))
    else $error("sweep word outside a sweep, or a sweep without sof");

  load_check: assert property (@(posedge clk) disable iff (!rst_n) ((phase == PHASE_LOAD) && down_pop)
                               |-> (!down_sof && !down_kind && (down_last == (sample_count[10] && (header_count == 2'd2)))))
    else $error("sweep not 1,024 samples and three configuration words");

  // UP PUSHES
  // The first compression echoes H0 ahead of its magnitudes. Output words
  // are split into two samples on consecutive cycles.

  assign first_entry = header_write && (header_count == 2'd2);
  assign output_fetched = fetched_valid && (fetched_tag == TAG_OUTPUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_pending <= 1'b0;
      split_pending <= 1'b0;
      split_last <= 1'b0;
      push_valid <= 1'b0;
      push_sof <= 1'b0;
      push_last <= 1'b0;
      push_kind <= 1'b0;
    end else begin
      push_valid <= 1'b0;
      push_sof <= 1'b0;
      push_last <= 1'b0;
      echo_pending <= first_entry;
      if (echo_pending) begin
        push_valid <= 1'b1;
        push_sof <= 1'b1;
        push_kind <= ixr_pkg::KIND_MAGNITUDES;
      end
      split_pending <= 1'b0;
      if (output_fetched) begin
        push_valid <= 1'b1;
        push_kind <= ixr_pkg::KIND_OUTPUT;
        push_sof <= (output_count == 10'd0);
        split_pending <= 1'b1;
        split_last <= (output_count == 10'd511);
      end
      if (split_pending) begin
        push_valid <= 1'b1;
        push_kind <= ixr_pkg::KIND_OUTPUT;
        push_last <= split_last;
      end
    end
  end

  // PUSH WORDS
  logic push_clk;
  logic split_clk;

  ixr_clock_gate u_push_gate (
    .clk(clk),
    .enable(echo_pending || output_fetched || split_pending),
    .scan_en(scan_en),
    .gated_clk(push_clk)
  );

  ixr_clock_gate u_split_gate (
    .clk(clk),
    .enable(output_fetched),
    .scan_en(scan_en),
    .gated_clk(split_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_data <= '0;
    end else if (split_pending) begin
      push_data <= split_sample;
    end else if (output_fetched) begin
      push_data <= fetched[31:0];
    end else begin
      push_data <= header0;
    end
  end

  always_ff @(posedge split_clk or negedge rst_n) begin
    if (!rst_n) begin
      split_sample <= '0;
    end else begin
      split_sample <= fetched[63:32];
    end
  end

  // Output words come back in read order, so a count names the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
    end else if (phase != PHASE_OUTPUT) begin
      output_count <= '0;
    end else if (output_fetched) begin
      output_count <= output_count + 10'd1;
    end
  end

  assign reserve = first_entry ? CREDIT_BITS'(1) : (output_read ? CREDIT_BITS'(2) : CREDIT_BITS'(reserve_block));

  // STATUS
  assign idle = (phase == PHASE_IDLE) && !bist_busy;
  assign refill = (phase == PHASE_COMPRESS) || (phase == PHASE_REFILL);

endmodule
