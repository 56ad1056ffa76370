// fretsaw-TRM settings exchange testbench
`timescale 1ns/1fs
`include "tb/fretsaw_clock.svh"

// Signals watched in the block. A netlist build reads them from probes that the runner adds to its copy of the
// netlist, made from the flops' outputs.
`ifdef NETLIST
`define HIT_TRANSFER dut.probe_hit_transfer
`define CORE_TRANSFER dut.probe_core_transfer
`define HIT_REQUEST dut.probe_hit_request
`define CORE_REQUEST dut.probe_core_request
`define HIT_CLOSED dut.probe_hit_closed
`define CORE_CLOSED dut.probe_core_closed
`define HIT_IN_RESET dut.probe_hit_in_reset
`define CORE_IN_RESET dut.probe_core_in_reset
`define HIT_PORT_CLOCK dut.probe_hit_clock
`define CORE_PORT_CLOCK dut.probe_core_clock
`define HIT_PORT_RESET_N dut.probe_hit_reset_n
`define CORE_PORT_RESET_N dut.probe_core_reset_n
`define HIT_EXCHANGE dut.probe_hit_exchange
`define CORE_EXCHANGE dut.probe_core_exchange
`define HIT_SETTINGS dut.probe_hit_settings
`define CORE_SETTINGS dut.probe_core_settings
`else
`define HIT_TRANSFER dut.u_ahb_regs.hit_transfer
`define CORE_TRANSFER dut.u_ahb_regs.core_transfer
`define HIT_REQUEST dut.u_ahb_regs.hit_request
`define CORE_REQUEST dut.u_ahb_regs.core_request
`define HIT_CLOSED dut.u_ahb_regs.hit_exchange_closed
`define CORE_CLOSED dut.u_ahb_regs.core_exchange_closed
`define HIT_IN_RESET dut.u_ahb_regs.hit_in_reset
`define CORE_IN_RESET dut.u_ahb_regs.core_in_reset
`define HIT_PORT_CLOCK dut.u_settings_hit.clk
`define CORE_PORT_CLOCK dut.u_settings_core.clk
`define HIT_PORT_RESET_N dut.u_settings_hit.rst_n
`define CORE_PORT_RESET_N dut.u_settings_core.rst_n
`define HIT_EXCHANGE dut.u_settings_hit.exchange
`define CORE_EXCHANGE dut.u_settings_core.exchange
`define HIT_SETTINGS dut.u_settings_hit.settings
`define CORE_SETTINGS dut.u_settings_core.settings
`endif

module settings_race_tb;

  localparam real HIT_PERIOD = 6.2375;
  localparam real CORE_PERIOD = 7.2727;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CROSSING_BOUND = 5.0;
  localparam real FIRST_EXCHANGE_LIMIT = 110.0;
  // The 110 ns must also hold with a late synchronizer on each side of the exchange, one hclk cycle and one
  // cycle of the domain's clock, so the zero-delay first exchange after a fast reset must leave both.
  real fast_reset_limit [2] = '{FIRST_EXCHANGE_LIMIT - HCLK_PERIOD - HIT_PERIOD,
                                FIRST_EXCHANGE_LIMIT - HCLK_PERIOD - CORE_PERIOD};
  localparam real LOAD_TIMEOUT = 400.0;
  localparam int  FAST_RESET_CYCLES = 16;
  localparam int  HIT = 0;
  localparam int  CORE = 1;
  // The runner's netlist copies give every flop output 0.1 ns, so a value that a clock edge sets is read
  // after that.
`ifdef NETLIST
  localparam real OUTPUT_SETTLE = 0.2;
