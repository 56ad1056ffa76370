// AHB-Lite master of the fretsaw_trm benches: one transfer at a time
//
// Included inside a bench module that declares bus_clock, the clock of the
// register domain, and drives hsel, haddr, htrans, hwrite and hwdata (hsize and
// hready are the bench's). Each transfer's address phase starts 1 ns after a
// rising bus_clock edge, and a read takes hrdata at the falling edge of its data
// phase.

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
