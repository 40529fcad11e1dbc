diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9175406..e80ef4e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -329,6 +329,126 @@ def check_policing(unit):
     assert unit.records[3].lane.iterations == model.iterations_for(model.DEFAULT_ACCUMULATORS)
 
 
+# HISTORY RESTART
+# A second code of low peak sidelobe (6 of 32) for the change between real codes.
+SECOND_CHIPS = [2, 2, 0, 1, 1, 1, 0, 2, 2, 0, 2, 1, 1, 1, 0, 1,
+                1, 2, 3, 2, 0, 2, 0, 3, 0, 2, 3, 0, 1, 0, 0, 2]
+SECOND_CODE = model.code_from_chips(SECOND_CHIPS)
+
+# At a ridge threshold of 200 the change between the two codes flags sidelobe cells next
+# to every target, so the threshold is set where only the bursts are flagged.
+RESTART_FIRST = model.Config(CODE, target_threshold=1200, ridge_threshold=800)
+RESTART_SECOND = model.Config(SECOND_CODE, target_threshold=1200, ridge_threshold=800)
+RESTART_RAISED = model.Config(SECOND_CODE, target_threshold=1200, ridge_threshold=900)
+RESTART_TARGETS = (180, 520, 860)
+RESTART_SLOTS = (40, 315, 415, 655, 755)
+
+# Sweep numbers of the restart scene
+RESTART_RESET = (0, 1, 2)
+RESTART_HRESETN = (12, 18)
+RESTART_ZERO = 23
+RESTART_TRIAL = (24, 25, 26, 27, 28)
+
+
+def restart_plan():
+    """Configuration and transmitted code of each sweep."""
+    plan = [(model.Config(), CODE_CHIPS)] * 3 + [(RESTART_FIRST, CODE_CHIPS)] * 4
+    plan += [(RESTART_SECOND, SECOND_CHIPS)] * 2 + [(RESTART_RAISED, SECOND_CHIPS)] * 14
+    plan += [(model.Config(), CODE_CHIPS)] + [(RESTART_FIRST, CODE_CHIPS)] * 5
+    return plan
+
+
+def restart(rng):
+    scene = Scene("restart")
+    targets = [(cell, rng.uniform(2500, 4000) * np.exp(1j * rng.uniform(0, 2 * np.pi)))
+               for cell in RESTART_TARGETS]
+
+    # One burst a sweep, cycling over five slots clear of the targets, so that no two
+    # of four sweeps in a row share ridge cells and the median of three stays clean.
+    for number, (config, chips) in enumerate(restart_plan()):
+        x = noise(rng)
+        for cell, amplitude in targets:
+            for k, chip in enumerate(chips):
+                if cell + k < model.CELLS:
+                    x[cell + k] += amplitude * (1j ** chip)
+        start = RESTART_SLOTS[number % len(RESTART_SLOTS)]
+        length = int(rng.integers(24, 41))
+        burst = chirp(rng, start, length, rng.uniform(11000, 17000))
+        scene.add_sweep(quantize(x + burst), config=config, clean=x,
+                        note="code {:x}, burst at {}+{}".format(config.code, start, length))
+    return scene
+
+
+class Release10Unit(model.Unit):
+    """The unit without the restart at the first real code."""
+
+    def _dispatch(self):
+        self.code_real_last = True
+        super()._dispatch()
+
+
+def rerun(records, configs, unit_class=model.Unit):
+    words = []
+    for record in records:
+        words += [(word, int(index == 0)) for index, word in enumerate(model.pack_samples(record.samples))]
+    unit = unit_class()
+    unit.run(words, configs)
+    return unit
+
+
+def near_target(intervals):
+    return any(start <= cell + model.CODE_LENGTH - 1 and cell <= end
+               for start, end in model.widen(intervals) for cell in RESTART_TARGETS)
+
+
+def check_restart(unit):
+    records = unit.records
+    configs = [record.config for record in records]
+    passed = set(RESTART_RESET) | {3, 4, 5} | {RESTART_ZERO} | set(RESTART_TRIAL[:3])
+    assert all(bool(record.lane.intervals) != (record.number in passed) for record in records)
+    assert not any(near_target(record.lane.intervals) for record in records)
+
+    # The 1.0 rule flags every target in the first two sweeps under the real code.
+    old = rerun(records, configs, Release10Unit)
+    for number in (3, 4):
+        assert all(any(start <= cell <= end for start, end in old.records[number].lane.intervals)
+                   for cell in RESTART_TARGETS)
+
+    # The other outcome of each meeting differs only in sweeps that then pass unchanged.
+    def other_outcome(reset_sweep, passing):
+        changed = list(configs)
+        changed[reset_sweep] = model.Config()
+        other = rerun(records, changed)
+        for number, record in enumerate(other.records):
+            own = number in passing
+            expected = model.pack_samples(records[number].samples) if own else records[number].lane.output_words()
+            assert record.lane.output_words() == expected, number
+
+    for number in RESTART_HRESETN:
+        other_outcome(number, range(number, number + 4))
+    other_outcome(RESTART_TRIAL[0], [RESTART_TRIAL[3]])
+
+    # After hresetn the slave's own commit can carry CODE_LO, or CODE_LO and CODE_HI, as
+    # software restored them, with the reset thresholds. The sweep under that set has no
+    # ridge and passes unchanged, and the sweeps after it are as in the case.
+    for number in RESTART_HRESETN:
+        restored = configs[number]
+        for code in (restored.code_lo, restored.code):
+            changed = list(configs)
+            changed[number] = model.Config(code)
+            copied = rerun(records, changed)
+            for later, record in enumerate(copied.records):
+                own = later == number
+                expected = model.pack_samples(records[later].samples) if own else records[later].lane.output_words()
+                assert record.lane.output_words() == expected, (number, later)
+
+    # The trial starts from the reset code, so a replay gives the same output.
+    again = rerun(records + records[RESTART_ZERO:], configs + configs[RESTART_ZERO:])
+    for number in range(RESTART_ZERO, len(records)):
+        assert again.records[number + len(records) - RESTART_ZERO].lane.output_words() == \
+            records[number].lane.output_words(), number
+
+
 # LANE CASES
 
 def lane_cases(rng, accumulators):
