# Clock insertion, skew and utilization check

source flow/lib/common.tcl

set database $::env(CLOCK_DB)
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set limits {clk_hit {2.7 0.5 0} clk_core {3.5 0.5 18}}
set utilization_target 52.0
set utilization_band 2.0

# Load the layout with propagated clocks at the slow corner
read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wires
if {$parasitics ne ""} {
  read_spef -corner slow $parasitics
  puts "Parasitics from $parasitics"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

set failures 0
proc judge {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Print the clock path to one pin, stage by stage, back to the port: wire delay into each cell,
# the cell's own delay, its output slew and the capacitance it drives
proc clock_path_breakdown {pin_name} {
  set rows {}
  set pin [get_pins $pin_name]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set arrival [get_property $pin arrival_max_rise]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      lappend rows [list [get_full_name $port] port $arrival 0.0 0.0 0.0]
      break
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set driver_arrival [get_property $driver arrival_max_rise]
    set input ""
    set input_arrival ""
    set clock_input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    set candidates [expr {$clock_input ne "" ? $clock_input : [get_pins -of_objects $cell -filter "lib_pin_name =~ A*"]}]
    foreach candidate $candidates {
      set candidate_arrival [get_property $candidate arrival_max_rise]
      if {[string is double -strict $candidate_arrival] && ($input eq "" || $candidate_arrival > $input_arrival)} {
        set input $candidate
        set input_arrival $candidate_arrival
      }
    }
    lappend rows [list [get_full_name $cell] [get_property $cell ref_name] [expr {$arrival - $driver_arrival}] \
      [expr {$input eq "" ? 0.0 : $driver_arrival - $input_arrival}] [get_property $driver slew_max] $driver_arrival]
    if {$input eq ""} {
      break
    }
    set pin $input
  }
  puts [format "  %-48s %-18s %8s %8s %8s %8s" stage cell wire cell slew arrival]
  set wire_total 0.0
  set cell_total 0.0
  foreach row [lreverse $rows] {
    lassign $row name master wire delay slew arrival
    puts [format "  %-48s %-18s %8.4f %8.4f %8.4f %8.4f" $name $master $wire $delay $slew $arrival]
    set wire_total [expr {$wire_total + $wire}]
    set cell_total [expr {$cell_total + $delay}]
  }
  puts [format "  %d stages, wire %.4f ns, cells %.4f ns" [llength $rows] $wire_total $cell_total]
}

# Measure each fast clock at every register and SRAM clock pin
foreach {clock limit} $limits {
  lassign $limit insertion_limit skew_limit sram_expected
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $pins] == 0} {
    judge "$clock sinks" 0 "no register clock pin found"
    continue
  }
  set earliest {}
  set latest {}
  set sram_pins 0
  set controller_pins 0
  foreach pin $pins {
    # The clock controllers' own registers run on the undivided clock, ahead of the controller
    if {[string match u_occ_* [get_full_name $pin]]} {
      incr controller_pins
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      judge "$clock arrival" 0 "no arrival at [get_full_name $pin]"
      continue
    }
    if {[string match *u_macro/* [get_full_name $pin]]} {
      incr sram_pins
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%s: %d clock pins behind the controller (%d on SRAMs), insertion %.3f to %.3f ns" $clock \
    [expr {[llength $pins] - $controller_pins}] $sram_pins \
    [lindex $earliest 0] [lindex $latest 0]]
  puts "  $controller_pins clock pins of the clock controllers' own registers left out"
  judge "$clock controller registers" [expr {$controller_pins >= 1 && $controller_pins <= 8}] \
    "$controller_pins left out, 1 to 8 expected"
  puts "  earliest [lindex $earliest 1]"
  puts "  latest   [lindex $latest 1]"
  clock_path_breakdown [lindex $latest 1]
  judge "$clock insertion" [expr {[lindex $latest 0] <= $insertion_limit}] \
    [format "%.4f ns, limit %.1f ns" [lindex $latest 0] $insertion_limit]
  judge "$clock skew" [expr {$skew <= $skew_limit}] [format "%.4f ns, limit %.1f ns" $skew $skew_limit]
  judge "$clock SRAM clock pins" [expr {$sram_pins == $sram_expected}] "$sram_pins measured, $sram_expected expected"
}

# Measure the utilization of the L
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization of the L: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
judge "utilization" [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
  [format "%.1f%%, target %.0f%% within %.0f points" $utilization $utilization_target $utilization_band]

puts "$failures failed"
if {$failures} {
  exit 1
}
