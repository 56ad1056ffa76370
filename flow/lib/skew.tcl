# Useful skew on the routed block: delay the clock of each register that still misses setup in its
# own clock by buffers on its clock pin alone, route only the changed nets, and keep every other
# wire and global-route guide.
#
# Cause (run R9's second ECO round): two endpoints missed setup in func and capture, the age check
# u_match_control.over_age (-0.203 ns, 29 cells of a three-operand 24-bit subtraction and compare)
# and g_bank[4].u_match_bank.out_data[20] (-0.121 ns, the read path in the box under g_bank[4]'s
# SRAM). Their registers had 0.602 and 5.284 ns on the paths they launch and 0.230 and 0.220 ns of
# input hold, but the ECO's useful-skew step judges hold room with the slow corner's buffer delay
# and skipped them. Here each buffer is judged by the delay that it adds at the clock pin, the
# slow corner's for setup and the fast corner's for hold, read before and after it goes in.
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_nets.tcl
source flow/lib/eco_guides.tcl

# A buffer goes on a failing register's clock pin while its setup slack is under the target, the
# paths that it launches keep the target, its inputs keep the hold margin in every mode, and its
# clock pin stays within the clock's latest. The first buffer is taken at the delays below, each
# further one at the delay that the last one added at the clock pin; a trial on run R9's finished
# block read about 0.095 ns per sg13g2_buf_2 at the slow corner.
set skew_buffer sg13g2_buf_2
set skew_setup_target 0.05
set skew_hold_margin 0.1
set skew_max_buffers 4
set skew_buffer_slow 0.15
set skew_buffer_fast 0.08

set skew_input $::env(SKEW_INPUT)
set skew_output $::env(SKEW_OUTPUT)
load_stage $skew_input
set ::clock_tree_built 1
read_constraints func
set_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Shift and capture times each register in its own run (skew_probe.tcl): read their slack
proc read_probe {mode} {
  set file $::reports/${::skew_output}_probe_$mode.txt
  set handle [open $file]
  set probe [dict create]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4} {
      error "$file: line not understood: $line"
    }
    dict set probe [lindex $line 0] [lrange $line 1 3]
  }
  close $handle
  if {[dict size $probe] == 0} {
    error "$file lists no register"
  }
  puts "Skew: [dict size $probe] registers read from $file"
  return $probe
}
set probes [dict create shift [read_probe shift] capture [read_probe capture]]

# Read the routed wires for each corner; the new clock nets are estimated from placement
remove_fillers
estimate_parasitics -placement
read_corner_parasitics $skew_input
report_worst_slack -max
report_worst_slack -min

proc worst_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

proc data_inputs {cell} {
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend inputs $pin
    }
  }
  return $inputs
}

# Latest clock pin of each clock outside the clock controllers: no register is delayed past it,
# so that the skew does not grow
proc latest_arrival {clock} {
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match u_occ_* [get_full_name $pin]]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

set snapshot [eco_snapshot]
# Legalize once with every cell locked, which readies the legalizer for the new buffers
eco_legalize $snapshot

# Failing endpoints in the clocks' own groups, names taken at once since a netlist change frees
# the paths found
set endpoints {}
foreach clock {clk_core clk_hit} {
  set latest($clock) [latest_arrival $clock]
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $skew_setup_target -corner slow] {
    lappend endpoints [list $clock [get_full_name [get_property $path endpoint]]]
  }
}
puts "Skew: [llength $endpoints] endpoints under $skew_setup_target ns of setup slack"

set count 0
set registers 0
set done [dict create]
set summary {}
foreach entry $endpoints {
  lassign $entry clock endpoint
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    puts "Skew: $endpoint is a port, left"
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {$clock_pin eq "" || [string match u_occ_* $name] || [dict exists $done $name]} {
    continue
  }
  dict set done $name 1
  set inputs [data_inputs $cell]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock_name [get_full_name $clock_pin]
  set start_setup [worst_of $inputs slack_max]
  set added_slow 0.0
  set added_fast 0.0
  set slow_step $skew_buffer_slow
  set fast_step $skew_buffer_fast
  set buffers 0
  set reason "setup met"
  while {1} {
    set setup [worst_of $inputs slack_max]
    if {$setup >= $skew_setup_target} {
      set reason "setup met"
      break
    }
    if {$buffers == $skew_max_buffers} {
      set reason "$skew_max_buffers buffers"
      break
    }
    # Room in func from the live timing, in shift and capture from the probes less the delay added
    set launch [worst_of $outputs slack_max]
    set hold [worst_of $inputs slack_min]
    foreach mode {shift capture} {
      if {![dict exists $probes $mode $name]} {
        error "Skew: $name is missing from the $mode probe"
      }
      lassign [dict get $probes $mode $name] probe_setup probe_hold probe_launch
      if {$probe_launch ne "-"} {
        set launch [expr {min($launch, $probe_launch - $added_slow)}]
      }
      if {$probe_hold ne "-"} {
        set hold [expr {min($hold, $probe_hold - $added_fast)}]
      }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$launch - $slow_step < $skew_setup_target} {
      set reason [format "launched paths' setup %.3f ns" $launch]
      break
    }
    if {$hold - $fast_step < $skew_hold_margin} {
      set reason [format "input hold %.3f ns" $hold]
      break
    }
    if {$arrival + $slow_step > $latest($clock)} {
      set reason [format "clock pin at %.3f ns, the clock's latest %.3f ns" $arrival $latest($clock)]
      break
    }
    set early [get_property $clock_pin arrival_min_rise]
    incr count
    incr buffers
    insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $clock_name] \
      -buffer_name useful_skew_$count -net_name useful_skew_${count}_net
    set clock_pin [get_pins $clock_name]
    set slow_step [expr {[get_property $clock_pin arrival_max_rise] - $arrival}]
    set fast_step [expr {[get_property $clock_pin arrival_min_rise] - $early}]
    set added_slow [expr {$added_slow + $slow_step}]
    set added_fast [expr {$added_fast + $fast_step}]
  }
  if {$buffers} {
    incr registers
  }
  set line [format "%s (%s): setup %.3f -> %.3f ns, %d buffers, %.3f ns slow, %.3f ns fast; stopped: %s" \
    $name $clock $start_setup [worst_of $inputs slack_max] $buffers $added_slow $added_fast $reason]
  puts "Skew: $line"
  lappend summary $line
}
puts "Skew: $count buffers on $registers registers"
set handle [open $::reports/${skew_output}_registers.txt w]
puts $handle [join $summary \n]
close $handle
report_worst_slack -max
report_worst_slack -min

# Legalize the new buffers with every other cell locked, and route only the changed nets. A global
# route in a new session routes every net without a wire and writes guides for all: put every other
# net's own guides back, so that the detailed router keeps their wires as they are.
join_regions
eco_legalize $snapshot
global_connect
set changed [eco_changed_nets $snapshot]
eco_unroute $changed
puts "Skew: [llength $changed] nets changed"
if {[llength $changed]} {
  set names [dict create]
  foreach net $changed {
    dict set names [$net getName] 1
  }
  set kept [eco_save_guides $names]
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  eco_restore_guides $kept
  detailed_route -output_drc $reports/${skew_output}_drc.rpt
  set antenna_stage $skew_output
  source flow/lib/antenna_repair.tcl
}
filler_placement $fill_cells
global_connect
check_placement -verbose
eco_check_routed
save_stage $skew_output

# Report on the new wires
write_corner_parasitics $skew_output
read_corner_parasitics $skew_output
report_stage $skew_output
