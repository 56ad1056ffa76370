// Block under test

  // Outputs, and the inputs that every bench starts at rest. The bench declares the other inputs
  // before this file, as variables where it drives them and as wires where it ties them.
  logic [31:0]  tdc_strobe = '0;
  logic [31:0]  tdc_lead = '0;
  logic [159:0] tdc_fine = '0;
  logic [31:0]  link_data;
  logic         link_valid;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  fretsaw_trm dut (
    .clk_hit          (clk_hit),
    .tdc_strobe       (tdc_strobe),
    .tdc_lead         (tdc_lead),
    .tdc_fine         (tdc_fine),
    .ttc_accept       (ttc_accept),
    .ttc_bunch_reset  (ttc_bunch_reset),
    .ttc_event_reset  (ttc_event_reset),
    .ttc_bunch_strobe (ttc_bunch_strobe),
    .clk_core         (clk_core),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rst_hit_n        (rst_hit_n),
    .rst_core_n       (rst_core_n)
  );
