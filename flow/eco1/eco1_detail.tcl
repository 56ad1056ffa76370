# Functional ECO, detailed route: route the nets that the functional stage left unrouted while every
# other net is held as a special net (flow/eco1/eco1_hold.py), so that the router cannot move it.
# Where the held nets leave a violation that the router cannot mend, the held nets that the violation
# names, or for a violation that names none the held nets whose wires lie round it, are released, regular
# again with their wires and new guides, and the router runs again, round by
# round, each round in a session of its own (ECO_ROUND), since a router that ran in the session keeps
# the nets it read: a second round in one session took a released net for held and stopped (DRT-0218).
# The last session (ECO_ROUND=final) makes the nets still held regular again with their wires unchanged;
# antenna repair, fill and the stage's reports follow, as they followed the route in the functional
# stage before.
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_nets.tcl
source flow/eco1/eco1_names.tcl
source flow/eco1/eco1_guides.tcl

set eco_input $::env(ECO_INPUT)
set eco_names $::env(ECO_NAMES)
set eco_output $::env(ECO_OUTPUT)
set eco_prefix $::env(ECO_PREFIX)
set eco_round $::env(ECO_ROUND)
# Router iterations of a round that may release held nets
set held_iterations 8
load_stage $eco_input
set ::clock_tree_built 1
read_constraints func
set_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set new_cells [dict create]
foreach name [read_names $::results/${eco_names}_cells.txt] {
  dict set new_cells $name 1
}
set held [dict create]
foreach name [read_names $::results/${eco_input}_held.txt] {
  if {$name ne ""} {
    dict set held $name 1
  }
}
# Each held net's own wire, detached from it and kept in the block while it is held
set held_wires [dict create]
foreach line [read_names $::results/$::env(ECO_WIRES).txt] {
  # Split at the space, not as a Tcl list, which would take the names' bracket escapes
  if {![regexp {^(\S+) (\d+)$} $line -> name id]} {
    error "ECO detail: unparsed line of the held wires: $line"
  }
  dict set held_wires $name $id
}
puts "ECO detail: [dict size $held] nets held"
# Guides for a held net that is released, from the copy of its wire: the global-route cells of each of
# its shapes and one cell round them, on the shape's layer or, for a via, its two layers, and the cells of
# each pin on Metal1, where the router, which computes the pins' access afresh, may find any access point.
# Tighter than the pins' box, they keep the router's guide-tile workers small. Each guide is
# {layer via_layer x0 y0 x1 y1 to_term}.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set grid_step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set grid_step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set grid_origin_x [lindex $grid_x 0]
set grid_origin_y [lindex $grid_y 0]
set die [$block getDieArea]

# The global-route cells that cover a box, with a margin of cells round them, inside the die
proc grid_box {x0 y0 x1 y1 margin} {
  set sx $::grid_step_x
  set sy $::grid_step_y
  set ox $::grid_origin_x
  set oy $::grid_origin_y
  return [list [expr {max([$::die xMin], $ox + (($x0 - $ox) / $sx - $margin) * $sx)}] \
    [expr {max([$::die yMin], $oy + (($y0 - $oy) / $sy - $margin) * $sy)}] \
    [expr {min([$::die xMax], $ox + (($x1 - 1 - $ox) / $sx + 1 + $margin) * $sx)}] \
    [expr {min([$::die yMax], $oy + (($y1 - 1 - $oy) / $sy + 1 + $margin) * $sy)}]]
}

proc wire_guides {net} {
  set guides {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [grid_box [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 1]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend guides [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$box 0]
      } else {
        set layer [[$sbox getTechLayer] getName]
        lappend guides [list $layer $layer {*}$box 0]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    lappend guides [list Metal1 Metal2 {*}[grid_box [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] 0] 1]
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    set box [grid_box [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] 0]
    foreach layer [eco1_layers Metal1 TopMetal1] {
      lappend guides [list [$layer getName] [$layer getName] {*}$box 1]
    }
  }
  return [lsort -unique $guides]
}

proc apply_guides {net guides} {
  set tech [[ord::get_db] getTech]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 term
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set new [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0]
    $new setIsConnectedToTerm $term
  }
}