`else
  localparam real OUTPUT_SETTLE = 0.001;
`endif

  `FRETSAW_CLOCK(clk_hit, HIT_PERIOD, 1.1, 1'b1)
  `FRETSAW_CLOCK(clk_core, CORE_PERIOD, 2.9, 1'b1)
  `FRETSAW_CLOCK(hclk, HCLK_PERIOD, 0.7, 1'b1)
  `FRETSAW_CLOCK(scan_clk, SCAN_PERIOD, 3.3, 1'b0)

  logic         ttc_accept = 1'b0;
  logic         ttc_bunch_reset = 1'b0;
  logic         ttc_event_reset = 1'b0;
  logic         ttc_bunch_strobe = 1'b0;
  logic         link_ready = 1'b1;
  logic         hresetn = 1'b1;
  wire          hready;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         rst_hit_n = 1'b1;
  logic         rst_core_n = 1'b1;

  `include "tb/fretsaw_dut.svh"

  assign hready = hreadyout;

  wire bus_clock = hclk;

  `include "tb/fretsaw_ahb.svh"
  `include "tb/fretsaw_registers.svh"

  // Release 1.0 has no CHIP_ID register and ignores the write to its address.
  localparam logic [11:0] CHIP_ID = 12'h018;

  // settings written
  localparam logic        WRITTEN_ENABLE = 1'b1;
  localparam logic [31:0] WRITTEN_CHANNELS = 32'hFFFF_FFFF;
  localparam logic [10:0] WRITTEN_LATENCY = 11'h5A5;
  localparam logic [7:0]  WRITTEN_OFFSET = 8'h35;
  localparam logic [9:0]  WRITTEN_WIDTH = 10'h2C3;
  localparam logic [5:0]  WRITTEN_CHIP_ID = 6'h2B;

  logic chip_id_present = 1'b0;

  string domain_name [2] = '{"clk_hit", "clk_core"};
  string reset_name [2] = '{"rst_hit_n", "rst_core_n"};

  // Each domain's words on the hclk side after each write in turn, from the reset values to the full
  // settings. CONTROL is written last, so the hit word passes through the full mask with the block disabled.
  logic [63:0] hit_steps [3];
  logic [63:0] core_steps [5];

  task automatic set_steps();
    hit_steps[0] = '0;
    hit_steps[1] = {31'd0, 1'b0, WRITTEN_CHANNELS};
    hit_steps[2] = {31'd0, WRITTEN_ENABLE, WRITTEN_CHANNELS};
    core_steps[0] = '0;
    core_steps[1] = {35'd0, WRITTEN_LATENCY, 8'd0, 10'd0};
    core_steps[2] = {35'd0, WRITTEN_LATENCY, WRITTEN_OFFSET, 10'd0};
    core_steps[3] = {35'd0, WRITTEN_LATENCY, WRITTEN_OFFSET, WRITTEN_WIDTH};
    core_steps[4] = {29'd0, chip_id_present ? WRITTEN_CHIP_ID : 6'd0, WRITTEN_LATENCY, WRITTEN_OFFSET, WRITTEN_WIDTH};
  endtask

  function automatic logic [63:0] full_settings(input int domain);
    return domain == HIT ? hit_steps[2] : core_steps[4];
  endfunction

  function automatic bit known_word(input int domain, input logic [63:0] value);
    if (domain == HIT) begin
      foreach (hit_steps[step])
        if (value === hit_steps[step])
          return 1'b1;
    end else begin
      foreach (core_steps[step])
        if (value === core_steps[step])
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string describe(input int domain, input logic [63:0] value);
    if (domain == HIT)
      return $sformatf("enable %0d, CHANNEL_ENABLE 0x%08h", value[32], value[31:0]);
    return $sformatf("LATENCY 0x%03h, WINDOW_OFFSET 0x%02h, WINDOW_WIDTH 0x%03h, CHIP_ID 0x%02h",
                     value[28:18], value[17:10], value[9:0], value[34:29]);
  endfunction

  // Both ports' transfer words are carried through bench delays, one fixed delay per bit, in a build whose
  // copy of fretsaw_trm connects the ports to hit_transfer_delayed and core_transfer_delayed.
  localparam int HIT_WIDTH = $bits(`HIT_TRANSFER);
  localparam int CORE_WIDTH = $bits(`CORE_TRANSFER);

  int skew_seed = 0;
  real hit_delay [HIT_WIDTH];
  real core_delay [CORE_WIDTH];

`ifdef SKEWED_TRANSFER
  for (genvar index = 0; index < HIT_WIDTH; index++) begin : g_hit_delay
    always @(dut.hit_transfer[index])
      dut.hit_transfer_delayed[index] <= #(hit_delay[index]) dut.hit_transfer[index];
  end

  for (genvar index = 0; index < CORE_WIDTH; index++) begin : g_core_delay
    always @(dut.core_transfer[index])
      dut.core_transfer_delayed[index] <= #(core_delay[index]) dut.core_transfer[index];
  end
`endif

  task automatic draw_delays();
    int seed;
    real largest;
    seed = skew_seed;
    largest = 0.0;
    void'($urandom(seed));
    foreach (hit_delay[index]) begin
      hit_delay[index] = $urandom_range(0, 49) / 10.0;
      largest = hit_delay[index] > largest ? hit_delay[index] : largest;
    end
    foreach (core_delay[index]) begin
      core_delay[index] = $urandom_range(0, 49) / 10.0;
      largest = core_delay[index] > largest ? core_delay[index] : largest;
    end
    $display("settings: transfer bits delayed by 0 to %0.1f ns, seed %0d", largest, skew_seed);
  endtask

  // record takes and changes
  bit    watching = 1'b0;
  bit    in_hresetn_sweep = 1'b0;
  string phase_label = "";
  real   transfer_changed [2] = '{-1.0e9, -1.0e9};
  real   last_take [2] = '{-1.0e9, -1.0e9};
  int    takes [2] = '{0, 0};
  int    mixed [2] = '{0, 0};
  real   nearest_take [2] = '{1.0e9, 1.0e9};
  bit    phase_near [2] = '{1'b0, 1'b0};
  int    errors = 0;
  int    reported = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    reported = reported + 1;
    if (reported <= 500)
      $display("SETTINGS FAIL: %s", message);
    else if (reported == 501)
      $display("settings: further failures are counted, not printed");
  endtask

  function automatic string nearest(input real distance);
    if (distance > 1.0e8)
      return "none";
    return $sformatf("%0.3f ns", distance);
  endfunction

  task automatic judge_distance(input int domain, input real distance);
    if (!watching)
      return;
    if (in_hresetn_sweep && distance < nearest_take[domain])
      nearest_take[domain] = distance;
    if (distance < CROSSING_BOUND) begin
      phase_near[domain] = 1'b1;
      fail($sformatf("%s took its transfer word %0.3f ns after it changed, at %0.3f ns%s", domain_name[domain],
                     distance, $realtime, phase_label));
    end
  endtask

  task automatic note_take(input int domain);
    last_take[domain] = $realtime;
    if (watching)
      takes[domain] = takes[domain] + 1;
    judge_distance(domain, $realtime - transfer_changed[domain]);
  endtask

  task automatic note_change(input int domain);
    transfer_changed[domain] = $realtime;
    // a take in the same time step, ahead of the change
    if (last_take[domain] == $realtime)
      judge_distance(domain, 0.0);
  endtask

  task automatic judge_settings(input int domain, input logic [63:0] previous, input logic [63:0] current);
    if (!watching || current === previous || known_word(domain, current))
      return;
    mixed[domain] = mixed[domain] + 1;
    fail($sformatf("%s holds %s after a take at %0.3f ns, neither its old settings (%s) nor a register value%s",
                   domain_name[domain], describe(domain, current), last_take[domain], describe(domain, previous),
                   phase_label));
  endtask

  always @(`HIT_TRANSFER)
    note_change(HIT);

  always @(`CORE_TRANSFER)
    note_change(CORE);

  // A port takes the word at an edge where its exchange is open and its reset is released.
  always @(posedge `HIT_PORT_CLOCK)
    if (`HIT_PORT_RESET_N === 1'b1 && `HIT_EXCHANGE === 1'b1) begin : hit_take
      logic [63:0] previous;
      previous = `HIT_SETTINGS;
      note_take(HIT);
      @(negedge `HIT_PORT_CLOCK);
      judge_settings(HIT, previous, `HIT_SETTINGS);
    end

  always @(posedge `CORE_PORT_CLOCK)
    if (`CORE_PORT_RESET_N === 1'b1 && `CORE_EXCHANGE === 1'b1) begin : core_take
      logic [63:0] previous;
      previous = `CORE_SETTINGS;
      note_take(CORE);
      @(negedge `CORE_PORT_CLOCK);
      judge_settings(CORE, previous, `CORE_SETTINGS);
    end

  function automatic logic [63:0] settings_of(input int domain);
    return domain == HIT ? 64'(`HIT_SETTINGS) : 64'(`CORE_SETTINGS);
  endfunction

  real last_hclk_edge = 0.0;

  always @(posedge hclk)
    last_hclk_edge = $realtime;

  // write the settings, CONTROL last
  task automatic write_settings();
    write_register(CHANNEL_ENABLE, WRITTEN_CHANNELS);
    write_register(LATENCY, {21'd0, WRITTEN_LATENCY});
    write_register(WINDOW_OFFSET, {24'd0, WRITTEN_OFFSET});
    write_register(WINDOW_WIDTH, {22'd0, WRITTEN_WIDTH});
    write_register(CHIP_ID, {26'd0, WRITTEN_CHIP_ID});
    write_register(CONTROL, {31'd0, WRITTEN_ENABLE});
  endtask

  // wait for a take in each domain that loads the full settings
  task automatic expect_loaded(input string when);
    real written;
    bit  loaded;
    written = $realtime;
    loaded = 1'b0;
    while (!loaded && $realtime - written < LOAD_TIMEOUT) begin
      @(posedge hclk);
      loaded = last_take[HIT] > written && last_take[CORE] > written && settings_of(HIT) === full_settings(HIT) &&
               settings_of(CORE) === full_settings(CORE);
    end
    if (!loaded)
      fail($sformatf("settings not loaded %0.0f ns after the writes, %s: %s holds %s, %s holds %s", LOAD_TIMEOUT, when,
                     domain_name[HIT], describe(HIT, settings_of(HIT)), domain_name[CORE],
                     describe(CORE, settings_of(CORE))));
  endtask

  // reset every domain, then write the settings
  task automatic power_up();
    logic [31:0] value;
    #1.0;
    rst_hit_n = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (FAST_RESET_CYCLES) @(posedge clk_hit);
        #2.0;
        rst_hit_n = 1'b1;
      end
      begin
        repeat (FAST_RESET_CYCLES) @(posedge clk_core);
        #2.0;
        rst_core_n = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        #2.0;
        hresetn = 1'b1;
      end
    join
    repeat (2) @(posedge hclk);
    write_settings();
    read_register(CHIP_ID, value);
    chip_id_present = value[5:0] == WRITTEN_CHIP_ID;
    set_steps();
    if (chip_id_present)
      $display("settings: resets released at %0.1f ns, CHIP_ID read back", $realtime);
    else
      $display("settings: resets released at %0.1f ns, no CHIP_ID register (reads 0)", $realtime);
    expect_loaded("at power-up");
  endtask

  // wait for a request toggle of one domain's exchange
  task automatic wait_request(input int domain, output bit seen);
    seen = 1'b0;
    fork
      begin
        if (domain == HIT)
          @(`HIT_REQUEST);
        else
          @(`CORE_REQUEST);
        seen = 1'b1;
      end
      #(LOAD_TIMEOUT);
    join_any
    disable fork;
    if (!seen)
      fail($sformatf("no request toggle to %s within %0.0f ns, at %0.3f ns", domain_name[domain], LOAD_TIMEOUT,
                     $realtime));
  endtask

  // Time from the end of hresetn to the hclk edge at which each domain's first exchange closes and returns its
  // counters, which counter reads show from then on
  real worst_register_first [2] = '{0.0, 0.0};

  task automatic time_register_exchange(input int domain, input real left);
    logic start_request;
    bit   toggled;
    bit   closed;
    real  first;
    start_request = domain == HIT ? `HIT_REQUEST : `CORE_REQUEST;
    toggled = 1'b0;
    first = -1.0;
    while (first < 0.0 && $realtime - left < LOAD_TIMEOUT) begin
      @(posedge hclk);
      closed = domain == HIT ? `HIT_CLOSED && !`HIT_IN_RESET
                             : `CORE_CLOSED && !`CORE_IN_RESET;
      if (toggled && closed)
        first = $realtime - left;
      #(OUTPUT_SETTLE);
      if ((domain == HIT ? `HIT_REQUEST : `CORE_REQUEST) !== start_request)
        toggled = 1'b1;
    end
    if (first < 0.0)
      fail($sformatf("no exchange with %s closed within %0.0f ns after hresetn%s", domain_name[domain], LOAD_TIMEOUT,
                     phase_label));
    else if (first > FIRST_EXCHANGE_LIMIT)
      fail($sformatf("first exchange with %s after hresetn closed %0.3f ns after the reset ended, above %0.0f ns%s",
                     domain_name[domain], first, FIRST_EXCHANGE_LIMIT, phase_label));
    if (first > worst_register_first[domain])
      worst_register_first[domain] = first;
  endtask

  // assert hresetn at every phase of both exchanges
  real reset_step = 0.5;
  real reset_span = 80.0;
  real hresetn_length = 100.0;

  task automatic sweep_hresetn(input string label);
    int  phases;
    int  phases_near [2];
    int  phases_run;
    int  errors_before;
    real offset;
    bit  toggled;
    int  reference;
    int  phase;
    phases = 2 * int'(reset_span / reset_step);
    phases_near = '{0, 0};
    phases_run = 0;
    errors_before = errors;
    takes = '{0, 0};
    mixed = '{0, 0};
    nearest_take = '{1.0e9, 1.0e9};
    $display("settings: hresetn held %0.2f ns, asserted at %0d phases %0.2f ns apart after each request toggle%s",
             hresetn_length, phases / 2, reset_step, label);
    for (phase = 0; phase < phases; phase++) begin
      // the first half after a hit request toggle, the second after a core one
      reference = phase < phases / 2 ? HIT : CORE;
      offset = (phase % (phases / 2)) * reset_step;
      wait_request(reference, toggled);
      if (!toggled)
        break;
      #(offset);
      phase_label = $sformatf(", hresetn %0.2f ns after a %s request toggle", offset, domain_name[reference]);
      phase_near = '{1'b0, 1'b0};
      in_hresetn_sweep = 1'b1;
      hresetn = 1'b0;
      #(hresetn_length);
      hresetn = 1'b1;
      repeat (2) @(posedge hclk);
      fork
        begin
          write_settings();
          expect_loaded(phase_label.substr(2, phase_label.len() - 1));
        end
        time_register_exchange(HIT, $realtime);
        time_register_exchange(CORE, $realtime);
      join
      in_hresetn_sweep = 1'b0;
      phase_label = "";
      phases_run = phases_run + 1;
      foreach (phases_near[domain])
        phases_near[domain] = phases_near[domain] + phase_near[domain];
      if ((phase + 1) % 40 == 0)
        $display("settings: %0d of %0d hresetn phases, phases with a take within %0.0f ns: %0d %s, %0d %s",
                 phase + 1, phases, CROSSING_BOUND, phases_near[HIT], domain_name[HIT], phases_near[CORE],
                 domain_name[CORE]);
    end
    #200;
    if (phases_run < phases)
      fail($sformatf("hresetn sweep stopped after %0d of %0d phases", phases_run, phases));
    if (takes[HIT] == 0 || takes[CORE] == 0)
      fail($sformatf("no take seen in the hresetn sweep (%0d %s, %0d %s)", takes[HIT], domain_name[HIT], takes[CORE],
                     domain_name[CORE]));
    $display("settings: first exchange after hresetn closed at worst %0.3f ns %s and %0.3f ns %s after the reset, %s",
             worst_register_first[HIT], domain_name[HIT], worst_register_first[CORE], domain_name[CORE],
             $sformatf("limit %0.0f ns", FIRST_EXCHANGE_LIMIT));
    if (errors == errors_before)
      $display("HRESETN RACE PASS: %0d phases%s, no take within %0.0f ns of a change", phases_run, label,
               CROSSING_BOUND, " and no mixed settings in %0d %s and %0d %s takes", takes[HIT], domain_name[HIT],
               takes[CORE], domain_name[CORE], ", nearest take %s %s and %s %s after a change",
               nearest(nearest_take[HIT]), domain_name[HIT], nearest(nearest_take[CORE]), domain_name[CORE]);
    else
      $display("HRESETN RACE FAIL: %0d phases%s, a take within %0.0f ns of a change", phases_run, label,
               CROSSING_BOUND, " in %0d phases %s (nearest %s)", phases_near[HIT], domain_name[HIT],
               nearest(nearest_take[HIT]), " and %0d phases %s (nearest %s)", phases_near[CORE], domain_name[CORE],
               nearest(nearest_take[CORE]), ", mixed settings %0d %s and %0d %s", mixed[HIT], domain_name[HIT],
               mixed[CORE], domain_name[CORE], " in %0d %s and %0d %s takes", takes[HIT], domain_name[HIT],
               takes[CORE], domain_name[CORE], ", %0d failures in all", errors - errors_before);
  endtask

  // time the first exchange after each fast reset, hclk running
  real release_step = 0.5;
  real release_span = 80.0;
  real worst_first [2] = '{0.0, 0.0};
  real worst_offset [2] = '{0.0, 0.0};
  real worst_phase [2] = '{0.0, 0.0};

  task automatic sweep_fast_reset(input int domain);
    int  trials;
    int  over;
    real offset;
    real released;
    real hclk_phase;
    real left;
    real first;
    real length;
    bit  toggled;
    trials = int'(release_span / release_step);
    over = 0;
    length = FAST_RESET_CYCLES * (domain == HIT ? HIT_PERIOD : CORE_PERIOD) + 0.5;
    $display("settings: %s held %0.2f ns, released at %0d phases %0.2f ns apart", reset_name[domain], length, trials,
             release_step);
    for (int trial = 0; trial < trials; trial++) begin
      offset = trial * release_step;
      wait_request(domain, toggled);
      if (!toggled)
        break;
      #(offset);
      phase_label = $sformatf(", %s at offset %0.2f ns", reset_name[domain], offset);
      if (domain == HIT)
        rst_hit_n = 1'b0;
      else
        rst_core_n = 1'b0;
      #(length);
      if (domain == HIT)
        rst_hit_n = 1'b1;
      else
        rst_core_n = 1'b1;
      released = $realtime;
      hclk_phase = released - last_hclk_edge;

      // find the second rising edge after the pin, where the domain leaves reset
      if (domain == HIT)
        repeat (2) @(posedge clk_hit);
      else
        repeat (2) @(posedge clk_core);
      left = $realtime;
      if (settings_of(domain) !== '0)
        fail($sformatf("%s holds %s as it leaves reset%s", domain_name[domain], describe(domain, settings_of(domain)),
                       phase_label));

      // the edge at which the port loads settings, which an answer to a level left by hclk does not
      first = -1.0;
      while (first < 0.0 && $realtime - left < LOAD_TIMEOUT) begin
        if (domain == HIT)
          @(posedge clk_hit);
        else
          @(posedge clk_core);
        #(OUTPUT_SETTLE);
        if (settings_of(domain) !== '0)
          first = $realtime - OUTPUT_SETTLE - left;
      end
      if (first < 0.0) begin
        fail($sformatf("%s took no settings within %0.0f ns after leaving reset%s", domain_name[domain], LOAD_TIMEOUT,
                       phase_label));
        continue;
      end
      if (settings_of(domain) !== full_settings(domain))
        fail($sformatf("%s loaded %s in its first exchange after reset, not the registers' %s%s", domain_name[domain],
                       describe(domain, settings_of(domain)), describe(domain, full_settings(domain)), phase_label));
      if (first > fast_reset_limit[domain]) begin
        over = over + 1;
        fail($sformatf("%s first exchange %0.3f ns after leaving reset, above %0.3f ns%s, released %0.3f ns after %s",
                       domain_name[domain], first, fast_reset_limit[domain], phase_label, hclk_phase, "an hclk edge"));
      end
      if (first > worst_first[domain]) begin
        worst_first[domain] = first;
        worst_offset[domain] = offset;
        worst_phase[domain] = hclk_phase;
      end
      phase_label = "";
      if ((trial + 1) % 40 == 0)
        $display("settings: %0d of %0d %s releases, worst first exchange so far %0.3f ns", trial + 1, trials,
                 reset_name[domain], worst_first[domain]);
      #(150.0);
    end
    $display("settings: %s worst first exchange %0.3f ns, %0d of %0d releases above %0.3f ns", reset_name[domain],
             worst_first[domain], over, trials, fast_reset_limit[domain]);
  endtask

  task automatic first_exchange();
    int    errors_before;
    string verdict;
    errors_before = errors;
    sweep_fast_reset(HIT);
    sweep_fast_reset(CORE);
    verdict = errors == errors_before ? "PASS" : "FAIL";
    $display("FIRST EXCHANGE %s: worst %0.3f ns %s", verdict, worst_first[HIT], domain_name[HIT],
             " (release %0.3f ns after an hclk edge, offset %0.2f ns)", worst_phase[HIT], worst_offset[HIT],
             ", %0.3f ns %s", worst_first[CORE], domain_name[CORE],
             " (release %0.3f ns after an hclk edge, offset %0.2f ns)", worst_phase[CORE], worst_offset[CORE],
             ", limits %0.3f and %0.3f ns, %0d failures", fast_reset_limit[HIT], fast_reset_limit[CORE],
             errors - errors_before);
  endtask

  initial begin
    string only;
    only = "";
    void'($value$plusargs("only=%s", only));
    void'($value$plusargs("skew_seed=%d", skew_seed));
    void'($value$plusargs("reset_step=%f", reset_step));
    void'($value$plusargs("reset_span=%f", reset_span));
    void'($value$plusargs("hresetn_length=%f", hresetn_length));
    void'($value$plusargs("release_step=%f", release_step));
    void'($value$plusargs("release_span=%f", release_span));
`ifdef SKEWED_TRANSFER
    draw_delays();
`endif

    power_up();
    watching = 1'b1;
    if (only == "" || only == "hresetn")
`ifdef SKEWED_TRANSFER
      sweep_hresetn(", transfer bits delayed");
`elsif GATE_DELAY
      sweep_hresetn(", hresetn late at the transfer load");
`elsif RESET_SKEW
      sweep_hresetn(", hresetn and settings bits skewed");
`else
      sweep_hresetn("");
`endif
    if (only == "" || only == "first")
      first_exchange();

    if (errors == 0)
      $display("SETTINGS PASS");
    else
      $display("SETTINGS FAIL: %0d failures", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("SETTINGS FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