@@ -415,7 +535,8 @@ def main():
     os.makedirs(args.out, exist_ok=True)
 
     for build, check, seed in ((workload, check_workload, 1), (ridges, check_ridges, 2),
-                               (policing, check_policing, 3), (slow, check_workload, 6)):
+                               (policing, check_policing, 3), (slow, check_workload, 6),
+                               (restart, check_restart, 7)):
         scene = build(np.random.default_rng(seed))
         unit = scene.run()
         scene.report(unit)
diff --git a/model/ixr_model.py b/model/ixr_model.py
index 46526dc..3d51477 100644
--- a/model/ixr_model.py
+++ b/model/ixr_model.py
@@ -358,6 +358,7 @@ class Unit:
 
     def core_reset(self):
         self.detector = Detector()
+        self.code_real_last = False
         self.sweep_number = 0
         self.loading = None
         self.seen_sof = False
@@ -412,6 +413,12 @@ class Unit:
     def _dispatch(self):
         record = SweepRecord(self.sweep_number, self.loading_config,
                              unpack_samples(self.loading), self.loading_events)
+        # From release 1.1: the first sweep with a code that is not all zeros after a
+        # sweep under the all-zero reset code restarts the history count.
+        code_real = record.config.code != 0
+        if code_real and not self.code_real_last:
+            self.detector.restart()
+        self.code_real_last = code_real
         self.loading = None
         self.sweep_number += 1
         self._process(record)
diff --git a/model/test_model.py b/model/test_model.py
index d010fa2..a696474 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -256,6 +256,19 @@ def test_configuration_per_sweep():
     assert unit.records[1].config.header() == [0x0190012C, 0, 0]
 
 
+def test_restart_after_reset_code():
+    unit = model.Unit()
+    first = model.Config(CODE, 100, 200)
+    second = model.Config(CODE ^ 0x5, 100, 200)
+    configs = [model.Config()] * 3 + [first, first, second, model.Config(CODE ^ 0x5, 100, 300),
+                                      model.Config(), first]
+    counts = []
+    for config in configs:
+        unit.run(sweep_words(1024), config)
+        counts.append(unit.detector.count)
+    assert counts == [1, 2, 3, 1, 2, 3, 3, 3, 1], counts
+
+
 def test_speed():
     rng = np.random.default_rng(3)
     x = rng.integers(-2000, 2000, (2, model.CELLS))
diff --git a/rtl/ixr.sv b/rtl/ixr.sv
index 9831c5c..5b2f349 100644
--- a/rtl/ixr.sv
+++ b/rtl/ixr.sv
@@ -330,6 +330,8 @@ module ixr
   logic       event_headless;
   logic       event_short;
   logic       event_long;
+  logic       history_mark;
+  logic       detector_busy;
 
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
@@ -354,6 +356,7 @@ module ixr
     .down_ready(down_ready_q),
     .released(released),
     .detect_start(detect_start),
+    .detector_busy(detector_busy),
     .out_valid(dispatch_valid),
     .out_lane(dispatch_lane),
     .out_data(dispatch_data),
@@ -362,14 +365,15 @@ module ixr
     .owned(lane_owned),
     .loading(dispatch_loading),
     .busy(dispatch_busy),
+    .history_mark(history_mark),
     .event_headless(event_headless),
     .event_short(event_short),
     .event_long(event_long)
   );
 
   // DETECTOR
+  logic             bist_history_restart;
   logic             history_restart;
-  logic             detector_busy;
   logic             history_full;
   logic             history_bist_mode;
   logic             history_bist_enable;
@@ -378,6 +382,10 @@ module ixr
   logic [31:0]      history_bist_write_data;
   logic [3:0][31:0] history_read;
 
