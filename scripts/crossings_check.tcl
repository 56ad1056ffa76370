# Crossings between the fast clocks in capture

source $::env(BLOCK_DIR)/setup.tcl
set results $::env(RESULTS)
set table_file $::env(CROSSINGS_TABLE)
set out $::env(CROSSINGS_OUT)
set section "Crossings left untimed by at-speed capture"
set directions {{hit to core} {clk_hit clk_core} {core to hit} {clk_core clk_hit}}
set path_limit 100000
file mkdir $out

# Group a register by its instance name, with bus indices as [*] and the bit and cell suffix dropped.
# A port stands for itself.
proc register_group {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    set name [file dirname $name]
  }
  regsub {\$.*$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Match a group against a table pattern, in which * stands for any text
proc pattern_matches {pattern group} {
  set expression [string map {\\* .*} [regsub -all {\W} $pattern {\\&}]]
  return [regexp "^${expression}\$" $group]
}

proc literal {cell} {
  if {![regexp {^``([^`]+)``$} $cell -> text]} {
    return ""
  }
  return $text
}

# Read the list table of the crossings section, one row of five cells per crossing
proc read_table {path section} {
  if {![file exists $path]} {
    error "FAIL no table file $path"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle

  # find the section and its list table
  set start [lsearch -exact $lines $section]
  if {$start < 0 || ![string match {---*} [lindex $lines [expr {$start + 1}]]]} {
    error "FAIL $path has no section '$section'"
  }
  set index [expr {$start + 2}]
  while {$index < [llength $lines] && ![string match {.. list-table::*} [lindex $lines $index]]} {
    if {[string match {---*} [lindex $lines [expr {$index + 1}]]]} {
      error "FAIL section '$section' of $path has no list table"
    }
    incr index
  }
  if {$index >= [llength $lines]} {
    error "FAIL section '$section' of $path has no list table"
  }

  # split the table into rows and cells
  set rows {}
  set row {}
  for {incr index} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match { *} $line]} {
      break
    }
    if {[regexp {^\s+:[a-z-]+:} $line]} {
      continue
    }
    if {[regexp {^\s+\* - (.*)$} $line -> text]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list [string trim $text]]
    } elseif {[regexp {^\s+- (.*)$} $line -> text] && [llength $row]} {
      lappend row [string trim $text]
    } elseif {[llength $row]} {
      lset row end "[lindex $row end] [string trim $line]"
    } else {
      error "FAIL unparsed line in the table of $path: $line"
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }

  # check the header and each row after it
  set header {Path {Start registers} {End registers} Direction {Reason it needs no at-speed test}}
  if {[lindex $rows 0] ne $header} {
    error "FAIL the table's header row is '[lindex $rows 0]', not '$header'"
  }
  set table {}
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != 5} {
      error "FAIL table row with [llength $row] cells, 5 expected: $row"
    }
    lassign $row name start end direction reason
    set start [literal $start]
    set end [literal $end]
    if {$start eq "" || $end eq ""} {
      error "FAIL table row '$name' does not give its registers as literals"
    }
    if {$direction ni {{hit to core} {core to hit}}} {
      error "FAIL table row '$name' has direction '$direction'"
    }
    if {$reason eq ""} {
      error "FAIL table row '$name' gives no reason"
    }
    lappend table [list $name $start $end $direction $reason]
  }
  if {![llength $table]} {
    error "FAIL the table in $path has no rows"
  }
  return $table
}

set table [read_table $table_file $section]
puts "Read [llength $table] rows from section '$section' of $table_file"

# Drop a row for the fault run, which must then fail
if {[info exists ::env(CROSSINGS_DROP_ROW)]} {
  set dropped [expr {$::env(CROSSINGS_DROP_ROW) - 1}]
  puts "Deliberately dropped row [expr {$dropped + 1}]: [lindex $table $dropped 0]"
  set table [lreplace $table $dropped $dropped]
}

# Load the routed block at the slow corner with the capture constraints. Only the paths' existence
# matters here, so the parasitics are left out.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners slow
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
set log $out/sdc_capture.log
tee -file $log -quiet [list read_sdc constraints/capture.sdc]
set handle [open $log]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} [read $handle]]
close $handle
if {[llength $unmatched]} {
  error "FAIL constraints/capture.sdc names objects that do not exist:\n[join $unmatched \n]"
}
puts "Loaded 6_final with the capture constraints"

# List every path between the two clocks, by start and end register
set crossings [dict create]
foreach {direction clocks} $directions {
  lassign $clocks from to
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $ends] >= $path_limit} {
    error "FAIL $from to $to reaches the limit of $path_limit endpoints"
  }
  set endpoints [lmap end $ends {get_full_name [$end pin]}]
  set count 0
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports $endpoint]
    }
    set paths [find_timing_paths -from [get_clocks $from] -to $pin -path_delay max \
      -group_path_count $path_limit -endpoint_path_count $path_limit -unique_paths_to_endpoint]
    if {[llength $paths] >= $path_limit} {
      error "FAIL $endpoint reaches the limit of $path_limit paths"
    }
    foreach path $paths {
      set start [register_group [get_property $path startpoint]]
      set end [register_group $pin]
      dict incr crossings [list $direction $start $end]
      incr count
    }
  }
  puts "$from to $to: [llength $endpoints] endpoints, $count paths"
}

# Name each group of paths by its table row
set report [open $out/crossings.txt w]
set failures 0
set used [dict create]
dict for {key paths} $crossings {
  lassign $key direction start end
  set rows {}
  foreach row $table {
    lassign $row name start_pattern end_pattern row_direction
    if {$row_direction eq $direction && [pattern_matches $start_pattern $start]
        && [pattern_matches $end_pattern $end]} {
      lappend rows $name
      dict incr used $name
    }
  }
  set line [format "%-12s %6d  %s -> %s" $direction $paths $start $end]
  if {[llength $rows] == 1} {
    puts "PASS $line: [lindex $rows 0]"
  } elseif {[llength $rows] == 0} {
    puts "FAIL crossing not in the table: $line"
    incr failures
  } else {
    puts "FAIL crossing named by [llength $rows] rows ([join $rows {, }]): $line"
    incr failures
  }
  puts $report "$line"
}
close $report

# A row that names no path is out of date
foreach row $table {
  if {![dict exists $used [lindex $row 0]]} {
    puts "FAIL table row names no crossing: [lindex $row 0]"
    incr failures
  }
}

puts "[dict size $crossings] crossing groups, [llength $table] table rows, $failures failures"
if {$failures} {
  puts "Crossings check FAILED"
  exit 1
}
puts "Crossings check PASSED"
