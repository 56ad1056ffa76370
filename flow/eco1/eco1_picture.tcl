# Picture of the ECO's cells on the finished block
source flow/lib/common.tcl
read_db $::results/6_final.odb
set block [ord::get_db_block]

# Frame the new cells, whose names start with the ECO's prefix
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {![llength $xs]} {
  error "no cell named $::env(ECO_PREFIX)_* in the ECO block"
}
set margin [ord::microns_to_dbu 20]
set area [list [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]

# Highlight them, which needs the GUI's selection
select -type Inst -name "$::env(ECO_PREFIX)_*" -highlight 0
save_image -area $area -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::reports/eco1_cells.png
puts "Wrote $::reports/eco1_cells.png"
exit