+  // The history count restarts at the end of a BIST run and at the mark of a
+  // sweep with a real code after a sweep under the reset code.
+  assign history_restart = bist_history_restart || history_mark;
+
   ixr_detect u_detect (
     .clk(clk),
     .rst_n(core_rst_n),
@@ -440,7 +448,7 @@ module ixr
     .detector_busy(detector_busy),
     .hold(bist_hold),
     .running(bist_running),
-    .history_restart(history_restart),
+    .history_restart(bist_history_restart),
     .event_done(event_bist_done),
     .lane_start(lane_bist_start),
     .lane_done(bist_done_q),
diff --git a/rtl/ixr_dispatch.sv b/rtl/ixr_dispatch.sv
index 18244db..0f92505 100644
--- a/rtl/ixr_dispatch.sv
+++ b/rtl/ixr_dispatch.sv
@@ -20,6 +20,7 @@ module ixr_dispatch (
   input  logic [3:0]  down_ready,       // registered copies of the lanes' ready
   input  logic [3:0]  released,         // last output word of a lane forwarded
   input  logic        detect_start,     // the detector took the first word of a magnitude stream
+  input  logic        detector_busy,    // the detector works on a sweep (not waiting for a header)
 
   // TO THE LANE DOWN PORTS
   output logic        out_valid,
@@ -32,6 +33,7 @@ module ixr_dispatch (
   output logic [3:0]  owned,
   output logic        loading,
   output logic        busy,
+  output logic        history_mark,     // restart the detector's history count
   output logic        event_headless,
   output logic        event_short,
   output logic        event_long
@@ -206,6 +208,36 @@ module ixr_dispatch (
     end
   end
 
+  // HISTORY RESTART AFTER THE RESET CODE
+  // A sweep dispatched with a code that is not all zeros, right after a sweep
+  // under the all-zero reset code, restarts the detector's history count: the
+  // history then holds no magnitudes compressed under a code that the front end
+  // did not send. The mark is decided when the sweep starts, from the same code
+  // words that the configuration load takes, and is held one deep. The pacing
+  // rule lets a sweep start only once the detector has begun the sweep before
+  // it, so at most one dispatched sweep is ahead of the detector. The detector
+  // takes the mark in a cycle in which it waits for a header, which comes after
+  // the sweep before has advanced the count and before the marked sweep begins.
+  logic code_real;
+  logic code_real_last;                 // the last sweep started with a code that is not all zeros
+  logic restart_mark;
+
+  assign code_real = |{code_hi, code_lo};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      code_real_last <= 1'b0;
+      restart_mark <= 1'b0;
+    end else if (start) begin
+      code_real_last <= code_real;
+      restart_mark <= code_real && !code_real_last;
+    end else if (!detector_busy) begin
+      restart_mark <= 1'b0;
+    end
+  end
+
+  assign history_mark = restart_mark && !detector_busy;
+
   // OUTPUT
   assign out_valid = send;
   assign out_lane = (state == IDLE) ? next_lane : lane;
@@ -281,4 +313,7 @@ module ixr_dispatch (
   start_check: assert property (@(posedge clk) disable iff (!rst_n) start |-> (lane_free[next_lane] && !detect_pending))
     else $error("sweep started on a busy lane or ahead of the detector");
 
+  mark_check: assert property (@(posedge clk) disable iff (!rst_n) start |-> !restart_mark)
+    else $error("sweep started while the mark of the sweep before was not taken");
+
 endmodule
diff --git a/scripts/write_designs.py b/scripts/write_designs.py
index 4c19558..1786dba 100755
--- a/scripts/write_designs.py
+++ b/scripts/write_designs.py
@@ -21,6 +21,7 @@ RUNS = [
     "+test=ahb_tap",
     "+test=slow_source",
     "+test=bist_faults",
+    "+test=history_restart",
 ]
 BENCH_TOP = "ixr_tb"
 BENCH_FILE = "tb/ixr_tb.sv"
diff --git a/tb/ixr_tb.sv b/tb/ixr_tb.sv
index 5c896f6..410e57c 100644
--- a/tb/ixr_tb.sv
+++ b/tb/ixr_tb.sv
@@ -178,6 +178,12 @@ module ixr_tb;
     clk_cycles <= clk_cycles + 1;
   end
 
+  longint hclk_cycles = 0;
+
+  always @(posedge hclk) begin
+    hclk_cycles <= hclk_cycles + 1;
+  end
+
   // RESET CONDITIONS AT THE PORTS
   // A port must accept nothing while the logic behind it is in reset.
   always @(negedge clk) begin
@@ -344,6 +350,36 @@ module ixr_tb;
   string first_mismatch = "";
   int alternative_sweeps = 0;
 
+  // SWEEP SUMMARIES
+  // Each sweep on vid against its own input: the samples changed inside and outside
+  // the widened intervals of its case record, and the expected forms it matched.
+  typedef struct {
+    int record;     // -1 for the bench's own sweeps
+    int in_ridges;
+    int elsewhere;
+    bit first;
+    bit other;
+  } vid_summary_t;
+
+  logic [31:0] expected_input[$];
+  int expected_records[$];
+  vid_summary_t vid_summary;
+  vid_summary_t vid_summaries[$];
+
+  function automatic bit widened_sample(int record, int sample);
+    if (record < 0) begin
+      return 1'b0;
+    end
+    for (int i = 0; i < int'(case_record[16 * record + 3]) && i < MAX_INTERVALS; i++) begin
+      logic [31:0] word;
+      word = case_record[16 * record + 4 + i];
+      if (word[31] && sample >= int'(word[9:0]) && sample <= int'(word[25:16]) + CODE_LENGTH - 1) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // SAMPLE PATH LATENCY
   // Every accepted sample is followed to the write that stores it in its lane's
   // measured SRAM, from the edge that takes it at rx to the edge of that write. A
@@ -630,7 +666,9 @@ module ixr_tb;
     for (int i = 0; i < CELLS; i++) begin
       expected_words.push_back(sweep_word(open_source, i));
       expected_other.push_back(sweep_word(open_alternative == -2 ? open_source : open_alternative, i));
+      expected_input.push_back(open_sweep[i]);
     end
+    expected_records.push_back(open_source < 0 ? -1 : open_source / CELLS);
     open_sweep.delete();
     sweep_open = 1'b0;
     follow_end();
@@ -771,7 +809,18 @@ module ixr_tb;
     checks++;
     if (vid_index == 0) begin
       vid_start_cycles.push_back(clk_cycles);
+      vid_summary.record = expected_records.pop_front();
+      vid_summary.in_ridges = 0;
+      vid_summary.elsewhere = 0;
     end
+    if (data !== expected_input[0]) begin
+      if (widened_sample(vid_summary.record, vid_index)) begin
+        vid_summary.in_ridges++;
+      end else begin
+        vid_summary.elsewhere++;
+      end
+    end
+    void'(expected_input.pop_front());
     if (sof !== (vid_index == 0)) begin
       fail($sformatf("vid sweep %0d word %0d: vid_sof %0b", vid_sweeps, vid_index, sof));
     end
@@ -793,6 +842,9 @@ module ixr_tb;
       if (match_other && !match_first) begin
         alternative_sweeps++;
       end
+      vid_summary.first = match_first;
+      vid_summary.other = match_other;
+      vid_summaries.push_back(vid_summary);
       match_first = 1'b1;
       match_other = 1'b1;
       vid_index = 0;
@@ -814,6 +866,9 @@ module ixr_tb;
     sweep_open = 1'b0;
     expected_words.delete();
     expected_other.delete();
+    expected_input.delete();
+    expected_records.delete();
+    vid_summaries.delete();
     vid_index = 0;
     vid_sweeps = 0;
     match_first = 1'b1;
@@ -2256,6 +2311,453 @@ module ixr_tb;
     $display("commit against header: old set %0d times, new set %0d times", old_wins, new_wins);
   endtask
 
+  // HISTORY RESTART
+  // Each sweep of the run is noted with the set it used: 0 the reset code, 1 the real
+  // code it was sent with, 3 a real code with the reset thresholds as copied by the
+  // slave's own commit after hresetn, and 2 (0 or 1) or 4 (3 or 1) where a commit or
+  // hresetn met its sof. ACTIVITY and the sweeps on vid must fit exactly one outcome.
+  // The gap before each sof lets the detector finish the sweep before (about 36 us).
+  localparam int RESTART_GAP = 4000;
+  localparam real RESTART_SOF_DELAY_NS = 150.0;
+  localparam int RESTART_RESTORE_WAIT = 4;
+  localparam int RESTART_COPY_CYCLES = 3;     // writes the slave's own commit carries
+
+  int run_codes[$];
+  int run_first_sof = 0;
+  string run_notes[int];
+
+  task automatic queue_restart_sweep(int sweep, int code, int gap, int alternative = -2);
+    int first;
+    first = rx_queue.size();
+    queue_case_sweep(sweep, 1'b1, alternative);
+    rx_queue[first].gap = gap;
+    run_codes.push_back(code);
+  endtask
+
+  task automatic wait_ready(real limit_ns);
+    real start = $realtime;
+    while (rx_ready !== 1'b1) begin
+      @(negedge clk);
+      if ($realtime - start > limit_ns) begin
+        fail("rx_ready stays low between sweeps");
+        return;
+      end
+    end
+  endtask
+
+  // The clk cycle of the sof of the run's sweep, once it has been taken.
+  task automatic sof_cycle(int index, output longint cycle);
+    while (sweep_start_cycles.size() <= run_first_sof + index) begin
+      @(negedge clk);
+    end
+    cycle = sweep_start_cycles[run_first_sof + index];
+  endtask
+
+  // DETECTOR SWEEPS IN ACTIVITY
+  // With a gap before every sof the detector waits between sweeps, so each sweep is a
+  // run of bit 8. Bit 9 as last read before the run tells whether detection is on for
+  // that sweep, because a restart is taken before the header of its sweep.
+  bit watching = 1'b0;
+  bit watcher_running = 1'b0;
+  bit watch_gap = 1'b0;
+  bit watch_history = 1'b0;
+  bit detection_seen[$];
+
+  task automatic watch_detector();
+    logic [31:0] value;
+    watcher_running = 1'b1;
+    while (watching) begin
+      ahb_read(REG_ACTIVITY, value);
+      if (watching) begin
+        if (!value[8]) begin
+          watch_gap = 1'b1;
+          watch_history = value[9];
+        end else if (watch_gap) begin
+          detection_seen.push_back(watch_history);
+          watch_gap = 1'b0;
+        end
+      end
+      @(negedge hclk);
+    end
+    watcher_running = 1'b0;
+  endtask
+
+  task automatic start_watch();
+    watching = 1'b1;
+    fork
+      watch_detector();
+    join_none
+  endtask
+
+  task automatic stop_watch();
+    watching = 1'b0;
+    while (watcher_running) begin
+      @(negedge hclk);
+    end
+  endtask
+
+  function automatic void predict_detection(int codes[$], ref bit on[$]);
+    int count;
+    bit real_last;
+    count = 0;
+    real_last = 1'b0;
+    on.delete();
+    foreach (codes[i]) begin
+      if (codes[i] != 0 && !real_last) begin
+        count = 0;
+      end
+      on.push_back(count == 3);
+      if (count < 3) begin
+        count++;
+      end
+      real_last = (codes[i] != 0);
+    end
+  endfunction
+
+  function automatic string code_text(int code);
+    if (code == 1) begin
+      return "first under the real code";
+    end
+    if (code == 3) begin
+      return "under the restored code with the reset thresholds, from the slave's own commit";
+    end
+    return "under the reset code";
+  endfunction
+
+  function automatic string bits_text(bit values[$]);
+    string text;
+    text = "";
+    foreach (values[i]) begin
+      text = {text, values[i] ? "1" : "0"};
+    end
+    return text;
+  endfunction
+
+  // hresetn alone while sweep first is in the unit, with the configuration restored
+  // at once, its first write restore_wait hclk cycles after hresetn ends. The sof of
+  // the next sweep is offered sof_delay_ns after hresetn ends, so that it may fall
+  // between the slave's own commit and the restored commit.
+  task automatic restart_hresetn(int first, int restore_wait, real sof_delay_ns);
+    longint release_cycle;
+    longint release_edge;
+    longint restored;
+    longint sof;
+    longint next_sof;
+    int index;
+    bit queued;
+    realtime release_ns;
+    logic [31:0] restore[3];
+    logic [31:0] unused;
+    bit error;
+    int landed[4];
+    logic [95:0] copy;
+    logic [95:0] restore_set;
+
+    restore = '{case_config[3 * first], case_config[3 * first + 1], case_config[3 * first + 2]};
+    queue_restart_sweep(first, 1, RESTART_GAP);
+    wait_rx_idle(3.0e6);
+    wait_cycles(RESTART_GAP);
+    wait_ready(3.0e6);
+    stop_watch();
+    reset_ahb(3);
+    release_cycle = clk_cycles;
+    release_edge = hclk_cycles;
+    release_ns = $realtime;
+    queued = 1'b0;
+    index = run_codes.size();
+    fork
+      begin
+        #(sof_delay_ns);
+        queue_restart_sweep(first + 1, 2, 0, -1);
+        queued = 1'b1;
+      end
+    join_none
+    repeat (restore_wait) begin
+      @(posedge hclk);
+    end
+
+    // Each write lands at the hclk edge that ends its data phase, counted from the
+    // edge that released hresetn.
+    ahb_transfer(1'b1, REG_CODE_LO, restore[0], 3'b010, 1'b1, unused, error);
+    landed[0] = int'(hclk_cycles + 1 - release_edge);
+    ahb_write(REG_CODE_HI, restore[1]);
+    landed[1] = int'(hclk_cycles + 1 - release_edge);
+    ahb_write(REG_THRESHOLDS, restore[2]);
+    landed[2] = int'(hclk_cycles + 1 - release_edge);
+    ahb_write(REG_COMMIT, 32'h1);
+    landed[3] = int'(hclk_cycles + 1 - release_edge);
+    ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "restored commit");
+    restored = clk_cycles;
+    restore_set = {restore[0], restore[1], restore[2]};
+    committed = restore_set;
+    wait (queued);
+
+    // the set that the slave's own commit copies in the fourth hclk cycle
+    copy = {32'h0, 32'h0, THRESHOLDS_RESET};
+    for (int field = 0; field < 3; field++) begin
+      if (landed[field] <= RESTART_COPY_CYCLES) begin
+        copy[95 - 32 * field -: 32] = restore[field];
+      end
+    end
+    checks++;
+    if (landed[3] <= RESTART_COPY_CYCLES) begin
+      fail("the restore's COMMIT write falls in the slave's own commit, which this run does not cover");
+    end
+
+    // The first reads after hresetn show the register's reset value.
+    while ($realtime - release_ns < 1000.0) begin
+      @(negedge hclk);
+    end
+    start_watch();
+    for (int sweep = first + 2; sweep <= first + 5; sweep++) begin
+      queue_restart_sweep(sweep, 1, RESTART_GAP, (sweep < first + 5) ? -1 : -2);
+    end
+
+    // A sof before the own commit completes keeps the held set, the restored values.
+    sof_cycle(index, sof);
+    sof_cycle(index + 1, next_sof);
+    if (sof >= restored || copy == restore_set) begin
+      run_codes[index] = 1;
+    end else if (copy == {32'h0, 32'h0, THRESHOLDS_RESET}) begin
+      run_codes[index] = 2;
+    end else if (copy[31:0] == THRESHOLDS_RESET && copy[95:64] == restore[0] && (copy[63:32] == 32'h0 || copy[63:32] == restore[1])) begin
+      run_codes[index] = 4;
+    end else begin
+      fail($sformatf("the slave's own commit copies %024h, a set the case does not cover", copy));
+    end
+    checks++;
+    if (next_sof < restored) begin
+      fail($sformatf("sweep %0d taken before the restored commit had completed", index + 1));
+    end
+    run_notes[index] = $sformatf("hresetn, restore landed at hclk edges %0d %0d %0d %0d after it, own commit copies %024h: sof %0d cycles after hresetn ended, COMMIT read 0 after %0d",
+                                 landed[0], landed[1], landed[2], landed[3], copy, sof - release_cycle, restored - release_cycle);
+  endtask
+
+  // A sweep from the reset code, and a commit of the first code that meets the sof of
+  // the next one. The commit is written offset cycles before the sof is offered, or
+  // after it for a negative offset, or completes before it with after_done set.
+  task automatic restart_trial(int offset, bit after_done = 1'b0);
+    longint written;
+    longint done;
+    longint sof;
+    longint next_sof;
+    int index;
+
+    wait_rx_idle(3.0e6);
+    commit_default_config();
+    queue_restart_sweep(23, 0, RESTART_GAP);
+    wait_rx_idle(3.0e6);
+    ahb_write(REG_CODE_LO, case_config[3 * 24]);
+    ahb_write(REG_CODE_HI, case_config[3 * 24 + 1]);
+    ahb_write(REG_THRESHOLDS, case_config[3 * 24 + 2]);
+    wait_cycles(RESTART_GAP);
+    wait_ready(3.0e6);
+    index = run_codes.size();
+    if (offset < 0) begin
+      queue_restart_sweep(24, 2, 0);
+      wait_cycles(-offset);
+      written = clk_cycles;
+      ahb_write(REG_COMMIT, 32'h1);
+    end else begin
+      written = clk_cycles;
+      ahb_write(REG_COMMIT, 32'h1);
+      if (after_done) begin
+        ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit before a sweep's start");
+        done = clk_cycles;
+      end
+      wait_cycles(offset);
+      queue_restart_sweep(24, 2, 0);
+    end
+    committed = {case_config[3 * 24], case_config[3 * 24 + 1], case_config[3 * 24 + 2]};
+    if (!after_done) begin
+      ahb_wait(REG_COMMIT, 32'h1, 32'h0, 20000.0, "commit at a sweep's start");
+      done = clk_cycles;
+    end
+    for (int sweep = 25; sweep <= 28; sweep++) begin
+      queue_restart_sweep(sweep, 1, RESTART_GAP, (sweep == 27) ? -1 : -2);
+    end
+
+    sof_cycle(index, sof);
+    sof_cycle(index + 1, next_sof);
+    if (sof < written) begin
+      run_codes[index] = 0;
+    end else if (sof >= done) begin
+      run_codes[index] = 1;
+    end
+    checks++;
+    if (next_sof < done) begin
+      fail("sweep after the commit taken before COMMIT read 0");
+    end
+    run_notes[index] = $sformatf("commit offset %0d: sof %0d cycles after the COMMIT write began, COMMIT read 0 after %0d",
+                                 offset, sof - written, done - written);
+  endtask
+
+  // The sweeps on vid that differ from an outcome. A sweep is excised exactly where
+  // detection is on under the real code it was sent with, and then only inside the
+  // ridge intervals, which stay clear of the targets.
+  function automatic void vid_misfits(int codes[$], bit on[$], ref string misfits[$]);
+    misfits.delete();
+    if (vid_summaries.size() != codes.size()) begin
+      misfits.push_back($sformatf("%0d sweeps on vid, %0d sent", vid_summaries.size(), codes.size()));
+      return;
+    end
+    foreach (vid_summaries[i]) begin
+      vid_summary_t seen;
+      seen = vid_summaries[i];
+      if (on[i] && codes[i] == 1) begin
+        if (seen.record < 0 || !case_record[16 * seen.record + 4][31]) begin
+          misfits.push_back($sformatf("sweep %0d: detection on, but the case has no ridge interval for it", i));
+        end else if (!seen.first || seen.in_ridges == 0 || seen.elsewhere != 0) begin
+          misfits.push_back($sformatf("sweep %0d (case sweep %0d), detection on under a real code, not excised as the model: %0d samples changed in its ridges, %0d elsewhere",
+                                      i, seen.record, seen.in_ridges, seen.elsewhere));
+        end
+      end else if (seen.in_ridges != 0 || seen.elsewhere != 0) begin
+        misfits.push_back($sformatf("sweep %0d (case sweep %0d) should pass unchanged: %0d samples changed in its ridges, %0d elsewhere",
+                                    i, seen.record, seen.in_ridges, seen.elsewhere));
+      end
+    end
+  endfunction
+
+  task automatic check_restart_outcomes();
+    int either[$];
+    int codes[$];
+    int chosen[$];
+    int first_detection[$];
+    int detection_fits;
+    int fits;
+    string misfits[$];
+    bit on[$];
+
+    checks++;
+    if (detection_seen.size() != run_codes.size()) begin
+      fail($sformatf("ACTIVITY showed the detector begin %0d sweeps, %0d were sent", detection_seen.size(), run_codes.size()));
+    end
+    foreach (run_codes[i]) begin
+      if (run_codes[i] == 2 || run_codes[i] == 4) begin
+        either.push_back(i);
+      end
+    end
+
+    // every allowed outcome against ACTIVITY bit 9 and the sweeps on vid
+    detection_fits = 0;
+    fits = 0;
+    chosen = run_codes;
+    for (int mask = 0; mask < (1 << either.size()); mask++) begin
+      bit same;
+      codes = run_codes;
+      foreach (either[j]) begin
+        codes[either[j]] = ((mask >> j) & 1) ? 1 : ((run_codes[either[j]] == 2) ? 0 : 3);
+      end
+      predict_detection(codes, on);
+      same = (on.size() == detection_seen.size());
+      foreach (on[i]) begin
+        if (same && on[i] != detection_seen[i]) begin
+          same = 1'b0;
+        end
+      end
+      if (!same) begin
+        continue;
+      end
+      if (detection_fits == 0) begin
+        first_detection = codes;
+      end
+      detection_fits++;
+      vid_misfits(codes, on, misfits);
+      if (misfits.size() == 0) begin
+        fits++;
+        chosen = codes;
+      end
+    end
+
+    // With no fit, vid is judged against the first outcome that fits ACTIVITY, or else
+    // against the one with every meeting under the real code.
+    checks++;
+    if (fits == 0) begin
+      if (detection_fits == 0) begin
+        foreach (either[j]) begin
+          chosen[either[j]] = 1;
+        end
+        predict_detection(chosen, on);
+        fail($sformatf("ACTIVITY bit 9 before each sweep %s fits no allowed outcome, the first of them %s",
+                       bits_text(detection_seen), bits_text(on)));
+      end else begin
+        chosen = first_detection;
+        predict_detection(chosen, on);
+        fail($sformatf("ACTIVITY fits %0d allowed outcomes, and vid fits none of them", detection_fits));
+      end
+      vid_misfits(chosen, on, misfits);
+      foreach (misfits[i]) begin
+        fail(misfits[i]);
+      end
+    end else if (fits > 1) begin
+      fail($sformatf("ACTIVITY and vid fit %0d allowed outcomes (1 expected)", fits));
+    end
+    $display("detection on for each sweep, from ACTIVITY: %s", bits_text(detection_seen));
+    $display("allowed outcomes: %0d fit ACTIVITY, %0d of them fit vid", detection_fits, fits);
+    foreach (either[j]) begin
+      $display("sweep %0d, %s: %s", either[j], run_notes[either[j]], code_text(chosen[either[j]]));
+    end
+    foreach (run_notes[index]) begin
+      if (run_codes[index] != 2 && run_codes[index] != 4) begin
+        $display("sweep %0d, %s: %s, as bound by the times", index, run_notes[index], code_text(run_codes[index]));
+      end
+    end
+  endtask
+
+  task automatic run_history_restart();
+    int offsets[$];
+
+    watchdog_ns = 3.0e7;
+    load_case("restart");
+    reset_all();
+    run_codes.delete();
+    detection_seen.delete();
+    watch_gap = 1'b0;
+    run_first_sof = sweep_start_cycles.size();
+    start_watch();
+
+    // the reset configuration, then the first real code
+    for (int sweep = 0; sweep <= 2; sweep++) begin
+      queue_restart_sweep(sweep, 0, RESTART_GAP);
+    end
+    wait_rx_idle(3.0e6);
+    commit_case_config(3);
+    for (int sweep = 3; sweep <= 6; sweep++) begin
+      queue_restart_sweep(sweep, 1, RESTART_GAP);
+    end
+
+    // a second code, a threshold-only commit and the same values again
+    wait_rx_idle(3.0e6);
+    commit_case_config(7);
+    queue_restart_sweep(7, 1, RESTART_GAP);
+    queue_restart_sweep(8, 1, RESTART_GAP);
+    wait_rx_idle(3.0e6);
+    commit_case_config(9);
+    queue_restart_sweep(9, 1, RESTART_GAP);
+    wait_rx_idle(3.0e6);
+    commit_case_config(10);
+    queue_restart_sweep(10, 1, RESTART_GAP);
+
+    // hresetn alone, the restore written first in the first cycle after it and then a
+    // few cycles later. The slave's own commit starts a few hclk cycles after hresetn,
+    // so the sof offered then meets it.
+    restart_hresetn(11, 0, RESTART_SOF_DELAY_NS);
+    restart_hresetn(17, RESTART_RESTORE_WAIT, RESTART_SOF_DELAY_NS);
+
+    // a commit of the first code around the sof of a sweep after the reset code, and
+    // one that has completed before it
+    offsets = '{-3, 0, 4, 8, 12};
+    foreach (offsets[i]) begin
+      restart_trial(offsets[i]);
+    end
+    restart_trial(0, 1'b1);
+    wait_vid_idle(1.0e7);
+    stop_watch();
+    check_restart_outcomes();
+    ahb_wait(REG_SWEEPS, 32'hFFFF, run_codes.size(), 20000.0, "SWEEPS");
+    ahb_check(REG_STATUS, 32'h0, 32'hF);
+  endtask
+
   // BIST IN TRAFFIC
   task automatic run_bist_traffic();
     logic [31:0] value;
@@ -2465,6 +2967,7 @@ module ixr_tb;
       "bist_traffic": run_bist_traffic();
       "bist_faults": run_bist_faults();
       "slow_source": run_slow_source();
+      "history_restart": run_history_restart();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 61c123e..e49f9f0 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -42,7 +42,7 @@ File                    Content
 ``<scene>_status.hex``  expected STATUS, SWEEPS, CAP_COUNT and ITERATIONS_LAST after the scene
 ======================  ====================================================================
 
-The configuration of a sweep is committed before its sof is offered. Where it changes, the commit must come after the previous sweep's last sample has been accepted, and the sof waits until COMMIT reads 0. Only the ridges scene changes it (sweep 14 and back at sweep 15, the all-zero code at sweep 18 and a ridge threshold of 40 at sweep 21).
+The configuration of a sweep is committed before its sof is offered. Where it changes, the commit must come after the previous sweep's last sample has been accepted, and the sof waits until COMMIT reads 0. The ridges scene changes it at sweep 14 and back at sweep 15, to the all-zero code at sweep 18 and to a ridge threshold of 40 at sweep 21. The restart scene changes it five times (below). Its sweeps 12, 18 and 24 are also where the testbench lets hresetn or a commit meet a sof, and the generator checks that the other outcome gives the same output except for sweeps that then pass unchanged. At sweeps 12 and 18 it also checks the set that the slave's own commit can copy after hresetn (CODE_LO, or CODE_LO and CODE_HI, as restored, with the reset thresholds): that sweep passes unchanged and every other sweep keeps its output.
 
 Each record in ``_sweeps.hex`` has these words:
 
@@ -81,9 +81,16 @@ Scene          Sweeps   Content
                         words.
 ``slow``       16       As the workload, with 13 ridged sweeps, so that four rounds of the lanes
                         run at full load. The testbench spaces the words (slow source run).
+``restart``    29       Three targets of amplitude 2,500 to 4,000 at cells 180, 520 and 860, and
+                        one chirped burst a sweep in five slots in turn. Sweeps 0 to 2 use the
+                        reset configuration, 3 to 6 the first code, 7 and 8 a second code, 9 to
+                        22 the second code with a ridge threshold of 900, 23 the reset
+                        configuration and 24 to 28 the first code. The front end sends the
+                        first code up to sweep 6 and from sweep 23, the second code in between.
+                        Sweeps 0 to 5 and 23 to 26 pass unchanged under the release 1.1 rule.
 =============  =======  ==========================================================================
 
-Every scene uses the code ``CODE_HI = 323022a4``, ``CODE_LO = 1865e17b`` with a ridge threshold of 200 and a target threshold of 1,200 (THRESHOLDS = ``00c804b0``), except the sweep noted above.
+Every scene uses the code ``CODE_HI = 323022a4``, ``CODE_LO = 1865e17b`` with a ridge threshold of 200 and a target threshold of 1,200 (THRESHOLDS = ``00c804b0``), except the sweeps noted above and the restart scene. The restart scene's first code is the same with a ridge threshold of 800 (``032004b0``), and its second code is ``CODE_HI = 8138c8b9``, ``CODE_LO = 4562854a``. The ridge threshold stays above the difference between the two codes' sidelobes next to the targets, so the code change flags no cell near a target.
 
 Lane cases
 ----------
