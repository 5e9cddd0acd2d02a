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

# Kinds of change. A round may swap a cell's flavour, resize it within its
# function, add a buffer or delay cell and move a placed cell. A standard
# cell's function is its name without the flavour and drive strength, and
# every buffer and delay cell counts as one function. A macro or block has
# no other size.
proc cell_function {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
    return $master
  }
  regsub {x(p[0-9]+|[0-9]+(p[0-9]+)?)(f|DC)?$} [flavour_stem $master] {} function
  if {[regexp {^(BUF|HB[0-9])$} $function]} {
    return buffer
  }
  return $function
}

proc is_buffer_master {master} {
  return [expr {[cell_function $master] eq "buffer"}]
}

proc is_sequential_master {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master]
}

# Read a list into a dictionary: header keys, and the records with their
# line numbers. Removals are read too, so that check_change_kinds can name
# them.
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

# Faults of a list against the allowed kinds of change, one line each. A
# connect record may only move a load onto the output of an added buffer
# that carries the load's old net, directly or through other added buffers.
# The buffers and delay cells of the kit have input A and output Y.
proc check_change_kinds {changes} {
  set records [dict get $changes records]
  set buffer_inputs [dict create]
  foreach record $records {
    set args [lassign $record number kind]
    if {$kind eq "add" && [is_buffer_master [lindex $args 1]]} {
      set connections [lindex $args 5]
      if {[dict exists $connections A] && [dict exists $connections Y]} {
        dict set buffer_inputs [dict get $connections Y] [dict get $connections A]
      }
    }
  }

  set faults {}
  foreach record $records {
    set args [lassign $record number kind]
    set where "line $number"
    switch -- $kind {
      swap {
        lassign $args name old new
        if {[flavour_stem $old] ne [flavour_stem $new]} {
          lappend faults "$where: swap of $name from $old to $new changes more than the flavour"
        }
      }
      size {
        lassign $args name old new
        if {[cell_function $old] ne [cell_function $new]} {
          lappend faults "$where: $name goes from $old to $new, another function"
        }
      }
      remove {
        lassign $args name old
        lappend faults "$where: removes $name ($old), and a round may not remove a cell"
      }
      add {
        lassign $args name new x y orient connections
        if {[is_sequential_master $new]} {
          lappend faults "$where: adds the sequential cell $name ($new)"
        } elseif {![is_buffer_master $new]} {
          lappend faults "$where: adds $name ($new), which is not a buffer or delay cell"
        } elseif {![dict exists $connections A] || ![dict exists $connections Y]} {
          lappend faults "$where: adds the buffer $name without its input and output connected"
        }
      }
      connect {
        lassign $args name pin old new
        set net $new
        for {set step 0} {$step <= [dict size $buffer_inputs] && $net ne $old} {incr step} {
          if {![dict exists $buffer_inputs $net]} {
            break
          }
          set net [dict get $buffer_inputs $net]
        }
        if {$old eq "" || $new eq "" || $net ne $old} {
          lappend faults "$where: moves $name/$pin from net {$old} to {$new}, which no added buffer drives from {$old}"
        }
      }
      net {
        lassign $args action name
        if {$action eq "remove"} {
          lappend faults "$where: removes the net $name, and a round that only adds buffers frees no net"
        }
      }
    }
  }
  return $faults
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
  set faults [check_change_kinds $changes]
  foreach fault $faults {
    puts "error: change list $path $fault"
  }
  if {[llength $faults] > 0} {
    error "change list $path makes [llength $faults] changes that a round may not make, the first at [lindex $faults 0]"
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
        lassign [dict get $insts $name] master ax ay aorient status
        if {[list $ax $ay $aorient] ne [list $x $y $orient]} {
          lappend faults "$where: instance $name is at $ax $ay $aorient, the list has $x $y $orient"
        }
        if {$status ne "PLACED"} {
          lappend faults "$where: instance $name is $status, and a round moves only placed cells"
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
        if {[dict exists $nets $name]} {
          lappend faults "$where: net $name to add is there already"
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
# The rest goes in this order: new nets, added cells, connections, sizes,
# places.
proc apply_change_list {changes step} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {$step eq "swaps"} {
    set order {swap}
  } else {
    set order {{net add} add connect size move}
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
      }
      incr done
    }
  }
  puts "change list, $step: $done records applied"
  return $done
}

# The nets whose pins a list changes besides those of its new, moved and
# resized cells: the old and new net of each connect record. A load moved
# behind an added buffer leaves its old net's wire ending at its pin, so a
# round that routes only its changed nets must route these too. Supply nets
# are left to the caller.
proc change_list_nets {changes} {
  set names {}
  foreach record [dict get $changes records] {
    set args [lassign $record number kind]
    if {$kind eq "connect"} {
      lassign $args name pin old new
      foreach net [list $old $new] {
        if {$net ne ""} {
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
