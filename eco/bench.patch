diff --git a/tb/fretsaw_registers.svh b/tb/fretsaw_registers.svh
index 71a4865..ea2db08 100644
--- a/tb/fretsaw_registers.svh
+++ b/tb/fretsaw_registers.svh
@@ -6,6 +6,7 @@
   localparam logic [11:0] WINDOW_OFFSET        = 12'h00C;
   localparam logic [11:0] WINDOW_WIDTH         = 12'h010;
   localparam logic [11:0] STATUS               = 12'h014;
+  localparam logic [11:0] CHIP_ID              = 12'h018;
   localparam logic [11:0] HITS_DROPPED_STAGING = 12'h020;
   localparam logic [11:0] TRAILING_UNPAIRED    = 12'h024;
   localparam logic [11:0] TRIGGERS_ACCEPTED    = 12'h028;
diff --git a/tb/fretsaw_trm_tb.sv b/tb/fretsaw_trm_tb.sv
index c4f5235..d530b94 100644
--- a/tb/fretsaw_trm_tb.sv
+++ b/tb/fretsaw_trm_tb.sv
@@ -299,8 +299,10 @@ module fretsaw_trm_tb;
     want_header = record_header(record);
     want = 6'(record_trailer(record) >> 24);
     care = 6'(record_care[record]);
-    if (header != want_header)
+    if ({header[31:30], header[23:0]} != {want_header[31:30], want_header[23:0]})
       return "header";
+    if (header[29:24] != want_header[29:24])
+      return $sformatf("chip identifier %02h, expected %02h", header[29:24], want_header[29:24]);
 
     // An aged trigger goes out empty.
     if ((flags & FLAG_OVER_AGE) != 0 && (mode & MODE_OVER_AGE) != 0) begin
@@ -386,7 +388,7 @@ module fretsaw_trm_tb;
     hit_count = count - 3;
 
     // event format
