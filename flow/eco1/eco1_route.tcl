# Functional ECO: legalize and repair the patched block, and route its changed nets globally. The
# shift session ends with the repair; the detailed route follows in flow/eco1/eco1_detail.tcl.
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_nets.tcl
source flow/lib/eco_guides.tcl
source flow/eco1/eco1_guides.tcl
source flow/eco1/eco1_names.tcl

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set mode $::env(ECO_MODE)
set eco_prefix $::env(ECO_PREFIX)
# What counts as a detour of the ECO's global route: guides longer than twice the pins' half perimeter
# and 100 um (flow/eco1/eco1_guides.tcl)
set eco1_detour_factor 2.0
set eco1_detour_allowance 100.0
load_stage $eco_input
set ::clock_tree_built 1
read_constraints $mode
set_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The new cells and the changed nets, as the patch or the session before wrote them
set new_cells [dict create]
foreach name [read_names $::results/${eco_input}_cells.txt] {
  dict set new_cells $name 1
}
set patch_nets [read_names $::results/${eco_input}_nets.txt]
puts "Functional ECO ($mode): [dict size $new_cells] new cells, [llength $patch_nets] nets of the patch"

# Nothing of the base may change but the nets that the patch touched. A base cell that only loads such
# a net stays free, since the resizer buffers a net only ahead of loads that it may touch; any base
# cell that a repair resizes gets its own master back after it.
proc hold_base {new_cells nets} {
  set held_nets [dict create]
  foreach name $nets {
    dict set held_nets $name 1
  }
  set cells 0
  set free 0
  foreach inst [$::block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    set load_only 0
    set drives 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $held_nets [$net getName]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set drives 1
      } elseif {[$iterm isInputSignal]} {
        set load_only 1
      }
    }
    if {$load_only && !$drives} {
      incr free
    } else {
      set_dont_touch [sta::find_instance [$inst getName]]
      incr cells
    }
  }
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $held_nets [$net getName]]} {
      set_dont_touch [sta::find_net [$net getName]]
      incr count
    }
  }
  puts "Functional ECO: $cells base cells and $count nets held, $free base cells that only load the patch's nets free"
}

# Give every base cell that a repair resized its own master back
proc restore_base_masters {snapshot new_cells} {
  lassign $snapshot cells
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name] || ![dict exists $cells $name]} {
      continue
    }
    set master [lindex [dict get $cells $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "Functional ECO: $restored base cells resized by the repair given their own master back"
}

# Legalize the new cells with every base cell locked. A failure stops the stage: moving a base cell
# would break the frozen placement.
proc legalize_new {new_cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set worst 0
  dict for {name location} $before {
    set inst [$::block findInst $name]
    lassign $location x y
    lassign [$inst getLocation] nx ny
    set worst [expr {max($worst, abs($nx - $x) + abs($ny - $y))}]
  }
  puts [format "Functional ECO: new cells legalized, the furthest moved %.1f um" [ord::dbu_to_microns $worst]]
}

remove_fillers
join_regions
legalize_new $new_cells

# Repair on placement estimates, base cells and untouched nets held. The first session (shift) takes
# the scan links' hold, which only shift times; the second (func) the new logic's slew, capacitance,
# setup and hold.
set_repair_wires
estimate_parasitics -placement
dict for {corner scale} $parasitic_scale {
  read_spef -corner $corner $::env(ECO_BASE)_$corner.spef
}
set snapshot [eco_snapshot]
hold_base $new_cells $patch_nets
# A base net whose own loads the resizer may not touch stops repair_design (RSZ-3006): the patch gives
# such nets one new load at most, and sign-off's electrical check judges what is left
if {$mode eq "func" && [catch {repair_design} message]} {
  puts "Functional ECO: repair_design stopped: $message"
}
# A pin swap, a clone or a removed buffer would change a base cell's held connections, which the
# resizer stops on (ODB-0372) once the patch leaves base gates free on new nets
set keep_base {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes {*}$keep_base
repair_timing -hold -hold_margin [expr {$mode eq "shift" ? $eco_shift_hold_margin : $eco_hold_margin}] {*}$keep_base
note_new_cells new_cells $snapshot
restore_base_masters $snapshot $new_cells
set repaired [eco_changed_nets $snapshot]
puts "Functional ECO: repair changed [llength $repaired] nets"
foreach net $repaired {
  lappend patch_nets [$net getName]
}
legalize_new $new_cells
report_worst_slack -max
report_worst_slack -min

# Hand the new cells and the changed nets on to the next session
write_names $::results/${eco_output}_cells.txt [dict keys $new_cells]
write_names $::results/${eco_output}_nets.txt $patch_nets

if {$mode eq "shift"} {
  global_connect
  save_stage $eco_output
  exit 0
}

# Route the changed nets globally alone. Every other net keeps its wires and gets its own guides back
# after the global route; the detail stage holds those nets while it routes (flow/eco1/eco1_detail.tcl).
set changed {}
foreach name [lsort -unique $patch_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend changed $net
  }
}
set skip [dict create]
foreach net $changed {
  dict set skip [$net getName] 1
}
set kept [eco_save_guides $skip]
foreach net [$block getNets] {
  $net clearGuides
}
global_connect
eco_unroute $changed
puts "Functional ECO: [llength $changed] nets to route"
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/${eco_output}_congestion.rpt
eco_restore_guides $kept
# The global route routes the held base nets too, and where they fill the cells a changed net goes round
# them: such a net takes its pins' box instead
eco1_direct_guides $changed Metal2 TopMetal1 $eco1_detour_factor $eco1_detour_allowance
save_stage $eco_output
