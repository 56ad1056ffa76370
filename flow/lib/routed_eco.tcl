# ECO on the routed block for the last setup misses: delay the clock of each register that still
# misses setup in its own clock by buffers on its clock pin alone, advance the clock of the
# register that launches a path still missing by one tree level, then size and buffer on the
# extracted wires. Only the changed nets are routed again; every other wire and global-route guide
# is kept.
#
# Cause (run R9's second ECO round): two endpoints missed setup in func and capture, the age check
# u_match_control.over_age (-0.203 ns, 29 cells of a three-operand 24-bit subtraction and compare)
# and g_bank[4].u_match_bank.out_data[20] (-0.121 ns, the read path in the box under g_bank[4]'s
# SRAM). The round's last repair timed its global routes; on the extracted wires the read path runs
# through single-strength cells with up to 0.59 ns of slew (an sg13g2_nand4_1, 0.65 ns), which
# sizing on those wires can take. Useful skew alone cannot close both within the clock's 0.5 ns skew
# target: a trial outside make that put three buffers on over_age's clock pin read +0.082 ns there
# but, at about 0.1 ns a buffer from 2.617 ns, moved the pin some 0.15 ns past clk_core's latest
# (2.770 ns), and the skew to about 0.58 ns. The ECO's own useful-skew step judged hold
# room with the slow corner's buffer delay and skipped both; here each buffer is judged by the delay
# that it adds at the clock pin, the slow corner's for setup and skew and the fast corner's for hold,
# read before and after it goes in.
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_nets.tcl
source flow/lib/eco_guides.tcl

# Sizing and useful skew aim at this setup slack, and keep this hold slack
set routed_setup_target 0.05
set routed_hold_margin 0.1
# A buffer goes on a failing register's clock pin while its setup slack is under the target, the
# paths that it launches keep the target, its inputs keep the hold margin in every mode, and its
# clock pin stays this guard inside the clock's skew and insertion targets (the specification's
# clock targets, as scripts/clock_report.tcl checks them), measured from the clock's earliest pin.
# The first buffer is taken at the delays below, each further one at the delay that the last one
# added at the clock pin; a trial on run R9's finished block read about 0.095 ns per sg13g2_buf_2
# at the slow corner, and a first run of this stage 0.110 to 0.114 ns.
#
# Each buffer is placed by the stage itself, in the nearest free row gap within reach of its
# register, and timed there before the next step. The rows around g_bank[4]'s matcher, in the box
# under its SRAM, keep gaps of 0.48 to 1.92 um (read from run R10's fillers before the stage), so
# that the legalizer put run R10's sg13g2_buf_4 buffers 7 to 75 um from their registers; the
# router then took up to 84 fF of wire for a 53 um net (queue_entry[36], whose clock pin came
# 0.27 ns later where the stage had judged 0.138 ns before legalization, and clk_core's skew to
# 0.5918 ns against 0.5 ns). The largest of these buffers that fits a gap within reach goes in;
# a register with no gap within reach gets none.
set skew_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set skew_buffer_reach 12.0
set skew_max_buffers 4
set skew_buffer_slow 0.12
set skew_buffer_fast 0.08
set skew_clock_targets {clk_hit {2.7 0.5} clk_core {3.5 0.5}}
set skew_clock_guard 0.05

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $eco_input
set ::clock_tree_built 1
read_constraints func
set_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Shift and capture time each register in runs of their own (mode_probe.tcl): read their slack
proc read_probe {mode} {
  set file $::reports/${::eco_output}_probe_$mode.txt
  set handle [open $file]
  set probe [dict create]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 5} {
      error "$file: line not understood: $line"
    }
    dict set probe [lindex $line 0] [lrange $line 1 4]
  }
  close $handle
  if {[dict size $probe] == 0} {
    error "$file lists no register"
  }
  puts "Routed ECO: [dict size $probe] registers read from $file"
  return $probe
}
set probes [dict create shift [read_probe shift] capture [read_probe capture]]

# Read the routed wires for each corner. New nets are estimated from placement with the repair's
# scaled wire capacitance and slew bound, as in the ECO rounds.
remove_fillers
set_repair_wires
estimate_parasitics -placement
read_corner_parasitics $eco_input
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

# Earliest clock pin of a clock outside the clock controllers, as the clock check measures skew
proc earliest_arrival {clock} {
  set earliest 1e9
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match u_occ_* [get_full_name $pin]]} {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $earliest
}

