diff -ruN a/rtl/aoa_band_table.sv b/rtl/aoa_band_table.sv
--- a/rtl/aoa_band_table.sv
+++ b/rtl/aoa_band_table.sv
@@ -13,6 +13,7 @@
   input  logic [23:0]  staging_band,
   input  logic [127:0] staging_ratio,
   input  logic [31:0]  staging_threshold,
+  input  logic [19:0]  staging_enable,
 
   input  logic         issue_start,
   input  logic         issue_first,
@@ -24,7 +25,8 @@
   output logic         table_next_sel,
   output logic [47:0]  table_band,
   output logic [255:0] table_ratio,
-  output logic [63:0]  table_threshold
+  output logic [63:0]  table_threshold,
+  output logic [39:0]  table_enable
 );
 
   // commit request from clk_cfg
@@ -103,6 +105,7 @@
     logic [23:0]  band;
     logic [127:0] ratio;
     logic [31:0]  threshold;
+    logic [19:0]  enable;
 
     aoa_clock_gate u_cg_copy (
       .clk         (clk),
@@ -115,11 +118,13 @@
       band      <= staging_band;
       ratio     <= staging_ratio;
       threshold <= staging_threshold;
+      enable    <= staging_enable;
     end
 
     assign table_band[copy*24 +: 24]      = band;
     assign table_ratio[copy*128 +: 128]   = ratio;
     assign table_threshold[copy*32 +: 32] = threshold;
+    assign table_enable[copy*20 +: 20]    = enable;
   end
 
 endmodule
diff -ruN a/rtl/aoa_cfg_regs.sv b/rtl/aoa_cfg_regs.sv
--- a/rtl/aoa_cfg_regs.sv
+++ b/rtl/aoa_cfg_regs.sv
@@ -3,7 +3,7 @@
 // high. The unit holds the staging band table and starts the commit and
 // snapshot transfers to clk_dsp, each a four-phase request with the
 // acknowledge synchronized here, and reads the counter snapshot when the
-// snapshot acknowledge arrives.
+// snapshot acknowledge arrives. The stave enables belong to the staging table.
 module aoa_cfg_regs (
   input  logic         clk,
   input  logic         rst_n,
@@ -13,15 +13,13 @@
   output logic         cfg_ack,
   input  logic         cfg_write,
   input  logic [7:0]   cfg_addr,
-  // bits outside the register fields are not stored
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]  cfg_wdata,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [31:0]  cfg_rdata,
 
   output logic [23:0]  staging_band,
   output logic [127:0] staging_ratio,
   output logic [31:0]  staging_threshold,
+  output logic [19:0]  staging_enable,
 
   output logic         commit_req,
   input  logic         commit_ack,
@@ -39,6 +37,7 @@
   localparam logic [7:0] ADDR_STATUS     = 8'h01;
   localparam logic [7:0] ADDR_BAND_STEPS = 8'h02;
   localparam logic [7:0] ADDR_FIT_STALLS = 8'h03;
+  localparam logic [7:0] ADDR_STAVE_ENABLE = 8'h20;
 
   // access strobes
   logic access;
@@ -168,6 +167,42 @@
     assign staging_band[step*3 +: 3]      = value[2:0];
   end
 
+  // stave enables
+  // The register has no reset, like the steps, so that a clk_cfg reset can't
+  // change it under a clk_dsp capture. It is loaded with every stave on in
+  // the first cycle after the reset ends, when the commit request has been
+  // low for the whole reset. A read held over the reset is served in that
+  // same cycle, so it reads the reload value.
+  logic        enable_loaded;
+  logic        enable_reload;
+  logic        enable_write;
+  logic        gclk_enable;
+  logic [19:0] stave_enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_loaded <= 1'b0;
+    end else begin
+      enable_loaded <= 1'b1;
+    end
+  end
+
+  assign enable_reload = rst_n & ~enable_loaded;
+  assign enable_write  = write_access & ~commit_busy & (cfg_addr == ADDR_STAVE_ENABLE);
+
+  aoa_clock_gate u_cg_enable (
+    .clk         (clk),
+    .enable      (enable_write | enable_reload),
+    .test_enable (scan_en),
+    .gclk        (gclk_enable)
+  );
+
+  always_ff @(posedge gclk_enable) begin
+    stave_enable <= enable_reload ? 20'hfffff : cfg_wdata[19:0];
+  end
+
+  assign staging_enable = stave_enable;
+
   // read data
   logic [31:0] read_value;
 
@@ -188,6 +223,9 @@
         ADDR_FIT_STALLS: begin
           read_value = fit_stalls;
         end
+        ADDR_STAVE_ENABLE: begin
+          read_value[19:0] = stave_enable | {20{enable_reload}};
+        end
         default: begin
           read_value = 32'd0;
         end
diff -ruN a/rtl/aoa_fit_loop.sv b/rtl/aoa_fit_loop.sv
--- a/rtl/aoa_fit_loop.sv
+++ b/rtl/aoa_fit_loop.sv
@@ -16,13 +16,13 @@
   input  logic [2:0]   in_step,
   input  logic         in_sel,
   input  logic [3:0]   in_weight,
+  input  logic         in_accept,
   input  logic [2:0]   in_shift,
   input  logic [53:0]  in_candidate,
   input  logic [17:0]  in_mid_low,
   input  logic [17:0]  in_mid_high,
   input  logic [53:0]  in_high,
   input  logic [20:0]  in_low,
-  input  logic [63:0]  table_threshold,
   input  logic [15:0]  seed_sine,
 
   output logic         retire_valid,
@@ -47,13 +47,11 @@
     return high_less | (high_equal & low_less);
   endfunction
 
-  // threshold read and acceptance
-  logic [3:0] threshold;
+  // acceptance, from the scaler
   logic       accept;
   logic       first;
 
-  assign threshold = table_threshold[{in_sel, in_step} * 4 +: 4];
-  assign accept = in_weight >= threshold;
+  assign accept = in_accept;
   assign first = (in_baseline == 5'd0) && (in_step == 3'd0);
 
   assign retire_valid = in_valid && (in_step == 3'd7);
diff -ruN a/rtl/aoa_scaler.sv b/rtl/aoa_scaler.sv
--- a/rtl/aoa_scaler.sv
+++ b/rtl/aoa_scaler.sv
@@ -2,7 +2,8 @@
 // three candidates for the fit loop. We form ph * r once from four partial
 // products on the nibbles of r, add the turns as multiples of 2r after the
 // rounding, and leave the loop only the estimate-dependent work, so every
-// output here is registered and free of the estimate.
+// output here is registered and free of the estimate. That includes the
+// step's accept, from its threshold and the enables of the baseline's staves.
 module aoa_scaler (
   input  logic         clk,
   input  logic         rst_n,
@@ -15,12 +16,15 @@
   input  logic [15:0]  in_phase,
   input  logic [3:0]   in_weight,
   input  logic [255:0] table_ratio,
+  input  logic [63:0]  table_threshold,
+  input  logic [39:0]  table_enable,
 
   output logic         out_valid,
   output logic [4:0]   out_baseline,
   output logic [2:0]   out_step,
   output logic         out_sel,
   output logic [3:0]   out_weight,
+  output logic         out_accept,
   output logic [2:0]   out_shift,
   output logic [53:0]  out_candidate,
   output logic [17:0]  out_mid_low,
@@ -192,6 +196,20 @@
     candidate_value[2] <= clamp_above;
   end
 
+  // step accept
+  // Baseline b is used only with staves b and b + 1 both enabled. The table
+  // is read here, a cycle ahead of the retire of step 7, so the copy can't
+  // change under it.
+  logic [3:0]  candidate_threshold;
+  logic [19:0] candidate_enable;
+  logic [31:0] baseline_used;
+  logic        candidate_accept;
+
+  assign candidate_threshold = table_threshold[{candidate_sel, candidate_step} * 4 +: 4];
+  assign candidate_enable    = table_enable[candidate_sel * 20 +: 20];
+  assign baseline_used       = 32'(candidate_enable[18:0] & candidate_enable[19:1]);
+  assign candidate_accept    = (candidate_weight >= candidate_threshold) & baseline_used[candidate_baseline];
+
   // midpoints, primed candidates and their parts
   logic signed [18:0] half;
   logic signed [18:0] mid_low_sum;
@@ -224,6 +242,7 @@
     out_step     <= candidate_step;
     out_sel      <= candidate_sel;
     out_weight   <= candidate_weight;
+    out_accept   <= candidate_accept;
     out_shift    <= candidate_shift;
     out_mid_low  <= mid_low_sum[18:1];
     out_mid_high <= mid_high_sum[18:1];
diff -ruN a/rtl/aoa_top.sv b/rtl/aoa_top.sv
--- a/rtl/aoa_top.sv
+++ b/rtl/aoa_top.sv
@@ -130,6 +130,7 @@
   logic [47:0]  table_band;
   logic [255:0] table_ratio;
   logic [63:0]  table_threshold;
+  logic [39:0]  table_enable;
   logic         store_room;
   logic         issue_valid;
   logic         issue_start;
@@ -203,6 +204,7 @@
   logic [2:0]  scaled_step;
   logic        scaled_sel;
   logic [3:0]  scaled_weight;
+  logic        scaled_accept;
   logic [2:0]  scaled_shift;
   logic [53:0] scaled_candidate;
   logic [17:0] scaled_mid_low;
@@ -221,11 +223,14 @@
     .in_phase       (phase_value),
     .in_weight      (phase_weight),
     .table_ratio    (table_ratio),
+    .table_threshold (table_threshold),
+    .table_enable   (table_enable),
     .out_valid      (scaled_valid),
     .out_baseline   (scaled_baseline),
     .out_step       (scaled_step),
     .out_sel        (scaled_sel),
     .out_weight     (scaled_weight),
+    .out_accept     (scaled_accept),
     .out_shift      (scaled_shift),
     .out_candidate  (scaled_candidate),
     .out_mid_low    (scaled_mid_low),
@@ -254,13 +259,13 @@
     .in_step         (scaled_step),
     .in_sel          (scaled_sel),
     .in_weight       (scaled_weight),
+    .in_accept       (scaled_accept),
     .in_shift        (scaled_shift),
     .in_candidate    (scaled_candidate),
     .in_mid_low      (scaled_mid_low),
     .in_mid_high     (scaled_mid_high),
     .in_high         (scaled_high),
     .in_low          (scaled_low),
-    .table_threshold (table_threshold),
     .seed_sine       (seed_sine),
     .retire_valid    (retire_valid),
     .retire_sel      (retire_sel),
@@ -318,6 +323,7 @@
   logic [23:0]  staging_band;
   logic [127:0] staging_ratio;
   logic [31:0]  staging_threshold;
+  logic [19:0]  staging_enable;
   logic         snapshot_req;
   logic         snapshot_ack;
   logic [31:0]  snapshot_band_steps;
@@ -332,6 +338,7 @@
     .staging_band      (staging_band),
     .staging_ratio     (staging_ratio),
     .staging_threshold (staging_threshold),
+    .staging_enable    (staging_enable),
     .issue_start       (issue_start),
     .issue_first       (issue_first),
     .issue_sel         (issue_sel),
@@ -341,7 +348,8 @@
     .table_next_sel    (table_next_sel),
     .table_band        (table_band),
     .table_ratio       (table_ratio),
-    .table_threshold   (table_threshold)
+    .table_threshold   (table_threshold),
+    .table_enable      (table_enable)
   );
 
   aoa_perf_counters u_perf_counters (
@@ -370,6 +378,7 @@
     .staging_band        (staging_band),
     .staging_ratio       (staging_ratio),
     .staging_threshold   (staging_threshold),
+    .staging_enable      (staging_enable),
     .commit_req          (commit_req),
     .commit_ack          (commit_ack),
     .snapshot_req        (snapshot_req),
