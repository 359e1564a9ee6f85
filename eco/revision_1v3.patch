diff --git a/rtl/ptu_cordic_vec.sv b/rtl/ptu_cordic_vec.sv
index cb58bb9..5e10663 100644
--- a/rtl/ptu_cordic_vec.sv
+++ b/rtl/ptu_cordic_vec.sv
@@ -4,11 +4,14 @@
 
 module ptu_cordic_vec (
     input  logic        clk,
+    input  logic [8:0]  advance,
     input  logic [75:0] pilot_data,
     output logic [15:0] angle0,
     output logic [15:0] angle1
 );
 
+    // Bit 0 of advance loads the fold, bits 1 to 7 the iteration stages in
+    // order and bit 8 the angle.
     localparam int STAGES = 7;
 
     typedef struct packed {
@@ -81,13 +84,15 @@ module ptu_cordic_vec (
 
         // fold into the right half-plane
         always_ff @(posedge clk) begin
-            folded_left_q <= in_phase < 0;
-            if (in_phase >= 0) begin
-                folded_x_q <= 19'(in_phase);
-                folded_y_q <= 20'(quadrature);
-            end else begin
-                folded_x_q <= 19'(-20'(in_phase));
-                folded_y_q <= -20'(quadrature);
+            if (advance[0]) begin
+                folded_left_q <= in_phase < 0;
+                if (in_phase >= 0) begin
+                    folded_x_q <= 19'(in_phase);
+                    folded_y_q <= 20'(quadrature);
+                end else begin
+                    folded_x_q <= 19'(-20'(in_phase));
+                    folded_y_q <= -20'(quadrature);
+                end
             end
         end
 
