diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 0c2271d..7e20740 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -23,7 +23,7 @@ module ahb_regs (
   input  logic [63:0] hit_snapshot,
   input  logic        hit_loaded,
   output logic        core_request,
-  output logic [28:0] core_transfer,
+  output logic [34:0] core_transfer,
   input  logic        core_acknowledge,
   input  logic [63:0] core_snapshot,
   input  logic        core_loaded
@@ -36,6 +36,7 @@ module ahb_regs (
   localparam logic [9:0] WINDOW_OFFSET        = 10'h003;
   localparam logic [9:0] WINDOW_WIDTH         = 10'h004;
   localparam logic [9:0] STATUS               = 10'h005;
+  localparam logic [9:0] CHIP_ID              = 10'h006;
   localparam logic [9:0] HITS_DROPPED_STAGING = 10'h008;
   localparam logic [9:0] TRAILING_UNPAIRED    = 10'h009;
   localparam logic [9:0] TRIGGERS_ACCEPTED    = 10'h00A;
@@ -74,6 +75,7 @@ module ahb_regs (
   logic [10:0] latency;
   logic [7:0]  window_offset;
   logic [9:0]  window_width;
+  logic [5:0]  chip_id;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -82,6 +84,7 @@ module ahb_regs (
       latency        <= '0;
       window_offset  <= '0;
       window_width   <= '0;
+      chip_id        <= '0;
     end else if (data_write) begin
       case (data_address)
         CONTROL:        control_enable <= hwdata[0];
@@ -89,6 +92,7 @@ module ahb_regs (
         LATENCY:        latency        <= hwdata[10:0];
         WINDOW_OFFSET:  window_offset  <= hwdata[7:0];
         WINDOW_WIDTH:   window_width   <= hwdata[9:0];
+        CHIP_ID:        chip_id        <= hwdata[5:0];
         default:        ;
       endcase
     end
@@ -160,7 +164,7 @@ module ahb_regs (
       hit_transfer <= {control_enable, channel_enable};
     end
     if (core_exchange_closed) begin
-      core_transfer <= {latency, window_offset, window_width};
+      core_transfer <= {chip_id, latency, window_offset, window_width};
     end
   end
 
@@ -202,6 +206,7 @@ module ahb_regs (
       WINDOW_OFFSET:        hrdata[7:0]  = window_offset;
       WINDOW_WIDTH:         hrdata[9:0]  = window_width;
       STATUS:               hrdata[3:0]  = {core_loaded_seen, hit_loaded_seen, core_in_reset, hit_in_reset};
+      CHIP_ID:              hrdata[5:0]  = chip_id;
       HITS_DROPPED_STAGING: hrdata[15:0] = hit_counters_visible[15:0];
       TRAILING_UNPAIRED:    hrdata[15:0] = hit_counters_visible[31:16];
       TRIGGERS_ACCEPTED:    hrdata[15:0] = hit_counters_visible[47:32];
diff --git a/rtl/formatter.sv b/rtl/formatter.sv
index 10e7877..9ecfddc 100644
--- a/rtl/formatter.sv
+++ b/rtl/formatter.sv
@@ -2,6 +2,7 @@
 module formatter (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic [5:0]  chip_id,
   input  logic        descriptor_valid,
   input  logic [76:0] descriptor,
   output logic        descriptor_pop,
@@ -72,7 +73,7 @@ module formatter (
 
   always_comb begin
     case (section)
-      SECTION_HEADER:  built_word = {2'b10, 6'd0, event_number, bunch_number};
+      SECTION_HEADER:  built_word = {2'b10, chip_id, event_number, bunch_number};
       SECTION_MASK:    built_word = channel_mask;
       SECTION_TRAILER: built_word = {2'b11, error_flags, event_number, 5'd0, hit_total + 7'd3};
       default:         built_word = 32'd0;
diff --git a/rtl/fretsaw_trm.sv b/rtl/fretsaw_trm.sv
index c16a3e0..2b3fa34 100644
--- a/rtl/fretsaw_trm.sv
+++ b/rtl/fretsaw_trm.sv
@@ -180,23 +180,25 @@ module fretsaw_trm #(
   logic        hit_loaded;
   logic        core_request;
   logic        core_acknowledge;
-  logic [28:0] core_transfer;
+  logic [34:0] core_transfer;
   logic [63:0] core_snapshot;
   logic        core_loaded;
 
   logic [32:0] hit_settings;
-  logic [28:0] core_settings;
+  logic [34:0] core_settings;
   logic        block_enable;
   logic [31:0] channel_enable;
   logic [10:0] latency;
   logic [7:0]  window_offset;
   logic [9:0]  window_width;
+  logic [5:0]  chip_id;
 
   assign block_enable   = hit_settings[32];
   assign channel_enable = hit_settings[31:0];
   assign latency        = core_settings[28:18];
   assign window_offset  = core_settings[17:10];
   assign window_width   = core_settings[9:0];
+  assign chip_id        = core_settings[34:29];
 
   ahb_regs u_ahb_regs (
     .hclk                   (register_clock),
@@ -252,7 +254,7 @@ module fretsaw_trm #(
   logic       event_sent;
 
   settings_port #(
-    .SETTINGS_WIDTH (29)
+    .SETTINGS_WIDTH (35)
   ) u_settings_core (
     .clk          (core_clock),
     .rst_n        (core_reset_n),
@@ -515,6 +517,7 @@ module fretsaw_trm #(
   formatter u_formatter (
     .clk              (core_clock),
     .rst_n            (core_reset_n),
+    .chip_id          (chip_id),
     .descriptor_valid (descriptor_valid),
     .descriptor       (descriptor),
     .descriptor_pop   (descriptor_pop),
