diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -19,7 +19,7 @@
   output logic [31:0]  hrdata,
   output logic         irq,
 
-  output logic [159:0] cfg_bank,
+  output logic [163:0] cfg_bank,
   output logic         cfg_write,
 
   input  logic [100:0] adc_status,
@@ -46,6 +46,7 @@
   localparam logic [9:0] ADDR_STATUS     = 10'h00A;
   localparam logic [9:0] ADDR_SYMBOLS    = 10'h00B;
   localparam logic [9:0] ADDR_TIMING     = 10'h00C;
+  localparam logic [9:0] ADDR_MRC_CTRL   = 10'h00D;
   localparam logic [9:0] ADDR_FREQ0      = 10'h010;
   localparam logic [9:0] ADDR_FREQ1      = 10'h011;
   localparam logic [9:0] ADDR_FREQ2      = 10'h012;
@@ -113,6 +114,7 @@
   logic [3:0]  write_freq_init;
   logic        write_irq_status;
   logic        write_irq_enable;
+  logic        write_mrc_ctrl;
 
   assign lane_mask = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};
 
@@ -125,18 +127,21 @@
   assign write_freq_init[3] = data_write && (data_addr == ADDR_FREQ_INIT3);
   assign write_irq_status   = data_write && (data_addr == ADDR_IRQ_STATUS);
   assign write_irq_enable   = data_write && (data_addr == ADDR_IRQ_ENABLE);
+  assign write_mrc_ctrl     = data_write && (data_addr == ADDR_MRC_CTRL);
 
   // configuration registers
   logic [9:0]  ctrl;
   logic [15:0] loop_gain;
   logic [12:0] threshold;
   logic [23:0] freq_init [4];
+  logic [3:0]  branch_enable;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       ctrl      <= '0;
       loop_gain <= 16'h4321;
       threshold <= 13'd64;
+      branch_enable <= 4'hF;
       cfg_write <= 1'b0;
     end else begin
       if (write_ctrl)
@@ -145,7 +150,9 @@
         loop_gain <= (loop_gain & ~lane_mask[15:0]) | (hwdata[15:0] & lane_mask[15:0]);
       if (write_threshold)
         threshold <= (threshold & ~lane_mask[12:0]) | (hwdata[12:0] & lane_mask[12:0]);
-      cfg_write <= write_ctrl || write_loop_gain || write_threshold || (|write_freq_init);
+      if (write_mrc_ctrl)
+        branch_enable <= (branch_enable & ~lane_mask[3:0]) | (hwdata[3:0] & lane_mask[3:0]);
+      cfg_write <= write_ctrl || write_loop_gain || write_threshold || (|write_freq_init) || write_mrc_ctrl;
     end
   end
 
@@ -158,8 +165,8 @@
     end
   end
 
-  // The fields fill 144 bits, and the top 16 bits of the bank are zero
-  assign cfg_bank = {16'h0000, freq_init[3], freq_init[2], freq_init[1], freq_init[0],
+  // The fields fill 144 bits, and bits 159 to 144 are zero. The branch enables go to clk_dsp alone, above them.
+  assign cfg_bank = {branch_enable, 16'h0000, freq_init[3], freq_init[2], freq_init[1], freq_init[0],
                      3'b000, threshold, loop_gain, 6'b000000, ctrl};
 
   // status copies
@@ -252,6 +259,7 @@
       ADDR_STATUS:     hrdata[14:0] = {dsp_on, adc_on, dsp_locked, adc_overflow, dsp_clamped, dsp_faded};
       ADDR_SYMBOLS:    hrdata[22:0] = {dsp_ref_tag, dsp_results};
       ADDR_TIMING:     hrdata[29:0] = {dsp_peak_pos, dsp_timing_error};
+      ADDR_MRC_CTRL:   hrdata[3:0] = branch_enable;
       ADDR_FREQ0:      hrdata[23:0] = adc_freq[0];
       ADDR_FREQ1:      hrdata[23:0] = adc_freq[1];
       ADDR_FREQ2:      hrdata[23:0] = adc_freq[2];
diff -ruN a/rtl/config_rx.sv b/rtl/config_rx.sv
--- a/rtl/config_rx.sv
+++ b/rtl/config_rx.sv
@@ -3,7 +3,8 @@
 // returns the request as the acknowledge. Once the synchronizer has settled after reset the bank is loaded
 // unconditionally, because the sender may have toggled an even number of times while this domain was in reset.
 module config_rx #(
-  parameter int WIDTH = 160
+  parameter int               WIDTH       = 160,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -11,12 +12,12 @@
   input  logic [WIDTH-1:0] bank_in,
   output logic             ack_toggle,
   output logic [WIDTH-1:0] cfg_bank,
-  output logic             cfg_load
+  output logic             cfg_load,
+  output logic             primed
 );
 
   logic       req_sync;
   logic [1:0] settle;
-  logic       primed;
   logic       load;
 
   sync_2ff #(.WIDTH(1)) u_sync_req (
@@ -42,7 +43,7 @@
       primed     <= 1'b0;
       ack_toggle <= 1'b0;
       cfg_load   <= 1'b0;
-      cfg_bank   <= '0;
+      cfg_bank   <= RESET_VALUE;
     end else begin
       primed   <= settle[1];
       cfg_load <= load;
