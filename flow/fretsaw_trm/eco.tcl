# fretsaw_trm timing ECO
source flow/lib/common.tcl
source flow/lib/report.tcl

# Run in rounds, each from the last one's database, since routing the block again moves slack
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $eco_input
set ::clock_tree_built 1
read_constraints func
set_wires
set block [ord::get_db_block]

# Every signal net is routed again below and antenna repair then places its own diodes, so the
# last round's diodes go first: legalizing kept three of them across a fence's edge in run R2's
# second round (DPL-0033)
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "ECO: $diodes antenna diodes removed"

# The last round's repair moved some buffers' loads to others and left them driving diodes alone. With
# the diodes gone their outputs drive nothing, and the router stops on such a pin (DRT-0222, run R3):
# remove each combinational cell whose output net has no load, until none is left
set dead_cells 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set outputs {}
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        lappend outputs $net
        if {$net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
    }
    # Only an output net without loads: the tree's dummy loads have no output net, and stay
    if {[llength $outputs] == 1 && [lindex $outputs 0] ne "NULL" && $loads == 0} {
      set net [lindex $outputs 0]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      incr dead_cells
      set found 1
    }
  }
}
puts "ECO: $dead_cells cells removed that drove nothing"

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

# Note every cell's master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Trim the trees' skew on the extracted wires, then repair slew, capacitance, setup and hold.
# Sign-off found 190 pins over the slew limit and 63 over the capacitance limit on run F6.
trim_clock_skew $eco_skew_target $clock_trim_rounds $clock_trim_buffer 0 ${eco_output}_trim
repair_clock_sink_slew $eco_clock_slew_limit $clock_sink_buffer $clock_macro_buffer ${eco_output}_sink
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_passes
if {[remove_buffer_chains $buffer_chain_length]} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_passes -skip_buffering
}
# Setup repair takes out buffers where that gains time, the long wires' repeaters too, which
# left slew over the limit at the output ports' buffers after placement (run R1): repair again
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_macro_input_hold $sram_master $macro_hold_margin $macro_setup_room $hold_delay_cell 2 0 ${eco_output}_macro_hold
puts "ECO: [sta::max_slew_violation_count] pins over $repair_max_transition ns of slew after the repair"
report_worst_slack -max
report_worst_slack -min

# Let the new cells join the fence they fall in: 13 hold buffers in the hit band found no site
# outside it in run R2 (DPL-0036). Then legalize with every cell that the repair left as it was
# locked, so that only new and resized cells move, and release them.
join_regions
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] unchanged cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free to move"
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  puts "ECO: legalization with unchanged cells locked failed ($message), legalizing every cell"
  detailed_placement
}
global_connect

# Route every signal net again from new global routes. Reading the routed wires back, the router
# stopped on non-orthogonal pin connections (DRT-1010), so no wire is kept.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"
set lone {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    lappend lone [$net getName]
  }
}
if {[llength $lone]} {
  puts "ECO: [llength $lone] nets with a single pin: [lrange $lone 0 9]"
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/${eco_output}_congestion.rpt -verbose

# Repair antennas on the global routes with jumpers and diodes, as the global-route stage does.
# Without it 175 to 229 nets were over the ratio after routing again, against 52 after the
# first routing (runs R2 and R3), and three rounds of diodes left one scan net over.
repair_antennas
global_route -start_incremental
join_regions
detailed_placement
global_connect
global_route -end_incremental

detailed_route -output_drc $reports/${eco_output}_drc.rpt
set antenna_stage $eco_output
source flow/lib/antenna_repair.tcl
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $eco_output
report_stage $eco_output
