`timescale 1ns/1ps

module ixr_tb;

  import ixr_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CODE_LO = 12'h004;
  localparam logic [11:0] REG_CODE_HI = 12'h008;
  localparam logic [11:0] REG_THRESHOLDS = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_SWEEPS = 12'h01C;
  localparam logic [11:0] REG_CAP_COUNT = 12'h020;
  localparam logic [11:0] REG_WINDOW_MAX = 12'h024;
  localparam logic [11:0] REG_ITERATION_MAX = 12'h028;
  localparam logic [11:0] REG_ITERATIONS_LAST = 12'h02C;
  localparam logic [11:0] REG_PARAMS = 12'h030;
  localparam logic [11:0] REG_ACTIVITY = 12'h034;

  localparam logic [31:0] THRESHOLDS_RESET = 32'hFFFF_0100;

  localparam int STATUS_HEADLESS = 0;
  localparam int STATUS_SHORT = 1;
  localparam int STATUS_LONG = 2;
  localparam int STATUS_BEYOND_CAP = 3;
  localparam int STATUS_BIST_DONE = 4;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  // MINIMUM RESET LENGTHS
  localparam int RST_MIN_CLK = 4;
  localparam int HRESET_MIN_HCLK = 2;
  localparam int TRST_MIN_TCK = 2;

  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // WINDOW_MAX AGAINST THE PORTS
  // 8 cycles of rx path, 8 input FIFO words, 8 up FIFO words and the output registers
  localparam int WINDOW_TOLERANCE = 32;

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [31:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_sof = 1'b0;
  logic rx_ready;
  logic [31:0] vid_data;
  logic vid_valid;
  logic vid_sof;
  logic vid_ready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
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
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_ready(rx_ready),
    .vid_data(vid_data),
    .vid_valid(vid_valid),
    .vid_sof(vid_sof),
    .vid_ready(vid_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  // RUN SELECTION AND REPORTING
  string test_name = "ahb_tap";
  int seed = 1;
  int errors = 0;
  int checks = 0;
  real clk_period_ns = 8.695;
  real watchdog_ns = 2.0e6;

  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns in %s: %s", $realtime, test_name, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
    end
  endfunction

  // CLOCKS
  initial begin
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
      #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end
  end

  longint clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  longint hclk_cycles = 0;

  always @(posedge hclk) begin
    hclk_cycles <= hclk_cycles + 1;
  end

  // RESET CONDITIONS AT THE PORTS
  // A port must accept nothing while the logic behind it is in reset.
  always @(negedge clk) begin
    if (!rst_n) begin
      if (rx_ready !== 1'b0) begin
        fail("rx_ready not low during rst_n");
      end
      if (vid_valid !== 1'b0) begin
        fail("vid_valid not low during rst_n");
      end
    end
  end

  // Control outputs must be known once every reset has acted.
  bit resets_done = 1'b0;

  always @(negedge clk) begin
    if (resets_done) begin
      if ($isunknown({rx_ready, vid_valid, hreadyout, hresp, irq, tdo})) begin
        fail("control output unknown after reset");
      end
      if (vid_valid === 1'b1 && $isunknown({vid_sof, vid_data})) begin
        fail("vid word unknown");
      end
    end
  end

  // CASE DATA
  // Stimulus and expected words written by the reference model (tests/cases).
  localparam int CASE_WORDS = 32768;
  localparam logic [47:0] CASE_END = 48'hFFFF_FFFF_FFFF;

  logic [47:0] case_rx [CASE_WORDS];       // {idle[7:0], 7'b0, sof, data}
  logic [47:0] case_vid [CASE_WORDS];      // {15'b0, sof, data}
  logic [31:0] case_config [256];          // CODE_LO, CODE_HI, THRESHOLDS per sweep
  logic [31:0] case_status [4];            // STATUS, SWEEPS, CAP_COUNT, ITERATIONS_LAST
  logic [31:0] case_record [16 * 256];     // per sweep: header, list, iterations, beyond, events, blocks
  logic [31:0] case_sof_sweep [256];       // sweep of each sof, all ones where policing drops it
  int case_rx_count = 0;
  int case_vid_count = 0;
  int case_sweep_count = 0;                // sofs, each with its configuration
  int case_output_count = 0;               // sweeps that reach vid
  int case_sof [$];                        // rx index of each sof

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      $display("BENCH FAIL");
      $fatal(1, "case data missing");
    end
    $fclose(handle);
  endtask

  // Case files are read from the tests folder beside the bench's own folder, so that a
  // patched copy of the project reads its own cases.
  function automatic string case_folder();
    string file;
    int cut;
    file = `__FILE__;
    cut = -1;
    for (int i = 0; i < file.len(); i++) begin
      if (file[i] == "/") begin
        cut = i;
      end
    end
    return (cut < 0) ? "../tests/cases/" : {file.substr(0, cut), "../tests/cases/"};
  endfunction

  task automatic load_case(string name);
    string prefix;
    prefix = {case_folder(), name};
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_rx[i] = CASE_END;
      case_vid[i] = CASE_END;
    end
    for (int i = 0; i < 256; i++) begin
      case_config[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < 16 * 256; i++) begin
      case_record[i] = 32'h0;
    end
    for (int i = 0; i < 256; i++) begin
      case_sof_sweep[i] = 32'hFFFF_FFFF;
    end
    case_sof.delete();
    require_file({prefix, "_rx.hex"});
    require_file({prefix, "_vid.hex"});
    require_file({prefix, "_config.hex"});
    require_file({prefix, "_status.hex"});
    require_file({prefix, "_sweeps.hex"});
    require_file({prefix, "_sofs.hex"});
    $readmemh({prefix, "_rx.hex"}, case_rx);
    $readmemh({prefix, "_vid.hex"}, case_vid);
    $readmemh({prefix, "_config.hex"}, case_config);
    $readmemh({prefix, "_status.hex"}, case_status);
    $readmemh({prefix, "_sweeps.hex"}, case_record);
    $readmemh({prefix, "_sofs.hex"}, case_sof_sweep);
    case_rx_count = 0;
    while (case_rx_count < CASE_WORDS && case_rx[case_rx_count] != CASE_END) begin
      if (case_rx[case_rx_count][32]) begin
        case_sof.push_back(case_rx_count);
      end
      case_rx_count++;
    end
    case_vid_count = 0;
    while (case_vid_count < CASE_WORDS && case_vid[case_vid_count] != CASE_END) begin
      case_vid_count++;
    end
    case_sweep_count = case_sof.size();
    case_output_count = 0;
    for (int i = 0; i < case_sweep_count; i++) begin
      if (case_sof_sweep[i] != 32'hFFFF_FFFF) begin
        case_output_count++;
      end
    end
    if (case_rx_count == 0 || case_vid_count != CELLS * case_output_count || case_config[3 * case_sweep_count - 1] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: %0d rx words, %0d sofs, %0d sweeps, %0d vid words",
                     name, case_rx_count, case_sweep_count, case_output_count, case_vid_count));
      $display("BENCH FAIL");
      $fatal(1, "case data missing");
    end
    $display("case %s: %0d rx words, %0d sofs, %0d sweeps", name, case_rx_count, case_sweep_count, case_output_count);
  endtask

  // RX DRIVER AND SWEEP POLICING
  // The bench polices accepted words as the dispatcher must, and queues the expected
  // output of a sweep when the sweep ends. A sweep's output is either its own samples
  // (source -1) or the model's words at a case index, and may have a second legal form.
  typedef struct {
    logic [31:0] data;
    bit sof;
    int source;
    int alternative;   // -2 when there is no second form
    int gap;           // idle cycles before the word
  } rx_item_t;

  rx_item_t rx_queue[$];
  int rx_gap_count = 0;
  int rx_gap_percent = 0;

  logic [31:0] open_sweep[$];
  bit sweep_open = 1'b0;
  int open_source = -1;
  int open_alternative = -2;
  int sweeps_accepted = 0;
  longint sweep_start_cycles[$];
  longint sweep_load_cycles[$];  // last sample taken, less the load
  longint sweep_last_cycles[$];  // edge that takes the last sample
  int open_idle = 0;             // idle cycles of the source inside the open sweep
  int sweep_idle_cycles[$];
  bit bist_pending = 1'b0;

  logic [31:0] expected_words[$];
  logic [31:0] expected_other[$];
  longint vid_end_cycles[$];
  longint vid_start_cycles[$];
  realtime last_vid_ns = 0.0;
  int vid_index = 0;
  int vid_sweeps = 0;
  int vid_sweeps_total = 0;
  bit match_first = 1'b1;
  bit match_other = 1'b1;
  string first_mismatch = "";
  int alternative_sweeps = 0;

  // SWEEP SUMMARIES
  // Each sweep on vid against its own input: the samples changed inside and outside
  // the widened intervals of its case record, and the expected forms it matched.
  typedef struct {
    int record;     // -1 for the bench's own sweeps
    int in_ridges;
    int elsewhere;
    bit first;
    bit other;
  } vid_summary_t;

  logic [31:0] expected_input[$];
  int expected_records[$];
  vid_summary_t vid_summary;
  vid_summary_t vid_summaries[$];

  function automatic bit widened_sample(int record, int sample);
    if (record < 0) begin
      return 1'b0;
    end
    for (int i = 0; i < int'(case_record[16 * record + 3]) && i < MAX_INTERVALS; i++) begin
      logic [31:0] word;
      word = case_record[16 * record + 4 + i];
      if (word[31] && sample >= int'(word[9:0]) && sample <= int'(word[25:16]) + CODE_LENGTH - 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // SAMPLE PATH LATENCY
  // Every accepted sample is followed to the write that stores it in its lane's
  // measured SRAM, from the edge that takes it at rx to the edge of that write. A
  // write stores the samples that its bit mask selects, one or both of a word.
  // A lane's samples must be stored in order and be exactly the samples taken,
  // so a word that policing drops never reaches a lane. Zero samples after the
  // last one taken are padding.
  localparam int SAMPLE_LATENCY_MAX = 8;

  class followed_sweep;
    int number;
    int lane;
    int source;      // first word of the model's output, -1 for the bench's own sweeps
    int count = 0;
    int written = 0;     // samples stored
    bit closed = 1'b0;
    int latency_max = -1;
    int latency_index = -1;
    logic [31:0] data[CELLS];
    realtime taken_ns[CELLS];
  endclass

  followed_sweep lane_sweeps[LANES][$];
  followed_sweep lane_loaded[LANES];
  followed_sweep following = null;
  int sweeps_dispatched = 0;
  int samples_followed = 0;
  int latency_max = -1;
  string latency_max_where = "none";
  int latency_over = 0;
  int latency_counts[int];

  function automatic void follow_start();
    following = new();
    following.number = sweeps_accepted - 1;
    following.source = open_source;
    following.lane = sweeps_dispatched % LANES;
    sweeps_dispatched++;
    lane_sweeps[following.lane].push_back(following);
  endfunction

  // Called at the falling edge before the rising edge that takes the word.
  function automatic void follow_sample(logic [31:0] data);
    if (following == null || following.count >= CELLS) begin
      return;
    end
    following.data[following.count] = data;
    following.taken_ns[following.count] = $realtime + clk_period_ns / 2.0;
    following.count++;
  endfunction

  function automatic void follow_end();
    if (following != null) begin
      following.closed = 1'b1;
    end
    following = null;
  endfunction

  function automatic void note_latency(int cycles, followed_sweep sweep, int index);
    samples_followed++;
    if (latency_counts.exists(cycles)) begin
      latency_counts[cycles]++;
    end else begin
      latency_counts[cycles] = 1;
    end
    if (cycles > sweep.latency_max) begin
      sweep.latency_max = cycles;
      sweep.latency_index = index;
    end
    if (cycles > latency_max) begin
      latency_max = cycles;
      latency_max_where = $sformatf("sweep %0d sample %0d lane %0d at %0.1f ns",
                                    sweep.number, index, sweep.lane, sweep.taken_ns[index]);
    end
    if (cycles > SAMPLE_LATENCY_MAX) begin
      latency_over++;
      if (latency_over == 1) begin
        fail($sformatf("sample path took %0d cycles, over %0d: sweep %0d sample %0d lane %0d",
                       cycles, SAMPLE_LATENCY_MAX, sweep.number, index, sweep.lane));
      end
    end
  endfunction

  // Until the first core reset the netlist's registers hold whatever the
  // simulator gave them, and a write from that state follows no sweep.
  bit core_reset_done = 1'b0;

  always @(posedge rst_n) begin
    core_reset_done <= 1'b1;
  end

  // SRAM MODE RULE
  // The models judge A_BIST_EN from a few cycles after each core reset, once the
  // lanes' own synchronizers have released.
  localparam int MODE_RULE_AFTER_RESET = 6;

  always @(rst_n) begin
    if (rst_n === 1'b1) begin
      ixr_tb_sram_pkg::mode_rule_from_ns = $realtime + MODE_RULE_AFTER_RESET * clk_period_ns;
    end else begin
      ixr_tb_sram_pkg::mode_rule_from_ns = 1.0e12;
    end
  end

  // FAULTS FROM THE MODELS AND THE LINK MONITOR
  always @(negedge clk) begin
    while (ixr_tb_sram_pkg::bench_faults.size() > 0) begin
      fail(ixr_tb_sram_pkg::bench_faults.pop_front());
    end
  end

  function automatic void check_measured_writes();
    while (ixr_tb_sram_pkg::measured_writes.size() > 0) begin
      ixr_tb_sram_pkg::lane_write_t seen;
      followed_sweep sweep;
      seen = ixr_tb_sram_pkg::measured_writes.pop_front();
      if (!core_reset_done) begin
        continue;
      end
      if (lane_sweeps[seen.lane].size() == 0) begin
        fail($sformatf("lane %0d measured word %0d written as %016h with no sweep taken for it",
                       seen.lane, seen.address, seen.data));
        continue;
      end
      sweep = lane_sweeps[seen.lane][0];
      checks++;
      for (int half = 0; half < 2; half++) begin
        int index;
        logic [31:0] value;
        logic [31:0] mask;
        mask = seen.mask[32 * half +: 32];
        if (mask === 32'h0) begin
          continue;
        end
        index = 2 * seen.address + half;
        value = seen.data[32 * half +: 32];
        if (mask !== 32'hFFFF_FFFF) begin
          fail($sformatf("lane %0d measured word %0d written with mask %016h", seen.lane, seen.address, seen.mask));
        end
        if (index != sweep.written) begin
          fail($sformatf("lane %0d sweep %0d: measured sample %0d written, sample %0d expected",
                         seen.lane, sweep.number, index, sweep.written));
        end
        if (index < sweep.count) begin
          if (value !== sweep.data[index]) begin
            fail($sformatf("lane %0d sweep %0d sample %0d written as %08h, taken as %08h",
                           seen.lane, sweep.number, index, value, sweep.data[index]));
          end
          note_latency($rtoi((seen.edge_ns - sweep.taken_ns[index]) / clk_period_ns + 0.5), sweep, index);
        end else if (value !== 32'h0 || !(sweep.closed || bist_pending)) begin
          fail($sformatf("lane %0d sweep %0d sample %0d written as %08h before it was taken",
                         seen.lane, sweep.number, index, value));
        end else if (following == sweep) begin
          follow_end();
        end
        sweep.written = index + 1;
      end
      if (sweep.written >= CELLS) begin
        $display("sweep %0d lane %0d: %0d samples taken, path at most %0d cycles (sample %0d)",
                 sweep.number, sweep.lane, sweep.count, sweep.latency_max, sweep.latency_index);
        lane_loaded[seen.lane] = sweep;
        void'(lane_sweeps[seen.lane].pop_front());
      end
    end
  endfunction

  always @(negedge clk) begin
    check_measured_writes();
  end

  // REFILL WRITES
  // Only samples inside the admitted widened intervals of a lane's sweep are
  // written to its reconstructed SRAM. The intervals are known for the model's
  // sweeps, from the list in the case record, widened and capped as the lane does.
  function automatic bit admitted_sample(int record, int sample);
    int total;
    int count;
    count = int'(case_record[16 * record + 3]);
    total = 0;
    for (int i = 0; i < count && i < MAX_INTERVALS; i++) begin
      logic [31:0] word;
      int first;
      int last;
      int blocks;
      word = case_record[16 * record + 4 + i];
      if (!word[31]) begin
        break;
      end
      first = int'(word[9:0]);
      last = int'(word[25:16]) + CODE_LENGTH - 1;
      if (last > CELLS - 1) begin
        last = CELLS - 1;
      end
      blocks = (last - first + ACCUMULATORS) / ACCUMULATORS;
      if (total + blocks > CAP_BLOCKS) begin
        break;
      end
      total += blocks;
      if (sample >= first && sample <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int refill_writes_checked = 0;

  function automatic void check_refill_writes();
    while (ixr_tb_sram_pkg::refill_writes.size() > 0) begin
      ixr_tb_sram_pkg::lane_write_t seen;
      followed_sweep sweep;
      seen = ixr_tb_sram_pkg::refill_writes.pop_front();
      sweep = lane_loaded[seen.lane];
      if (sweep == null || sweep.source < 0) begin
        continue;
      end
      refill_writes_checked++;
      for (int half = 0; half < 2; half++) begin
        logic [31:0] mask;
        int sample;
        mask = seen.mask[32 * half +: 32];
        sample = 2 * seen.address + half;
        if (mask !== 32'h0 && mask !== 32'hFFFF_FFFF) begin
          fail($sformatf("lane %0d reconstructed word %0d written with mask %08h", seen.lane, seen.address, mask));
        end else if (mask === 32'hFFFF_FFFF && !admitted_sample(sweep.source / CELLS, sample)) begin
          fail($sformatf("lane %0d sweep %0d: reconstructed sample %0d written outside the admitted intervals",
                         seen.lane, sweep.number, sample));
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    check_refill_writes();
  end

  // A core reset cuts every sweep that has not reached its lane in full.
  function automatic void follow_reset();
    check_measured_writes();
    check_refill_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sweeps[lane].delete();
      lane_loaded[lane] = null;
    end
    following = null;
    sweeps_dispatched = 0;
  endfunction

  function automatic void report_latency();
    int unwritten;
    check_measured_writes();
    unwritten = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_sweeps[lane][i]) begin
        if (lane_sweeps[lane][i].written < lane_sweeps[lane][i].count) begin
          unwritten += lane_sweeps[lane][i].count - lane_sweeps[lane][i].written;
        end
      end
    end
    if (unwritten > 0) begin
      fail($sformatf("%0d samples taken at rx never reached a measured SRAM", unwritten));
    end
    check_refill_writes();
    if (refill_writes_checked > 0) begin
      $display("refill writes checked against the admitted intervals: %0d", refill_writes_checked);
    end
    $display("sample latency: %0d samples followed, at most %0d cycles (%s), %0d over %0d",
             samples_followed, latency_max, latency_max_where, latency_over, SAMPLE_LATENCY_MAX);
    begin
      string line;
      int shown;
      line = "";
      shown = 0;
      foreach (latency_counts[cycles]) begin
        if (shown < 12) begin
          line = {line, $sformatf(" %0d:%0d", cycles, latency_counts[cycles])};
        end
        shown++;
      end
      $display("sample latency in cycles, samples:%s%s", line, (shown > 12) ? " ..." : "");
    end
    if (latency_over > 1) begin
      fail($sformatf("%0d samples over %0d cycles", latency_over, SAMPLE_LATENCY_MAX));
    end
    if (samples_followed > 0) begin
      $display("FIGURE sample_latency_cycles %0d", latency_max);
    end
  endfunction

  function automatic logic [31:0] sweep_word(int source, int index);
    if (source < 0) begin
      return open_sweep[index];
    end
    return case_vid[source + index][31:0];
  endfunction

  function automatic void close_sweep();
    if (!sweep_open) begin
      return;
    end
    while (open_sweep.size() < CELLS) begin
      open_sweep.push_back(32'h0);
    end
    for (int i = 0; i < CELLS; i++) begin
      expected_words.push_back(sweep_word(open_source, i));
      expected_other.push_back(sweep_word(open_alternative == -2 ? open_source : open_alternative, i));
      expected_input.push_back(open_sweep[i]);
    end
    expected_records.push_back(open_source < 0 ? -1 : open_source / CELLS);
    open_sweep.delete();
    sweep_open = 1'b0;
    window_loaded();
    follow_end();
  endfunction

  // A sof before the 1,024th sample ends the open sweep short and is dropped. The
  // words after it are headless up to the next sof.
  function automatic void rx_accept(rx_item_t item);
    words_taken++;
    if (item.sof && sweep_open) begin
      close_sweep();
      early_sof_taken = 1'b1;
      return;
    end
    if (item.sof) begin
      sweep_open = 1'b1;
      open_source = item.source;
      open_alternative = item.alternative;
      open_sweep.push_back(item.data);
      open_idle = 0;
      sweeps_accepted++;
      sweep_start_cycles.push_back(clk_cycles);
      window_start();
      follow_start();
      follow_sample(item.data);
    end else if (sweep_open) begin
      open_sweep.push_back(item.data);
      follow_sample(item.data);
    end
    if (sweep_open && open_sweep.size() == CELLS) begin
      sweep_load_cycles.push_back(clk_cycles - (CELLS - 1));
      sweep_last_cycles.push_back(clk_cycles);
      sweep_idle_cycles.push_back(open_idle);
      close_sweep();
      last_sample_taken = 1'b1;
    end
  endfunction

  // RX_READY AFTER A SWEEP ENDS
  // rx_ready is high only while a word taken can go straight on, so it falls in
  // the cycle after a sweep's 1,024th sample or an early sof is taken. The flags
  // are set at the falling edge before the rising edge that takes the word.
  bit last_sample_taken = 1'b0;
  bit early_sof_taken = 1'b0;
  int words_taken = 0;

  function automatic void check_ready_after_end();
    if (rst_n && last_sample_taken) begin
      checks++;
      if (rx_ready !== 1'b0) begin
        fail("rx_ready high in the cycle after a sweep's 1,024th sample");
      end
    end
    if (rst_n && early_sof_taken) begin
      checks++;
      if (rx_ready !== 1'b0) begin
        fail("rx_ready high in the cycle after an early sof");
      end
    end
    last_sample_taken = 1'b0;
    early_sof_taken = 1'b0;
  endfunction

  // Inputs change on the falling edge. rx_ready seen now is the value at the next
  // rising edge, so a word offered with it high is accepted there.
  always @(negedge clk) begin
    check_ready_after_end();
    if (!rst_n) begin
      rx_valid = 1'b0;
      rx_sof = 1'b0;
    end else begin
      if (rx_queue.size() > 0 && rx_queue[0].gap > 0) begin
        rx_gap_count += rx_queue[0].gap;
        rx_queue[0].gap = 0;
      end
      if (rx_gap_count > 0) begin
        rx_valid = 1'b0;
        rx_sof = 1'b0;
        rx_gap_count--;
        if (sweep_open) begin
          open_idle++;
        end
      end else if (rx_queue.size() > 0) begin
        rx_valid = 1'b1;
        rx_data = rx_queue[0].data;
        rx_sof = rx_queue[0].sof;
        if (rx_ready === 1'b1) begin
          rx_accept(rx_queue[0]);
          void'(rx_queue.pop_front());
          if (rx_gap_percent > 0 && $urandom_range(99) < rx_gap_percent) begin
            rx_gap_count = $urandom_range(1, 6);
          end
        end
      end else begin
        rx_valid = 1'b0;
        rx_sof = 1'b0;
      end
    end
  end

  // LANE WINDOWS
  // A sweep's window at the ports runs from the edge that takes its sof to the edge that
  // takes its last vid word. It holds the lane's window, from the first down word to the
  // last up word, with the rx path and the output path around it (WINDOW_TOLERANCE).
  // Every cycle of the load beyond 1,024 samples and every cycle with vid_ready low
  // inside the window may lengthen it past the bound.
  localparam int LANE_WINDOW_BOUND = 115000;

  typedef struct {
    longint start;
    longint load;      // cycles of the load beyond 1,024, -1 while it loads
    longint stalls;    // vid_stall_cycles at the sof
    int number;
  } window_t;

  window_t windows_open[$];
  longint vid_stall_cycles = 0;
  int windows_closed = 0;
  longint window_longest = -1;
  longint window_longest_allowance = 0;
  string window_longest_where = "";
  int windows_over = 0;

  always @(negedge clk) begin
    if (rst_n && vid_ready !== 1'b1) begin
      vid_stall_cycles++;
    end
  end

  function automatic void window_start();
    window_t window;
    window.start = clk_cycles;
    window.load = -1;
    window.stalls = vid_stall_cycles;
    window.number = sweeps_accepted - 1;
    windows_open.push_back(window);
  endfunction

  function automatic void window_loaded();
    int last;
    last = windows_open.size() - 1;
    if (last >= 0 && windows_open[last].load < 0) begin
      windows_open[last].load = clk_cycles - windows_open[last].start + 1 - CELLS;
      if (windows_open[last].load < 0) begin
        windows_open[last].load = 0;
      end
    end
  endfunction

  function automatic void window_end();
    window_t window;
    longint length;
    longint allowance;
    if (windows_open.size() == 0) begin
      return;
    end
    window = windows_open.pop_front();
    length = clk_cycles - window.start;
    allowance = ((window.load < 0) ? 0 : window.load) + (vid_stall_cycles - window.stalls);
    windows_closed++;
    checks++;
    if (length > window_longest) begin
      window_longest = length;
      window_longest_allowance = allowance;
      window_longest_where = $sformatf("sweep %0d, ended at %0.1f us", window.number, $realtime / 1000.0);
    end
    if (length > LANE_WINDOW_BOUND + WINDOW_TOLERANCE + allowance) begin
      windows_over++;
      if (windows_over <= 4) begin
        fail($sformatf("sweep %0d window %0d cycles at the ports, over the lane bound of %0d + %0d + %0d (paths, load past 1,024 samples and vid_ready low)",
                       window.number, length, LANE_WINDOW_BOUND, WINDOW_TOLERANCE, allowance));
      end
    end
  endfunction

  function automatic void report_windows();
    if (windows_closed == 0) begin
      return;
    end
    $display("lane windows at the ports: %0d sweeps, longest %0d cycles (%s, allowance %0d), bound %0d + %0d, %0d over",
             windows_closed, window_longest, window_longest_where, window_longest_allowance,
             LANE_WINDOW_BOUND, WINDOW_TOLERANCE, windows_over);
    if (windows_over > 4) begin
      fail($sformatf("%0d lane windows over the bound", windows_over));
    end
  endfunction

  // VID MONITOR AND SCOREBOARD
  int vid_ready_mode = 0;    // 0 always high, 1 random, 2 random with long stalls
  int vid_stall = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      vid_ready = 1'b0;
    end else begin
      case (vid_ready_mode)
        0: vid_ready = 1'b1;
        1: vid_ready = ($urandom_range(99) < 60);
        default: begin
          if (vid_stall > 0) begin
            vid_stall--;
            vid_ready = 1'b0;
          end else if ($urandom_range(999) < 2) begin
            vid_stall = $urandom_range(200, 3000);
            vid_ready = 1'b0;
          end else begin
            vid_ready = ($urandom_range(99) < 80);
          end
        end
      endcase
      if (vid_valid === 1'b1 && vid_ready) begin
        vid_check(vid_data, vid_sof);
      end
    end
  end

  function automatic void vid_check(logic [31:0] data, logic sof);
    // A BIST request ends a part-loaded sweep with zero padding.
    if (expected_words.size() == 0 && sweep_open && bist_pending) begin
      close_sweep();
    end
    if (expected_words.size() == 0) begin
      fail($sformatf("vid word %08h with no sweep expected", data));
      return;
    end
    checks++;
    if (vid_index == 0) begin
      vid_start_cycles.push_back(clk_cycles);
      vid_summary.record = expected_records.pop_front();
      vid_summary.in_ridges = 0;
      vid_summary.elsewhere = 0;
    end
    if (data !== expected_input[0]) begin
      if (widened_sample(vid_summary.record, vid_index)) begin
        vid_summary.in_ridges++;
      end else begin
        vid_summary.elsewhere++;
      end
    end
    void'(expected_input.pop_front());
    if (sof !== (vid_index == 0)) begin
      fail($sformatf("vid sweep %0d word %0d: vid_sof %0b", vid_sweeps, vid_index, sof));
    end
    if (data !== expected_words[0] && match_first) begin
      match_first = 1'b0;
      first_mismatch = $sformatf("vid sweep %0d word %0d: expected %08h, seen %08h",
                                 vid_sweeps, vid_index, expected_words[0], data);
    end
    if (data !== expected_other[0]) begin
      match_other = 1'b0;
    end
    void'(expected_words.pop_front());
    void'(expected_other.pop_front());
    vid_index++;
    if (vid_index == CELLS) begin
      if (!match_first && !match_other) begin
        fail(first_mismatch);
      end
      if (match_other && !match_first) begin
        alternative_sweeps++;
      end
      vid_summary.first = match_first;
      vid_summary.other = match_other;
      vid_summaries.push_back(vid_summary);
      match_first = 1'b1;
      match_other = 1'b1;
      vid_index = 0;
      vid_sweeps++;
      vid_sweeps_total++;
      vid_end_cycles.push_back(clk_cycles);
      window_end();
      last_vid_ns = $realtime;
    end
  endfunction

  // A core reset ends every sweep in flight.
  function automatic void flush_core();
    follow_reset();
    hold_expected = 1'b0;
    last_sample_taken = 1'b0;
    early_sof_taken = 1'b0;
    rx_queue.delete();
    open_sweep.delete();
    sweep_open = 1'b0;
    expected_words.delete();
    expected_other.delete();
    expected_input.delete();
    expected_records.delete();
    vid_summaries.delete();
    windows_open.delete();
    vid_index = 0;
    vid_sweeps = 0;
    match_first = 1'b1;
    match_other = 1'b1;
    rx_gap_count = 0;
  endfunction

  // STIMULUS
  function automatic logic [31:0] random_sample(bit quiet);
    logic [15:0] i_part;
    logic [15:0] q_part;
    if (quiet) begin
      i_part = 16'($signed($urandom_range(30)) - 15);
      q_part = 16'($signed($urandom_range(30)) - 15);
    end else begin
      i_part = 16'($urandom);
      q_part = 16'($urandom);
    end
    return {q_part, i_part};
  endfunction

  // A sweep of random samples. With quiet set no cell can reach a ridge threshold above 30.
  function automatic void queue_sweep(int length, bit with_sof, bit quiet);
    rx_item_t item;
    for (int i = 0; i < length; i++) begin
      item.data = random_sample(quiet);
      item.sof = with_sof && (i == 0);
      item.source = -1;
      item.alternative = -2;
      item.gap = 0;
      rx_queue.push_back(item);
    end
  endfunction

  // A single sof word. After a short sweep it is the early sof that ends it, and
  // it is dropped, so that the next sweep starts at its own sof.
  function automatic void queue_lone_sof();
    queue_sweep(1, 1'b1, 1'b1);
  endfunction

  // One sweep of the case, with the headless words before it. Its output is the
  // model's (expect_model) or its own samples.
  function automatic void queue_case_sweep(int sweep, bit expect_model, int alternative = -2);
    rx_item_t item;
    int first;
    int last;
    first = (sweep == 0) ? 0 : case_sof[sweep];
    last = (sweep + 1 < case_sweep_count) ? case_sof[sweep + 1] - 1 : case_rx_count - 1;
    for (int i = first; i <= last; i++) begin
      item.data = case_rx[i][31:0];
      item.sof = case_rx[i][32];
      item.source = (expect_model && case_sof_sweep[sweep] != 32'hFFFF_FFFF) ? CELLS * int'(case_sof_sweep[sweep]) : -1;
      item.alternative = alternative;
      item.gap = int'(case_rx[i][47:40]);
      rx_queue.push_back(item);
    end
  endfunction

  logic [95:0] committed = {32'h0, 32'h0, THRESHOLDS_RESET};

  // Case sweeps first .. last with their configurations. A new configuration is
  // committed only once the previous sweep has been taken whole, so that it can
  // never meet a header.
  task automatic play_case(int first, int last, bit expect_model);
    for (int sweep = first; sweep <= last; sweep++) begin
      logic [95:0] wanted;
      wanted = {case_config[3 * sweep], case_config[3 * sweep + 1], case_config[3 * sweep + 2]};
      if (wanted != committed) begin
        wait_rx_idle(3.0e6);
        commit_config(wanted[95:64], wanted[63:32], wanted[31:0]);
      end
      queue_case_sweep(sweep, expect_model);
    end
  endtask

  task automatic wait_rx_idle(real limit_ns);
    real start = $realtime;
    while (rx_queue.size() > 0) begin
      @(negedge clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("rx stream stalled with %0d words left", rx_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_vid_idle(real limit_ns);
    real start = $realtime;
    while (rx_queue.size() > 0 || sweep_open || expected_words.size() > 0) begin
      @(negedge clk);
      if (sweep_open && rx_queue.size() == 0 && !bist_pending) begin
        fail("sweep left open at the end of the stream");
        return;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("vid stream stalled: %0d rx words and %0d vid words left",
                       rx_queue.size(), expected_words.size()));
        return;
      end
    end
  endtask

  // AHB-LITE MASTER
  bit ahb_busy = 1'b0;

  // One single transfer. The address phase is driven at once when now is set,
  // so that it can meet the first hclk edge after hresetn ends.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit now,
                              output logic [31:0] read_data, output bit error);
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1'b1;
    if (!now) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    if (now) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = write ? data : 32'h0;
    error = 1'b0;
    if (hreadyout !== 1'b1) begin
      if (hresp !== 1'b1) begin
        fail($sformatf("wait state or unknown response at %03h", address));
      end
      error = 1'b1;
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
        fail($sformatf("ERROR response at %03h not two cycles", address));
      end
    end else if (hresp !== 1'b0) begin
      fail($sformatf("one-cycle ERROR response at %03h", address));
      error = 1'b1;
    end
    read_data = hrdata;
    if (!write && !error && resets_done && $isunknown(hrdata)) begin
      fail($sformatf("hrdata unknown in the data phase of a read at %03h", address));
    end
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, 3'b010, 1'b0, unused, error);
    if (error) begin
      fail($sformatf("ERROR response to a word write at %03h", address));
    end
  endtask

  // Transfers back to back, each address phase in the data phase of the one before, all
  // word accesses that must get OKAY with no wait state. landed gives the hclk edge that
  // ends each data phase, counted as hclk_cycles will count it.
  task automatic ahb_pipeline(input bit now, input bit writes[$], input logic [11:0] addresses[$],
                              input logic [31:0] data[$], output logic [31:0] read_data[$],
                              output longint landed[$]);
    int count;
    count = writes.size();
    read_data.delete();
    landed.delete();
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1'b1;
    if (!now) begin
      @(negedge hclk);
    end
    for (int i = 0; i <= count; i++) begin
      if (i > 0) begin
        hwdata = writes[i - 1] ? data[i - 1] : 32'h0;
        checks++;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("transfer %0d of a pipelined sequence at %03h: hreadyout %b hresp %b",
                         i - 1, addresses[i - 1], hreadyout, hresp));
        end
        if (!writes[i - 1] && resets_done && $isunknown(hrdata)) begin
          fail($sformatf("hrdata unknown in the data phase of a read at %03h", addresses[i - 1]));
        end
        read_data.push_back(writes[i - 1] ? 32'h0 : hrdata);
        landed.push_back(hclk_cycles + 1);
      end
      if (i < count) begin
        hsel = 1'b1;
        haddr = addresses[i];
        htrans = 2'b10;
        hwrite = writes[i];
        hsize = 3'b010;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (i == count) begin
        break;
      end
      if (i == 0 && now) begin
        @(posedge hclk);
      end
      @(negedge hclk);
    end
    @(negedge hclk);
    hwdata = 32'h0;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'b010, 1'b0, data, error);
    if (error) begin
      fail($sformatf("ERROR response to a word read at %03h", address));
    end
  endtask

  task automatic ahb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    expect_equal($sformatf("register %03h", address), data & mask, expected & mask);
  endtask

  task automatic ahb_expect_error(bit write, logic [11:0] address, logic [2:0] size);
    logic [31:0] unused;
    bit error;
    ahb_transfer(write, address, 32'hA5A5_5A5A, size, 1'b0, unused, error);
    checks++;
    if (!error) begin
      fail($sformatf("no ERROR for %s at %03h size %0d", write ? "write" : "read", address, size));
    end
  endtask

  // Poll a register until (value & mask) == expected.
  task automatic ahb_wait(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, real limit_ns, string what);
    logic [31:0] data;
    real start = $realtime;
    forever begin
      ahb_read(address, data);
      if ((data & mask) == expected) begin
        return;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: register %03h stays %08h", what, address, data));
        return;
      end
    end
  endtask

  task automatic commit_config(logic [31:0] code_lo, logic [31:0] code_hi, logic [31:0] thresholds, bit wait_done = 1'b1);
    committed = {code_lo, code_hi, thresholds};
    ahb_write(REG_CODE_LO, code_lo);
    ahb_write(REG_CODE_HI, code_hi);
    ahb_write(REG_THRESHOLDS, thresholds);
    ahb_write(REG_COMMIT, 32'h1);
    if (wait_done) begin
      ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit");
    end
  endtask

  task automatic commit_case_config(int sweep = 0);
    commit_config(case_config[3 * sweep], case_config[3 * sweep + 1], case_config[3 * sweep + 2]);
  endtask

  task automatic commit_default_config();
    commit_config(32'h0, 32'h0, THRESHOLDS_RESET);
  endtask

  // TAP DRIVER
  // tms and tdi change on the falling edge of tck, tdo is sampled on the rising edge.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if ($isunknown(tdo)) begin
      fail("tdo unknown while shifting");
    end
  endtask

  task automatic tap_move(input bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic tap_reset();
    repeat (5) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
  endtask

  // Both scans start and end in Run-Test/Idle.
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      bit bit_out;
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      bit bit_out;
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    -> dr_exit;
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    expect_equal("IR capture", {28'h0, captured}, 32'h1);
  endtask

  task automatic tap_check_idcode();
    logic [63:0] data_out;
    tap_shift_dr(32, 64'h0, data_out);
    expect_equal("IDCODE", data_out[31:0], IDCODE);
  endtask

  // A data register in full: its capture, then tdi delayed by exactly its length. The
  // pattern repeats, so a 1-bit register is updated with pattern bit 0.
  task automatic tap_check_register(string what, int length, logic [31:0] captured, logic [7:0] pattern);
    logic [63:0] data_out;
    tap_shift_dr(length + 8, {8{pattern}}, data_out);
    expect_equal({what, " capture"}, data_out[31:0] & (32'hFFFF_FFFF >> (32 - length)), captured);
    expect_equal({what, " length"}, 32'(data_out >> length) & 32'hFF, 32'(pattern));
  endtask

  task automatic tap_check_bypass();
    logic [63:0] pattern;
    logic [63:0] data_out;
    pattern = {$urandom, $urandom};
    tap_shift_dr(17, pattern, data_out);
    expect_equal("BYPASS capture", {31'h0, data_out[0]}, 32'h0);
    expect_equal("BYPASS delay", {16'h0, data_out[16:1]}, {16'h0, pattern[15:0]});
  endtask

  // BIST HOLD
  // From a few cycles after the request is written high until the update that
  // writes it low, rx_ready stays low, DONE included. A core reset or trst_n ends
  // the check.
  localparam int HOLD_SYNC_CYCLES = 4;
  bit hold_expected = 1'b0;
  realtime hold_from_ns = 0.0;
  event dr_exit;   // Exit1-DR, one tck before Update-DR

  always @(negedge clk) begin
    if (hold_expected && rst_n && $realtime >= hold_from_ns) begin
      checks++;
      if (rx_ready !== 1'b0) begin
        fail("rx_ready high while the BIST request is high");
        hold_expected = 1'b0;
      end
    end
  end

  task automatic bist_request(bit level);
    logic [63:0] unused;
    tap_instruction(IR_MBIST_CTRL);
    if (!level) begin
      hold_expected = 1'b0;
    end
    tap_shift_dr(1, {63'h0, level}, unused);
    if (level) begin
      hold_expected = 1'b1;
      hold_from_ns = $realtime + HOLD_SYNC_CYCLES * clk_period_ns;
    end
  endtask

  // Once the core sees the request low, an idle unit takes words again.
  task automatic expect_ready_return();
    int waited = 0;
    while (rx_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        fail("rx_ready stays low after the BIST request fell");
        return;
      end
    end
  endtask

  task automatic bist_status(output logic [16:0] status);
    logic [63:0] data_out;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(17, 64'h0, data_out);
    status = data_out[16:0];
  endtask

  task automatic bist_wait_done(bit level, real limit_ns, logic [15:0] expected_fail = 16'h0);
    logic [16:0] status;
    real start = $realtime;
    forever begin
      bist_status(status);
      if (status[16] == level) begin
        if (level) begin
          expect_equal("MBIST fail bits", {16'h0, status[15:0]}, {16'h0, expected_fail});
        end
        return;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("MBIST done stays %0b", status[16]));
        return;
      end
    end
  endtask

  // done stays high, and the hold with it, until the request falls.
  task automatic bist_check_done_holds();
    logic [16:0] status;
    wait_cycles(300);
    bist_status(status);
    expect_equal("MBIST done while the request is high", {31'h0, status[16]}, 32'h1);
  endtask

  // One whole BIST run with the four-phase request, on an idle unit.
  task automatic bist_run(logic [15:0] expected_fail = 16'h0);
    bist_pending = 1'b1;
    bist_request(1'b1);
    bist_wait_done(1'b1, 2.0e6, expected_fail);
    bist_check_done_holds();
    bist_request(1'b0);
    bist_wait_done(1'b0, 20000.0);
    bist_pending = 1'b0;
    expect_ready_return();
  endtask

  // RESETS
  // rst_n and trst_n are asserted a quarter period after a rising edge, so that the
  // driver's view of an acceptance at the next edge stays valid.
  task automatic reset_core(int cycles);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    flush_core();
    repeat (cycles) begin
      @(posedge clk);
    end
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // hresetn is released just after a rising hclk edge, as the AHB system does.
  task automatic reset_ahb(int cycles);
    @(posedge hclk);
    #(HCLK_PERIOD_NS / 4.0);
    hresetn = 1'b0;
    repeat (cycles) begin
      @(posedge hclk);
    end
    #1;
    hresetn = 1'b1;
  endtask

  task automatic reset_tap(int cycles);
    @(posedge tck);
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 1'b0;
    hold_expected = 1'b0;
    repeat (cycles) begin
      @(posedge tck);
    end
    #1;
    trst_n = 1'b1;
  endtask

  task automatic reset_all();
    fork
      reset_core(8);
      reset_ahb(4);
      reset_tap(4);
    join
    resets_done = 1'b1;
    tap_move(1'b0);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "reset commit");
  endtask

  // ACTIVITY POLLING
  bit polling = 1'b0;
  logic [31:0] activity;
  real lane_peak_start = -1.0;
  real lane_peak_end = -1.0;
  real hub_peak_start = -1.0;
  real hub_peak_end = -1.0;
  bit lane_peak_closed = 1'b0;
  bit hub_peak_closed = 1'b0;
  bit bist_seen_running = 1'b0;

  task automatic poll_activity();
    while (polling) begin
      ahb_read(REG_ACTIVITY, activity);
      if (activity[11]) begin
        bist_seen_running = 1'b1;
      end
      if (!lane_peak_closed) begin
        if (activity[1:0] == 2'd2) begin
          if (lane_peak_start < 0.0) begin
            lane_peak_start = $realtime;
          end
          lane_peak_end = $realtime;
        end else if (lane_peak_start >= 0.0) begin
          lane_peak_closed = 1'b1;
        end
      end
      // The hub's window is a sweep load while the detector runs with a full
      // history, so that it reads three slots of real magnitudes for every word.
      // At start-up the slots read back zeros, and the hub switches about half
      // as much (tb/run_activity.sh).
      if (!hub_peak_closed) begin
        if (activity[8] && activity[9] && activity[10]) begin
          if (hub_peak_start < 0.0) begin
            hub_peak_start = $realtime;
          end
          hub_peak_end = $realtime;
        end else if (hub_peak_start >= 0.0) begin
          hub_peak_closed = 1'b1;
        end
      end
      repeat (3) begin
        @(negedge hclk);
      end
    end
  endtask

  // COMMON CHECKS
  task automatic check_params();
    logic [31:0] params;
    ahb_read(REG_PARAMS, params);
    expect_equal("PARAMS", params, {16'h0, 8'(ITERATIONS), 8'(ACCUMULATORS)});
  endtask

  task automatic check_case_status();
    logic [31:0] value;
    ahb_wait(REG_SWEEPS, 32'hFFFF, case_status[1], 20000.0, "SWEEPS");
    ahb_read(REG_STATUS, value);
    expect_equal("STATUS", value & 32'hF, case_status[0]);
    ahb_check(REG_CAP_COUNT, case_status[2]);
    ahb_check(REG_ITERATIONS_LAST, case_status[3]);
  endtask

  task automatic clear_status();
    ahb_write(REG_STATUS, 32'h1F);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // Quiet pass-through traffic and the history that it leaves behind.
  task automatic quiet_sweeps(int count);
    for (int i = 0; i < count; i++) begin
      queue_sweep(CELLS, 1'b1, 1'b1);
    end
  endtask

  // READ AFTER WRITE
  // A read whose address phase falls in a write's data phase returns the register with
  // that write taken in. For the core values, ID and PARAMS the write changes nothing.
  task automatic pipeline_pair(logic [11:0] write_address, logic [31:0] write_data, logic [11:0] read_address,
                               output logic [31:0] value);
    bit writes[$];
    logic [11:0] addresses[$];
    logic [31:0] data[$];
    logic [31:0] read_data[$];
    longint landed[$];
    writes = '{1'b1, 1'b0};
    addresses = '{write_address, read_address};
    data = '{write_data, 32'h0};
    ahb_pipeline(1'b0, writes, addresses, data, read_data, landed);
    value = read_data[1];
  endtask

  task automatic check_read_after_write();
    logic [11:0] core_registers[$];
    logic [11:0] other;
    logic [31:0] pattern;
    logic [31:0] value;
    logic [31:0] previous;
    bit writes[$];
    logic [11:0] addresses[$];
    logic [31:0] data[$];
    logic [31:0] read_data[$];
    longint landed[$];

    // configuration registers, and a read of a neighbour in the same cycle
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address;
      address = (i == 0) ? REG_CODE_LO : (i == 1) ? REG_CODE_HI : REG_THRESHOLDS;
      other = (i == 0) ? REG_CODE_HI : REG_CODE_LO;
      ahb_read(other, previous);
      pattern = $urandom;
      pipeline_pair(address, pattern, address, value);
      expect_equal($sformatf("read of %03h in the data phase of its write", address), value, pattern);
      pipeline_pair(address, ~pattern, other, value);
      expect_equal($sformatf("read of %03h in the data phase of a write to %03h", other, address), value, previous);
      ahb_check(address, ~pattern);
    end
    pipeline_pair(REG_IRQ_ENABLE, 32'hFFFF_FFFF, REG_IRQ_ENABLE, value);
    expect_equal("IRQ_ENABLE read in the data phase of its write", value, 32'h1F);
    pipeline_pair(REG_IRQ_ENABLE, 32'h0, REG_IRQ_ENABLE, value);
    expect_equal("IRQ_ENABLE read in the data phase of its write of 0", value, 32'h0);

    // read, write, read and write, read, all back to back
    pattern = $urandom;
    ahb_write(REG_CODE_LO, pattern);
    writes = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    addresses = '{REG_CODE_LO, REG_CODE_LO, REG_CODE_LO, REG_CODE_LO, REG_CODE_LO};
    data = '{32'h0, ~pattern, 32'h0, pattern ^ 32'h0F0F_0F0F, 32'h0};
    ahb_pipeline(1'b0, writes, addresses, data, read_data, landed);
    expect_equal("CODE_LO read before a write", read_data[0], pattern);
    expect_equal("CODE_LO read in the data phase of a write", read_data[2], ~pattern);
    expect_equal("CODE_LO read in the data phase of a second write", read_data[4], pattern ^ 32'h0F0F_0F0F);

    // STATUS with the headless bit set: written ones cleared, the rest kept
    queue_sweep(3, 1'b0, 1'b0);
    wait_rx_idle(10000.0);
    ahb_wait(REG_STATUS, 32'h1F, 32'h1 << STATUS_HEADLESS, 20000.0, "headless status");
    pipeline_pair(REG_STATUS, 32'h1E, REG_STATUS, value);
    expect_equal("STATUS read in the data phase of a write of other bits", value & 32'h1F, 32'h1 << STATUS_HEADLESS);
    pipeline_pair(REG_STATUS, 32'h1 << STATUS_HEADLESS, REG_STATUS, value);
    expect_equal("STATUS read in the data phase of its W1C", value & 32'h1F, 32'h0);

    // COMMIT reads 1 after a write of 1
    pipeline_pair(REG_COMMIT, 32'h1, REG_COMMIT, value);
    expect_equal("COMMIT read in the data phase of its write", value & 32'h1, 32'h1);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit after a pipelined write");
    commit_default_config();

    // ID, PARAMS and the core values ignore a write in the cycle before
    core_registers = '{REG_ID, REG_PARAMS, REG_SWEEPS, REG_CAP_COUNT, REG_WINDOW_MAX, REG_ITERATION_MAX,
                       REG_ITERATIONS_LAST, REG_ACTIVITY};
    foreach (core_registers[i]) begin
      ahb_read(core_registers[i], previous);
      pipeline_pair(core_registers[i], ~previous, core_registers[i], value);
      expect_equal($sformatf("read of %03h in the data phase of its write", core_registers[i]), value, previous);
    end
  endtask

  // AHB AND TAP
  task automatic run_ahb_tap();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [63:0] data_out;
    logic [3:0] captured;

    watchdog_ns = 1.0e6;
    reset_all();

    // reset values
    ahb_check(REG_ID, IDCODE);
    ahb_check(REG_CODE_LO, 32'h0);
    ahb_check(REG_CODE_HI, 32'h0);
    ahb_check(REG_THRESHOLDS, THRESHOLDS_RESET);
    ahb_check(REG_COMMIT, 32'h0, 32'h1);
    ahb_check(REG_STATUS, 32'h0);
    ahb_check(REG_IRQ_ENABLE, 32'h0);
    ahb_check(REG_SWEEPS, 32'h0);
    ahb_check(REG_CAP_COUNT, 32'h0);
    ahb_check(REG_WINDOW_MAX, 32'h0);
    ahb_check(REG_ITERATION_MAX, 32'h0);
    ahb_check(REG_ITERATIONS_LAST, 32'h0);
    ahb_check(REG_ACTIVITY, 32'h0);
    check_params();
    expect_equal("irq after reset", {31'h0, irq}, 32'h0);

    // read and write registers
    for (int i = 0; i < 4; i++) begin
      pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0 : $urandom;
      ahb_write(REG_CODE_LO, pattern);
      ahb_write(REG_CODE_HI, ~pattern);
      ahb_write(REG_THRESHOLDS, pattern ^ 32'h5A5A_A5A5);
      ahb_check(REG_CODE_LO, pattern);
      ahb_check(REG_CODE_HI, ~pattern);
      ahb_check(REG_THRESHOLDS, pattern ^ 32'h5A5A_A5A5);
    end
    ahb_write(REG_IRQ_ENABLE, 32'h1F);
    ahb_check(REG_IRQ_ENABLE, 32'h1F, 32'h1F);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_check(REG_IRQ_ENABLE, 32'h0, 32'h1F);

    // writes to read-only registers are ignored with OKAY
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_SWEEPS, 32'h1234);
    ahb_write(REG_CAP_COUNT, 32'h55);
    ahb_write(REG_WINDOW_MAX, 32'h777);
    ahb_write(REG_ITERATION_MAX, 32'h999);
    ahb_write(REG_ITERATIONS_LAST, 32'h3);
    ahb_write(REG_PARAMS, 32'h0);
    ahb_write(REG_ACTIVITY, 32'hFFF);
    ahb_check(REG_ID, IDCODE);
    ahb_check(REG_SWEEPS, 32'h0);
    ahb_check(REG_CAP_COUNT, 32'h0);
    ahb_check(REG_WINDOW_MAX, 32'h0);
    ahb_check(REG_ITERATION_MAX, 32'h0);
    ahb_check(REG_ITERATIONS_LAST, 32'h0);
    ahb_check(REG_ACTIVITY, 32'h0);
    check_params();

    // ERROR for non-word sizes and unmapped addresses, with no effect
    ahb_write(REG_CODE_LO, 32'h1357_9BDF);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_error(1'b1, REG_CODE_LO, 3'(size));
        ahb_expect_error(1'b0, REG_ID, 3'(size));
      end
    end
    ahb_expect_error(1'b1, REG_STATUS, 3'b000);
    ahb_expect_error(1'b1, REG_COMMIT, 3'b001);
    ahb_check(REG_CODE_LO, 32'h1357_9BDF);
    ahb_check(REG_COMMIT, 32'h0, 32'h1);
    ahb_check(REG_STATUS, 32'h0);
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h038 : (i == 1) ? 12'h03C : (i == 2) ? 12'h100 : (i == 3) ? 12'hFFC : (i == 4) ? 12'h800 : 12'h040;
      ahb_expect_error(1'b0, address, 3'b010);
      ahb_expect_error(1'b1, address, 3'b010);
    end
    ahb_check(REG_CODE_LO, 32'h1357_9BDF);

    // commits, a second one while the first is in flight
    commit_default_config();
    ahb_write(REG_CODE_LO, 32'hAAAA_5555);
    ahb_write(REG_COMMIT, 32'h1);
    ahb_write(REG_COMMIT, 32'h1);
    ahb_read(REG_COMMIT, value);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "queued commit");
    commit_default_config();
    ahb_write(REG_COMMIT, 32'h0);
    ahb_check(REG_COMMIT, 32'h0, 32'h1);

    // W1C and irq on a headless event
    queue_sweep(5, 1'b0, 1'b0);
    wait_rx_idle(10000.0);
    ahb_wait(REG_STATUS, 32'h1F, 32'h1 << STATUS_HEADLESS, 20000.0, "headless status");
    repeat (4) @(negedge hclk);
    expect_equal("irq with enable clear", {31'h0, irq}, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h1 << STATUS_SHORT);
    repeat (4) @(negedge hclk);
    expect_equal("irq with other enable", {31'h0, irq}, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h1 << STATUS_HEADLESS);
    repeat (4) @(negedge hclk);
    expect_equal("irq raised", {31'h0, irq}, 32'h1);
    ahb_write(REG_STATUS, 32'h1E);
    ahb_check(REG_STATUS, 32'h1 << STATUS_HEADLESS);
    ahb_write(REG_STATUS, 32'h1 << STATUS_HEADLESS);
    ahb_check(REG_STATUS, 32'h0);
    repeat (4) @(negedge hclk);
    expect_equal("irq after W1C", {31'h0, irq}, 32'h0);
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    run_part("read_after_write");

    // TAP: IDCODE after trst_n, IR capture, BYPASS on every other code
    tap_move(1'b0);
    tap_check_idcode();
    tap_instruction(IR_BYPASS);
    tap_check_bypass();
    tap_instruction(IR_IDCODE);
    tap_check_register("IDCODE", 32, IDCODE, 8'h5C);
    for (int code = 0; code < 16; code++) begin
      if (code != IR_IDCODE && code != IR_MBIST_CTRL && code != IR_MBIST_STATUS) begin
        tap_instruction(4'(code));
        tap_check_bypass();
      end
    end
    tap_reset();
    tap_check_idcode();

    // MBIST status at rest, and the request register
    begin
      logic [16:0] status;
      bist_status(status);
      expect_equal("MBIST done at rest", {31'h0, status[16]}, 32'h0);
      tap_instruction(IR_MBIST_CTRL);
      tap_shift_dr(1, 64'h0, data_out);
      tap_shift_dr(1, 64'h0, data_out);
      expect_equal("MBIST_CTRL request at rest", data_out[31:0], 32'h0);
      tap_check_register("MBIST_CTRL at rest", 1, 32'h0, 8'h3A);
      tap_instruction(IR_MBIST_STATUS);
      tap_check_register("MBIST_STATUS at rest", 17, 32'h0, 8'hC5);
    end

    // MBIST: the request reads back, and the status holds done over 17 bits
    bist_pending = 1'b1;
    bist_request(1'b1);
    tap_check_register("MBIST_CTRL request", 1, 32'h1, 8'hA5);
    bist_wait_done(1'b1, 2.0e6);
    tap_check_register("MBIST_STATUS done", 17, 32'h1 << 16, 8'h96);

    // A core reset drops done, which reaches the TAP through two tck flops. With the
    // reset at the falling edge that leaves Run-Test/Idle, Capture-DR (the third rising
    // edge after it) sees done low and captures all zeros.
    fork
      begin
        @(negedge tck);
        rst_n = 1'b0;
        flush_core();
        repeat (RST_MIN_CLK + 2) @(posedge clk);
        #(clk_period_ns / 4.0);
        rst_n = 1'b1;
      end
    join_none
    tap_shift_dr(17, 64'h0, data_out);
    expect_equal("MBIST_STATUS captured after a core reset", data_out[31:0], 32'h0);
    bist_request(1'b0);
    bist_wait_done(1'b0, 20000.0);
    bist_pending = 1'b0;
    tap_reset();
    tap_shift_ir(IR_IDCODE, captured);
    expect_equal("IR capture after reset", {28'h0, captured}, 32'h1);
  endtask

  // WORKLOAD
  task automatic run_workload();
    logic [31:0] window_max;
    logic [31:0] iteration_max;
    logic [31:0] iterations_last;
    logic [31:0] params;
    longint port_window;
    longint port_window_idle;
    longint sweep_cycles;
    int last;
    int blocks_max;
    int iteration_least;

    watchdog_ns = 6.0e6;
    load_case("workload");
    reset_all();
    polling = 1'b1;
    fork
      poll_activity();
    join_none
    play_case(0, case_sweep_count - 1, 1'b1);
    wait_vid_idle(4.0e6);
    polling = 1'b0;
    repeat (8) @(negedge hclk);
    check_case_status();
    expect_equal("vid sweeps", vid_sweeps, case_output_count);

    ahb_read(REG_PARAMS, params);
    ahb_read(REG_WINDOW_MAX, window_max);
    ahb_read(REG_ITERATION_MAX, iteration_max);
    ahb_read(REG_ITERATIONS_LAST, iterations_last);
    expect_equal("iterations against PARAMS", iterations_last, {24'h0, params[15:8]});

    // The dispatcher may hold a sweep's first samples while it waits for the lane, so
    // the port window starts from the last sample less one load of 1,024 cycles.
    // Idle cycles of the source inside a sweep move its last sample later.
    port_window = 0;
    port_window_idle = 0;
    for (int i = 0; i < case_output_count && i < vid_end_cycles.size() && i < sweep_load_cycles.size(); i++) begin
      if (vid_end_cycles[i] - sweep_load_cycles[i] > port_window) begin
        port_window = vid_end_cycles[i] - sweep_load_cycles[i];
      end
      if (vid_end_cycles[i] - sweep_load_cycles[i] + sweep_idle_cycles[i] > port_window_idle) begin
        port_window_idle = vid_end_cycles[i] - sweep_load_cycles[i] + sweep_idle_cycles[i];
      end
    end
    $display("window: %0d cycles at the ports, WINDOW_MAX %0d", port_window, window_max);

    // WINDOW_MAX runs from the first down word to the last up word. At the ports these
    // lie within the input FIFO and the 8-cycle rx path of the last sample less the
    // load, and within the up FIFO and the output registers of the last vid word.
    checks++;
    if (longint'(window_max) < port_window - WINDOW_TOLERANCE
        || longint'(window_max) > port_window_idle + WINDOW_TOLERANCE) begin
      fail($sformatf("WINDOW_MAX %0d, port windows %0d to %0d cycles", window_max, port_window, port_window_idle));
    end
    if (longint'(window_max) > port_window) begin
      port_window = window_max;
    end

    // An iteration takes ceil(1024/P) compression blocks and its reconvolution blocks,
    // 32 cycles each, plus at most 128 cycles of overhead.
    blocks_max = 0;
    for (int i = 0; i < case_output_count; i++) begin
      if (case_record[16 * i + 12] != 0 && case_record[16 * i + 15] > blocks_max) begin
        blocks_max = case_record[16 * i + 15];
      end
    end
    iteration_least = ((CELLS + ACCUMULATORS - 1) / ACCUMULATORS + blocks_max) * 32;
    checks++;
    if (blocks_max == 0 || iteration_max < iteration_least || iteration_max > iteration_least + 128) begin
      fail($sformatf("ITERATION_MAX %0d, expected %0d to %0d cycles for %0d blocks",
                     iteration_max, iteration_least, iteration_least + 128, blocks_max));
    end

    // Steady state: the last four starts, one for each lane, all of ridged sweeps.
    last = sweep_start_cycles.size() - 1;
    sweep_cycles = (sweep_start_cycles[last] - sweep_start_cycles[last - 4]) / 4;

    if (lane_peak_start < 0.0 || hub_peak_start < 0.0) begin
      fail("no activity window seen for the lane or the hub");
    end

    $display("FIGURE accumulators %0d", params[7:0]);
    $display("FIGURE iterations %0d", iterations_last);
    $display("FIGURE iteration_cycles %0d", iteration_max);
    $display("FIGURE window_cycles %0d", port_window);
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    report_workload_timing();
    $display("FIGURE lane_peak_start_ns %0.0f", lane_peak_start);
    $display("FIGURE lane_peak_end_ns %0.0f", lane_peak_end);
    $display("FIGURE hub_peak_start_ns %0.0f", hub_peak_start);
    $display("FIGURE hub_peak_end_ns %0.0f", hub_peak_end);
  endtask

  // Sweeps 0 to 2 of the workload are clean and offered back to back, so their
  // windows differ only by the wait for the detector. Sweeps of the third round
  // find the detector idle.
  task automatic report_workload_timing();
    longint window[$];
    longint steady;
    longint wait_cycles_max;
    longint holdoff_max;
    longint latency_idle;
    longint latency_back_to_back;
    longint release_cycles;

    foreach (vid_end_cycles[i]) begin
      if (i < sweep_start_cycles.size()) begin
        window.push_back(vid_end_cycles[i] - sweep_start_cycles[i]);
      end
    end
    if (window.size() < 3 * LANES || vid_start_cycles.size() < 3 || sweep_last_cycles.size() < 3) begin
      fail("workload too short for its timing figures");
      return;
    end
    steady = 0;
    for (int i = 2 * LANES; i < window.size(); i++) begin
      if (window[i] > steady) begin
        steady = window[i];
      end
    end
    wait_cycles_max = 0;
    holdoff_max = 0;
    for (int i = 1; i < 3; i++) begin
      if (window[i] - window[0] > wait_cycles_max) begin
        wait_cycles_max = window[i] - window[0];
      end
    end
    for (int i = 1; i < LANES; i++) begin
      longint holdoff;
      holdoff = sweep_start_cycles[i] - sweep_last_cycles[i - 1] - 1;
      $display("rx held off %0d cycles before sweep %0d", holdoff, i);
      if (holdoff > holdoff_max) begin
        holdoff_max = holdoff;
      end
    end
    latency_idle = vid_start_cycles[0] - sweep_start_cycles[0];
    latency_back_to_back = 0;
    for (int i = 1; i < 3; i++) begin
      if (vid_start_cycles[i] - sweep_start_cycles[i] > latency_back_to_back) begin
        latency_back_to_back = vid_start_cycles[i] - sweep_start_cycles[i];
      end
    end
    foreach (window[i]) begin
      $display("sweep %0d: window at the ports %0d cycles, first vid word %0d cycles after its sof",
               i, window[i], vid_start_cycles[i] - sweep_start_cycles[i]);
    end

    // Lane turnaround: once the source waits for the lane, the sof four sweeps on
    // follows the lane's last vid word as closely as the release allows.
    release_cycles = -1;
    for (int i = LANES; i < sweep_start_cycles.size() && i - LANES < vid_end_cycles.size(); i++) begin
      if (release_cycles < 0 || sweep_start_cycles[i] - vid_end_cycles[i - LANES] < release_cycles) begin
        release_cycles = sweep_start_cycles[i] - vid_end_cycles[i - LANES];
      end
    end
    $display("FIGURE lane_release_cycles %0d", release_cycles);
    $display("FIGURE window_steady_cycles %0d", steady);
    $display("FIGURE startup_wait_cycles %0d", wait_cycles_max);
    $display("FIGURE startup_holdoff_cycles %0d", holdoff_max);
    $display("FIGURE clean_latency_cycles %0d", latency_back_to_back);
    $display("FIGURE clean_latency_idle_cycles %0d", latency_idle);
  endtask

  // SLOW SOURCE
  // Each sweep's 1,024 samples are offered evenly over offer_cycles, with rx_valid
  // low between them, and the next sweep follows at the same spacing, so the lanes
  // stay busy. A lane's window is its load of T + 3 cycles plus a remainder R
  // (first compression, detector tail, iterations and output) that does not depend
  // on T once the detector has finished the sweep before. The default T is the
  // longest offering time, set from the bound on R and not from a measured R.
  localparam int WINDOW_BUDGET = 115000;
  localparam int SWEEP_BUDGET = 28750;
  localparam int SLOW_OFFER_DEFAULT = 7705;
  localparam int DETECTOR_TAIL = 1227;

  // First compression, detector tail, every iteration at its bound, and the output
  localparam int COMPRESSION_BLOCKS = (CELLS + ACCUMULATORS - 1) / ACCUMULATORS;
  localparam int REMAINDER_BOUND = COMPRESSION_BLOCKS * 32 + 24 + DETECTOR_TAIL
                                   + ITERATIONS * ((COMPRESSION_BLOCKS + CAP_BLOCKS) * 32 + 128) + CELLS;

  task automatic run_slow_source();
    int offer_cycles;
    int rounds;
    longint interval;
    longint remainder;
    longint port_window;
    longint lane_cycles;
    logic [31:0] window_max;
    int last;

    offer_cycles = SLOW_OFFER_DEFAULT;
    void'($value$plusargs("offer_cycles=%d", offer_cycles));
    if (offer_cycles < CELLS) begin
      fail($sformatf("offer_cycles %0d is below one word a cycle", offer_cycles));
      return;
    end
    watchdog_ns = 8.0e6;
    load_case("slow");
    reset_all();
    commit_case_config(0);
    rx_gap_percent = 0;
    for (int sweep = 0; sweep < case_sweep_count; sweep++) begin
      int first;
      first = rx_queue.size();
      queue_case_sweep(sweep, 1'b1);
      // Word i is offered at i * T / 1,024 cycles into its sweep, and the next sof at T.
      for (int i = (sweep == 0) ? 1 : 0; i < CELLS; i++) begin
        longint step;
        step = longint'((i == 0) ? CELLS : i);
        rx_queue[first + i].gap = int'((step * offer_cycles) / CELLS - ((step - 1) * offer_cycles) / CELLS - 1);
      end
    end
    wait_vid_idle(7.0e6);
    check_case_status();
    expect_equal("vid sweeps", vid_sweeps, case_output_count);
    ahb_read(REG_WINDOW_MAX, window_max);

    last = sweep_start_cycles.size() - 1;
    rounds = 2;
    interval = (sweep_start_cycles[last] - sweep_start_cycles[last - rounds * LANES]) / (rounds * LANES);
    port_window = 0;
    foreach (vid_end_cycles[i]) begin
      if (i < sweep_start_cycles.size() && vid_end_cycles[i] - sweep_start_cycles[i] > port_window) begin
        port_window = vid_end_cycles[i] - sweep_start_cycles[i];
      end
    end
    remainder = longint'(window_max) - offer_cycles - 3;
    lane_cycles = 0;
    for (int i = LANES; i <= last; i++) begin
      if (sweep_start_cycles[i] - sweep_start_cycles[i - LANES] > lane_cycles) begin
        lane_cycles = sweep_start_cycles[i] - sweep_start_cycles[i - LANES];
      end
    end
    $display("slow source: %0d samples over %0d cycles, %0d sweeps", CELLS, offer_cycles, case_sweep_count);
    $display("window: WINDOW_MAX %0d cycles, %0d at the ports; load %0d + 3 cycles, remainder R = %0d, bound %0d",
             window_max, port_window, offer_cycles, remainder, REMAINDER_BOUND);
    $display("window bound at this pace: %0d + 3 + %0d = %0d cycles",
             offer_cycles, REMAINDER_BOUND, offer_cycles + 3 + REMAINDER_BOUND);
    $display("sweep interval over the last %0d sweeps: %0d cycles, budget %0d", rounds * LANES, interval, SWEEP_BUDGET);
    $display("longest time between two sweeps of one lane: %0d cycles, four sweep periods %0d",
             lane_cycles, LANES * SWEEP_BUDGET);
    if (interval > SWEEP_BUDGET) begin
      $display("a source at 4 kHz falls %0d cycles further behind every %0d sweeps",
               LANES * (interval - SWEEP_BUDGET), LANES);
    end else if (window_max > WINDOW_BUDGET) begin
      $display("a source at 4 kHz keeps up on this mixture, but falls %0d cycles further behind every %0d sweeps while every sweep reaches the cap",
               longint'(window_max) - WINDOW_BUDGET, LANES);
    end else begin
      $display("a source at 4 kHz finds a free lane for every sweep");
    end
    $display("FIGURE slow_offer_cycles %0d", offer_cycles);
    $display("FIGURE slow_window_cycles %0d", window_max);
    $display("FIGURE slow_sweep_cycles %0d", interval);
    $display("FIGURE slow_lane_cycles %0d", lane_cycles);
    checks++;
    if (window_max > WINDOW_BUDGET || interval > SWEEP_BUDGET) begin
      fail($sformatf("slow source over budget: window %0d, sweep interval %0d", window_max, interval));
    end
    checks++;
    if (remainder > REMAINDER_BOUND) begin
      fail($sformatf("window remainder %0d over its bound %0d", remainder, REMAINDER_BOUND));
    end
  endtask

  // MEMORY FAULTS
  // Stuck cells planted in the SRAM models set exactly their fail bits. Fail bit
  // 3L + k belongs to lane L (measured, reconstructed, estimate) and 12 + s to
  // history slot s. Four patterns tell every bit from every other, and all ones
  // shows each one set.
  function automatic void plant_faults(logic [15:0] pattern);
    string names[3];
    names = '{"u_measured", "u_reconstructed", "u_estimate"};
    ixr_tb_sram_pkg::faults.delete();
    for (int i = 0; i < 16; i++) begin
      if (pattern[i]) begin
        ixr_tb_sram_pkg::fault_t fault;
        fault.lane = (i < 12) ? i / 3 : -1;
        fault.memory = (i < 12) ? names[i % 3] : $sformatf("u_history%0d", i - 12);
        ixr_tb_sram_pkg::faults.push_back(fault);
      end
    end
    ixr_tb_sram_pkg::fault_generation++;
  endfunction

  task automatic run_bist_faults();
    logic [15:0] patterns[5];
    patterns = '{16'hFFFF, 16'hAAAA, 16'hCCCC, 16'hF0F0, 16'hFF00};
    watchdog_ns = 2.0e6;
    reset_all();
    bist_run();
    foreach (patterns[i]) begin
      plant_faults(patterns[i]);
      bist_run(patterns[i]);
      ahb_wait(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_DONE, 20000.0, "BIST done status");
      clear_status();
    end
    plant_faults(16'h0);
    bist_run();

    // The unit still passes sweeps after the runs.
    quiet_sweeps(2);
    wait_vid_idle(1.0e6);
  endtask

  // RIDGES AND POLICING
  task automatic run_ridges();
    watchdog_ns = 5.0e6;
    load_case("ridges");
    reset_all();
    play_case(0, case_sweep_count - 1, 1'b1);
    wait_vid_idle(4.0e6);
    check_case_status();
    expect_equal("vid sweeps", vid_sweeps, case_output_count);
    check_clean_latency();
  endtask

  // FIRST WORD OF A CLEAN SWEEP
  // Sweeps leave in order, so a sweep without intervals leaves its first word by
  // the back-to-back figure after its sof or in the cycle after the previous
  // sweep's last word, whichever is later. Needs every sof to start a sweep and
  // vid_ready held high.
  localparam int CLEAN_LATENCY_MAX = 8170;

  task automatic check_clean_latency();
    int queued = 0;
    longint queued_latency = 0;
    longint latest;
    longint after_previous;

    for (int sweep = 0; sweep < case_output_count && sweep < vid_start_cycles.size()
                        && sweep < sweep_start_cycles.size(); sweep++) begin
      if (case_record[16 * sweep + 12] != 0) begin
        continue;
      end
      latest = sweep_start_cycles[sweep] + CLEAN_LATENCY_MAX;
      after_previous = (sweep > 0) ? vid_end_cycles[sweep - 1] + 1 : 0;
      if (after_previous > latest) begin
        latest = after_previous;
        queued++;
        if (vid_start_cycles[sweep] - sweep_start_cycles[sweep] > queued_latency) begin
          queued_latency = vid_start_cycles[sweep] - sweep_start_cycles[sweep];
        end
        $display("clean sweep %0d behind sweep %0d (%0d iterations): first vid word %0d cycles after its sof, %0d after the last word before it",
                 sweep, sweep - 1, case_record[16 * (sweep - 1) + 12],
                 vid_start_cycles[sweep] - sweep_start_cycles[sweep],
                 vid_start_cycles[sweep] - vid_end_cycles[sweep - 1]);
      end
      checks++;
      if (vid_start_cycles[sweep] > latest) begin
        fail($sformatf("clean sweep %0d: first vid word %0d cycles after its sof, latest %0d",
                       sweep, vid_start_cycles[sweep] - sweep_start_cycles[sweep],
                       latest - sweep_start_cycles[sweep]));
      end
    end
    checks++;
    if (queued == 0) begin
      fail("no clean sweep queued behind the sweep before it");
    end
    $display("FIGURE clean_queued_sweeps %0d", queued);
    $display("FIGURE clean_queued_latency_cycles %0d", queued_latency);
  endtask

  task automatic run_policing();
    watchdog_ns = 3.0e6;
    load_case("policing");
    reset_all();
    rx_gap_percent = 0;
    play_case(0, case_sweep_count - 1, 1'b1);
    wait_vid_idle(2.0e6);
    check_case_status();
    expect_equal("vid sweeps", vid_sweeps, case_output_count);

    // each sticky bit alone, and its irq
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      ahb_write(REG_IRQ_ENABLE, 32'h1 << bit_index);
      repeat (4) @(negedge hclk);
      expect_equal($sformatf("irq on status bit %0d", bit_index), {31'h0, irq}, 32'h1);
      ahb_write(REG_STATUS, 32'h1 << bit_index);
      ahb_check(REG_STATUS, case_status[0] & ~((32'h2 << bit_index) - 1), 32'h7);
      repeat (4) @(negedge hclk);
      expect_equal($sformatf("irq after W1C of bit %0d", bit_index), {31'h0, irq}, 32'h0);
    end

    // A short sweep. The sof that ends it is dropped with the words after it, which
    // are headless, and the next sof starts a long sweep.
    commit_default_config();
    clear_status();
    queue_sweep(3, 1'b1, 1'b0);
    queue_sweep(CELLS + 9, 1'b1, 1'b0);
    queue_sweep(CELLS + 9, 1'b1, 1'b0);
    queue_sweep(CELLS, 1'b1, 1'b0);
    wait_vid_idle(2.0e6);
    ahb_wait(REG_STATUS, 32'h1F, 32'h7, 20000.0, "short, headless and long status");
    ahb_wait(REG_SWEEPS, 32'hFFFF, 32'(case_output_count + 3), 20000.0, "SWEEPS after the short sweep");

    // a short sweep ended by a lone sof, with the next sweep straight after it
    clear_status();
    queue_sweep(200, 1'b1, 1'b0);
    queue_lone_sof();
    queue_sweep(CELLS, 1'b1, 1'b0);
    wait_vid_idle(2.0e6);
    ahb_wait(REG_STATUS, 32'h1F, 32'h2, 20000.0, "short status alone");
    ahb_wait(REG_SWEEPS, 32'hFFFF, 32'(case_output_count + 5), 20000.0, "SWEEPS after the lone sof");

    // a sof in the cycle that would take the 1,024th sample is early
    clear_status();
    queue_sweep(CELLS - 1, 1'b1, 1'b0);
    queue_sweep(CELLS, 1'b1, 1'b0);
    queue_sweep(CELLS, 1'b1, 1'b0);
    wait_vid_idle(2.0e6);
    ahb_wait(REG_STATUS, 32'h1F, 32'h3, 20000.0, "short status at 1,023 samples");
    ahb_wait(REG_SWEEPS, 32'hFFFF, 32'(case_output_count + 7), 20000.0, "SWEEPS after 1,023 samples");
    clear_status();
    reset_core(6);
    queue_sweep(17, 1'b0, 1'b0);
    queue_sweep(CELLS, 1'b1, 1'b0);
    wait_vid_idle(2.0e6);
    ahb_wait(REG_STATUS, 32'h1F, 32'h1, 20000.0, "headless status");
    ahb_wait(REG_SWEEPS, 32'hFFFF, 32'h1, 20000.0, "SWEEPS after core reset");
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    watchdog_ns = 4.0e6;
    reset_all();
    vid_ready_mode = 2;
    rx_gap_percent = 5;
    for (int i = 0; i < 10; i++) begin
      queue_sweep((i == 4) ? 300 : CELLS, 1'b1, 1'b0);
    end
    wait_rx_idle(3.0e6);
    vid_ready_mode = 1;
    rx_gap_percent = 0;
    for (int i = 0; i < 4; i++) begin
      queue_sweep(CELLS, 1'b1, 1'b0);
    end
    // Sweep 5's sof ends the short sweep 4 and is dropped with its words.
    wait_vid_idle(3.0e6);
    expect_equal("vid sweeps", vid_sweeps, 13);
    ahb_wait(REG_SWEEPS, 32'hFFFF, 32'd13, 20000.0, "SWEEPS");
  endtask

  // RESETS ALONE IN MID-TRAFFIC
  task automatic stop_polling();
    polling = 1'b0;
    repeat (8) @(negedge hclk);
  endtask

  task automatic start_polling();
    polling = 1'b1;
    fork
      poll_activity();
    join_none
  endtask

  task automatic wait_mid_traffic(int words_left);
    while (rx_queue.size() > words_left) begin
      @(negedge clk);
    end
  endtask

  // hresetn alone, with a write in the first hclk cycle after it ends. The held
  // configuration is committed again with its reset values.
  task automatic ahb_reset_and_write(int cycles);
    logic [31:0] unused;
    bit error;
    logic [31:0] pattern;
    pattern = $urandom;
    reset_ahb(cycles);
    ahb_transfer(1'b1, REG_CODE_LO, pattern, 3'b010, 1'b1, unused, error);
    if (error) begin
      fail("ERROR on the first write after hresetn");
    end
    ahb_check(REG_CODE_LO, pattern);
    ahb_check(REG_CODE_HI, 32'h0);
    ahb_check(REG_THRESHOLDS, THRESHOLDS_RESET);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit after hresetn");
    committed = {32'h0, 32'h0, THRESHOLDS_RESET};
    ahb_write(REG_CODE_LO, 32'h0);
  endtask

  task automatic tap_reset_and_read(int cycles);
    reset_tap(cycles);
    tap_move(1'b0);
    tap_check_idcode();
  endtask

  task automatic core_reset_and_offer(int cycles);
    reset_core(cycles);
    quiet_sweeps(2);
  endtask

  task automatic run_resets();
    logic [31:0] value;

    watchdog_ns = 5.0e6;
    load_case("workload");
    reset_all();
    commit_case_config(0);
    start_polling();

    // rst_n alone after a commit: the core resumes with the committed set
    quiet_sweeps(6);
    wait_mid_traffic(3 * CELLS + 500);
    fork
      reset_core(8);
      begin
        repeat (2) @(negedge hclk);
        ahb_check(REG_ID, IDCODE);
      end
    join
    play_case(0, 3, 1'b1);
    wait_rx_idle(1.0e6);

    // hresetn alone while a lane iterates: the core takes the reset configuration
    quiet_sweeps(3);
    wait_mid_traffic(CELLS + 300);
    stop_polling();
    ahb_reset_and_write(3);
    ahb_wait(REG_ACTIVITY, 32'h1 << 9, 32'h1 << 9, 20000.0, "history full before the hresetn check");
    start_polling();
    wait_vid_idle(3.0e6);
    queue_case_sweep(5, 1'b0);
    quiet_sweeps(2);
    wait_vid_idle(1.0e6);

    // trst_n alone, with an IDCODE read in the first tck cycle after it
    quiet_sweeps(4);
    wait_mid_traffic(2 * CELLS);
    tap_reset_and_read(3);
    wait_vid_idle(1.0e6);

    // after one BIST run, neither reset alone starts another
    bist_run();
    ahb_wait(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_DONE, 20000.0, "BIST done status");
    clear_status();
    bist_seen_running = 1'b0;
    quiet_sweeps(4);
    wait_mid_traffic(2 * CELLS);
    core_reset_and_offer(8);
    wait_vid_idle(1.0e6);
    quiet_sweeps(4);
    wait_mid_traffic(2 * CELLS);
    tap_reset_and_read(3);
    wait_vid_idle(1.0e6);
    quiet_sweeps(4);
    wait_mid_traffic(2 * CELLS);
    stop_polling();
    ahb_reset_and_write(3);
    start_polling();
    wait_vid_idle(1.0e6);
    wait_cycles(3000);
    stop_polling();
    expect_equal("BIST started by a reset alone", {31'h0, bist_seen_running}, 32'h0);
    ahb_check(REG_STATUS, 32'h0, 32'h1 << STATUS_BIST_DONE);
    begin
      logic [16:0] status;
      bist_status(status);
      expect_equal("MBIST done after the resets", {31'h0, status[16]}, 32'h0);
    end

    // hresetn alone with no sof in the window, and with COMMIT inside the own commit
    run_part("hresetn_without_meeting");
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  // One reset, asserted at an arbitrary phase after the delay, for exactly its minimum
  // length. hresetn is still released just after a rising hclk edge.
  task automatic reset_at(int which, real delay_ns);
    #(delay_ns);
    case (which)
      0: begin
        rst_n = 1'b0;
        flush_core();
        #(RST_MIN_CLK * clk_period_ns);
        rst_n = 1'b1;
      end
      1: begin
        hresetn = 1'b0;
        #(HRESET_MIN_HCLK * HCLK_PERIOD_NS);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
      default: begin
        trst_n = 1'b0;
        hold_expected = 1'b0;
        #(TRST_MIN_TCK * TCK_PERIOD_NS);
        trst_n = 1'b1;
      end
    endcase
  endtask

  task automatic check_alive(bit core_was_reset);
    ahb_check(REG_ID, IDCODE);
    tap_reset();
    tap_check_idcode();
    if (core_was_reset) begin
      queue_sweep(CELLS, 1'b1, 1'b0);
    end
    queue_sweep(CELLS, 1'b1, 1'b0);
    wait_vid_idle(1.0e6);
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    int which;

    watchdog_ns = 1.2e7;
    load_case("workload");

    // all three together at power-up
    fork
      reset_at(0, 0.0);
      reset_at(1, 0.0);
      reset_at(2, 0.0);
    join
    resets_done = 1'b1;
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "reset commit");
    ahb_check(REG_THRESHOLDS, THRESHOLDS_RESET);
    check_alive(1'b1);
    note("power-up at minimum lengths done");

    // from random states of traffic, each alone and all together
    for (int trial = 0; trial < 8; trial++) begin
      which = trial % 4;
      queue_sweep(CELLS, 1'b1, 1'b0);
      queue_sweep(CELLS, 1'b1, 1'b0);
      wait_cycles($urandom_range(1, 2500));
      if (which == 3) begin
        fork
          reset_at(0, $urandom_range(0, 40));
          reset_at(1, $urandom_range(0, 40));
          reset_at(2, $urandom_range(0, 40));
        join
      end else begin
        reset_at(which, 0.0);
      end
      if (which == 1 || which == 3) begin
        ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "reset commit");
        committed = {32'h0, 32'h0, THRESHOLDS_RESET};
      end
      check_alive(which == 0 || which == 3);
    end

    note("resets from random states done");

    // hresetn in each clk cycle of a commit: the core ends with the reset configuration
    commit_case_config(0);
    quiet_sweeps(3);
    wait_vid_idle(1.0e6);
    for (int offset = 0; offset < 24; offset++) begin
      commit_config(case_config[0], case_config[1], case_config[2], 1'b0);
      reset_at(1, offset * clk_period_ns);
      ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit after hresetn");
      committed = {32'h0, 32'h0, THRESHOLDS_RESET};
      ahb_check(REG_CODE_LO, 32'h0);
      ahb_check(REG_THRESHOLDS, THRESHOLDS_RESET);
      // The ridged sweeps move, so the median of three never holds a ridge.
      queue_sweep(10, 1'b1, 1'b0);
      queue_lone_sof();
      queue_case_sweep(4 + offset % 8, 1'b0);
      wait_rx_idle(1.0e6);
      ahb_wait(REG_STATUS, 32'h1 << STATUS_SHORT, 32'h1 << STATUS_SHORT, 20000.0, "short status after hresetn");
      clear_status();
    end
    wait_vid_idle(1.0e6);

    note("hresetn across a commit done");

    // rst_n in each clk cycle of a commit of the reset configuration
    for (int offset = 0; offset < 24; offset++) begin
      commit_case_config(0);
      commit_config(32'h0, 32'h0, THRESHOLDS_RESET, 1'b0);
      reset_at(0, offset * clk_period_ns);
      ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit after rst_n");
      queue_sweep(10, 1'b1, 1'b0);
      queue_lone_sof();
      quiet_sweeps(2);
      queue_case_sweep(4, 1'b0);
      wait_vid_idle(1.0e6);
      ahb_wait(REG_STATUS, 32'h1 << STATUS_SHORT, 32'h1 << STATUS_SHORT, 20000.0, "short status after rst_n");
      clear_status();
    end

    note("rst_n across a commit done");

    // rst_n in each clk cycle of a commit of the case configuration, which the core must replay
    for (int offset = 0; offset < 24; offset += 3) begin
      commit_config(case_config[0], case_config[1], case_config[2], 1'b0);
      reset_at(0, offset * clk_period_ns);
      ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit after rst_n");
      ahb_check(REG_CODE_LO, case_config[0]);
      ahb_check(REG_CODE_HI, case_config[1]);
      ahb_check(REG_THRESHOLDS, case_config[2]);
      commit_default_config();
    end
    commit_config(case_config[0], case_config[1], case_config[2], 1'b0);
    reset_at(0, 11 * clk_period_ns);
    play_case(0, 3, 1'b1);
    wait_vid_idle(3.0e6);
  endtask

  // COMMIT DURING A SWEEP HEADER
  // The commit replaces the case configuration by another code with detection off.
  // The sweep must come out either as the model's (old set) or as its own samples
  // (new set), never from a mixture of the two.
  task automatic run_commit_header();
    int offsets[$];
    int old_wins = 0;
    int new_wins = 0;
    int alternatives_seen;

    watchdog_ns = 8.0e6;
    load_case("workload");
    reset_all();
    offsets = '{-2, 0, 1, 2, 3, 5, 8};
    foreach (offsets[trial]) begin
      reset_core(6);
      commit_case_config(0);
      play_case(0, 2, 1'b1);
      wait_rx_idle(1.0e6);
      ahb_write(REG_CODE_LO, ~case_config[0]);
      ahb_write(REG_CODE_HI, ~case_config[1]);
      ahb_write(REG_THRESHOLDS, {16'hFFFF, case_config[2][15:0]});
      alternatives_seen = alternative_sweeps;
      if (offsets[trial] < 0) begin
        queue_case_sweep(3, 1'b1, -1);
        wait_cycles(-offsets[trial]);
        ahb_write(REG_COMMIT, 32'h1);
      end else begin
        ahb_write(REG_COMMIT, 32'h1);
        wait_cycles(offsets[trial]);
        queue_case_sweep(3, 1'b1, -1);
      end
      committed = {~case_config[0], ~case_config[1], 16'hFFFF, case_config[2][15:0]};
      wait_vid_idle(3.0e6);
      if (alternative_sweeps > alternatives_seen) begin
        new_wins++;
      end else begin
        old_wins++;
      end
    end
    $display("commit against header: old set %0d times, new set %0d times", old_wins, new_wins);

    // the first real code at a sweep's start with the sweeps back to back
    run_part("restart_in_stream");
  endtask

  // HISTORY RESTART
  // Each sweep of the run is noted with the set it used: 0 the reset code, 1 the real
  // code it was sent with, 3 a real code with the reset thresholds as copied by the
  // slave's own commit after hresetn, and 2 (0 or 1) or 4 (3 or 1) where a commit or
  // hresetn met its sof. ACTIVITY and the sweeps on vid must fit exactly one outcome.
  // The gap before each sof lets the detector finish the sweep before (about 36 us).
  localparam int RESTART_GAP = 4000;
  localparam real RESTART_SOF_DELAY_NS = 150.0;
  localparam int RESTART_RESTORE_WAIT = 4;
  localparam int RESTART_COPY_CYCLES = 3;     // writes the slave's own commit carries

  int run_codes[$];
  int run_first_sof = 0;
  string run_notes[int];

  task automatic queue_restart_sweep(int sweep, int code, int gap, int alternative = -2);
    int first;
    first = rx_queue.size();
    queue_case_sweep(sweep, 1'b1, alternative);
    rx_queue[first].gap = gap;
    run_codes.push_back(code);
  endtask

  task automatic wait_ready(real limit_ns);
    real start = $realtime;
    while (rx_ready !== 1'b1) begin
      @(negedge clk);
      if ($realtime - start > limit_ns) begin
        fail("rx_ready stays low between sweeps");
        return;
      end
    end
  endtask

  // The clk cycle of the sof of the run's sweep, once it has been taken.
  task automatic sof_cycle(int index, output longint cycle);
    while (sweep_start_cycles.size() <= run_first_sof + index) begin
      @(negedge clk);
    end
    cycle = sweep_start_cycles[run_first_sof + index];
  endtask

  // DETECTOR SWEEPS IN ACTIVITY
  // With a gap before every sof the detector waits between sweeps, so each sweep is a
  // run of bit 8. Bit 9 as last read before the run tells whether detection is on for
  // that sweep, because a restart is taken before the header of its sweep.
  bit restart_watched = 1'b1;
  bit watching = 1'b0;
  bit watcher_running = 1'b0;
  bit watch_gap = 1'b0;
  bit watch_history = 1'b0;
  bit detection_seen[$];

  task automatic watch_detector();
    logic [31:0] value;
    watcher_running = 1'b1;
    while (watching) begin
      ahb_read(REG_ACTIVITY, value);
      if (watching) begin
        if (!value[8]) begin
          watch_gap = 1'b1;
          watch_history = value[9];
        end else if (watch_gap) begin
          detection_seen.push_back(watch_history);
          watch_gap = 1'b0;
        end
      end
      @(negedge hclk);
    end
    watcher_running = 1'b0;
  endtask

  task automatic start_watch();
    watching = 1'b1;
    fork
      watch_detector();
    join_none
  endtask

  task automatic stop_watch();
    watching = 1'b0;
    while (watcher_running) begin
      @(negedge hclk);
    end
  endtask

  function automatic void predict_detection(int codes[$], ref bit on[$]);
    int count;
    bit real_last;
    count = 0;
    real_last = 1'b0;
    on.delete();
    foreach (codes[i]) begin
      if (codes[i] != 0 && !real_last) begin
        count = 0;
      end
      on.push_back(count == 3);
      if (count < 3) begin
        count++;
      end
      real_last = (codes[i] != 0);
    end
  endfunction

  function automatic string code_text(int code);
    if (code == 1) begin
      return "under the real code";
    end
    if (code == 3) begin
      return "under the restored code with the reset thresholds, from the slave's own commit";
    end
    return "under the reset code";
  endfunction

  function automatic string bits_text(bit values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, values[i] ? "1" : "0"};
    end
    return text;
  endfunction

  // hresetn alone while sweep first is in the unit, with the configuration restored
  // at once, its first write restore_wait hclk cycles after hresetn ends. The sof of
  // the next sweep is offered sof_delay_ns after hresetn ends, so that it may fall
  // between the slave's own commit and the restored commit.
  task automatic restart_hresetn(int first, int restore_wait, real sof_delay_ns);
    longint release_cycle;
    longint release_edge;
    longint restored;
    longint sof;
    longint next_sof;
    int index;
    bit queued;
    realtime release_ns;
    logic [31:0] restore[3];
    logic [31:0] unused;
    bit error;
    int landed[4];
    logic [95:0] copy;
    logic [95:0] restore_set;

    restore = '{case_config[3 * first], case_config[3 * first + 1], case_config[3 * first + 2]};
    queue_restart_sweep(first, 1, RESTART_GAP);
    wait_rx_idle(3.0e6);
    wait_cycles(RESTART_GAP);
    wait_ready(3.0e6);
    stop_watch();
    reset_ahb(3);
    release_cycle = clk_cycles;
    release_edge = hclk_cycles;
    release_ns = $realtime;
    queued = 1'b0;
    index = run_codes.size();
    fork
      begin
        #(sof_delay_ns);
        queue_restart_sweep(first + 1, 2, 0, -1);
        queued = 1'b1;
      end
    join_none
    repeat (restore_wait) begin
      @(posedge hclk);
    end

    // Each write lands at the hclk edge that ends its data phase, counted from the
    // edge that released hresetn.
    ahb_transfer(1'b1, REG_CODE_LO, restore[0], 3'b010, 1'b1, unused, error);
    landed[0] = int'(hclk_cycles + 1 - release_edge);
    ahb_write(REG_CODE_HI, restore[1]);
    landed[1] = int'(hclk_cycles + 1 - release_edge);
    ahb_write(REG_THRESHOLDS, restore[2]);
    landed[2] = int'(hclk_cycles + 1 - release_edge);
    ahb_write(REG_COMMIT, 32'h1);
    landed[3] = int'(hclk_cycles + 1 - release_edge);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "restored commit");
    restored = clk_cycles;
    restore_set = {restore[0], restore[1], restore[2]};
    committed = restore_set;
    wait (queued);

    // the set that the slave's own commit copies in the fourth hclk cycle
    copy = {32'h0, 32'h0, THRESHOLDS_RESET};
    for (int field = 0; field < 3; field++) begin
      if (landed[field] <= RESTART_COPY_CYCLES) begin
        copy[95 - 32 * field -: 32] = restore[field];
      end
    end
    checks++;
    if (landed[3] <= RESTART_COPY_CYCLES) begin
      fail("the restore's COMMIT write falls in the slave's own commit, which this run does not cover");
    end

    // The first reads after hresetn show the register's reset value.
    while ($realtime - release_ns < 1000.0) begin
      @(negedge hclk);
    end
    start_watch();
    for (int sweep = first + 2; sweep <= first + 5; sweep++) begin
      queue_restart_sweep(sweep, 1, RESTART_GAP, (sweep < first + 5) ? -1 : -2);
    end

    // A sof before the own commit completes keeps the held set, the restored values.
    sof_cycle(index, sof);
    sof_cycle(index + 1, next_sof);
    if (sof >= restored || copy == restore_set) begin
      run_codes[index] = 1;
    end else if (copy == {32'h0, 32'h0, THRESHOLDS_RESET}) begin
      run_codes[index] = 2;
    end else if (copy[31:0] == THRESHOLDS_RESET && copy[95:64] == restore[0] && (copy[63:32] == 32'h0 || copy[63:32] == restore[1])) begin
      run_codes[index] = 4;
    end else begin
      fail($sformatf("the slave's own commit copies %024h, a set the case does not cover", copy));
    end
    checks++;
    if (next_sof < restored) begin
      fail($sformatf("sweep %0d taken before the restored commit had completed", index + 1));
    end
    run_notes[index] = $sformatf("hresetn, restore landed at hclk edges %0d %0d %0d %0d after it, own commit copies %024h: sof %0d cycles after hresetn ended, COMMIT read 0 after %0d",
                                 landed[0], landed[1], landed[2], landed[3], copy, sof - release_cycle, restored - release_cycle);
  endtask

  // A sweep from the reset code, and a commit of the first code that meets the sof of
  // the next one. The commit is written offset cycles before the sof is offered, or
  // after it for a negative offset, or completes before it with after_done set.
  task automatic restart_trial(int offset, bit after_done = 1'b0);
    longint written;
    longint done;
    longint sof;
    longint next_sof;
    int index;

    wait_rx_idle(3.0e6);
    commit_default_config();
    queue_restart_sweep(23, 0, RESTART_GAP);
    wait_rx_idle(3.0e6);
    ahb_write(REG_CODE_LO, case_config[3 * 24]);
    ahb_write(REG_CODE_HI, case_config[3 * 24 + 1]);
    ahb_write(REG_THRESHOLDS, case_config[3 * 24 + 2]);
    wait_cycles(RESTART_GAP);
    wait_ready(3.0e6);
    index = run_codes.size();
    if (offset < 0) begin
      queue_restart_sweep(24, 2, 0);
      wait_cycles(-offset);
      written = clk_cycles;
      ahb_write(REG_COMMIT, 32'h1);
    end else begin
      written = clk_cycles;
      ahb_write(REG_COMMIT, 32'h1);
      if (after_done) begin
        ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit before a sweep's start");
        done = clk_cycles;
      end
      wait_cycles(offset);
      queue_restart_sweep(24, 2, 0);
    end
    committed = {case_config[3 * 24], case_config[3 * 24 + 1], case_config[3 * 24 + 2]};
    if (!after_done) begin
      ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit at a sweep's start");
      done = clk_cycles;
    end
    for (int sweep = 25; sweep <= 28; sweep++) begin
      queue_restart_sweep(sweep, 1, RESTART_GAP, (sweep == 27) ? -1 : -2);
    end

    sof_cycle(index, sof);
    sof_cycle(index + 1, next_sof);
    if (sof < written) begin
      run_codes[index] = 0;
    end else if (sof >= done) begin
      run_codes[index] = 1;
    end
    checks++;
    if (next_sof < done) begin
      fail("sweep after the commit taken before COMMIT read 0");
    end
    run_notes[index] = $sformatf("commit offset %0d: sof %0d cycles after the COMMIT write began, COMMIT read 0 after %0d",
                                 offset, sof - written, done - written);
  endtask

  // The sweeps on vid that differ from an outcome. A sweep is excised exactly where
  // detection is on under the real code it was sent with, and then only inside the
  // ridge intervals, which stay clear of the targets.
  function automatic void vid_misfits(int codes[$], bit on[$], ref string misfits[$]);
    misfits.delete();
    if (vid_summaries.size() != codes.size()) begin
      misfits.push_back($sformatf("%0d sweeps on vid, %0d sent", vid_summaries.size(), codes.size()));
      return;
    end
    foreach (vid_summaries[i]) begin
      vid_summary_t seen;
      seen = vid_summaries[i];
      if (on[i] && codes[i] == 1) begin
        if (seen.record < 0 || !case_record[16 * seen.record + 4][31]) begin
          misfits.push_back($sformatf("sweep %0d: detection on, but the case has no ridge interval for it", i));
        end else if (!seen.first || seen.in_ridges == 0 || seen.elsewhere != 0) begin
          misfits.push_back($sformatf("sweep %0d (case sweep %0d), detection on under a real code, not excised as the model: %0d samples changed in its ridges, %0d elsewhere",
                                      i, seen.record, seen.in_ridges, seen.elsewhere));
        end
      end else if (seen.in_ridges != 0 || seen.elsewhere != 0) begin
        misfits.push_back($sformatf("sweep %0d (case sweep %0d) should pass unchanged: %0d samples changed in its ridges, %0d elsewhere",
                                    i, seen.record, seen.in_ridges, seen.elsewhere));
      end
    end
  endfunction

  task automatic check_restart_outcomes();
    int either[$];
    int codes[$];
    int chosen[$];
    int first_detection[$];
    int detection_fits;
    int fits;
    string misfits[$];
    bit on[$];

    checks++;
    if (restart_watched && detection_seen.size() != run_codes.size()) begin
      fail($sformatf("ACTIVITY showed the detector begin %0d sweeps, %0d were sent", detection_seen.size(), run_codes.size()));
    end
    foreach (run_codes[i]) begin
      if (run_codes[i] == 2 || run_codes[i] == 4) begin
        either.push_back(i);
      end
    end

    // every allowed outcome against ACTIVITY bit 9 and the sweeps on vid
    detection_fits = 0;
    fits = 0;
    chosen = run_codes;
    for (int mask = 0; mask < (1 << either.size()); mask++) begin
      bit same;
      codes = run_codes;
      foreach (either[j]) begin
        codes[either[j]] = ((mask >> j) & 1) ? 1 : ((run_codes[either[j]] == 2) ? 0 : 3);
      end
      predict_detection(codes, on);
      same = (on.size() == detection_seen.size()) || !restart_watched;
      foreach (on[i]) begin
        if (same && restart_watched && on[i] != detection_seen[i]) begin
          same = 1'b0;
        end
      end
      if (!same) begin
        continue;
      end
      if (detection_fits == 0) begin
        first_detection = codes;
      end
      detection_fits++;
      vid_misfits(codes, on, misfits);
      if (misfits.size() == 0) begin
        fits++;
        chosen = codes;
      end
    end

    // With no fit, vid is judged against the first outcome that fits ACTIVITY, or else
    // against the one with every meeting under the real code.
    checks++;
    if (fits == 0) begin
      if (detection_fits == 0) begin
        foreach (either[j]) begin
          chosen[either[j]] = 1;
        end
        predict_detection(chosen, on);
        fail($sformatf("ACTIVITY bit 9 before each sweep %s fits no allowed outcome, the first of them %s",
                       bits_text(detection_seen), bits_text(on)));
      end else begin
        chosen = first_detection;
        predict_detection(chosen, on);
        fail($sformatf("ACTIVITY fits %0d allowed outcomes, and vid fits none of them", detection_fits));
      end
      vid_misfits(chosen, on, misfits);
      foreach (misfits[i]) begin
        fail(misfits[i]);
      end
    end else if (fits > 1) begin
      fail($sformatf("ACTIVITY and vid fit %0d allowed outcomes (1 expected)", fits));
    end
    if (restart_watched) begin
      $display("detection on for each sweep, from ACTIVITY: %s", bits_text(detection_seen));
      $display("allowed outcomes: %0d fit ACTIVITY, %0d of them fit vid", detection_fits, fits);
    end else begin
      predict_detection(chosen, on);
      $display("detection on for each sweep, from the outcome that fits vid: %s", bits_text(on));
      $display("allowed outcomes: %0d, %0d of them fit vid", detection_fits, fits);
    end
    foreach (either[j]) begin
      $display("sweep %0d, %s: %s", either[j], run_notes[either[j]], code_text(chosen[either[j]]));
    end
    foreach (run_notes[index]) begin
      if (run_codes[index] != 2 && run_codes[index] != 4) begin
        $display("sweep %0d, %s: %s, as bound by the times", index, run_notes[index], code_text(run_codes[index]));
      end
    end
  endtask

  task automatic run_history_restart();
    int offsets[$];

    watchdog_ns = 3.0e7;
    load_case("restart");
    reset_all();
    run_codes.delete();
    detection_seen.delete();
    watch_gap = 1'b0;
    run_first_sof = sweep_start_cycles.size();
    start_watch();

    // the reset configuration, then the first real code
    for (int sweep = 0; sweep <= 2; sweep++) begin
      queue_restart_sweep(sweep, 0, RESTART_GAP);
    end
    wait_rx_idle(3.0e6);
    commit_case_config(3);
    for (int sweep = 3; sweep <= 6; sweep++) begin
      queue_restart_sweep(sweep, 1, RESTART_GAP);
    end

    // a second code, a threshold-only commit and the same values again
    wait_rx_idle(3.0e6);
    commit_case_config(7);
    queue_restart_sweep(7, 1, RESTART_GAP);
    queue_restart_sweep(8, 1, RESTART_GAP);
    wait_rx_idle(3.0e6);
    commit_case_config(9);
    queue_restart_sweep(9, 1, RESTART_GAP);
    wait_rx_idle(3.0e6);
    commit_case_config(10);
    queue_restart_sweep(10, 1, RESTART_GAP);

    // hresetn alone, the restore written first in the first cycle after it and then a
    // few cycles later. The slave's own commit starts a few hclk cycles after hresetn,
    // so the sof offered then meets it.
    restart_hresetn(11, 0, RESTART_SOF_DELAY_NS);
    restart_hresetn(17, RESTART_RESTORE_WAIT, RESTART_SOF_DELAY_NS);

    // a commit of the first code around the sof of a sweep after the reset code, and
    // one that has completed before it
    offsets = '{-3, 0, 4, 8, 12};
    foreach (offsets[i]) begin
      restart_trial(offsets[i]);
    end
    restart_trial(0, 1'b1);
    wait_vid_idle(1.0e7);
    stop_watch();
    check_restart_outcomes();
    ahb_wait(REG_SWEEPS, 32'hFFFF, run_codes.size(), 20000.0, "SWEEPS");
    ahb_check(REG_STATUS, 32'h0, 32'hF);
  endtask

  // HRESETN ALONE WITHOUT A MEETING
  // hresetn alone after sweep first - 1 has been taken, with no sof offered until the
  // restore's COMMIT reads 0. The slave's own commit of its reset values is taken by no
  // sweep, so nothing restarts.
  task automatic hresetn_quiet(int first);
    longint release_cycle;
    realtime release_ns;
    longint restored;
    int index;

    wait_rx_idle(3.0e6);
    stop_watch();
    reset_ahb(3);
    release_cycle = clk_cycles;
    release_ns = $realtime;
    index = run_codes.size();

    ahb_check(REG_CODE_LO, 32'h0);
    ahb_check(REG_CODE_HI, 32'h0);
    ahb_check(REG_THRESHOLDS, THRESHOLDS_RESET);
    ahb_check(REG_IRQ_ENABLE, 32'h0);
    ahb_check(REG_STATUS, 32'h0, 32'h1F);
    expect_equal("irq after hresetn", {31'h0, irq}, 32'h0);
    commit_case_config(first);
    restored = clk_cycles;
    checks++;
    if (sweep_start_cycles.size() != run_first_sof + index) begin
      fail("a sof was taken between hresetn and the restored commit");
    end

    while ($realtime - release_ns < 1000.0) begin
      @(negedge hclk);
    end
    start_watch();
    queue_restart_sweep(first, 1, RESTART_GAP);
    run_notes[index] = $sformatf("hresetn with no sof until the restore's COMMIT read 0, %0d cycles after hresetn ended",
                                 restored - release_cycle);
  endtask

  // hresetn alone with CODE_LO and then COMMIT written back to back from the first cycle
  // after it, both inside the cycles that the slave's own commit copies, and CODE_HI and
  // THRESHOLDS after them. The own commit may take the COMMIT write or leave it queued,
  // so the first sweep after COMMIT reads 0 runs under the copied set or the restored
  // one. A commit of the restored set follows that sweep's sof.
  task automatic hresetn_early_commit(int first);
    longint release_edge;
    longint release_cycle;
    realtime release_ns;
    longint done;
    realtime done_ns;
    longint sof;
    int index;
    int landed[4];
    logic [31:0] restore[3];
    logic [95:0] copy;
    bit writes[$];
    logic [11:0] addresses[$];
    logic [31:0] data[$];
    logic [31:0] read_data[$];
    longint edges[$];

    restore = '{case_config[3 * first], case_config[3 * first + 1], case_config[3 * first + 2]};
    wait_rx_idle(3.0e6);
    stop_watch();
    reset_ahb(3);
    release_edge = hclk_cycles;
    release_cycle = clk_cycles;
    release_ns = $realtime;
    index = run_codes.size();

    writes = '{1'b1, 1'b1, 1'b1, 1'b1};
    addresses = '{REG_CODE_LO, REG_COMMIT, REG_CODE_HI, REG_THRESHOLDS};
    data = '{restore[0], 32'h1, restore[1], restore[2]};
    ahb_pipeline(1'b1, writes, addresses, data, read_data, edges);
    foreach (edges[i]) begin
      landed[i] = int'(edges[i] - release_edge);
    end
    checks++;
    if (landed[0] > RESTART_COPY_CYCLES || landed[1] > RESTART_COPY_CYCLES || landed[2] <= RESTART_COPY_CYCLES) begin
      fail($sformatf("writes after hresetn landed at hclk edges %0d %0d %0d %0d, not around the own commit's copy",
                     landed[0], landed[1], landed[2], landed[3]));
    end
    copy = {restore[0], 32'h0, THRESHOLDS_RESET};
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit written inside the slave's own commit");
    done = clk_cycles;
    done_ns = $realtime;
    committed = {restore[0], restore[1], restore[2]};

    // at most two commits of 1 us each, and the registers as written
    checks++;
    if (done_ns - release_ns > 2000.0) begin
      fail($sformatf("COMMIT read 0 only %0.0f ns after hresetn ended", done_ns - release_ns));
    end
    ahb_check(REG_CODE_LO, restore[0]);
    ahb_check(REG_CODE_HI, restore[1]);
    ahb_check(REG_THRESHOLDS, restore[2]);
    ahb_check(REG_STATUS, 32'h0, 32'h1F);
    expect_equal("irq after hresetn", {31'h0, irq}, 32'h0);
    checks++;
    if (sweep_start_cycles.size() != run_first_sof + index) begin
      fail("a sof was taken before the commit after hresetn had completed");
    end

    while ($realtime - release_ns < 1000.0) begin
      @(negedge hclk);
    end
    start_watch();
    queue_restart_sweep(first, 4, RESTART_GAP, -1);
    sof_cycle(index, sof);
    ahb_write(REG_COMMIT, 32'h1);
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit of the restored set");
    run_notes[index] = $sformatf("hresetn, CODE_LO and COMMIT landed at hclk edges %0d %0d after it, CODE_HI and THRESHOLDS at %0d %0d, own commit copies %024h: COMMIT read 0 after %0d cycles, sof %0d cycles after hresetn ended",
                                 landed[0], landed[1], landed[2], landed[3], copy, done - release_cycle, sof - release_cycle);
  endtask

  task automatic hresetn_without_meeting();
    watchdog_ns = $realtime + 2.0e6;
    load_case("restart");
    reset_all();
    run_codes.delete();
    detection_seen.delete();
    watch_gap = 1'b0;
    run_first_sof = sweep_start_cycles.size();
    start_watch();

    // a history under the raised second code after the core reset, detection on from
    // sweep 16, so the three sweeps before it pass unchanged where the case excised them
    commit_case_config(13);
    for (int sweep = 13; sweep <= 16; sweep++) begin
      queue_restart_sweep(sweep, 1, RESTART_GAP, (sweep < 16) ? -1 : -2);
    end
    hresetn_quiet(17);
    hresetn_early_commit(18);
    queue_restart_sweep(19, 1, RESTART_GAP);
    queue_restart_sweep(20, 1, RESTART_GAP);
    wait_vid_idle(1.0e7);
    stop_watch();
    check_restart_outcomes();
    ahb_wait(REG_SWEEPS, 32'hFFFF, run_codes.size(), 20000.0, "SWEEPS");
    ahb_check(REG_STATUS, 32'h0, 32'hF);
  endtask

  // HISTORY RESTART IN BACK-TO-BACK TRAFFIC
  // Sweeps follow each other with no idle gap, so the detector never waits and ACTIVITY
  // cannot tell the sweeps apart. Each outcome is judged on vid alone. A commit of the
  // first real code meets the sof of sweep: its registers are written while the sweeps
  // before load, and the sof is held only until rx_ready rises, offset cycles after the
  // COMMIT write begins (before it for a negative offset).
  task automatic stream_meeting(int sweep, int offset);
    longint written;
    longint done;
    longint sof;
    int index;

    ahb_write(REG_CODE_LO, case_config[3 * sweep]);
    ahb_write(REG_CODE_HI, case_config[3 * sweep + 1]);
    ahb_write(REG_THRESHOLDS, case_config[3 * sweep + 2]);
    wait_rx_idle(3.0e6);
    wait_ready(3.0e6);
    index = run_codes.size();
    if (offset < 0) begin
      queue_restart_sweep(sweep, 2, 0, -1);
      wait_cycles(-offset);
      written = clk_cycles;
      ahb_write(REG_COMMIT, 32'h1);
    end else begin
      written = clk_cycles;
      ahb_write(REG_COMMIT, 32'h1);
      wait_cycles(offset);
      queue_restart_sweep(sweep, 2, 0, -1);
    end
    committed = {case_config[3 * sweep], case_config[3 * sweep + 1], case_config[3 * sweep + 2]};
    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit at a sweep's start in traffic");
    done = clk_cycles;
    sof_cycle(index, sof);
    if (sof < written) begin
      run_codes[index] = 0;
    end else if (sof >= done) begin
      run_codes[index] = 1;
    end
    run_notes[index] = $sformatf("commit offset %0d in traffic: sof %0d cycles after the COMMIT write began, COMMIT read 0 after %0d",
                                 offset, sof - written, done - written);
  endtask

  // A commit between the sofs of two sweeps in traffic: the sweep before has started, and
  // the next one is offered once COMMIT reads 0, while the sweep before still loads.
  task automatic stream_commit_after(int index, int sweep, bit reset_set);
    longint unused;
    sof_cycle(index, unused);
    if (reset_set) begin
      commit_default_config();
    end else begin
      commit_case_config(sweep);
    end
    checks++;
    if (sweep_start_cycles.size() > run_first_sof + index + 1 || !sweep_open) begin
      fail($sformatf("the commit before sweep %0d did not complete while the sweep before loaded", sweep));
    end
  endtask

  task automatic restart_in_stream();
    watchdog_ns = $realtime + 3.0e6;
    load_case("restart");
    reset_all();
    run_codes.delete();
    detection_seen.delete();
    restart_watched = 1'b0;
    run_first_sof = sweep_start_cycles.size();

    // the reset code, then the first real code at the sof of sweep 3
    for (int sweep = 0; sweep <= 2; sweep++) begin
      queue_restart_sweep(sweep, 0, 0);
    end
    stream_meeting(3, 0);
    for (int sweep = 4; sweep <= 6; sweep++) begin
      queue_restart_sweep(sweep, 1, 0, (sweep == 6) ? -1 : -2);
    end

    // the second code from sweep 7, then the reset code for sweep 23
    stream_commit_after(6, 7, 1'b0);
    queue_restart_sweep(7, 1, 0);
    queue_restart_sweep(8, 1, 0);
    stream_commit_after(8, 23, 1'b1);
    queue_restart_sweep(23, 0, 0);

    // the first code again at the sof of sweep 24
    stream_meeting(24, 6);
    for (int sweep = 25; sweep <= 28; sweep++) begin
      queue_restart_sweep(sweep, 1, 0, (sweep == 27) ? -1 : -2);
    end
    wait_vid_idle(1.0e7);
    check_restart_outcomes();
    ahb_wait(REG_SWEEPS, 32'hFFFF, run_codes.size(), 20000.0, "SWEEPS");
    ahb_check(REG_STATUS, 32'h0, 32'hF);
  endtask

  // BIST IN TRAFFIC
  task automatic run_bist_traffic();
    logic [31:0] value;
    int position;
    int base;

    watchdog_ns = 5.0e6;
    load_case("workload");
    reset_all();
    commit_case_config(0);
    start_polling();

    for (int trial = 0; trial < 3; trial++) begin
      // a request that lands while the third sweep loads
      position = (trial == 0) ? $urandom_range(0, 30) : (trial == 1) ? $urandom_range(200, 800) : $urandom_range(990, 1020);
      base = sweeps_accepted;
      quiet_sweeps(5);
      while (sweeps_accepted < base + 3 || (sweeps_accepted == base + 3 && open_sweep.size() + 60 < position)) begin
        @(negedge clk);
      end
      // The source stops with the request, so that nothing but the cut sweep and
      // the sweeps after BIST reach the history.
      bist_pending = 1'b1;
      ixr_tb_sram_pkg::bist_mode_ns = -1.0;
      bist_request(1'b1);
      rx_queue.delete();
      bist_wait_done(1'b1, 2.0e6);
      check_sweeps_left_before_bist();
      ahb_read(REG_ACTIVITY, value);
      expect_equal("history count after BIST", {31'h0, value[9]}, 32'h0);
      ahb_wait(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_DONE, 20000.0, "BIST done status");
      bist_check_done_holds();
      bist_request(1'b0);
      bist_wait_done(1'b0, 20000.0);
      bist_pending = 1'b0;
      expect_ready_return();
      clear_status();

      // The history has restarted, so even ridged sweeps pass unchanged three times.
      queue_case_sweep(4, 1'b0);
      queue_case_sweep(5, 1'b0);
      queue_case_sweep(6, 1'b0);
      wait_vid_idle(1.0e6);
    end
    // a request while a lane iterates waits until its sweep has left on vid
    play_case(0, 3, 1'b1);
    wait_rx_idle(1.0e6);
    begin
      bit refill_seen;
      real start;
      refill_seen = 1'b0;
      start = $realtime;
      while (!refill_seen && $realtime - start < 2.0e6) begin
        ahb_read(REG_ACTIVITY, value);
        for (int lane = 0; lane < 4; lane++) begin
          if (value[2 * lane +: 2] == 2'd2) begin
            refill_seen = 1'b1;
          end
        end
      end
      if (!refill_seen) begin
        fail("no lane seen in refill");
      end
    end
    bist_pending = 1'b1;
    ixr_tb_sram_pkg::bist_mode_ns = -1.0;
    bist_request(1'b1);
    bist_wait_done(1'b1, 3.0e6);
    expect_equal("vid words left at BIST done", expected_words.size(), 0);
    check_sweeps_left_before_bist();
    bist_check_done_holds();
    bist_request(1'b0);
    bist_wait_done(1'b0, 20000.0);
    bist_pending = 1'b0;
    expect_ready_return();
    quiet_sweeps(2);
    wait_vid_idle(1.0e6);

    if (!bist_seen_running) begin
      fail("ACTIVITY never showed BIST running");
    end
    stop_polling();

    bist_hold_start_scan();
    bist_under_trst();
  endtask

  // Every sweep taken before the hold has left on vid before any SRAM enters BIST.
  task automatic check_sweeps_left_before_bist();
    checks++;
    if (sweep_open) begin
      fail("a sweep taken before the hold is not padded and sent on vid by BIST done");
    end else if (expected_words.size() > 0) begin
      fail($sformatf("%0d vid words still expected at BIST done", expected_words.size()));
    end else if (ixr_tb_sram_pkg::bist_mode_ns < 0.0 || last_vid_ns > ixr_tb_sram_pkg::bist_mode_ns) begin
      fail($sformatf("last vid word at %0.1f ns, BIST mode from %0.1f ns", last_vid_ns, ixr_tb_sram_pkg::bist_mode_ns));
    end
  endtask

  // START OF THE HOLD
  // A sweep is offered in each clk cycle around the start of the hold. A sof taken
  // in the hold's first cycle (rx_ready still high) is the only word taken; its
  // sweep is padded and leaves on vid before BIST starts. A sof offered later is
  // not taken until the request is low.
  task automatic bist_hold_start_scan();
    int taken;
    int first;
    int in_first_cycle = 0;
    int held_off = 0;
    int ahead = 0;

    for (int offset = 10; offset <= 22; offset++) begin
      wait_vid_idle(1.0e6);
      first = words_taken;
      bist_pending = 1'b1;
      ixr_tb_sram_pkg::bist_mode_ns = -1.0;
      fork
        bist_request(1'b1);
        begin
          @(dr_exit);
          repeat (offset) @(negedge clk);
          queue_sweep(CELLS, 1'b1, 1'b1);
        end
      join
      wait_cycles(2 * HOLD_SYNC_CYCLES);
      taken = words_taken - first;
      if (taken > 0) begin
        rx_queue.delete();
      end
      bist_wait_done(1'b1, 2.0e6);
      if (taken > 0) begin
        check_sweeps_left_before_bist();
      end else begin
        expect_equal("words taken during the hold", words_taken - first, 0);
      end
      bist_request(1'b0);
      bist_wait_done(1'b0, 20000.0);
      bist_pending = 1'b0;
      if (taken > 0) begin
        expect_ready_return();
      end
      wait_vid_idle(1.0e6);
      if (taken == 0) begin
        held_off++;
      end else if (taken == 1) begin
        in_first_cycle++;
      end else begin
        ahead++;
      end
      $display("hold start, sof %0d cycles after Exit1-DR: %0d words taken before the hold", offset, taken);
    end
    $display("hold start: %0d sofs before the hold, %0d in its first cycle, %0d held off",
             ahead, in_first_cycle, held_off);
    checks++;
    if (ahead == 0 || in_first_cycle == 0 || held_off == 0) begin
      fail("the offers did not cover the start of the hold");
    end
  endtask

  // trst_n alone during a run: the request falls, the run completes and sets
  // STATUS bit 4, done falls again, and rx_ready returns.
  task automatic bist_under_trst();
    logic [16:0] status;
    wait_vid_idle(1.0e6);
    clear_status();
    bist_pending = 1'b1;
    bist_request(1'b1);
    wait_cycles(600);
    reset_tap(3);
    tap_move(1'b0);
    ahb_wait(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_DONE, 200000.0, "BIST done after trst_n");
    expect_ready_return();
    bist_status(status);
    expect_equal("MBIST_STATUS after trst_n", {15'h0, status}, 32'h0);
    bist_pending = 1'b0;
    quiet_sweeps(2);
    wait_vid_idle(1.0e6);
  endtask

  // PARTS IN A PROCESS OF THEIR OWN
  // The two-state simulator compiles each process into one function, and its compiler
  // takes far longer than in proportion for a larger one, so the later additions to
  // the runs are played here while the main sequence waits.
  string part_name = "";
  event part_start;
  bit part_done = 1'b0;

  task automatic run_part(string name);
    part_name = name;
    part_done = 1'b0;
    -> part_start;
    wait (part_done);
  endtask

  initial begin
    forever begin
      @(part_start);
      case (part_name)
        "read_after_write": check_read_after_write();
        "hresetn_without_meeting": hresetn_without_meeting();
        "restart_in_stream": restart_in_stream();
        default: fail($sformatf("unknown part %s", part_name));
      endcase
      part_done = 1'b1;
    end
  end

  // POWER-ON RESET
  // The resets start high and fall at time zero, so the asynchronous clears act
  // before the first clock edge from any start state.
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    $display("run %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);

    // +assertions_off leaves the design's own assertions out, so that a planted bug
    // must show in the testbench's checks
    if ($test$plusargs("assertions_off")) begin
      $assertoff;
      $display("assertions of the design switched off");
    end

    case (test_name)
      "ahb_tap": run_ahb_tap();
      "policing": run_policing();
      "backpressure": run_backpressure();
      "ridges": run_ridges();
      "workload": run_workload();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "commit_header": run_commit_header();
      "bist_traffic": run_bist_traffic();
      "bist_faults": run_bist_faults();
      "slow_source": run_slow_source();
      "history_restart": run_history_restart();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    report_latency();
    report_windows();
    if (errors == 0 && checks == 0) begin
      fail("no check was made");
    end
    $display("%0d checks, %0d errors, %0d vid sweeps, %0.1f us", checks, errors, vid_sweeps_total, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  // Each run sets its own limit; +watchdog_ns overrides it.
  initial begin
    real limit_override;
    limit_override = 0.0;
    void'($value$plusargs("watchdog_ns=%f", limit_override));
    forever begin
      #1000;
      if ($realtime > ((limit_override > 0.0) ? limit_override : watchdog_ns)) begin
        $display("ERROR at %0.1f ns in %s: watchdog", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
