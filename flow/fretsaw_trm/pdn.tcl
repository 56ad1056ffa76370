# fretsaw_trm power grid

# Connect every supply pin, the SRAMs' periphery and array supplies too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on Metal1, straps on TopMetal1 that the chip joins from above
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps, which the TopMetal1 straps feed. Keep the
# grid's halo 1 um inside the rows' cut: a rail within half its width of the cut keeps its full
# length, and at the full halo pdngen dropped its via stacks under the SRAMs without a warning
# (49 on two VSS rails in run R3, which read 1.60% of drop on VSS against 0.07% on VDD).
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$sram_halo - 1.0}]]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Stop on any via stack that pdngen leaves out
set failed_vias $reports/pdn_failed_vias.rpt
file delete -force $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias] && [file size $failed_vias] > 0} {
  error "pdngen left out via stacks, see $failed_vias"
}
