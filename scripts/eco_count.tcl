# Instances touched by an ECO round, and the kinds of change
#
# Run as: ECO_BEFORE=build/revb/corr_cluster/base.odb ECO_AFTER=build/revb/corr_cluster/6_final.odb \
#           openroad -no_init -no_splash -exit scripts/eco_count.tcl
# ECO_LIMIT_PCT sets another limit than the specification's 4%.
#
# Seen to fail: tests/revb/eco_count_test.sh doctors scratch copies of a
# layout of the cluster (flavour swaps over the limit, a removed buffer, an
# added gate, an added flip-flop, swapped pins, a change of function and a
# moved tap) and each fails, while a copy with a resize, a swap, a move and
# an added buffer passes.

source [file join [file dirname [info script]] .. eco change_list.tcl]
set limit_pct [expr {[info exists ::env(ECO_LIMIT_PCT)] ? $::env(ECO_LIMIT_PCT) : 4.0}]

proc fail {text} {
  puts "FAIL eco count: $text"
  exit 1
}

# Read the master, place, orientation and status of every instance, the
# net on each signal pin, the driver of each net and the net of each port.
# Fillers and decaps are left out, because each round takes the fillers out
# and fills again. Taps are kept apart: they are not counted, but must not
# change.
proc read_layout {path} {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
  puts "reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "read_db $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    fail "$path holds no design"
  }
  set block [$chip getBlock]
  set cells [dict create]
  set taps [dict create]
  set pins [dict create]
  set drivers [dict create]
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set state [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]]} {
      dict set taps $name $state
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr fillers
      continue
    }
    dict set cells $name $state
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      lappend connections $pin [$net getName]
      if {[$iterm isOutputSignal]} {
        dict lappend drivers [$net getName] [list $name $pin]
      }
    }
    dict set pins $name $connections
  }
  set outputs [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set outputs [$bterm getName] [$net getName]
    } else {
      dict lappend drivers [$net getName] [list port [$bterm getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      dict set drivers [$net getName] [list [list supply [$net getName]]]
    }
  }
  set name [$block getName]
  odb::dbDatabase_destroy $db
  puts "  $name: [dict size $cells] instances, [dict size $taps] taps, $fillers fillers and decaps left out"
  return [dict create name $name cells $cells taps $taps pins $pins drivers $drivers outputs $outputs]
}

set before [read_layout $::env(ECO_BEFORE)]
set after [read_layout $::env(ECO_AFTER)]
if {[dict get $before name] ne [dict get $after name]} {
  fail "the databases hold different designs, [dict get $before name] and [dict get $after name]"
}
set old_cells [dict get $before cells]
set new_cells [dict get $after cells]

# Sort every difference. An instance counts once, as touched, if it was
# resized, swapped to another flavour, added or moved. A round may only
# resize, swap the flavour, add a buffer or delay cell and move a placed
# cell: any other change is a fault.
set counts [dict create resized 0 swapped 0 added 0 removed 0 moved 0 touched 0]
set faults {}
dict for {name state} $new_cells {
  lassign $state new_master new_x new_y new_orient
  if {![dict exists $old_cells $name]} {
    dict incr counts added
    dict incr counts touched
    if {[is_sequential_master $new_master]} {
      lappend faults "adds the sequential cell $name ($new_master)"
    } elseif {![is_buffer_master $new_master]} {
      lappend faults "adds $name ($new_master), which is not a buffer or delay cell"
    }
    continue
  }
  lassign [dict get $old_cells $name] old_master old_x old_y old_orient old_status
  set touched 0
  if {$old_master ne $new_master} {
    if {[cell_function $old_master] ne [cell_function $new_master]} {
      lappend faults "changes $name from $old_master to $new_master, another function"
    }
    dict incr counts [expr {[flavour_stem $old_master] eq [flavour_stem $new_master] ? "swapped" : "resized"}]
    set touched 1
  }
  if {[list $old_x $old_y $old_orient] ne [list $new_x $new_y $new_orient]} {
    dict incr counts moved
    if {$old_status ne "PLACED"} {
      lappend faults "moves $name ($old_master), which was $old_status"
    }
    set touched 1
  }
  if {$touched} {
    dict incr counts touched
  }
}
dict for {name state} $old_cells {
  if {![dict exists $new_cells $name]} {
    dict incr counts removed
    dict incr counts touched
    lappend faults "removes $name ([lindex $state 0])"
  }
}

