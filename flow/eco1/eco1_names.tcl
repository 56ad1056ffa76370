# Lists of names that the ECO's sessions hand on to each other

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

proc write_names {file names} {
  set handle [open $file w]
  puts $handle [join [lsort -unique $names] \n]
  close $handle
}

# New cells from repair count as the ECO's own
proc note_new_cells {new_cells_name snapshot} {
  upvar $new_cells_name new_cells
  lassign $snapshot cells
  foreach inst [$::block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      dict set new_cells [$inst getName] 1
    }
  }
}
