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

# Size every clock gate up and move it to the middle of its registers, or
# beside its SRAM's clock pin. Synthesis gives ICGx1, which drove 64
# registers with no buffer below it and made the gated registers up to
# 100 ps late.
set gate_master ICGx5_ASAP7_75t_R
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getFirstOutput] eq "NULL"} {
    continue
  }
  set gated_net [[$inst getFirstOutput] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count - [[$inst getMaster] getWidth] / 2}] [expr {$sum_y / $count}]
    incr moved
  }
}
detailed_placement
puts "moved $moved clock gates to their registers"

# Build the tree from large LVT buffers
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Far leaf sinks. The tree builder places a leaf buffer without regard to
# the SRAMs, and may give one leaf registers on both sides of an SRAM. On
# run mend-1's cluster, nine read registers of gen_part[7] hung on a leaf
# buffer 42 um away across their SRAM, and store_data[58] on a leaf whose
# other registers lay 30 um away on the far side. The router took those
# wires round the SRAM row, on M2 and M3 along the core's lower edge (one
# M2 run of 52 um), and the pins read up to 220 ps of clock slew at TT
# against the specification's 60 ps, after the finishing stage had made the
# drivers SLVT. So each register clock pin more than far_leaf_um from its
# leaf buffer leaves that buffer: a leaf whose registers are all far gets
# its buffer moved to their middle, and a leaf that also has near loads
# gives its far registers to a new buffer of the same master, fed from the
# same net as the leaf buffer and placed at their middle. Each keeps the
# buffer count of its branch, and the balancing below evens out the rest.
set far_leaf_um 25.0
proc mend_far_leaves {limit_um} {
  set block [ord::get_db_block]
  set limit [um $limit_um]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves $net
    }
  }
  set moved 0
  set split 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    set buffer [$driver getInst]
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set near 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set register [expr {[[$iterm getMTerm] getName] eq "CLK" \
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
      if {$register && abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far $iterm
      } else {
        incr near
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$buffer getMaster]
    set cx [expr {$sum_x / [llength $far] - [$master getWidth] / 2}]
    set cy [expr {$sum_y / [llength $far]}]
    if {$near == 0} {
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      incr moved
      puts [format "far leaf: %s moved %.1f um to its %d registers" [$buffer getName] \
        [dbu_um [expr {abs($cx - $dx) + abs($cy - $dy)}]] [llength $far]]
      continue
    }
    set feed [[$buffer findITerm A] getNet]
    if {$feed eq "NULL"} {
      continue
    }
    incr split
    set name clk_far_leaf_$split
    set inst [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $leaf
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $leaf
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    puts [format "far leaf: %d registers of %s to %s beside them" [llength $far] [$net getName] $name]
  }
  puts "far leaves over $limit_um um: $moved leaf buffers moved, $split new leaf buffers"
}
mend_far_leaves $far_leaf_um

# Find the leaves of the ungated register tree, reached from the clock port
# through tree buffers alone
set block [ord::get_db_block]
set leaf_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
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

# Find every net that drives register clock pins, with the input pin of its
# driver (a tree buffer or a clock gate), through buffers and gates from the
# clock port
proc leaf_groups {} {
  global sample_master context_master
  set block [ord::get_db_block]
  set groups {}
  set pending [list [[$block findBTerm clk] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      } elseif {$master ni [list $sample_master $context_master]} {
        lappend sinks $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $sinks] > 0 && $driver ne "NULL"} {
      set root [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
      lappend groups [list $root $sinks]
    }
  }
  return $groups
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set value [arrival [sta_pin $iterm]]
    if {$value ne ""} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

# Report the arrival at the slow corner by branch: ungated registers, gated
# registers and SRAM clock pins
proc report_branches {label} {
  global sample_master context_master
  sta::worst_slack -max
  set kinds [dict create ungated {} gated {} sram {}]
  foreach group [leaf_groups] {
    lassign $group root sinks
    set kind ungated
    set inst [$root getInst]
    for {set depth 0} {$depth < 30} {incr depth} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set kind gated
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set inst [[[$input getNet] getFirstOutput] getInst]
    }
    foreach iterm $sinks {
      set value [arrival [sta_pin $iterm]]
      if {$value ne ""} {
        dict lappend kinds $kind $value
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [list $sample_master $context_master]} {
      set value [arrival [sta_pin [$inst findITerm clk]]]
      if {$value ne ""} {
        dict lappend kinds sram $value
      }
    }
  }
  set all {}
  foreach kind {ungated gated sram} {
    set values [lsort -real [dict get $kinds $kind]]
    lappend all {*}$values
    if {[llength $values] > 0} {
      puts [format "%s: %s clock pins %d, %.1f to %.1f ps, mean %.1f" $label $kind [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  set all [lsort -real $all]
  puts [format "%s: skew %.1f ps over %d clock pins" $label [expr {[lindex $all end] - [lindex $all 0]}] [llength $all]]
}

estimate_parasitics -placement
report_branches "tree as built"

# Balance the branches. The registers of every leaf that arrives early are
# moved behind a run of delay buffers on their own leaf net, ending in a
# tree buffer, so that nothing else on the leaf moves with them. The runs
# are sized in rounds from the delay that they add there. The target is the
# mean of the latest tenth of the leaves, so that the few late ones are not
# chased.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_driver BUFx12_ASAP7_75t_L
proc set_delay {index sinks count} {
  global delay_buffer delay_driver delay_chains
  set block [ord::get_db_block]
  set leaf [dict get $::delay_inputs $index]
  foreach iterm $sinks {
    $iterm disconnect
  }
  if {[info exists delay_chains($index)]} {
    foreach {inst net} $delay_chains($index) {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set delay_chains($index) {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set current $leaf
  for {set stage 0} {$stage < $count} {incr stage} {
    set master [[ord::get_db] findMaster [expr {$stage == $count - 1 ? $delay_driver : $delay_buffer}]]
    set name clk_delay_${index}_$stage
    set inst [odb::dbInst_create $block $master $name]
    set next [odb::dbNet_create $block ${name}_net]
    $inst setLocation [expr {$x - [$master getWidth] * ($count - $stage)}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $current
    [$inst findITerm Y] connect $next
    $next setSigType CLOCK
    lappend delay_chains($index) $inst $next
    set current $next
  }
  foreach iterm $sinks {
    $iterm connect $current
  }
}

# Size the runs of a list of groups, each a list of the pins to move and
# the pins to measure, in rounds
set ::delay_inputs {}
proc balance_groups {groups target first} {
  set means {}
  set counts {}
  set index $first
  foreach group $groups {
    set mean [mean_arrival [lindex $group 1]]
    lappend means $mean
    dict set ::delay_inputs $index [[lindex $group 0 0] getNet]
    set count [expr {$target - $mean > 8.0 ? 1 : 0}]
    if {$count > 0} {
      set_delay $index [lindex $group 0] $count
    }
    lappend counts $count
    incr index
  }
  estimate_parasitics -placement
  sta::worst_slack -max
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    set index $first
    set new_counts {}
    foreach group $groups count $counts mean $means {
      set wanted $count
      if {$count > 0} {
        set now [mean_arrival [lindex $group 1]]
        set step [expr {max(4.0, ($now - $mean) / $count)}]
        set wanted [expr {min(12, max(0, $count + int(round(($target - $now) / $step))))}]
        if {$wanted != $count} {
          set_delay $index [lindex $group 0] $wanted
          incr changed
        }
      }
      lappend new_counts $wanted
      incr index
    }
    set counts $new_counts
    estimate_parasitics -placement
    sta::worst_slack -max
    puts "balance round $round: $changed leaves changed, [tcl::mathop::+ {*}$counts] delay buffers"
    if {$changed == 0} {
      break
    }
  }
}

# Balance the register leaves
estimate_parasitics -placement
sta::worst_slack -max
set groups {}
set means {}
foreach group [leaf_groups] {
  lappend groups [list [lindex $group 1] [lindex $group 1]]
  lappend means [mean_arrival [lindex $group 1]]
}
set sorted [lsort -real -decreasing $means]
set late [lrange $sorted 0 [expr {max(0, [llength $sorted] / 10 - 1)}]]
set target [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
puts [format "leaf groups %d, mean arrival %.1f to %.1f ps, target %.1f ps" [llength $groups] \
  [lindex $sorted end] [lindex $sorted 0] $target]
balance_groups $groups $target 0

# Hang each SRAM clock gate on the leaf nearest to it, then move it up its
# branch a tree level at a time while its macro pin arrives late. A gate
# takes about 100 ps, so it sits a level or two above the registers. Each
# moved gate is fed by a buffer of its own beside the tree buffer that it
# passes, because a gate wired straight to an upper net loaded that net and
# made every register below it 50 ps late.
set macro_pins {}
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
  foreach iterm [[[[$pin getInst] getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend macro_pins $iterm
    }
  }
}
set feed_master [[ord::get_db] findMaster $delay_driver]
set feeds [dict create]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set moved 0
  set index 0
  foreach pin $held_pins macro_pin $macro_pins {
    incr index
    if {[arrival [sta_pin $macro_pin]] < $target + 10.0} {
      continue
    }
    set feed ""
    set below [$pin getNet]
    if {[dict exists $feeds $index]} {
      set feed [dict get $feeds $index]
      set below [[$feed findITerm A] getNet]
    }
    set driver [$below getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set passed [$driver getInst]
    set upper [$passed findITerm A]
    if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
      continue
    }
    if {$feed eq ""} {
      set feed [odb::dbInst_create $block $feed_master clk_sram_feed_$index]
      set feed_net [odb::dbNet_create $block clk_sram_feed_${index}_net]
      $feed_net setSigType CLOCK
      [$feed findITerm Y] connect $feed_net
      $pin disconnect
      $pin connect $feed_net
      dict set feeds $index $feed
    } else {
      [$feed findITerm A] disconnect
    }
    [$feed findITerm A] connect [$upper getNet]
    $feed setLocation {*}[$passed getLocation]
    $feed setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    break
  }
}

# Balance the SRAM pins that arrive early
set sram_groups {}
foreach pin $held_pins macro_pin $macro_pins {
  lappend sram_groups [list [list $pin] [list $macro_pin]]
}
balance_groups $sram_groups $target [llength $groups]
foreach pin $held_pins macro_pin $macro_pins {
  puts [format "%s on %s, macro clock %.1f ps" [[$pin getInst] getName] [[$pin getNet] getName] \
    [arrival [sta_pin $macro_pin]]]
}

report_branches "tree balanced"
puts "tree: [expr {[clock seconds] - $start}] s"
if {[info exists ::env(CTS_STOP_AFTER_TREE)] && $::env(CTS_STOP_AFTER_TREE) ne ""} {
  write_db [file rootname $output]_tree.odb
  exit
}

# Set the port budgets against the built tree
read_mode $sdc_file -placement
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
repair_shift_hold -placement 10
detailed_placement
check_placement -verbose

# Report in the functional mode, as a fresh session reads the database
read_mode $sdc_file -placement
report_slack "after repair"

report_utilization "after tree"
puts "cts: [expr {[clock seconds] - $start}] s"
write_stage_db $output
