# Detours of the ECO's global route
#
# The ECO's global route routes every net of the block, the held base nets among them, and then puts the
# base nets' own guides back. Where the base is crowded, the base nets' new routes fill the global-route
# cells, and a patch net between two close cells goes round them: run E3 routed eco1_net_90 1,136 um for
# two pins 128 um apart, and its path missed setup by 3.2 ns. The procedures below find such detours in
# the guides and give the net guides over its own pins' bounding box instead, so that the detailed router
# takes the short way through the crowd and moves what it must.

# The centres of a net's pins, as {x y} in database units
proc eco1_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# The bounding box of a net's pins, {x0 y0 x1 y1} in database units
proc eco1_pin_box {net} {
  set points [eco1_pin_points $net]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Half the perimeter of the pins' bounding box, in um
proc eco1_hpwl {net} {
  lassign [eco1_pin_box $net] x0 y0 x1 y1
  return [expr {double(($x1 - $x0) + ($y1 - $y0)) / [$::block getDbUnitsPerMicron]}]
}

# The length that a net's guides span, in um: each guide counts its long side less its short one, so a
# guide of one global-route cell counts nothing
proc eco1_guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    incr length [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return [expr {double($length) / [$::block getDbUnitsPerMicron]}]
}

# A net detours when its length exceeds twice its pins' half perimeter and the slack allowance
proc eco1_detours {length hpwl factor allowance} {
  return [expr {$length > $factor * $hpwl + $allowance}]
}

# The routing layers from bottom to top
proc eco1_layers {bottom top} {
  set layers {}
  set found 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $bottom} {
      set found 1
    }
    if {$found && [$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
    if {[$layer getName] eq $top} {
      break
    }
  }
  return $layers
}

# Give a net guides over a box, {x0 y0 x1 y1} in database units, one global-route cell wider on each
# side, on every routing layer of the list, with its pins' own cells on Metal1 as the global router gives
# them
proc eco1_box_guides {net box layers} {
  set tech [[ord::get_db] getTech]
  set grid [$::block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]
  set die [$::block getDieArea]
  lassign $box x0 y0 x1 y1
  # The box on the global-route grid, one cell wider all round, inside the die
  set gx0 [expr {max([$die xMin], $origin_x + (($x0 - $origin_x) / $step_x - 1) * $step_x)}]
  set gy0 [expr {max([$die yMin], $origin_y + (($y0 - $origin_y) / $step_y - 1) * $step_y)}]
  set gx1 [expr {min([$die xMax], $origin_x + (($x1 - $origin_x) / $step_x + 2) * $step_x)}]
  set gy1 [expr {min([$die yMax], $origin_y + (($y1 - $origin_y) / $step_y + 2) * $step_y)}]
  set pin_layer [$tech findLayer Metal1]
  $net clearGuides
  foreach point [eco1_pin_points $net] {
    lassign $point x y
    set cx [expr {$origin_x + (($x - $origin_x) / $step_x) * $step_x}]
    set cy [expr {$origin_y + (($y - $origin_y) / $step_y) * $step_y}]
    set cell [odb::Rect]
    $cell init $cx $cy [expr {$cx + $step_x}] [expr {$cy + $step_y}]
    set guide [odb::dbGuide_create $net $pin_layer [lindex $layers 0] $cell 0]
    $guide setIsConnectedToTerm 1
  }
  foreach layer $layers {
    set rect [odb::Rect]
    $rect init $gx0 $gy0 $gx1 $gy1
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
    set rect [odb::Rect]
    $rect init $gx0 $gy0 $gx1 $gy1
    odb::dbGuide_create $net $lower $upper $rect 0
  }
}

# Give each net of the list whose guides detour guides over its pins' bounding box, one global-route cell
# wider on each side, on every routing layer from bottom to top, with the pins' own cells on the layer
# below as the global router gives them. Returns the names of the nets changed.
proc eco1_direct_guides {nets bottom top factor allowance} {
  set layers [eco1_layers $bottom $top]
  set changed {}
  foreach net $nets {
    if {[$net isSpecial] || [llength [eco1_pin_points $net]] < 2} {
      continue
    }
    set hpwl [eco1_hpwl $net]
    set length [eco1_guide_length $net]
    if {![eco1_detours $length $hpwl $factor $allowance]} {
      continue
    }
    eco1_box_guides $net [eco1_pin_box $net] $layers
    puts [format "ECO guides: %s took %.0f um of guides for pins %.0f um apart, now guided over its pins' box" \
      [$net getName] $length $hpwl]
    lappend changed [$net getName]
  }
  puts "ECO guides: [llength $changed] of [llength $nets] routed nets detoured in the global route and now take their pins' box"
  return $changed
}
