# Change list of a revision B round
#
# Run as: LIST_LEVEL=corr_cluster LIST_BASE=build/revb/corr_cluster/base.odb \
#           LIST_EDITED=build/revb/corr_cluster/4_round1_edit.odb LIST_OUTPUT=eco/corr_cluster_round1.changes \
#           LIST_RUN="text naming the run" openroad -no_init -no_splash -exit eco/write_change_list.tcl
# The edited database may be routed or filled: wires and fillers are not
# part of the list.

source [file join [file dirname [info script]] change_list.tcl]
set level $::env(LIST_LEVEL)
set round [expr {[info exists ::env(LIST_ROUND)] ? $::env(LIST_ROUND) : 1}]
set run [expr {[info exists ::env(LIST_RUN)] ? $::env(LIST_RUN) : ""}]
set output $::env(LIST_OUTPUT)

proc read_block {path} {
  global level
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  puts "reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  return $block
}

proc output_nets {block name connections} {
  set master [[$block findInst $name] getMaster]
  set nets {}
  foreach {pin net} $connections {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      lappend nets $net
    }
  }
  return $nets
}

proc pins_of {block name} {
  set connections {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $connections
}

# Read both layouts and sum the base as a whole and the edited one without
# its fillers
set base_block [read_block $::env(LIST_BASE)]
set edited_block [read_block $::env(LIST_EDITED)]
set base_state [layout_state $base_block]
set base_sum [dump_sum [canonical_dump $base_state]]
set base_count [dict size [dict get $base_state insts]]
set base_state [layout_state $base_block 0]
set edited_state [layout_state $edited_block 0]
set result_sum [dump_sum [canonical_dump $edited_state]]
set result_count [dict size [dict get $edited_state insts]]
puts "base: $base_count instances, sum $base_sum"
puts "edited, fillers left out: $result_count instances, sum $result_sum"

# Ports and net types are never changed by a round
dict for {name net} [dict get $base_state ports] {
  if {[dict get $edited_state ports $name] ne $net} {
    error "port $name moved from net $net to [dict get $edited_state ports $name]; a list does not carry port changes"
  }
}
set base_nets [dict get $base_state nets]
set edited_nets [dict get $edited_state nets]
set added_nets [dict create]
set removed_nets [dict create]
dict for {name type} $edited_nets {
  if {![dict exists $base_nets $name]} {
    dict set added_nets $name $type
  } elseif {[dict get $base_nets $name] ne $type} {
    error "net $name changed its type from [dict get $base_nets $name] to $type"
  }
}
dict for {name type} $base_nets {
  if {![dict exists $edited_nets $name]} {
    dict set removed_nets $name $type
  }
}

# Sort the instances
set base_insts [dict get $base_state insts]
set edited_insts [dict get $edited_state insts]
set swaps {}
set sizes {}
set moves {}
set removed {}
set added {}
dict for {name fields} $edited_insts {
  if {![dict exists $base_insts $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_insts $name] old x y orient status source
  lassign $fields new new_x new_y new_orient new_status new_source
  if {$status ne $new_status || $source ne $new_source} {
    error "instance $name changed from $status $source to $new_status $new_source"
  }
  if {$old ne $new} {
    set record [list $name $old $new $x $y $orient]
    if {[flavour_stem $old] eq [flavour_stem $new]} {
      lappend swaps [list swap {*}$record]
    } else {
      lappend sizes [list size {*}$record]
    }
  }
  if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} {
    lappend moves [list move $name $x $y $orient $new_x $new_y $new_orient]
  }
}
dict for {name fields} $base_insts {
  if {![dict exists $edited_insts $name]} {
    lappend removed $name
  }
}

# A round may not remove a cell, so an edited layout without one of the
# base's cells or nets makes no list
foreach name [lsort $removed] {
  puts "error: $name ([lindex [dict get $base_insts $name] 0]) is not in the edited layout"
}
foreach name [lsort [dict keys $removed_nets]] {
  puts "error: net $name is not in the edited layout"
}
if {[llength $removed] > 0 || [dict size $removed_nets] > 0} {
  error "the edited layout lacks [llength $removed] instances and [dict size $removed_nets] nets of the base, and a round may not remove a cell"
}

# Pins of the kept instances that changed net
set base_pins [dict get $base_state pins]
set edited_pins [dict get $edited_state pins]
set connects [dict create]
dict for {key net} $base_pins {
  if {![dict exists $edited_insts [lindex $key 0]]} {
    continue
  }
  set new [expr {[dict exists $edited_pins $key] ? [dict get $edited_pins $key] : ""}]
  if {$new ne $net} {
    dict set connects $key [list $net $new]
  }
}
dict for {key net} $edited_pins {
  if {[dict exists $base_insts [lindex $key 0]] && ![dict exists $base_pins $key]} {
    dict set connects $key [list "" $net]
  }
}
puts "differences: [llength $swaps] swapped, [llength $sizes] resized, [llength $moves] moved,\
  [llength $added] added, [dict size $added_nets] nets added, [dict size $connects] pins connected again"

# Give each connection and net to the added cell whose output net it is
# on, so that the list reads cell by cell
proc take_connects {net} {
  global connects
  set taken {}
  foreach key [lsort [dict keys $connects]] {
    lassign [dict get $connects $key] old new
    if {$new eq $net} {
      lappend taken [list connect {*}$key $old $new]
      dict unset connects $key
    }
  }
  return $taken
}

set added_records {}
foreach name [lsort $added] {
  lassign [dict get $edited_insts $name] master x y orient status source
  set connections [pins_of $edited_block $name]
  set outputs [output_nets $edited_block $name $connections]
  foreach net $outputs {
    if {[dict exists $added_nets $net]} {
      lappend added_records [list net add $net [dict get $added_nets $net]]
      dict unset added_nets $net
    }
  }
  lappend added_records [list add $name $master $x $y $orient $connections $status $source]
  foreach net $outputs {
    lappend added_records {*}[take_connects $net]
  }
}

set other_records {}
foreach name [lsort [dict keys $added_nets]] {
  lappend other_records [list net add $name [dict get $added_nets $name]]
}
foreach key [lsort [dict keys $connects]] {
  lappend other_records [list connect {*}$key {*}[dict get $connects $key]]
}

# Write the list
set channel [open $output.part w]
puts $channel "# $level revision B round $round: changes to revision A's final layout"
puts $channel "#"
puts $channel "# Written by eco/write_change_list.tcl (make revb-lists) from the round's"
puts $channel "# database against the base it was made on. Do not edit: the round checks"
puts $channel "# the old state in every line and the base's sum before it changes"
puts $channel "# anything, and the sum of its layout after the list."
puts $channel "#"
puts $channel "#   swap, size  NAME OLD_MASTER NEW_MASTER X Y ORIENT"
puts $channel "#   move        NAME X Y ORIENT NEW_X NEW_Y NEW_ORIENT"
puts $channel "#   add         NAME MASTER X Y ORIENT {PIN NET ...} STATUS SOURCE"
puts $channel "#   connect     NAME PIN OLD_NET NEW_NET"
puts $channel "#   net         add NAME TYPE"
puts $channel "#"
puts $channel "# Places are the lower left corner in database units (nm). The sums are"
puts $channel "# SHA-256 of the canonical dump of each layout (eco/change_list.tcl):"
puts $channel "# instances with master, place, orientation, status and source, pin"
puts $channel "# connections, ports and nets; the result leaves the fillers out."
puts $channel [list level $level]
puts $channel [list round $round]
puts $channel [list generator eco/write_change_list.tcl]
puts $channel [list run $run]
puts $channel [list base [file tail $::env(LIST_BASE)] $base_count sha256 $base_sum]
puts $channel [list result [file tail $::env(LIST_EDITED)] $result_count sha256 $result_sum]
puts $channel [list counts swapped [llength $swaps] resized [llength $sizes] moved [llength $moves] \
  added [llength $added]]
foreach {title records} [list \
    "Flavour swaps, made before the layout is opened" [lsort $swaps] \
    "Resized cells" [lsort $sizes] \
    "Moved cells" [lsort $moves] \
    "Added cells, each with its new net and the loads it drives" $added_records \
    "Other nets and connections" $other_records] {
  if {[llength $records] == 0} {
    continue
  }
  puts $channel ""
  puts $channel "# $title"
  foreach record $records {
    puts $channel $record
  }
}
close $channel

# Hold the list to the kinds of change that a round may make
set faults [check_change_kinds [read_change_list $output.part]]
foreach fault $faults {
  puts "error: $fault"
}
if {[llength $faults] > 0} {
  file delete $output.part
  error "the edited layout makes [llength $faults] changes that a round may not make"
}
file rename -force $output.part $output
puts "wrote $output"
