# Floorplan and scan check

source [file join [file dirname [info script]] .. flow pnr_common.tcl]

# Take the level's placed database unless CHECK_ODB names another, and judge
# it at placement unless CHECK_STAGE is final
set odb_file $build_dir/3_place.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb_file [file normalize $::env(CHECK_ODB)]
}
set stage place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {place final}} {
  puts "FAIL check: CHECK_STAGE is '$stage', not place or final"
  exit 2
}

set failures 0
proc pass {item detail} {
  puts "PASS $item: $detail"
}
proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}
proc note {text} {
  puts "note: $text"
}
proc judge {ok item detail} {
  if {$ok} {
    pass $item $detail
  } else {
    fail $item $detail
  }
}

# Targets of the specification
set target_routing_layer [dict get {corr_cluster M6 spadefish_corr M7} $level]
set utilization_tolerance 0.01
set aspect_tolerance 0.05
set legal_orients {R0 MY R180 MX}

# Box helpers, all in database units
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc inside {inner outer} {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}
proc box_um {box} {
  set values {}
  foreach value $box {
    lappend values [format %.3f [dbu_um $value]]
  }
  return "([join $values { }])"
}

# Open the database
puts "checking $level in $odb_file at $stage"
if {![file exists $odb_file]} {
  fail database "$odb_file does not exist"
  exit 1
}
if {[catch {
  read_platform
  if {$level eq "spadefish_corr"} {
    read_cluster_views
  }
  read_db $odb_file
} message]} {
  fail database "cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && [$master getName] ne $tap_master} {
    lappend cells $inst
  }
}

# Check the placement status
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge [expr {$unplaced == 0}] placement "$unplaced instances unplaced"

# Check utilization and aspect
if {$level eq "corr_cluster"} {
  set areas [cell_areas]
  set core_area [core_area_um2]
  set fixed [expr {[dict get $areas taps] + [dict get $areas macros]}]
  set measured [expr {([dict get $areas cells] + $fixed) / $core_area}]
  if {$stage eq "place"} {
    set projected_cells [expr {[dict get $areas cells] * $cluster_growth / $cluster_place_growth + $cluster_hold_area}]
    set utilization [expr {($projected_cells + $fixed) / $core_area}]
    note [format "placed utilization %.2f%%, projected to the routed block with growth %.2f after placement and %.0f um2 of hold buffers" \
      [expr {100 * $measured}] [expr {$cluster_growth / $cluster_place_growth}] $cluster_hold_area]
  } else {
    set utilization $measured
  }
  judge [expr {abs($utilization - $cluster_utilization) <= $utilization_tolerance + 1e-9}] utilization \
    [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f um2 over a core of %.1f um2), target %.0f%% +- %.0f" \
      [expr {100 * $utilization}] [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area \
      [expr {100 * $cluster_utilization}] [expr {100 * $utilization_tolerance}]]

  lassign $core x1 y1 x2 y2
  set aspect [expr {double($x2 - $x1) / ($y2 - $y1)}]
  judge [expr {abs($aspect - $cluster_aspect) <= $aspect_tolerance + 1e-9}] aspect \
    [format "core %.3f x %.3f um, %.3f, target %.2f +- %.2f" [dbu_um [expr {$x2 - $x1}]] [dbu_um [expr {$y2 - $y1}]] \
      $aspect $cluster_aspect $aspect_tolerance]
}

# Check the routing layers
set layer_setting [lindex [dict get [list corr_cluster $cluster_routing_layers spadefish_corr $bank_routing_layers] $level] 1]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target_routing_layer] getRoutingLevel]
set saved_level [$block getMaxRoutingLayer]
set saved_layer "none"
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == $saved_level && $saved_level > 0} {
    set saved_layer [$layer getName]
  }
}
judge [expr {$layer_setting eq $target_routing_layer && $saved_level == $top_level}] routing_layers \
  "flow setting $layer_setting, database routes up to $saved_layer, target $target_routing_layer"

