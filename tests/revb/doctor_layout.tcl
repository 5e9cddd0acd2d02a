# Scratch layout with doctored changes

set input $::env(DOCTOR_INPUT)
set output $::env(DOCTOR_OUTPUT)
set change [expr {[info exists ::env(DOCTOR_CHANGE)] ? $::env(DOCTOR_CHANGE) : "swap"}]

read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

# First placed instance whose master matches
proc first_inst {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [regexp $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no placed instance of $pattern"
}

# First input pin of a placed logic cell on a net that a logic cell drives
proc first_load {} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^(NAND|NOR|AND|OR)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
        return $iterm
      }
    }
  }
  error "no load found"
}

# Put a new cell between a load pin and its net, as a buffer goes in
proc insert_before {iterm master_name input output name} {
  global db block
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $input] connect $net
  [$inst findITerm $output] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  return $inst
}

# Other flavour of an R or L cell
proc other_flavour {master} {
  global db
  regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt
  return [$db findMaster $stem[expr {$vt eq "R" ? "L" : "R"}]]
}

switch -- $change {
  swap {
    # Swap every step-th R or L logic cell to the other flavour
    set step $::env(DOCTOR_STEP)
    set limit $::env(DOCTOR_LIMIT)
    set seen 0
    set swapped 0
    foreach inst [$block getInsts] {
      if {$swapped >= $limit} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(R|L)$} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
      }
      incr seen
      if {$seen % $step != 0} {
        continue
      }
      set other [other_flavour [$inst getMaster]]
      if {$other ne "NULL"} {
        $inst swapMaster $other
        incr swapped
      }
    }
    puts "doctored $output: $swapped cells swapped"
  }
  remove {
    # Take a buffer out, its loads joined to its input net
    set inst [first_inst {^BUFx}]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    foreach bterm [$output_net getBTerms] {
      $bterm connect $input_net
    }
    puts "doctored $output: [$inst getName] ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  gate {
    # Put an inverter in front of a load
    set iterm [first_load]
    insert_before $iterm INVx2_ASAP7_75t_R A Y doctor_gate
    puts "doctored $output: an INVx2 in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  flop {
    # Put a flip-flop's data input on a load's net
    set iterm [first_load]
    insert_before $iterm DFFHQNx1_ASAP7_75t_R D QN doctor_flop
    puts "doctored $output: a DFFHQNx1 in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  pins {
    # Swap the nets of the two inputs of a gate
    foreach inst [$block getInsts] {
      if {![regexp {^NAND2x} [[$inst getMaster] getName]]} {
        continue
      }
      set a [$inst findITerm A]
      set b [$inst findITerm B]
      set net_a [$a getNet]
      set net_b [$b getNet]
      if {$net_a ne "NULL" && $net_b ne "NULL" && $net_a ne $net_b} {
        break
      }
    }
    $a disconnect
    $b disconnect
    $a connect $net_b
    $b connect $net_a
    puts "doctored $output: inputs A and B of [$inst getName] swapped"
  }
  function {
    # Give a gate another function of the same pins
    set inst [first_inst {^NAND2x1_ASAP7_75t_}]
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
    $inst swapMaster [$db findMaster NOR2x1_ASAP7_75t_$vt]
    puts "doctored $output: [$inst getName] from NAND2x1 to NOR2x1"
  }
  tap {
    # Move a tap by one site
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} [[$inst getMaster] getName]]} {
        break
      }
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus $status
    puts "doctored $output: tap [$inst getName] moved by one site"
  }
  macro {
    # Move a macro by one site
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        break
      }
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus $status
    puts "doctored $output: macro [$inst getName] ($status) moved by one site"
  }
  allowed {
    # One change of each allowed kind: a flavour swap, a resize, a move of
    # a placed cell and a buffer in front of a load
    set swapped [first_inst {^(NAND|NOR)2x1_ASAP7_75t_(R|L)$}]
    $swapped swapMaster [other_flavour [$swapped getMaster]]
    set resized [first_inst {^INVx1_ASAP7_75t_}]
    regexp {_ASAP7_75t_(R|L|SL)$} [[$resized getMaster] getName] -> vt
    $resized swapMaster [$db findMaster INVx2_ASAP7_75t_$vt]
    set moved [first_inst {^(AND|OR)2x2_ASAP7_75t_}]
    lassign [$moved getLocation] x y
    $moved setLocation [expr {$x + 54}] $y
    set iterm [first_load]
    insert_before $iterm BUFx2_ASAP7_75t_R A Y doctor_buffer
    puts "doctored $output: [$swapped getName] swapped, [$resized getName] resized, [$moved getName] moved,\
      a BUFx2 in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  default {
    error "unknown change $change"
  }
}
write_db $output
