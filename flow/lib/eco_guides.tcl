# Global-route guides kept across a global route that should add routes for changed nets alone

# Note the global-route guides of every signal net not named in the dict skip
proc eco_save_guides {skip} {
  set saved [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  puts "ECO: guides of [dict size $saved] nets noted"
  return $saved
}

# Put the noted guides back in place of a new global route's
proc eco_restore_guides {saved} {
  set count 0
  dict for {name guides} $saved {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name, whose guides were noted, is gone"
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested jumper term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set new [odb::dbGuide_create $net $layer $via $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
    incr count
  }
  puts "ECO: guides of $count nets put back"
}
