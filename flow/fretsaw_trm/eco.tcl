# fretsaw_trm timing ECO
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_nets.tcl

# Run in rounds, each from the last one's database, since routing the block again moves slack
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $eco_input
set ::clock_tree_built 1
read_constraints func
set_wires
set block [ord::get_db_block]

# Note the nets that the shift round unrouted
set shift_changed [eco_unrouted_nets]
puts "ECO: [llength $shift_changed] nets unrouted by the shift round"

# Extract the routed wires
write_corner_parasitics ${eco_output}_before

# Take the fillers out for the repair
remove_fillers

# Read the extracted wires back for each corner, since the extractor annotates one alone, with
# the corner's capacitance scale. Nets that the repair changes are estimated from placement.
# Placement estimates read the new long nets short: in run R2, the worst path's new fanout nets
# carried 1.6 to 1.8 times their estimated capacitance once routed, and the path lost 1.6 ns.
# Estimate with the wire capacitance scaled up, and bound slew for the repair, so that a long
# net gets a driver that its routed wire does not slow by much.
set_repair_wires
estimate_parasitics -placement
read_corner_parasitics ${eco_output}_before
puts "ECO: [sta::max_slew_violation_count] pins over $repair_max_transition ns of slew before the repair"
report_worst_slack -max
report_worst_slack -min

# Note every cell and net before the repair
set snapshot [eco_snapshot]

# Trim the trees' skew on the extracted wires, with a buffer ahead of a leaf taken as 0.37 ns
# (0.365 ns routed in run R5), then repair slew, capacitance, setup and hold.
# Sign-off found 190 pins over the slew limit and 63 over the capacitance limit on run F6.
set_propagated_clock [all_clocks]
set trim_delay 0.37
eco_trim_clock_skew $eco_skew_target $trim_delay $clock_trim_buffer ${eco_output}_trim
repair_clock_sink_slew $eco_clock_slew_limit $clock_sink_buffer $clock_macro_buffer ${eco_output}_sink
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_passes

# The repair's buffer chains stay. Removing them in run R7's first round merged nets that kept
# the extraction of one of their pieces, so no repair saw their load, and an sg13g2_inv_1 of
# u_trigger_queue.event_number[9] came out driving 0.47 pF routed (2.97 ns of slew).

# Setup repair takes out buffers where that gains time, the long wires' repeaters too, which
# left slew over the limit at the output ports' buffers after placement (run R1): repair again
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_macro_input_hold $sram_master $macro_hold_margin $macro_setup_room $hold_delay_cell 2 0 ${eco_output}_macro_hold
puts "ECO: [sta::max_slew_violation_count] pins over $repair_max_transition ns of slew after the repair"
report_worst_slack -max
report_worst_slack -min

# Let the new cells join the fence they fall in: 13 hold buffers in the hit band found no site
# outside it in run R2 (DPL-0036). Then legalize with every unchanged cell locked.
join_regions
eco_legalize $snapshot
global_connect

# Route the changed nets globally, and those that the shift round unrouted, and keep every other
# net's global route. A fresh global route moved slack by up to 0.9 ns in run R5's first round
# (g_bank[4]'s write address, a 153 um net routed at 413 um). The incremental global route
# starts after the repair: started before, it stopped on a removed buffer chain (GRT-0703).
set changed [eco_changed_nets $snapshot]
eco_unroute $changed
set unrouted [eco_unrouted_nets]
puts "ECO: [llength $changed] nets changed, [llength $unrouted] nets to route globally"
write_db $results/${eco_output}_repaired.odb
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
eco_mark_dirty $unrouted
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

# Route every signal net again in detail along its global route. Kept wires stopped the router
# where they reach a pin off the routing grid, an SRAM's or a port's (DRT-1010).
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $rerouted more nets to route in detail"

# Route in detail, then repair antennas on the detailed routes, since repair_antennas takes no
# incremental global route (GRT-0045)
detailed_route -output_drc $reports/${eco_output}_drc.rpt
set antenna_stage $eco_output
source flow/lib/antenna_repair.tcl
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $eco_output

# Report on the new wires
write_corner_parasitics $eco_output
read_corner_parasitics $eco_output
report_stage $eco_output
