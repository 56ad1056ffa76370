include = "signoff/fretsaw_trm_eco1.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/fretsaw_trm_eco1/1_synth.v"
odb = "build/fretsaw_trm_eco1/6_final.odb"
gds = "build/fretsaw_trm_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after global placement"

# The fast clocks keep running through shift, where only the clock controllers' pulse counters see them
[[timing.clock]]
name = ["clk_hit"]
modes = ["shift"]
period_ns = 6.2375
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

# In shift every register behind the functional ports runs on scan_clk, so they take the test ports' budget
[[timing.port]]
name = ["tdc_*", "ttc_*", "link_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Extra benches: registers, counters, TTC inputs, trigger windows, SEC-DED errors injected into the ring buffers'
# SRAM models (and their port B reads counted), a double-bit error pending at an over-age event, a core reset with
# clk_core stopped, and test mode with two capture pulses in each fast domain
[[extra_bench]]
top = "fretsaw_cov_tb"
files = ["build/eco1/tests/coverage/fretsaw_cov_tb.sv"]
plusargs = ["+test=registers", "+test=counters", "+test=ttc", "+test=window +seed=3", "+test=flood", "+test=secded", "+test=core_stop", "+test=secded_kept", "+test=core_reset", "+test=over_age_double"]

[[extra_bench]]
top = "fretsaw_scan_tb"
files = ["build/eco1/tests/coverage/fretsaw_scan_tb.sv"]
plusargs = ["+test=scan"]

# The chain outputs only need a bound in functional operation, where the chain inputs are held low
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# In capture the chain outputs keep the test ports' budget on scan_clk, and the chain inputs are held low
[[timing.port]]
name = ["scan_out*"]
modes = ["capture"]
output_ns = [0.0, 10.0]

# AHB-Lite slave: every transfer completes with zero wait states and OKAY, addresses are word aligned,
# and a transfer is taken on htrans[1] alone, since SEQ and NONSEQ are handled alike
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "every transfer completes with zero wait states and an OKAY response (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "address bits 1:0 are ignored, since only word accesses are defined, and SEQ and NONSEQ transfers are handled alike"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_core.acknowledge", "u_settings_core.loaded", "u_ahb_regs.core_request", "g_bank[*].u_bank_stage.u_fifo.read_*", "g_bank[*].u_bank_stage.u_fifo.write_*", "u_settings_hit.acknowledge", "u_settings_hit.loaded", "u_ahb_regs.hit_request", "u_trigger_queue.time_gray", "u_trigger_queue.u_fifo.read_*", "u_trigger_queue.u_fifo.write_*"]
reason = "Gray-coded FIFO pointers (the top bit is one register that synthesis names after the binary or the Gray pointer) and time base, and the settings and counter request, load and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_register.u_release.stage2", "u_reset_register.u_release.stage1"]
reason = "asynchronous reset pin, asserted directly and released through the hclk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_hit_n"]
to = ["u_reset_hit.u_release.stage2", "u_reset_hit.u_release.stage1", "u_reset_hit_to_core.u_foreign.stage1", "u_reset_hit_to_register.u_foreign.stage1"]
reason = "asynchronous reset pin, released through the clk_hit reset synchronizer and carried to the other domains through reset bridges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.u_release.stage2", "u_reset_core.u_release.stage1", "u_reset_core_to_hit.u_foreign.stage1", "u_reset_core_to_register.u_foreign.stage1"]
reason = "asynchronous reset pin, released through the clk_core reset synchronizer and carried to the other domains through reset bridges"

[[crossing]]
scheme = "reset"
from = ["u_reset_stop.core_stopped"]
reason = "the FIFO read sides' stop flag, which clears only the write side's synchronizer chains while a reset of clk_hit holds the exported pointers"

[[crossing]]
scheme = "reset"
from = ["u_occ_core.gate_done", "u_occ_hit.gate_done"]
modes = ["shift", "capture"]
reason = "each clock controller's pulse-done flag, which reaches only its scan_clk synchronizer chain"

[[crossing]]
scheme = "qualified"
from = ["u_settings_hit.snapshot", "u_settings_core.snapshot"]
to = ["u_ahb_regs.hit_counters", "u_ahb_regs.core_counters"]
reason = "counter snapshots, held while the request and acknowledge handshake passes its synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.hit_transfer", "u_ahb_regs.core_transfer"]
to = ["block_enable", "u_settings_hit.settings", "u_settings_core.settings"]
reason = "settings words, held while the request and acknowledge handshake passes its synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_trigger_queue.u_fifo.storage", "g_bank[*].u_bank_stage.u_fifo.storage"]
to = ["u_trigger_queue.u_fifo.head_entry", "u_trigger_queue.u_fifo.following_entry", "g_bank[*].u_bank_stage.word", "g_bank[*].u_bank_stage.word_channel"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them"

[[crossing]]
scheme = "other"
to = ["scan_out"]
from = ["*"]
reason = "scan chain tails (whichever register the placement-ordered stitching puts last in each chain) to the scan outputs, which the tester reads on scan_clk in shift; the outputs are not used in functional operation or during the capture pulses"


# The ECO starts from release 1.0's routed block and leaves every base cell in place
[frozen]
start = "build/fretsaw_trm/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb_regs.chip_id*", "u_ahb_regs.core_transfer[29]*", "u_ahb_regs.core_transfer[30]*", "u_ahb_regs.core_transfer[31]*", "u_ahb_regs.core_transfer[32]*", "u_ahb_regs.core_transfer[33]*", "u_ahb_regs.core_transfer[34]*", "u_settings_core.settings[29]*", "u_settings_core.settings[30]*", "u_settings_core.settings[31]*", "u_settings_core.settings[32]*", "u_settings_core.settings[33]*", "u_settings_core.settings[34]*", "u_ahb_regs.hit_seen_running*", "u_ahb_regs.core_seen_running*", "u_settings_hit.settle*", "u_settings_core.settle*", "u_match_control.now_quarter*", "u_ahb_regs.run_stage*"]
reason = "the ECO's 38 new registers, which join the clock trees of hclk, clk_hit and clk_core as new sinks"

# The ECO's own targets (fretsaw-TRM plan, section First ECO): no base cell moves, and the change stays
# within the patch plus the margin derived there
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 467

[[goal]]
figure = "nets_rerouted"
max = 1236

# The committed abstract and timing models of the ECO block equal the ones that make eco1-views writes
[[rebuilt]]
committed = "views/eco1/fretsaw_trm.lef"
built = "build/fretsaw_trm_eco1/views/fretsaw_trm.lef"

[[rebuilt]]
committed = "views/eco1/fretsaw_trm_*.lib"
built = "build/fretsaw_trm_eco1/views/fretsaw_trm_*.lib"
