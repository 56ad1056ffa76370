# Delays of one corner for the OCC simulation

source $::env(BLOCK_DIR)/setup.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set out $::env(SDF_OUT)
if {![info exists ${corner}_libs]} {
  error "No Liberty files are set up for corner $corner"
}
file mkdir $out

# Load this corner alone, so that no delay of the other corner reaches the file
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db $results/6_final.odb
read_spef -corner $corner $results/6_final_$corner.spef
puts "Loaded 6_final with the $corner parasitics"

# Write the delays with only the port drivers and loads set. Case analysis of a mode would not
# change them, and the simulation runs through every mode.
source constraints/electrical.tcl
set sdf $out/$design.sdf
write_sdf -corner $corner -include_typ -no_timestamp -no_version $sdf
puts "Wrote $sdf"

# Read the functional clocks without derates, so that each arrival is the sum of the written delays
set mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# List the arrival at every clock pin of the fast clocks, for the driver to check its sums against
set arrivals $out/clock_arrivals.txt
set handle [open $arrivals w]
puts $handle "corner $corner"
set count 0
foreach clock {clk_hit clk_core} {
  set occ [string map {clk_ u_occ_} $clock]
  set pins [concat [get_pins $occ.u_clock_mux.u_cell/X] [all_registers -clock [get_clocks $clock] -clock_pins]]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    puts $handle [format "%s %s %s %.4f %.4f" $clock [get_full_name $pin] [get_property $cell ref_name] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    incr count
  }
}
close $handle
puts "Wrote $count clock pin arrivals to $arrivals"
