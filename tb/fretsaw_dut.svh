// The block under test, as every fretsaw_trm bench instantiates it
//
// Included inside a bench module, after the bench has declared a signal of each
// port's name: variables for the inputs it drives, wires for the outputs and for
// inputs it ties (wire test_mode = 1'b0;).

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
