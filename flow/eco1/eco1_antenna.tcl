# Antenna repair of the routed ECO block
#
# The detailed router moves wires of neighbouring nets too, so base nets that the functional stage holds
# can come out over the antenna ratio, and repair_antennas stops on the first of them (ODB-0373). This
# stage frees each net over the ratio, and nothing else, gives it diodes, routes the changed nets again
# and fills the rows anew. Base cells stay where they are, as the shared antenna repair fixes them.
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_nets.tcl
source flow/eco1/eco1_names.tcl

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_prefix $::env(ECO_PREFIX)
load_stage $eco_input
set ::clock_tree_built 1
read_constraints func
set_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]


# The nets over the ratio, from the router's own antenna report
set report $reports/${eco_output}_before.rpt
set count [check_antennas -report_file $report]
set handle [open $report]
set over {}
foreach line [split [read $handle] \n] {
  if {[regexp {^Net: (.*)$} $line -> name]} {
    lappend over $name
  }
}
close $handle
if {[llength $over] != $count} {
  puts "ERROR: the antenna report names [llength $over] nets where check_antennas counts $count"
  exit 1
}
set freed 0
foreach name $over {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: net $name of the antenna report is not in the block"
    exit 1
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "ECO antennas: $count nets over the ratio, $freed of them held and now freed"

set snapshot [eco_snapshot]
lassign $snapshot known_cells
remove_fillers
set antenna_stage $eco_output
source flow/lib/antenna_repair.tcl

# Name the diodes after the ECO and hand on the list of the ECO's cells and nets
set new_cells [dict create]
foreach name [read_names $::results/${eco_input}_cells.txt] {
  dict set new_cells $name 1
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $known_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    set name [$inst getName]
    if {![string match ${eco_prefix}_* $name]} {
      $inst rename ${eco_prefix}_$name
      set name ${eco_prefix}_$name
    }
    dict set new_cells $name 1
    incr added
  }
}
puts "ECO antennas: $added diodes added"
write_names $::results/${eco_output}_cells.txt [dict keys $new_cells]
write_names $::results/${eco_output}_nets.txt [concat [read_names $::results/${eco_input}_nets.txt] $over]

# A net still over the ratio fails the stage, so that no later stage builds on it
if {$violations > 0} {
  puts "ERROR: $violations nets stay over the antenna ratio"
  exit 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
eco_check_routed
save_stage $eco_output

write_corner_parasitics $eco_output
read_corner_parasitics $eco_output
report_stage $eco_output
save_picture $eco_output
