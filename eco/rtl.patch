diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 0c2271d..4155ddf 100644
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
@@ -49,6 +50,23 @@ module ahb_regs (
   assign hreadyout = 1'b1;
   assign hresp     = 1'b0;
 
+  // The settings exchange runs on a copy of hresetn whose assertion is
+  // synchronized to hclk, so that the address phase, the settings
+  // registers, the requests and the synchronized acknowledges clear just
+  // after one hclk edge and a transfer register loads at an edge only a word
+  // that the registers held, and only when its exchange has closed. Its
+  // release is hresetn's own, at the same edge.
+  logic run_stage1;
+  logic run_stage2;
+  logic run_n;
+
+  always_ff @(posedge hclk) begin
+    run_stage1 <= hresetn;
+    run_stage2 <= run_stage1;
+  end
+
+  assign run_n = run_stage2 | hresetn;
+
   // register the address phase
   logic       address_phase;
   logic       data_write;
@@ -56,8 +74,8 @@ module ahb_regs (
 
   assign address_phase = hsel & hready & htrans[1];
 
-  always_ff @(posedge hclk or negedge hresetn) begin
-    if (!hresetn) begin
+  always_ff @(posedge hclk or negedge run_n) begin
+    if (!run_n) begin
       data_write   <= 1'b0;
       data_address <= '0;
     end else begin
@@ -74,14 +92,16 @@ module ahb_regs (
   logic [10:0] latency;
   logic [7:0]  window_offset;
   logic [9:0]  window_width;
+  logic [5:0]  chip_id;
 
-  always_ff @(posedge hclk or negedge hresetn) begin
-    if (!hresetn) begin
+  always_ff @(posedge hclk or negedge run_n) begin
+    if (!run_n) begin
       control_enable <= 1'b0;
       channel_enable <= '0;
       latency        <= '0;
       window_offset  <= '0;
       window_width   <= '0;
+      chip_id        <= '0;
     end else if (data_write) begin
       case (data_address)
         CONTROL:        control_enable <= hwdata[0];
@@ -89,6 +109,7 @@ module ahb_regs (
         LATENCY:        latency        <= hwdata[10:0];
         WINDOW_OFFSET:  window_offset  <= hwdata[7:0];
         WINDOW_WIDTH:   window_width   <= hwdata[9:0];
+        CHIP_ID:        chip_id        <= hwdata[5:0];
         default:        ;
       endcase
     end
@@ -102,7 +123,7 @@ module ahb_regs (
 
   sync_2ff u_hit_acknowledge_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (run_n),
     .d     (hit_acknowledge),
     .q     (hit_acknowledge_seen)
   );
@@ -116,7 +137,7 @@ module ahb_regs (
 
   sync_2ff u_core_acknowledge_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (run_n),
     .d     (core_acknowledge),
     .q     (core_acknowledge_seen)
   );
@@ -137,30 +158,56 @@ module ahb_regs (
   assign hit_exchange_closed  = hit_request == hit_acknowledge_seen;
   assign core_exchange_closed = core_request == core_acknowledge_seen;
 
+  // A request is held low while its domain is in reset, so that the port
+  // finds it low and takes the next toggle, one exchange after the reset.
+  // The hold starts only once the domain has been seen running since
+  // hresetn, because the reset bridges read 1 for two cycles after it.
+  logic hit_seen_running;
+  logic core_seen_running;
+
+  always_ff @(posedge hclk or negedge run_n) begin
+    if (!run_n) begin
+      hit_seen_running  <= 1'b0;
+      core_seen_running <= 1'b0;
+    end else begin
+      if (!hit_in_reset) begin
+        hit_seen_running <= 1'b1;
+      end
+      if (!core_in_reset) begin
+        core_seen_running <= 1'b1;
+      end
+    end
+  end
+
   // toggle the requests
-  always_ff @(posedge hclk or negedge hresetn) begin
-    if (!hresetn) begin
+  always_ff @(posedge hclk or negedge run_n) begin
+    if (!run_n) begin
       hit_request  <= 1'b0;
       core_request <= 1'b0;
     end else begin
-      if (hit_exchange_closed) begin
+      if (hit_in_reset && hit_seen_running) begin
+        hit_request <= 1'b0;
+      end else if (hit_exchange_closed) begin
         hit_request <= ~hit_request;
       end
-      if (core_exchange_closed) begin
+      if (core_in_reset && core_seen_running) begin
+        core_request <= 1'b0;
+      end else if (core_exchange_closed) begin
         core_request <= ~core_request;
       end
     end
   end
 
-  // The transfer registers have no reset, so a fast domain that answers an
-  // exchange while hresetn asserts still samples a stable value. They are
-  // loaded before the first request toggle after reset.
+  // The transfer registers have no reset and hold while run_n is low,
+  // because the request drops as run_n asserts and a fast domain takes the
+  // word in answer. They are loaded with the first request toggle after the
+  // reset.
   always_ff @(posedge hclk) begin
-    if (hit_exchange_closed) begin
+    if (hit_exchange_closed && run_n) begin
       hit_transfer <= {control_enable, channel_enable};
     end
-    if (core_exchange_closed) begin
-      core_transfer <= {latency, window_offset, window_width};
+    if (core_exchange_closed && run_n) begin
+      core_transfer <= {chip_id, latency, window_offset, window_width};
     end
   end
 
@@ -202,6 +249,7 @@ module ahb_regs (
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
diff --git a/rtl/match_bank.sv b/rtl/match_bank.sv
index a2e88e6..8e2b6d0 100644
--- a/rtl/match_bank.sv
+++ b/rtl/match_bank.sv
@@ -408,12 +408,12 @@ module match_bank #(
     end else begin
       if (ring_dropped) begin
         ring_overflow_flag <= 1'b1;
-      end else if (marker_push) begin
+      end else if (marker_push && searching) begin
         ring_overflow_flag <= 1'b0;
       end
       if (report_double) begin
         double_error_flag <= 1'b1;
-      end else if (marker_push) begin
+      end else if (marker_push && searching) begin
         double_error_flag <= 1'b0;
       end
       if (start) begin
@@ -436,10 +436,13 @@ module match_bank #(
   end
 
   // Queue hits and markers for the derandomizer. The head of the queue sits
-  // in the output register and three more entries are stored behind it.
+  // in the output register and three more entries are stored behind it. The
+  // marker of a skipped trigger carries no pending flag, which stays for the
+  // next search.
   assign queue_push = (send && !queue_full) || marker_push;
   assign queue_pop  = out_taken && out_valid;
-  assign push_entry = marker_push ? {1'b1, 29'd0, ring_overflow_flag, double_error_flag, hit_limit_flag}
+  assign push_entry = marker_push ? {1'b1, 29'd0, ring_overflow_flag && searching, double_error_flag && searching,
+                                     hit_limit_flag}
                                   : {1'b0, 1'b0, BANK_NUMBER, current_lane, read_word[25:0]};
 
   assign head_free    = !out_valid || queue_pop;
diff --git a/rtl/match_control.sv b/rtl/match_control.sv
index c105c80..b7600d1 100644
--- a/rtl/match_control.sv
+++ b/rtl/match_control.sv
@@ -157,7 +157,18 @@ module match_control (
 
   assign next_start     = reference_start;
   assign drop_reference = reference_start;
-  assign now_quarter    = now_time[13:0];
+
+  // Give the banks now a cycle late. The launch decides on the over-age and
+  // wait registers, which took now a cycle before, and the banks' idle scan
+  // must judge the window's hits against the same now until the search
+  // starts two cycles after the launch.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      now_quarter <= 14'd0;
+    end else begin
+      now_quarter <= now_time[13:0];
+    end
+  end
 
   // Register the bank and derandomizer states, which come from far across
   // the block. They show a launch two cycles late, so a count of its own
diff --git a/rtl/settings_port.sv b/rtl/settings_port.sv
index 5347d75..72cadae 100644
--- a/rtl/settings_port.sv
+++ b/rtl/settings_port.sv
@@ -30,6 +30,22 @@ module settings_port #(
     .q     (request_seen)
   );
 
+  // After its own reset the port answers the request level that it finds
+  // without taking the transfer word, because hclk may have stopped with the
+  // toggle left high. The synchronizer shows that level from the third cycle,
+  // so the port takes settings only from an exchange after it.
+  logic [1:0] settle;
+  logic       armed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settle <= 2'd0;
+    end else if (!armed) begin
+      settle <= settle + 2'd1;
+    end
+  end
+
+  assign armed    = settle == 2'd3;
   assign exchange = request_seen ^ acknowledge;
 
   // take the settings and return the counters
@@ -41,9 +57,11 @@ module settings_port #(
       snapshot    <= '0;
     end else if (exchange) begin
       acknowledge <= ~acknowledge;
-      settings    <= transfer;
-      loaded      <= 1'b1;
       snapshot    <= counts;
+      if (armed) begin
+        settings <= transfer;
+        loaded   <= 1'b1;
+      end
     end
   end
 
