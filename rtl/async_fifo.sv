// Dual-clock FIFO with Gray pointers
module async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 8,
  parameter bit REGISTERED_FULL = 1'b0
) (
  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             read_stopped,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  // read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  input  logic             read_pop
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  // Ten write cycles cover the carried reset into the read clock, the stop
  // register and its synchronizer back (about eight at the planned clocks).
  localparam int HOLD_CYCLES = 10;

  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic                     write_open;
  logic                     write_held;
  logic [HOLD_CYCLES-1:0]   held_history;
  logic                     pointer_clear;
  logic                     write_push;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_in_write;

  // read side
  logic                     read_advance;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_in_read;
  logic [DEPTH-1:0]         head_select;
  logic [DEPTH-1:0]         following_select;
  logic [DEPTH-1:0]         after_select;
  logic [WIDTH-1:0]         head_candidate;
  logic [WIDTH-1:0]         following_candidate;
  logic [WIDTH-1:0]         after_candidate;
  logic [WIDTH-1:0]         head_entry;
  logic [WIDTH-1:0]         following_entry;

  // synchronize the read pointer for the full flag
  sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_in_write)
  );

  // The write side opens one cycle after its clear ends. A flop holds the
  // state so that neither the reset nor the clear reaches the storage
  // enables through logic. The FIFO reads as full while it is held.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= !write_clear;
    end
  end

  assign write_held        = !write_open;
  assign write_push        = write_valid && !full;
  assign write_binary_next = write_binary + 1'b1;

  // The registered flag compares the pointer's next value with the read
  // pointer as synchronized now, one cycle older than the combinational flag
  // sees it. It can therefore stay set one cycle longer, never clear early,
  // and it keeps the compare out of the paths to the storage enables.
  generate
    if (REGISTERED_FULL) begin : g_registered_full
      logic [POINTER_WIDTH-1:0] write_gray_following;
      logic                     full_following;

      assign write_gray_following = pointer_clear ? '0
                                  : write_push    ? write_binary_next ^ (write_binary_next >> 1)
                                  :                 write_gray;
      assign full_following       = write_clear
                                    || write_gray_following == {~read_gray_in_write[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_in_write[POINTER_WIDTH-3:0]};

      always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
          full <= 1'b1;
        end else begin
          full <= full_following;
        end
      end
    end else begin : g_combinational_full
      assign full = write_held
                    || write_gray == {~read_gray_in_write[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_in_write[POINTER_WIDTH-3:0]};
    end
  endgenerate

  // The stop indication lags the read side. Just after one reset ends and
  // another begins it can still show the earlier stop while the read side
  // runs, and it counts only once the hold has lasted HOLD_CYCLES.
  always_ff @(posedge write_clk) begin
    held_history <= {held_history[HOLD_CYCLES-2:0], write_held};
  end

  assign pointer_clear = write_held && read_stopped && &held_history;

  // The write pointer has no reset. It keeps its value while the write side
  // is held and is cleared only once the read side has stopped. The read side
  // therefore never compares a cleared write pointer with an old read pointer.
  always_ff @(posedge write_clk) begin
    if (pointer_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Write the free entry at the pointer in every cycle with room, and let
  // only the pointer step on a push, so write_valid stays out of the storage
  // enables. The read side cannot see the entry before the pointer passes it.
  always_ff @(posedge write_clk) begin
    if (!full) begin
      storage[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // synchronize the write pointer for the empty flag
  sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_in_read)
  );

  // A carried clear hides the synchronized write pointer at once and leaves
  // its flops tracking. They have settled on the cleared pointer when the
  // clear ends.
  assign read_binary_next = read_binary + 1'b1;
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);
  assign read_valid       = !read_clear && write_gray_in_read != read_gray;
  assign next_valid       = read_valid && write_gray_in_read != read_gray_next;
  assign read_advance     = read_pop && read_valid;

  // step the read pointer
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_advance) begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
    end
  end

  // Select the entries with a one-hot copy of the read pointer, so that the
  // late pop only steers the last multiplexer ahead of the head registers.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head_select <= DEPTH'(1);
    end else if (read_clear) begin
      head_select <= DEPTH'(1);
    end else if (read_advance) begin
      head_select <= following_select;
    end
  end

  assign following_select = {head_select[DEPTH-2:0], head_select[DEPTH-1]};
  assign after_select     = {following_select[DEPTH-2:0], following_select[DEPTH-1]};

  always_comb begin
    head_candidate      = '0;
    following_candidate = '0;
    after_candidate     = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_candidate      = head_candidate | (storage[entry] & {WIDTH{head_select[entry]}});
      following_candidate = following_candidate | (storage[entry] & {WIDTH{following_select[entry]}});
      after_candidate     = after_candidate | (storage[entry] & {WIDTH{after_select[entry]}});
    end
  end

  // Load the head and the entry behind it into read-clock registers at the
  // pointer's next value, so the crossing ends in a flop. A new entry shows
  // in the synchronized write pointer no earlier than the edge that loads it.
  // The pop steers these registers directly, because a pop is only ever
  // given with read_valid set.
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      head_entry      <= storage[0];
      following_entry <= storage[1];
    end else if (read_pop) begin
      head_entry      <= following_candidate;
      following_entry <= after_candidate;
    end else begin
      head_entry      <= head_candidate;
      following_entry <= following_candidate;
    end
  end

  assign read_data = head_entry;
  assign next_data = following_entry;

endmodule