# Check the pins
set supply_layer [dict get [list corr_cluster $cluster_supply_pin_layer spadefish_corr $bank_supply_pin_layer] $level]
set bad_pins {}
set supply_pins 0
set signal_pins 0
# The spine is the band between the two rows of clusters
if {$level eq "spadefish_corr"} {
  set spine_low [lindex $die 1]
  set spine_high [lindex $die 3]
  set middle [expr {([lindex $die 1] + [lindex $die 3]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend bad_pins "$name (no shape)"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend bad_pins "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr signal_pins
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [box_of $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      if {$level eq "corr_cluster"} {
        if {$y1 != [lindex $die 1] || $layer ne $cluster_pin_layer} {
          lappend bad_pins "$name at [box_um [box_of $box]] on $layer"
        }
      } else {
        set on_west [expr {$x1 == [lindex $die 0]}]
        set on_east [expr {$x2 == [lindex $die 2]}]
        if {[string match smp_* $name]} {
          set side_ok $on_west
          set side "the west edge"
        } elseif {[string match nav_* $name] || $name in {clk rst_n}} {
          set side_ok $on_east
          set side "the east edge"
        } else {
          set side_ok [expr {$on_west || $on_east}]
          set side "the west or east edge"
        }
        if {!$side_ok || $y1 < $spine_low || $y2 > $spine_high || $layer ne $bank_pin_layer} {
          lappend bad_pins "$name at [box_um [box_of $box]] on $layer, wanted on $side within the spine"
        }
      }
    }
  }
}
if {$level eq "corr_cluster"} {
  set pin_rule "every signal pin on the south edge on $cluster_pin_layer"
} else {
  set pin_rule "sample port on the west edge, navigation link, clk and rst_n on the east edge, test pins on either, all within the spine on $bank_pin_layer"
}
judge [expr {[llength $bad_pins] == 0 && $signal_pins > 0 && $supply_pins > 0}] pins \
  "$signal_pins signal pins, $supply_pins supply pin shapes on $supply_layer, $pin_rule[expr {[llength $bad_pins] ? ", wrong: [lrange $bad_pins 0 9]" : ""}]"

# Check the macros
set bad_macros {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni $legal_orients} {
    lappend bad_macros "$name is $orient"
  }
  if {![$inst isFixed]} {
    lappend bad_macros "$name is not fixed"
  }
  if {![inside [box_of [$inst getBBox]] $core]} {
    lappend bad_macros "$name at [box_um [box_of [$inst getBBox]]] is outside the core"
  }
}
judge [expr {[llength $macros] > 0 && [llength $bad_macros] == 0}] macros \
  "[llength $macros] macros, each N, FN, S or FS and inside the core[expr {[llength $bad_macros] ? ", wrong: [lrange $bad_macros 0 9]" : ""}]"

# Cluster: macro counts, halos, pin channels
if {$level eq "corr_cluster"} {
  set sample_count [llength [instances_of $sample_master]]
  set context_count [llength [instances_of $context_master]]
  judge [expr {$sample_count == 2 && $context_count == 9}] macro_count \
    "$sample_count $sample_master and $context_count $context_master, target 2 and 9"

  lassign $macro_halo halo_x halo_y
  set bad_halos {}
  set halo_boxes {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend bad_halos "[$inst getName] has none"
      continue
    }
    set expected [list [um $halo_x] [um $halo_y] [um $halo_x] [um $halo_y]]
    set actual [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    if {$actual ne $expected} {
      lappend bad_halos "[$inst getName] has [box_um $actual]"
    }
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    lappend halo_boxes [list [expr {$x1 - [um $halo_x]}] [expr {$y1 - [um $halo_y]}] \
      [expr {$x2 + [um $halo_x]}] [expr {$y2 + [um $halo_y]}]]
  }
  set intruders 0
  foreach inst $cells {
    set box [box_of [$inst getBBox]]
    foreach halo_box $halo_boxes {
      if {[overlaps $box $halo_box]} {
        incr intruders
        break
      }
    }
  }
  set intruding_rows 0
  foreach row [$block getRows] {
    foreach halo_box $halo_boxes {
      if {[overlaps [box_of [$row getBBox]] $halo_box]} {
        incr intruding_rows
        break
      }
    }
  }
  judge [expr {[llength $bad_halos] == 0 && $intruders == 0 && $intruding_rows == 0}] halos \
    "halo $halo_x x $halo_y um on every macro, $intruders cells and $intruding_rows rows inside a halo[expr {[llength $bad_halos] ? ", wrong: [lrange $bad_halos 0 9]" : ""}]"

  # Every pin edge faces a reserved channel of the set width and density,
  # with no other macro in it
  set bad_channels {}
  set channel [um $pin_channel]
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getOrient] in {R0 MX}} {
      set front [list [expr {$x1 - $channel}] $y1 $x1 $y2]
    } else {
      set front [list $x2 $y1 [expr {$x2 + $channel}] $y2]
    }
    set reserved 0
    foreach blockage [$block getBlockages] {
      if {[inside $front [box_of [$blockage getBBox]]] && [$blockage isSoft]
          && abs([$blockage getMaxDensity] - 100.0 * $pin_channel_density) < 0.01} {
        set reserved 1
      }
    }
    if {!$reserved} {
      lappend bad_channels "[$inst getName] has no reserved channel [box_um $front]"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [box_of [$other getBBox]]]} {
        lappend bad_channels "[$inst getName] faces [$other getName] within $pin_channel um"
      }
    }
  }
  judge [expr {[llength $bad_channels] == 0}] pin_channels \
    "a soft blockage of $pin_channel um at [expr {round(100 * $pin_channel_density)}]% before every pin edge[expr {[llength $bad_channels] ? ", wrong: [lrange $bad_channels 0 5]" : ""}]"
}

