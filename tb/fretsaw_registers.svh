// Register addresses

  localparam logic [11:0] CONTROL              = 12'h000;
  localparam logic [11:0] CHANNEL_ENABLE       = 12'h004;
  localparam logic [11:0] LATENCY              = 12'h008;
  localparam logic [11:0] WINDOW_OFFSET        = 12'h00C;
  localparam logic [11:0] WINDOW_WIDTH         = 12'h010;
  localparam logic [11:0] STATUS               = 12'h014;
  localparam logic [11:0] HITS_DROPPED_STAGING = 12'h020;
  localparam logic [11:0] TRAILING_UNPAIRED    = 12'h024;
  localparam logic [11:0] TRIGGERS_ACCEPTED    = 12'h028;
  localparam logic [11:0] TRIGGERS_DROPPED     = 12'h02C;
  localparam logic [11:0] HITS_DROPPED_RING    = 12'h030;
  localparam logic [11:0] SEC_CORRECTED        = 12'h034;
  localparam logic [11:0] SEC_UNCORRECTED      = 12'h038;
  localparam logic [11:0] EVENTS_SENT          = 12'h03C;
