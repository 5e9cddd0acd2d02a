# Clock tree synthesis

source [file join [file dirname [info script]] pnr_common.tcl]
set input $::env(STAGE_INPUT)
set output $::env(STAGE_OUTPUT)
set start [clock seconds]

set cluster_dir $repo_dir/build/corr_cluster
if {[info exists ::env(PNR_CLUSTER_DIR)] && $::env(PNR_CLUSTER_DIR) ne ""} {
  set cluster_dir $::env(PNR_CLUSTER_DIR)
}

# Read the cells at the slow and the fast corner, then the layout. Liberty
# goes first, so that every corner's cells find their masters.
set vts [database_vts $input]
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vts {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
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
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Estimate clock wires as M5. The platform's figure (51 ohm/um) is the
# resistance of the lowest layers, which the tree does not use.
set_wire_rc -clock -layer M5

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]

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

# Take the SRAM clock gates off the clock net. The tree builder would put
# them on its macro tree, ahead of the registers, and pad them with delay
# buffers. They are hung on the register tree's leaves after it is built.
# Each gate drives a 25 fF macro pin, so it is upsized first.
set sram_gate ICGx5_ASAP7_75t_R
set held_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni [list $sample_master $context_master]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    $gate swapMaster [[ord::get_db] findMaster $sram_gate]
    set pin [$gate findITerm CLK]
  }
  lappend held_pins $pin
  $pin disconnect
}
puts "held [llength $held_pins] SRAM clock pins off the tree"

# Build the tree from large LVT buffers
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Find the nets of the ungated register tree, reached from the clock port
# through tree buffers alone, and the leaves among them
set block [ord::get_db_block]
set tree_nets {}
set leaf_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer_net [[$inst getFirstOutput] getNet]
      if {$buffer_net ne "NULL"} {
        lappend pending $buffer_net
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $leaf_nets $net] < 0} {
      lappend leaf_nets $net
    }
  }
}

# Late arrival of the rising clock at a pin, at the slow corner, in ps, as
# last timed
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [arrival [get_ports [[lindex [$net getBTerms] 0] getName]]]
  }
  return [arrival [sta_pin $driver]]
}

# Distance from a pin to the nearest cell pin of a net
proc distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  return $nearest
}

# Hang each SRAM clock gate on the nearest leaf first, to measure the gate
foreach pin $held_pins {
  set best ""
  foreach net $leaf_nets {
    set length [distance $pin $net]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  $pin connect $best
}
estimate_parasitics -placement
sta::worst_slack -max

# Then move each gate up the tree to the net from which its macro pin
# arrives with the mean register. Hold into the SRAM then needs only the
# macro's own hold time. Taps more than 40 um away are not used.
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {![string match ICG* $cell] && $cell ni [list $sample_master $context_master]} {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend register_arrivals $value
    }
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "mean register clock arrival %.1f ps over %d registers" $mean_arrival [llength $register_arrivals]]
set tap_reach [um 40.0]
set taps {}
foreach pin $held_pins {
  set gate [$pin getInst]
  set macro_pin [lindex [[[$gate getFirstOutput] getNet] getITerms] 0]
  foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_pin $iterm
    }
  }
  set gate_delay [expr {[arrival [sta_pin $macro_pin]] - [arrival [sta_pin $pin]]}]
  set target [expr {$mean_arrival - $gate_delay}]
  set best ""
  foreach net $tree_nets {
    if {[distance $pin $net] > $tap_reach} {
      continue
    }
    set error [expr {abs([net_arrival $net] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne ""} {
    $pin disconnect
    $pin connect $best
  }
  lappend taps $pin $macro_pin
}
estimate_parasitics -placement
sta::worst_slack -max
foreach {pin macro_pin} $taps {
  puts [format "%s on %s, macro clock %.1f ps" [[$pin getInst] getName] [[$pin getNet] getName] \
    [arrival [sta_pin $macro_pin]]]
}
puts "tree: [expr {[clock seconds] - $start}] s"

# Set the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "after tree"

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Repair setup in the functional mode at both corners
repair_timing -setup -setup_margin 5
report_slack "after setup repair"

# Repair hold with the test controls released, as in placement, so that the
# shift paths get hold repair too. The margin covers the top's flat timing.
foreach name {scan_en test_mode} {
  unset_case_analysis [get_ports $name]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Report in the functional mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "after repair"

report_utilization "after tree"
puts "cts: [expr {[clock seconds] - $start}] s"
write_db $output