# Bank: clusters, channels and the spine
if {$level eq "spadefish_corr"} {
  set clusters [instances_of corr_cluster]
  set bad_clusters {}
  set upper 0
  set lower 0
  foreach inst $clusters {
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    if {$y1 >= $spine_high && [$inst getOrient] eq "R0"} {
      incr upper
    } elseif {$y2 <= $spine_low && [$inst getOrient] eq "MX"} {
      incr lower
    } else {
      lappend bad_clusters "[$inst getName] is [$inst getOrient] at [box_um [box_of [$inst getBBox]]]"
    }
  }
  judge [expr {$upper == 4 && $lower == 4}] cluster_rows \
    "$upper clusters above the spine as drawn, $lower below it mirrored (MX)[expr {[llength $bad_clusters] ? ", wrong: $bad_clusters" : ""}]"

  # Measure every gap between clusters in a row and to the die edge
  set limit [um $bank_max_channel]
  set widest 0
  set gaps {}
  set bad_gaps {}
  foreach row_is_upper {1 0} {
    set row_boxes {}
    foreach inst $clusters {
      set box [box_of [$inst getBBox]]
      if {([lindex $box 1] >= $spine_high) == $row_is_upper} {
        lappend row_boxes $box
      }
    }
    set row_boxes [lsort -integer -index 0 $row_boxes]
    set edge [lindex $die 0]
    foreach box $row_boxes {
      lappend gaps [expr {[lindex $box 0] - $edge}]
      set edge [lindex $box 2]
      if {$row_is_upper} {
        lappend gaps [expr {[lindex $die 3] - [lindex $box 3]}]
      } else {
        lappend gaps [expr {[lindex $box 1] - [lindex $die 1]}]
      }
    }
    lappend gaps [expr {[lindex $die 2] - $edge}]
  }
  foreach gap $gaps {
    set widest [expr {max($widest, $gap)}]
    if {$gap > $limit} {
      lappend bad_gaps [format %.3f [dbu_um $gap]]
    }
  }
  judge [expr {[llength $bad_gaps] == 0}] channels \
    [format "widest channel %.3f um, limit %.1f um%s" [dbu_um $widest] $bank_max_channel \
      [expr {[llength $bad_gaps] ? ", too wide: $bad_gaps" : ""}]]

  # Nothing but the spine holds cells or rows
  set stray_cells 0
  foreach inst $cells {
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    if {$y1 < $spine_low || $y2 > $spine_high} {
      incr stray_cells
    }
  }
  set hard_blockages 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      incr hard_blockages
    }
  }
  judge [expr {$stray_cells == 0 && $hard_blockages > 0}] channel_logic \
    "$stray_cells cells outside the spine, $hard_blockages hard blockages over the channels"
  note [format "spine %.3f um high from y = %.3f" [dbu_um [expr {$spine_high - $spine_low}]] [dbu_um $spine_low]]
}

