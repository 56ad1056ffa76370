// Reset races of the dual-clock FIFO (rtl/async_fifo.sv), alone
//
// The bench builds the reset network of fretsaw_trm around one FIFO: each side's
// own reset synchronizer, the write side's reset carried into the read clock and
// its registered copy (read_clear), the read side's stop flag carried back into
// the write clock (read_stopped), and the read side's reset carried into the
// write clock (write_clear). Each carried path has a two-flop synchronizer in the
// block, like the FIFO's own pointer synchronizers. Here each path can be given
// one flop less or one more (+clear_stages, +stop_stages, +write_clear_stages),
// so that a pointer crossing lands a cycle before or a cycle after the reset or
// stop that goes with it, which equal delays in the block's RTL never show.
//
// Traffic runs on both sides while resets of either side, of both and back to
// back come at random phases, each as long as the specification's minimum or
// longer. Every word carries a serial number, and the bench checks that the read
// side never takes a word twice, never takes a word again after it was read,
// never takes a word written before a reset that has reached the read side, and
// loses only words that a reset caught in the FIFO.
//
// The last line is FIFO RACE PASS or FIFO RACE FAIL.
`timescale 1ns/1ps

module fifo_race_tb;

  parameter bit REGISTERED_FULL = 1'b0;
  parameter int DEPTH = 4;

  localparam int WIDTH = 34;

  // clocks as in the block: write side clk_hit, read side clk_core
  real write_period = 6.2375;
  real read_period = 7.2727;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;

  // carried path lengths in flops, 2 in the block
  int clear_stages = 2;
  int stop_stages = 2;
  int write_clear_stages = 2;
  int seed = 1;
  int rounds = 200;

  int seed_start;

  initial begin
    void'($value$plusargs("write_period=%f", write_period));
    void'($value$plusargs("read_period=%f", read_period));
    void'($value$plusargs("seed=%d", seed));
    seed_start = seed;
    void'($urandom(seed_start));
    #($urandom_range(0, 6000) / 1000.0);
    forever #(write_period / 2.0) write_clk = ~write_clk;
  end

  initial begin
    #($urandom_range(0, 7000) / 1000.0 + 0.37);
    forever #(read_period / 2.0) read_clk = ~read_clk;
  end

  // reset pins
  logic write_pin_n = 1'b0;
  logic read_pin_n = 1'b0;

  // own resets: asserted at once, released after two edges of the own clock
  logic [1:0] write_release = '0;
  logic [1:0] read_release = '0;

  always @(posedge write_clk or negedge write_pin_n)
    if (!write_pin_n)
      write_release <= '0;
    else
      write_release <= {write_release[0], 1'b1};

  always @(posedge read_clk or negedge read_pin_n)
    if (!read_pin_n)
      read_release <= '0;
    else
      read_release <= {read_release[0], 1'b1};

  wire write_rst_n = write_release[1];
  wire read_rst_n = read_release[1];

  // the write side's reset carried into the read clock, then its registered copy
  logic [3:0] write_pin_in_read = '0;
  logic       read_clear_copy;
  logic       read_stopped_flag;

  always @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n)
      write_pin_in_read <= '0;
    else
      write_pin_in_read <= {write_pin_in_read[2:0], write_pin_n};

  // Beside the carried write reset, the bench carries the number of the write
  // reset it belongs to (0 for none), to know which words each clear makes old.
  int write_resets = 0;
  int write_reset_in_read_number [4] = '{0, 0, 0, 0};

  always @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n)
      write_reset_in_read_number = '{0, 0, 0, 0};
    else begin
      for (int stage = 3; stage > 0; stage--)
        write_reset_in_read_number[stage] = write_reset_in_read_number[stage - 1];
      write_reset_in_read_number[0] = write_pin_n ? 0 : write_resets;
    end

  wire write_reset_in_read = !write_pin_in_read[clear_stages - 1];

  always @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_clear_copy <= 1'b1;
      read_stopped_flag <= 1'b1;
    end
    else begin
      read_clear_copy <= write_reset_in_read;
      read_stopped_flag <= write_reset_in_read;
    end

  // the stop flag carried into the write clock, with no reset
  logic [3:0] stopped_in_write = '1;

  always @(posedge write_clk)
    stopped_in_write <= {stopped_in_write[2:0], read_stopped_flag};

  wire read_stopped = stopped_in_write[stop_stages - 1];

  // the read side's reset carried into the write clock
  logic [3:0] read_pin_in_write = '0;

  always @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n)
      read_pin_in_write <= '0;
    else
      read_pin_in_write <= {read_pin_in_write[2:0], read_pin_n};

  wire write_clear = !read_pin_in_write[write_clear_stages - 1];

  // the FIFO
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data;
  logic             full;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             next_valid;
  logic [WIDTH-1:0] next_data;
  logic             read_want = 1'b0;
  logic             read_pop;

  // As in the block, the read side gives a pop only with read_valid set.
  assign read_pop = read_want && read_valid;

  async_fifo #(
    .WIDTH           (WIDTH),
    .DEPTH           (DEPTH),
    .REGISTERED_FULL (REGISTERED_FULL)
  ) dut (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_clear  (write_clear),
    .read_stopped (read_stopped),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .full         (full),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_clear   (read_clear_copy),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .next_valid   (next_valid),
    .next_data    (next_data),
    .read_pop     (read_pop)
  );

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FIFO RACE FAIL: %s (at %0.3f ns)", message, $realtime);
    if (errors >= 10) begin
      $display("FIFO RACE FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Serial numbers count from 1. A word is {2'b01, serial}, so a cleared or never
  // written entry (serial 0) is told apart.
  int unsigned pushed = 0;          // serial of the last word the write side took
  int unsigned read_last = 0;       // serial of the last word the read side took
  int unsigned lossable = 0;        // words up to this serial were in the FIFO when a reset came
  int unsigned stale_floor = 0;     // words up to this serial were written before a reset reached the read side
  int unsigned taken = 0;
  int unsigned lost = 0;
  bit          writing = 1'b0;
  bit          reading = 1'b1;
  int          write_chance = 200;
  int          read_chance = 200;

  assign write_data = {2'b01, pushed + 32'd1};

  // the write side offers a word in some cycles, and counts it when the FIFO takes it
  always @(posedge write_clk) begin
    bit took;
    took = write_valid && !full;
    #0.5;
    if (took)
      pushed++;
    write_valid = writing && ($urandom() % 256) < write_chance;
  end

  // the read side takes the head in some cycles
  always @(posedge read_clk) begin
    if (read_pop) begin
      int unsigned serial;
      serial = read_data[31:0];
      if (read_data[33:32] != 2'b01 || serial == 0)
        fail($sformatf("read side took %09h, which no write gave", read_data));
      else if (serial > pushed)
        fail($sformatf("read side took serial %0d, which the write side has not taken (up to %0d)", serial, pushed));
      else if (serial <= read_last)
        fail($sformatf("read side took serial %0d again, after %0d", serial, read_last));
      else if (serial <= stale_floor)
        fail($sformatf("read side took serial %0d, written before a reset that had reached it (up to %0d)",
                       serial, stale_floor));
      else begin
        if (serial != read_last + 1) begin
          if (serial - 1 > lossable)
            fail($sformatf("serials %0d to %0d lost without a reset", read_last + 1, serial - 1));
          lost += serial - 1 - read_last;
        end
        read_last = serial;
        taken++;
      end
    end
    #0.5;
    read_want = reading && ($urandom() % 256) < read_chance;
  end

  // A reset of either side may catch the words in the FIFO, that is every word the
  // write side took before the reset, or before its carried reset held the write
  // side (and a cycle after, while the flag that opens it follows).
  bit write_held_last = 1'b1;

  always @(posedge write_clk) begin
    #0.6;
    if (!write_rst_n || write_clear || write_held_last)
      if (lossable < pushed)
        lossable = pushed;
    write_held_last = !write_rst_n || write_clear;
  end

  always @(negedge write_pin_n or negedge read_pin_n)
    if (lossable < pushed)
      lossable = pushed;

  // Once a reset has reached the read side, none of the words it made old may come
  // out: for a write reset, those taken before its pin fell, once its carried clear
  // reaches the read side; for a read reset, those taken until its carried reset
  // held the write side.
  int unsigned write_reset_floor [4096];
  int unsigned read_reset_floor = 0;
  bit          write_clear_last = 1'b0;

  always @(negedge write_pin_n) begin
    write_resets = write_resets % 4095 + 1;
    write_reset_floor[write_resets] = pushed;
  end

  always @(posedge write_clk) begin
    #0.6;
    if (write_clear && !write_clear_last)
      read_reset_floor = pushed;
    write_clear_last = write_clear;
  end

  always @(posedge read_clk) begin
    int number;
    number = write_reset_in_read_number[clear_stages - 1];
    #0.2;
    if (read_rst_n && write_reset_in_read && number != 0 && stale_floor < write_reset_floor[number])
      stale_floor = write_reset_floor[number];
    if (!read_rst_n && stale_floor < read_reset_floor)
      stale_floor = read_reset_floor;
  end

  // resets
  task automatic write_reset(input int cycles);
    write_pin_n = 1'b0;
    repeat (cycles) @(posedge write_clk);
    #($urandom_range(100, 5000) / 1000.0);
    write_pin_n = 1'b1;
  endtask

  task automatic read_reset(input int cycles);
    read_pin_n = 1'b0;
    repeat (cycles) @(posedge read_clk);
    #($urandom_range(100, 5000) / 1000.0);
    read_pin_n = 1'b1;
  endtask

  // the specification's minimum: 16 cycles of the domain's own clock
  function automatic int reset_cycles();
    return $urandom_range(0, 3) == 0 ? 16 : $urandom_range(16, 40);
  endfunction

  // Stops the writes, lets the read side take everything, and checks that every
  // word the FIFO took since the last reset came out.
  task automatic drain(input int round);
    writing = 1'b0;
    reading = 1'b1;
    read_chance = 256;
    repeat (40) @(posedge read_clk);
    if (read_last != pushed && pushed > lossable)
      fail($sformatf("round %0d: the read side stopped at serial %0d, the write side took up to %0d", round,
                     read_last, pushed));
    // everything still unread is lost from here on
    if (read_last < pushed) begin
      lost += pushed - read_last;
      read_last = pushed;
    end
  endtask

  int kind_count [6];

  initial begin
    int kind;
    void'($value$plusargs("clear_stages=%d", clear_stages));
    void'($value$plusargs("stop_stages=%d", stop_stages));
    void'($value$plusargs("write_clear_stages=%d", write_clear_stages));
    void'($value$plusargs("rounds=%d", rounds));
    if (clear_stages < 1 || clear_stages > 4 || stop_stages < 1 || stop_stages > 4 || write_clear_stages < 1
        || write_clear_stages > 4) begin
      $display("FIFO RACE FAIL: stages must lie between 1 and 4");
      $finish;
    end
    $display("fifo race: REGISTERED_FULL %0d, DEPTH %0d, clear %0d, stop %0d, write clear %0d flops, seed %0d",
             REGISTERED_FULL, DEPTH, clear_stages, stop_stages, write_clear_stages, seed);

    // both sides leave reset
    #100;
    read_pin_n = 1'b1;
    #($urandom_range(0, 20000) / 1000.0);
    write_pin_n = 1'b1;
    repeat (40) @(posedge write_clk);

    for (int round = 0; round < rounds; round++) begin
      // traffic, and the FIFO sometimes left empty at nonzero pointers
      writing = 1'b1;
      write_chance = $urandom_range(40, 256);
      read_chance = $urandom_range(40, 256);
      repeat ($urandom_range(DEPTH, 60)) @(posedge write_clk);
      if ($urandom_range(0, 2) == 0) begin
        writing = 1'b0;
        read_chance = 256;
        repeat (20) @(posedge read_clk);
      end
      else if ($urandom_range(0, 2) == 0)
        // a full FIFO whose read side stalls
        read_chance = 0;
      #($urandom_range(0, 8000) / 1000.0);

      // the resets: write side, read side, both overlapping, one right after the other
      kind = $urandom_range(0, 5);
      kind_count[kind]++;
      case (kind)
        0, 1: write_reset(reset_cycles());
        2:    read_reset(reset_cycles());
        3: fork
             write_reset(reset_cycles());
             begin
               #($urandom_range(0, 120000) / 1000.0);
               read_reset(reset_cycles());
             end
           join
        4: begin
             read_reset(reset_cycles());
             #($urandom_range(0, 60000) / 1000.0);
             write_reset(reset_cycles());
           end
        default: begin
             write_reset(reset_cycles());
             #($urandom_range(0, 60000) / 1000.0);
             read_reset(reset_cycles());
           end
      endcase

      // traffic goes on as the FIFO reopens, then it drains
      writing = 1'b1;
      read_chance = $urandom_range(40, 256);
      repeat ($urandom_range(30, 120)) @(posedge write_clk);
      drain(round);
      lossable = pushed;
    end

    $display("fifo race: %0d rounds (%0d write, %0d read, %0d overlapping, %0d read then write, %0d write then read resets)",
             rounds, kind_count[0] + kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5]);
    $display("fifo race: %0d words written, %0d read, %0d lost to resets", pushed, taken, lost);
    if (taken < 10 * rounds)
      fail($sformatf("only %0d words read in %0d rounds", taken, rounds));
    if (errors == 0)
      $display("FIFO RACE PASS");
    else
      $display("FIFO RACE FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(rounds * 4000.0 + 10000.0);
    fail("watchdog");
    $finish;
  end

endmodule
