# Revision B change lists

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Instances, pin connections, ports and nets of a block, as dictionaries.
# Fillers are left out on request, since a round takes them out first.
proc layout_state {block {fillers 1}} {
  set insts [dict create]
  set pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!$fillers && [is_filler $master]} {
      continue
    }
    set name [$inst getName]
    dict set insts $name [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst getSourceType]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
      }
    }
  }
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [$net getSigType]
  }
  return [dict create insts $insts pins $pins ports $ports nets $nets]
}

# Canonical dump of a state: one sorted line per instance, connected pin,
# port and net
proc canonical_dump {state} {
  set lines {}
  dict for {name fields} [dict get $state insts] {
    lappend lines [list inst $name {*}$fields]
  }
  dict for {key net} [dict get $state pins] {
    lappend lines [list pin {*}$key $net]
  }
  dict for {name net} [dict get $state ports] {
    lappend lines [list port $name $net]
  }
  dict for {name type} [dict get $state nets] {
    lappend lines [list net $name $type]
  }
  return [join [lsort $lines] \n]\n
}

proc dump_sum {text} {
  set channel [file tempfile path]
  fconfigure $channel -translation lf -encoding utf-8
  puts -nonewline $channel $text
  close $channel
  set sum [lindex [exec sha256sum $path] 0]
  file delete $path
  return $sum
}

proc flavour_stem {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}

# Read a list into a dictionary: header keys, and the records with their
# line numbers
proc read_change_list {path} {
  if {![file isfile $path]} {
    error "change list $path does not exist"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set header [dict create]
  set records {}
  set number 0
  set sizes [dict create swap 7 size 7 move 8 remove 7 add 9 connect 5 net 4]
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line}]} {
      error "change list $path line $number: unparsed line"
    }
    set kind [lindex $line 0]
    switch -- $kind {
      level - round - generator - run - base - result - counts {
        dict set header $kind [lrange $line 1 end]
      }
      swap - size - move - remove - add - connect - net {
        if {[llength $line] != [dict get $sizes $kind]
            || ($kind eq "net" && [lindex $line 1] ni {add remove})} {
          error "change list $path line $number: malformed $kind record"
        }
        lappend records [list $number {*}$line]
      }
      default {
        error "change list $path line $number: unknown record $kind"
      }
    }
  }
  foreach key {level base result} {
    if {![dict exists $header $key]} {
      error "change list $path: no $key line in the header"
    }
  }
  return [dict create path $path header $header records $records]
}

# Check every record against the old state it gives, then the whole base
# against the base sum. Every mismatch is printed with its instance or net
# and the round stops.
proc check_change_list {changes} {
  global level
  set path [dict get $changes path]
  set header [dict get $changes header]
  if {[lindex [dict get $header level] 0] ne $level} {
    error "change list $path is for [dict get $header level], this round is $level"
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set state [layout_state $block]
  set insts [dict get $state insts]
  set pins [dict get $state pins]
  set nets [dict get $state nets]
  set added_nets [dict create]
  foreach record [dict get $changes records] {
    if {[lrange $record 1 2] eq {net add}} {
      dict set added_nets [lindex $record 3] 1
    }
  }

  set faults {}
  foreach record [dict get $changes records] {
    set args [lassign $record number kind]
    set where "line $number"
    switch -- $kind {
      swap - size {
        lassign $args name old new x y orient
        if {![dict exists $insts $name]} {
          lappend faults "$where: instance $name is missing"
          continue
        }
        lassign [dict get $insts $name] master ax ay aorient
        if {$master ne $old} {
          lappend faults "$where: instance $name is $master, the list has $old"
        }
        if {[list $ax $ay $aorient] ne [list $x $y $orient]} {
          lappend faults "$where: instance $name is at $ax $ay $aorient, the list has $x $y $orient"
        }
        if {[$db findMaster $new] eq "NULL"} {
          lappend faults "$where: no master $new for instance $name"
        }
      }
      move {
        lassign $args name x y orient
        if {![dict exists $insts $name]} {
          lappend faults "$where: instance $name is missing"
          continue
        }
        lassign [dict get $insts $name] master ax ay aorient
        if {[list $ax $ay $aorient] ne [list $x $y $orient]} {
          lappend faults "$where: instance $name is at $ax $ay $aorient, the list has $x $y $orient"
        }
      }
      remove {
        lassign $args name old x y orient connections
        if {![dict exists $insts $name]} {
          lappend faults "$where: instance $name is missing"
          continue
        }
        lassign [dict get $insts $name] master ax ay aorient
        if {$master ne $old} {
          lappend faults "$where: instance $name is $master, the list has $old"
        }
        if {[list $ax $ay $aorient] ne [list $x $y $orient]} {
          lappend faults "$where: instance $name is at $ax $ay $aorient, the list has $x $y $orient"
        }
        set actual {}
        foreach iterm [[$block findInst $name] getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend actual [[$iterm getMTerm] getName] [[$iterm getNet] getName]
          }
        }
        if {[lsort -stride 2 $actual] ne [lsort -stride 2 $connections]} {
          lappend faults "$where: instance $name connects $actual, the list has $connections"
        }
      }
      add {
        lassign $args name new x y orient connections
        if {[dict exists $insts $name]} {
          lappend faults "$where: instance $name to add is there already"
        }
        if {[$db findMaster $new] eq "NULL"} {
          lappend faults "$where: no master $new for instance $name"
        }
        foreach {pin net} $connections {
          if {![dict exists $nets $net] && ![dict exists $added_nets $net]} {
            lappend faults "$where: net $net of $name/$pin is missing"
          }
        }
      }
      connect {
        lassign $args name pin old new
        if {![dict exists $insts $name]} {
          lappend faults "$where: instance $name is missing"
          continue
        }
        set actual [expr {[dict exists $pins [list $name $pin]] ? [dict get $pins [list $name $pin]] : ""}]
        if {$actual ne $old} {
          lappend faults "$where: pin $name/$pin is on net {$actual}, the list has {$old}"
        }
        if {$new ne "" && ![dict exists $nets $new] && ![dict exists $added_nets $new]} {
          lappend faults "$where: net $new for $name/$pin is missing"
        }
      }
      net {
        lassign $args action name type
        if {$action eq "add" && [dict exists $nets $name]} {
          lappend faults "$where: net $name to add is there already"
        }
        if {$action eq "remove" && ![dict exists $nets $name]} {
          lappend faults "$where: net $name to remove is missing"
        }
      }
    }
  }
  foreach fault $faults {
    puts "error: change list $path $fault"
  }
  if {[llength $faults] > 0} {
    error "change list $path does not fit this base: [llength $faults] mismatches, the first at [lindex $faults 0]"
  }

  # Compare the whole base last, so that a named mismatch comes first
  lassign [dict get $header base] file count algorithm expected
  set sum [dump_sum [canonical_dump $state]]
  if {$sum ne $expected} {
    puts "error: change list $path was made on a base with sum $expected ($count instances), this one has $sum ([dict size $insts] instances)"
    error "change list $path was made on another base; make revb-lists writes one for this base"
  }
  puts "change list: [llength [dict get $changes records]] records fit the base, sum $sum"
}