# Scan chains: follow each scan output back through buffers, inverters and
# lockup latches to a scan input, and through each cluster's own chain
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Trace a clock pin to its port through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[llength [input_pins $inst]] == 1} {
      set net [[lindex [input_pins $inst] 0] getNet]
    } else {
      return "[$inst getName] ($master)"
    }
  }
  return "too deep"
}

set flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain_flops $inst
  }
}
judge [expr {[llength $plain_flops] == 0}] scan_flops \
  "[llength $flops] scan flip-flops, [llength $plain_flops] without scan"

set expected_chains [dict get [list corr_cluster $cluster_scan_chains spadefish_corr $bank_scan_chains] $level]
set chains {}
set broken {}
set unstitched 0
set on_chain [dict create]
for {set index 0} {$index < $expected_chains} {incr index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    lappend broken "scan_out\[$index\] is missing"
    continue
  }
  set net [$out getNet]
  set length 0
  set clusters_passed 0
  set roots {}
  set result ""
  for {set step 0} {$step < 1000000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set result "undriven"
      break
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      set result $object
      break
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDF* $master_name]} {
      incr length
      dict set on_chain [$inst getName] $index
      lappend roots [clock_root [pin_net $inst CLK]]
      set net [pin_net $inst SI]
    } elseif {[$master isBlock]} {
      incr clusters_passed
      set pin_name [[$object getMTerm] getName]
      set net [pin_net $inst [string map {scan_out scan_in} $pin_name]]
    } elseif {[string match TIE* $master_name]} {
      set result "tied"
      break
    } elseif {[llength [input_pins $inst]] == 1 || [string match DLL* $master_name] || [string match DHL* $master_name]} {
      set data [$inst findITerm D]
      if {$data eq "NULL"} {
        set data [lindex [input_pins $inst] 0]
      }
      set net [$data getNet]
    } else {
      set result "reached [$inst getName] ($master_name)"
      break
    }
  }
  if {$result eq "undriven" || $result eq "tied"} {
    incr unstitched
  } elseif {$result ne "scan_in\[$index\]"} {
    lappend broken "scan_out\[$index\] leads to $result"
  } else {
    set clocks [lsort -unique $roots]
    lappend chains [list $index $length $clusters_passed $clocks]
    if {[llength $clocks] > 1} {
      lappend broken "chain $index changes clock: $clocks"
    }
    if {$length == 0 && $clusters_passed == 0} {
      lappend broken "chain $index holds no flip-flop"
    }
  }
}

if {$unstitched == $expected_chains} {
  if {$stage eq "final"} {
    fail scan_chains "none of the $expected_chains chains is stitched"
  } else {
    note "scan chains not yet stitched ($expected_chains expected)"
  }
} else {
  set missed 0
  foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
      incr missed
    }
  }
  set lengths {}
  foreach chain $chains {
    lassign $chain index length clusters_passed clocks
    lappend lengths $length
    puts [format "  chain %2d: %5d flops, %d cluster chains, clock %s" $index $length $clusters_passed $clocks]
  }
  judge [expr {$unstitched == 0 && [llength $broken] == 0 && $missed == 0 && [llength $chains] == $expected_chains}] \
    scan_chains "[llength $chains] of $expected_chains chains complete, $unstitched unstitched, $missed scan flops on no chain[expr {[llength $broken] ? ", wrong: [lrange $broken 0 5]" : ""}]"
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
