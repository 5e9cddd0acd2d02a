# spadefish_corr clock tree

source [file join [file dirname [info script]] pnr_common.tcl]
set input $::env(STAGE_INPUT)
set output $::env(STAGE_OUTPUT)
set start [clock seconds]

set cluster_dir $repo_dir/build/corr_cluster
if {[info exists ::env(PNR_CLUSTER_DIR)] && $::env(PNR_CLUSTER_DIR) ne ""} {
  set cluster_dir $::env(PNR_CLUSTER_DIR)
}

# Read the cells and the cluster's views at the slow and the fast corner,
# then the layout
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
  read_liberty -corner $corner $cluster_dir/corr_cluster_$corner.lib
}
read_db $input
read_stage_constraints
source $platform_dir/setRC.tcl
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

# Late arrival of the rising clock at a pin, at one corner, in ps, as last
# timed
proc arrival {pin {corner slow}} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set tree_buffer BUFx12_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# Take the cluster clock pins off the clock net. They are hung on the
# trunk's taps, and the tree builder balances the spine's registers alone.
set clk_net [[$block findBTerm clk] getNet]
set cluster_pins {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "corr_cluster"} {
    lappend cluster_pins $iterm
  }
}
foreach iterm $cluster_pins {
  $iterm disconnect
}
puts "held [llength $cluster_pins] cluster clock pins"
if {[llength $cluster_pins] != 8} {
  error "the clock net reaches [llength $cluster_pins] cluster clock pins, not 8"
}

# Place a buffer near a point, in um, and join it between two nets
proc add_buffer {name master x y input_net output_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# Build a run of trunk buffers from a net to a point, at most 180 um apart,
# and return the net of the last
proc add_run {prefix input_net x0 x1 y} {
  global trunk_buffer
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / 180.0)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set next [add_net ${prefix}_$stage]
    add_buffer ${prefix}_buf$stage $trunk_buffer $x $y $net $next
    set net $next
  }
  return $net
}

# Trunk: from the clk pin to the middle of the taps, then both ways along the
# spine, splitting once more into a tap at each column. Each tap drives the
# clock pins of the two clusters of its column and the root of that
# column's spine tree.
lassign [spine_extent] spine_bottom spine_top
set spine_y [expr {($spine_bottom + $spine_top) / 2.0}]
set die_width [dbu_um [[$block getDieArea] xMax]]
set columns {}
foreach iterm $cluster_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [format %.3f [dbu_um $x]] $iterm
}
set tap_xs [lsort -real [dict keys $columns]]
if {[llength $tap_xs] != 4} {
  error "expected the cluster clock pins in 4 columns, found [llength $tap_xs]"
}
lassign $tap_xs tap0 tap1 tap2 tap3
set middle [expr {($tap0 + $tap3) / 2.0}]
set west [expr {($tap0 + $tap1) / 2.0}]
set east [expr {($tap2 + $tap3) / 2.0}]
set root_x [expr {$die_width - 10.0}]

set root_net [add_net clk_trunk_root]
add_buffer clk_trunk_root_buf $trunk_buffer $root_x $spine_y $clk_net $root_net
set middle_net [add_run clk_trunk_in $root_net $root_x $middle $spine_y]
set west_net [add_run clk_trunk_west $middle_net $middle $west $spine_y]
set east_net [add_run clk_trunk_east $middle_net $middle $east $spine_y]
set tap_nets {}
set column 0
foreach {branch_net branch_x taps} [list $west_net $west [list $tap0 $tap1] $east_net $east [list $tap2 $tap3]] {
  foreach tap_x $taps {
    set tap_net [add_run clk_tap$column $branch_net $branch_x $tap_x $spine_y]
    foreach iterm [dict get $columns $tap_x] {
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    incr column
  }
}

# Give each column's spine registers and clock gates a root of their own
# beside the tap, taking each clock pin to the nearest column
set spine_nets {}
set spine_roots {}
for {set column 0} {$column < 4} {incr column} {
  set net [add_net clk_spine$column]
  lappend spine_roots [add_buffer clk_spine${column}_buf $tree_buffer [lindex $tap_xs $column] \
    [expr {$spine_y + 1.0}] [lindex $tap_nets $column] $net]
  lappend spine_nets $net
}
set spine_loads {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_trunk_root_buf"} {
    lappend spine_loads $iterm
  }
}
foreach iterm $spine_loads {
  lassign [$iterm getAvgXY] found x y
  set x [dbu_um $x]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $tap_xs $column]) < abs($x - [lindex $tap_xs $nearest])} {
      set nearest $column
    }
  }
  $iterm disconnect
  $iterm connect [lindex $spine_nets $nearest]
}
puts "spine roots: [llength $spine_loads] clock pins in 4 columns"