# Nearest free place for a cell of the given master within reach (um) of a point: a gap in a
# standard-cell row that no placed cell, hard placement blockage or fence of another group covers,
# on the row's site grid. A cell of a fence's group stays inside that fence. Returns
# {x y orient distance} in database units, or an empty list.
proc free_place {master x y reach group} {
  set dbu [ord::microns_to_dbu $reach]
  set width [$master getWidth]
  set x0 [expr {$x - $dbu}]
  set x1 [expr {$x + $dbu}]
  set y0 [expr {$y - $dbu}]
  set y1 [expr {$y + $dbu}]
  set taken {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set inside {}
  foreach region [$::block getRegions] {
    set member [expr {$group ne "NULL" && [lsearch -exact [lmap g [$region getGroups] {$g getName}] [$group getName]] >= 0}]
    foreach box [$region getBoundaries] {
      set fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$member} {
        lappend inside $fence
      } elseif {[llength [$region getGroups]]} {
        lappend taken $fence
      }
    }
  }
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set ry [$box yMin]
    set rtop [$box yMax]
    if {$rtop <= $y0 || $ry >= $y1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    # Free spans of the row: its extent less every cell and fence that overlaps it
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach t $taken {
      lassign $t tx0 ty0 tx1 ty1
      if {$ty1 <= $ry || $ty0 >= $rtop} {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span a b
        if {$tx1 <= $a || $tx0 >= $b} {
          lappend next $span
          continue
        }
        if {$tx0 > $a} {
          lappend next [list $a $tx0]
        }
        if {$tx1 < $b} {
          lappend next [list $tx1 $b]
        }
      }
      set spans $next
    }
    foreach span $spans {
      lassign $span a b
      # First and last site-aligned positions in the span
      set first [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($b - $width - $origin) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set want [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
      set px [expr {min(max($want, $first), $last)}]
      if {[llength $inside]} {
        set ok 0
        foreach f $inside {
          lassign $f fx0 fy0 fx1 fy1
          if {$px >= $fx0 && $px + $width <= $fx1 && $ry >= $fy0 && $rtop <= $fy1} {
            set ok 1
          }
        }
        if {!$ok} {
          continue
        }
      }
      set distance [expr {abs($px + $width / 2 - $x) + abs(($ry + $rtop) / 2 - $y)}]
      if {$distance <= $dbu && ([llength $best] == 0 || $distance < [lindex $best 3])} {
        set best [list $px $ry [$row getOrient] $distance]
      }
    }
  }
  return $best
}

# Choose the largest skew buffer that has a free place within reach of a clock pin
proc skew_place {clock_pin masters reach} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set place [free_place $master $x $y $reach [$inst getGroup]]
    if {[llength $place]} {
      return [list $name {*}$place]
    }
  }
  return {}
}

# Put a new buffer at its chosen place, join its register's fence group, and estimate the two nets
# that it touches again there
proc place_skew_buffer {buffer place group} {
  lassign $place master x y orient
  set inst [sta::sta_to_db_inst [get_cells $buffer]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach pin [list $buffer/A $buffer/X] {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $pin]]
  }
  sta::delays_invalid
}

set snapshot [eco_snapshot]

# Note every net's global-route guides and take them out of the database; the unchanged nets get
# their own guides back before routing.
set kept [eco_save_guides [dict create]]
foreach net [$block getNets] {
  $net clearGuides
}

# Failing endpoints in the clocks' own groups, names taken at once since a netlist change frees
# the paths found
set endpoints {}
foreach clock {clk_core clk_hit} {
  lassign [dict get $skew_clock_targets $clock] insertion skew
  set bound($clock) [expr {min([earliest_arrival $clock] + $skew, $insertion) - $skew_clock_guard}]
  puts [format "Routed ECO: %s clock pins may move up to %.3f ns" $clock $bound($clock)]
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $routed_setup_target -corner slow] {
    lappend endpoints [list $clock [get_full_name [get_property $path endpoint]]]
  }
}
puts "Routed ECO: [llength $endpoints] endpoints under $routed_setup_target ns of setup slack"

