// A free-running bench clock for the fretsaw_trm benches
//
// FRETSAW_CLOCK(clock, period, phase, running) toggles the variable clock every
// half period from the first edge at phase ns. The period is read at every edge,
// so a plusarg read at time 0 sets it. While running is low the clock rests low.
`ifndef FRETSAW_CLOCK_SVH
`define FRETSAW_CLOCK_SVH

`define FRETSAW_CLOCK(clock, period, phase, running) \
  initial begin \
    #(phase); \
    forever begin \
      #((period) / 2.0); \
      clock = (running) ? ~clock : 1'b0; \
    end \
  end

`endif
