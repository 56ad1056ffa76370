// Link ready player

  // link_mode 0 keeps link_ready high, 1 holds it low and 2 raises it in ready_chance of 256 cycles.
  // The bench declares ready_chance with its own default.
  int link_mode = 0;

  always @(posedge clk_core) begin
    #1;
    case (link_mode)
      0: link_ready = 1'b1;
      1: link_ready = 1'b0;
      default: link_ready = ($urandom() % 256) < ready_chance;
    endcase
  end
