# Revision B round settings and steps

source [file join [file dirname [info script]] .. flow pnr_common.tcl]
source [file join [file dirname [info script]] .. flow trade.tcl]
source [file join [file dirname [info script]] .. flow eco_route.tcl]
source [file join [file dirname [info script]] change_list.tcl]
set input $::env(ECO_INPUT)
set spef $::env(ECO_SPEF)
set output $::env(ECO_OUTPUT)
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : ""}]
set revb_sdc $repo_dir/flow/${level}_revb.func.sdc
set shift_sdc $repo_dir/flow/$level.shift.sdc
set cluster_dir [expr {[info exists ::env(PNR_CLUSTER_DIR)] && $::env(PNR_CLUSTER_DIR) ne "" ?
  $::env(PNR_CLUSTER_DIR) : "$repo_dir/build/corr_cluster"}]
set start [clock seconds]

# Round limits
set budget_pct 4.0
set slvt_limit_pct 28.0
set setup_margin 10.0
set hold_margin 5.0
set hold_buffer_pct 3.0

# Read every threshold flavour at the slow and the fast corner, the SRAMs
# and, at the top, the cluster's views; then the layout, the parasitics
# extracted from it, and the revision B constraints
proc read_round_inputs {} {
  global platform_dir level cluster_dir input spef revb_sdc sample_master context_master
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach tag {RVT LVT SLVT} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_${process}_nldm_*.lib*] {
        if {![string match *FAKE* $file] && ![string match *_250407.* $file]} {
          read_liberty -corner $corner $file
        }
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sample_master.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/$context_master.lib
    if {$level eq "spadefish_corr"} {
      read_liberty -corner $corner $cluster_dir/corr_cluster_$corner.lib
    }
  }
  read_db $input
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $revb_sdc
  set_propagated_clock [all_clocks]
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]

  # Keep SLVT to the explicit swaps, which count against the share
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Registers and clock gates, without the macros. A buffer in front of a
# dont_touch macro pin is refused with an error.
proc sequential_cells {} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {![regexp {^(fakeram|corr_cluster)} [get_property $cell ref_name]]} {
      lappend cells $cell
    }
  }
  return [concat $cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
}

# Take out of the shift mode the hold checks that func also makes: those
# from registers and functional inputs to data pins, clock gate enables and
# functional outputs. Scan inputs and enables keep theirs, and so do the
# paths from the reset, scan enable and scan input ports, which test_mode
# opens in shift alone.
proc drop_functional_hold_checks {} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {![regexp {^(SI|SE|scan_en|scan_in.*)$} [get_property $pin name]]} {
      lappend ends $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend ends [get_pins [get_full_name $cell]/ENA]
  }
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend ends $port
    }
  }
  set starts [all_registers -clock_pins]
  foreach port [all_inputs] {
    if {![regexp {^(clk|smp_clk|rst_n|smp_rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
      lappend starts $port
    }
  }
  set_false_path -hold -from $starts -to $ends
  return [llength $ends]
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::worst_slack -scene $corner -min] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Master, place and orientation of every instance but fillers and taps
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_physical [$inst getMaster]]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Names of the instances that differ from a snapshot, added ones included,
# and the names of those removed
proc changed_since {before} {
  set changed {}
  set now [snapshot]
  dict for {name state} $now {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $now $name]} {
      lappend removed $name
    }
  }
  return [list $changed $removed]
}

# Stop the round when it touches more than its share of the level, or
# makes a change that a round may not make: a removed cell, an added cell
# that is not a buffer or delay cell, or a cell of another function
proc check_budget {label before} {
  global budget_pct
  lassign [changed_since $before] changed removed
  set block [ord::get_db_block]
  set faults {}
  foreach name $removed {
    lappend faults "$name ([lindex [dict get $before $name] 0]) was removed"
  }
  foreach name $changed {
    set master [[[$block findInst $name] getMaster] getName]
    if {![dict exists $before $name]} {
      if {![is_buffer_master $master]} {
        lappend faults "$name ($master) was added and is not a buffer or delay cell"
      }
    } elseif {[cell_function [lindex [dict get $before $name] 0]] ne [cell_function $master]} {
      lappend faults "$name went from [lindex [dict get $before $name] 0] to $master, another function"
    }
  }
  foreach fault $faults {
    puts "error: $label: $fault"
  }
  if {[llength $faults] > 0} {
    error "the round makes [llength $faults] changes that a round may not make, the first: [lindex $faults 0]"
  }

  set touched [llength $changed]
  set budget [expr {int(floor([dict size $before] * $budget_pct / 100.0))}]
  puts [format "budget %s: %d instances touched of %d allowed" $label $touched $budget]
  if {$touched > $budget} {
    error "the round touches $touched instances, over $budget_pct% of [dict size $before]"
  }
}

