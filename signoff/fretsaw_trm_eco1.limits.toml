# fretsaw-TRM sign-off limits, first ECO on release 1.0 (the block's limits, unchanged)

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.0

# Clocks
[[timing.clock]]
name = ["clk_hit"]
modes = ["func", "capture"]
period_ns = 6.2375
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# TDC macro, timed from clk_hit at the pin because the macro launches both
[[timing.port]]
name = ["tdc_*"]
modes = ["func", "capture"]
input_ns = [0.3, 2.2]
against = "pin"

# TTC decoder
[[timing.port]]
name = ["ttc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.1]

# Link serializer
[[timing.port]]
name = ["link_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# AHB-Lite, on scan_clk in capture
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput
[[goal]]
figure = "bench_cycles_per_trigger"
max = 32

# Outline at RTL freeze: the L whose core holds the frozen design's cells and SRAMs
# (1.305 mm2 + 0.866 mm2, routed block of run R3) at 52% utilization, bounding box
# 1.4:1 with the lower-left quarter notched and the core 10 um inside the die:
# 2,824 x 2,017 um
[[goal]]
figure = "die_area_um2"
max = 5700000
