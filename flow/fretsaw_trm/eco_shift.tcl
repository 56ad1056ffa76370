# fretsaw_trm shift-mode ECO
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_nets.tcl

# Run before each functional round, from the last round's database
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $eco_input
set ::clock_tree_built 1
read_constraints shift
set_wires
set block [ord::get_db_block]

# Extract the routed wires and read them back for each corner, with changed nets estimated from placement
write_corner_parasitics $eco_output
remove_fillers
estimate_parasitics -placement
read_corner_parasitics $eco_output
report_worst_slack -max
report_worst_slack -min
set snapshot [eco_snapshot]

# Repair the paths that only shift times, such as the reset pins' bypass to every register's
# reset, which the functional repair never sees. The functional round that follows routes them.
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
repair_timing -hold -hold_margin $eco_shift_hold_margin
report_worst_slack -max
report_worst_slack -min
# Let cells join the fence they lie in before legalizing: 16 of the first round's hold buffers in
# the hit band found no site in the second round's shift repair of run R3 (DPL-0036)
join_regions
eco_legalize $snapshot
global_connect
check_placement -verbose

# Unroute the changed nets. The functional round routes them with its own changes and keeps every
# other wire: routing the whole block again in each round moved slack by up to 0.9 ns (run R5,
# g_bank[4]'s write address, a 153 um net rerouted at 413 um).
set changed [eco_changed_nets $snapshot]
eco_unroute $changed
puts "ECO: [llength $changed] nets changed, [llength [eco_unrouted_nets]] nets without wires"

save_stage $eco_output
