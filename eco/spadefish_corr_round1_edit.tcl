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
set hold_floor 3.0
trade_setup_vt $setup_margin $hold_floor 0
report_slack "after vt swap"
check_budget "vt swap" $before

# Size the buffers of the inputs that keep less than the setup margin. On
# the third pass these are navigation receive paths, SLVT already, behind
# chains of hold and window-mend buffers, and their capture clock is frozen
# here. A round may not take a buffer out, so each buffer of such a path,
# from the endpoint back, tries the other drive strengths of its flavour and
# keeps the one that gives the endpoints it reaches the most setup at SS
# while their hold at FF keeps the hold floor, or loses nothing where it is
# under the floor already. Between two SLVT BUFx2 with light loads, a BUFx3
# gains about 1.3 ps at SS and costs 0.6 ps at FF, against about 17 ps and
# 9 ps for a whole buffer. The hold trade after the sizing and the hold
# repair below mend the hold that it costs.
proc size_path_buffers {slack_max hold_floor} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
  # Read every endpoint's buffers first: a later path search frees the
  # paths of an earlier one
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $slack_max] {
    lappend ends [$path pin]
  }
  set work {}
  foreach end $ends {
    if {[get_cells -quiet -of_objects $end] eq ""} {
      continue
    }
    set path [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]
    set names {}
    foreach cell [lreverse [data_path_cells [$path path]]] {
      if {[regexp {^BUFx} [get_name [get_lib_cells -of_objects $cell]]]} {
        lappend names [get_full_name $cell]
      }
    }
    lappend work [list $end $names]
  }

  set resized 0
  set tried [dict create]
  foreach item $work {
    lassign $item end names
    foreach name $names {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set cell [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        continue
      }
      set reached [lsort -unique [concat [reached_endpoints $cell] [list $end]]]
      if {[llength $reached] > 50} {
        continue
      }
      set best $master
      set best_setup [worst_setup $reached]
      set hold_limit [expr {min($hold_floor, [worst_hold $reached])}]
      foreach size $sizes {
        set candidate ${size}_ASAP7_75t_$vt
        if {$candidate eq $master || [get_lib_cells -quiet $candidate] eq ""} {
          continue
        }
        replace_cell $name $candidate
        set setup [worst_setup $reached]
        if {$setup > $best_setup + 0.05 && [worst_hold $reached] >= $hold_limit} {
          set best $candidate
          set best_setup $setup
        }
      }
      replace_cell $name $best
      if {$best ne $master} {
        incr resized
        puts [format "buffer sizing: %s from %s to %s" $name $master $best]
      }
    }
    puts [format "buffer sizing: %s setup %.1f ps at SS, hold %.1f ps at FF" [get_full_name $end] \
      [endpoint_slack $end max slow] [endpoint_slack $end min fast]]
  }
  return $resized
}

# Open the routed layout for changes
remove_fillers
global_route -start_incremental

# Size the buffers, then buy back by flavour the hold that they cost
puts "buffer sizing: [size_path_buffers $setup_margin $hold_floor] buffers resized"
report_slack "after buffer sizing"
hold_trade_vt 1.0 1.0 0
report_slack "after hold trade"
check_budget "buffer sizing" $before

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
