// Trigger matcher for one bank
module match_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        skip,
  input  logic [13:0] window_start,
  input  logic [9:0]  window_width,
  input  logic [13:0] next_start,
  input  logic [13:0] drop_reference,
  input  logic [13:0] now_quarter,
  output logic        done,
  input  logic [27:0] write_pointer,
  output logic [27:0] read_pointer,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        ring_dropped,
  output logic        out_valid,
  output logic        out_marker,
  output logic [31:0] out_data,
  input  logic        out_taken,
  output logic        corrected,
  output logic        uncorrected
);

  localparam logic [2:0] BANK_NUMBER = 3'(BANK);

  // matcher state
  logic            searching;
  logic            idling;
  logic [3:0]      pending;
  logic [3:0][6:0] channel_read_pointer;
  logic [3:0][6:0] reported_limit;
  logic [3:0]      reported_valid;
  logic [6:0]      current_span;
  logic [6:0]      reported_span;
  logic            already_reported;
  logic            report_double;
  logic [31:0]     read_word;
  logic [25:0]     fixed_hit;
  logic [13:0]     reference_start;
  logic [13:0]     reference_end;
  logic [13:0]     lookahead_start;
  logic [13:0]     now_time;
  logic            ring_overflow_flag;
  logic            double_error_flag;
  logic            hit_limit_flag;

  // The two read slots alternate cycles. The current slot owns the word in
  // read_word, the other slot has its read in flight.
  logic            current_active;
  logic [1:0]      current_lane;
  logic [6:0]      current_pointer;
  logic [1:0]      current_sent;
  logic            current_removing;
  logic            current_fix;
  logic            current_fix_uncorrected;
  logic            other_active;
  logic [1:0]      other_lane;
  logic [6:0]      other_pointer;
  logic [1:0]      other_sent;
  logic            other_removing;
  logic            other_fix;
  logic            other_fix_uncorrected;

  // output queue
  logic [2:0][32:0] queue_entry;
  logic [1:0]       queue_write_index;
  logic [1:0]       queue_read_index;
  logic [1:0]       queue_stored;
  logic [2:0]       queue_count;
  logic             queue_full;
  logic             queue_push;
  logic             queue_pop;
  logic             queue_store;
  logic             queue_unload;
  logic             head_free;
  logic [32:0]      push_entry;

  logic [3:0]      channel_nonempty;
  logic [3:0]      current_held;
  logic [3:0]      other_held;
  logic [3:0]      candidate_mask;
  logic            candidate_any;
  logic [1:0]      candidate_lane;
  logic [6:0]      candidate_pointer;

  logic [25:0]     hit;
  logic            word_corrected;
  logic            word_uncorrected;
  logic            word_error;
  logic            fixed_corrected;
  logic            fixed_uncorrected;
  logic [13:0]     hit_time;
  logic [13:0]     start_difference;
  logic [13:0]     end_difference;
  logic [13:0]     lookahead_difference;
  logic [13:0]     age;
  logic            stale;
  logic            before_end;
  logic            before_lookahead;
  logic            in_window;
  logic            too_old;
  logic            removable;
  logic            word_continues;
  logic [6:0]      following_pointer;
  logic            end_of_written;

  logic            deciding;
  logic            hold;
  logic            send_word;
  logic            retry_word;
  logic            advance_word;
  logic            take_word;
  logic            send;
  logic            over_limit;
  logic            retry;
  logic            advance;
  logic            reread;
  logic            take;
  logic            retire;
  logic            marker_push;

  logic            updated_active;
  logic [1:0]      updated_lane;
  logic [6:0]      updated_pointer;
  logic [1:0]      updated_sent;
  logic            updated_removing;
  logic [3:0]      updated_held;

  // pick the next channel to read
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      channel_nonempty[lane] = channel_read_pointer[lane] != write_pointer[7*lane +: 7];
    end
  end

  assign current_held = current_active ? 4'(1 << current_lane) : 4'd0;
  assign other_held   = other_active ? 4'(1 << other_lane) : 4'd0;

  assign candidate_mask = searching ? pending & channel_nonempty
                                    : channel_nonempty & ~current_held & ~other_held;
  assign candidate_any  = |candidate_mask;

  always_comb begin
    candidate_lane = current_lane;
    for (int step = 4; step >= 1; step--) begin
      if (candidate_mask[2'(current_lane + step)]) begin
        candidate_lane = 2'(current_lane + step);
      end
    end
  end

  assign candidate_pointer = channel_read_pointer[candidate_lane];

  assign following_pointer = current_pointer + 7'd1;
  assign end_of_written    = following_pointer == write_pointer[7*current_lane +: 7];

  // check the word
  secded_decode u_decode (
    .word        (read_word),
    .hit         (hit),
    .corrected   (word_corrected),
    .uncorrected (word_uncorrected)
  );

  assign word_error = word_corrected || word_uncorrected;

  // A word with a code error is not decided in the pass that reads it. The
  // slot holds it, and its corrected hit replaces the slot's next read word.
  assign fixed_corrected   = current_fix && !current_fix_uncorrected;
  assign fixed_uncorrected = current_fix && current_fix_uncorrected;

  always_ff @(posedge clk) begin
    fixed_hit <= hit;
  end

  // place the hit against the window
  assign hit_time             = read_word[25:12];
  assign start_difference     = hit_time - reference_start;
  assign end_difference       = hit_time - reference_end;
  assign lookahead_difference = hit_time - lookahead_start;
  assign age                  = now_time - hit_time;

  assign stale            = signed'(start_difference) < 14'sd0;
  assign before_end       = signed'(end_difference) < 14'sd0;
  assign before_lookahead = signed'(lookahead_difference) < 14'sd0;
  assign in_window        = !stale && before_end;
  assign too_old          = signed'(age) >= 14'sd7936;

  // decide on the word
  assign deciding   = current_active && (searching || idling);
  assign send_word  = deciding && searching && !fixed_uncorrected && in_window && current_sent != 2'd3;
  assign over_limit = deciding && searching && !hold && !fixed_uncorrected && in_window && current_sent == 2'd3;
  assign retry_word = send_word && queue_full;

  always_comb begin
    if (searching) begin
      removable      = fixed_uncorrected || stale || (in_window && before_lookahead);
      word_continues = fixed_uncorrected || stale || before_end;
    end else begin
      removable      = fixed_uncorrected || stale || too_old;
      word_continues = removable;
    end
  end

  assign advance_word = deciding && !retry_word && word_continues && !end_of_written;
  assign take_word    = !retry_word && !advance_word && (searching || idling) && candidate_any;

  // Steer the next port B read from the word as if it had no code error. A
  // held word is replaced by its corrected copy, so that read is discarded
  // and the code check stays off the address path. The enable comes from
  // registers only, which costs a spare read when a channel ends with no
  // other channel to take.
  always_comb begin
    read_enable  = (searching || idling) && (current_active || candidate_any);
    read_address = {candidate_lane, candidate_pointer[5:0]};
    if (advance_word) begin
      read_address = {current_lane, following_pointer[5:0]};
    end else if (retry_word) begin
      read_address = {current_lane, current_pointer[5:0]};
    end
  end

  // act on the word unless it is held
  assign hold    = deciding && !current_fix && word_error;
  assign send    = send_word && !hold;
  assign retry   = retry_word && !hold;
  assign reread  = hold || retry;
  assign advance = advance_word && !hold;
  assign take    = take_word && !hold;
  assign retire  = deciding && !reread && current_removing && removable;

  // next state of the current slot
  always_comb begin
    updated_active   = reread || advance || take;
    updated_lane     = current_lane;
    updated_pointer  = current_pointer;
    updated_sent     = current_sent;
    updated_removing = current_removing;
    if (advance) begin
      updated_pointer  = following_pointer;
      updated_sent     = current_sent + 2'(send);
      updated_removing = current_removing && removable;
    end else if (take) begin
      updated_lane     = candidate_lane;
      updated_pointer  = candidate_pointer;
      updated_sent     = 2'd0;
      updated_removing = 1'b1;
    end
  end

  assign updated_held = updated_active ? 4'(1 << updated_lane) : 4'd0;

  // rotate the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_active          <= 1'b0;
      current_lane            <= 2'd0;
      current_pointer         <= 7'd0;
      current_sent            <= 2'd0;
      current_removing        <= 1'b1;
      current_fix             <= 1'b0;
      current_fix_uncorrected <= 1'b0;
      other_active            <= 1'b0;
      other_lane              <= 2'd0;
      other_pointer           <= 7'd0;
      other_sent              <= 2'd0;
      other_removing          <= 1'b1;
      other_fix               <= 1'b0;
      other_fix_uncorrected   <= 1'b0;
    end else if (clear) begin
      current_active          <= 1'b0;
      current_fix             <= 1'b0;
      other_active            <= 1'b0;
      other_fix               <= 1'b0;
    end else begin
      current_active          <= other_active;
      current_lane            <= other_lane;
      current_pointer         <= other_pointer;
      current_sent            <= other_sent;
      current_removing        <= other_removing;
      current_fix             <= other_fix;
      current_fix_uncorrected <= other_fix_uncorrected;
      other_active            <= updated_active;
      other_lane              <= updated_lane;
      other_pointer           <= updated_pointer;
      other_sent              <= updated_sent;
      other_removing          <= updated_removing;
      other_fix               <= hold;
      other_fix_uncorrected   <= word_uncorrected;
    end
  end

  // register the read word beside the SRAM, or the held word once corrected
  always_ff @(posedge clk) begin
    if (other_fix) begin
      read_word <= {6'd0, fixed_hit};
    end else begin
      read_word <= read_data;
    end
  end

  // remove words from the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_read_pointer <= '0;
    end else if (clear) begin
      channel_read_pointer <= '0;
    end else if (retire) begin
      channel_read_pointer[current_lane] <= following_pointer;
    end
  end

  assign read_pointer = channel_read_pointer;

  // A double error that a search drops behind a kept hit stays in the ring
  // and is read again by later searches and the idle scan. Each channel keeps
  // the pointer past the last such word, so that a word is counted and
  // flagged once. The mark is dropped when the read pointer reaches it.
  assign current_span     = current_pointer - channel_read_pointer[current_lane];
  assign reported_span    = reported_limit[current_lane] - channel_read_pointer[current_lane];
  assign already_reported = reported_valid[current_lane] && current_span < reported_span;
  assign report_double    = deciding && fixed_uncorrected && !already_reported;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported_limit <= '0;
      reported_valid <= '0;
    end else if (clear) begin
      reported_limit <= '0;
      reported_valid <= '0;
    end else if (report_double && !retire) begin
      reported_limit[current_lane] <= current_pointer + 7'd1;
      reported_valid[current_lane] <= 1'b1;
    end else if (retire && following_pointer == reported_limit[current_lane]) begin
      reported_valid[current_lane] <= 1'b0;
    end
  end

  // track channels still to search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else if (clear) begin
      pending <= 4'd0;
    end else if (start) begin
      pending <= skip ? 4'd0 : ~(updated_held | other_held);
    end else if (searching && take) begin
      pending[candidate_lane] <= 1'b0;
    end
  end

  // close the trigger once both slots are empty
  assign marker_push = !idling && !current_active && !other_active && !(searching && candidate_any) && !queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      idling    <= 1'b1;
    end else if (clear) begin
      searching <= 1'b0;
      idling    <= 1'b1;
    end else if (start) begin
      searching <= !skip;
      idling    <= 1'b0;
    end else if (marker_push) begin
      searching <= 1'b0;
      idling    <= 1'b1;
    end
  end

  assign done = idling;

  // hold window and time references
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_start <= 14'd0;
      reference_end   <= 14'd0;
      lookahead_start <= 14'd0;
      now_time        <= 14'd0;
    end else begin
      lookahead_start <= next_start;
      now_time        <= now_quarter;
      if (start) begin
        reference_start <= window_start;
        reference_end   <= window_start + 14'(window_width);
      end else if (idling) begin
        reference_start <= drop_reference;
      end
    end
  end

  // collect trailer flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_overflow_flag <= 1'b0;
      double_error_flag  <= 1'b0;
      hit_limit_flag     <= 1'b0;
    end else if (clear) begin
      ring_overflow_flag <= 1'b0;
      double_error_flag  <= 1'b0;
      hit_limit_flag     <= 1'b0;
    end else begin
      if (ring_dropped) begin
        ring_overflow_flag <= 1'b1;
      end else if (marker_push) begin
        ring_overflow_flag <= 1'b0;
      end
      if (report_double) begin
        double_error_flag <= 1'b1;
      end else if (marker_push) begin
        double_error_flag <= 1'b0;
      end
      if (start) begin
        hit_limit_flag <= 1'b0;
      end else if (over_limit) begin
        hit_limit_flag <= 1'b1;
      end
    end
  end

  // count code errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected   <= 1'b0;
      uncorrected <= 1'b0;
    end else begin
      corrected   <= deciding && searching && fixed_corrected && !retry;
      uncorrected <= report_double;
    end
  end

  // Queue hits and markers for the derandomizer. The head of the queue sits
  // in the output register and three more entries are stored behind it.
  assign queue_push = (send && !queue_full) || marker_push;
  assign queue_pop  = out_taken && out_valid;
  assign push_entry = marker_push ? {1'b1, 29'd0, ring_overflow_flag, double_error_flag, hit_limit_flag}
                                  : {1'b0, 1'b0, BANK_NUMBER, current_lane, read_word[25:0]};

  assign head_free    = !out_valid || queue_pop;
  assign queue_unload = head_free && queue_stored != 2'd0;
  assign queue_store  = queue_push && !(head_free && queue_stored == 2'd0);
  assign queue_count  = 3'(queue_stored) + 3'(out_valid) + 3'(queue_push) - 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_index <= 2'd0;
      queue_read_index  <= 2'd0;
      queue_stored      <= 2'd0;
      queue_full        <= 1'b0;
      out_valid         <= 1'b0;
    end else if (clear) begin
      queue_write_index <= 2'd0;
      queue_read_index  <= 2'd0;
      queue_stored      <= 2'd0;
      queue_full        <= 1'b0;
      out_valid         <= 1'b0;
    end else begin
      if (queue_store) begin
        queue_write_index <= (queue_write_index == 2'd2) ? 2'd0 : queue_write_index + 2'd1;
      end
      if (queue_unload) begin
        queue_read_index <= (queue_read_index == 2'd2) ? 2'd0 : queue_read_index + 2'd1;
      end
      queue_stored <= queue_stored + 2'(queue_store) - 2'(queue_unload);
      queue_full   <= queue_count == 3'd4;
      if (head_free) begin
        out_valid <= queue_stored != 2'd0 || queue_push;
      end
    end
  end

  // Write every push into the free entry at the write index, also when it
  // goes straight to the output register, so the write does not wait for
  // the derandomizer's take.
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write_index] <= push_entry;
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (queue_stored != 2'd0) begin
        {out_marker, out_data} <= queue_entry[queue_read_index];
      end else begin
        {out_marker, out_data} <= push_entry;
      end
    end
  end

endmodule
