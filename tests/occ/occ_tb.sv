// OCC clock controller testbench
`timescale 1fs/1fs
module occ_tb;

  localparam time FUNC_TIME       = 600_000_000;
  localparam int  TEST_ENTRY_EDGE = 16;

  logic fast_clk  = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  wire  clk_out;

  occ dut (
    .fast_clk  (fast_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out)
  );

  `include "occ_items.svh"

  // run settings
  integer fast_period_fs = 6_237_500;
  integer fast_high_fs   = 3_118_750;
  integer fast_offset_fs = 0;
  integer captures       = 8;
  integer seed           = 1;
  time    fast_period;
  time    fast_high;
  time    fast_offset;

  // clock edge records, written just before each edge
  time    fast_rise_time = 0;
  time    fast_fall_time = 0;
  time    fast_high_time = 0;
  time    fast_low_time  = 0;
  integer fast_cycle     = 0;
  time    scan_rise_time = 0;
  time    scan_fall_time = 0;
  time    scan_high_time = 0;

  // clk_out records
  time    out_rise_time = 0;
  time    out_fall_time = 0;
  integer out_source    = NONE;
  integer out_cycle     = 0;
  logic   out_fallen    = 1'b0;
  time    min_low;

  // checking state
  integer scan_pulses  = 0;
  logic   in_capture   = 1'b0;
  integer fast_pulses  = 0;
  integer first_cycle  = 0;

  // The time unit is 1 fs.
  function automatic longint now();
    now = $time;
  endfunction

  function automatic real scan_phase(input time instant);
    scan_phase = in_ns((instant - SCAN_FIRST_RISE) % SCAN_PERIOD);
  endfunction

  function automatic real fast_phase(input time instant);
    fast_phase = ((instant + fast_period - fast_offset) % fast_period) / (1.0 * fast_period);
  endfunction

  // fast clock
  task automatic run_fast_clock;
    #(fast_offset);
    forever begin
      fast_low_time  = $time - fast_fall_time;
      fast_rise_time = $time;
      fast_cycle     = fast_cycle + 1;
      fast_clk       = 1'b1;
      #(fast_high);
      fast_fall_time = $time;
      fast_high_time = fast_fall_time - fast_rise_time;
      fast_clk       = 1'b0;
      #(fast_period - fast_high);
    end
  endtask

  // scan clock, with the period checks at each falling edge
  task automatic run_scan_clock;
    #(SCAN_FIRST_RISE);
    forever begin
      scan_rise_time = $time;
      scan_clk       = 1'b1;
      #(SCAN_HIGH);
      scan_fall_time = $time;
      scan_high_time = scan_fall_time - scan_rise_time;
      close_period();
      scan_clk = 1'b0;
      #(SCAN_PERIOD - SCAN_HIGH);
    end
  endtask

  // check the period that ends here and start the next one
  task automatic close_period;
    logic opened;
    logic closed;

    if (state == TEST && scan_pulses != (sample ? 1 : 0)) begin
      error($sformatf("%0d scan_clk pulses in a period with scan_en %0b", scan_pulses, sample));
    end
    scan_pulses = 0;

    sample_scan_en(opened, closed);

    // open a capture
    if (opened) begin
      item_phases = capture_phases;
      in_capture  = 1'b1;
      fast_pulses = 0;
    end

    // close a capture
    if (closed) begin
      if (fast_pulses != 2) begin
        error($sformatf("%0d fast pulses in capture, 2 expected", fast_pulses));
      end
      in_capture = 1'b0;
    end
  endtask

  // classify each clk_out edge
  always @(clk_out) begin
    if (clk_out === 1'b1) begin
      check_rise();
    end else if (clk_out === 1'b0) begin
      check_fall();
    end else if ($time > 0) begin
      error("clk_out is unknown");
    end
  end

  task automatic check_rise;
    time low;

    low           = $time - out_fall_time;
    out_rise_time = $time;
    out_cycle     = fast_cycle;
    if (difference($time, fast_rise_time) <= PICOSECOND && fast_cycle > 0) begin
      out_source = FAST;
    end else if (difference($time, scan_rise_time) <= PICOSECOND && scan_rise_time > 0) begin
      out_source = SCAN;
    end else begin
      out_source = NONE;
      error("clk_out rises with no clock edge");
    end

    if (out_fallen && low + PICOSECOND < min_low) begin
      error($sformatf("runt low time of %0.6f ns", in_ns(low)));
    end

    if (state == FUNC && out_source == SCAN) begin
      error("scan_clk pulse in func");
    end
    if (state == ENTRY) begin
      error("clk_out pulse before the first scan_clk falling edge in test mode");
    end
    if (state == TEST && out_source == SCAN) begin
      scan_pulses = scan_pulses + 1;
    end
    if (state == TEST && out_source == FAST) begin
      if (!in_capture) begin
        error("fast pulse outside capture");
      end
      fast_pulses = fast_pulses + 1;
      if (fast_pulses == 1) begin
        first_cycle = fast_cycle;
      end
      if (fast_pulses == 2) begin
        if (fast_cycle != first_cycle + 1) begin
          error("capture pulses not in consecutive fast cycles");
        end
        if (difference(low, fast_low_time) > PICOSECOND) begin
          error($sformatf("low time %0.6f ns between capture pulses, fast clock low %0.6f ns",
                          in_ns(low), in_ns(fast_low_time)));
        end
      end
    end
  endtask

  task automatic check_fall;
    time high;

    high = $time - out_rise_time;
    if (out_source == FAST) begin
      if (fast_cycle != out_cycle || difference($time, fast_fall_time) > PICOSECOND ||
          difference(high, fast_high_time) > PICOSECOND) begin
        error($sformatf("fast pulse high %0.6f ns, fast clock high %0.6f ns", in_ns(high),
                        in_ns(fast_high_time)));
      end
    end else if (out_source == SCAN) begin
      if (difference($time, scan_fall_time) > PICOSECOND ||
          difference(high, scan_high_time) > PICOSECOND) begin
        error($sformatf("scan pulse high %0.6f ns, scan_clk high %0.6f ns", in_ns(high),
                        in_ns(scan_high_time)));
      end
    end
    out_fallen    = out_source != NONE;
    out_fall_time = $time;
  endtask

  // compare clk_out with the fast clock in func
  always @(fast_clk or clk_out) begin
    if (state == FUNC) begin
      #(PICOSECOND);
      if (state == FUNC && clk_out !== fast_clk) begin
        error($sformatf("clk_out %b differs from fast_clk %b in func", clk_out, fast_clk));
      end
    end
  end

  // pick a change time between 1 ns and 39 ns ahead of a falling edge
  function automatic time change_time(input integer edge_index);
    integer advance;
    advance      = 1_000 + ({$random(seed)} % 38_001);
    change_time  = negedge_time(edge_index) - advance * PICOSECOND;
  endfunction

  task automatic wait_until(input time instant);
    #(instant - $time);
  endtask

  function automatic string phase_text(input string edge_name, input integer edge_index);
    phase_text = $sformatf(" %s_scan_ns=%0.3f %s_fast=%0.4f %s_sample_fast=%0.4f", edge_name,
                           scan_phase($time), edge_name, fast_phase($time), edge_name,
                           fast_phase(negedge_time(edge_index)));
  endfunction

  // mode and scan_en sequence
  task automatic run_stimulus;
    integer edge_index;
    integer index;

    begin_item("func");
    #(FUNC_TIME);
    edge_index = TEST_ENTRY_EDGE;
    wait_until(change_time(edge_index));
    finish_item();
    begin_item("shift_entry");
    state     = ENTRY;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    edge_index = edge_index + 3 + ({$random(seed)} % 4);

    for (index = 0; index < captures; index++) begin
      wait_until(change_time(edge_index));
      scan_en        = 1'b0;
      capture_phases = phase_text("fall", edge_index);
      edge_index = edge_index + 3 + ({$random(seed)} % 3);

      wait_until(change_time(edge_index));
      scan_en     = 1'b1;
      item_phases = {item_phases, phase_text("rise", edge_index)};
      edge_index = edge_index + 3 + ({$random(seed)} % 4);
    end

    wait_until(negedge_time(edge_index) + NANOSECOND);
    finish_item();
    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish(0);
  endtask

  initial begin
    void'($value$plusargs("fast_period_fs=%d", fast_period_fs));
    void'($value$plusargs("fast_high_fs=%d", fast_high_fs));
    void'($value$plusargs("fast_offset_fs=%d", fast_offset_fs));
    void'($value$plusargs("captures=%d", captures));
    void'($value$plusargs("seed=%d", seed));
    fast_period = {32'd0, fast_period_fs};
    fast_high   = {32'd0, fast_high_fs};
    fast_offset = {32'd0, fast_offset_fs};
    min_low     = (fast_period - fast_high < SCAN_PERIOD - SCAN_HIGH) ? fast_period - fast_high
                                                                       : SCAN_PERIOD - SCAN_HIGH;
    $display("RUN fast_period_ns=%0.6f fast_high_ns=%0.6f fast_offset_ns=%0.6f captures=%0d seed=%0d",
             in_ns(fast_period), in_ns(fast_high), in_ns(fast_offset), captures, seed);
    fork
      run_fast_clock();
      run_scan_clock();
      run_stimulus();
    join
  end

endmodule
