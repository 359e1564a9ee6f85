diff --git a/rtl/koheru_ptu.sv b/rtl/koheru_ptu.sv
index 4e08413..7e76acc 100644
--- a/rtl/koheru_ptu.sv
+++ b/rtl/koheru_ptu.sv
@@ -93,6 +93,8 @@ module koheru_ptu #(
     logic [15:0] cfg_iq_phase0;
     logic [15:0] cfg_iq_gain1;
     logic [15:0] cfg_iq_phase1;
+    logic [15:0] cfg_iq_commit_gain0;
+    logic [15:0] cfg_iq_commit_phase0;
     logic [12:0] cfg_symbol_length;
     logic [2:0]  cfg_update_delay;
     logic [11:0] cfg_pilot_mean;
@@ -144,6 +146,8 @@ module koheru_ptu #(
         .cfg_iq_phase0        (cfg_iq_phase0),
         .cfg_iq_gain1         (cfg_iq_gain1),
         .cfg_iq_phase1        (cfg_iq_phase1),
+        .cfg_iq_commit_gain0  (cfg_iq_commit_gain0),
+        .cfg_iq_commit_phase0 (cfg_iq_commit_phase0),
         .cfg_symbol_length    (cfg_symbol_length),
         .cfg_update_delay     (cfg_update_delay),
         .cfg_pilot_mean       (cfg_pilot_mean),
@@ -280,8 +284,8 @@ module koheru_ptu #(
         .sb_pkt_start         (sb_pkt_start),
         .sb_cfo               (sb_cfo),
         .sb_nsym              (sb_nsym),
-        .cfg_iq_gain0         (cfg_iq_gain0),
-        .cfg_iq_phase0        (cfg_iq_phase0),
+        .cfg_iq_gain0         (cfg_iq_commit_gain0),
+        .cfg_iq_phase0        (cfg_iq_commit_phase0),
         .cfg_iq_gain1         (cfg_iq_gain1),
         .cfg_iq_phase1        (cfg_iq_phase1),
         .cfg_symbol_length    (cfg_symbol_length),
diff --git a/rtl/ptu_csr.sv b/rtl/ptu_csr.sv
index bb95546..97b61ea 100644
--- a/rtl/ptu_csr.sv
+++ b/rtl/ptu_csr.sv
@@ -38,6 +38,8 @@ module ptu_csr #(
     output logic [15:0] cfg_iq_phase0,
     output logic [15:0] cfg_iq_gain1,
     output logic [15:0] cfg_iq_phase1,
+    output logic [15:0] cfg_iq_commit_gain0,
+    output logic [15:0] cfg_iq_commit_phase0,
     output logic [12:0] cfg_symbol_length,
     output logic [2:0]  cfg_update_delay,
     output logic [11:0] cfg_pilot_mean,
@@ -240,6 +242,18 @@ module ptu_csr #(
         end
     end
 
+    // An IQ1 write commits both chains. The IQ0 register as it stands at that
+    // edge becomes chain 0 of the committed set, so IQ0 must be written first.
+    always_ff @(posedge aclk) begin
+        if (arst) begin
+            cfg_iq_commit_gain0  <= 16'h4000;
+            cfg_iq_commit_phase0 <= 16'h0000;
+        end else if (write_accepted && write_address == IQ1_OFFSET) begin
+            cfg_iq_commit_gain0  <= cfg_iq_gain0;
+            cfg_iq_commit_phase0 <= cfg_iq_phase0;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Status
     // ------------------------------------------------------------------------
