# Clock insertion, skew and slew

source [file join [file dirname [info script]] .. flow pnr_common.tcl]
set input $::env(REPORT_INPUT)
set mode func
if {[info exists ::env(REPORT_MODE)] && $::env(REPORT_MODE) ne ""} {
  set mode $::env(REPORT_MODE)
}
set spef ""
if {[info exists ::env(REPORT_SPEF)]} {
  set spef $::env(REPORT_SPEF)
}
set corners {slow typical fast}
set processes {slow SS typical TT fast FF}

set cluster_dir $repo_dir/build/corr_cluster
if {[info exists ::env(PNR_CLUSTER_DIR)] && $::env(PNR_CLUSTER_DIR) ne ""} {
  set cluster_dir $::env(PNR_CLUSTER_DIR)
}

# Read the cells at every corner, then the layout
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $processes $corner]
  foreach vt [database_vts $input] {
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
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Time the built tree in the chosen mode
set ::clock_tree_built 1
read_sdc $repo_dir/flow/$level.$mode.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set source "parasitics from [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "parasitics from global routes"
} else {
  estimate_parasitics -placement
  set source "parasitics from placement"
}
puts "clock report: [file tail $input], mode $mode, $source"
sta::worst_slack -max

# Find the late arrival of the active edge at each clock pin, and the
# worst slew, at one corner
proc pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
        set arrival [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {$arrival ne ""} {
      break
    }
  }
  return $arrival
}

proc pin_slew {pin corner} {
  set scenes [list [sta::find_scene $corner]]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $slew
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

# Sort the clock pins into registers, clock gates and macros
set sram_masters [list $sample_master $context_master]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers($name) {}
  set gates($name) {}
  set macros($name) {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {![string match ICG* $cell] && $cell ni $sram_masters && $cell ne "corr_cluster"} {
      lappend registers($name) $pin
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set pin [get_pins [$inst getName]/CLK]
  } elseif {$master in $sram_masters} {
    set pin [get_pins [$inst getName]/clk]
  } else {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[string match ICG* $master]} {
      lappend gates($name) $pin
    } else {
      lappend macros($name) $pin
    }
  }
}

# Report insertion and skew per clock and corner
puts [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" clock corner pins count min mean max skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    foreach kind {registers gates macros} {
      set pins [set ${kind}($name)]
      set values {}
      foreach pin $pins {
        set arrival [pin_arrival $pin $corner]
        if {$arrival ne ""} {
          lappend values $arrival
        }
      }
      if {[llength $values] == 0} {
        continue
      }
      lassign [summary $values] low mean high
      puts [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner $kind [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Report the slew at every pin of the clock network
set network_pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    lappend network_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
puts [format "%-8s %6s %10s %10s  %s" corner pins "worst ps" "sinks ps" "worst pin"]
foreach corner $corners {
  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  foreach pin $network_pins {
    set slew [pin_slew $pin $corner]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  foreach clock [all_clocks] {
    foreach pin [concat $registers([get_name $clock]) $macros([get_name $clock])] {
      set worst_sink [expr {max($worst_sink, [pin_slew $pin $corner])}]
    }
  }
  puts [format "%-8s %6d %10.1f %10.1f  %s" $corner [llength $network_pins] $worst $worst_sink $worst_pin]
}
