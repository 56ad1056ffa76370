// AHB-Lite bench master

  // One transfer at a time, timed by the bench's bus_clock
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    @(posedge bus_clock);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge bus_clock);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    @(posedge bus_clock);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(posedge bus_clock);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge bus_clock);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge bus_clock);
    value = hrdata;
  endtask
