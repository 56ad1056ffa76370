// Hit path latency testbench
`timescale 1ns/1ps
`include "tb/fretsaw_clock.svh"

module latency_tb;

  localparam int SAMPLES = 256;
  localparam real LIMIT_NS = 70.0;
  localparam real HIT_PERIOD = 6.2375;
  localparam real CORE_PERIOD = 7.2727;
  localparam int PHASE_BINS = 16;

  `FRETSAW_CLOCK(clk_hit, HIT_PERIOD, 1.1, 1'b1)
  `FRETSAW_CLOCK(clk_core, CORE_PERIOD, 2.9, 1'b1)
  `FRETSAW_CLOCK(hclk, 20.0, 0.0, 1'b1)
  `FRETSAW_CLOCK(scan_clk, 40.0, 0.0, 1'b1)

  // resets and bus ready
  logic         hresetn = 1'b0;
  logic         rst_hit_n = 1'b0;
  logic         rst_core_n = 1'b0;
  wire          hready;

  // inputs this bench holds
  wire          ttc_accept = 1'b0;
  wire          ttc_bunch_reset = 1'b0;
  wire          ttc_event_reset = 1'b0;
  wire          ttc_bunch_strobe = 1'b0;
  wire          link_ready = 1'b1;
  wire          test_mode = 1'b0;
  wire          scan_en = 1'b0;
  wire  [15:0]  scan_in = 16'd0;

  `include "tb/fretsaw_dut.svh"

  assign hready = hreadyout;

  // SEC-DED code of a hit
  function automatic logic [31:0] coded(input logic [25:0] hit);
    logic [31:0] position;
    logic [4:0] check;
    int bit_index;
    position = '0;
    bit_index = 0;
    for (int place = 1; place < 32; place++)
      if ((place & (place - 1)) != 0) begin
        position[place] = hit[bit_index];
        bit_index++;
      end
    for (int k = 0; k < 5; k++) begin
      check[k] = 1'b0;
      for (int place = 1; place < 32; place++)
        if ((place >> k) & 1)
          check[k] = check[k] ^ position[place];
    end
    return {^{check, hit}, check, hit};
  endfunction

  wire bus_clock = hclk;

  `include "tb/fretsaw_ahb.svh"

  // expected hit in flight
  real    pin_time;
  int     pending_bank = -1;
  logic [1:0]  pending_lane;
  logic [11:0] pending_low;
  bit     seen;
  real    latency_max = 0.0;
  real    latency_min = 1.0e9;
  int     measured = 0;
  int     errors = 0;
  int     phase_hits [PHASE_BINS];
  real    limit_ns = LIMIT_NS;
  real    requested_limit;

  // ring-buffer write ports, observed at the SRAM macros
  wire [7:0]       ring_clock;
  wire [7:0]       ring_enable;
  wire [7:0][7:0]  ring_address;
  wire [7:0][31:0] ring_data;

`ifdef NETLIST
  // The space ahead of each pin ends the escaped instance name of the flat netlist.
  `define RING_PORTS(bank, macro) \
    assign ring_clock[bank] = dut.macro .A_CLK; \
    assign ring_enable[bank] = dut.macro .A_MEN & dut.macro .A_WEN; \
    assign ring_address[bank] = dut.macro .A_ADDR; \
    assign ring_data[bank] = dut.macro .A_DIN;
  `RING_PORTS(0, \g_bank[0].u_ring_buffer.u_sram.u_macro )
  `RING_PORTS(1, \g_bank[1].u_ring_buffer.u_sram.u_macro )
  `RING_PORTS(2, \g_bank[2].u_ring_buffer.u_sram.u_macro )
  `RING_PORTS(3, \g_bank[3].u_ring_buffer.u_sram.u_macro )
  `RING_PORTS(4, \g_bank[4].u_ring_buffer.u_sram.u_macro )
  `RING_PORTS(5, \g_bank[5].u_ring_buffer.u_sram.u_macro )
  `RING_PORTS(6, \g_bank[6].u_ring_buffer.u_sram.u_macro )
  `RING_PORTS(7, \g_bank[7].u_ring_buffer.u_sram.u_macro )
`else
  for (genvar bank = 0; bank < 8; bank++) begin : g_ring
    assign ring_clock[bank] = dut.g_bank[bank].u_ring_buffer.u_sram.u_macro.A_CLK;
    assign ring_enable[bank] = dut.g_bank[bank].u_ring_buffer.u_sram.u_macro.A_MEN & dut.g_bank[bank].u_ring_buffer.u_sram.u_macro.A_WEN;
    assign ring_address[bank] = dut.g_bank[bank].u_ring_buffer.u_sram.u_macro.A_ADDR;
    assign ring_data[bank] = dut.g_bank[bank].u_ring_buffer.u_sram.u_macro.A_DIN;
  end
`endif

  for (genvar bank = 0; bank < 8; bank++) begin : g_watch
    wire       write_clock = ring_clock[bank];
    wire       write_enable = ring_enable[bank];
    wire [7:0] write_address = ring_address[bank];
    wire [31:0] write_data = ring_data[bank];

    always @(posedge write_clock) begin
      if (write_enable) begin
        if (bank != pending_bank || seen || write_address[7:6] != pending_lane || write_data[11:0] != pending_low) begin
          $display("LATENCY FAIL: unexpected write %08h at %02h in bank %0d at %0.2f ns", write_data, write_address, bank, $realtime);
          errors++;
        end
        else begin
          if (write_data != coded(write_data[25:0])) begin
            $display("LATENCY FAIL: word %08h carries a wrong check code", write_data);
            errors++;
          end
          seen = 1'b1;
          // The word can be read from the next clk_core edge on.
          @(posedge write_clock);
          record($realtime - pin_time);
        end
      end
    end
  end

  task automatic record(input real latency);
    int bin;
    measured++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > limit_ns) begin
      $display("LATENCY FAIL: %0.2f ns for sample %0d", latency, measured);
      errors++;
    end
  endtask

  initial begin
    int channel;
    int lead_fine;
    int trail_fine;
    int gap;
    real core_phase;
    for (int bin = 0; bin < PHASE_BINS; bin++)
      phase_hits[bin] = 0;

    // A tighter limit can be asked for, to see the check fail. A looser one is ignored.
    if ($value$plusargs("limit_ns=%f", requested_limit) && requested_limit < LIMIT_NS)
      limit_ns = requested_limit;
    #100;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    @(negedge clk_hit);
    rst_hit_n = 1'b1;
    #200;
    write_register(12'h004, 32'hFFFF_FFFF);
    write_register(12'h008, 32'd2);
    write_register(12'h010, 32'd64);
    write_register(12'h000, 32'd1);
    #1000;
    $display("latency: %0d hits, one at a time, over the phases of clk_hit and clk_core", SAMPLES);

    for (int sample = 0; sample < SAMPLES; sample++) begin
      channel = (sample * 5) % 32;
      lead_fine = (sample * 7) % 32;
      trail_fine = (sample * 11 + 3) % 32;
      gap = 40 + (sample * 13) % 29;
      repeat (gap) @(posedge clk_hit);

      // leading edge, then the trailing edge three cycles later
      #2.2;
      tdc_strobe[channel] = 1'b1;
      tdc_lead[channel] = 1'b1;
      tdc_fine[5 * channel +: 5] = 5'(lead_fine);
      @(posedge clk_hit);
      #2.2;
      tdc_strobe[channel] = 1'b0;
      repeat (2) @(posedge clk_hit);
      #2.2;
      pending_bank = channel / 4;
      pending_lane = 2'(channel % 4);
      pending_low = {5'(lead_fine), 7'((3 * 32 + trail_fine - lead_fine) / 8)};
      seen = 1'b0;
      pin_time = $realtime;
      core_phase = pin_time - 2.9 - CORE_PERIOD * $floor((pin_time - 2.9) / CORE_PERIOD);
      phase_hits[int'($floor(core_phase / CORE_PERIOD * PHASE_BINS)) % PHASE_BINS]++;
      tdc_strobe[channel] = 1'b1;
      tdc_lead[channel] = 1'b0;
      tdc_fine[5 * channel +: 5] = 5'(trail_fine);
      @(posedge clk_hit);
      #2.2;
      tdc_strobe[channel] = 1'b0;
      #(200.0);
      if (!seen) begin
        $display("LATENCY FAIL: hit on channel %0d never reached its ring buffer", channel);
        errors++;
      end
      pending_bank = -1;
    end

    for (int bin = 0; bin < PHASE_BINS; bin++)
      if (phase_hits[bin] == 0) begin
        $display("LATENCY FAIL: no sample in clk_core phase bin %0d of %0d", bin, PHASE_BINS);
        errors++;
      end
    $display("latency_ns max=%0.2f min=%0.2f", latency_max, latency_min);
    $display("latency: %0d of %0d samples measured, limit %0.1f ns", measured, SAMPLES, limit_ns);
    if (errors == 0 && measured == SAMPLES)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

endmodule