@@ -97,12 +102,16 @@ module ptu_cordic_vec (
 
         // iterations 0 to 13, two a stage
         always_ff @(posedge clk) begin
-            vector_q[1] <= iterate(iterate(folded, 0), 1);
+            if (advance[1]) begin
+                vector_q[1] <= iterate(iterate(folded, 0), 1);
+            end
         end
 
         for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
             always_ff @(posedge clk) begin
-                vector_q[stage+1] <= iterate(iterate(vector_q[stage], 2 * stage), 2 * stage + 1);
+                if (advance[stage+1]) begin
+                    vector_q[stage+1] <= iterate(iterate(vector_q[stage], 2 * stage), 2 * stage + 1);
+                end
             end
         end
 
@@ -124,7 +133,9 @@ module ptu_cordic_vec (
         assign rounded = 16'((vector_q[STAGES].z + offset) >> 4);
 
         always_ff @(posedge clk) begin
-            angle_q[chain] <= rounded;
+            if (advance[STAGES+1]) begin
+                angle_q[chain] <= rounded;
+            end
         end
     end
 
diff --git a/rtl/ptu_estimator.sv b/rtl/ptu_estimator.sv
index 7980325..2ec65d3 100644
--- a/rtl/ptu_estimator.sv
+++ b/rtl/ptu_estimator.sv
@@ -32,6 +32,7 @@ module ptu_estimator (
     output logic [31:0] update_slope_error
 );
 
+    logic [8:0]  pilot_advance;
     logic [15:0] angle0;
     logic [15:0] angle1;
     logic [6:0]  r0_address;
@@ -48,25 +49,28 @@ module ptu_estimator (
     // pilot angles
     ptu_cordic_vec u_cordic_vec (
         .clk        (clk),
+        .advance    (pilot_advance),
         .pilot_data (pilot_data),
         .angle0     (angle0),
         .angle1     (angle1)
     );
 
-    // reference angles
+    // reference angles, read at pilot stages 7 and 8
     ptu_pilot_rf u_pilot_rf (
-        .clk        (clk),
-        .scan_en    (scan_en),
-        .w0_enable  (w0_enable),
-        .w0_address (w0_address),
-        .w0_data    (w0_data),
-        .w1_enable  (w1_enable),
-        .w1_address (w1_address),
-        .w1_data    (w1_data),
-        .r0_address (r0_address),
-        .r0_data    (r0_data),
-        .r1_address (r1_address),
-        .r1_data    (r1_data)
+        .clk            (clk),
+        .scan_en        (scan_en),
+        .w0_enable      (w0_enable),
+        .w0_address     (w0_address),
+        .w0_data        (w0_data),
+        .w1_enable      (w1_enable),
+        .w1_address     (w1_address),
+        .w1_data        (w1_data),
+        .address_enable (pilot_advance[7]),
+        .operand_enable (pilot_advance[8]),
+        .r0_address     (r0_address),
+        .r0_data        (r0_data),
+        .r1_address     (r1_address),
+        .r1_data        (r1_data)
     );
 
     // residuals, sums and fit
@@ -86,6 +90,7 @@ module ptu_estimator (
         .cfg_lsq_phase_gain (cfg_lsq_phase_gain),
         .angle0             (angle0),
         .angle1             (angle1),
+        .pilot_advance      (pilot_advance),
         .r0_address         (r0_address),
         .r1_address         (r1_address),
         .r0_data            (r0_data),
diff --git a/rtl/ptu_farrow.sv b/rtl/ptu_farrow.sv
index a115367..01f2cea 100644
--- a/rtl/ptu_farrow.sv
+++ b/rtl/ptu_farrow.sv
@@ -150,6 +150,7 @@ module ptu_farrow (
     logic [STAGES:1] stage_chain;
     logic [STAGES:1] stage_start;
     logic [15:0]     stage_mu [1:6];
+    logic [STAGES:1] stage_load;
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -159,12 +160,25 @@ module ptu_farrow (
         end
     end
 
+    // a stage loads only when the sample ahead of it moves in
+    assign stage_load = {stage_valid[STAGES-1:1], request_valid};
+
     always_ff @(posedge clk) begin
-        stage_chain <= {stage_chain[STAGES-1:1], request_chain};
-        stage_start <= {stage_start[STAGES-1:1], request_start};
-        stage_mu[1] <= request_mu;
+        if (stage_load[1]) begin
+            stage_chain[1] <= request_chain;
+            stage_start[1] <= request_start;
+            stage_mu[1]    <= request_mu;
+        end
+        for (int stage = 2; stage <= STAGES; stage++) begin
+            if (stage_load[stage]) begin
+                stage_chain[stage] <= stage_chain[stage-1];
+                stage_start[stage] <= stage_start[stage-1];
+            end
+        end
         for (int stage = 2; stage <= 6; stage++) begin
-            stage_mu[stage] <= stage_mu[stage-1];
+            if (stage_load[stage]) begin
+                stage_mu[stage] <= stage_mu[stage-1];
+            end
         end
     end
 
@@ -187,11 +201,13 @@ module ptu_farrow (
         end
 
         always_ff @(posedge clk) begin
-            for (int offset = 0; offset < 4; offset++) begin
-                if (offset == 0 && request_first) begin
-                    tap[offset] <= 12'sd0;
-                end else begin
-                    tap[offset] <= entry[offset][24*request_chain + 12*part +: 12];
+            if (stage_load[1]) begin
+                for (int offset = 0; offset < 4; offset++) begin
+                    if (offset == 0 && request_first) begin
+                        tap[offset] <= 12'sd0;
+                    end else begin
+                        tap[offset] <= entry[offset][24*request_chain + 12*part +: 12];
+                    end
                 end
             end
         end
@@ -203,12 +219,16 @@ module ptu_farrow (
         logic signed [11:0] center [2:STAGES-1];
 
         always_ff @(posedge clk) begin
-            h3 <= 16'(tap[3]) - 16'(tap[0]) + 16'sd3 * (16'(tap[1]) - 16'(tap[2]));
-            h2 <= 16'sd3 * (16'(tap[0]) + 16'(tap[2])) - 16'sd6 * 16'(tap[1]);
-            h1 <= 16'sd6 * 16'(tap[2]) - 16'sd2 * 16'(tap[0]) - 16'sd3 * 16'(tap[1]) - 16'(tap[3]);
-            center[2] <= tap[1];
+            if (stage_load[2]) begin
+                h3        <= 16'(tap[3]) - 16'(tap[0]) + 16'sd3 * (16'(tap[1]) - 16'(tap[2]));
+                h2        <= 16'sd3 * (16'(tap[0]) + 16'(tap[2])) - 16'sd6 * 16'(tap[1]);
+                h1        <= 16'sd6 * 16'(tap[2]) - 16'sd2 * 16'(tap[0]) - 16'sd3 * 16'(tap[1]) - 16'(tap[3]);
+                center[2] <= tap[1];
+            end
             for (int stage = 3; stage <= STAGES - 1; stage++) begin
-                center[stage] <= center[stage-1];
+                if (stage_load[stage]) begin
+                    center[stage] <= center[stage-1];
+                end
             end
         end
 
@@ -221,11 +241,13 @@ module ptu_farrow (
         logic signed [15:0] h1_stage3;
 
         always_ff @(posedge clk) begin
-            h3_low      <= h3 * $signed({1'b0, stage_mu[2][7:0]});
-            h3_high     <= h3 * $signed({1'b0, stage_mu[2][15:8]});
-            h3_negative <= (h3 < 0) & (stage_mu[2] != 16'd0);
-            h2_stage3   <= h2;
-            h1_stage3   <= h1;
+            if (stage_load[3]) begin
+                h3_low      <= h3 * $signed({1'b0, stage_mu[2][7:0]});
+                h3_high     <= h3 * $signed({1'b0, stage_mu[2][15:8]});
+                h3_negative <= (h3 < 0) & (stage_mu[2] != 16'd0);
+                h2_stage3   <= h2;
+                h1_stage3   <= h1;
+            end
         end
 
         logic signed [35:0] t2_sum;
@@ -236,8 +258,10 @@ module ptu_farrow (
                       + (h3_negative ? 36'sd32767 : 36'sd32768);
 
         always_ff @(posedge clk) begin
-            t2        <= 18'(t2_sum >>> 16);
-            h1_stage4 <= h1_stage3;
+            if (stage_load[4]) begin
+                t2        <= 18'(t2_sum >>> 16);
+                h1_stage4 <= h1_stage3;
+            end
         end
 
         // t1 = h1 + rnd(t2 mu, 16)
@@ -247,10 +271,12 @@ module ptu_farrow (
         logic signed [15:0] h1_stage5;
 
         always_ff @(posedge clk) begin
-            t2_low      <= t2 * $signed({1'b0, stage_mu[4][7:0]});
-            t2_high     <= t2 * $signed({1'b0, stage_mu[4][15:8]});
-            t2_negative <= (t2 < 0) & (stage_mu[4] != 16'd0);
-            h1_stage5   <= h1_stage4;
+            if (stage_load[5]) begin
+                t2_low      <= t2 * $signed({1'b0, stage_mu[4][7:0]});
+                t2_high     <= t2 * $signed({1'b0, stage_mu[4][15:8]});
+                t2_negative <= (t2 < 0) & (stage_mu[4] != 16'd0);
+                h1_stage5   <= h1_stage4;
+            end
         end
 
         logic signed [35:0] t1_sum;
@@ -260,7 +286,9 @@ module ptu_farrow (
                       + (t2_negative ? 36'sd32767 : 36'sd32768);
 
         always_ff @(posedge clk) begin
-            t1 <= 18'(t1_sum >>> 16);
+            if (stage_load[6]) begin
+                t1 <= 18'(t1_sum >>> 16);
+            end
         end
 
         // t0 = rnd(t1 mu, 16)
@@ -269,9 +297,11 @@ module ptu_farrow (
         logic               t1_negative;
 
         always_ff @(posedge clk) begin
-            t1_low      <= t1 * $signed({1'b0, stage_mu[6][7:0]});
-            t1_high     <= t1 * $signed({1'b0, stage_mu[6][15:8]});
-            t1_negative <= (t1 < 0) & (stage_mu[6] != 16'd0);
+            if (stage_load[7]) begin
+                t1_low      <= t1 * $signed({1'b0, stage_mu[6][7:0]});
+                t1_high     <= t1 * $signed({1'b0, stage_mu[6][15:8]});
+                t1_negative <= (t1 < 0) & (stage_mu[6] != 16'd0);
+            end
         end
 
         logic signed [35:0] t0_sum;
@@ -281,7 +311,9 @@ module ptu_farrow (
                       + (t1_negative ? 36'sd32767 : 36'sd32768);
 
         always_ff @(posedge clk) begin
-            t0 <= 18'(t0_sum >>> 16);
+            if (stage_load[8]) begin
+                t0 <= 18'(t0_sum >>> 16);
+            end
         end
 
         // y = sat_12(d(0) + rnd(t0 10923, 16)), 10923 = 0x2AAB
@@ -290,9 +322,11 @@ module ptu_farrow (
         logic               t0_negative;
 
         always_ff @(posedge clk) begin
-            t0_low      <= t0 * 27'sh0AB;
-            t0_high     <= t0 * 27'sh02A;
-            t0_negative <= t0 < 0;
+            if (stage_load[9]) begin
+                t0_low      <= t0 * 27'sh0AB;
+                t0_high     <= t0 * 27'sh02A;
+                t0_negative <= t0 < 0;
+            end
         end
 
         logic signed [35:0] y_sum;
@@ -314,7 +348,9 @@ module ptu_farrow (
         end
 
         always_ff @(posedge clk) begin
-            sample_data[12*part +: 12] <= y;
+            if (stage_load[10]) begin
+                sample_data[12*part +: 12] <= y;
+            end
         end
     end
 
diff --git a/rtl/ptu_iqc.sv b/rtl/ptu_iqc.sv
index d7acff0..2b2b44a 100644
--- a/rtl/ptu_iqc.sv
+++ b/rtl/ptu_iqc.sv
@@ -57,11 +57,13 @@ module ptu_iqc (
         logic signed [11:0] i_stage1;
 
         always_ff @(posedge clk) begin
-            gain_low   <= sample_q * $signed({1'b0, gain[7:0]});
-            gain_high  <= sample_q * $signed(gain[15:8]);
-            phase_low  <= sample_i * $signed({1'b0, phase[7:0]});
-            phase_high <= sample_i * $signed(phase[15:8]);
-            i_stage1   <= sample_i;
+            if (in_valid) begin
+                gain_low   <= sample_q * $signed({1'b0, gain[7:0]});
+                gain_high  <= sample_q * $signed(gain[15:8]);
+                phase_low  <= sample_i * $signed({1'b0, phase[7:0]});
+                phase_high <= sample_i * $signed(phase[15:8]);
+                i_stage1   <= sample_i;
+            end
         end
 
         // sum
@@ -69,8 +71,10 @@ module ptu_iqc (
         logic signed [11:0] i_stage2;
 
         always_ff @(posedge clk) begin
-            sum <= ((30'(gain_high) + 30'(phase_high)) <<< 8) + 30'(gain_low) + 30'(phase_low);
-            i_stage2 <= i_stage1;
+            if (valid_stage[0]) begin
+                sum      <= ((30'(gain_high) + 30'(phase_high)) <<< 8) + 30'(gain_low) + 30'(phase_low);
+                i_stage2 <= i_stage1;
+            end
         end
 
         // round and saturate
@@ -90,7 +94,9 @@ module ptu_iqc (
         end
 
         always_ff @(posedge clk) begin
-            out_data[24*chain +: 24] <= {q_corrected, i_stage2};
+            if (valid_stage[1]) begin
+                out_data[24*chain +: 24] <= {q_corrected, i_stage2};
+            end
         end
     end
 
diff --git a/rtl/ptu_loop.sv b/rtl/ptu_loop.sv
index 61607ca..b45ca39 100644
--- a/rtl/ptu_loop.sv
+++ b/rtl/ptu_loop.sv
@@ -252,14 +252,18 @@ module ptu_loop (
     end
 
     // partial products, operand b split at bit 8
+    // The multiplier stages load only while a job runs, which covers every
+    // product that the job's steps read.
     logic signed [40:0] part_low;
     logic signed [40:0] part_high;
     logic               part_short;
 
     always_ff @(posedge clk) begin
-        part_low  <= operand_a * $signed({1'b0, operand_b[7:0]});
-        part_high <= operand_a * $signed(operand_b[16:8]);
-        part_short <= operand_short;
+        if (job_active) begin
+            part_low   <= operand_a * $signed({1'b0, operand_b[7:0]});
+            part_high  <= operand_a * $signed(operand_b[16:8]);
+            part_short <= operand_short;
+        end
     end
 
     // product
@@ -267,8 +271,10 @@ module ptu_loop (
     logic               product_short;
 
     always_ff @(posedge clk) begin
-        product      <= (49'(part_high) <<< 8) + 49'(part_low);
-        product_short <= part_short;
+        if (job_active) begin
+            product       <= (49'(part_high) <<< 8) + 49'(part_low);
+            product_short <= part_short;
+        end
     end
 
     // rnd(product, 16) for the preset and the SFO terms, rnd(product, 24) for the CFO terms
@@ -280,7 +286,9 @@ module ptu_loop (
     assign rounded_24 = 34'((product + (product < 0 ? 49'sd8388607 : 49'sd8388608)) >>> 24);
 
     always_ff @(posedge clk) begin
-        rounded <= product_short ? rounded_16 : rounded_24;
+        if (job_active) begin
+            rounded <= product_short ? rounded_16 : rounded_24;
+        end
     end
 
     // integrators and new values
diff --git a/rtl/ptu_lsq.sv b/rtl/ptu_lsq.sv
index 1fa608d..3754727 100644
--- a/rtl/ptu_lsq.sv
+++ b/rtl/ptu_lsq.sv
@@ -25,6 +25,9 @@ module ptu_lsq (
     input  logic [15:0] angle0,
     input  logic [15:0] angle1,
 
+    // pilot tokens of stages 0 to 8, which advance the angles and the reads
+    output logic [8:0]  pilot_advance,
+
     // register file
     output logic [6:0]  r0_address,
     output logic [6:0]  r1_address,
@@ -116,13 +119,25 @@ module ptu_lsq (
         end
     end
 
+    // Pilot data moves with its token, so stage k loads only when the token
+    // of stage k - 1 is set.
+    logic [11:0] pilot_stage;
+
+    assign pilot_stage   = {pilot_q, pilot_accept};
+    assign pilot_advance = pilot_stage[8:0];
+
     always_ff @(posedge clk) begin
-        reference_q <= {reference_q[8:1], pilot_reference};
-        number_q[1] <= pilot_number;
-        index_q[1]  <= pilot_index;
+        if (pilot_stage[0]) begin
+            reference_q[1] <= pilot_reference;
+            number_q[1]    <= pilot_number;
+            index_q[1]     <= pilot_index;
+        end
         for (int stage = 2; stage <= 9; stage++) begin
-            number_q[stage] <= number_q[stage-1];
-            index_q[stage]  <= index_q[stage-1];
+            if (pilot_stage[stage-1]) begin
+                reference_q[stage] <= reference_q[stage-1];
+                number_q[stage]    <= number_q[stage-1];
+                index_q[stage]     <= index_q[stage-1];
+            end
         end
     end
 
@@ -186,9 +201,13 @@ module ptu_lsq (
     assign product_high_next = slope_low * subcarrier_high;
 
     always_ff @(posedge clk) begin
-        product_low  <= product_low_next;
-        product_high <= product_high_next;
-        prediction   <= 16'((phase + product_low + {product_high, 6'b000000} + 32'h0000_8000) >> 16);
+        if (pilot_stage[7]) begin
+            product_low  <= product_low_next;
+            product_high <= product_high_next;
+        end
+        if (pilot_stage[8]) begin
+            prediction <= 16'((phase + product_low + {product_high, 6'b000000} + 32'h0000_8000) >> 16);
+        end
     end
 
     // ------------------------------------------------------------------------
@@ -210,8 +229,10 @@ module ptu_lsq (
     assign deviation_next    = subcarrier - pilot_mean;
 
     always_ff @(posedge clk) begin
-        residual_sum <= residual_sum_next;
-        deviation    <= deviation_next;
+        if (pilot_stage[9]) begin
+            residual_sum <= residual_sum_next;
+            deviation    <= deviation_next;
+        end
     end
 
     logic       write_enable;
@@ -226,9 +247,11 @@ module ptu_lsq (
     end
 
     always_ff @(posedge clk) begin
-        write_number <= number_q[9];
-        w0_data      <= angle0;
-        w1_data      <= angle1;
+        if (pilot_stage[9]) begin
+            write_number <= number_q[9];
+            w0_data      <= angle0;
+            w1_data      <= angle1;
+        end
     end
 
     assign w0_enable  = write_enable;
@@ -250,9 +273,11 @@ module ptu_lsq (
     assign residual_high = residual_sum[15:8];
 
     always_ff @(posedge clk) begin
-        partial_low       <= deviation * residual_low;
-        partial_high      <= deviation * residual_high;
-        residual_sum_late <= residual_sum;
+        if (pilot_stage[10]) begin
+            partial_low       <= deviation * residual_low;
+            partial_high      <= deviation * residual_high;
+            residual_sum_late <= residual_sum;
+        end
     end
 
     // ------------------------------------------------------------------------
@@ -310,22 +335,36 @@ module ptu_lsq (
     assign phase_gain_chunk2 = {1'b0, phase_gain[23:16]};
     assign phase_gain_chunk3 = phase_gain[31:24];
 
+    // Each fit stage loads when the fit token leaves the stage before it.
     always_ff @(posedge clk) begin
-        slope_part0 <= sum_weighted * slope_gain_chunk0;
-        slope_part1 <= sum_weighted * slope_gain_chunk1;
-        slope_part2 <= sum_weighted * slope_gain_chunk2;
-        phase_part0 <= sum_weighted * phase_gain_chunk0;
-        phase_part1 <= sum_weighted * phase_gain_chunk1;
-        phase_part2 <= sum_weighted * phase_gain_chunk2;
-        phase_part3 <= sum_weighted * phase_gain_chunk3;
-
-        slope_product <= 54'(slope_part0) + (54'(slope_part1) <<< 8) + (54'(slope_part2) <<< 16);
-        phase_product <= 65'(phase_part0) + (65'(phase_part1) <<< 8) + (65'(phase_part2) <<< 16)
-                       + (65'(phase_part3) <<< 24);
-
-        fit_residual_q[13] <= sum_residual;
-        fit_residual_q[14] <= fit_residual_q[13];
-        fit_residual_q[15] <= fit_residual_q[14];
+        if (fit_q[12]) begin
+            slope_part0 <= sum_weighted * slope_gain_chunk0;
+            slope_part1 <= sum_weighted * slope_gain_chunk1;
+            slope_part2 <= sum_weighted * slope_gain_chunk2;
+            phase_part0 <= sum_weighted * phase_gain_chunk0;
+            phase_part1 <= sum_weighted * phase_gain_chunk1;
+            phase_part2 <= sum_weighted * phase_gain_chunk2;
+            phase_part3 <= sum_weighted * phase_gain_chunk3;
+        end
+
+        if (fit_q[13]) begin
+            slope_product <= 54'(slope_part0) + (54'(slope_part1) <<< 8) + (54'(slope_part2) <<< 16);
+            phase_product <= 65'(phase_part0) + (65'(phase_part1) <<< 8) + (65'(phase_part2) <<< 16)
+                           + (65'(phase_part3) <<< 24);
+        end
+    end
+
+    // residual sum beside the products
+    always_ff @(posedge clk) begin
+        if (fit_q[12]) begin
+            fit_residual_q[13] <= sum_residual;
+        end
+        if (fit_q[13]) begin
+            fit_residual_q[14] <= fit_residual_q[13];
+        end
+        if (fit_q[14]) begin
+            fit_residual_q[15] <= fit_residual_q[14];
+        end
     end
 
     // ------------------------------------------------------------------------
@@ -336,8 +375,10 @@ module ptu_lsq (
     logic signed [37:0] rounded_phase;
 
     always_ff @(posedge clk) begin
-        delta_slope   <= 27'((slope_product + (slope_product < 0 ? 54'sh3FFFFFF : 54'sh4000000)) >>> 27);
-        rounded_phase <= 38'((phase_product + (phase_product < 0 ? 65'sh3FFFFFF : 65'sh4000000)) >>> 27);
+        if (fit_q[14]) begin
+            delta_slope   <= 27'((slope_product + (slope_product < 0 ? 54'sh3FFFFFF : 54'sh4000000)) >>> 27);
+            rounded_phase <= 38'((phase_product + (phase_product < 0 ? 65'sh3FFFFFF : 65'sh4000000)) >>> 27);
+        end
     end
 
     // ------------------------------------------------------------------------
diff --git a/rtl/ptu_nco.sv b/rtl/ptu_nco.sv
index 844fc80..0eda32a 100644
--- a/rtl/ptu_nco.sv
+++ b/rtl/ptu_nco.sv
@@ -35,9 +35,26 @@ module ptu_nco (
         end
     end
 
+    // A token follows each new theta through ph16 and the CORDIC, and a
+    // stage loads only when the token moves into it.
+    logic       theta_new;
+    logic [8:0] phase_stage;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            theta_new   <= 1'b0;
+            phase_stage <= 9'd0;
+        end else begin
+            theta_new   <= issue;
+            phase_stage <= {phase_stage[7:0], theta_new};
+        end
+    end
+
     // ph16, rounded to the nearest 2^-16 turn
     always_ff @(posedge clk) begin
-        phase <= theta[31:16] + 16'(theta[15]);
+        if (theta_new) begin
+            phase <= theta[31:16] + 16'(theta[15]);
+        end
     end
 
     // Phase reaches the CORDIC two cycles after the issue, so its result
@@ -48,7 +65,7 @@ module ptu_nco (
 
     ptu_sincos u_sincos (
         .clk     (clk),
-        .advance (1'b1),
+        .advance (phase_stage),
         .phase   (phase),
         .cosine  (cosine),
         .sine    (sine)
@@ -99,14 +116,16 @@ module ptu_nco (
     logic signed [20:0] is_high;
 
     always_ff @(posedge clk) begin
-        ic_low  <= sample_i * $signed({1'b0, cosine[7:0]});
-        ic_high <= sample_i * $signed(cosine[15:8]);
-        qs_low  <= sample_q * $signed({1'b0, sine[7:0]});
-        qs_high <= sample_q * $signed(sine[15:8]);
-        qc_low  <= sample_q * $signed({1'b0, cosine[7:0]});
-        qc_high <= sample_q * $signed(cosine[15:8]);
-        is_low  <= sample_i * $signed({1'b0, sine[7:0]});
-        is_high <= sample_i * $signed(sine[15:8]);
+        if (sample_valid) begin
+            ic_low  <= sample_i * $signed({1'b0, cosine[7:0]});
+            ic_high <= sample_i * $signed(cosine[15:8]);
+            qs_low  <= sample_q * $signed({1'b0, sine[7:0]});
+            qs_high <= sample_q * $signed(sine[15:8]);
+            qc_low  <= sample_q * $signed({1'b0, cosine[7:0]});
+            qc_high <= sample_q * $signed(cosine[15:8]);
+            is_low  <= sample_i * $signed({1'b0, sine[7:0]});
+            is_high <= sample_i * $signed(sine[15:8]);
+        end
     end
 
     // sums
@@ -114,8 +133,10 @@ module ptu_nco (
     logic signed [29:0] q_sum;
 
     always_ff @(posedge clk) begin
-        i_sum <= ((30'(ic_high) + 30'(qs_high)) <<< 8) + 30'(ic_low) + 30'(qs_low);
-        q_sum <= ((30'(qc_high) - 30'(is_high)) <<< 8) + 30'(qc_low) - 30'(is_low);
+        if (stage_valid[0]) begin
+            i_sum <= ((30'(ic_high) + 30'(qs_high)) <<< 8) + 30'(ic_low) + 30'(qs_low);
+            q_sum <= ((30'(qc_high) - 30'(is_high)) <<< 8) + 30'(qc_low) - 30'(is_low);
+        end
     end
 
     // round and saturate
@@ -146,7 +167,9 @@ module ptu_nco (
     end
 
     always_ff @(posedge clk) begin
-        out_data <= {q_out, i_out};
+        if (stage_valid[1]) begin
+            out_data <= {q_out, i_out};
+        end
     end
 
 endmodule
diff --git a/rtl/ptu_pilot_rf.sv b/rtl/ptu_pilot_rf.sv
index b9c41ef..948ed08 100644
--- a/rtl/ptu_pilot_rf.sv
+++ b/rtl/ptu_pilot_rf.sv
@@ -11,6 +11,8 @@ module ptu_pilot_rf (
     input  logic        w1_enable,
     input  logic [6:0]  w1_address,
     input  logic [15:0] w1_data,
+    input  logic        address_enable,
+    input  logic        operand_enable,
     input  logic [6:0]  r0_address,
     output logic [15:0] r0_data,
     input  logic [6:0]  r1_address,
@@ -62,10 +64,14 @@ module ptu_pilot_rf (
     logic [15:0] r1_operand;
 
     always_ff @(posedge clk) begin
-        r0_address_q <= r0_address;
-        r1_address_q <= r1_address;
-        r0_operand   <= stored[r0_address_q];
-        r1_operand   <= stored[r1_address_q];
+        if (address_enable) begin
+            r0_address_q <= r0_address;
+            r1_address_q <= r1_address;
+        end
+        if (operand_enable) begin
+            r0_operand <= stored[r0_address_q];
+            r1_operand <= stored[r1_address_q];
+        end
     end
 
     assign r0_data = r0_operand;
diff --git a/rtl/ptu_sample_path.sv b/rtl/ptu_sample_path.sv
index 8f27ec8..e3aca6e 100644
--- a/rtl/ptu_sample_path.sv
+++ b/rtl/ptu_sample_path.sv
@@ -5,7 +5,7 @@
 module ptu_sample_path (
     input  logic        clk,
     input  logic        rst,
-    // no clock gate in this path
+    // the gates of this path are inferred, so scan_en has no use here
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic        scan_en,
     /* verilator lint_on UNUSEDSIGNAL */
diff --git a/rtl/ptu_sincos.sv b/rtl/ptu_sincos.sv
index 1d99a3f..ab8f552 100644
--- a/rtl/ptu_sincos.sv
+++ b/rtl/ptu_sincos.sv
@@ -4,12 +4,14 @@
 
 module ptu_sincos (
     input  logic               clk,
-    input  logic               advance,
+    input  logic [8:0]         advance,
     input  logic        [15:0] phase,
     output logic signed [15:0] cosine,
     output logic signed [15:0] sine
 );
 
+    // Bit 0 of advance loads the first angle, bits 1 to 7 the rotor stages
+    // in order and bit 8 the output.
     localparam int STAGES = 8;
 
     typedef struct packed {
@@ -72,7 +74,7 @@ module ptu_sincos (
                               + (phase[13] ? -arctangent(1) : arctangent(1))) >> 4);
 
     always_ff @(posedge clk) begin
-        if (advance) begin
+        if (advance[0]) begin
             first_angle_q    <= first_angle;
             first_up_q       <= phase[13];
             first_quadrant_q <= phase[15:14];
@@ -98,7 +100,7 @@ module ptu_sincos (
         end
 
         always_ff @(posedge clk) begin
-            if (advance) begin
+            if (advance[stage]) begin
                 rotor_q[stage+1]    <= rotate(rotate(source, 2 * stage), 2 * stage + 1);
                 quadrant_q[stage+1] <= source_quadrant;
             end
@@ -139,7 +141,7 @@ module ptu_sincos (
 
     // quadrant mapping
     always_ff @(posedge clk) begin
-        if (advance) begin
+        if (advance[STAGES]) begin
             case (quadrant_q[STAGES])
                 2'd0: begin
                     cosine <= cosine_first;
diff --git a/rtl/ptu_sram_2048x39.sv b/rtl/ptu_sram_2048x39.sv
index efa56d0..30fe32c 100644
--- a/rtl/ptu_sram_2048x39.sv
+++ b/rtl/ptu_sram_2048x39.sv
@@ -5,6 +5,7 @@
 module ptu_sram_2048x39 (
     input  logic        clk,
     input  logic        rst,
+    input  logic        scan_en,
     input  logic        enable,
     input  logic        write_enable,
     input  logic [10:0] address,
@@ -36,10 +37,20 @@ module ptu_sram_2048x39 (
     end
 
     // macro
+    // The macro's clock is gated by the same registered enable as ce_in, so
+    // it sees an edge only where ce_in is 1 and does nothing in other cycles.
+    logic        macro_clk;
     logic [38:0] macro_data;
 
+    ptu_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (enable_q),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram7_2048x39 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (enable_q),
         .we_in   (write_q),
         .addr_in (address_q),
diff --git a/rtl/ptu_tone_buf.sv b/rtl/ptu_tone_buf.sv
index a0af9f9..0045409 100644
--- a/rtl/ptu_tone_buf.sv
+++ b/rtl/ptu_tone_buf.sv
@@ -384,11 +384,14 @@ module ptu_tone_buf #(
         end
     end
 
+    logic [1:0]  bank_load;
     logic [31:0] bank_phase_next [2];
     logic [31:0] bank_slope_next [2];
 
     always_comb begin
         for (int bank = 0; bank < 2; bank++) begin
+            bank_load[bank] = (stage_open & (new_bank == 1'(bank)))
+                              | (estimate_taken & (fit_bank == 1'(bank)));
             if (stage_open & (new_bank == 1'(bank))) begin
                 bank_phase_next[bank] = 32'd0;
                 bank_slope_next[bank] = 32'd0;
@@ -403,23 +406,35 @@ module ptu_tone_buf #(
     end
 
     always_ff @(posedge clk) begin
-        bank_phase <= bank_phase_next;
-        bank_slope <= bank_slope_next;
+        for (int bank = 0; bank < 2; bank++) begin
+            if (bank_load[bank]) begin
+                bank_phase[bank] <= bank_phase_next[bank];
+                bank_slope[bank] <= bank_slope_next[bank];
+            end
+        end
     end
 
     // drain estimate
     // It is loaded from the banks' next values, so that a drain can start in
-    // the cycle after estimate_valid.
+    // the cycle after estimate_valid. It holds the drain bank's estimate
+    // already, so it loads only when a bank loads or the drain bank may
+    // change. final_beat stands for that change, because it is set before
+    // every final issue and issue settles too late for a gate's enable.
+    logic        drain_load;
     logic [31:0] drain_phase;
     logic [31:0] drain_slope;
 
+    assign drain_load = rst | final_beat | (|bank_load);
+
     always_ff @(posedge clk) begin
-        if (issue & final_beat) begin
-            drain_phase <= bank_phase_next[~drain_bank];
-            drain_slope <= bank_slope_next[~drain_bank];
-        end else begin
-            drain_phase <= bank_phase_next[drain_bank];
-            drain_slope <= bank_slope_next[drain_bank];
+        if (drain_load) begin
+            if (issue & final_beat) begin
+                drain_phase <= bank_phase_next[~drain_bank];
+                drain_slope <= bank_slope_next[~drain_bank];
+            end else begin
+                drain_phase <= bank_phase_next[drain_bank];
+                drain_slope <= bank_slope_next[drain_bank];
+            end
         end
     end
 
@@ -490,6 +505,7 @@ module ptu_tone_buf #(
     ptu_sram_2048x39 u_sram_b0_c0_p0 (
         .clk          (clk),
         .rst          (rst),
+        .scan_en      (scan_en),
         .enable       (sram_enable[0]),
         .write_enable (sram_write[0]),
         .address      (sram_address[0]),
@@ -500,6 +516,7 @@ module ptu_tone_buf #(
     ptu_sram_2048x39 u_sram_b0_c0_p1 (
         .clk          (clk),
         .rst          (rst),
+        .scan_en      (scan_en),
         .enable       (sram_enable[1]),
         .write_enable (sram_write[1]),
         .address      (sram_address[1]),
@@ -510,6 +527,7 @@ module ptu_tone_buf #(
     ptu_sram_2048x39 u_sram_b0_c1_p0 (
         .clk          (clk),
         .rst          (rst),
+        .scan_en      (scan_en),
         .enable       (sram_enable[2]),
         .write_enable (sram_write[2]),
         .address      (sram_address[2]),
@@ -520,6 +538,7 @@ module ptu_tone_buf #(
     ptu_sram_2048x39 u_sram_b0_c1_p1 (
         .clk          (clk),
         .rst          (rst),
+        .scan_en      (scan_en),
         .enable       (sram_enable[3]),
         .write_enable (sram_write[3]),
         .address      (sram_address[3]),
@@ -530,6 +549,7 @@ module ptu_tone_buf #(
     ptu_sram_2048x39 u_sram_b1_c0_p0 (
         .clk          (clk),
         .rst          (rst),
+        .scan_en      (scan_en),
         .enable       (sram_enable[4]),
         .write_enable (sram_write[4]),
         .address      (sram_address[4]),
@@ -540,6 +560,7 @@ module ptu_tone_buf #(
     ptu_sram_2048x39 u_sram_b1_c0_p1 (
         .clk          (clk),
         .rst          (rst),
+        .scan_en      (scan_en),
         .enable       (sram_enable[5]),
         .write_enable (sram_write[5]),
         .address      (sram_address[5]),
@@ -550,6 +571,7 @@ module ptu_tone_buf #(
     ptu_sram_2048x39 u_sram_b1_c1_p0 (
         .clk          (clk),
         .rst          (rst),
+        .scan_en      (scan_en),
         .enable       (sram_enable[6]),
         .write_enable (sram_write[6]),
         .address      (sram_address[6]),
@@ -560,6 +582,7 @@ module ptu_tone_buf #(
     ptu_sram_2048x39 u_sram_b1_c1_p1 (
         .clk          (clk),
         .rst          (rst),
+        .scan_en      (scan_en),
         .enable       (sram_enable[7]),
         .write_enable (sram_write[7]),
         .address      (sram_address[7]),
@@ -703,16 +726,17 @@ module ptu_tone_buf #(
         end
     end
 
+    // Stage 1 loads in every cycle, because issue settles late. Later stages
+    // load only when an entry moves in.
     always_ff @(posedge clk) begin
         flight[1].last  <= final_beat;
         flight[1].bank  <= drain_bank;
         flight[1].entry <= drain_entry;
         flight[1].zero  <= issue_zero;
         for (int stage = 2; stage <= RESULT_STAGE; stage++) begin
-            flight[stage].last  <= flight[stage-1].last;
-            flight[stage].bank  <= flight[stage-1].bank;
-            flight[stage].entry <= flight[stage-1].entry;
-            flight[stage].zero  <= flight[stage-1].zero;
+            if (flight_valid[stage-1]) begin
+                flight[stage] <= flight[stage-1];
+            end
         end
     end
 
@@ -748,8 +772,13 @@ module ptu_tone_buf #(
         end
     end
 
+    // An address is read only in the cycle after its SRAM is selected.
     always_ff @(posedge clk) begin
-        sram_read_address <= read_address_next;
+        for (int sram = 0; sram < 8; sram++) begin
+            if (read_next[sram]) begin
+                sram_read_address[sram] <= read_address_next[sram];
+            end
+        end
     end
 
     // SRAM data to the lanes
@@ -761,10 +790,12 @@ module ptu_tone_buf #(
         for (int lane = 0; lane < TONE_LANES; lane++) begin
             logic [1:0] position;
             position = flight[SELECT_STAGE].entry[1:0] + 2'(lane);
-            if (flight[SELECT_STAGE].zero[lane]) begin
-                lane_data[lane] <= 38'd0;
-            end else begin
-                lane_data[lane] <= sram_read_data[{flight[SELECT_STAGE].bank, position[0], position[1]}][37:0];
+            if (flight_valid[SELECT_STAGE]) begin
+                if (flight[SELECT_STAGE].zero[lane]) begin
+                    lane_data[lane] <= 38'd0;
+                end else begin
+                    lane_data[lane] <= sram_read_data[{flight[SELECT_STAGE].bank, position[0], position[1]}][37:0];
+                end
             end
         end
     end
diff --git a/rtl/ptu_tone_lane.sv b/rtl/ptu_tone_lane.sv
index 223a575..24ecfeb 100644
--- a/rtl/ptu_tone_lane.sv
+++ b/rtl/ptu_tone_lane.sv
@@ -37,7 +37,7 @@ module ptu_tone_lane (
 
     ptu_sincos u_sincos (
         .clk     (clk),
-        .advance (1'b1),
+        .advance ('1),
         .phase   (phase16_q),
         .cosine  (cosine),
         .sine    (sine)