# Keep every tap
set old_taps [dict get $before taps]
set new_taps [dict get $after taps]
dict for {name state} $old_taps {
  if {![dict exists $new_taps $name]} {
    lappend faults "removes the tap $name"
  } elseif {[dict get $new_taps $name] ne $state} {
    lappend faults "changes the tap $name from {$state} to {[dict get $new_taps $name]}"
  }
}
dict for {name state} $new_taps {
  if {![dict exists $old_taps $name]} {
    lappend faults "adds the tap $name"
  }
}

# The driver of a net before the round, and after it, seen through the
# buffers that the round added
proc old_driver {net} {
  global before
  if {$net eq ""} {
    return unconnected
  }
  if {![dict exists $before drivers $net]} {
    return undriven
  }
  return [lsort [dict get $before drivers $net]]
}
proc new_driver {net} {
  global after old_cells
  for {set step 0} {$step <= [dict size [dict get $after cells]]} {incr step} {
    if {$net eq ""} {
      return unconnected
    }
    if {![dict exists $after drivers $net]} {
      return undriven
    }
    set drivers [dict get $after drivers $net]
    lassign [lindex $drivers 0] name pin
    if {[llength $drivers] != 1 || $name in {port supply} || [dict exists $old_cells $name]
        || ![is_buffer_master [lindex [dict get $after cells $name] 0]]} {
      return [lsort $drivers]
    }
    # An added buffer: go on from its input
    set net ""
    foreach {buffer_pin buffer_net} [dict get $after pins $name] {
      if {$buffer_pin ne $pin} {
        set net $buffer_net
      }
    }
  }
  return loop
}

# Every load of the old layout must see its old driver, through added
# buffers only: a pin moved to another signal, swapped pins or a removed
# buffer fail here
set old_pins [dict get $before pins]
set new_pins [dict get $after pins]
dict for {name state} $old_cells {
  if {![dict exists $new_cells $name]} {
    continue
  }
  set old_nets [dict get $old_pins $name]
  set new_nets [dict get $new_pins $name]
  set names [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]]
  foreach pin $names {
    set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
    set new_net [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
    set old_source [old_driver $old_net]
    if {[lsearch -exact $old_source [list $name $pin]] >= 0} {
      continue
    }
    set new_source [new_driver $new_net]
    if {$new_source ne $old_source} {
      lappend faults "connects $name/$pin to {[join $new_source]}, which had {[join $old_source]}"
    }
  }
}
set old_outputs [dict get $before outputs]
set new_outputs [dict get $after outputs]
dict for {port old_net} $old_outputs {
  set new_net [expr {[dict exists $new_outputs $port] ? [dict get $new_outputs $port] : ""}]
  if {[new_driver $new_net] ne [old_driver $old_net]} {
    lappend faults "connects the output $port to {[join [new_driver $new_net]]}, which had {[join [old_driver $old_net]]}"
  }
}

# The input of each added buffer must carry a signal of the old layout
dict for {name state} $new_cells {
  if {[dict exists $old_cells $name] || ![is_buffer_master [lindex $state 0]]} {
    continue
  }
  set inputs 0
  foreach {pin net} [dict get $new_pins $name] {
    set drivers [expr {[dict exists $after drivers $net] ? [dict get $after drivers $net] : {}}]
    if {[lsearch -exact $drivers [list $name $pin]] >= 0} {
      continue
    }
    incr inputs
    if {[new_driver $net] in {undriven loop}} {
      lappend faults "adds the buffer $name with its $pin on $net, which is [new_driver $net]"
    }
  }
  if {$inputs == 0} {
    lappend faults "adds the buffer $name with no input connected"
  }
}

# Report the count and the faults
set instances [dict size $old_cells]
set limit [expr {int(floor($instances * $limit_pct / 100.0))}]
set touched [dict get $counts touched]
puts [format "level %s: %d instances in the start layout" [dict get $before name] $instances]
foreach kind {swapped resized added removed moved} {
  puts [format "  %-8s %6d" $kind [dict get $counts $kind]]
}
puts [format "  touched  %6d (%.2f%%), limit %d (%s%%)" $touched [expr {100.0 * $touched / $instances}] $limit $limit_pct]
foreach fault [lrange $faults 0 19] {
  puts "error: the round $fault"
}
if {[llength $faults] > 20} {
  puts "error: [expr {[llength $faults] - 20}] more faults"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] changes outside resizes, flavour swaps, added buffers and moves of placed cells"
}
if {$touched > $limit} {
  fail [format "%d instances touched, over %s%% of %d (%d)" $touched $limit_pct $instances $limit]
}
puts [format "PASS eco count: %d instances touched of %d allowed" $touched $limit]
exit 0
