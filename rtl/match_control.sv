// Trigger sequencing for the matcher
module match_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        trigger_valid,
  input  logic [48:0] trigger,
  input  logic        next_valid,
  // only the time of the second entry is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48:0] next_trigger,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        trigger_pop,
  input  logic [21:0] now_bunch,
  input  logic [10:0] latency,
  input  logic [7:0]  window_offset,
  input  logic [9:0]  window_width,
  output logic        start,
  output logic        skip,
  output logic [13:0] window_start,
  output logic [9:0]  window_width_out,
  output logic [13:0] next_start,
  output logic [13:0] drop_reference,
  output logic [13:0] now_quarter,
  input  logic [7:0]  bank_done,
  output logic        event_start,
  output logic [25:0] event_info,
  input  logic        derandomizer_ready
);

  localparam logic [23:0] AGE_LIMIT   = 24'd7936;
  localparam logic [13:0] AGE_MARGIN  = 14'd7935;
  localparam logic [23:0] QUEUE_DELAY = 24'd8;

  logic [23:0] now_time;
  logic [23:0] latency_span;
  logic [23:0] offset;

  // settings
  logic [23:0] start_shift;
  logic [23:0] end_shift;
  logic [9:0]  shift_width;

  // candidate heads
  logic [13:0] this_start;
  logic [13:0] following_start;
  logic [23:0] this_age;
  logic [23:0] following_age;
  logic [23:0] this_wait;
  logic [23:0] following_wait;
  logic        this_over_age;
  logic        following_over_age;
  logic        this_waited;
  logic        following_waited;

  logic        pop_select;
  logic        stay_select;
  logic        upcoming_ready;
  logic [13:0] upcoming_start;
  logic        upcoming_over_age;
  logic        upcoming_waited;

  logic        head_ready;
  logic [13:0] head_start;
  logic [9:0]  head_width;
  logic        over_age;
  logic        waited;
  logic [13:0] accepted_start;
  logic [13:0] aged_start;
  logic [13:0] reference_start;
  logic        all_done;
  logic        room;
  logic [1:0]  holdoff;
  logic        launch;

  assign now_time     = {now_bunch, 2'b00};
  assign latency_span = {11'd0, latency, 2'b00};
  assign offset       = {{16{window_offset[7]}}, window_offset};

  // Fold the settings into shifts of the trigger time. The head registers
  // below all take the same registered settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_shift <= 24'd0;
      end_shift   <= 24'd0;
      shift_width <= 10'd0;
    end else begin
      start_shift <= offset - latency_span;
      end_shift   <= offset - latency_span + 24'(window_width);
      shift_width <= window_width;
    end
  end

  // place both candidate heads and apply the age and wait rules to each
  assign this_start      = 14'(trigger[23:0] + start_shift);
  assign following_start = 14'(next_trigger[23:0] + start_shift);
  assign this_age        = now_time - start_shift - trigger[23:0];
  assign following_age   = now_time - start_shift - next_trigger[23:0];
  assign this_wait       = now_time - end_shift - trigger[23:0];
  assign following_wait  = now_time - end_shift - next_trigger[23:0];

  assign this_over_age      = this_age >= AGE_LIMIT;
  assign following_over_age = following_age >= AGE_LIMIT;
  assign this_waited        = signed'(this_wait) >= 24'sd64;
  assign following_waited   = signed'(following_wait) >= 24'sd64;

  // Keep the head that stays after this cycle's pop. The choice is written
  // as and-or terms because synthesis would otherwise share the adders of
  // both candidates behind one multiplexer and put the pop in front of them.
  assign pop_select  = trigger_pop;
  assign stay_select = !trigger_pop;

  assign upcoming_ready    = (next_valid && pop_select) || (trigger_valid && stay_select);
  assign upcoming_start    = (following_start & {14{pop_select}}) | (this_start & {14{stay_select}});
  assign upcoming_over_age = (following_over_age && pop_select) || (this_over_age && stay_select);
  assign upcoming_waited   = (following_waited && pop_select) || (this_waited && stay_select);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      head_start <= 14'd0;
      head_width <= 10'd0;
      over_age   <= 1'b0;
      waited     <= 1'b0;
    end else begin
      head_ready <= upcoming_ready && !clear;
      head_start <= upcoming_start;
      head_width <= shift_width;
      over_age   <= upcoming_over_age;
      waited     <= upcoming_waited;
    end
  end

  // place the window of a trigger accepted now, less the queue delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_start <= 14'd0;
    end else begin
      accepted_start <= 14'(now_time + start_shift - QUEUE_DELAY);
    end
  end

  // An over-age head is sent without a search, and its window start can lie
  // more than 8,192 quarters back, where the 14-bit compare aliases. Use the
  // oldest start a searchable trigger can have instead.
  assign aged_start = now_time[13:0] - AGE_MARGIN;

  always_comb begin
    if (!head_ready) begin
      reference_start = accepted_start;
    end else if (over_age) begin
      reference_start = aged_start;
    end else begin
      reference_start = head_start;
    end
  end

  assign next_start     = reference_start;
  assign drop_reference = reference_start;
  assign now_quarter    = now_time[13:0];

  // Register the bank and derandomizer states, which come from far across
  // the block. They show a launch two cycles late, so a count of its own
  // blocks a second launch until then. The start register cannot do this,
  // because synthesis merges it with event_start, whose load is large.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_done <= 1'b0;
      room     <= 1'b0;
      holdoff  <= 2'd0;
    end else begin
      all_done <= &bank_done;
      room     <= derandomizer_ready;
      if (launch) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // head_ready already holds the queue's valid flag, and the queue's clear
  // copy matches this one, so the launch takes only local flops.
  assign launch = head_ready && !clear && holdoff == 2'd0 && all_done && room && (over_age || waited);

  assign trigger_pop = launch;

  // start the search and the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start            <= 1'b0;
      skip             <= 1'b0;
      window_start     <= 14'd0;
      window_width_out <= 10'd0;
      event_start      <= 1'b0;
      event_info       <= 26'd0;
    end else begin
      start       <= launch;
      event_start <= launch;
      if (launch) begin
        skip             <= over_age;
        window_start     <= head_start;
        window_width_out <= head_width;
        event_info       <= {trigger[48], over_age, trigger[47:24]};
      end
    end
  end

endmodule
