# Clock slew at TT on the finished layout

source [file join [file dirname [info script]] pnr_common.tcl]
set input $::env(STAGE_INPUT)
set stem [file rootname $input]
set start [clock seconds]

# The specification allows 60 ps at a clock pin at TT. Leaves that the ECO
# stage routed again can end a little above it, so drivers of clock pins
# over 58 ps go to the SLVT flavour of the same footprint, which needs no
# new wires.
set limit_ps 58.0

set cluster_dir $repo_dir/build/corr_cluster
if {[info exists ::env(PNR_CLUSTER_DIR)] && $::env(PNR_CLUSTER_DIR) ne ""} {
  set cluster_dir $::env(PNR_CLUSTER_DIR)
}

# Read the cells at TT, then the layout and its parasitics
define_corners typical
foreach tag {RVT LVT SLVT} {
  foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_TT_nldm_*.lib*] {
    if {![string match *FAKE* $file] && ![string match *_250407.* $file]} {
      read_liberty $file
    }
  }
}
read_liberty $platform_dir/lib/NLDM/$sample_master.lib
read_liberty $platform_dir/lib/NLDM/$context_master.lib
if {$level eq "spadefish_corr"} {
  read_liberty $cluster_dir/corr_cluster_typical.lib
}
read_db $input
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $stem.spef
sta::worst_slack -max

proc pin_slew {pin} {
  set scenes [list [sta::find_scene typical]]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $slew
}

# Find the clock pins over the limit and their drivers
proc slow_clock_pins {} {
  global limit_ps
  set pins {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      lappend pins $pin
    }
  }
  return [list $worst $pins]
}

# Swap the drivers, and again while pins stay over
set swapped {}
for {set round 0} {$round < 3} {incr round} {
  lassign [slow_clock_pins] worst pins
  puts [format "clock slew at TT: worst %.1f ps, %d clock pins over %.1f ps" $worst [llength $pins] $limit_ps]
  set drivers {}
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt] || [get_lib_cells -quiet ${base}SL] eq ""} {
        continue
      }
      dict set drivers [get_full_name $cell] ${base}SL
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name master} $drivers {
    replace_cell $name $master
    lappend swapped $name
    puts "clock driver $name to $master"
  }
  sta::worst_slack -max
}

# Keep the layout as it is when nothing changed
if {[llength $swapped] == 0} {
  puts "clock slew: no change, [expr {[clock seconds] - $start}] s"
  exit
}
write_db $input
write_def $stem.def
write_verilog $stem.v
puts "clock slew: [llength $swapped] drivers to SLVT, [expr {[clock seconds] - $start}] s"
