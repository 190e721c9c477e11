diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index c3211c9..a348f2a 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -16,7 +16,7 @@ module apb_registers (
     output logic         pslverr,
 
     // configuration and its change strobe
-    output logic [159:0] configuration,
+    output logic [160:0] configuration,
     output logic         configuration_written,
 
     // accesses answered by the core
@@ -74,6 +74,7 @@ module apb_registers (
 
     // register words, unused bits held at zero
     logic [31:0] register_word [SELECTS];
+    logic        tpc_alternate;
     logic [2:0]  mem_memory;
     logic [63:0] mem_rdata;
 
@@ -124,7 +125,7 @@ module apb_registers (
                 write_decode[SELECT_DROP] = 1'b1;
             end
             12'h014: begin
-                read_value = register_word[SELECT_GUARD];
+                read_value = {15'd0, tpc_alternate, register_word[SELECT_GUARD][15:0]};
                 write_decode[SELECT_GUARD] = 1'b1;
             end
             12'h018: begin
@@ -263,12 +264,27 @@ module apb_registers (
             end
         end
 
+        // Load TPC_ALTERNATE at every edge of the GUARD gate, without a hold
+        // multiplexer, to keep its hold paths short. The gate opens only for
+        // a write in functional mode, and the bit follows pwdata[16] while
+        // test_mode is high.
+        if (index == SELECT_GUARD) begin : g_tpc_alternate
+            always_ff @(posedge register_clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    tpc_alternate <= 1'b0;
+                end else begin
+                    tpc_alternate <= pwdata[16];
+                end
+            end
+        end
+
         assign register_word[index] = word;
     end
 
     assign configuration_written = |write_select[SELECT_DEFAULT_CLAMPS:SELECT_LOOP_GAIN];
 
-    assign configuration = {register_word[SELECT_DEFAULT_CLAMPS][15:0],
+    assign configuration = {tpc_alternate,
+                            register_word[SELECT_DEFAULT_CLAMPS][15:0],
                             register_word[SELECT_DEFAULT_STEPS],
                             register_word[SELECT_DEFAULT_TARGET][15:0],
                             register_word[SELECT_GUARD][15:0],
diff --git a/rtl/config_crossing.sv b/rtl/config_crossing.sv
index 935e3c1..8f7ee63 100644
--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -29,6 +29,7 @@ module config_crossing (
     output logic [15:0]   cfg_default_step_down,
     output logic [7:0]    cfg_default_minimum,
     output logic [7:0]    cfg_default_maximum,
+    output logic          cfg_tpc_alternate,
     output logic          cfg_loaded,
     input  logic          run,
     input  logic          test_active,
@@ -55,7 +56,7 @@ module config_crossing (
     localparam logic [1:0] KIND_WRITE  = 2'd2;
 
     // APB slave and registers
-    logic [159:0] configuration;
+    logic [160:0] configuration;
     logic         configuration_written;
     logic         access_request;
     logic [1:0]   access_kind;
@@ -179,7 +180,7 @@ module config_crossing (
 
     // hold the configuration for the core
     logic         held_config_clk;
-    logic [159:0] held_configuration;
+    logic [160:0] held_configuration;
 
     clock_gate u_held_config_gate (
         .clk        (pclk),
@@ -260,8 +261,10 @@ module config_crossing (
             cfg_default_step_down <= 16'h006E;
             cfg_default_minimum   <= 8'hE0;
             cfg_default_maximum   <= 8'h60;
+            cfg_tpc_alternate     <= 1'b0;
         end else begin
-            {cfg_default_maximum, cfg_default_minimum, cfg_default_step_down, cfg_default_step_up,
+            {cfg_tpc_alternate,
+             cfg_default_maximum, cfg_default_minimum, cfg_default_step_down, cfg_default_step_up,
              cfg_default_target, cfg_guard, cfg_drop_threshold, cfg_birth_threshold,
              cfg_birth_persistence, cfg_filter_shift, cfg_lock_loss, cfg_lock_shift,
              cfg_lock_threshold, cfg_ki, cfg_kp} <= held_configuration;
diff --git a/rtl/sir_estimator.sv b/rtl/sir_estimator.sv
index ac08f57..ad04742 100644
--- a/rtl/sir_estimator.sv
+++ b/rtl/sir_estimator.sv
@@ -8,6 +8,7 @@ module sir_estimator (
     input  logic          sweep_start,
     output logic          sweep_done,
     input  logic [15:0]   cfg_guard,
+    input  logic          cfg_tpc_alternate,
     input  logic          slot_strobe,
     input  logic          frame_strobe,
     input  logic          report_seen,
@@ -446,7 +447,7 @@ module sir_estimator (
             tpc_valid <= walk_stage3;
             if (walk_stage3) begin
                 tpc_user <= walk_user3;
-                tpc_up   <= force_up || (!force_down && below_target);
+                tpc_up   <= force_up ? (!cfg_tpc_alternate || closed_bank) : (!force_down && below_target);
             end
         end
     end
diff --git a/rtl/ul_track_pc.sv b/rtl/ul_track_pc.sv
index a24ab3f..61b9cdf 100644
--- a/rtl/ul_track_pc.sv
+++ b/rtl/ul_track_pc.sv
@@ -98,6 +98,7 @@ module ul_track_pc #(
     logic [15:0] cfg_default_step_down;
     logic [7:0]  cfg_default_minimum;
     logic [7:0]  cfg_default_maximum;
+    logic        cfg_tpc_alternate;
     logic        cfg_loaded;
 
     // sequencing
@@ -233,6 +234,7 @@ module ul_track_pc #(
         .cfg_default_step_down(cfg_default_step_down),
         .cfg_default_minimum  (cfg_default_minimum),
         .cfg_default_maximum  (cfg_default_maximum),
+        .cfg_tpc_alternate    (cfg_tpc_alternate),
         .cfg_loaded           (cfg_loaded),
         .run                  (run),
         .test_active          (test_active),
@@ -472,6 +474,7 @@ module ul_track_pc #(
         .sweep_start      (sweep_start),
         .sweep_done       (sweep_done[3]),
         .cfg_guard        (cfg_guard),
+        .cfg_tpc_alternate(cfg_tpc_alternate),
         .slot_strobe      (slot_strobe),
         .frame_strobe     (frame_strobe),
         .report_seen      (report_seen),
