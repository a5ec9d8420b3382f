Leaky ionogram accumulation of the ECO revision

CTRL.LEAKY in the host register file, a two-flop synchronizer in the
ionogram and the leak term in its adder stage. Written by diff -u from
rtl/ to the changed copy.

--- a/rtl/css_host.sv
+++ b/rtl/css_host.sv
@@ -26,6 +26,7 @@
 
   input  logic        crossing_reset,
   input  logic        sample_running,
+  output logic        leaky,
 
   output logic        request_start,
   output logic [57:0] request,
@@ -224,6 +225,11 @@
         end
       end
     endcase
+
+    // LEAKY stays out of the CTRL slot, whose value the reload sends on
+    if (word == WORD_CTRL) begin
+      read_value[1] = leaky;
+    end
   end
 
   // ===========================================================================
@@ -556,6 +562,17 @@
     end
   end
 
+  // LEAKY is held in the fabric domain only. It is loaded with RUN once the
+  // sample copy has taken the CTRL write, and is synchronized where it is
+  // used, so neither the request nor the reload carries it.
+  always_ff @(posedge copy_clk[SLOT_CTRL] or negedge rst_n) begin
+    if (!rst_n) begin
+      leaky <= 1'b0;
+    end else begin
+      leaky <= !reset_hold && ahb_hwdata[1];
+    end
+  end
+
   always_comb begin
     slot_value                        = '0;
     slot_value[SLOT_RATIO_SEARCH]     = {34'd0, ratio_search};
--- a/rtl/css_ionogram.sv
+++ b/rtl/css_ionogram.sv
@@ -11,6 +11,8 @@
   input  logic                test_en,
   input  logic                run,
   input  logic [7:0]          row_frames,
+  // CTRL.LEAKY from the fabric domain, synchronized here
+  input  logic                leaky,
 
   // Power stream
   input  logic                pw_valid,
@@ -218,9 +220,23 @@
     end
   end
 
-  // Adder stage, kept free of any other logic between its flip-flops
+  // Leaky accumulation
+  logic        leaky_sample;
+  logic [31:0] leak;
+
+  css_sync_ff u_leaky_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (leaky),
+    .q     (leaky_sample)
+  );
+
+  assign leak = leaky_sample ? {3'd0, old_q[31:3]} : 32'd0;
+
+  // Adder stage. The leak is taken off in the same sum as the power, so it
+  // adds one carry-save level to the stage rather than a second carry chain.
   always_ff @(posedge gclk) begin
-    sum_q <= old_q + {8'd0, power_q};
+    sum_q <= old_q + {8'd0, power_q} - leak;
   end
 
   // ---------------------------------------------------------------------------
--- a/rtl/kilmar_css.sv
+++ b/rtl/kilmar_css.sv
@@ -169,6 +169,7 @@
   logic [5:0]            fabric_events;
   logic                  word_valid;
   logic [32:0]           word_data;
+  logic                  leaky;
 
   // Row FIFO
   logic                  row_valid;
@@ -453,6 +454,7 @@
     .test_en     (scan_mode),
     .run         (run),
     .row_frames  (row_frames),
+    .leaky       (leaky),
     .pw_valid    (pw_valid),
     .pw_ctx      (pw_ctx),
     .pw_tag      (pw_tag),
@@ -627,6 +629,7 @@
     .irq            (irq),
     .crossing_reset (fabric_crossing_reset),
     .sample_running (sample_running),
+    .leaky          (leaky),
     .request_start  (request_start),
     .request        (request),
     .request_held   (request_held),
