// Bench clock macro
`ifndef FRETSAW_CLOCK_SVH
`define FRETSAW_CLOCK_SVH

// Declares the clock and toggles it every half period from its first edge at phase ns. The period is
// read at every edge, so a plusarg read at time 0 still sets it. The clock rests low while running is low.
`define FRETSAW_CLOCK(clock, period, phase, running) \
  logic clock = 1'b0; \
  initial begin \
    #(phase); \
    forever begin \
      #((period) / 2.0); \
      clock = (running) ? ~clock : 1'b0; \
    end \
  end

`endif
