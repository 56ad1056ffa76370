# Placement stage
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

load_stage 3_1_global_place
read_constraints func
set_wires

# Buffer the ports and give each group of tie loads a tie cell of its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $test_inputs {
  insert_buffer -net $port -buffer_cell $port_buffer \
    -buffer_name ${port}_input -net_name ${port}_buffered
}
buffer_unbuffered_inputs $port_buffer scan_in*

# Capture each SRAM output at its pin
buffer_macro_outputs $sram_master B_DOUT $macro_output_buffer $sram_halo
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */[join $tie_high /]] 0]

# Repair slew, capacitance and fanout, then let the new buffers join the fence they fall in.
# Lift the case analysis on the test inputs meanwhile, since the repair skips constant nets
# and scan_en reaches every flop.
join_regions
set_repair_wires
estimate_parasitics -placement
unset_case_analysis [get_ports $test_inputs]
repair_design
read_constraints func
set_repair_wires
join_regions
detailed_placement

# Repair setup at the slow corner, in a bounded number of passes
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
if {[remove_buffer_chains $buffer_chain_length]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -skip_buffering
}
join_regions

# Legalise
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies

save_stage 3_place
save_picture 3_place
report_stage 3_place
