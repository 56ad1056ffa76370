// OCC pulses with annotated delays
`timescale 1ns/1fs
module occ_sdf_tb;

  // Delays are whole fs, so an edge lands exactly and a lost 1 ps delay shows
  localparam time MATCH           = 10;
  localparam time SETTLE_TIME     = 50_000_000;
  localparam time FUNC_TIME       = 400_000_000;
  localparam int  TEST_ENTRY_EDGE = 10;
  localparam int  MAX_PROBES      = 32;

  localparam int HIT  = 0;
  localparam int CORE = 1;

  logic clk_hit   = 1'b0;
  logic clk_core  = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  wire [`PROBES-1:0] probe;

  occ_clocks dut (
    .clk_hit   (clk_hit),
    .clk_core  (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .probe     (probe)
  );

  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end

  `include "occ_items.svh"

  // run settings, per fast clock
  longint period[2];
  longint high[2];
  longint offset[2];
  longint threshold[2];
  integer captures = 8;
  integer seed     = 1;
  longint change_early;
  longint change_late;
  string  probe_file;

  // probe table
  integer probe_domain[MAX_PROBES];
  longint fast_rise_delay[MAX_PROBES];
  longint fast_fall_delay[MAX_PROBES];
  longint scan_rise_delay[MAX_PROBES];
  longint scan_fall_delay[MAX_PROBES];

  // probe edge records
  longint last_rise[MAX_PROBES];
  longint last_fall[MAX_PROBES];
  integer source[MAX_PROBES];
  longint cycle[MAX_PROBES];
  logic   fallen[MAX_PROBES];
  longint func_cycle[MAX_PROBES];
  integer entry_pulses[MAX_PROBES];
  integer period_pulses[MAX_PROBES];
  integer capture_pulses[MAX_PROBES];
  longint capture_cycle[MAX_PROBES];
  logic   after_capture[MAX_PROBES];

  // measured times, in fs
  longint func_high_min[MAX_PROBES];
  longint func_high_max[MAX_PROBES];
  longint func_low_min[MAX_PROBES];
  longint func_low_max[MAX_PROBES];
  longint capture_high_min[MAX_PROBES];
  longint capture_high_max[MAX_PROBES];
  longint capture_low_min[MAX_PROBES];
  longint capture_low_max[MAX_PROBES];
  longint entry_gap_min[MAX_PROBES];
  longint exit_gap_min[MAX_PROBES];
  longint shortest[MAX_PROBES];
  integer capture_total[MAX_PROBES];

  // checking state
  logic   in_capture    = 1'b0;
  longint test_time     = 0;
  longint capture_open  = 0;
  longint capture_close = 0;

  // The simulator scales the interconnect delays by this module's time unit, so it
  // runs in ns with fs precision. Times are kept as whole fs.
  function automatic longint now();
    now = longint'($realtime * 1.0e6 + 0.5);
  endfunction

  task automatic pause(input longint length);
    #(length / 1.0e6);
  endtask

  function automatic real fast_phase(input integer domain, input longint instant);
    fast_phase = ((instant + period[domain] - offset[domain]) % period[domain]) / (1.0 * period[domain]);
  endfunction

  // nearest cycle of a clock to a source time
  function automatic longint nearest_cycle(input longint instant, input longint first, input longint length);
    if (instant + length / 2 < first) begin
      nearest_cycle = -1;
    end else begin
      nearest_cycle = (instant - first + length / 2) / length;
    end
  endfunction

  // read the probe table written by the driver
  task automatic read_probes;
    integer handle;
    integer index;
    integer fields;
    string  name;

    handle = $fopen(probe_file, "r");
    if (handle == 0) begin
      $display("ERROR setup at 0 ns: cannot open probe table %s", probe_file);
      $finish(1);
    end
    for (index = 0; index < `PROBES; index++) begin
      fields = $fscanf(handle, "%d %d %d %d %d %s\n", probe_domain[index], fast_rise_delay[index],
                       fast_fall_delay[index], scan_rise_delay[index], scan_fall_delay[index], name);
      if (fields != 6) begin
        $display("ERROR setup at 0 ns: probe table %s ends at line %0d", probe_file, index + 1);
        $finish(1);
      end
      $display("PROBE %0d %s domain=%0d fast_rise_ns=%0.4f fast_fall_ns=%0.4f scan_rise_ns=%0.4f scan_fall_ns=%0.4f",
               index, name, probe_domain[index], in_ns(fast_rise_delay[index]), in_ns(fast_fall_delay[index]),
               in_ns(scan_rise_delay[index]), in_ns(scan_fall_delay[index]));
    end
    $fclose(handle);
  endtask

  task automatic reset_probes;
    integer index;
    for (index = 0; index < MAX_PROBES; index++) begin
      source[index]           = NONE;
      fallen[index]           = 1'b0;
      func_cycle[index]       = -1;
      entry_pulses[index]     = 0;
      period_pulses[index]    = 0;
      capture_pulses[index]   = 0;
      after_capture[index]    = 1'b0;
      func_high_min[index]    = 64'sd1 << 60;
      func_high_max[index]    = 0;
      func_low_min[index]     = 64'sd1 << 60;
      func_low_max[index]     = 0;
      capture_high_min[index] = 64'sd1 << 60;
      capture_high_max[index] = 0;
      capture_low_min[index]  = 64'sd1 << 60;
      capture_low_max[index]  = 0;
      entry_gap_min[index]    = 64'sd1 << 60;
      exit_gap_min[index]     = 64'sd1 << 60;
      shortest[index]         = 64'sd1 << 60;
      capture_total[index]    = 0;
    end
  endtask

  // fast clocks, each with its own offset and high time
  task automatic run_fast_clock(input integer domain);
    pause(offset[domain]);
    forever begin
      if (domain == HIT) clk_hit = 1'b1; else clk_core = 1'b1;
      pause(high[domain]);
      if (domain == HIT) clk_hit = 1'b0; else clk_core = 1'b0;
      pause(period[domain] - high[domain]);
    end
  endtask

  // scan clock, with the period checks just ahead of each falling edge
  task automatic run_scan_clock;
    pause(SCAN_FIRST_RISE);
    forever begin
      scan_clk = 1'b1;
      pause(SCAN_HIGH);
      close_period();
      scan_clk = 1'b0;
      pause(SCAN_PERIOD - SCAN_HIGH);
    end
  endtask

  // check the scan period that ends here and start the next one
  task automatic close_period;
    logic   opened;
    logic   closed;
    integer index;

    if (state == TEST) begin
      for (index = 0; index < `PROBES; index++) begin
        if (period_pulses[index] != (sample ? 1 : 0)) begin
          error($sformatf("probe %0d has %0d scan_clk pulses in a period with scan_en %0b", index,
                          period_pulses[index], sample));
        end
        period_pulses[index] = 0;
      end
    end

    sample_scan_en(opened, closed);

    // open a capture
    if (opened) begin
      item_phases   = {capture_phases, sample_phases("fall")};
      in_capture    = 1'b1;
      capture_open  = now();
      capture_close = 0;
      for (index = 0; index < `PROBES; index++) begin
        capture_pulses[index] = 0;
        after_capture[index]  = 1'b0;
      end
    end

    // close a capture
    if (closed) begin
      item_phases   = {item_phases, sample_phases("rise")};
      capture_close = now();
      in_capture    = 1'b0;
      for (index = 0; index < `PROBES; index++) begin
        if (capture_pulses[index] != 2) begin
          error($sformatf("probe %0d has %0d fast pulses in capture, 2 expected", index,
                          capture_pulses[index]));
        end
      end
    end
  endtask

  function automatic string sample_phases(input string edge_name);
    sample_phases = $sformatf(" %s_hit_sample=%0.4f %s_core_sample=%0.4f", edge_name,
                              fast_phase(HIT, now()), edge_name, fast_phase(CORE, now()));
  endfunction

  function automatic string change_phases(input string edge_name);
    change_phases = $sformatf(" %s_hit_change=%0.4f %s_core_change=%0.4f", edge_name,
                              fast_phase(HIT, now()), edge_name, fast_phase(CORE, now()));
  endfunction

  // classify each probe edge against the source edges moved by the probe's delays
  genvar probe_index;
  generate
    for (probe_index = 0; probe_index < `PROBES; probe_index++) begin : watch
      always @(probe[probe_index]) begin
        probe_edge(probe_index, probe[probe_index]);
      end
    end
  endgenerate

  task automatic probe_edge(input integer index, input logic value);
    if (value === 1'b1) begin
      probe_rise(index);
    end else if (value === 1'b0) begin
      probe_fall(index);
    end else if (now() > SETTLE_TIME) begin
      error($sformatf("probe %0d is unknown", index));
    end
  endtask

  task automatic probe_rise(input integer index);
    integer domain;
    longint instant;
    longint low;
    longint number;
    longint start;

    domain  = probe_domain[index];
    instant = now();
    low     = instant - last_fall[index];
    last_rise[index] = instant;

    // match a fast clock rising edge, then a scan_clk one
    start  = instant - fast_rise_delay[index];
    number = nearest_cycle(start, offset[domain], period[domain]);
    if (number >= 0 && difference(start, offset[domain] + number * period[domain]) <= MATCH) begin
      source[index] = FAST;
      cycle[index]  = number;
    end else begin
      start  = instant - scan_rise_delay[index];
      number = nearest_cycle(start, SCAN_FIRST_RISE, SCAN_PERIOD);
      if (number >= 0 && difference(start, SCAN_FIRST_RISE + number * SCAN_PERIOD) <= MATCH) begin
        source[index] = SCAN;
        cycle[index]  = number;
      end else begin
        source[index] = NONE;
        if (instant > SETTLE_TIME) begin
          error($sformatf("probe %0d rises %0.4f ns after %s rises and %0.4f ns after scan_clk rises", index,
                          in_ns((instant - offset[domain]) % period[domain]), domain == HIT ? "clk_hit" : "clk_core",
                          in_ns((instant - SCAN_FIRST_RISE) % SCAN_PERIOD)));
        end
      end
    end

    // check the low time before this pulse
    if (fallen[index]) begin
      if (low < shortest[index]) shortest[index] = low;
      if (low < threshold[domain]) begin
        error($sformatf("probe %0d low time %0.4f ns, under %0.4f ns", index, in_ns(low),
                        in_ns(threshold[domain])));
      end
    end

    if (state == FUNC) begin
      if (source[index] == SCAN) begin
        error($sformatf("probe %0d has a scan_clk pulse in func", index));
      end
      if (source[index] == FAST) begin
        if (func_cycle[index] >= 0 && cycle[index] != func_cycle[index] + 1) begin
          error($sformatf("probe %0d skips from fast cycle %0d to %0d in func", index, func_cycle[index],
                          cycle[index]));
        end
        if (func_cycle[index] >= 0) begin
          if (low < func_low_min[index]) func_low_min[index] = low;
          if (low > func_low_max[index]) func_low_max[index] = low;
        end
        func_cycle[index] = cycle[index];
      end
    end

    // allow the pulse already let through when test_mode rose, and nothing after it
    if (state == ENTRY) begin
      if (source[index] == SCAN) begin
        error($sformatf("probe %0d has a scan_clk pulse before the first scan_clk falling edge", index));
      end
      if (source[index] == FAST && start > test_time) begin
        entry_pulses[index] = entry_pulses[index] + 1;
        if (entry_pulses[index] > 1) begin
          error($sformatf("probe %0d has %0d fast pulses after test_mode rose", index, entry_pulses[index]));
        end
      end
    end

    if (state == TEST && source[index] == SCAN) begin
      period_pulses[index] = period_pulses[index] + 1;
      if (after_capture[index]) begin
        if (low < exit_gap_min[index]) exit_gap_min[index] = low;
        after_capture[index] = 1'b0;
      end
    end

    if (state == TEST && source[index] == FAST) begin
      if (capture_open == 0 || start <= capture_open || (capture_close != 0 && start >= capture_close)) begin
        error($sformatf("probe %0d has a fast pulse outside capture", index));
      end
      capture_pulses[index] = capture_pulses[index] + 1;
      capture_total[index]  = capture_total[index] + 1;
      if (capture_pulses[index] == 1) begin
        if (low < entry_gap_min[index]) entry_gap_min[index] = low;
      end
      if (capture_pulses[index] == 2) begin
        if (cycle[index] != capture_cycle[index] + 1) begin
          error($sformatf("probe %0d capture pulses in fast cycles %0d and %0d", index, capture_cycle[index],
                          cycle[index]));
        end
        if (low < capture_low_min[index]) capture_low_min[index] = low;
        if (low > capture_low_max[index]) capture_low_max[index] = low;
        after_capture[index] = 1'b1;
      end
      capture_cycle[index] = cycle[index];
    end
  endtask

  task automatic probe_fall(input integer index);
    integer domain;
    longint instant;
    longint expected;
    longint width;

    domain   = probe_domain[index];
    instant  = now();
    width    = instant - last_rise[index];
    expected = instant;
    if (source[index] == FAST) begin
      expected = offset[domain] + cycle[index] * period[domain] + high[domain] + fast_fall_delay[index];
    end else if (source[index] == SCAN) begin
      expected = SCAN_FIRST_RISE + cycle[index] * SCAN_PERIOD + SCAN_HIGH + scan_fall_delay[index];
    end

    if (source[index] != NONE) begin
      if (width < shortest[index]) shortest[index] = width;
      if (difference(instant, expected) > MATCH) begin
        error($sformatf("probe %0d pulse ends %0.4f ns off its clock's falling edge", index,
                        in_ns(instant) - in_ns(expected)));
      end
      if (width < threshold[domain]) begin
        error($sformatf("probe %0d high time %0.4f ns, under %0.4f ns", index, in_ns(width),
                        in_ns(threshold[domain])));
      end
      if (source[index] == FAST && state == FUNC) begin
        if (width < func_high_min[index]) func_high_min[index] = width;
        if (width > func_high_max[index]) func_high_max[index] = width;
      end
      if (source[index] == FAST && state == TEST) begin
        if (width < capture_high_min[index]) capture_high_min[index] = width;
        if (width > capture_high_max[index]) capture_high_max[index] = width;
      end
    end
    fallen[index]    = source[index] != NONE;
    last_fall[index] = instant;
  endtask

  // pick a scan_en change time in the port's window after a scan_clk rising edge
  function automatic longint change_time(input integer edge_index);
    longint spread;
    spread      = change_late - change_early;
    change_time = negedge_time(edge_index) - SCAN_HIGH + change_early +
                  ({$random(seed)} % (spread / PICOSECOND + 1)) * PICOSECOND;
  endfunction

  task automatic wait_until(input longint instant);
    pause(instant - now());
  endtask

  // mode and scan_en sequence
  task automatic run_stimulus;
    integer edge_index;
    integer index;

    begin_item("func");
    pause(FUNC_TIME);
    edge_index = TEST_ENTRY_EDGE;
    wait_until(change_time(edge_index));
    finish_item();
    begin_item("shift_entry");
    state     = ENTRY;
    test_time = now();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    edge_index = edge_index + 3 + ({$random(seed)} % 4);

    for (index = 0; index < captures; index++) begin
      wait_until(change_time(edge_index));
      scan_en        = 1'b0;
      capture_phases = change_phases("fall");
      edge_index = edge_index + 3 + ({$random(seed)} % 3);

      wait_until(change_time(edge_index));
      scan_en = 1'b1;
      edge_index = edge_index + 3 + ({$random(seed)} % 4);
    end

    wait_until(negedge_time(edge_index) + 10 * NANOSECOND);
    finish_item();
    report_probes();
    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish(0);
  endtask

  task automatic report_probes;
    integer index;
    for (index = 0; index < `PROBES; index++) begin
      $display({"MEASURE %0d pulses=%0d func_high=%0.4f:%0.4f func_low=%0.4f:%0.4f capture_high=%0.4f:%0.4f ",
                "capture_low=%0.4f:%0.4f entry_gap=%0.4f exit_gap=%0.4f shortest=%0.4f"}, index,
               capture_total[index], in_ns(func_high_min[index]), in_ns(func_high_max[index]),
               in_ns(func_low_min[index]), in_ns(func_low_max[index]), in_ns(capture_high_min[index]),
               in_ns(capture_high_max[index]), in_ns(capture_low_min[index]), in_ns(capture_low_max[index]),
               in_ns(entry_gap_min[index]), in_ns(exit_gap_min[index]), in_ns(shortest[index]));
    end
  endtask

  initial begin
    longint hit_period, hit_high, hit_offset, hit_threshold;
    longint core_period, core_high, core_offset, core_threshold;

    if (!$value$plusargs("hit_period_fs=%d", hit_period) || !$value$plusargs("hit_high_fs=%d", hit_high) ||
        !$value$plusargs("hit_offset_fs=%d", hit_offset) || !$value$plusargs("hit_threshold_fs=%d", hit_threshold) ||
        !$value$plusargs("core_period_fs=%d", core_period) || !$value$plusargs("core_high_fs=%d", core_high) ||
        !$value$plusargs("core_offset_fs=%d", core_offset) ||
        !$value$plusargs("core_threshold_fs=%d", core_threshold)) begin
      $display("ERROR setup at 0 ns: fast clock settings missing");
      $finish(1);
    end
    period    = '{hit_period, core_period};
    high      = '{hit_high, core_high};
    offset    = '{hit_offset, core_offset};
    threshold = '{hit_threshold, core_threshold};
    if (!$value$plusargs("change_early_fs=%d", change_early) ||
        !$value$plusargs("change_late_fs=%d", change_late)) begin
      $display("ERROR setup at 0 ns: no scan_en change window");
      $finish(1);
    end
    void'($value$plusargs("captures=%d", captures));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("probes=%s", probe_file)) begin
      $display("ERROR setup at 0 ns: no +probes table");
      $finish(1);
    end
    reset_probes();
    read_probes();
    $display({"RUN hit_period_ns=%0.6f hit_high_ns=%0.6f hit_offset_ns=%0.6f core_period_ns=%0.6f ",
              "core_high_ns=%0.6f core_offset_ns=%0.6f captures=%0d seed=%0d"},
             in_ns(period[HIT]), in_ns(high[HIT]), in_ns(offset[HIT]), in_ns(period[CORE]), in_ns(high[CORE]),
             in_ns(offset[CORE]), captures, seed);
    fork
      run_fast_clock(HIT);
      run_fast_clock(CORE);
      run_scan_clock();
      run_stimulus();
    join
  end

endmodule
