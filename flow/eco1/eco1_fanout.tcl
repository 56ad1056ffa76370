# Fanout repair of the routed ECO block
#
# The functional stage's repair_design stops at the first new net whose loads include a held base pin
# (RSZ-3006, run E5: eco1_net_1, the clear run_n into 82 reset pins of ahb_regs), so such a net keeps
# its single driver. This stage gives every output of the ECO's own cells that drives more loads than the
# library's fanout limit a tree of buffers, each placed at the middle of the loads it takes, routes the
# changed nets alone and repairs their antennas. Base cells stay where they are.
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_nets.tcl
source flow/eco1/eco1_names.tcl
source flow/lib/eco_guides.tcl

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_prefix $::env(ECO_PREFIX)
load_stage $eco_input
set ::clock_tree_built 1
read_constraints func
set_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]


set fanout_limit 8
set fanout_master [[ord::get_db] findMaster sg13g2_buf_4]

# The centre of a pin, as {x y}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {x y payload} into groups of at most limit, halving along the longer side
proc split_loads {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

# Move a load pin to another net. A held base cell is freed for the change and held again after it.
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  if {$held} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$held} {
    $inst setDoNotTouch 1
  }
}

# Build the tree of one net, level by level from the loads up, and return the new cells and nets
proc buffer_net {net limit master prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [pin_centre $iterm] [list $iterm]]
    }
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
  set cells {}
  set nets {}
  while {[llength $loads] > $limit} {
    set inputs {}
    foreach group [split_loads $loads $limit] {
      set index [llength $cells]
      set name ${prefix}_fanout_[$net getId]_$index
      set buffer [odb::dbInst_create $::block $master $name]
      set branch [odb::dbNet_create $::block ${name}_net]
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      foreach item $group {
        move_load [lindex $item 2] $branch
      }
      set input [$buffer findITerm A]
      lappend inputs [list $x $y $input]
      lappend cells $name
      lappend nets [$branch getName]
    }
    set loads $inputs
  }
  foreach item $loads {
    set iterm [lindex $item 2]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  return [list $cells $nets]
}

# Outputs of the ECO's cells over the fanout limit
set new_cells [dict create]
foreach name [read_names $::results/${eco_input}_cells.txt] {
  dict set new_cells $name 1
}
set over {}
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $fanout_limit} {
      puts "ECO fanout: [$net getName] drives $loads loads from $name"
      lappend over $net
    }
  }
}
if {![llength $over]} {
  puts "ECO fanout: no output of the ECO's cells is over the limit of $fanout_limit"
}

# Buffer, then legalize the new buffers with every other cell locked
remove_fillers
set changed {}
set added {}
foreach net $over {
  lassign [buffer_net $net $fanout_limit $fanout_master $eco_prefix] cells nets
  puts "ECO fanout: [$net getName] now drives its loads through [llength $cells] buffers"
  set added [concat $added $cells]
  lappend changed $net
  foreach name $nets {
    lappend changed [$block findNet $name]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets alone, every other net keeping its wires and guides
set skip [dict create]
foreach net $changed {
  dict set skip [$net getName] 1
}
set kept [eco_save_guides $skip]
foreach net [$block getNets] {
  $net clearGuides
}
eco_unroute $changed
puts "ECO fanout: [llength $changed] nets to route"
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/${eco_output}_congestion.rpt
eco_restore_guides $kept
detailed_route -output_drc $reports/${eco_output}_drc.rpt

# Free the nets that routing left over the antenna ratio, as the antenna stage does, and repair them
set report $reports/${eco_output}_antenna_before.rpt
set count [check_antennas -report_file $report]
set handle [open $report]
set antenna_nets {}
foreach line [split [read $handle] \n] {
  if {[regexp {^Net: (.*)$} $line -> name]} {
    lappend antenna_nets $name
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}
close $handle
puts "ECO fanout: $count nets over the antenna ratio after routing"
set snapshot [eco_snapshot]
lassign $snapshot known_cells
set antenna_stage $eco_output
source flow/lib/antenna_repair.tcl

# Name the new cells after the ECO and hand on the lists of its cells and nets
foreach inst [$block getInsts] {
  if {![dict exists $known_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    set name [$inst getName]
    if {![string match ${eco_prefix}_* $name]} {
      $inst rename ${eco_prefix}_$name
    }
    lappend added [$inst getName]
  }
}
foreach name $added {
  dict set new_cells $name 1
}
puts "ECO fanout: [llength $added] cells added"
write_names $::results/${eco_output}_cells.txt [dict keys $new_cells]
write_names $::results/${eco_output}_nets.txt \
  [concat [read_names $::results/${eco_input}_nets.txt] [lmap net $changed {$net getName}] $antenna_nets]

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