diff --git a/rtl/ptu_sample_path.sv b/rtl/ptu_sample_path.sv
index 094a07c..479ca9e 100644
--- a/rtl/ptu_sample_path.sv
+++ b/rtl/ptu_sample_path.sv
@@ -62,6 +62,7 @@ module ptu_sample_path (
     logic [23:0] mark_cfo;
     logic [11:0] mark_nsym;
     logic        start_pending;
+    logic        capture;
     logic        corrected_valid;
     logic [47:0] corrected_data;
     logic        preset_ready;
@@ -102,9 +103,47 @@ module ptu_sample_path (
         .mark_cfo            (mark_cfo),
         .mark_nsym           (mark_nsym),
         .start_pending       (start_pending),
+        .capture             (capture),
         .status_sample_order (status_sample_order)
     );
 
+    // ------------------------------------------------------------------------
+    // Packet configuration
+    // ------------------------------------------------------------------------
+
+    // The corrector and the loop read only these copies. They follow the
+    // registers while rst is high, so that a clk reset alone keeps the
+    // programmed correction.
+    logic [15:0] copy_iq_gain0;
+    logic [15:0] copy_iq_phase0;
+    logic [15:0] copy_iq_gain1;
+    logic [15:0] copy_iq_phase1;
+    logic [12:0] copy_symbol_length;
+    logic [2:0]  copy_update_delay;
+    logic [15:0] copy_cfo_kp;
+    logic [15:0] copy_cfo_ki;
+    logic [15:0] copy_sfo_kp;
+    logic [15:0] copy_sfo_ki;
+    logic [23:0] copy_nco_limit;
+    logic [15:0] copy_sfo_ratio;
+
+    always_ff @(posedge clk) begin
+        if (rst | capture) begin
+            copy_iq_gain0      <= cfg_iq_gain0;
+            copy_iq_phase0     <= cfg_iq_phase0;
+            copy_iq_gain1      <= cfg_iq_gain1;
+            copy_iq_phase1     <= cfg_iq_phase1;
+            copy_symbol_length <= cfg_symbol_length;
+            copy_update_delay  <= cfg_update_delay;
+            copy_cfo_kp        <= cfg_cfo_kp;
+            copy_cfo_ki        <= cfg_cfo_ki;
+            copy_sfo_kp        <= cfg_sfo_kp;
+            copy_sfo_ki        <= cfg_sfo_ki;
+            copy_nco_limit     <= cfg_nco_limit;
+            copy_sfo_ratio     <= cfg_sfo_ratio;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // IQ corrector
     // ------------------------------------------------------------------------
@@ -114,10 +153,10 @@ module ptu_sample_path (
         .rst       (rst),
         .in_valid  (pair_valid),
         .in_data   (pair_data),
-        .gain0     (cfg_iq_gain0),
-        .phase0    (cfg_iq_phase0),
-        .gain1     (cfg_iq_gain1),
-        .phase1    (cfg_iq_phase1),
+        .gain0     (copy_iq_gain0),
+        .phase0    (copy_iq_phase0),
+        .gain1     (copy_iq_gain1),
+        .phase1    (copy_iq_phase1),
         .out_valid (corrected_valid),
         .out_data  (corrected_data)
     );
@@ -153,14 +192,14 @@ module ptu_sample_path (
     ptu_loop u_loop (
         .clk                  (clk),
         .rst                  (rst),
-        .cfg_symbol_length    (cfg_symbol_length),
-        .cfg_update_delay     (cfg_update_delay),
-        .cfg_cfo_kp           (cfg_cfo_kp),
-        .cfg_cfo_ki           (cfg_cfo_ki),
-        .cfg_sfo_kp           (cfg_sfo_kp),
-        .cfg_sfo_ki           (cfg_sfo_ki),
-        .cfg_nco_limit        (cfg_nco_limit),
-        .cfg_sfo_ratio        (cfg_sfo_ratio),
+        .cfg_symbol_length    (copy_symbol_length),
+        .cfg_update_delay     (copy_update_delay),
+        .cfg_cfo_kp           (copy_cfo_kp),
+        .cfg_cfo_ki           (copy_cfo_ki),
+        .cfg_sfo_kp           (copy_sfo_kp),
+        .cfg_sfo_ki           (copy_sfo_ki),
+        .cfg_nco_limit        (copy_nco_limit),
+        .cfg_sfo_ratio        (copy_sfo_ratio),
         .update_valid         (update_valid),
         .update_phase_error   (update_phase_error),
         .update_slope_error   (update_slope_error),
diff --git a/rtl/ptu_smp_in.sv b/rtl/ptu_smp_in.sv
index f85d8d9..a11df44 100644
--- a/rtl/ptu_smp_in.sv
+++ b/rtl/ptu_smp_in.sv
@@ -26,6 +26,7 @@ module ptu_smp_in (
     output logic [23:0] mark_cfo,
     output logic [11:0] mark_nsym,
     output logic        start_pending,
+    output logic        capture,
 
     output logic        status_sample_order
 );
@@ -118,6 +119,10 @@ module ptu_smp_in (
     assign armed_nsym = pulse ? pulse_nsym : pending_nsym;
     assign take_mark  = beat_used & ~beat_chain & armed;
 
+    // The packet's configuration is copied at the edge that registers the
+    // mark, one edge after the chain-0 beat of pair K is accepted.
+    assign capture = take_mark;
+
     always_ff @(posedge clk) begin
         if (rst) begin
             pending <= 1'b0;
