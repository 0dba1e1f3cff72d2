diff --git a/rtl/mvdr_ahb.sv b/rtl/mvdr_ahb.sv
index 0074506..3f21f20 100644
--- a/rtl/mvdr_ahb.sv
+++ b/rtl/mvdr_ahb.sv
@@ -34,7 +34,7 @@ module mvdr_ahb (
   localparam logic [5:0] INDEX_EVENTS = 6'h03;
   localparam logic [5:0] INDEX_BINS = 6'h04;
   localparam logic [5:0] INDEX_ID = 6'h05;
-  localparam logic [31:0] ID_VALUE = 32'h4D56_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4D56_0003;
 
   logic       address_phase;
   logic       write_phase;
@@ -48,6 +48,7 @@ module mvdr_ahb (
   logic [7:0] eta;
   logic [1:0] ref_left;
   logic [1:0] ref_right;
+  logic       omni;
   logic [4:0] load_shift;
 
   logic       write_config0;
@@ -98,6 +99,7 @@ module mvdr_ahb (
       eta <= 8'd51;
       ref_left <= 2'd0;
       ref_right <= 2'd2;
+      omni <= 1'b0;
     end else if (write_config0) begin
       threshold <= hwdata[7:0];
       alpha_shift <= next_alpha_shift;
@@ -105,6 +107,7 @@ module mvdr_ahb (
       eta <= hwdata[23:16];
       ref_left <= hwdata[25:24];
       ref_right <= hwdata[27:26];
+      omni <= hwdata[28];
     end
   end
 
@@ -116,7 +119,7 @@ module mvdr_ahb (
     end
   end
 
-  assign config0 = {4'd0, ref_right, ref_left, eta, lambda_shift, alpha_shift, threshold};
+  assign config0 = {3'd0, omni, ref_right, ref_left, eta, lambda_shift, alpha_shift, threshold};
   assign config1 = {27'd0, load_shift};
 
   // read data
diff --git a/rtl/mvdr_config_sync.sv b/rtl/mvdr_config_sync.sv
index d0bb682..9642a1a 100644
--- a/rtl/mvdr_config_sync.sv
+++ b/rtl/mvdr_config_sync.sv
@@ -21,7 +21,7 @@ module mvdr_config_sync (
   input  logic [23:0] core_bins
 );
 
-  localparam logic [32:0] CONFIG_RESET = {5'd8, 2'd2, 2'd0, 8'd51, 4'd10, 4'd4, 8'd128};
+  localparam logic [33:0] CONFIG_RESET = {1'b0, 5'd8, 2'd2, 2'd0, 8'd51, 4'd10, 4'd4, 8'd128};
 
   logic        config_pending;
   logic        config_loading;
@@ -29,11 +29,11 @@ module mvdr_config_sync (
   logic        config_request;
   logic        config_start;
   logic        config_acknowledge_hclk;
-  logic [32:0] config_hold;
+  logic [33:0] config_hold;
   logic        config_request_clk;
   logic        config_acknowledge;
   logic        config_capture;
-  logic [32:0] config_core;
+  logic [33:0] config_core;
   logic        config_needed;
   logic        config_needed_hclk;
 
@@ -71,7 +71,7 @@ module mvdr_config_sync (
 
   always_ff @(posedge hclk) begin
     if (config_loading) begin
-      config_hold <= {config1[4:0], config0[27:0]};
+      config_hold <= {config0[28], config1[4:0], config0[27:0]};
     end
   end
 
@@ -115,7 +115,7 @@ module mvdr_config_sync (
     end
   end
 
-  assign core_config0 = {4'd0, config_core[27:0]};
+  assign core_config0 = {3'd0, config_core[33], config_core[27:0]};
   assign core_config1 = {27'd0, config_core[32:28]};
 
   // status source, clk
diff --git a/rtl/mvdr_sequencer.sv b/rtl/mvdr_sequencer.sv
index 6c067bc..fed5158 100644
--- a/rtl/mvdr_sequencer.sv
+++ b/rtl/mvdr_sequencer.sv
@@ -95,6 +95,7 @@ module mvdr_sequencer (
   logic [7:0] init_address;
   logic       init_odd;
   logic       begin_bin;
+  logic [8:0] eta_scaled;
 
   // initialization sweep, which starts one cycle after reset so that no memory request is made in reset
   always_ff @(posedge clk or negedge reset_n) begin
@@ -170,6 +171,9 @@ module mvdr_sequencer (
     end
   endfunction
 
+  // omnidirectional mode takes eta as exactly one
+  assign eta_scaled = config0[28] ? 9'd256 : {1'b0, config0[23:16]};
+
   // the microprogram machine sees these change only at a bin start
   always_ff @(posedge clk) begin
     if (begin_bin) begin
@@ -178,10 +182,10 @@ module mvdr_sequencer (
       absent <= bin_presence < config0[7:0];
       alpha_shift <= config0[11:8];
       lambda_shift <= config0[15:12];
-      eta_value <= normalized_value({1'b0, config0[23:16]});
-      eta_exponent <= normalized_exponent({1'b0, config0[23:16]});
-      rest_value <= normalized_value(9'd256 - {1'b0, config0[23:16]});
-      rest_exponent <= normalized_exponent(9'd256 - {1'b0, config0[23:16]});
+      eta_value <= normalized_value(eta_scaled);
+      eta_exponent <= normalized_exponent(eta_scaled);
+      rest_value <= normalized_value(9'd256 - eta_scaled);
+      rest_exponent <= normalized_exponent(9'd256 - eta_scaled);
       ref_left <= config0[25:24];
       ref_right <= config0[27:26];
       load_shift <= config1[4:0];
