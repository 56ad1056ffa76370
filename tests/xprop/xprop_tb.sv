// fretsaw-TRM four-state reset testbench
`timescale 1ns/1ps
`include "tb/fretsaw_clock.svh"

module xprop_tb;

  localparam real HIT_PERIOD = 6.2375;
  localparam real CORE_PERIOD = 7.2727;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  // reset lengths in cycles of each domain's own clock, the spec's minimum by default
  integer hit_reset_cycles = 16;
  integer core_reset_cycles = 16;
  integer hclk_reset_cycles = 2;

  `FRETSAW_CLOCK(clk_hit, HIT_PERIOD, 1.1, 1'b1)
  `FRETSAW_CLOCK(clk_core, CORE_PERIOD, 2.9, 1'b1)
  `FRETSAW_CLOCK(hclk, HCLK_PERIOD, 0.7, 1'b1)
  `FRETSAW_CLOCK(scan_clk, SCAN_PERIOD, 3.3, 1'b1)

  // Every input is driven from time 0. The reset pins fall at 1 ns, so their assertion is an edge.
  logic         ttc_accept = 1'b0;
  logic         ttc_bunch_reset = 1'b0;
  logic         ttc_event_reset = 1'b0;
  logic         ttc_bunch_strobe = 1'b0;
  logic         link_ready = 1'b0;
  logic         hresetn = 1'b1;
  wire          hready;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         rst_hit_n = 1'b1;
  logic         rst_core_n = 1'b1;

  `include "tb/fretsaw_dut.svh"

  assign hready = hreadyout;

  integer errors = 0;
  integer checks = 0;

  task automatic report_x(input string what, input logic [31:0] value);
    errors = errors + 1;
    if (errors <= 10)
      $display("XPROP FAIL: %s is %b at %0.1f ns", what, value, $realtime);
  endtask

  // The checks start once each reset pin has been asserted, because every control output resets asynchronously.
  logic core_acted = 1'b0;
  logic register_acted = 1'b0;

  // link_valid, and link_data while it is valid
  always @(negedge clk_core)
    if (core_acted) begin
      checks = checks + 1;
      if ($isunknown(link_valid))
        report_x("link_valid", {31'd0, link_valid});
      else if (link_valid && $isunknown(link_data))
        report_x("link_data of a valid word", link_data);
    end

  // count events, so that a silent link cannot pass unnoticed
  integer link_words = 0;
  integer link_events = 0;

  always @(posedge clk_core)
    if (rst_core_n && link_valid === 1'b1 && link_ready) begin
      link_words = link_words + 1;
      if (link_data[31:30] == 2'b11 && link_data[11:0] == link_words[11:0]) begin
        link_events = link_events + 1;
        link_words = 0;
      end
    end

  always @(negedge rst_core_n)
    link_words = 0;

  task automatic expect_events(input integer first, input integer count, input string when);
    $display("xprop: %0d events on the link %s", link_events - first, when);
    if (link_events - first != count) begin
      errors = errors + 1;
      $display("XPROP FAIL: %0d events on the link %s, %0d expected", link_events - first, when, count);
    end
  endtask

  // hreadyout, hresp and scan_out
  always @(negedge hclk)
    if (register_acted) begin
      checks = checks + 1;
      if ($isunknown(hreadyout))
        report_x("hreadyout", {31'd0, hreadyout});
      if ($isunknown(hresp))
        report_x("hresp", {31'd0, hresp});
      if ($isunknown(scan_out))
        report_x("scan_out", {16'd0, scan_out});
    end

  // AHB-Lite reads and writes, with hrdata checked in every read data phase
  wire bus_clock = hclk;

  `include "tb/fretsaw_ahb.svh"

  task automatic read_known(input logic [11:0] address, output logic [31:0] value);
    read_register(address, value);
    checks = checks + 1;
    if ($isunknown(value))
      report_x($sformatf("hrdata of register %03h", address), value);
  endtask

  task automatic read_all(input string when);
    logic [31:0] value;
    integer address;
    for (address = 0; address < 'h40; address = address + 4)
      read_known(address[11:0], value);
    read_known(12'h014, value);
    $display("xprop: registers read %s, STATUS %h", when, value);
  endtask

  // hit-side stimulus: a hit on every channel around each trigger
  task automatic hit_burst(input integer triggers);
    integer trigger;
    integer step;
    for (trigger = 0; trigger < triggers; trigger = trigger + 1) begin
      for (step = 0; step < 24; step = step + 1) begin
        @(posedge clk_hit);
        #2.2;
        tdc_strobe = (step == 2 || step == 5) ? 32'hFFFF_FFFF << (trigger % 4) : 32'd0;
        tdc_lead = (step == 2) ? 32'hFFFF_FFFF : 32'd0;
        tdc_fine = {5{$random}};
        ttc_accept = step == 8;
        ttc_bunch_strobe = step % 4 == 0;
      end
    end
    @(posedge clk_hit);
    #2.2;
    tdc_strobe = '0;
    ttc_accept = 1'b0;
    ttc_bunch_strobe = 1'b0;
  endtask

  // resets
  task automatic assert_all();
    #1.0;
    rst_hit_n = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #0.1;
    core_acted = 1'b1;
    register_acted = 1'b1;
  endtask

  task automatic release_hit();
    repeat (hit_reset_cycles) @(posedge clk_hit);
    #2.0;
    rst_hit_n = 1'b1;
  endtask

  task automatic release_core();
    repeat (core_reset_cycles) @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
  endtask

  task automatic release_register();
    repeat (hclk_reset_cycles) @(posedge hclk);
    #2.0;
    hresetn = 1'b1;
  endtask

  initial begin
    integer first;
    void'($value$plusargs("hit_reset_cycles=%d", hit_reset_cycles));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("hclk_reset_cycles=%d", hclk_reset_cycles));
    $display("xprop: reset lengths %0d clk_hit, %0d clk_core, %0d hclk cycles", hit_reset_cycles, core_reset_cycles,
             hclk_reset_cycles);

    // power-up reset, with junk on the hit and trigger inputs
    assert_all();
    fork
      release_hit();
      release_core();
      release_register();
      begin
        repeat (12) begin
          @(posedge clk_hit);
          #2.2;
          tdc_strobe = $random;
          tdc_lead = $random;
          ttc_accept = $random;
        end
        tdc_strobe = '0;
        ttc_accept = 1'b0;
      end
    join
    $display("xprop: power-up resets released at %0.1f ns", $realtime);
    read_all("after power-up");

    // a workload with a stalling link
    write_register(12'h004, 32'hFFFF_FFFF);
    write_register(12'h008, 32'd3);
    write_register(12'h010, 32'd40);
    write_register(12'h000, 32'd1);
    #500;
    fork
      hit_burst(12);
      repeat (800) begin
        @(posedge clk_core);
        #1;
        link_ready = $random;
      end
    join
    link_ready = 1'b1;
    #3000;
    read_all("after the workload");
    expect_events(0, 12, "after the workload");

    // each reset alone, at its minimum length, in the middle of traffic
    fork
      hit_burst(6);
      begin
        #200;
        @(posedge clk_hit);
        #2.0;
        rst_hit_n = 1'b0;
        release_hit();
        $display("xprop: hit reset pulsed at %0.1f ns", $realtime);
      end
    join
    fork
      hit_burst(6);
      begin
        #200;
        @(posedge clk_core);
        #2.0;
        rst_core_n = 1'b0;
        release_core();
        $display("xprop: core reset pulsed at %0.1f ns", $realtime);
      end
    join
    #3000;
    @(posedge hclk);
    #2.0;
    hresetn = 1'b0;
    release_register();
    $display("xprop: hclk reset pulsed at %0.1f ns", $realtime);
    write_register(12'h004, 32'hFFFF_FFFF);
    write_register(12'h008, 32'd3);
    write_register(12'h010, 32'd40);
    write_register(12'h000, 32'd1);
    #500;
    first = link_events;
    hit_burst(8);
    #3000;
    read_all("at the end");
    expect_events(first, 8, "in the last burst");

    $display("xprop: %0d checks, %0d unknown values", checks, errors);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d unknown values or missing events", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("XPROP FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