-    if (header[31:30] != 2'b10 || header[29:24] != 6'd0)
+    if (header[31:30] != 2'b10)
       fail($sformatf("header %08h malformed", header));
     want_mask = '0;
     for (int index = 1; index <= hit_count; index++) begin
@@ -575,6 +577,105 @@ module fretsaw_trm_tb;
       fail($sformatf("read %03h gave %08h, expected %0d to %0d", address_word[11:0], value, low, high));
   endtask
 
+  // test mode registers
+  `include "tb/fretsaw_registers.svh"
+
+  wire bus_clock = test_mode ? scan_clk : hclk;
+
+  `include "tb/fretsaw_ahb.svh"
+
+  task automatic expect_register(input string step, input logic [11:0] address, input logic [31:0] want);
+    logic [31:0] value;
+    read_register(address, value);
+    if (value !== want)
+      fail($sformatf("%s: register %03h reads %08h, expected %08h", step, address, value, want));
+  endtask
+
+  // Test mode is entered in capture and scan_en stays low throughout. In the scan-inserted netlist a
+  // shift would replace every register's state, so no expectation could cross it.
+  task automatic run_test_mode();
+    logic [11:0] settings [6] = '{CONTROL, CHANNEL_ENABLE, LATENCY, WINDOW_OFFSET, WINDOW_WIDTH, CHIP_ID};
+    logic [31:0] written [6] = '{32'hFFFF_FFFE, 32'hC35A_0F69, 32'hFFFF_F5A3, 32'hFFFF_FF4B, 32'hFFFF_FEC7,
+                                 32'hFFFF_FFED};
+    logic [31:0] fields [6] = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_07FF, 32'h0000_00FF, 32'h0000_03FF,
+                                32'h0000_003F};
+
+    // stop hclk low, then raise test_mode while scan_clk is low
+    $display("test mode: entry at %0.1f ns", $realtime);
+    hclk_running = 1'b0;
+    repeat (2) @(negedge scan_clk);
+    #1;
+    test_mode = 1'b1;
+    repeat (3) @(posedge scan_clk);
+
+    // Both fast domains took settings before the entry and no reset has acted since, so bits 2 and 3
+    // still read 1. Bits 0 and 1 read 0 in test mode.
+    expect_register("test mode entry", STATUS, 32'hC);
+
+    // write every RW register on scan_clk and read it back
+    $display("test mode: register writes on scan_clk");
+    foreach (settings[index])
+      write_register(settings[index], written[index]);
+    foreach (settings[index])
+      expect_register("test mode write", settings[index], written[index] & fields[index]);
+
+    // hresetn acts on the register domain directly, and the loaded bits return two cycles later
+    $display("test mode: hresetn");
+    @(posedge scan_clk);
+    #10;
+    hresetn = 1'b0;
+    repeat (2) @(posedge scan_clk);
+    #10;
+    hresetn = 1'b1;
+    repeat (3) @(posedge scan_clk);
+    foreach (settings[index])
+      expect_register("test mode hresetn", settings[index], 32'd0);
+    expect_register("test mode hresetn", STATUS, 32'hC);
+
+    // Fast resets clear their own loaded bit only, and bits 0 and 1 stay 0.
+    $display("test mode: rst_core_n and rst_hit_n");
+    @(posedge scan_clk);
+    #10;
+    rst_core_n = 1'b0;
+    repeat (3) @(posedge scan_clk);
+    expect_register("test mode rst_core_n", STATUS, 32'h4);
+    #10;
+    rst_hit_n = 1'b0;
+    repeat (3) @(posedge scan_clk);
+    expect_register("test mode rst_core_n and rst_hit_n", STATUS, 32'h0);
+
+    // Release both fast resets in the same capture. A capture gives each fast domain at most two pulses,
+    // which cannot carry a request through its synchronizer and load it, so no settings are taken.
+    rst_core_n = 1'b1;
+    rst_hit_n = 1'b1;
+    repeat (20) @(posedge scan_clk);
+    expect_register("test mode after the fast resets", STATUS, 32'h0);
+
+    // Assert every reset before test_mode falls, so link_valid stays low while the multiplexers switch.
+    $display("test mode: exit at %0.1f ns", $realtime);
+    @(posedge scan_clk);
+    #10;
+    hresetn = 1'b0;
+    rst_core_n = 1'b0;
+    rst_hit_n = 1'b0;
+    @(negedge scan_clk);
+    #1;
+    test_mode = 1'b0;
+    hclk_running = 1'b1;
+    #200;
+    hresetn = 1'b1;
+    rst_core_n = 1'b1;
+    #20;
+    rst_hit_n = 1'b1;
+
+    // Both domains reload the cleared settings within 110 ns, then STATUS shows them in functional operation.
+    #400;
+    expect_register("functional operation after test mode", STATUS, 32'hC);
+    expect_register("functional operation after test mode", CHIP_ID, 32'd0);
+    if (link_valid !== 1'b0)
+      fail($sformatf("link_valid is %b after test mode, expected 0", link_valid));
+  endtask
+
   // reset pins
   task automatic align_to(input int clock, input int offset_ps);
     case (clock)
@@ -668,6 +769,17 @@ module fretsaw_trm_tb;
             $display("clk_core stops at %0.1f ns", $realtime);
           index++;
         end
+        8'h23: begin
+          // hclk stops just after a rising edge and rests low, which holds both settings exchanges
+          if (!word[0])
+            @(posedge hclk);
+          hclk_running = word[0];
+          if (word[0])
+            $display("hclk starts at %0.1f ns", $realtime);
+          else
+            $display("hclk stops at %0.1f ns", $realtime);
+          index++;
+        end
         8'h30: begin
           link_mode = int'(word[1:0]);
           ready_chance = int'(word[15:8]);
@@ -709,6 +821,8 @@ module fretsaw_trm_tb;
             fail($sformatf("stimulus stopped at record %0d", stimulus_index));
           $display("%0d events checked, %0d triggers dropped at a full queue, %0d hits dropped in staging, flags seen %02h",
                    events_seen, queue_drops, staging_missing, flags_seen);
+          if (test_name == "settings")
+            run_test_mode();
           print_verdict();
           $finish;
         end
diff --git a/tests/coverage/fretsaw_cov_tb.sv b/tests/coverage/fretsaw_cov_tb.sv
index 313da70..7e22295 100644
--- a/tests/coverage/fretsaw_cov_tb.sv
+++ b/tests/coverage/fretsaw_cov_tb.sv
@@ -7,6 +7,7 @@ module fretsaw_cov_tb;
 
   localparam logic [5:0] FLAG_HIT_LIMIT     = 6'h01;
   localparam logic [5:0] FLAG_DOUBLE_ERROR  = 6'h02;
+  localparam logic [5:0] FLAG_OVER_AGE      = 6'h04;
   localparam logic [5:0] FLAG_RING_OVERFLOW = 6'h08;
   localparam logic [5:0] FLAG_TRIGGER_LOST  = 6'h20;
 
@@ -215,6 +216,7 @@ module fretsaw_cov_tb;
   int          event_size [$];
   bit          held_valid = 1'b0;
   logic [31:0] held_data;
+  logic [5:0]  header_chip_id = '0;
 
   task automatic close_event();
     logic [31:0] mask;
@@ -223,8 +225,9 @@ module fretsaw_cov_tb;
     count = current_words.size();
     mask = current_words[count - 2];
     want_mask = '0;
-    if (current_words[0][29:24] != 6'd0)
-      fail($sformatf("header %08h has bits 29:24 set", current_words[0]));
+    if (current_words[0][29:24] != header_chip_id)
+      fail($sformatf("header %08h carries chip identifier %02h, expected %02h", current_words[0],
+                     current_words[0][29:24], header_chip_id));
     for (int index = 1; index < count - 2; index++) begin
       if (current_words[index][31])
         fail($sformatf("hit word %08h has bit 31 set", current_words[index]));
@@ -368,10 +371,13 @@ module fretsaw_cov_tb;
     logic [31:0] value;
     logic [11:0] counters [8] = '{HITS_DROPPED_STAGING, TRAILING_UNPAIRED, TRIGGERS_ACCEPTED, TRIGGERS_DROPPED,
                                   HITS_DROPPED_RING, SEC_CORRECTED, SEC_UNCORRECTED, EVENTS_SENT};
-    logic [11:0] settings [5] = '{CONTROL, CHANNEL_ENABLE, LATENCY, WINDOW_OFFSET, WINDOW_WIDTH};
-    logic [31:0] field [5] = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_07FF, 32'h0000_00FF, 32'h0000_03FF};
+    logic [11:0] settings [6] = '{CONTROL, CHANNEL_ENABLE, LATENCY, WINDOW_OFFSET, WINDOW_WIDTH, CHIP_ID};
+    logic [31:0] field [6] = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_07FF, 32'h0000_00FF, 32'h0000_03FF,
+                               32'h0000_003F};
     logic [31:0] pattern [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
-    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h01C, 12'h418, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    logic [31:0] identifiers [2] = '{32'hFFFF_FFEA, 32'h0000_0015};
+    int sent;
 
     // fast domains still in reset
     #50;
@@ -390,7 +396,7 @@ module fretsaw_cov_tb;
     $display("registers: reset values");
     check_register(STATUS, 32'hC);
     check_register(CONTROL, 32'd1);
-    for (int index = 1; index < 5; index++)
+    for (int index = 1; index < 6; index++)
       check_register(settings[index], 32'd0);
     foreach (counters[index])
       check_register(counters[index], 32'd0);
@@ -407,7 +413,7 @@ module fretsaw_cov_tb;
     end
     foreach (settings[index])
       write_register(settings[index], 32'd0);
-    for (int index = 0; index < 5; index++) begin
+    for (int index = 0; index < 6; index++) begin
       write_register(settings[index], 32'hFFFF_FFFF);
       foreach (settings[other])
         check_register(settings[other], other == index ? field[index] : 32'd0);
@@ -522,6 +528,7 @@ module fretsaw_cov_tb;
     check_register(WINDOW_WIDTH, 32'h0000_0011);
     for (int index = 0; index < 4; index++)
       check_register(settings[index], 32'd0);
+    check_register(CHIP_ID, 32'd0);
     #(EXCHANGE_NS);
     check_register(STATUS, 32'hC);
     check_register(TRIGGERS_ACCEPTED, 32'd5);
@@ -570,6 +577,42 @@ module fretsaw_cov_tb;
     check_register(STATUS, 32'hC);
     check_register(EVENTS_SENT, 32'd0);
     check_register(TRIGGERS_ACCEPTED, 32'd1);
+
+    // Change procedure: disable, let every event out, write the identifier, and enable only once it has
+    // reached clk_core. The next header carries it.
+    $display("registers: chip identifier");
+    foreach (identifiers[step]) begin
+      sent = event_first.size();
+      write_register(CONTROL, 32'd0);
+      #(EXCHANGE_NS);
+      write_register(CHIP_ID, identifiers[step]);
+      check_register(CHIP_ID, identifiers[step] & 32'h0000_003F);
+      header_chip_id = 6'(identifiers[step]);
+      #(EXCHANGE_NS);
+      write_register(CONTROL, 32'd1);
+      #(EXCHANGE_NS);
+      plan_signal(soon(), TTC_ACCEPT);
+      wait_events(sent + 1, 50000.0);
+      expect_value("chip identifier in the header", 32'(event_word(sent, 0) >> 24),
+                   32'h80 | (identifiers[step] & 32'h3F));
+    end
+
+    // hresetn alone clears it, and the next exchange carries 0 to the headers.
+    $display("registers: chip identifier after hresetn");
+    sent = event_first.size();
+    @(posedge hclk);
+    #1;
+    hresetn = 1'b0;
+    repeat (2) @(posedge hclk);
+    #1;
+    hresetn = 1'b1;
+    @(posedge hclk);
+    check_register(CHIP_ID, 32'd0);
+    header_chip_id = 6'd0;
+    set_up(32'hFFFF_FFFF, 2, 0, 8);
+    plan_signal(soon(), TTC_ACCEPT);
+    wait_events(sent + 1, 50000.0);
+    expect_value("chip identifier in the header after hresetn", 32'(event_word(sent, 0) >> 24), 32'h80);
   endtask
 
   // exact counting of single events
@@ -1124,6 +1167,20 @@ module fretsaw_cov_tb;
   // hits written into each channel's ring buffer since the core logic left reset
   int ring_written [32];
 
+  // Waits up to 30 clk_hit cycles for a hit's coded word at its ring-buffer address, then inverts the bits of mask.
+  task automatic inject_error(input string what, input int bank, input logic [7:0] address, input logic [31:0] word,
+                              input logic [31:0] mask);
+    logic [31:0] seen;
+    longint wait_start;
+    wait_start = hit_edges;
+    sram_access(bank, address, 32'd0, seen);
+    while (seen !== word && hit_edges < wait_start + 30)
+      sram_access(bank, address, 32'd0, seen);
+    if (seen !== word)
+      fail($sformatf("%s word at address %02h of bank %0d is %08h, expected %08h", what, address, bank, seen, word));
+    sram_access(bank, address, mask, seen);
+  endtask
+
   typedef struct {
     int          channel;
     int          slot;
@@ -1214,19 +1271,9 @@ module fretsaw_cov_tb;
     // the errors
     foreach (cases[index]) begin
       if (cases[index].mask != 32'd0) begin
-        logic [31:0] seen;
-        int bank;
-        longint wait_start;
-        bank = cases[index].channel / 4;
         wait_cycle(start_cycle + cases[index].slot + cases[index].length);
-        wait_start = hit_edges;
-        sram_access(bank, address[index], 32'd0, seen);
-        while (seen !== words[index] && hit_edges < wait_start + 30)
-          sram_access(bank, address[index], 32'd0, seen);
-        if (seen !== words[index])
-          fail($sformatf("round %0d: channel %0d word at address %02h of bank %0d is %08h, expected %08h",
-                         round, cases[index].channel, address[index], bank, seen, words[index]));
-        sram_access(bank, address[index], cases[index].mask, seen);
+        inject_error($sformatf("round %0d: channel %0d", round, cases[index].channel), cases[index].channel / 4,
+                     address[index], words[index], cases[index].mask);
       end
     end
     // The search waits until now - E is 64 quarters.
@@ -1354,6 +1401,60 @@ module fretsaw_cov_tb;
     secded_round(1, 40, SECDED_WIDTH, cases);
   endtask
 
+  // A double error that the idle scan drops stays pending through an over-age event, which carries only the over
+  // age flag, and goes out with the next searched event. The hit is on channel 9 (bank 2, lane 1).
+  localparam int PENDING_LATENCY = 16;
+  localparam int PENDING_WIDTH = 32;
+
+  task automatic run_over_age_double();
+    longint lead_cycle;
+    longint trigger_cycle;
+    foreach (ring_written[channel])
+      ring_written[channel] = 0;
+    start_up();
+    set_up(32'hFFFF_FFFF, PENDING_LATENCY, 0, PENDING_WIDTH);
+
+    // store one hit, give its word a double error and let the idle scan drop it
+    $display("over_age_double: double error in a hit with no trigger");
+    hits.delete();
+    lead_cycle = soon() + 8;
+    add_hit(lead_cycle, 9, 5, 2, 17);
+    wait_cycle(lead_cycle + 2);
+    inject_error("channel 9", 2, {2'd1, 6'(ring_written[9])}, coded_word(hit_word(hits[0])[25:0]), 32'h0010_0008);
+    ring_written[9]++;
+
+    // wait until the hit is stale as well, then read the count
+    wait_cycle(lead_cycle + 4 * PENDING_LATENCY + 200);
+    #(EXCHANGE_NS);
+    check_register(SEC_UNCORRECTED, 32'd1);
+    if (event_first.size() != 0)
+      fail($sformatf("%0d events on the link without a trigger", event_first.size()));
+
+    // send one trigger over age, with its window after now
+    $display("over_age_double: over-age trigger");
+    write_register(LATENCY, 32'd0);
+    write_register(WINDOW_OFFSET, 32'd100);
+    #(EXCHANGE_NS);
+    trigger_cycle = soon();
+    plan_signal(trigger_cycle, TTC_ACCEPT);
+    expect_event(12'd0, 12'((trigger_cycle - zero_cycle) >> 2), 1'b1, FLAG_OVER_AGE, 6'h3F);
+    check_events();
+
+    // search one trigger with a hit in its window, which takes the pending flag
+    $display("over_age_double: searched trigger");
+    write_register(LATENCY, 32'(PENDING_LATENCY));
+    write_register(WINDOW_OFFSET, 32'd0);
+    #(EXCHANGE_NS);
+    trigger_cycle = soon() + 8 + 4 * PENDING_LATENCY;
+    add_hit(trigger_cycle - 4 * PENDING_LATENCY + 6, 9, 12, 3, 4);
+    plan_signal(trigger_cycle, TTC_ACCEPT);
+    expect_event(12'd1, 12'((trigger_cycle - zero_cycle) >> 2), 1'b1, FLAG_DOUBLE_ERROR, 6'h3F);
+    expect_hit(hit_word(hits[1]));
+    check_events();
+    #(EXCHANGE_NS);
+    check_register(SEC_UNCORRECTED, 32'd1);
+  endtask
+
   // counters saturate
   task automatic flood_until_full(input logic [11:0] address, input string name);
     logic [31:0] value;
@@ -1438,6 +1539,7 @@ module fretsaw_cov_tb;
       "flood":     run_flood();
       "secded":    run_secded();
       "secded_kept": run_secded_kept();
+      "over_age_double": run_over_age_double();
       "core_stop": run_core_stop();
       "core_reset": run_core_reset();
       default:     fail($sformatf("unknown test %s", test_name));
