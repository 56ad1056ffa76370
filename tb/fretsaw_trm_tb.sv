// fretsaw-TRM top-level testbench
`timescale 1ns/1ps

module fretsaw_trm_tb;

  localparam int WORDS = 65536;

  localparam logic [7:0] MODE_LOST_TO_RESET    = 8'h01;
  localparam logic [7:0] MODE_HIT_RESET_CLOSE  = 8'h02;
  localparam logic [7:0] MODE_OVER_AGE         = 8'h04;
  localparam logic [7:0] MODE_STAGING_ACCOUNT  = 8'h08;
  localparam logic [7:0] MODE_QUEUE_DROP       = 8'h10;
  localparam logic [7:0] MODE_ALTERNATIVE      = 8'h40;
  localparam logic [7:0] MODE_SUBSET           = 8'h80;

  localparam logic [5:0] FLAG_HIT_LIMIT      = 6'h01;
  localparam logic [5:0] FLAG_OVER_AGE       = 6'h04;
  localparam logic [5:0] FLAG_RING_OVERFLOW  = 6'h08;
  localparam logic [5:0] FLAG_HIT_RESET      = 6'h10;
  localparam logic [5:0] FLAG_TRIGGER_LOST   = 6'h20;

  `include "tb/fretsaw_bench.svh"

  // design ports
  logic         ttc_accept = 1'b0;
  logic         ttc_bunch_reset = 1'b0;
  logic         ttc_event_reset = 1'b0;
  logic         ttc_bunch_strobe = 1'b0;
  logic         link_ready = 1'b0;
  logic         hresetn = 1'b0;
  logic         hready;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         rst_hit_n = 1'b0;
  logic         rst_core_n = 1'b0;

  `include "tb/fretsaw_dut.svh"

  // The only slave on the bus gets its own ready back.
  assign hready = hreadyout;

  // run selection and case files
  string test_name;
  int    seed = 1;
  logic [31:0] stimulus [WORDS];
  logic [31:0] control [WORDS];
  logic [31:0] expected [WORDS];

  function automatic bit has_end(input logic [31:0] memory [WORDS], input logic [31:0] marker, input logic [31:0] mask);
    for (int index = 0; index < WORDS; index++)
      if ((memory[index] & mask) == marker)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < WORDS; index++) begin
      stimulus[index] = '0;
      control[index] = '0;
      expected[index] = '0;
    end
    $readmemh($sformatf("tests/cases/%s_stimulus.hex", test_name), stimulus);
    $readmemh($sformatf("tests/cases/%s_control.hex", test_name), control);
    $readmemh($sformatf("tests/cases/%s_events.hex", test_name), expected);
    if (!has_end(stimulus, 32'hFF00_0000, 32'hFF00_0000) || !has_end(control, 32'hFF00_0000, 32'hFFFF_FFFF)
        || !has_end(expected, 32'hF000_0000, 32'hFFFF_FFFF)) begin
      $display("BENCH FAIL: the case files of %s are missing or incomplete", test_name);
      $finish;
    end
    $display("run %s, seed %0d, clk_hit period %0.4f ns", test_name, seed, hit_period);
  end

  // watchdog
  real run_limit_ns = 3.0e6;

  initial begin
    #(run_limit_ns);
    $display("BENCH FAIL: watchdog, run %s did not finish in %0.0f ns", test_name, run_limit_ns);
    $finish;
  end

  // hit phase count: register cycle 0 is the second clk_hit edge after rst_hit_n is released
  longint hit_edges = 0;
  longint phase_base = 0;
  bit     phase_valid = 1'b0;
  bit     release_seen = 1'b0;
  int     phase_count = 0;
  int     phase_cycle = -1_000_000_000;
  bit     junk_enable = 1'b1;
  event   phase_tick;
  int     flood_end = 0;

  always @(negedge rst_hit_n) begin
    phase_valid = 1'b0;
    phase_cycle = -1_000_000_000;
    flood_end = 0;
  end

  always @(posedge rst_hit_n)
    release_seen = 1'b1;

  // stimulus player
  int  stimulus_index = 0;
  int  stimulus_phase = 0;
  bit  stimulus_done = 1'b0;
  bit  auto_strobe = 1'b0;
  int  auto_residue = 0;

  function automatic int signed24(input logic [23:0] value);
    return int'({{8{value[23]}}, value});
  endfunction

  initial begin
    logic [31:0] strobe_bits;
    logic [31:0] lead_bits;
    logic [159:0] fine_bits;
    logic [3:0] ttc_bits;
    int target;
    int opcode;
    forever begin
      @(posedge clk_hit);
      hit_edges++;
      if (release_seen && rst_hit_n) begin
        release_seen = 1'b0;
        phase_base = hit_edges + 1;
        phase_valid = 1'b1;
        phase_count++;
        $display("hit phase %0d starts at %0.1f ns", phase_count, $realtime);
      end
      if (phase_valid)
        phase_cycle = int'(hit_edges - phase_base);
      -> phase_tick;

      // gather the records for the next register cycle
      strobe_bits = '0;
      lead_bits = $urandom();
      fine_bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      ttc_bits = '0;
      target = phase_cycle + 1;
      while (!stimulus_done && phase_valid) begin
        opcode = int'(stimulus[stimulus_index][31:24]);
        if (opcode == 8'h05) begin
          if (stimulus_phase < phase_count && phase_cycle == -1) begin
            stimulus_phase++;
            stimulus_index++;
          end
          else
            break;
        end
        else if (stimulus_phase < phase_count)
          break;
        else if (opcode == 8'h01) begin
          if (signed24(stimulus[stimulus_index][23:0]) < target) begin
            fail($sformatf("stimulus record %0d for cycle %0d is late", stimulus_index, signed24(stimulus[stimulus_index][23:0])));
            stimulus_index++;
          end
          else if (signed24(stimulus[stimulus_index][23:0]) == target)
            stimulus_index++;
          else
            break;
        end
        else if (opcode == 8'h02) begin
          strobe_bits[stimulus[stimulus_index][12:8]] = 1'b1;
          lead_bits[stimulus[stimulus_index][12:8]] = stimulus[stimulus_index][5];
          fine_bits[5 * stimulus[stimulus_index][12:8] +: 5] = stimulus[stimulus_index][4:0];
          stimulus_index++;
        end
        else if (opcode == 8'h03) begin
          ttc_bits = stimulus[stimulus_index][3:0];
          stimulus_index++;
        end
        else if (opcode == 8'h04) begin
          auto_strobe = stimulus[stimulus_index][8];
          auto_residue = int'(stimulus[stimulus_index][1:0]);
          stimulus_index++;
        end
        else if (opcode == 8'h06) begin
          flood_end = target + int'(stimulus[stimulus_index][23:0]);
          stimulus_index++;
        end
        else if (opcode == 8'hFF)
          stimulus_done = 1'b1;
        else begin
          fail($sformatf("unknown stimulus record %08h", stimulus[stimulus_index]));
          stimulus_index++;
        end
      end
      if (phase_valid && auto_strobe && target >= 0 && target % 4 == auto_residue)
        ttc_bits[3] = 1'b1;

      // A flood puts a leading edge on every channel in every cycle.
      if (phase_valid && target < flood_end) begin
        strobe_bits = '1;
        lead_bits = '1;
      end

      // Inputs during a hit reset carry random edges and accepts, which the block must ignore.
      if (!rst_hit_n && junk_enable) begin
        strobe_bits = $urandom() & $urandom();
        ttc_bits = 4'($urandom());
      end

      #2.2;
      tdc_strobe = strobe_bits;
      tdc_lead = lead_bits;
      tdc_fine = fine_bits;
      #0.9;
      ttc_accept = ttc_bits[0];
      ttc_bunch_reset = ttc_bits[1];
      ttc_event_reset = ttc_bits[2];
      ttc_bunch_strobe = ttc_bits[3];
    end
  end

  // expected events
  int  record_mode [WORDS];
  int  record_care [WORDS];
  int  record_hits [WORDS];
  int  record_at [WORDS];
  int  records = 0;
  int  pointer = 0;

  initial begin
    int index;
    #0.1;
    index = 0;
    while (expected[index][31:28] == 4'hE) begin
      record_mode[records] = int'(expected[index][27:20]);
      record_care[records] = int'(expected[index][19:14]);
      record_hits[records] = int'(expected[index][7:0]);
      record_at[records] = index + 1;
      index += 4 + record_hits[records];
      records++;
    end
    if (expected[index] != 32'hF000_0000)
      fail($sformatf("expected events file of %s is malformed at word %0d", test_name, index));
    $display("%0d expected events", records);
  end

  function automatic logic [31:0] record_header(input int record);
    return expected[record_at[record]];
  endfunction

  function automatic logic [31:0] record_trailer(input int record);
    return expected[record_at[record] + 1];
  endfunction

  function automatic logic [31:0] record_hit(input int record, input int hit);
    return expected[record_at[record] + 3 + hit];
  endfunction

  function automatic bit skippable(input int record);
    return (record_mode[record] & (MODE_LOST_TO_RESET | MODE_QUEUE_DROP)) != 0;
  endfunction

  function automatic int record_step(input int record);
    return (record_mode[record] & MODE_ALTERNATIVE) != 0 ? 2 : 1;
  endfunction

  // link checker
  logic [31:0] words [$];
  int  events_seen = 0;
  int  events_since_core_reset = 0;
  int  staging_missing = 0;
  int  queue_drops = 0;
  int  reset_skips = 0;
  bit  pending_lost = 1'b0;
  bit  pending_lost_maybe = 1'b0;
  logic [5:0] flags_seen = '0;
  longint core_cycles = 0;
  longint trailer_cycle [$];
  real trailer_time [$];
  real last_activity = 0.0;
  bit  held_valid = 1'b0;
  logic [31:0] held_data;
  // The bench's own counts follow the hit counters, which a hit reset clears.
  always @(negedge rst_hit_n) begin
    queue_drops = 0;
    reset_skips = 0;
    staging_missing = 0;
  end

  // Compares one event with one expected record. Returns an empty string when it matches.
  function automatic string compare(input int record, input logic [31:0] header, input logic [5:0] flags, input int hit_count);
    int mode;
    bit subset;
    bit used [128];
    logic [5:0] want;
    logic [5:0] care;
    logic [31:0] want_header;
    mode = record_mode[record];
    want_header = record_header(record);
    want = 6'(record_trailer(record) >> 24);
    care = 6'(record_care[record]);
    if (header != want_header)
      return "header";

    // An aged trigger goes out empty.
    if ((flags & FLAG_OVER_AGE) != 0 && (mode & MODE_OVER_AGE) != 0) begin
      if (hit_count != 0)
        return "hits in an over-age event";
      want = (want | FLAG_OVER_AGE) & ~FLAG_HIT_LIMIT;
    end
    else begin
      subset = (mode & (MODE_SUBSET | MODE_STAGING_ACCOUNT)) != 0;
      if ((mode & MODE_HIT_RESET_CLOSE) != 0 && (flags & FLAG_HIT_RESET) != 0) begin
        subset = 1'b1;
        care &= ~(FLAG_HIT_LIMIT | FLAG_RING_OVERFLOW);
      end
      if (subset)
        care &= ~FLAG_HIT_LIMIT;
      if (!subset && hit_count != record_hits[record])
        return $sformatf("%0d hits, expected %0d", hit_count, record_hits[record]);
      for (int index = 0; index < 128; index++)
        used[index] = 1'b0;
      for (int seen = 0; seen < hit_count; seen++) begin
        bit found;
        found = 1'b0;
        for (int index = 0; index < record_hits[record] && !found; index++)
          if (!used[index] && words[1 + seen] == record_hit(record, index)) begin
            used[index] = 1'b1;
            found = 1'b1;
          end
        if (!found)
          return $sformatf("hit %08h not expected", words[1 + seen]);
      end
    end
    // A record that wants the hit-reset flag was certainly being collected when the reset came.
    if ((mode & MODE_HIT_RESET_CLOSE) != 0 && (want & FLAG_HIT_RESET) == 0)
      care &= ~FLAG_HIT_RESET;
    // A trigger cut by a core reset may have been counted as dropped at the held queue, or lost inside it.
    want = (want & ~FLAG_TRIGGER_LOST) | (pending_lost ? FLAG_TRIGGER_LOST : 6'h00);
    care |= FLAG_TRIGGER_LOST;
    if (pending_lost_maybe && !pending_lost)
      care &= ~FLAG_TRIGGER_LOST;
    if (((flags ^ want) & care) != 0)
      return $sformatf("flags %02h, expected %02h under mask %02h", flags, want, care);
    return "";
  endfunction

  // The next record, within a few, whose header equals this one; pointer when there is none.
  function automatic int ahead(input logic [31:0] header);
    int record;
    record = pointer;
    for (int step = 0; step < 8 && record < records; step++) begin
      if (record_header(record) == header)
        return record;
      record += record_step(record);
    end
    return pointer;
  endfunction

  task automatic skip_record();
    if ((record_mode[pointer] & MODE_LOST_TO_RESET) != 0) begin
      reset_skips++;
      pending_lost_maybe = 1'b1;
    end
    else if ((record_mode[pointer] & MODE_QUEUE_DROP) != 0) begin
      queue_drops++;
      pending_lost = 1'b1;
    end
    pointer += record_step(pointer);
  endtask

  task automatic check_event();
    int count;
    logic [31:0] header;
    logic [31:0] trailer;
    logic [31:0] mask;
    logic [31:0] want_mask;
    int hit_count;
    string outcome;
    string alternative;
    bit matched;
    count = words.size();
    header = words[0];
    trailer = words[count - 1];
    mask = words[count - 2];
    hit_count = count - 3;

    // event format
    if (header[31:30] != 2'b10 || header[29:24] != 6'd0)
      fail($sformatf("header %08h malformed", header));
    want_mask = '0;
    for (int index = 1; index <= hit_count; index++) begin
      if (words[index][31])
        fail($sformatf("hit word %08h has bit 31 set", words[index]));
      want_mask[words[index][30:26]] = 1'b1;
    end
    if (mask != want_mask)
      fail($sformatf("event %0d mask %08h, its hits give %08h", header[23:12], mask, want_mask));
    if (hit_count > 96)
      fail($sformatf("event %0d holds %0d hits", header[23:12], hit_count));

    // match against the expected events, in order
    matched = 1'b0;
    while (!matched) begin
      if (pointer >= records) begin
        fail($sformatf("event %0d (header %08h) was not expected", header[23:12], header));
        return;
      end
      outcome = compare(pointer, header, trailer[29:24], hit_count);
      alternative = "header";
      if ((record_mode[pointer] & MODE_ALTERNATIVE) != 0 && outcome != "")
        alternative = compare(pointer + 1, header, trailer[29:24], hit_count);
      if (outcome == "" || alternative == "") begin
        matched = 1'b1;
        if ((record_mode[pointer] & MODE_STAGING_ACCOUNT) != 0)
          staging_missing += record_hits[pointer] - hit_count;
        pointer += record_step(pointer);
      end
      else if (outcome == "header" && skippable(pointer)) begin
        skip_record();
      end
      else if (outcome == "header" && ahead(header) > pointer) begin
        fail($sformatf("expected event with header %08h never came, event %0d (header %08h) came instead",
                       record_header(pointer), header[23:12], header));
        pointer += record_step(pointer);
      end
      else begin
        fail($sformatf("event %0d (header %08h, trailer %08h, %0d hits): %s; expected header %08h trailer %08h",
                       header[23:12], header, trailer, hit_count, outcome, record_header(pointer), record_trailer(pointer)));
        for (int index = 1; index <= hit_count; index++)
          $display("  seen     %08h", words[index]);
        for (int index = 0; index < record_hits[pointer]; index++)
          $display("  expected %08h", record_hit(pointer, index));
        if (outcome != "header")
          pointer += record_step(pointer);
        matched = 1'b1;
      end
    end
    pending_lost = 1'b0;
    pending_lost_maybe = 1'b0;
    flags_seen |= trailer[29:24];
    events_seen++;
    events_since_core_reset++;
    trailer_cycle.push_back(core_cycles);
    trailer_time.push_back($realtime);
    if (events_seen % 8 == 0)
      $display("%0d events checked at %0.1f ns", events_seen, $realtime);
  endtask

  always @(posedge clk_core)
    core_cycles++;

  always @(negedge rst_core_n) begin
    if (words.size() != 0)
      $display("core reset cuts an event after %0d words", words.size());
    words.delete();
    events_since_core_reset = 0;
    held_valid = 1'b0;
  end

  // Words are sampled in the middle of the cycle, and move at the next rising edge.
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      if (link_valid)
        fail("link_valid is high during the core reset");
    end
    else begin
      if (held_valid && (!link_valid || link_data != held_data))
        fail($sformatf("link word %08h withdrawn or changed before it moved", held_data));
      held_valid = 1'b0;
      if (link_valid) begin
        last_activity = $realtime;
        if (link_ready) begin
          words.push_back(link_data);
          if (words.size() == 1 && link_data[31:30] != 2'b10) begin
            fail($sformatf("link word %08h where a header was due", link_data));
            words.delete();
          end
          else if (words.size() >= 3 && link_data[31:30] == 2'b11 && int'(link_data[11:0]) == words.size()
                   && link_data[23:12] == words[0][23:12]) begin
            check_event();
            words.delete();
          end
          else if (words.size() > 100) begin
            fail("event longer than 99 words");
            words.delete();
          end
        end
        else begin
          held_valid = 1'b1;
          held_data = link_data;
        end
      end
    end
  end

  // link ready
  int ready_chance = 256;

  `include "tb/fretsaw_link_ready.svh"

  // AHB-Lite master
  task automatic ahb_transfers(input int start, input int count);
    int index;
    logic [31:0] address_word;
    logic [31:0] data_word;
    bit data_phase;
    logic [31:0] phase_address;
    logic [31:0] phase_data;

    @(posedge hclk);
    #1;
    data_phase = 1'b0;
    index = 0;
    while (index < count || data_phase) begin
      bit start_transfer;
      start_transfer = 1'b0;
      address_word = control[start + 2 * index];
      data_word = control[start + 2 * index + 1];
      if (index < count && !(address_word[26] && data_phase)) begin
        start_transfer = 1'b1;
        hsel = !address_word[25];
        haddr = address_word[11:0];
        htrans = 2'b10;
        hwrite = address_word[31];
        hsize = 3'd2;
      end
      else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (data_phase && phase_address[31])
        hwdata = phase_data;

      // data phase of the previous transfer
      @(negedge hclk);
      if (data_phase) begin
        if (!hreadyout)
          fail($sformatf("wait state on %s of %03h", phase_address[31] ? "write" : "read", phase_address[11:0]));
        while (!hreadyout)
          @(negedge hclk);
        if (hresp)
          fail($sformatf("error response on %03h", phase_address[11:0]));
        if (!phase_address[31] && phase_address[30] && !phase_address[25])
          check_read(phase_address, phase_data, hrdata);
      end
      @(posedge hclk);
      #1;
      data_phase = start_transfer && !address_word[25];
      phase_address = address_word;
      phase_data = data_word;
      if (start_transfer)
        index++;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic check_read(input logic [31:0] address_word, input logic [31:0] data_word, input logic [31:0] value);
    int low;
    int high;
    case (address_word[29:27])
      3'd1: begin low = staging_missing + int'(data_word); high = low; end
      3'd2: begin low = queue_drops; high = queue_drops + reset_skips; end
      3'd3: begin low = events_since_core_reset; high = events_since_core_reset; end
      3'd4: return;
      3'd5: begin low = int'(data_word[15:0]); high = int'(data_word[31:16]); end
      default: begin low = int'(data_word); high = int'(data_word); end
    endcase
    if (low == high && int'(value) != low)
      fail($sformatf("read %03h gave %08h, expected %08h", address_word[11:0], value, low));
    else if (int'(value) < low || int'(value) > high)
      fail($sformatf("read %03h gave %08h, expected %0d to %0d", address_word[11:0], value, low, high));
  endtask

  // reset pins
  task automatic align_to(input int clock, input int offset_ps);
    case (clock)
      1: @(posedge clk_hit);
      2: @(posedge clk_core);
      3: @(posedge hclk);
      default: ;
    endcase
    #(offset_ps * 1ps);
  endtask

  // control player
  function automatic bit drained(input int last);
    for (int record = pointer; record < last; record += record_step(record))
      if (!skippable(record))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int index;
    logic [31:0] word;
    real waited;
    #0.2;
    index = 0;
    forever begin
      word = control[index];
      case (word[31:24])
        8'h01: begin
          while (!(phase_valid && phase_cycle >= signed24(word[23:0])))
            @(phase_tick);
          index++;
        end
        8'h02: begin
          waited = $realtime;
          while (pointer < int'(word[23:0])) begin
            #100;
            if (!link_valid && $realtime - last_activity > 4000.0 && $realtime - waited > 4000.0 && drained(int'(word[23:0]))) begin
              while (pointer < int'(word[23:0]))
                skip_record();
            end
            if ($realtime - waited > 400000.0) begin
              fail($sformatf("waited 400 us for events up to record %0d, at record %0d", word[23:0], pointer));
              $display("BENCH FAIL");
              $finish;
            end
          end
          index++;
        end
        8'h03: begin
          #(real'(word[23:0]) * 1ns);
          index++;
        end
        8'h10: begin
          ahb_transfers(index + 1, int'(word[7:0]));
          index += 1 + 2 * int'(word[7:0]);
        end
        8'h20: begin
          align_to(int'(word[5:4]), int'(control[index + 1]));
          if (word[0]) begin
            junk_enable = 1'b1;
            rst_hit_n = 1'b0;
          end
          if (word[1])
            rst_core_n = 1'b0;
          if (word[2])
            hresetn = 1'b0;
          $display("reset %0d asserted at %0.1f ns", word[2:0], $realtime);
          index += 2;
        end
        8'h21: begin
          if (word[0])
            junk_enable = 1'b0;
          align_to(int'(word[5:4]), int'(control[index + 1]));
          if (word[0])
            rst_hit_n = 1'b1;
          if (word[1])
            rst_core_n = 1'b1;
          if (word[2])
            hresetn = 1'b1;
          index += 2;
        end
        8'h22: begin
          // clk_core stops just after a rising edge and rests low; clk_hit keeps running
          if (!word[0])
            @(posedge clk_core);
          core_running = word[0];
          if (word[0])
            $display("clk_core starts at %0.1f ns", $realtime);
          else
            $display("clk_core stops at %0.1f ns", $realtime);
          index++;
        end
        8'h30: begin
          link_mode = int'(word[1:0]);
          ready_chance = int'(word[15:8]);
          index++;
        end
        8'h40: begin
          if ((flags_seen & word[5:0]) != word[5:0])
            fail($sformatf("no event carried flags %02h", word[5:0]));
          index++;
        end
        8'h50: begin
          int first;
          int last;
          real value;
          first = int'(word[23:0]);
          last = int'(control[index + 1]);
          if (last >= trailer_cycle.size() || first >= last)
            fail($sformatf("figure needs events %0d to %0d, %0d seen", first, last, trailer_cycle.size()));
          else begin
            value = real'(trailer_cycle[last] - trailer_cycle[first]) / real'(last - first);
            $display("FIGURE cycles_per_trigger %0.2f", value);
            $display("FIGURE burst_start_ns %0.1f", trailer_time[first]);
            $display("FIGURE burst_end_ns %0.1f", trailer_time[last]);
            if (value > 32.0)
              fail($sformatf("%0.2f clk_core cycles per trigger, above 32", value));
          end
          index += 2;
        end
        8'h60: begin
          $display("step %0d reached at %0.1f ns, %0d events checked", word[15:0], $realtime, events_seen);
          index++;
        end
        8'hFF: begin
          if (words.size() != 0)
            fail($sformatf("an event is cut after %0d words", words.size()));
          if (!drained(records))
            fail($sformatf("expected event record %0d (header %08h) never came", pointer, record_header(pointer)));
          if (!stimulus_done)
            fail($sformatf("stimulus stopped at record %0d", stimulus_index));
          $display("%0d events checked, %0d triggers dropped at a full queue, %0d hits dropped in staging, flags seen %02h",
                   events_seen, queue_drops, staging_missing, flags_seen);
          print_verdict();
          $finish;
        end
        default: begin
          fail($sformatf("unknown control record %08h at %0d", word, index));
          $finish;
        end
      endcase
    end
  end

endmodule
