# spadefish_corr revision B, round 1

source [file join [file dirname [info script]] eco_common.tcl]

# Read the routed revision A bank, with the revision B cluster's views
read_round_inputs

# Time the port budgets from the sign-off's reference registers at each
# corner as well, as revision A's final swaps do: the flow's two-corner
# session takes a compromise register, which on the third pass's bank
# reached its clock 12.5 ps before the sign-off's at SS and hid a setup
# miss of 6.7 ps on the navigation inputs
source [file join [file dirname [info script]] .. flow signoff_references.tcl]
add_signoff_references $revb_sdc slow fast
report_slack "before round"
puts "SLVT cells before round: [join [slvt_share] { of }]"

# Record every instance as it was
set before [snapshot]
puts "instances: [dict size $before]"

# Check the round's committed change list against this layout before any
# change. eco/spadefish_corr_round1_edit.tcl makes the changes and
# eco/write_change_list.tcl writes the list (make revb-lists).
set changes [read_change_list $repo_dir/eco/spadefish_corr_round1.changes]
check_change_list $changes

# Swap flavours first. The incremental global route would take the wires
# off every net of a cell whose master changed.
apply_change_list $changes swaps
report_slack "after vt swap"
check_budget "vt swap" $before

# Open the routed layout for changes
remove_fillers
global_route -start_incremental

# Add, connect, resize and move cells as the list gives, and check
# that the layout is now the round's own
apply_change_list $changes rest
check_change_result $changes
check_placement
report_slack "after round"
check_budget "placement" $before
puts "SLVT cells after round: [join [slvt_share] { of }]"
if {$stop_after eq "place"} {
  write_stage_db $output
  puts "round stopped after placement: [elapsed]"
  exit
}

# Route the changed nets, if any
set rerouted [unroute_changed $before [change_list_nets $changes]]
global_route -end_incremental
if {$rerouted > 0 || ![design_is_routed]} {
  route_eco [file rootname $output]_drc.rpt [file rootname $output].log
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
}
write_stage_db $output
puts "round: [elapsed]"
