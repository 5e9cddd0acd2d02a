# Retired: not part of the build or of CI.
#
# The bank's revision B edit steps of commit b492f79, where this file is
# eco/spadefish_corr_round1_edit.tcl and runs there by make revb-list-top.
# Its trim_hold_chains removes hold-chain and window-mend buffers of the
# navigation inputs, and the late change allows no removed cell, so the
# round's edit steps now size those buffers instead. Kept, unchanged below
# this header, with the list that it wrote (spadefish_corr_round1_t1.changes).
#
# spadefish_corr revision B, round 1 edit steps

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

# Keep every register and clock gate as it is while setup is repaired, so
# that the clock tree's sinks stay those of revision A
set sequential [sequential_cells]
set_dont_touch $sequential

# Trade hold slack for setup, where a path has hold to spare: its cells go
# to SLVT one at a time while hold at FF keeps 1 ps, as in revision A's ECO
# stage. This comes before the incremental global route, which would take
# the wires off every net of a cell whose master changed.
#
# The plain flavour swaps of the cluster's round are left out here. On the
# navigation receive paths they took setup at SS from -9.9 to +10.7 ps but
# hold at FF from +4.2 to -3.5 ps, which hold repair could not mend within
# the setup left (first run of this round).
#
# Hold at FF keeps the bank's hold margin of 3 ps here. With a floor of
# 1 ps, on run pre1's revision A the trade took three hold buffers of the
# navigation inputs to SLVT: setup at SS went from -0.7 to +1.5 ps and hold
# at FF from +4.1 to +2.7 ps, and after the route the final swaps read
# -0.4 ps of setup that no swap could mend (runs/revb-lists-2.rst).
set trim_hold_floor 3.0
trade_setup_vt $setup_margin $trim_hold_floor 0
report_slack "after vt swap"
check_budget "vt swap" $before

# Trim the hold chains of the inputs that still miss setup. On the third
# pass these are navigation receive paths, SLVT already, behind chains of
# hold and window-mend buffers, and their capture clock is frozen here. An
# SLVT BUFx2 of these chains takes about 17 ps at SS and 9 ps at FF, and a
# slower flavour on another buffer buys back hold at FF for about 2.5 ps of
# setup at SS a ps. So a path that misses setup gives up its buffer nearest
# the endpoint when that trade can leave it 1 ps of setup and of hold; the
# hold trade after the trim then buys the hold back. A path that meets
# setup but keeps less than the setup margin gives up a buffer only where
# its hold at FF keeps the hold floor without a trade: the worst setup of
# the navigation inputs at SS is not on the input with the least hold at FF
# (run pre1's revision A: +14.4 ps setup at nav_rx_data[34], +4.1 ps hold at
# nav_rx_data[32], each input's sum at least 27.3 ps), so such a trim turns
# spare hold into setup that the route may then move. Buffers at the ports
# (input*) stay.
proc trim_hold_chains {slack_max hold_floor} {
  set removed {}
  # The endpoints first: a later path search frees the paths of an earlier
  # one
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $slack_max] {
    lappend ends [$path pin]
  }
  foreach end $ends {
    if {[get_cells -quiet -of_objects $end] eq ""} {
      continue
    }
    set hold [endpoint_slack $end min fast]
    set setup [endpoint_slack $end max slow]
    set short [expr {max(0.0, 1.0 - ($hold - 9.0))}]
    if {$setup >= 0.0 && $hold - 9.0 < $hold_floor} {
      puts [format "hold trim: %s setup %.1f ps, hold %.1f ps at FF, kept for hold" [get_full_name $end] $setup $hold]
      continue
    }
    if {$setup + 17.0 - 2.5 * $short < 1.0} {
      puts [format "hold trim: %s setup %.1f ps, hold %.1f ps at FF, none taken" [get_full_name $end] $setup $hold]
      continue
    }
    set path [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]
    set chosen ""
    foreach cell [lreverse [data_path_cells [$path path]]] {
      set name [get_full_name $cell]
      if {![regexp {^(hold|eco_window)[0-9]+$} $name] || $name in $removed} {
        continue
      }
      if {![regexp {^BUF} [get_name [get_lib_cells -of_objects $cell]]]} {
        continue
      }
      set out [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"]] != 1} {
        continue
      }
      set chosen $name
      break
    }
    if {$chosen eq ""} {
      puts [format "hold trim: %s setup %.1f ps, no hold buffer to take" [get_full_name $end] $setup]
      continue
    }
    puts [format "hold trim: %s setup %.1f ps, hold %.1f ps at FF, %s taken" [get_full_name $end] $setup $hold $chosen]
    lappend removed $chosen
  }
  # remove_buffers refuses these buffers (RSZ-0097: "not a buffer, ...
  # or is constrained"), so each is taken out in the database: its load
  # moves to its input net, and the buffer and its output net go
  set block [ord::get_db_block]
  foreach name $removed {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]] > 0} {
      error "hold trim: $name drives a port"
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  return [llength $removed]
}

# Open the routed layout for changes
remove_fillers
global_route -start_incremental

# The loads are registers, which stay dont_touch around the trim only
unset_dont_touch $sequential
puts "hold trim: [trim_hold_chains $setup_margin $trim_hold_floor] buffers removed"
set_dont_touch $sequential
report_slack "after hold trim"
hold_trade_vt 1.0 1.0 0
report_slack "after hold trade"
check_budget "hold trim" $before

# Repair slew and capacitance. Run after a resize, repair_design stops on
# nets whose global routes no longer reach their moved pins (RSZ-0074).
repair_design
check_budget "electrical" $before

# Size up the cells that still fail. Only a miss is repaired here: sized
# to the 10 ps margin, the receive paths gained setup at SS but lost hold
# at FF, from +1.0 to -2.2 ps, which hold repair could not mend (second
# run of this round).
repair_timing -setup -sequence sizeup -setup_margin 0 \
  -skip_pin_swap -skip_last_gasp -skip_crit_vt_swap -skip_vt_swap
report_slack "after sizing"
check_budget "sizing" $before

# Buffer the nets that still fail
repair_timing -setup -sequence buffer -setup_margin 0 \
  -skip_pin_swap -skip_last_gasp -skip_crit_vt_swap -skip_vt_swap
report_slack "after buffering"
check_budget "buffering" $before

# Repair hold in the functional mode. Hold buffers go in front of register
# pins, which a dont_touch register refuses.
unset_dont_touch $sequential
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
report_slack "after round"
check_budget "hold" $before

# Repair hold in shift only on the paths that func does not time, because
# the shift repair sees no functional setup. Run on every path, it gave the
# bank's navigation inputs a fifth hold buffer, which missed setup in func
# by 26.8 ps. The functional constraints stay loaded under the shift ones,
# so nothing is timed after this step.
foreach name {scan_en test_mode} {
  unset_case_analysis [get_ports $name]
}
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
puts "shift hold left to func at [drop_functional_hold_checks] endpoints"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
check_budget "shift hold" $before

# Legalize the new and resized cells around the locked rest
place_changed $before
check_budget "placement" $before
puts "SLVT cells after round: [join [slvt_share] { of }]"

# Write the edited layout before routing. eco/write_change_list.tcl makes
# the round's change list from it and the base.
write_db $output
puts "round edit: [elapsed]"
