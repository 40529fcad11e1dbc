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
