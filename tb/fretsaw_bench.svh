// Sign-off bench clocks and verdict
`include "tb/fretsaw_clock.svh"

  // clocks at the design's periods
  real hit_period = 6.2375;
  real core_period = 7.2727;
  real hclk_period = 20.0;
  real scan_period = 40.0;

  // clk_core and hclk stop while these are low
  bit core_running = 1'b1;
  bit hclk_running = 1'b1;

  initial
    void'($value$plusargs("period_ns=%f", hit_period));

  `FRETSAW_CLOCK(clk_hit, hit_period, 1.3, 1'b1)
  `FRETSAW_CLOCK(clk_core, core_period, 2.1, core_running)
  `FRETSAW_CLOCK(hclk, hclk_period, 0.7, hclk_running)
  `FRETSAW_CLOCK(scan_clk, scan_period, 3.3, 1'b1)

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0.1f ns)", message, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // The caller ends the run with a $finish of its own. Under Verilator a $finish inside a task lets a
  // calling loop run on.
  task automatic print_verdict();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
  endtask