# Count the SLVT cells and all standard cells
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      continue
    }
    incr logic
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $logic]
}

# Swap the logic cells of one threshold flavour on the worst path of every
# endpoint under the setup margin at SS to the next faster flavour. The
# layouts of the flavours differ only in their implant, so the wires stay.
proc swap_failing_paths {from to} {
  global setup_margin slvt_limit_pct
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set names {}
  foreach end $ends {
    foreach cell [data_path_cells [$end path]] {
      if {[regexp "^(.*_ASAP7_75t_)$from\$" [get_property $cell ref_name] -> stem]
          && ![string match ICG* $stem]} {
        lappend names [get_full_name $cell]
      }
    }
  }

  lassign [slvt_share] slvt logic
  set swapped 0
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    regexp "^(.*_ASAP7_75t_)$from\$" [get_property $cell ref_name] -> stem
    if {[get_lib_cells -quiet */$stem$to] eq ""} {
      continue
    }
    if {$to eq "SL" && 100.0 * ($slvt + 1) > $slvt_limit_pct * $logic} {
      puts "note: SLVT share reached $slvt_limit_pct%, [expr {[llength $names] - $swapped}] cells left as $from"
      break
    }
    replace_cell $cell [lindex [get_lib_cells */$stem$to] 0]
    incr swapped
    if {$to eq "SL"} {
      incr slvt
    }
  }
  puts "vt swap $from to $to: $swapped cells on [llength $ends] endpoints under $setup_margin ps"
  return $swapped
}

# Lock every cell but the new and resized ones, legalize those, and release
# the lock again
proc place_changed {before} {
  lassign [changed_since $before] changed
  set block [ord::get_db_block]
  # One free site beside each new or resized cell, so that it does not take
  # the access to a routed neighbour's pin. A cell that only changed flavour
  # keeps its place and its wires.
  set padded {}
  foreach name $changed {
    if {![dict exists $before $name]} {
      lappend padded $name
      continue
    }
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex [dict get $before $name] 0] {} old_stem
    regsub {_ASAP7_75t_(R|L|SL)$} [[[$block findInst $name] getMaster] getName] {} new_stem
    if {$old_stem ne $new_stem} {
      lappend padded $name
    }
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  set free [dict create]
  foreach name $padded {
    dict set free $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Take the wires off every net of a new, moved or resized cell, so that the
# router connects it again, and off the nets named in extra (the nets whose
# pins a change list moved, change_list_nets). A cell that only changed its
# flavour keeps its wires.
proc unroute_changed {before {extra {}}} {
  set block [ord::get_db_block]
  lassign [changed_since $before] changed
  set nets [dict create]
  foreach name $changed {
    set inst [$block findInst $name]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y orient
      regsub {_ASAP7_75t_(R|L|SL)$} $master {} old_stem
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} new_stem
      if {$old_stem eq $new_stem && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  # With ECO_REROUTE_ALL at 1, a round that changes any wire routes every
  # signal net again on its kept guides, so that the router computes the
  # access of every pin: on the revision A bank, routed nets that the ECO
  # had not touched stopped the router with DRT-1231 in three runs. The
  # clock nets keep their wires, since the clock tree is frozen.
  set changed_nets [dict size $nets]
  if {$changed_nets > 0 && [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    puts "nets to route again beside the changed ones: [expr {[dict size $nets] - $changed_nets}]"
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to route again: [dict size $nets]"
  return [dict size $nets]
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}