# Make a held net regular again: give it guides over its wire and pins, so that the router may move it
# there, drop the copy of its wire, and attach its own wire again
proc release {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "ECO detail: held net $name is not a special net of the block"
  }
  apply_guides $net [wire_guides $net]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [odb::dbWire_getWire $::block [dict get $::held_wires $name]]
  if {[$wire getNet] ne "NULL"} {
    error "ECO detail: the kept wire of held net $name is attached to [[$wire getNet] getName]"
  }
  $wire attach $net
}

# Clear the pin access of every cell, so that the router computes all of it again. The patch's cells
# have none yet, the base cells keep the base route's, and a round writes back none for the pins of held
# nets: with held nets in the block the router's write-back of access points stopped on the first mix
# (a segmentation fault in dbITerm::setAccessPoint), and a round on the second found a released net's
# pins outside its guides (DRT-0218).
proc clear_pin_access {} {
  set masters [dict create]
  set indices [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    dict set indices [$inst getPinAccessIdx] 1
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach index [dict keys $indices] {
          if {$index >= 0} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
  set points [$::block getAccessPoints]
  foreach point $points {
    odb::dbAccessPoint_destroy $point
  }
  puts "ECO detail: pin access of [dict size $masters] masters cleared, [llength $points] access points removed"
}

# The violations of a router report, each as {nets x0 y0 x1 y1 layer} with its box in database units.
# The report names a net as the block does, brackets escaped. A violation without a box is an error,
# since the rounds release held nets by where a violation lies.
proc report_violations {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set units [$::block getDbUnitsPerMicron]
  set violations {}
  foreach part [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $part] {
      lappend nets $name
    }
    set number {(-?[0-9.]+)}
    if {![regexp "bbox = \\(\\s*$number,\\s*$number\\s*\\)\\s*-\\s*\\(\\s*$number,\\s*$number\\s*\\)\\s*on Layer (\\S+)" \
        $part -> x0 y0 x1 y1 layer]} {
      error "ECO detail: a violation of $file has no box: [string trim $part]"
    }
    lappend violations [list [lsort -unique $nets] [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] $layer]
  }
  return $violations
}

# The routing layers next to a layer and the layer itself
proc near_layers {name} {
  set layers [lmap layer [eco1_layers Metal1 TopMetal2] {$layer getName}]
  set index [lsearch -exact $layers $name]
  if {$index < 0} {
    return [list $name]
  }
  return [lrange $layers [expr {max(0, $index - 1)}] [expr {$index + 1}]]
}

# The held nets with a wire shape within a halo (um) round a violation's box, on its layer or a layer
# next to it. A violation that names no held net, such as a short to a supply strap, is held in place by
# the held wires round it, which the router cannot move.
proc held_near {violations halo_um} {
  set halo [expr {round($halo_um * [$::block getDbUnitsPerMicron])}]
  set boxes {}
  foreach violation $violations {
    lassign $violation nets x0 y0 x1 y1 layer
    lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] \
      [near_layers $layer]]
  }
  set found {}
  dict for {name value} $::held {
    set net [$::block findNet $name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$sbox getTechLayer] getName]]
        }
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1 layers
          if {[$sbox xMax] < $bx0 || [$sbox xMin] > $bx1 || [$sbox yMax] < $by0 || [$sbox yMin] > $by1} {
            continue
          }
          foreach layer $shape_layers {
            if {$layer in $layers} {
              lappend found $name
              break
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The nets released by the rounds before
set released {}
if {[file exists $::results/${eco_input}_released.txt]} {
  set released [lsearch -all -inline -not -exact [read_names $::results/${eco_input}_released.txt] {}]
}

# A round: route, then release the held nets that the violations left name, and, round each violation
# that names no held net (a short to a supply strap, say), the held nets whose wires lie within 0.5 um of
# it, or 1 or 2 um where the nearer ones are all released already. Round the boxes of run E6's five
# shorts over bank 4's SRAM, release 1.0's detailed route has 4 nets within 0.5 um, 20 within 1 um and
# 61 within 2 um, but 366 within one global-route cell (7.2 um). It hands on
# the nets still held, the nets released so far, and its count of violations and of nets released.
# Violations that no release reaches are left to the last session, in which every net is free to move.
if {$eco_round ne "final"} {
  set report $reports/${eco_output}_drc.rpt
  clear_pin_access
  detailed_route -output_drc $report -droute_end_iter $held_iterations
  set violations [report_violations $report]
  set named {}
  set unnamed {}
  foreach violation $violations {
    set held_nets {}
    foreach name [lindex $violation 0] {
      if {[dict exists $held $name]} {
        lappend held_nets $name
      }
    }
    if {[llength $held_nets] > 0} {
      lappend named {*}$held_nets
    } else {
      lappend unnamed $violation
    }
  }
  set near {}
  if {[llength $unnamed] > 0} {
    foreach halo {0.5 1 2} {
      set near [held_near $unnamed $halo]
      if {[llength $near] > 0} {
        puts "ECO detail: [llength $unnamed] violations name no held net; [llength $near] held nets lie within\
          $halo um of them"
        break
      }
    }
  }
  set freed 0
  foreach name [lsort -unique [concat $named $near]] {
    release $name
    dict unset held $name
    lappend released $name
    incr freed
  }
  puts "ECO detail: round $eco_round left [llength $violations] violations ([llength $unnamed] naming no held\
    net), released $freed held nets, [llength $released] in all"
  write_names $::results/${eco_output}_held.txt [dict keys $held]
  write_names $::results/${eco_output}_released.txt $released
  set handle [open $::results/${eco_output}_status.txt w]
  puts $handle "[llength $violations] $freed"
  close $handle
  save_stage $eco_output
  exit 0
}

dict for {name value} $held {
  release $name
}
puts "ECO detail: [dict size $held] held nets regular again with their own wires, [llength $released] released"
# The later routes, here and in the stages after, find every pin's access again
clear_pin_access
# Violations left after the last round: the router runs once more with every net free to move
lassign [read_names $::results/${eco_input}_status.txt] status
lassign $status count freed
if {$count != 0} {
  puts "ECO detail: $count violations after the last round, routing again with no net held"
  set report $reports/${eco_output}_drc_free.rpt
  detailed_route -output_drc $report
  set count [llength [report_violations $report]]
  if {$count != 0} {
    puts "ERROR: the detailed route left $count violations"
    exit 1
  }
}
write_names $::results/${eco_output}_released.txt $released

set snapshot [eco_snapshot]
set antenna_stage $eco_output
source flow/lib/antenna_repair.tcl
note_new_cells new_cells $snapshot

# Name every cell that the ECO added after it, registers aside, which keep their RTL names
set renamed 0
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {![string match ${eco_prefix}_* $name] && [$inst getMaster] ne "NULL"
      && ![string match *df* [[$inst getMaster] getName]]} {
    $inst rename ${eco_prefix}_$name
    dict unset new_cells $name
    dict set new_cells ${eco_prefix}_$name 1
    incr renamed
  }
}
puts "Functional ECO: $renamed repair and antenna cells renamed with the prefix $eco_prefix"
write_names $::results/${eco_output}_cells.txt [dict keys $new_cells]
write_names $::results/${eco_output}_nets.txt [concat [read_names $::results/${eco_names}_nets.txt] $released]
filler_placement $fill_cells
global_connect
check_placement -verbose
eco_check_routed
save_stage $eco_output

# Extract the new wires and report
write_corner_parasitics $eco_output
read_corner_parasitics $eco_output
report_stage $eco_output
save_picture $eco_output