# Apply the flavour swaps (step swaps) or every other record (step rest).
# The rest goes in this order: new nets, removed cells, added cells,
# connections, sizes, places, removed nets.
proc apply_change_list {changes step} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {$step eq "swaps"} {
    set order {swap}
  } else {
    set order {{net add} remove add connect size move {net remove}}
  }
  set done 0
  foreach kind $order {
    foreach record [dict get $changes records] {
      set args [lassign $record number record_kind]
      if {$record_kind eq "net"} {
        set record_kind [list net [lindex $args 0]]
        set args [lrange $args 1 end]
      }
      if {$record_kind ne $kind} {
        continue
      }
      switch -- $kind {
        swap - size {
          lassign $args name old new
          [$block findInst $name] swapMaster [$db findMaster $new]
        }
        move {
          lassign $args name x y orient new_x new_y new_orient
          set inst [$block findInst $name]
          $inst setOrient $new_orient
          $inst setLocation $new_x $new_y
        }
        remove {
          set inst [$block findInst [lindex $args 0]]
          foreach iterm [$inst getITerms] {
            $iterm disconnect
          }
          odb::dbInst_destroy $inst
        }
        add {
          lassign $args name new x y orient connections status source
          set inst [odb::dbInst_create $block [$db findMaster $new] $name]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus $status
          $inst setSourceType $source
          foreach {pin net} $connections {
            [$inst findITerm $pin] connect [$block findNet $net]
          }
        }
        connect {
          lassign $args name pin old new
          set iterm [[$block findInst $name] findITerm $pin]
          if {$old ne ""} {
            $iterm disconnect
          }
          if {$new ne ""} {
            $iterm connect [$block findNet $new]
          }
        }
        {net add} {
          lassign $args name type
          set net [odb::dbNet_create $block $name]
          $net setSigType $type
        }
        {net remove} {
          set net [$block findNet [lindex $args 0]]
          if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
            error "change list [dict get $changes path] line $number: net [lindex $args 0] still has pins"
          }
          odb::dbNet_destroy $net
        }
      }
      incr done
    }
  }
  puts "change list, $step: $done records applied"
  return $done
}

# The nets whose pins a list changes besides those of its new, moved and
# resized cells: the old and new net of each connect record, and the nets
# that each removed cell was on. A removed buffer leaves its input net's
# wires ending at its old pin, and its loads joined to that net with no
# wire, so a round that routes only its changed nets must route these too.
# Supply nets and nets that the list removes are left to the caller.
proc change_list_nets {changes} {
  set names {}
  foreach record [dict get $changes records] {
    set args [lassign $record number kind]
    switch -- $kind {
      connect {
        lassign $args name pin old new
        foreach net [list $old $new] {
          if {$net ne ""} {
            lappend names $net
          }
        }
      }
      remove {
        foreach {pin net} [lindex $args 5] {
          lappend names $net
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Compare the layout after the list with the round's own, fillers left out.
# eco/write_change_list.tcl, run on the round's database and this one, names
# the differences.
proc check_change_result {changes} {
  set path [dict get $changes path]
  lassign [dict get $changes header result] file count algorithm expected
  set sum [dump_sum [canonical_dump [layout_state [ord::get_db_block] 0]]]
  if {$sum ne $expected} {
    error "the layout after change list $path has sum $sum, the round's had $expected"
  }
  puts "change list: the layout equals the round's, sum $sum"
}
