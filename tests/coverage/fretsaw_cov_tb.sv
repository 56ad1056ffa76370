// fretsaw-TRM register, counter, trigger and window testbench
`timescale 1ns/1ps

module fretsaw_cov_tb;

  `include "tb/fretsaw_registers.svh"

  localparam logic [5:0] FLAG_HIT_LIMIT     = 6'h01;
  localparam logic [5:0] FLAG_DOUBLE_ERROR  = 6'h02;
  localparam logic [5:0] FLAG_RING_OVERFLOW = 6'h08;
  localparam logic [5:0] FLAG_TRIGGER_LOST  = 6'h20;

  localparam logic [3:0] TTC_ACCEPT       = 4'b0001;
  localparam logic [3:0] TTC_BUNCH_RESET  = 4'b0010;
  localparam logic [3:0] TTC_EVENT_RESET  = 4'b0100;
  localparam logic [3:0] TTC_BUNCH_STROBE = 4'b1000;

  // Settling time of a register write or a counter read through the exchanges
  localparam real EXCHANGE_NS = 400.0;

  // Clocks, with core_running low while the clk_core pad has no clock yet
  `include "tb/fretsaw_bench.svh"

  // design ports
  logic         ttc_accept = 1'b0;
  logic         ttc_bunch_reset = 1'b0;
  logic         ttc_event_reset = 1'b0;
  logic         ttc_bunch_strobe = 1'b0;
  logic         link_ready = 1'b1;
  logic         hresetn = 1'b0;
  logic         hready = 1'b1;
  wire          test_mode = 1'b0;
  wire          scan_en = 1'b0;
  wire  [15:0]  scan_in = 16'd0;
  logic         rst_hit_n = 1'b0;
  logic         rst_core_n = 1'b0;

  `include "tb/fretsaw_dut.svh"

  // run selection and checks
  string test_name = "";
  int    seed = 1;

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want)
      fail($sformatf("%s is %08h, expected %08h", what, seen, want));
  endtask

  // watchdog
  real run_limit_ns = 400000.0;

  initial begin
    #(run_limit_ns);
    fail($sformatf("watchdog, run %s did not finish in %0.0f ns", test_name, run_limit_ns));
    $finish;
  end

  // Every transfer completes at once with an OKAY response.
  always @(posedge hclk)
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));

  // Scan chains are not inserted yet.
  always @(scan_out)
    if (scan_out !== 16'd0)
      fail($sformatf("scan_out %04h before scan insertion", scan_out));

  // hit-side input player
  longint hit_edges = 0;
  longint zero_cycle = 0;
  logic [31:0]  plan_strobe [longint];
  logic [31:0]  plan_lead [longint];
  logic [159:0] plan_fine [longint];
  logic [3:0]   plan_ttc [longint];
  logic [31:0]  flood_strobe = '0;
  logic [31:0]  flood_lead = '0;

  // Values for edge N are driven after edge N-1, so the input registers hold them in register cycle N.
  always @(posedge clk_hit) begin
    longint next;
    hit_edges++;
    #2.2;
    next = hit_edges + 1;
    tdc_strobe = flood_strobe;
    tdc_lead = (flood_lead & flood_strobe) | ($urandom() & ~flood_strobe);
    tdc_fine = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    {ttc_bunch_strobe, ttc_event_reset, ttc_bunch_reset, ttc_accept} = 4'd0;
    if (plan_strobe.exists(next)) begin
      tdc_strobe = tdc_strobe | plan_strobe[next];
      for (int channel = 0; channel < 32; channel++)
        if (plan_strobe[next][channel]) begin
          tdc_lead[channel] = plan_lead[next][channel];
          tdc_fine[5 * channel +: 5] = plan_fine[next][5 * channel +: 5];
        end
      plan_strobe.delete(next);
      plan_lead.delete(next);
      plan_fine.delete(next);
    end
    if (plan_ttc.exists(next)) begin
      {ttc_bunch_strobe, ttc_event_reset, ttc_bunch_reset, ttc_accept} = plan_ttc[next];
      plan_ttc.delete(next);
    end
  end

  function automatic longint soon();
    return hit_edges + 4;
  endfunction

  task automatic plan_edge(input longint cycle, input int channel, input bit lead, input int fine);
    logic [31:0] strobe_bits;
    logic [31:0] lead_bits;
    logic [159:0] fine_bits;
    strobe_bits = plan_strobe.exists(cycle) ? plan_strobe[cycle] : '0;
    lead_bits = plan_lead.exists(cycle) ? plan_lead[cycle] : '0;
    fine_bits = plan_fine.exists(cycle) ? plan_fine[cycle] : '0;
    strobe_bits[channel] = 1'b1;
    lead_bits[channel] = lead;
    fine_bits[5 * channel +: 5] = 5'(fine);
    plan_strobe[cycle] = strobe_bits;
    plan_lead[cycle] = lead_bits;
    plan_fine[cycle] = fine_bits;
  endtask

  task automatic plan_signal(input longint cycle, input logic [3:0] bits);
    if (!plan_ttc.exists(cycle))
      plan_ttc[cycle] = '0;
    plan_ttc[cycle] = plan_ttc[cycle] | bits;
  endtask

  task automatic wait_cycle(input longint cycle);
    while (hit_edges < cycle)
      @(posedge clk_hit);
  endtask

  // Waits for every planned input, then for the exchanges to carry counters and settings.
  task automatic settle();
    while (plan_strobe.size() != 0 || plan_ttc.size() != 0)
      @(posedge clk_hit);
    #(EXCHANGE_NS);
  endtask

  // resets
  task automatic release_hit_reset();
    @(posedge clk_hit);
    #3.0;
    rst_hit_n = 1'b1;
    // The count is 0 in the cycle after the second edge that follows the release.
    zero_cycle = hit_edges + 2;
  endtask

  task automatic pulse_hit_reset(input int cycles);
    @(posedge clk_hit);
    #3.0;
    rst_hit_n = 1'b0;
    repeat (cycles) @(posedge clk_hit);
    release_hit_reset();
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b1;
  endtask

  task automatic start_up();
    #50;
    hresetn = 1'b1;
    #200;
    rst_core_n = 1'b1;
    release_hit_reset();
    #(EXCHANGE_NS);
  endtask

  // AHB-Lite master
  task automatic address_phase(input logic [11:0] address, input bit write, input logic [1:0] transfer);
    hsel = 1'b1;
    haddr = address;
    htrans = transfer;
    hwrite = write;
    hsize = 3'd2;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  wire bus_clock = hclk;

  `include "tb/fretsaw_ahb.svh"

  task automatic check_register(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    read_register(address, value);
    expect_value($sformatf("register %03h", address), value, want);
  endtask

  task automatic set_up(input logic [31:0] channels, input int latency, input int offset, input int width);
    write_register(CHANNEL_ENABLE, channels);
    write_register(LATENCY, 32'(latency));
    write_register(WINDOW_OFFSET, 32'(offset) & 32'hFF);
    write_register(WINDOW_WIDTH, 32'(width));
    write_register(CONTROL, 32'd1);
    #(EXCHANGE_NS);
  endtask

  // link monitor
  logic [31:0] event_words [$];
  logic [31:0] current_words [$];
  int          event_first [$];
  int          event_size [$];
  bit          held_valid = 1'b0;
  logic [31:0] held_data;

  task automatic close_event();
    logic [31:0] mask;
    logic [31:0] want_mask;
    int count;
    count = current_words.size();
    mask = current_words[count - 2];
    want_mask = '0;
    if (current_words[0][29:24] != 6'd0)
      fail($sformatf("header %08h has bits 29:24 set", current_words[0]));
    for (int index = 1; index < count - 2; index++) begin
      if (current_words[index][31])
        fail($sformatf("hit word %08h has bit 31 set", current_words[index]));
      want_mask[current_words[index][30:26]] = 1'b1;
    end
    if (mask != want_mask)
      fail($sformatf("mask %08h, hits give %08h", mask, want_mask));
    event_first.push_back(event_words.size());
    event_size.push_back(count);
    foreach (current_words[index])
      event_words.push_back(current_words[index]);
    current_words.delete();
  endtask

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      if (link_valid !== 1'b0)
        fail("link_valid is not low during the core reset");
      current_words.delete();
      held_valid = 1'b0;
    end
    else begin
      if (held_valid && (link_valid !== 1'b1 || link_data !== held_data))
        fail($sformatf("link word %08h withdrawn or changed before it moved", held_data));
      held_valid = link_valid && !link_ready;
      held_data = link_data;
      if (link_valid === 1'b1 && link_ready) begin
        current_words.push_back(link_data);
        if (current_words.size() == 1 && link_data[31:30] != 2'b10) begin
          fail($sformatf("link word %08h where a header was due", link_data));
          current_words.delete();
        end
        else if (current_words.size() >= 3 && link_data[31:30] == 2'b11
                 && int'(link_data[11:0]) == current_words.size() && link_data[23:12] == current_words[0][23:12])
          close_event();
        else if (current_words.size() > 99) begin
          fail("event longer than 99 words");
          current_words.delete();
        end
      end
    end
  end

  // link ready
  int ready_chance = 128;

  `include "tb/fretsaw_link_ready.svh"

  function automatic logic [31:0] event_word(input int index, input int word);
    return event_words[event_first[index] + word];
  endfunction

  function automatic logic [31:0] event_trailer(input int index);
    return event_word(index, event_size[index] - 1);
  endfunction

  task automatic wait_events(input int count, input real limit_ns);
    real start;
    start = $realtime;
    while (event_first.size() < count) begin
      #100;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d of %0d events after %0.0f ns", event_first.size(), count, limit_ns));
        return;
      end
    end
  endtask

  // expected events
  typedef struct {
    logic [11:0] number;
    logic [11:0] bunch;
    bit          bunch_known;
    logic [5:0]  flags;
    logic [5:0]  care;
    int          first_hit;
    int          hit_count;
  } expected_event_t;

  expected_event_t expected_events [$];
  logic [31:0]     expected_hits [$];
  int              events_checked = 0;

  task automatic expect_event(input logic [11:0] number, input logic [11:0] bunch, input bit bunch_known,
                              input logic [5:0] flags, input logic [5:0] care);
    expected_event_t entry;
    entry.number = number;
    entry.bunch = bunch;
    entry.bunch_known = bunch_known;
    entry.flags = flags;
    entry.care = care;
    entry.first_hit = expected_hits.size();
    entry.hit_count = 0;
    expected_events.push_back(entry);
  endtask

  task automatic expect_hit(input logic [31:0] word);
    expected_hits.push_back(word);
    expected_events[expected_events.size() - 1].hit_count++;
  endtask

  // Compares the events seen so far with those expected, in order, and the hits as sets.
  task automatic check_events();
    wait_events(expected_events.size(), 200000.0);
    if (event_first.size() != expected_events.size())
      fail($sformatf("%0d events on the link, %0d expected", event_first.size(), expected_events.size()));
    for (int index = events_checked; index < expected_events.size() && index < event_first.size(); index++) begin
      expected_event_t want;
      logic [31:0] header;
      logic [31:0] trailer;
      bit used [];
      want = expected_events[index];
      header = event_word(index, 0);
      trailer = event_trailer(index);
      if (header[23:12] != want.number || (want.bunch_known && header[11:0] != want.bunch))
        fail($sformatf("event %0d header %08h, expected event number %03h bunch %03h%s", index, header,
                       want.number, want.bunch, want.bunch_known ? "" : " (any)"));
      if (((trailer[29:24] ^ want.flags) & want.care) != 6'd0)
        fail($sformatf("event %0d trailer %08h, expected flags %02h under %02h", index, trailer, want.flags, want.care));
      if (event_size[index] - 3 != want.hit_count)
        fail($sformatf("event %0d holds %0d hits, expected %0d", index, event_size[index] - 3, want.hit_count));
      used = new[want.hit_count];
      for (int seen = 1; seen < event_size[index] - 2; seen++) begin
        bit found;
        found = 1'b0;
        for (int hit = 0; hit < want.hit_count && !found; hit++)
          if (!used[hit] && expected_hits[want.first_hit + hit] == event_word(index, seen)) begin
            used[hit] = 1'b1;
            found = 1'b1;
          end
        if (!found)
          fail($sformatf("event %0d hit %08h not expected", index, event_word(index, seen)));
      end
    end
    events_checked = expected_events.size();
    $display("%0d events checked at %0.1f ns", events_checked, $realtime);
  endtask

  // register test
  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] counters [8] = '{HITS_DROPPED_STAGING, TRAILING_UNPAIRED, TRIGGERS_ACCEPTED, TRIGGERS_DROPPED,
                                  HITS_DROPPED_RING, SEC_CORRECTED, SEC_UNCORRECTED, EVENTS_SENT};
    logic [11:0] settings [5] = '{CONTROL, CHANNEL_ENABLE, LATENCY, WINDOW_OFFSET, WINDOW_WIDTH};
    logic [31:0] field [5] = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_07FF, 32'h0000_00FF, 32'h0000_03FF};
    logic [31:0] pattern [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h040, 12'h100, 12'h800, 12'hFFC};

    // fast domains still in reset
    #50;
    hresetn = 1'b1;
    #100;
    $display("registers: fast domains in reset");
    check_register(STATUS, 32'h3);
    foreach (counters[index])
      check_register(counters[index], 32'd0);
    write_register(CONTROL, 32'd1);

    // reset values after the fast domains start
    rst_core_n = 1'b1;
    release_hit_reset();
    #(EXCHANGE_NS);
    $display("registers: reset values");
    check_register(STATUS, 32'hC);
    check_register(CONTROL, 32'd1);
    for (int index = 1; index < 5; index++)
      check_register(settings[index], 32'd0);
    foreach (counters[index])
      check_register(counters[index], 32'd0);
    foreach (unmapped[index])
      check_register(unmapped[index], 32'd0);

    // fields of every RW register
    $display("registers: read and write every field");
    foreach (pattern[step]) begin
      foreach (settings[index])
        write_register(settings[index], pattern[step] ^ 32'(index));
      foreach (settings[index])
        check_register(settings[index], (pattern[step] ^ 32'(index)) & field[index]);
    end
    foreach (settings[index])
      write_register(settings[index], 32'd0);
    for (int index = 0; index < 5; index++) begin
      write_register(settings[index], 32'hFFFF_FFFF);
      foreach (settings[other])
        check_register(settings[other], other == index ? field[index] : 32'd0);
      write_register(settings[index], 32'd0);
    end

    // read-only and unmapped addresses ignore writes
    $display("registers: read-only and unmapped addresses");
    write_register(STATUS, 32'hFFFF_FFFF);
    foreach (counters[index])
      write_register(counters[index], 32'hFFFF_FFFF);
    foreach (unmapped[index])
      write_register(unmapped[index], 32'hFFFF_FFFF);
    #(EXCHANGE_NS);
    check_register(STATUS, 32'hC);
    foreach (counters[index])
      check_register(counters[index], 32'd0);
    foreach (unmapped[index])
      check_register(unmapped[index], 32'd0);
    foreach (settings[index])
      check_register(settings[index], 32'd0);

    // address bits 1:0 are ignored
    write_register(LATENCY | 12'h3, 32'h0000_0123);
    check_register(LATENCY | 12'h1, 32'h0000_0123);
    check_register(LATENCY, 32'h0000_0123);

    // only a selected, ready, non-sequential or sequential transfer writes
    $display("registers: transfers that write nothing");
    for (int kind = 0; kind < 4; kind++) begin
      @(posedge hclk);
      #1;
      address_phase(WINDOW_WIDTH, 1'b1, kind == 0 ? 2'b00 : 2'b01);
      hsel = kind != 2;
      hready = kind != 3;
      if (kind >= 2)
        htrans = 2'b10;
      @(posedge hclk);
      #1;
      bus_idle();
      hready = 1'b1;
      hwdata = 32'h0000_0155;
      @(posedge hclk);
      check_register(WINDOW_WIDTH, 32'd0);
    end

    // back-to-back transfers, sequential ones included
    $display("registers: pipelined transfers");
    @(posedge hclk);
    #1;
    address_phase(WINDOW_WIDTH, 1'b1, 2'b10);
    @(posedge hclk);
    #1;
    address_phase(WINDOW_OFFSET, 1'b1, 2'b11);
    hwdata = 32'h0000_0234;
    @(posedge hclk);
    #1;
    address_phase(WINDOW_WIDTH, 1'b0, 2'b10);
    hwdata = 32'h0000_00C7;
    @(posedge hclk);
    #1;
    address_phase(WINDOW_OFFSET, 1'b0, 2'b11);
    @(negedge hclk);
    expect_value("pipelined read of WINDOW_WIDTH", hrdata, 32'h0000_0234);
    @(posedge hclk);
    #1;
    address_phase(LATENCY, 1'b1, 2'b10);
    @(negedge hclk);
    expect_value("pipelined read of WINDOW_OFFSET", hrdata, 32'h0000_00C7);
    @(posedge hclk);
    #1;
    address_phase(LATENCY, 1'b0, 2'b10);
    hwdata = 32'h0000_0456;
    @(posedge hclk);
    #1;
    bus_idle();
    @(negedge hclk);
    expect_value("read of LATENCY right after its write", hrdata, 32'h0000_0456);

    // Byte and halfword writes are not defined, but still complete at once.
    @(posedge hclk);
    #1;
    address_phase(CHANNEL_ENABLE, 1'b1, 2'b10);
    hsize = 3'd0;
    @(posedge hclk);
    #1;
    address_phase(CHANNEL_ENABLE, 1'b1, 2'b10);
    hsize = 3'd1;
    hwdata = 32'h0000_00FF;
    @(posedge hclk);
    #1;
    bus_idle();
    hsize = 3'd2;
    @(posedge hclk);

    // hresetn clears the registers but not the fast counters
    $display("registers: hresetn");
    set_up(32'hFFFF_FFFF, 2, 0, 8);
    for (int index = 0; index < 5; index++)
      plan_signal(soon() + 8 * index, TTC_ACCEPT);
    settle();
    check_register(TRIGGERS_ACCEPTED, 32'd5);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    // The first cycle after the release takes a transfer.
    @(posedge hclk);
    write_register(WINDOW_WIDTH, 32'h0000_0011);
    check_register(WINDOW_WIDTH, 32'h0000_0011);
    for (int index = 0; index < 4; index++)
      check_register(settings[index], 32'd0);
    #(EXCHANGE_NS);
    check_register(STATUS, 32'hC);
    check_register(TRIGGERS_ACCEPTED, 32'd5);
    // the cleared CONTROL.enable reached clk_hit
    plan_signal(soon(), TTC_ACCEPT);
    settle();
    check_register(TRIGGERS_ACCEPTED, 32'd5);

    // A hit reset clears only the hit counters, and the domain gets the settings again.
    $display("registers: hit reset");
    set_up(32'hFFFF_FFFF, 2, 0, 8);
    wait_events(5, 50000.0);
    check_register(EVENTS_SENT, 32'd5);
    @(posedge clk_hit);
    #3.0;
    rst_hit_n = 1'b0;
    #100;
    check_register(STATUS, 32'h9);
    check_register(TRIGGERS_ACCEPTED, 32'd0);
    check_register(EVENTS_SENT, 32'd5);
    write_register(CONTROL, 32'd0);
    write_register(CONTROL, 32'd1);
    release_hit_reset();
    // An accept in the first cycle after the reset finds the block disabled.
    plan_signal(zero_cycle, TTC_ACCEPT);
    plan_signal(soon() + 40, TTC_ACCEPT);
    settle();
    check_register(STATUS, 32'hC);
    check_register(TRIGGERS_ACCEPTED, 32'd1);
    wait_events(6, 50000.0);
    expect_value("event number after the hit reset", event_word(5, 0) & 32'h00FF_F000, 32'd0);

    // A core reset clears only the core counters.
    $display("registers: core reset");
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b0;
    #100;
    check_register(STATUS, 32'h6);
    check_register(EVENTS_SENT, 32'd0);
    check_register(TRIGGERS_ACCEPTED, 32'd1);
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b1;
    #(EXCHANGE_NS);
    check_register(STATUS, 32'hC);
    check_register(EVENTS_SENT, 32'd0);
    check_register(TRIGGERS_ACCEPTED, 32'd1);
  endtask

  // exact counting of single events
  task automatic run_counters();
    longint base;
    int unpaired;
    start_up();
    set_up(32'hFFFF_FF7F, 1000, 0, 16);

    // Trailing edges on closed channels, all eight banks in one cycle.
    $display("counters: unpaired trailing edges");
    base = soon();
    plan_edge(base, 5, 1'b0, 3);
    unpaired = 1;
    for (int step = 1; step <= 3; step++)
      for (int channel = 0; channel < 32; channel++) begin
        plan_edge(base + 2 * step, channel, 1'b0, channel);
        if (channel != 7)
          unpaired++;
      end
    // A trailing edge that closes an open channel is paired.
    plan_edge(base + 10, 9, 1'b1, 4);
    plan_edge(base + 12, 9, 1'b0, 20);
    wait_cycle(base + 14);
    #(EXCHANGE_NS);
    check_register(TRAILING_UNPAIRED, 32'(unpaired));
    check_register(HITS_DROPPED_STAGING, 32'd0);

    // With the block disabled nothing counts.
    write_register(CONTROL, 32'd0);
    #(EXCHANGE_NS);
    base = soon();
    for (int channel = 0; channel < 32; channel++)
      plan_edge(base, channel, 1'b0, 0);
    plan_signal(base, TTC_ACCEPT);
    wait_cycle(base + 2);
    #(EXCHANGE_NS);
    check_register(TRAILING_UNPAIRED, 32'(unpaired));
    check_register(TRIGGERS_ACCEPTED, 32'd0);
    write_register(CONTROL, 32'd1);
    #(EXCHANGE_NS);

    // Hits and triggers that arrive during a core reset are dropped and counted.
    $display("counters: drops during a core reset");
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b0;
    #200;
    base = soon();
    for (int index = 0; index < 6; index++) begin
      plan_edge(base + 12 * index, 4 * index, 1'b1, 1);
      plan_edge(base + 12 * index + 3, 4 * index, 1'b0, 9);
      plan_signal(base + 12 * index + 5, TTC_ACCEPT);
    end
    wait_cycle(base + 80);
    #(EXCHANGE_NS);
    check_register(HITS_DROPPED_STAGING, 32'd6);
    check_register(TRIGGERS_DROPPED, 32'd6);
    check_register(TRIGGERS_ACCEPTED, 32'd6);
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b1;
    #(EXCHANGE_NS);

    // A channel's ring buffer takes 64 hits, and the next event reports the overflow.
    $display("counters: ring buffer overflow");
    base = soon();
    for (int index = 0; index < 70; index++) begin
      plan_edge(base + 8 * index, 13, 1'b1, index % 32);
      plan_edge(base + 8 * index + 2, 13, 1'b0, 31);
    end
    wait_cycle(base + 8 * 70 + 20);
    #(EXCHANGE_NS);
    check_register(HITS_DROPPED_RING, 32'd6);
    check_register(HITS_DROPPED_STAGING, 32'd6);
    check_register(TRAILING_UNPAIRED, 32'(unpaired));
    write_register(LATENCY, 32'd2);
    #(EXCHANGE_NS);
    plan_signal(soon(), TTC_ACCEPT);
    wait_events(1, 50000.0);
    // event 6: the six triggers of the core reset used up their numbers
    expect_value("event number after the core reset", event_word(0, 0) & 32'h00FF_F000, 32'h0000_6000);
    expect_value("flags of the event after the overflow", event_trailer(0) & 32'h3F00_0000,
                 32'(FLAG_RING_OVERFLOW | FLAG_TRIGGER_LOST) << 24);
    #(EXCHANGE_NS);
    check_register(EVENTS_SENT, 32'd1);
    check_register(TRIGGERS_ACCEPTED, 32'd7);
    check_register(SEC_CORRECTED, 32'd0);
    check_register(SEC_UNCORRECTED, 32'd0);
  endtask

  // TTC inputs: event numbers, bunch identifier and the trigger queue
  longint model_count [longint];
  logic [3:0] signal_history [longint];

  // Trigger time model from the strobes alone: after a registered strobe the next bunch starts.
  function automatic longint time_of(input longint cycle);
    longint count;
    count = 0;
    for (longint step = zero_cycle; step < cycle; step++)
      if (signal_history.exists(step) && (signal_history[step] & TTC_BUNCH_STROBE) != 0)
        count = ((count >> 2) + 1) << 2;
      else
        count++;
    return count;
  endfunction

  int reset_offsets [4] = '{33, 36, 40, 41};

  task automatic signal_at(input longint cycle, input logic [3:0] bits);
    plan_signal(cycle, bits);
    if (!signal_history.exists(cycle))
      signal_history[cycle] = '0;
    signal_history[cycle] = signal_history[cycle] | bits;
  endtask

  task automatic run_ttc();
    longint base;
    longint cycle;
    longint reset_bunch;
    int next_number;
    int accepts;
    start_up();
    set_up(32'd0, 2, 0, 8);
    reset_bunch = 0;

    // Numbers count from 0, and the bunch identifier counts bunches from the hit reset.
    $display("ttc: numbering and bunch identifier");
    base = soon();
    next_number = 0;
    accepts = 0;
    for (int index = 0; index < 4; index++) begin
      signal_at(base + 5 * index, TTC_ACCEPT);
      expect_event(12'(next_number), 12'(time_of(base + 5 * index) >> 2), 1'b1, 6'd0, 6'h3F);
      next_number++;
      accepts++;
    end

    // An event reset alone restarts the numbers, and one with an accept numbers it 0.
    signal_at(base + 30, TTC_EVENT_RESET);
    next_number = 0;
    foreach (reset_offsets[index]) begin
      cycle = base + reset_offsets[index];
      signal_at(cycle, TTC_ACCEPT | (index == 2 ? TTC_EVENT_RESET : 4'd0));
      if (index == 2)
        next_number = 0;
      expect_event(12'(next_number), 12'(time_of(cycle) >> 2), 1'b1, 6'd0, 6'h3F);
      next_number++;
      accepts++;
    end

    // A misaligned strobe starts the next bunch at once.
    signal_at(base + 50, TTC_BUNCH_STROBE);
    signal_at(base + 51, TTC_ACCEPT);
    expect_event(12'(next_number), 12'(time_of(base + 51) >> 2), 1'b1, 6'd0, 6'h3F);
    next_number++;
    signal_at(base + 61, TTC_BUNCH_STROBE);
    signal_at(base + 62, TTC_BUNCH_STROBE);
    signal_at(base + 63, TTC_ACCEPT);
    expect_event(12'(next_number), 12'(time_of(base + 63) >> 2), 1'b1, 6'd0, 6'h3F);
    next_number++;
    accepts += 2;
    check_events();

    // Bunch resets in every quarter. The bunch after the reset reads 0.
    for (int quarter = 0; quarter < 4; quarter++) begin
      longint reset_cycle;
      reset_cycle = soon() + 8;
      while ((time_of(reset_cycle) & 3) != quarter)
        reset_cycle++;
      signal_at(reset_cycle, TTC_BUNCH_RESET);
      reset_bunch = (time_of(reset_cycle) >> 2) + 1;
      // an accept still in the bunch of the reset
      if (quarter < 3) begin
        signal_at(reset_cycle + 1, TTC_ACCEPT);
        expect_event(12'(next_number), 12'd0, 1'b0, 6'd0, 6'h3F);
        next_number++;
        accepts++;
      end
      for (int later = 0; later < 3; later++) begin
        cycle = reset_cycle + 4 - quarter + 9 * later;
        signal_at(cycle, TTC_ACCEPT);
        expect_event(12'(next_number), 12'((time_of(cycle) >> 2) - reset_bunch), 1'b1, 6'd0, 6'h3F);
        next_number++;
        accepts++;
      end
      $display("ttc: bunch reset in quarter %0d", quarter);
      check_events();
    end

    // A burst of twenty accepts fills the queue, and the trigger after the burst is flagged.
    $display("ttc: trigger queue full");
    check_register(TRIGGERS_DROPPED, 32'd0);
    base = soon();
    for (int index = 0; index < 20; index++) begin
      signal_at(base + index, TTC_ACCEPT);
      if (index < 16)
        expect_event(12'(next_number), 12'((time_of(base + index) >> 2) - reset_bunch), 1'b1, 6'd0, 6'h3F);
      next_number++;
      accepts++;
    end
    check_events();
    for (int index = 0; index < 2; index++) begin
      cycle = soon() + 20 * index;
      signal_at(cycle, TTC_ACCEPT);
      expect_event(12'(next_number), 12'((time_of(cycle) >> 2) - reset_bunch), 1'b1,
                   index == 0 ? FLAG_TRIGGER_LOST : 6'd0, 6'h3F);
      next_number++;
      accepts++;
    end
    check_events();
    settle();
    check_register(TRIGGERS_DROPPED, 32'd4);
    check_register(TRIGGERS_ACCEPTED, 32'(accepts));
    check_register(EVENTS_SENT, 32'(expected_events.size()));

    // Accepts of a disabled block are not taken.
    write_register(CONTROL, 32'd0);
    #(EXCHANGE_NS);
    signal_at(soon(), TTC_ACCEPT);
    settle();
    check_register(TRIGGERS_ACCEPTED, 32'(accepts));
    if (event_first.size() != expected_events.size())
      fail("a disabled block sent an event");
  endtask

  // hit pairing and matching against the trigger window
  typedef struct {
    int     channel;
    longint cycle;
    int     fine;
    int     width;
  } hit_t;

  hit_t hits [$];

  task automatic add_hit(input longint lead_cycle, input int channel, input int lead_fine, input int length,
                         input int trail_fine);
    hit_t entry;
    plan_edge(lead_cycle, channel, 1'b1, lead_fine);
    if (length > 0) begin
      plan_edge(lead_cycle + length, channel, 1'b0, trail_fine);
      entry.width = (32 * length + trail_fine - lead_fine) / 8;
    end
    else
      entry.width = 127;
    entry.channel = channel;
    entry.cycle = lead_cycle;
    entry.fine = lead_fine;
    hits.push_back(entry);
  endtask

  function automatic logic [31:0] hit_word(input hit_t entry);
    logic [13:0] coarse;
    coarse = 14'(entry.cycle - zero_cycle);
    return {1'b0, 5'(entry.channel), coarse, 5'(entry.fine), 7'(entry.width)};
  endfunction

  // Expects the event of a trigger from the hits placed so far.
  task automatic expect_trigger(input longint cycle, input int number, input int latency, input int offset,
                                input int width);
    longint trigger_time;
    longint window_start;
    int in_window [32];
    logic [5:0] flags;
    trigger_time = cycle - zero_cycle;
    window_start = trigger_time - 4 * latency + offset;
    flags = 6'd0;
    foreach (in_window[channel])
      in_window[channel] = 0;
    foreach (hits[index]) begin
      longint difference;
      difference = (hits[index].cycle - zero_cycle) - window_start;
      if (difference >= 0 && difference < width)
        in_window[hits[index].channel]++;
    end
    foreach (in_window[channel])
      if (in_window[channel] > 3)
        flags = FLAG_HIT_LIMIT;
    expect_event(12'(number), 12'(trigger_time >> 2), 1'b1, flags, 6'h3F);
    foreach (in_window[channel])
      in_window[channel] = 0;
    // Hits of a channel come in leading-time order, and the first three in the window are sent.
    foreach (hits[index]) begin
      longint difference;
      difference = (hits[index].cycle - zero_cycle) - window_start;
      if (difference >= 0 && difference < width) begin
        in_window[hits[index].channel]++;
        if (in_window[hits[index].channel] <= 3)
          expect_hit(hit_word(hits[index]));
      end
    end
  endtask

  task automatic window_round(input int round, input int latency, input int offset, input int width, input int triggers);
    longint base;
    longint trigger_cycle;
    int number;
    write_register(LATENCY, 32'(latency));
    write_register(WINDOW_OFFSET, 32'(offset) & 32'hFF);
    write_register(WINDOW_WIDTH, 32'(width));
    #(EXCHANGE_NS);
    base = soon() + 8 * latency + 64;
    hits.delete();
    number = expected_events.size();
    for (int trigger = 0; trigger < triggers; trigger++) begin
      trigger_cycle = base + 24 * trigger + (trigger % 3);
      // one hit in each of banks 0 to 5 well inside the window, on changing channels
      for (int bank = 0; bank < 6; bank++)
        add_hit(trigger_cycle - 4 * latency + offset + 1 + (bank % 4) + $urandom_range(0, width > 8 ? width - 8 : 0),
                4 * bank + (trigger + bank) % 4, $urandom_range(0, 31), 2 + $urandom_range(0, 12), $urandom_range(0, 31));
      // hits in bank 7 just before, at the start, at the end and just after the window
      add_hit(trigger_cycle - 4 * latency + offset - 2, 30, 31, 1, 0);
      add_hit(trigger_cycle - 4 * latency + offset, 31, 0, 1, 5);
      add_hit(trigger_cycle - 4 * latency + offset + width - 1, 29, 7, 1, 1);
      add_hit(trigger_cycle - 4 * latency + offset + width, 28, 2, 1, 3);
      plan_signal(trigger_cycle, TTC_ACCEPT);
    end
    // five hits of one bank 6 channel in the window of the last trigger, four closed by the next leading edge
    trigger_cycle = base + 24 * (triggers - 1) + ((triggers - 1) % 3);
    for (int index = 0; index < 5; index++)
      add_hit(trigger_cycle - 4 * latency + offset + 1 + index, 24 + round % 4, 3 * index, 0, 0);
    for (int trigger = 0; trigger < triggers; trigger++)
      expect_trigger(base + 24 * trigger + (trigger % 3), number + trigger, latency, offset, width);
    $display("window: round %0d, latency %0d, offset %0d, width %0d, %0d triggers", round, latency, offset, width,
             triggers);
    check_events();
  endtask

  task automatic run_window();
    start_up();
    set_up(32'hFFFF_FFFF, 4, 0, 16);
    window_round(0, 4, 3, 16, 6);
    link_mode = 2;
    ready_chance = 160;
    window_round(1, 6, -5, 24, 8);
    ready_chance = 40;
    window_round(2, 3, 0, 12, 5);
    // A long stall holds the events, which all leave in order once it ends.
    link_mode = 1;
    fork
      window_round(3, 5, 7, 20, 10);
      begin
        #20000;
        link_mode = 0;
      end
    join
    #(EXCHANGE_NS);
    check_register(EVENTS_SENT, 32'(expected_events.size()));
    check_register(TRIGGERS_DROPPED, 32'd0);
    check_register(HITS_DROPPED_STAGING, 32'd0);
    check_register(HITS_DROPPED_RING, 32'd0);
  endtask


  // A core reset while clk_core is stopped. rst_core_n asserts asynchronously and its clk_hit side clears the write
  // sides of the staging FIFOs and the trigger queue (Resets), so triggers and hits that had passed the FIFOs before
  // the reset, which left them empty at nonzero pointers, never come back once the clock and the core logic restart.
  task automatic core_stop_round(input int triggers, input int number);
    longint base;
    longint trigger_cycle;
    base = soon() + 8 * 2 + 16;
    hits.delete();
    for (int trigger = 0; trigger < triggers; trigger++) begin
      trigger_cycle = base + 20 * trigger;
      for (int bank = 0; bank < 8; bank++)
        add_hit(trigger_cycle - 8 + 1 + (bank % 4), 4 * bank + (trigger + bank) % 4, $urandom_range(0, 31),
                1 + $urandom_range(0, 3), $urandom_range(0, 31));
      plan_signal(trigger_cycle, TTC_ACCEPT);
    end
    for (int trigger = 0; trigger < triggers; trigger++)
      expect_trigger(base + 20 * trigger, number + trigger, 2, 0, 8);
    check_events();
  endtask

  task automatic run_core_stop();
    int sent;
    start_up();
    set_up(32'hFFFF_FFFF, 2, 0, 8);
    $display("core_stop: events before the reset");
    core_stop_round(5, expected_events.size());
    // clk_core stops, and its reset comes and goes while the clock is stopped
    @(posedge clk_core);
    core_running = 1'b0;
    repeat (4) @(posedge clk_hit);
    rst_core_n = 1'b0;
    repeat (64) @(posedge clk_hit);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_hit);
    $display("core_stop: clk_core restarts at %0.1f ns", $realtime);
    core_running = 1'b1;
    sent = event_first.size();
    #(EXCHANGE_NS);
    #5000;
    if (event_first.size() != sent)
      fail($sformatf("%0d events on the link after the core reset, without a trigger", event_first.size() - sent));
    check_register(EVENTS_SENT, 32'd0);
    check_register(TRIGGERS_DROPPED, 32'd0);
    check_register(HITS_DROPPED_STAGING, 32'd0);
    // The numbering keeps running through a core reset.
    $display("core_stop: events after the reset");
    core_stop_round(4, expected_events.size());
    #(EXCHANGE_NS);
    check_register(EVENTS_SENT, 32'd4);
  endtask

  // A core reset alone, with clk_core running and rst_hit_n high. The staging FIFOs' read pointers have all left
  // entry 0 when rst_core_n clears the read sides, and the write sides follow at a clk_hit edge. Hits stored before
  // the reset and the trigger still queued are lost, and the event numbers keep counting (Resets). The first trigger
  // after the reset has a window that still covers the lost hits, so any of them that came back would show.
  localparam int HELD_LATENCY = 64;
  localparam int HELD_WIDTH = 256;

  task automatic run_core_reset();
    longint held_base;
    longint base;
    longint trigger_cycle;
    int number;
    start_up();
    set_up(32'hFFFF_FFFF, 2, 0, 8);

    // five hits through each staging FIFO
    $display("core_reset: events before the reset");
    core_stop_round(5, 0);
    number = 5;

    // hits stored and a trigger queued at the reset
    write_register(LATENCY, 32'(HELD_LATENCY));
    write_register(WINDOW_WIDTH, 32'(HELD_WIDTH));
    #(EXCHANGE_NS);
    $display("core_reset: hits and a trigger held by the reset");
    held_base = soon() + 8;
    hits.delete();
    for (int channel = 0; channel < 32; channel++)
      add_hit(held_base + 3 * (channel % 4), channel, (5 * channel) % 32, 2, (3 * channel + 7) % 32);
    plan_signal(held_base + 30, TTC_ACCEPT);
    number++;
    wait_cycle(held_base + 40);
    pulse_core_reset(24);
    $display("core_reset: rst_core_n released at %0.1f ns", $realtime);
    #(EXCHANGE_NS);
    if (event_first.size() != expected_events.size())
      fail($sformatf("%0d events on the link after the core reset, without a trigger",
                     event_first.size() - expected_events.size()));
    expect_value("link_data after the core reset", link_data, 32'd0);
    check_register(STATUS, 32'hC);
    check_register(EVENTS_SENT, 32'd0);
    check_register(TRIGGERS_ACCEPTED, 32'd6);
    check_register(TRIGGERS_DROPPED, 32'd0);
    check_register(HITS_DROPPED_STAGING, 32'd0);

    // one hit on every channel, in a window that also holds the lost ones
    $display("core_reset: hits after the reset");
    base = soon() + 8;
    trigger_cycle = base + 24;
    if (held_base < trigger_cycle - 4 * HELD_LATENCY)
      fail($sformatf("hits held by the reset at cycle %0d lie before the window of the trigger at cycle %0d",
                     held_base, trigger_cycle));
    hits.delete();
    for (int channel = 0; channel < 32; channel++)
      add_hit(base + 3 * (channel % 4), channel, (11 * channel + 2) % 32, 1 + channel % 3, (7 * channel) % 32);
    plan_signal(trigger_cycle, TTC_ACCEPT);
    expect_trigger(trigger_cycle, number, HELD_LATENCY, 0, HELD_WIDTH);
    number++;
    check_events();

    // ten words through each staging FIFO since the reset, past the pointer wrap
    write_register(LATENCY, 32'd2);
    write_register(WINDOW_WIDTH, 32'd8);
    #(EXCHANGE_NS);
    $display("core_reset: events after the reset");
    core_stop_round(6, number);
    #(EXCHANGE_NS);
    check_register(EVENTS_SENT, 32'd7);
    check_register(TRIGGERS_ACCEPTED, 32'd13);
    check_register(TRIGGERS_DROPPED, 32'd0);
    check_register(HITS_DROPPED_STAGING, 32'd0);
    check_register(HITS_DROPPED_RING, 32'd0);
  endtask

  // SEC-DED errors in the ring buffers. The injector bound into each SRAM model
  // (sram_injector, below) serves one request at a time: at a falling clk_core
  // edge it reads the word at inject_address of bank inject_bank's SRAM into
  // inject_seen and stores it back with the bits of inject_mask inverted.
  logic        inject_pending = 1'b0;
  int          inject_bank = -1;
  logic [7:0]  inject_address = '0;
  logic [31:0] inject_mask = '0;
  logic [31:0] inject_seen = '0;
  int          injectors = 0;
  int          port_b_reads [8];

  // The matcher reads port B for the word a slot decides on, and a channel that ends with nothing else to take costs
  // one unused read (plan, Window loop). A bank whose four channels are empty therefore reads nothing, searching
  // or not.
  task automatic check_no_reads(input string when, input bit [7:0] banks, input int cycles);
    foreach (port_b_reads[bank])
      port_b_reads[bank] = 0;
    repeat (cycles) @(posedge clk_core);
    foreach (port_b_reads[bank])
      if (banks[bank] && port_b_reads[bank] != 0)
        fail($sformatf("%s: bank %0d with empty channels read port B %0d times in %0d cycles", when, bank,
                       port_b_reads[bank], cycles));
  endtask

  task automatic sram_access(input int bank, input logic [7:0] address, input logic [31:0] mask,
                             output logic [31:0] seen);
    inject_bank = bank;
    inject_address = address;
    inject_mask = mask;
    inject_pending = 1'b1;
    repeat (4) begin
      @(negedge clk_core);
      #0.1;
      if (!inject_pending)
        break;
    end
    if (inject_pending) begin
      fail($sformatf("no SRAM model of bank %0d served the request", bank));
      inject_pending = 1'b0;
    end
    seen = inject_seen;
  endtask

  // The ring-buffer word of a hit as the specification gives it: Hamming check bit k is the even parity of the
  // codeword positions with bit k set, hit bits fill positions 1 to 31 that are not powers of two in rising order,
  // and bit 31 is the even parity of the other 31 bits.
  function automatic logic [31:0] coded_word(input logic [25:0] hit);
    logic [31:0] position_bit;
    logic [31:0] word;
    int index;
    position_bit = '0;
    index = 0;
    for (int position = 1; position < 32; position++)
      if ((position & (position - 1)) != 0) begin
        position_bit[position] = hit[index];
        index++;
      end
    word = {6'd0, hit};
    for (int k = 0; k < 5; k++) begin
      bit parity;
      parity = 1'b0;
      for (int position = 1; position < 32; position++)
        if (((position >> k) & 1) == 1)
          parity ^= position_bit[position];
      word[26 + k] = parity;
    end
    word[31] = ^word[30:0];
    return word;
  endfunction

  // hits written into each channel's ring buffer since the core logic left reset
  int ring_written [32];

  typedef struct {
    int          channel;
    int          slot;
    logic [31:0] mask;
    int          fine;
    int          length;
    int          trail;
    bit          even;
  } secded_case_t;

  int secded_corrected = 0;
  int secded_uncorrected = 0;

  // One trigger. Its hits are placed, each word named by a case is found at {lane, write pointer} in its bank's
  // SRAM with the specification's code and then given the case's bit errors, all before the trigger is accepted.
  task automatic secded_round(input int round, input int latency, input int width, ref secded_case_t cases [$]);
    longint start_cycle;
    longint trigger_cycle;
    int number;
    int sent [32];
    int in_window [32];
    logic [5:0] flags;
    logic [7:0] address [$];
    logic [31:0] words [$];
    start_cycle = soon() + 8;
    trigger_cycle = start_cycle + 4 * latency;
    hits.delete();
    flags = 6'd0;
    foreach (cases[index]) begin
      hit_t entry;
      // An even case takes the first trailing fine code that gives its hit even parity and nonzero check bits, so
      // that the corrected copy, which the matcher holds without check bits, reads as a double error.
      if (cases[index].even)
        for (int trail = 0; trail < 32; trail++) begin
          logic [25:0] hit;
          entry.channel = cases[index].channel;
          entry.cycle = start_cycle + cases[index].slot;
          entry.fine = cases[index].fine;
          entry.width = (32 * cases[index].length + trail - cases[index].fine) / 8;
          hit = hit_word(entry)[25:0];
          if (^hit == 1'b0 && coded_word(hit)[30:26] != 5'd0) begin
            cases[index].trail = trail;
            break;
          end
        end
      add_hit(start_cycle + cases[index].slot, cases[index].channel, cases[index].fine, cases[index].length,
              cases[index].trail);
      entry = hits[hits.size() - 1];
      address.push_back({2'(cases[index].channel % 4), 6'(ring_written[cases[index].channel])});
      words.push_back(coded_word(hit_word(entry)[25:0]));
      ring_written[cases[index].channel]++;
    end
    plan_signal(trigger_cycle, TTC_ACCEPT);
    number = expected_events.size();
    expect_event(12'(number), 12'((trigger_cycle - zero_cycle) >> 2), 1'b1, 6'd0, 6'h3F);
    // Hits of a channel are placed in leading-time order, so the first three in the window without a double
    // error are sent, with a single error corrected.
    foreach (sent[channel]) begin
      sent[channel] = 0;
      in_window[channel] = 0;
    end
    foreach (cases[index]) begin
      int errors_in_word;
      bit in_range;
      errors_in_word = $countones(cases[index].mask);
      in_range = cases[index].slot < width;
      if (errors_in_word == 2) begin
        flags |= FLAG_DOUBLE_ERROR;
        secded_uncorrected++;
      end
      else begin
        if (errors_in_word == 1)
          secded_corrected++;
        if (in_range) begin
          in_window[cases[index].channel]++;
          if (sent[cases[index].channel] < 3) begin
            expect_hit(hit_word(hits[index]));
            sent[cases[index].channel]++;
          end
          else
            flags |= FLAG_HIT_LIMIT;
        end
      end
    end
    expected_events[number].flags = flags;
    foreach (port_b_reads[bank])
      port_b_reads[bank] = 0;
    // the errors
    foreach (cases[index]) begin
      if (cases[index].mask != 32'd0) begin
        logic [31:0] seen;
        int bank;
        longint wait_start;
        bank = cases[index].channel / 4;
        wait_cycle(start_cycle + cases[index].slot + cases[index].length);
        wait_start = hit_edges;
        sram_access(bank, address[index], 32'd0, seen);
        while (seen !== words[index] && hit_edges < wait_start + 30)
          sram_access(bank, address[index], 32'd0, seen);
        if (seen !== words[index])
          fail($sformatf("round %0d: channel %0d word at address %02h of bank %0d is %08h, expected %08h",
                         round, cases[index].channel, address[index], bank, seen, words[index]));
        sram_access(bank, address[index], cases[index].mask, seen);
      end
    end
    // The search waits until now - E is 64 quarters.
    if (hit_edges + 4 >= start_cycle + width + 64)
      fail($sformatf("round %0d: errors injected too late, at cycle %0d for a trigger at %0d", round, hit_edges,
                     trigger_cycle));
    $display("secded: round %0d, %0d words, trigger at cycle %0d, flags %02h", round, cases.size(), trigger_cycle,
             flags);
    check_events();
    foreach (port_b_reads[bank]) begin
      bit used;
      used = 1'b0;
      foreach (cases[index])
        if (cases[index].channel / 4 == bank)
          used = 1'b1;
      if (!used && port_b_reads[bank] != 0)
        fail($sformatf("round %0d: bank %0d holds no word but read port B %0d times for the trigger", round, bank,
                       port_b_reads[bank]));
    end
    #(EXCHANGE_NS);
    check_register(SEC_CORRECTED, 32'(secded_corrected));
    check_register(SEC_UNCORRECTED, 32'(secded_uncorrected));
  endtask

  function automatic secded_case_t secded_hit(input int channel, input int slot, input logic [31:0] mask);
    secded_case_t entry;
    entry.channel = channel;
    entry.slot = slot;
    entry.mask = mask;
    entry.fine = (7 * channel + 3 * slot) % 32;
    entry.length = 1 + (channel + slot) % 3;
    entry.trail = (5 * channel + slot) % 32;
    entry.even = 1'b0;
    return entry;
  endfunction

  function automatic secded_case_t secded_even_hit(input int channel, input int slot, input logic [31:0] mask);
    secded_case_t entry;
    entry = secded_hit(channel, slot, mask);
    entry.even = 1'b1;
    return entry;
  endfunction

  // With a latency of 12 bunches and a width of 32 quarters the search starts at least 96 quarters after the window
  // start, so the next trigger's window start (a trigger accepted now, less 2 bunches) lies after the window: every
  // word of the window is removed by the search that reads it.
  localparam int SECDED_LATENCY = 12;
  localparam int SECDED_WIDTH = 32;

  task automatic run_secded();
    secded_case_t cases [$];
    foreach (ring_written[channel])
      ring_written[channel] = 0;
    start_up();
    if (injectors != 8)
      fail($sformatf("%0d ring-buffer SRAM models found, expected 8", injectors));
    set_up(32'hFFFF_FFFF, SECDED_LATENCY, 0, SECDED_WIDTH);
    check_no_reads("before the first hit", 8'hFF, 200);

    // Single errors in hit bits, among them time bits that make the raw word look after the window (bit 24)
    // or stale (bit 25), in first, middle and last words of a channel, and in a word after the window.
    cases = '{secded_hit(0, 2, 32'h0100_0000), secded_hit(0, 9, 0), secded_hit(0, 16, 0),
              secded_hit(5, 3, 32'h0200_0000), secded_hit(5, 11, 0),
              secded_hit(10, 6, 32'h0000_0008),
              secded_hit(15, 4, 0), secded_hit(15, 12, 32'h0000_0200), secded_hit(15, 20, 0),
              secded_hit(21, 5, 0), secded_hit(21, SECDED_WIDTH + 2, 32'h0080_0000),
              secded_hit(26, 7, 0), secded_hit(26, 14, 32'h0000_1000), secded_hit(26, 22, 32'h0000_0001)};
    secded_round(0, SECDED_LATENCY, SECDED_WIDTH, cases);

    // Single errors in each check bit and in the overall parity bit, in four banks at once, one of them in a
    // channel with four hits in the window.
    cases = '{secded_hit(1, 2, 32'h0400_0000), secded_hit(1, 8, 32'h1000_0000), secded_hit(1, 14, 32'h8000_0000),
              secded_hit(1, 20, 0),
              secded_hit(12, 4, 32'h0800_0000), secded_hit(12, 10, 0),
              secded_hit(25, 6, 32'h2000_0000),
              secded_hit(30, 3, 32'h4000_0000), secded_hit(30, 9, 0)};
    secded_round(1, SECDED_LATENCY, SECDED_WIDTH, cases);

    // Double errors: two hit bits, hit and check bits, two check bits, a check bit and the parity bit, two time
    // bits; alone in a channel, first, between and after good words, and after the window.
    cases = '{secded_hit(2, 2, 0), secded_hit(2, 8, 32'h0010_0008), secded_hit(2, 15, 0),
              secded_hit(7, 5, 32'h8400_0000),
              secded_hit(18, 3, 32'h0300_0000), secded_hit(18, 12, 0),
              secded_hit(27, 4, 0), secded_hit(27, 10, 32'h1000_0020),
              secded_hit(31, 6, 0), secded_hit(31, SECDED_WIDTH + 3, 32'h0C00_0000)};
    secded_round(2, SECDED_LATENCY, SECDED_WIDTH, cases);

    // The double-error flag belongs to the event that dropped the word: the next events are clean, with single and
    // double errors in channels of bank 1 again. A dropped word does not count toward the three hits of a channel.
    cases = '{secded_hit(7, 3, 32'h0000_0040), secded_hit(7, 9, 0), secded_hit(6, 4, 0)};
    secded_round(3, SECDED_LATENCY, SECDED_WIDTH, cases);
    cases = '{secded_hit(4, 2, 0), secded_hit(4, 7, 32'h0000_4100), secded_hit(4, 13, 0), secded_hit(4, 18, 0),
              secded_hit(4, 24, 0), secded_hit(9, 5, 32'h0004_0000)};
    secded_round(4, SECDED_LATENCY, SECDED_WIDTH, cases);
    cases = '{secded_hit(4, 3, 0), secded_hit(8, 5, 0), secded_hit(2, 6, 0), secded_hit(27, 9, 0),
              secded_hit(31, 12, 0)};
    secded_round(5, SECDED_LATENCY, SECDED_WIDTH, cases);
    // In every bank, a good word right behind a corrected one in the same channel. The corrected copy carries no
    // check bits and is given even parity here, so its own check reads as a double error; the word behind it must
    // still be sent.
    cases.delete();
    for (int bank = 0; bank < 8; bank++) begin
      cases.push_back(secded_even_hit(4 * bank + (bank + 1) % 4, 2 + bank, 32'h1 << (3 * bank)));
      cases.push_back(secded_hit(4 * bank + (bank + 1) % 4, 12 + bank, 0));
    end
    secded_round(6, SECDED_LATENCY, SECDED_WIDTH, cases);
    // every word has been sent and removed, or has gone stale
    #2000;
    check_no_reads("after the last event", 8'hFF, 200);
  endtask

  // A double error behind a sent hit that the next trigger may need. The specification removes a dropped hit from
  // the ring buffer (Matching, rule 4), so it is counted once and flags only the event that dropped it. This run is
  // not among the sign-off runs: the RTL keeps the word behind the kept hit, drops it again in its idle scan,
  // counts it twice and flags the next event too (design review, row V1).
  task automatic run_secded_kept();
    secded_case_t cases [$];
    foreach (ring_written[channel])
      ring_written[channel] = 0;
    start_up();
    set_up(32'hFFFF_FFFF, 40, 0, SECDED_WIDTH);
    cases = '{secded_hit(2, 2, 0), secded_hit(2, 8, 32'h0010_0008), secded_hit(2, 15, 0)};
    secded_round(0, 40, SECDED_WIDTH, cases);
    cases = '{secded_hit(2, 3, 0), secded_hit(6, 5, 0)};
    secded_round(1, 40, SECDED_WIDTH, cases);
  endtask

  // counters saturate
  task automatic flood_until_full(input logic [11:0] address, input string name);
    logic [31:0] value;
    logic [31:0] last;
    real start;
    start = $realtime;
    last = 0;
    value = 0;
    while (value != 32'h0000_FFFF) begin
      #5000;
      read_register(address, value);
      $display("flood: %s reads %0d at %0.1f ns", name, value, $realtime);
      if (value < last || value > 32'h0000_FFFF)
        fail($sformatf("%s went from %0d to %0d", name, last, value));
      last = value;
      if ($realtime - start > 150000.0) begin
        fail($sformatf("%s did not saturate in 150 us", name));
        return;
      end
    end
  endtask

  task automatic run_flood();
    start_up();
    // The idle scan keeps the hits of the last 7,600 quarters, so the ring buffers stay full.
    set_up(32'hFFFF_FFFF, 1900, 0, 16);

    $display("flood: trailing edges on every channel");
    @(posedge clk_hit);
    flood_strobe = '1;
    flood_lead = '0;
    flood_until_full(TRAILING_UNPAIRED, "TRAILING_UNPAIRED");
    flood_strobe = '0;
    settle();
    check_register(TRAILING_UNPAIRED, 32'h0000_FFFF);
    check_register(HITS_DROPPED_STAGING, 32'd0);

    $display("flood: leading edges on every channel");
    @(posedge clk_hit);
    flood_strobe = '1;
    flood_lead = '1;
    flood_until_full(HITS_DROPPED_RING, "HITS_DROPPED_RING");
    repeat (1000) @(posedge clk_hit);
    flood_strobe = '0;
    flood_lead = '0;
    settle();
    check_register(HITS_DROPPED_STAGING, 32'h0000_FFFF);
    check_register(HITS_DROPPED_RING, 32'h0000_FFFF);
    check_register(TRAILING_UNPAIRED, 32'h0000_FFFF);

    // The event after the flood carries the overflow.
    write_register(LATENCY, 32'd2);
    #(EXCHANGE_NS);
    plan_signal(soon(), TTC_ACCEPT);
    expect_event(12'd0, 12'd0, 1'b0, FLAG_RING_OVERFLOW, 6'h3F);
    check_events();

    // Each domain's reset clears only its own counters.
    pulse_core_reset(16);
    #(EXCHANGE_NS);
    check_register(HITS_DROPPED_RING, 32'd0);
    check_register(HITS_DROPPED_STAGING, 32'h0000_FFFF);
    pulse_hit_reset(16);
    #(EXCHANGE_NS);
    check_register(HITS_DROPPED_STAGING, 32'd0);
    check_register(TRAILING_UNPAIRED, 32'd0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk_hit period %0.4f ns", test_name, seed, hit_period);
    case (test_name)
      "registers": run_registers();
      "counters":  run_counters();
      "ttc":       run_ttc();
      "window":    run_window();
      "flood":     run_flood();
      "secded":    run_secded();
      "secded_kept": run_secded_kept();
      "core_stop": run_core_stop();
      "core_reset": run_core_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    #1000;
    $display("run %s: %0d events on the link, %0d errors", test_name, event_first.size(), errors);
    print_verdict();
    $finish;
  end

endmodule

// Bound into every instance of the kit's two-port SRAM model. The one inside a bank's ring buffer counts its port B
// reads and serves the bench's requests to read and invert bits of a stored word. The bank is found in the instance path, which holds
// g_bank[N] in the RTL and in a flattened copy alike.
module sram_injector;
  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 8 < path.len(); index++)
      if (path.substr(index, index + 6) == "g_bank[" && path.getc(index + 8) == "]")
        bank = path.getc(index + 7) - "0";
    if (bank >= 0)
      fretsaw_cov_tb.injectors++;
  end

  always @(posedge i_SRAM_2P_behavioral_bm_bist.B_CLK)
    if (bank >= 0 && i_SRAM_2P_behavioral_bm_bist.B_MEN === 1'b1)
      fretsaw_cov_tb.port_b_reads[bank]++;

  always @(negedge i_SRAM_2P_behavioral_bm_bist.B_CLK)
    if (bank >= 0 && fretsaw_cov_tb.inject_pending && fretsaw_cov_tb.inject_bank == bank) begin
      fretsaw_cov_tb.inject_seen = i_SRAM_2P_behavioral_bm_bist.mem_arr[fretsaw_cov_tb.inject_address];
      i_SRAM_2P_behavioral_bm_bist.mem_arr[fretsaw_cov_tb.inject_address] =
        fretsaw_cov_tb.inject_seen ^ fretsaw_cov_tb.inject_mask;
      fretsaw_cov_tb.inject_pending = 1'b0;
    end
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_injector u_injector ();