diff -ruN a/rtl/hunza_div.sv b/rtl/hunza_div.sv
--- a/rtl/hunza_div.sv
+++ b/rtl/hunza_div.sv
@@ -228,18 +228,19 @@
   // configuration crossings
   localparam logic [159:0] CFG_RESET = {16'h0000, 96'h0, 3'b000, 13'd64, 16'h4321, 6'b000000, 10'h000};
 
-  logic [159:0] cfg_bank;
+  logic [163:0] cfg_bank;
   logic         cfg_write;
   logic         adc_cfg_req;
   logic         adc_cfg_ack;
   logic [159:0] adc_cfg_held;
   logic         dsp_cfg_req;
   logic         dsp_cfg_ack;
-  logic [159:0] dsp_cfg_held;
+  logic [163:0] dsp_cfg_held;
   logic [159:0] adc_cfg;
   logic         adc_cfg_load;
-  logic [159:0] dsp_cfg;
+  logic [163:0] dsp_cfg;
   logic         dsp_cfg_load;
+  logic         dsp_cfg_primed;
 
   config_tx #(
     .WIDTH       (160),
@@ -247,7 +248,7 @@
   ) u_cfg_tx_adc (
     .clk        (hclk_root),
     .rst_n      (hclk_rst_n),
-    .bank_in    (cfg_bank),
+    .bank_in    (cfg_bank[159:0]),
     .write      (cfg_write),
     .ack_toggle (adc_cfg_ack),
     .req_toggle (adc_cfg_req),
@@ -256,8 +257,8 @@
   );
 
   config_tx #(
-    .WIDTH       (160),
-    .RESET_VALUE (CFG_RESET)
+    .WIDTH       (164),
+    .RESET_VALUE ({4'hF, CFG_RESET})
   ) u_cfg_tx_dsp (
     .clk        (hclk_root),
     .rst_n      (hclk_rst_n),
@@ -278,11 +279,13 @@
     .bank_in    (adc_cfg_held),
     .ack_toggle (adc_cfg_ack),
     .cfg_bank   (adc_cfg),
-    .cfg_load   (adc_cfg_load)
+    .cfg_load   (adc_cfg_load),
+    .primed     ()
   );
 
   config_rx #(
-    .WIDTH (160)
+    .WIDTH       (164),
+    .RESET_VALUE ({4'hF, 160'h0})
   ) u_cfg_rx_dsp (
     .clk        (dsp_clk),
     .rst_n      (dsp_rst_sync_n),
@@ -290,7 +293,8 @@
     .bank_in    (dsp_cfg_held),
     .ack_toggle (dsp_cfg_ack),
     .cfg_bank   (dsp_cfg),
-    .cfg_load   (dsp_cfg_load)
+    .cfg_load   (dsp_cfg_load),
+    .primed     (dsp_cfg_primed)
   );
 
   // clk_adc configuration fields
@@ -331,6 +335,7 @@
   logic [23:0] dsp_freq_init1;
   logic [23:0] dsp_freq_init2;
   logic [23:0] dsp_freq_init3;
+  logic [3:0]  dsp_branch_enable;
 
   assign dsp_std          = dsp_cfg[1];
   assign dsp_fft_mode     = dsp_cfg[3:2];
@@ -348,6 +353,7 @@
   assign dsp_freq_init1   = dsp_cfg[95:72];
   assign dsp_freq_init2   = dsp_cfg[119:96];
   assign dsp_freq_init3   = dsp_cfg[143:120];
+  assign dsp_branch_enable = dsp_cfg[163:160];
 
   // Symbol lengths are registered, and the restart pulse is delayed with them so that every unit restarts
   // on the new lengths
@@ -1012,7 +1018,8 @@
   ) u_mrc (
     .clk           (dsp_clk),
     .rst_n         (dsp_rst_sync_n),
-    .ready_enable  (dsp_stay_next),
+    .ready_enable  (dsp_stay_next && dsp_cfg_primed),
+    .branch_enable (dsp_branch_enable),
     .mrc_in0_valid (mrc_in0_valid),
     .mrc_in0_ready (mrc_in0_ready),
     .mrc_in0_first (mrc_in0_first),
diff -ruN a/rtl/mrc_combiner.sv b/rtl/mrc_combiner.sv
--- a/rtl/mrc_combiner.sv
+++ b/rtl/mrc_combiner.sv
@@ -9,6 +9,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        ready_enable,
+  input  logic [3:0]  branch_enable,
 
   input  logic        mrc_in0_valid,
   output logic        mrc_in0_ready,
@@ -79,6 +80,7 @@
   logic [MRC_LANES-1:0][3:0]  lane_select;
   logic [3:0]                 issue;
   logic                       carrier_first;
+  logic [3:0]                 carrier_enable;
 
   logic [MRC_LANES-1:0][26:0] re_sum;
   logic [MRC_LANES-1:0][26:0] re_carry;
@@ -207,12 +209,24 @@
     end
   end
 
+  // Branch enables
+  // A carrier takes the enables once, in the cycle before its first issue, and keeps them until its last issue,
+  // so a configuration load in the middle of a carrier waits for the next one. A disabled branch still issues,
+  // but its lane select is gated off the operands, which then add nothing.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      carrier_enable <= 4'hF;
+    end else if (issued_next == 4'b0000) begin
+      carrier_enable <= branch_enable;
+    end
+  end
+
   // Lanes
   for (genvar l = 0; l < MRC_LANES; l++) begin : g_lane
     mrc_lane u_lane (
       .clk         (clk),
       .rst_n       (rst_n),
-      .select      (lane_select[l]),
+      .select      (lane_select[l] & carrier_enable),
       .y_i         (held_y_i),
       .y_q         (held_y_q),
       .h_i         (held_h_i),
