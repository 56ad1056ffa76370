# fretsaw_trm clock trees

# Keep the tree's leaves within the fanout limit of 8, which Liberty sets on clocks too.
# Give each SRAM a leaf of its own: clustered across the row, one leaf buffer drove
# three SRAMs' clock pins 1,400 um apart in 1.07 ns. Buffer long tree wires too: one
# level-7 buffer drove 0.25 pF, and its leaves came 0.6 ns after the rest.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size 2 -macro_clustering_max_diameter $clock_macro_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -repair_clock_nets

# Take the balancing buffers off each clock controller's own registers. They run on the
# undivided clock and exchange no data with the registers behind the controller, yet the
# tree builder delayed them by up to 22 buffers to match those.
set block [ord::get_db_block]
foreach controller {u_occ_hit u_occ_core} {
  set names {}
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match $controller.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[string match *u_clock_gate* [$inst getName]]} {
      continue
    }
    incr registers
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      if {[string match delaybuf_* [$driver getName]] && [llength [$net getITerms]] == 2} {
        lappend names [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set names [lsort -unique $names]
  puts "$controller: [llength $names] balancing buffers ahead of its $registers own registers"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# The tree puts each port's first buffer at its sinks' middle. The clk_core pin lies 840 um from
# its controller, and the port's own net then carried 345 fF and 0.78 ns to that buffer's output
# (run R3). Drive that net from a buffer at the pin instead. clk_hit's controller sits at its pin.
buffer_clock_port clk_core $clock_root_buffer

# Trim the skew on the platform's wire model, as the stages after the tree judge it
set_wires
trim_clock_skew $clock_skew_target $clock_trim_rounds $clock_trim_buffer 1 clock_trim