set count 0
set skewed 0
set skew_cells {}
set skew_registers {}
set done [dict create]
set summary {}
foreach entry $endpoints {
  lassign $entry clock endpoint
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    puts "Routed ECO: $endpoint is a port, left"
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
  set placed {}
  set reason "setup met"
  while {1} {
    set setup [worst_of $inputs slack_max]
    if {$setup >= $routed_setup_target} {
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
        error "Routed ECO: $name is missing from the $mode probe"
      }
      lassign [dict get $probes $mode $name] probe_setup probe_hold probe_launch probe_launch_hold
      if {$probe_launch ne "-"} {
        set launch [expr {min($launch, $probe_launch - $added_slow)}]
      }
      if {$probe_hold ne "-"} {
        set hold [expr {min($hold, $probe_hold - $added_fast)}]
      }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$launch - $slow_step < $routed_setup_target} {
      set reason [format "launched paths' setup %.3f ns" $launch]
      break
    }
    if {$hold - $fast_step < $routed_hold_margin} {
      set reason [format "input hold %.3f ns" $hold]
      break
    }
    if {$arrival + $slow_step > $bound($clock)} {
      set reason [format "clock pin at %.3f ns, bound %.3f ns" $arrival $bound($clock)]
      break
    }
    set place [skew_place $clock_pin $skew_buffers $skew_buffer_reach]
    if {![llength $place]} {
      set reason "no free place within $skew_buffer_reach um"
      break
    }
    set early [get_property $clock_pin arrival_min_rise]
    incr count
    incr buffers
    insert_buffer -buffer_cell [lindex $place 0] -load_pins [get_pins $clock_name] \
      -buffer_name routed_eco_skew_$count -net_name routed_eco_skew_${count}_net
    set clock_pin [get_pins $clock_name]
    set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
      -filter "direction == output"]]]
    place_skew_buffer $buffer $place [[sta::sta_to_db_inst $cell] getGroup]
    lappend skew_cells $buffer
    lappend placed [format "%s %s %.1f um" $buffer [lindex $place 0] [ord::dbu_to_microns [lindex $place 4]]]
    set slow_step [expr {[get_property $clock_pin arrival_max_rise] - $arrival}]
    set fast_step [expr {[get_property $clock_pin arrival_min_rise] - $early}]
    set added_slow [expr {$added_slow + $slow_step}]
    set added_fast [expr {$added_fast + $fast_step}]
  }
  if {$buffers} {
    incr skewed
    lappend skew_registers $clock $clock_name
  }
  set line [format "%s (%s): setup %.3f -> %.3f ns, %d buffers, %.3f ns slow, %.3f ns fast; stopped: %s%s" \
    $name $clock $start_setup [worst_of $inputs slack_max] $buffers $added_slow $added_fast $reason \
    [expr {[llength $placed] ? "; [join $placed {, }] from the register" : ""}]]
  puts "Routed ECO: $line"
  lappend summary $line
}
puts "Routed ECO: $count buffers on $skewed registers"
# The resizer works here only after a useful-skew buffer has gone in. On R9's block a resize as the
# session's first netlist change stopped OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet, from
# dbInst::swapMaster), with or without a legalization before it; a hold repair ahead of it avoided
# that, but then the resizer built its buffer trees from global routes and stopped (RSZ-0074).
if {$count == 0} {
  error "Routed ECO: no useful-skew buffer went in, and the resizer is not run without one (see above)"
}
set handle [open $::reports/${eco_output}_skew.txt w]
puts $handle [join $summary \n]
close $handle
report_worst_slack -max
report_worst_slack -min