# Build the trees below the column roots, below every clock gate and from
# the smp_clk pin. The trunk above them is left as drawn. Synthesis gives
# every gate the smallest ICG, which took 180 ps to drive its gated tree, so
# each gate takes the strongest LVT ICG. The gated branches are not
# balanced against the free ones: moving the gates up the column tree made
# hold worse (-53 ns against -17 ns before repair), because the moved gates
# loaded the upper nets, so hold repair takes up the difference.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set smp_net [[$block findBTerm smp_clk] getNet]
set build_nets [concat $spine_nets $gated_nets [list $smp_net]]
set names {}
foreach net $build_nets {
  lappend names [$net getName]
}
clock_tree_synthesis -clk_nets $names -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
puts "trees: [llength $build_nets] nets built, [llength $gated_nets] behind clock gates"

# Nets of a column's ungated tree, reached from its root through tree
# buffers alone
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set out [[[$iterm getInst] getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $nets
}

# Registers of a net's tree, through buffers and clock gates
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set out [[[$iterm getInst] getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[tree_registers $out]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set values {}
  foreach iterm $iterms {
    set value [arrival [sta_pin $iterm]]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [mean $values]
}

# Delay each column's spine tree to match its clusters: the spine's
# registers should see the clock when the clusters' own registers do, at
# the tap's arrival plus the cluster's mean register arrival, which the
# cluster's view writes beside itself. The delay buffers go between the tap
# and the column root, one at a time at first to measure a stage.
proc cluster_latency {corner} {
  global cluster_dir
  set channel [open $cluster_dir/corr_cluster_$corner.latency]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

proc column_registers {column} {
  global spine_nets
  return [tree_registers [lindex $spine_nets $column]]
}

proc column_ungated {column} {
  global spine_nets
  set found {}
  foreach net [tree_nets [lindex $spine_nets $column]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc set_delay {column count} {
  global block delay_buffer tap_nets spine_roots tap_xs spine_y
  set root [lindex $spine_roots $column]
  set old_insts {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[string match clk_spine${column}_delay*_buf [$inst getName]]} {
      lappend old_insts $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match clk_spine${column}_delay* [$net getName]]} {
      lappend old_nets $net
    }
  }
  foreach inst $old_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  set input [$root findITerm A]
  $input disconnect
  set net [lindex $tap_nets $column]
  for {set stage 0} {$stage < $count} {incr stage} {
    set next [add_net clk_spine${column}_delay$stage]
    add_buffer clk_spine${column}_delay${stage}_buf $delay_buffer \
      [expr {[lindex $tap_xs $column] - 1.0 - 0.6 * $stage}] [expr {$spine_y - 1.0}] $net $next
    set net $next
  }
  $input connect $net
}

proc column_error {column} {
  global columns tap_xs
  sta::worst_slack -max
  set target [expr {[mean_arrival [dict get $columns [lindex $tap_xs $column]]] + [cluster_latency slow]}]
  return [expr {$target - [mean_arrival [column_ungated $column]]}]
}

set errors {}
for {set column 0} {$column < 4} {incr column} {
  lappend errors [column_error $column]
}
for {set column 0} {$column < 4} {incr column} {
  set_delay $column 1
}
estimate_parasitics -placement
set counts {}
for {set column 0} {$column < 4} {incr column} {
  set step [expr {max(5.0, [lindex $errors $column] - [column_error $column])}]
  lappend counts [expr {max(0, 1 + int(round([column_error $column] / $step)))}]
  dict set steps $column $step
}
for {set round 0} {$round < 4} {incr round} {
  for {set column 0} {$column < 4} {incr column} {
    set_delay $column [lindex $counts $column]
  }
  estimate_parasitics -placement
  set done 1
  for {set column 0} {$column < 4} {incr column} {
    set error [column_error $column]
    set step [dict get $steps $column]
    puts [format "column %d: %d delay buffers, ungated spine registers %.1f ps from the clusters'" $column [lindex $counts $column] [expr {-$error}]]
    if {abs($error) >= 0.6 * $step} {
      lset counts $column [expr {max(0, [lindex $counts $column] + int(round($error / $step)))}]
      set done 0
    }
  }
  if {$done} {
    break
  }
}
if {!$done} {
  for {set column 0} {$column < 4} {incr column} {
    set_delay $column [lindex $counts $column]
  }
  estimate_parasitics -placement
}
# Bring the navigation port registers into the window around the spine's
# mean clock: a run of delay buffers goes in front of the driver of each
# clock leaf whose port registers arrive more than half the window early.
# In the first pass, 8 of them were 52 ps early against a window of 46 ps.
proc spine_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {![string match ICG* $cell] && $cell ne "corr_cluster"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_mean {pins} {
  set values {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [expr {[llength $values] > 0 ? [mean $values] : ""}]
}

set port_window [expr {0.05 * 925.9}]
set nav_registers {}
foreach port [get_ports {nav_rx_valid nav_rx_last nav_rx_data* nav_tx_credit nav_peer_up}] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      lappend nav_registers [$iterm getInst]
    }
  }
}
foreach port [get_ports {nav_rx_credit nav_tx_valid nav_tx_last nav_tx_data* nav_link_up}] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      lappend nav_registers [$iterm getInst]
    }
  }
}
# The registers are taken in the order of their names. Sorting the handles
# themselves sorted them by memory address, which moves between runs: two
# runs of this stage on one placement buffered the port leaves in another
# order, with other names and delays (runs/clean-2.rst).
set port_leaves [dict create]
foreach name [lsort -unique -dictionary [lmap inst $nav_registers {$inst getName}]] {
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  dict lappend port_leaves [[$clock_iterm getNet] getName] $clock_iterm
}
sta::worst_slack -max
set spine_mean [pin_mean [spine_register_pins]]
set leaf_index 0
set moved_leaves 0
dict for {leaf iterms} $port_leaves {
  set early [expr {$spine_mean - [mean_arrival $iterms]}]
  set driver [[$block findNet $leaf] getFirstOutput]
  if {$early < 0.5 * $port_window || $driver eq "NULL"} {
    continue
  }
  set root [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
  set upstream [$root getNet]
  lassign [$root getAvgXY] found x y
  set count 0
  while {$early > 0.25 * $port_window && $count < 8} {
    $root disconnect
    set next [add_net clk_port_delay${leaf_index}_$count]
    add_buffer clk_port_delay${leaf_index}_${count}_buf $delay_buffer [expr {[dbu_um $x] - 0.6 * ($count + 1)}] \
      [dbu_um $y] $upstream $next
    $next setSigType CLOCK
    $root connect $next
    set upstream $next
    incr count
    estimate_parasitics -placement
    sta::worst_slack -max
    set early [expr {$spine_mean - [mean_arrival $iterms]}]
  }
  puts [format "port leaf %s: %d delay buffers, port registers %.1f ps from the mean" $leaf $count [expr {-$early}]]
  incr leaf_index
}

puts "tree: [expr {[clock seconds] - $start}] s"
if {[info exists ::env(CTS_STOP_AFTER_TREE)] && $::env(CTS_STOP_AFTER_TREE) ne ""} {
  write_db [file rootname $output]_tree.odb
  exit
}

# Set the port budgets against the built tree
read_mode $sdc_file -placement
sta::worst_slack -max
foreach corner {slow fast} {
  set values {}
  foreach iterm $cluster_pins {
    lappend values [arrival [sta_pin $iterm] $corner]
  }
  set spine_values {}
  for {set column 0} {$column < 4} {incr column} {
    foreach iterm [column_registers $column] {
      lappend spine_values [arrival [sta_pin $iterm] $corner]
    }
  }
  puts [format "%s: cluster clock pins %.1f to %.1f ps, cluster registers about %.1f ps, spine registers %.1f ps mean (%.1f to %.1f)" \
    $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[mean $values] + [cluster_latency $corner]}] [mean $spine_values] \
    [tcl::mathfunc::min {*}$spine_values] [tcl::mathfunc::max {*}$spine_values]]
}
report_slack "after tree"

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
take_port_references

# Repair setup in the functional mode at both corners
repair_timing -setup -setup_margin 5
report_slack "after setup repair"

# Repair hold with the test controls released, so that the shift paths get
# hold repair too
foreach name {scan_en test_mode} {
  unset_case_analysis [get_ports $name]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
repair_shift_hold -placement 10
detailed_placement
check_placement -verbose

# Report in the functional mode, as a fresh session reads the database
read_mode $sdc_file -placement 0
report_slack "after repair"

report_utilization "after tree"
puts "cts: [expr {[clock seconds] - $start}] s"
write_stage_db $output
