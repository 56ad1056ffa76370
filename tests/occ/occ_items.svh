// OCC bench items and scan_clk timing

  // times in fs
  localparam time PICOSECOND      = 1_000;
  localparam time NANOSECOND      = 1_000_000;
  localparam time SCAN_PERIOD     = 40_000_000;
  localparam time SCAN_HIGH       = 20_000_000;
  localparam time SCAN_FIRST_RISE = 10_000_000;

  // checker states
  localparam int FUNC  = 0;
  localparam int ENTRY = 1;
  localparam int TEST  = 2;

  // pulse sources
  localparam int NONE = 0;
  localparam int FAST = 1;
  localparam int SCAN = 2;

  // checking state
  integer state         = FUNC;
  logic   sample        = 1'b0;
  integer capture_index = 0;

  // results
  string  item_name;
  string  item_message;
  string  item_phases;
  string  capture_phases;
  integer item_errors = 0;
  integer passed      = 0;
  integer failed      = 0;

  function automatic longint difference(input longint a, input longint b);
    difference = (a > b) ? a - b : b - a;
  endfunction

  function automatic real in_ns(input longint value);
    in_ns = value / 1.0e6;
  endfunction

  function automatic longint negedge_time(input integer edge_index);
    negedge_time = SCAN_FIRST_RISE + SCAN_HIGH + edge_index * SCAN_PERIOD;
  endfunction

  // The bench's now() gives the simulation time in fs.
  task automatic error(input string message);
    if (item_errors == 0) begin
      item_message = message;
    end
    if (item_errors < 4) begin
      $display("ERROR %s at %0.6f ns: %s", item_name, in_ns(now()), message);
    end
    item_errors = item_errors + 1;
  endtask

  task automatic begin_item(input string name);
    item_name    = name;
    item_message = "";
    item_phases  = "";
    item_errors  = 0;
  endtask

  task automatic finish_item;
    if (item_errors == 0) begin
      passed = passed + 1;
      $display("ITEM %s PASS %s", item_name, item_phases);
    end else begin
      failed = failed + 1;
      $display("ITEM %s FAIL %s", item_name, item_message);
    end
  endtask

  // Called at each scan_clk falling edge. The first one in ENTRY starts TEST, and from then on scan_en is
  // sampled there. A fall of the sample opens the next capture item, and a rise closes the capture.
  task automatic sample_scan_en(output logic opened, output logic closed);
    logic previous;

    opened = 1'b0;
    closed = 1'b0;
    if (state == ENTRY) begin
      state  = TEST;
      sample = scan_en;
    end else if (state == TEST) begin
      previous = sample;
      sample   = scan_en;
      if (previous && !sample) begin
        finish_item();
        capture_index = capture_index + 1;
        begin_item($sformatf("capture_%0d", capture_index));
        opened = 1'b1;
      end
      closed = !previous && sample;
    end
  endtask
