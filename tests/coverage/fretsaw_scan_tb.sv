// fretsaw-TRM test mode testbench
`timescale 1ns/1ps

module fretsaw_scan_tb;

  `include "tb/fretsaw_registers.svh"

  // Clocks, with hclk_running low in test mode, where scan_clk runs the register domain
  `include "tb/fretsaw_bench.svh"

  // design ports
  logic         ttc_accept = 1'b0;
  wire          ttc_bunch_reset = 1'b0;
  wire          ttc_event_reset = 1'b0;
  wire          ttc_bunch_strobe = 1'b0;
  logic         link_ready = 1'b1;
  logic         hresetn = 1'b0;
  wire          hready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         rst_hit_n = 1'b0;
  logic         rst_core_n = 1'b0;

  `include "tb/fretsaw_dut.svh"

  // watchdog
  initial begin
    #200000.0;
    fail("watchdog, the run did not finish in 200 us");
    $finish;
  end

  // The register domain runs on hclk, or on scan_clk in test mode.
  wire bus_clock = test_mode ? scan_clk : hclk;

  always @(posedge bus_clock)
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));

  // Scan chains are not inserted yet, so scan_out stays low whatever scan_in does.
  always @(scan_out)
    if (scan_out !== 16'd0)
      fail($sformatf("scan_out %04h before scan insertion", scan_out));

  always @(posedge scan_clk) begin
    #5;
    scan_in = 16'($urandom());
  end

  // AHB-Lite master
  `include "tb/fretsaw_ahb.svh"

  task automatic check_register(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    read_register(address, value);
    if (value !== want)
      fail($sformatf("register %03h is %08h, expected %08h", address, value, want));
  endtask

  // events on the link
  int link_words = 0;
  int link_events = 0;

  always @(posedge clk_core)
    if (!test_mode && rst_core_n && link_valid === 1'b1 && link_ready) begin
      link_words++;
      if (link_data[31:30] == 2'b11 && int'(link_data[11:0]) == link_words) begin
        link_events++;
        link_words = 0;
      end
    end

  task automatic functional_event(input int number);
    write_register(CHANNEL_ENABLE, 32'hFFFF_FFFF);
    write_register(LATENCY, 32'd2);
    write_register(WINDOW_WIDTH, 32'd8);
    write_register(CONTROL, 32'd1);
    #400;
    @(posedge clk_hit);
    #2.2;
    ttc_accept = 1'b1;
    @(posedge clk_hit);
    #2.2;
    ttc_accept = 1'b0;
    #2000;
    if (link_events != number)
      fail($sformatf("%0d events on the link, expected %0d", link_events, number));
  endtask

  // One capture: scan_en low for six scan_clk periods with the accept held high.
  task automatic capture();
    @(posedge scan_clk);
    #1;
    scan_en = 1'b0;
    ttc_accept = 1'b1;
    repeat (6) @(posedge scan_clk);
    #1;
    scan_en = 1'b1;
    ttc_accept = 1'b0;
    repeat (6) @(posedge scan_clk);
  endtask

  // One capture in which the link takes words. link_ready is high only while scan_en is low, and the clk_core
  // domain then runs on its controller's pulses alone, so the words that move are those of the capture pulses.
  task automatic capture_link();
    @(posedge scan_clk);
    #1;
    scan_en = 1'b0;
    link_ready = 1'b1;
    repeat (6) @(posedge scan_clk);
    #1;
    scan_en = 1'b1;
    link_ready = 1'b0;
    repeat (6) @(posedge scan_clk);
  endtask

  // Place of a word in a stream of empty events: 0 header, 1 mask, 2 trailer, -1 none of them.
  function automatic int empty_event_place(input logic [31:0] word);
    if (word[31:30] == 2'b10 && word[29:24] == 6'd0)
      return 0;
    if (word == 32'd0)
      return 1;
    if (word[31:30] == 2'b11 && word[11:0] == 12'd3)
      return 2;
    return -1;
  endfunction

  initial begin
    int accepted;
    int place;
    string test_name;
    if (!$value$plusargs("test=%s", test_name) || test_name != "scan") begin
      $display("BENCH FAIL: this bench runs only +test=scan");
      $finish;
    end

    // functional mode
    $display("scan: functional mode");
    #50;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    #20;
    rst_hit_n = 1'b1;
    #400;
    functional_event(1);
    check_register(EVENTS_SENT, 32'd1);

    // shift, with every reset pin acting directly
    $display("scan: shift");
    hresetn = 1'b0;
    rst_hit_n = 1'b0;
    rst_core_n = 1'b0;
    #100;
    hclk_running = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    link_ready = 1'b0;
    repeat (4) @(posedge scan_clk);
    #1;
    hresetn = 1'b1;
    rst_hit_n = 1'b1;
    rst_core_n = 1'b1;
    // The first scan_clk edge after the release already takes a transfer.
    hsel = 1'b1;
    haddr = CONTROL;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge scan_clk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'd1;
    @(posedge scan_clk);
    check_register(CONTROL, 32'd1);
    write_register(LATENCY, 32'd5);
    check_register(LATENCY, 32'd5);
    repeat (20) @(posedge scan_clk);
    check_register(STATUS, 32'hC);

    // Every shift edge clocks the hit domain.
    check_register(TRIGGERS_ACCEPTED, 32'd0);
    @(posedge scan_clk);
    #1;
    ttc_accept = 1'b1;
    repeat (5) @(posedge scan_clk);
    #1;
    ttc_accept = 1'b0;
    repeat (20) @(posedge scan_clk);
    accepted = 5;
    check_register(TRIGGERS_ACCEPTED, 32'(accepted));

    // Each capture gives the fast domains exactly two pulses.
    $display("scan: capture");
    for (int index = 0; index < 4; index++) begin
      capture();
      accepted += 2;
    end
    repeat (20) @(posedge scan_clk);
    check_register(TRIGGERS_ACCEPTED, 32'(accepted));
    check_register(LATENCY, 32'd5);

    // The same for clk_core: the triggers above make empty events (no channel is enabled and the window width is
    // 0), which wait on the stalled link through shift. Each capture with the link ready moves exactly two words.
    $display("scan: capture pulses of clk_core");
    repeat (200) @(posedge scan_clk);
    place = empty_event_place(link_data);
    if (link_valid !== 1'b1 || place != 0)
      fail($sformatf("link_valid %b link_data %08h before the captures, expected the first header", link_valid,
                     link_data));
    for (int index = 0; index < 4; index++) begin
      capture_link();
      if (link_valid !== 1'b1 || empty_event_place(link_data) != (place + 2) % 3)
        fail($sformatf("capture %0d: link_valid %b link_data %08h, expected place %0d of an empty event", index,
                       link_valid, link_data, (place + 2) % 3));
      place = (place + 2) % 3;
    end

    // A hit reset pin in test mode clears the hit counters at once.
    rst_hit_n = 1'b0;
    @(posedge scan_clk);
    #1;
    rst_hit_n = 1'b1;
    repeat (20) @(posedge scan_clk);
    check_register(TRIGGERS_ACCEPTED, 32'd0);

    // back to functional mode, where the clock controllers clear their state without a reset
    $display("scan: functional mode again");
    @(negedge scan_clk);
    scan_en = 1'b0;
    hresetn = 1'b0;
    rst_hit_n = 1'b0;
    rst_core_n = 1'b0;
    #100;
    test_mode = 1'b0;
    hclk_running = 1'b1;
    link_ready = 1'b1;
    #200;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    #20;
    rst_hit_n = 1'b1;
    #400;
    functional_event(2);
    check_register(EVENTS_SENT, 32'd1);

    print_verdict();
    $finish;
  end

endmodule
