// fretsaw-TRM readout and trigger matching
module fretsaw_trm #(
  parameter int STAGING_DEPTH = 4
) (
  // TDC macro
  input  logic         clk_hit,
  input  logic [31:0]  tdc_strobe,
  input  logic [31:0]  tdc_lead,
  input  logic [159:0] tdc_fine,

  // TTC decoder
  input  logic         ttc_accept,
  input  logic         ttc_bunch_reset,
  input  logic         ttc_event_reset,
  input  logic         ttc_bunch_strobe,

  // link serializer
  input  logic         clk_core,
  output logic [31:0]  link_data,
  output logic         link_valid,
  input  logic         link_ready,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // resets
  input  logic         rst_hit_n,
  input  logic         rst_core_n
);

  localparam int BANKS = 8;

  // clock roots
  logic hit_clock;
  logic core_clock;
  logic register_clock;

  occ u_occ_hit (
    .fast_clk  (clk_hit),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (hit_clock)
  );

  occ u_occ_core (
    .fast_clk  (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clock)
  );

  clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (register_clock)
  );

  // domain resets
  logic hit_reset_n;
  logic core_reset_n;
  logic register_reset_n;

  reset_sync u_reset_hit (
    .clk       (hit_clock),
    .rst_pin_n (rst_hit_n),
    .test_mode (test_mode),
    .rst_n     (hit_reset_n)
  );

  reset_sync u_reset_core (
    .clk       (core_clock),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_reset_register (
    .clk       (register_clock),
    .rst_pin_n (hresetn),
    .test_mode (test_mode),
    .rst_n     (register_reset_n)
  );

  // carried resets and stop acknowledge
  logic hit_reset_in_core;
  logic core_reset_in_hit;
  logic hit_reset_in_register;
  logic core_reset_in_register;
  logic core_stopped;
  logic core_stopped_in_hit;

  reset_bridge u_reset_hit_to_core (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .foreign_rst_n   (rst_hit_n),
    .test_mode       (test_mode),
    .clear           (hit_reset_in_core)
  );

  reset_bridge u_reset_core_to_hit (
    .clk             (hit_clock),
    .rst_n           (hit_reset_n),
    .foreign_rst_n   (rst_core_n),
    .test_mode       (test_mode),
    .clear           (core_reset_in_hit)
  );

  reset_bridge u_reset_hit_to_register (
    .clk             (register_clock),
    .rst_n           (register_reset_n),
    .foreign_rst_n   (rst_hit_n),
    .test_mode       (test_mode),
    .clear           (hit_reset_in_register)
  );

  reset_bridge u_reset_core_to_register (
    .clk             (register_clock),
    .rst_n           (register_reset_n),
    .foreign_rst_n   (rst_core_n),
    .test_mode       (test_mode),
    .clear           (core_reset_in_register)
  );

  // copies of the carried hit reset for the clk_core units
  localparam int CLEAR_MATCH_CONTROL = 0;
  localparam int CLEAR_TRIGGER_QUEUE = 1;
  localparam int CLEAR_DERANDOMIZER  = 2;
  localparam int CLEAR_BANKS         = 3;

  localparam int CLEAR_COPIES        = CLEAR_BANKS + 3 * BANKS;

  logic [CLEAR_COPIES-1:0] hit_reset_copy;

  // Each unit takes its own copy, one cycle after the bridge, so that no
  // flop drives the whole domain. Synthesis keeps the copies apart.
  for (genvar index = 0; index < CLEAR_COPIES; index++) begin : g_hit_reset_copy
    clear_copy u_copy (
      .clk   (core_clock),
      .rst_n (core_reset_n),
      .clear (hit_reset_in_core),
      .copy  (hit_reset_copy[index])
    );
  end

  reset_stop u_reset_stop (
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .core_clear      (hit_reset_in_core),
    .hit_clk         (hit_clock),
    .core_stopped    (core_stopped),
    .stopped_in_hit  (core_stopped_in_hit)
  );

  // settings and counters
  logic        hit_request;
  logic        hit_acknowledge;
  logic [32:0] hit_transfer;
  logic [63:0] hit_snapshot;
  logic        hit_loaded;
  logic        core_request;
  logic        core_acknowledge;
  logic [28:0] core_transfer;
  logic [63:0] core_snapshot;
  logic        core_loaded;

  logic [32:0] hit_settings;
  logic [28:0] core_settings;
  logic        block_enable;
  logic [31:0] channel_enable;
  logic [10:0] latency;
  logic [7:0]  window_offset;
  logic [9:0]  window_width;

  assign block_enable   = hit_settings[32];
  assign channel_enable = hit_settings[31:0];
  assign latency        = core_settings[28:18];
  assign window_offset  = core_settings[17:10];
  assign window_width   = core_settings[9:0];

  ahb_regs u_ahb_regs (
    .hclk                   (register_clock),
    .hresetn                (register_reset_n),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hrdata                 (hrdata),
    .hreadyout              (hreadyout),
    .hresp                  (hresp),
    .hit_in_reset           (hit_reset_in_register),
    .core_in_reset          (core_reset_in_register),
    .hit_request            (hit_request),
    .hit_transfer           (hit_transfer),
    .hit_acknowledge        (hit_acknowledge),
    .hit_snapshot           (hit_snapshot),
    .hit_loaded             (hit_loaded),
    .core_request           (core_request),
    .core_transfer          (core_transfer),
    .core_acknowledge       (core_acknowledge),
    .core_snapshot          (core_snapshot),
    .core_loaded            (core_loaded)
  );

  // hit counter increments: staging drops, unpaired trailing edges, triggers accepted, triggers dropped
  logic [5:0] hit_count_staging;
  logic [5:0] hit_count_unpaired;
  logic       trigger_accepted;
  logic       trigger_dropped;

  settings_port #(
    .SETTINGS_WIDTH (33)
  ) u_settings_hit (
    .clk          (hit_clock),
    .rst_n        (hit_reset_n),
    .request      (hit_request),
    .transfer     (hit_transfer),
    .acknowledge  (hit_acknowledge),
    .settings     (hit_settings),
    .loaded       (hit_loaded),
    .increment    ({5'd0, trigger_dropped, 5'd0, trigger_accepted, hit_count_unpaired, hit_count_staging}),
    .snapshot     (hit_snapshot)
  );

  // core counter increments: ring drops, corrected, uncorrected, events sent
  logic [3:0] core_count_ring;
  logic [3:0] core_count_corrected;
  logic [3:0] core_count_uncorrected;
  logic       event_sent;

  settings_port #(
    .SETTINGS_WIDTH (29)
  ) u_settings_core (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .request      (core_request),
    .transfer     (core_transfer),
    .acknowledge  (core_acknowledge),
    .settings     (core_settings),
    .loaded       (core_loaded),
    .increment    ({5'd0, event_sent, 2'd0, core_count_uncorrected, 2'd0, core_count_corrected, 2'd0, core_count_ring}),
    .snapshot     (core_snapshot)
  );

  // time base
  logic        bunch_strobe;
  logic [23:0] trigger_time;
  logic        trigger_new_bunch;
  logic [13:0] bank_coarse [BANKS];

  coarse_counter #(
    .WIDTH (24)
  ) u_coarse_counter_ttc (
    .clk          (hit_clock),
    .rst_n        (hit_reset_n),
    .bunch_strobe (bunch_strobe),
    .count        (trigger_time),
    .new_bunch    (trigger_new_bunch)
  );

  // trigger queue
  logic        trigger_valid;
  logic [48:0] trigger_head;
  logic        trigger_next_valid;
  logic [48:0] trigger_next;
  logic        trigger_pop;
  logic [21:0] now_bunch;

  trigger_queue u_trigger_queue (
    .hit_clk           (hit_clock),
    .hit_rst_n         (hit_reset_n),
    .core_reset_in_hit (core_reset_in_hit),
    .core_stopped      (core_stopped_in_hit),
    .enable            (block_enable),
    .ttc_accept        (ttc_accept),
    .ttc_bunch_reset   (ttc_bunch_reset),
    .ttc_event_reset   (ttc_event_reset),
    .ttc_bunch_strobe  (ttc_bunch_strobe),
    .bunch_strobe      (bunch_strobe),
    .time_count        (trigger_time),
    .new_bunch         (trigger_new_bunch),
    .accepted          (trigger_accepted),
    .dropped           (trigger_dropped),
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_n),
    .hit_reset_in_core (hit_reset_copy[CLEAR_TRIGGER_QUEUE]),
    .trigger_valid     (trigger_valid),
    .trigger           (trigger_head),
    .next_valid        (trigger_next_valid),
    .next_trigger      (trigger_next),
    .trigger_pop       (trigger_pop),
    .now_bunch         (now_bunch)
  );

  // match control
  logic        match_start;
  logic        match_skip;
  logic [13:0] match_window_start;
  logic [9:0]  match_window_width;
  logic [13:0] match_next_start;
  logic [13:0] match_drop_reference;
  logic [13:0] match_now;
  logic [BANKS-1:0] bank_done;
  logic        event_start;
  logic [25:0] event_info;
  logic        derandomizer_ready;

  match_control u_match_control (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .clear              (hit_reset_copy[CLEAR_MATCH_CONTROL]),
    .trigger_valid      (trigger_valid),
    .trigger            (trigger_head),
    .next_valid         (trigger_next_valid),
    .next_trigger       (trigger_next),
    .trigger_pop        (trigger_pop),
    .now_bunch          (now_bunch),
    .latency            (latency),
    .window_offset      (window_offset),
    .window_width       (window_width),
    .start              (match_start),
    .skip               (match_skip),
    .window_start       (match_window_start),
    .window_width_out   (match_window_width),
    .next_start         (match_next_start),
    .drop_reference     (match_drop_reference),
    .now_quarter        (match_now),
    .bank_done          (bank_done),
    .event_start        (event_start),
    .event_info         (event_info),
    .derandomizer_ready (derandomizer_ready)
  );

  // banks
  logic [BANKS-1:0]  bank_out_valid;
  logic [BANKS-1:0]  bank_out_marker;
  logic [31:0]       bank_out_data [BANKS];
  logic [BANKS-1:0]  bank_out_taken;
  logic [BANKS-1:0]  bank_fifo_dropped;
  logic [31:0]       bank_encoder_dropped;
  logic [31:0]       channel_unpaired;
  logic [BANKS-1:0]  bank_ring_dropped;
  logic [BANKS-1:0]  bank_corrected;
  logic [BANKS-1:0]  bank_uncorrected;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [3:0]   hit_valid;
    logic [103:0] hit_data;
    logic [3:0]   hit_taken;
    logic [3:0]   unpaired;
    logic [3:0]   encoder_dropped;
    logic         fifo_dropped;
    logic         word_valid;
    logic [1:0]   word_channel;
    logic [31:0]  word;
    logic         word_taken;
    logic [27:0]  write_pointer;
    logic [27:0]  read_pointer;
    logic         read_enable;
    logic [7:0]   read_address;
    logic [31:0]  read_data;
    logic         ring_dropped;

    coarse_counter #(
      .WIDTH (14)
    ) u_coarse_counter (
      .clk          (hit_clock),
      .rst_n        (hit_reset_n),
      .bunch_strobe (bunch_strobe),
      .count        (bank_coarse[bank]),
      .new_bunch    ()
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_channel
      localparam int CHANNEL = 4 * bank + lane;

      hit_encoder u_hit_encoder (
        .clk        (hit_clock),
        .rst_n      (hit_reset_n),
        .enable     (block_enable & channel_enable[CHANNEL]),
        .tdc_strobe (tdc_strobe[CHANNEL]),
        .tdc_lead   (tdc_lead[CHANNEL]),
        .tdc_fine   (tdc_fine[5*CHANNEL +: 5]),
        .coarse     (bank_coarse[bank]),
        .hit_valid  (hit_valid[lane]),
        .hit        (hit_data[26*lane +: 26]),
        .hit_taken  (hit_taken[lane]),
        .unpaired   (unpaired[lane]),
        .dropped    (encoder_dropped[lane])
      );
    end

    bank_stage #(
      .DEPTH (STAGING_DEPTH)
    ) u_bank_stage (
      .hit_clk           (hit_clock),
      .hit_rst_n         (hit_reset_n),
      .core_reset_in_hit (core_reset_in_hit),
      .core_stopped      (core_stopped_in_hit),
      .hit_valid         (hit_valid),
      .hit_data          (hit_data),
      .hit_taken         (hit_taken),
      .dropped           (fifo_dropped),
      .core_clk          (core_clock),
      .core_rst_n        (core_reset_n),
      .hit_reset_in_core (hit_reset_copy[CLEAR_BANKS+3*bank]),
      .word_valid        (word_valid),
      .word_channel      (word_channel),
      .word              (word),
      .word_taken        (word_taken)
    );

    ring_buffer u_ring_buffer (
      .clk           (core_clock),
      .rst_n         (core_reset_n),
      .clear         (hit_reset_copy[CLEAR_BANKS+3*bank+1]),
      .scan_en       (scan_en),
      .word_valid    (word_valid),
      .word_channel  (word_channel),
      .word          (word),
      .word_taken    (word_taken),
      .write_pointer (write_pointer),
      .read_pointer  (read_pointer),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .dropped       (ring_dropped)
    );

    match_bank #(
      .BANK (bank)
    ) u_match_bank (
      .clk            (core_clock),
      .rst_n          (core_reset_n),
      .clear          (hit_reset_copy[CLEAR_BANKS+3*bank+2]),
      .start          (match_start),
      .skip           (match_skip),
      .window_start   (match_window_start),
      .window_width   (match_window_width),
      .next_start     (match_next_start),
      .drop_reference (match_drop_reference),
      .now_quarter    (match_now),
      .done           (bank_done[bank]),
      .write_pointer  (write_pointer),
      .read_pointer   (read_pointer),
      .read_enable    (read_enable),
      .read_address   (read_address),
      .read_data      (read_data),
      .ring_dropped   (ring_dropped),
      .out_valid      (bank_out_valid[bank]),
      .out_marker     (bank_out_marker[bank]),
      .out_data       (bank_out_data[bank]),
      .out_taken      (bank_out_taken[bank]),
      .corrected      (bank_corrected[bank]),
      .uncorrected    (bank_uncorrected[bank])
    );

    assign bank_fifo_dropped[bank]          = fifo_dropped;
    assign bank_encoder_dropped[4*bank +: 4] = encoder_dropped;
    assign channel_unpaired[4*bank +: 4]     = unpaired;
    assign bank_ring_dropped[bank]          = ring_dropped;
  end

  // derandomizer and formatter
  logic         descriptor_valid;
  logic [76:0]  descriptor;
  logic         descriptor_pop;
  logic         event_read_enable;
  logic [7:0]   event_read_address;
  logic [31:0]  event_read_data;

  derandomizer u_derandomizer (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .hit_reset        (hit_reset_copy[CLEAR_DERANDOMIZER]),
    .scan_en          (scan_en),
    .bank_valid       (bank_out_valid),
    .bank_marker      (bank_out_marker),
    .bank_data        (bank_out_data),
    .bank_taken       (bank_out_taken),
    .event_start      (event_start),
    .event_info       (event_info),
    .ready            (derandomizer_ready),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop),
    .read_enable      (event_read_enable),
    .read_address     (event_read_address),
    .read_data        (event_read_data)
  );

  formatter u_formatter (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop),
    .read_enable      (event_read_enable),
    .read_address     (event_read_address),
    .read_data        (event_read_data),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .event_sent       (event_sent)
  );

  // counter increments
  population_count #(
    .WIDTH (40)
  ) u_count_staging (
    .clk   (hit_clock),
    .rst_n (hit_reset_n),
    .bits  ({bank_encoder_dropped, bank_fifo_dropped}),
    .count (hit_count_staging)
  );

  population_count #(
    .WIDTH (32)
  ) u_count_unpaired (
    .clk   (hit_clock),
    .rst_n (hit_reset_n),
    .bits  (channel_unpaired),
    .count (hit_count_unpaired)
  );

  population_count #(
    .WIDTH (8)
  ) u_count_ring (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .bits  (bank_ring_dropped),
    .count (core_count_ring)
  );

  population_count #(
    .WIDTH (8)
  ) u_count_corrected (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .bits  (bank_corrected),
    .count (core_count_corrected)
  );

  population_count #(
    .WIDTH (8)
  ) u_count_uncorrected (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .bits  (bank_uncorrected),
    .count (core_count_uncorrected)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
