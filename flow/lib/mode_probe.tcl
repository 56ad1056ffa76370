# Register slack in one mode, for the routed ECO (routed_eco.tcl), which times func alone
source flow/lib/common.tcl
source flow/lib/report.tcl

# Read the routed block and its extraction in the given mode
set probe_input $::env(PROBE_INPUT)
set mode $::env(MODE)
load_stage $probe_input
set ::clock_tree_built 1
read_constraints $mode
set_wires
set_propagated_clock [all_clocks]
read_corner_parasitics $probe_input
report_worst_slack -max
report_worst_slack -min

# For each register cell outside the clock controllers (SRAMs left out), write the worst slack over both corners of
# its data inputs' setup and hold, and of the paths that it launches (setup and hold), "-" where none is timed
proc worst_of {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "-" : $worst}]
}

set file $::reports/$::env(PROBE_OUTPUT)_$mode.txt
set handle [open $file w]
puts $handle "# register input_setup_ns input_hold_ns launched_setup_ns launched_hold_ns ($mode, [file tail $probe_input])"
set count 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match u_occ_* $name] || ![string match sg13g2_* [get_property $cell ref_name]]} {
    continue
  }
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  puts $handle [format "%s %s %s %s %s" $name [worst_of $inputs slack_max] [worst_of $inputs slack_min] \
    [worst_of $outputs slack_max] [worst_of $outputs slack_min]]
  incr count
}
close $handle
puts "Mode probe: $count registers written to $file"