# Advance the launching register of each path that still misses setup by one tree level: its clock
# pin moves from its leaf buffer's output to that buffer's input, where its setup has room for the
# leaf's delay at the slow corner, the paths that it launches keep the hold margin less the leaf's
# delay at the fast corner in every mode, and the pin stays within the clock's skew target. On R9's
# block, over_age's capture pin had one buffer left below the skew bound (-0.030 ns routed, the
# pin 0.06 ns later than estimated), while its launching register u_trigger_queue.now_bunch[2] had
# 4.1 ns of setup on its own input behind a 0.144 ns leaf buffer.
proc advance_launch {target hold_margin probes targets guard} {
  set starts {}
  foreach clock {clk_core clk_hit} {
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {![string match u_occ_* [get_full_name $pin]]} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 20 \
        -endpoint_path_count 1 -slack_max $target -corner slow] {
      lappend starts [list $clock $latest [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  set advanced 0
  set done [dict create]
  foreach entry $starts {
    lassign $entry clock latest start endpoint
    set pin [get_pins -quiet $start]
    if {$pin eq ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock_pin eq "" || [string match u_occ_* $name] || [dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set leaf_net [get_nets -of_objects $clock_pin]
    set leaf_out [get_pins -of_objects $leaf_net -filter "direction == output"]
    set leaf [get_cells -of_objects $leaf_out]
    if {![string match sg13g2_buf_* [get_property $leaf ref_name]]} {
      puts "Routed ECO: $name left, its clock pin is not driven by a buffer"
      continue
    }
    set leaf_in [get_pins -of_objects $leaf -filter "direction == input"]
    set upper_net [get_nets -of_objects $leaf_in]
    set slow [expr {[get_property $clock_pin arrival_max_rise] - [get_property $leaf_in arrival_max_rise]}]
    set fast [expr {[get_property $clock_pin arrival_min_rise] - [get_property $leaf_in arrival_min_rise]}]
    set inputs [data_inputs $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set setup [worst_of $inputs slack_max]
    set hold [worst_of $outputs slack_min]
    foreach mode {shift capture} {
      lassign [dict get $probes $mode $name] probe_setup probe_hold probe_launch probe_launch_hold
      if {$probe_setup ne "-"} {
        set setup [expr {min($setup, $probe_setup)}]
      }
      if {$probe_launch_hold ne "-"} {
        set hold [expr {min($hold, $probe_launch_hold)}]
      }
    }
    set arrival [expr {[get_property $clock_pin arrival_max_rise] - $slow}]
    if {$setup - $slow < $target} {
      puts [format "Routed ECO: %s left, input setup %.3f ns against a %.3f ns advance" $name $setup $slow]
      continue
    }
    if {$hold - $fast < $hold_margin} {
      puts [format "Routed ECO: %s left, launched hold %.3f ns against a %.3f ns advance" $name $hold $fast]
      continue
    }
    if {$latest - $arrival > [lindex [dict get $targets $clock] 1] - $guard} {
      puts [format "Routed ECO: %s left, clock pin at %.3f ns against the latest %.3f ns" $name $arrival $latest]
      continue
    }
    set before [get_property [get_pins $endpoint] slack_max]
    disconnect_pin $leaf_net $clock_pin
    connect_pin $upper_net $clock_pin
    incr advanced
    puts [format "Routed ECO: %s (launching to %s, %.3f ns) moved from leaf %s to its input, %.3f ns earlier at the slow corner, %.3f ns at the fast; input setup %.3f ns, launched hold %.3f ns" \
      $name $endpoint $before [get_full_name $leaf] $slow $fast $setup $hold]
  }
  puts "Routed ECO: $advanced launching registers advanced"
  return $advanced
}

advance_launch $routed_setup_target $routed_hold_margin $probes $skew_clock_targets $skew_clock_guard

# Repair what useful skew left on the extracted wires, where only the new nets are estimated: sizing
# and buffering, registers left as they are, since a register's clock-to-output delay also times
# the scan path that it launches in shift, which this run does not time. No buffer removal, which
# merges nets that would keep the extraction of one piece (run R7), and no pin swaps, whose first
# one stopped OpenROAD on R9's block (signal 11 in the global router's dirty-net note). A trial of
# this order on R9's block, outside make and without the scaled estimate, read +0.054 ns with 3
# cells resized and 3 buffers added.
# The skew buffers keep their size and place through both repairs.
set registers [all_registers -cells]
set_dont_touch $registers
set_dont_touch [get_cells $skew_cells]
repair_timing -setup -setup_margin $routed_setup_target -max_passes $repair_passes -skip_buffer_removal \
  -skip_pin_swap
unset_dont_touch $registers
repair_timing -hold -hold_margin $routed_hold_margin
unset_dont_touch [get_cells $skew_cells]
report_worst_slack -max
report_worst_slack -min

# Legalize the new and resized cells with every other cell locked, and route only the changed nets.
# A global route in a new session routes every net without a wire and writes guides for all: put
# every other net's own guides back, so that the detailed router keeps their wires as they are.
# The skew buffers stand where the stage put them and timed them
join_regions
set held {}
foreach buffer $skew_cells {
  set inst [sta::sta_to_db_inst [get_cells $buffer]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
eco_legalize $snapshot
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
set changed [eco_changed_nets $snapshot]
eco_unroute $changed
puts "Routed ECO: [llength $changed] nets changed"
if {[llength $changed]} {
  foreach net $changed {
    dict unset kept [$net getName]
  }
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  eco_restore_guides $kept
  detailed_route -output_drc $reports/${eco_output}_drc.rpt
  set antenna_stage $eco_output
  source flow/lib/antenna_repair.tcl
}
filler_placement $fill_cells
global_connect
check_placement -verbose
eco_check_routed
save_stage $eco_output

# Report on the new wires
write_corner_parasitics $eco_output
read_corner_parasitics $eco_output
report_stage $eco_output

# Each skewed register's clock pin on the extracted wires, against the clock's skew target from its
# earliest pin and its insertion target. The stage fails past either, and keeps its database
# under another name, so that no later stage takes it.
set late {}
set lines {}
foreach {clock pin_name} $skew_registers {
  lassign [dict get $skew_clock_targets $clock] insertion skew
  set earliest [earliest_arrival $clock]
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  set line [format "%s (%s): clock pin %.4f ns, earliest %.4f ns, skew %.4f ns (target %.1f), insertion target %.1f ns" \
    $pin_name $clock $arrival $earliest [expr {$arrival - $earliest}] $skew $insertion]
  puts "Routed ECO: $line"
  lappend lines $line
  if {$arrival - $earliest > $skew || $arrival > $insertion} {
    lappend late $pin_name
  }
}
set handle [open $::reports/${eco_output}_skew_routed.txt w]
puts $handle [join $lines \n]
close $handle
if {[llength $late]} {
  file rename -force $::results/$eco_output.odb $::results/${eco_output}_late.odb
  error "Routed ECO: [llength $late] skewed clock pins pass their clock's target on the routed wires: $late"
}
