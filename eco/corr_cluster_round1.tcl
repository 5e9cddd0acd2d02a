# corr_cluster revision B, round 1

source [file join [file dirname [info script]] eco_common.tcl]

# Read the routed revision A cluster
read_round_inputs
report_slack "before round"
puts "SLVT cells before round: [join [slvt_share] { of }]"

# Record every instance as it was
set before [snapshot]
puts "instances: [dict size $before]"

# Check the round's committed change list against this layout before any
# change. eco/corr_cluster_round1_edit.tcl makes the changes and
# eco/write_change_list.tcl writes the list (make revb-lists).
set changes [read_change_list $repo_dir/eco/corr_cluster_round1.changes]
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
