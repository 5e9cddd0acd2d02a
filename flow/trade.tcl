# Setup for hold by threshold flavour

# Trade hold slack for setup on the paths that still miss setup at SS: swap
# the capture register, then the path's cells from its start on, to the
# SLVT flavour of the same footprint (or LVT, where SLVT costs too much
# hold), one at a time, and keep a swap only while every endpoint that the
# cell reaches still meets hold at FF by the margin. SLVT cells are 4 ps
# faster in a register's setup and about a third faster in a buffer at SS,
# and lose only 0.6 ps of hold and a quarter of a buffer's delay at FF, so
# the trade pays about 2.5 ps of setup for each ps of hold. With registers
# at 0, the capture register keeps its flavour too. The session needs the
# slow and fast scenes and extracted parasitics.
proc endpoint_slack {pin delay scene} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc reached_endpoints {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      lappend pins $end
    }
  }
  return $pins
}
proc worst_hold {pins} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [endpoint_slack $pin min fast])}]
  }
  return $worst
}
# The logic cells of a path's data part, in the order of the signal. The
# walk from the endpoint back skips ports and the capture cell, and ends at
# the launching register or at a clock network cell, so that no clock
# arrival changes. A path lists its pins from the endpoint back to the
# clock source.
proc data_path_cells {path} {
  global trade_sequential trade_clock_cells
  if {![info exists trade_sequential]} {
    set trade_sequential [dict create]
    foreach cell [all_registers -cells] {
      dict set trade_sequential [get_full_name $cell] 1
    }
    set trade_clock_cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set trade_clock_cells [[$iterm getInst] getName] 1
          }
        }
      }
    }
  }
  set pins [$path pins]
  set end_cell [get_cells -quiet -of_objects [lindex $pins 0]]
  set end_name [expr {[llength $end_cell] == 1 ? [get_full_name $end_cell] : ""}]
  set cells {}
  foreach pin [lrange $pins 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1 || [get_full_name $cell] eq $end_name} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $trade_sequential $name] || [dict exists $trade_clock_cells $name]} {
      break
    }
    if {$name ni [lmap c $cells {get_full_name $c}]} {
      lappend cells $cell
    }
  }
  return [lreverse $cells]
}

proc trade_setup_vt {setup_margin hold_margin {registers 1}} {
  set swaps 0
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set ends {}
  foreach path $paths {
    lappend ends [$path pin]
  }
  foreach end $ends {
    if {[get_cells -quiet -of_objects $end] eq ""} {
      continue
    }
    set path [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]
    set cells {}
    if {$registers} {
      lappend cells [get_cells -of_objects $end]
    }
    foreach cell [data_path_cells [$path path]] {
      if {[get_name $cell] ni [lmap c $cells {get_name $c}]} {
        lappend cells $cell
      }
    }
    foreach cell $cells {
      if {[endpoint_slack $end max slow] >= $setup_margin} {
        break
      }
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        continue
      }
      set reached [lsort -unique [concat [reached_endpoints $cell] [list $end]]]
      if {[llength $reached] > 50} {
        continue
      }
      # SLVT first, then LVT for an RVT cell, whose step is smaller
      foreach faster [expr {$vt eq "R" ? {SL L} : {SL}}] {
        if {[get_lib_cells -quiet $stem$faster] eq ""} {
          continue
        }
        replace_cell [get_name $cell] $stem$faster
        if {[worst_hold $reached] < $hold_margin} {
          replace_cell [get_name $cell] $master
        } else {
          incr swaps
          break
        }
      }
    }
  }
  puts [format "setup trade: %d cells to a faster flavour on %d endpoints under %.1f ps" $swaps [llength $ends] $setup_margin]
  return $swaps
}

# Hold by threshold flavour, the mirror of the trade above: on each path that
# misses hold at FF by the margin, swap the path's cells from the endpoint
# back, and then its launching register, to a slower flavour of the same
# footprint (RVT, or LVT for an SLVT cell where RVT costs too much setup),
# and keep a swap only while every endpoint that the cell reaches still
# meets setup at SS by the setup margin. A swap needs no new wires, so the
# routed layout stays as it is. Registers at 0 leave the launching register
# out.
proc worst_setup {pins} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [endpoint_slack $pin max slow])}]
  }
  return $worst
}
proc launch_register {path} {
  global trade_sequential
  set pins [$path pins]
  set end_cell [get_cells -quiet -of_objects [lindex $pins 0]]
  set end_name [expr {[llength $end_cell] == 1 ? [get_full_name $end_cell] : ""}]
  foreach pin [lrange $pins 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && [get_full_name $cell] ne $end_name \
          && [dict exists $trade_sequential [get_full_name $cell]]} {
      return $cell
    }
  }
  return ""
}
proc hold_trade_vt {hold_margin setup_margin {registers 1}} {
  set swaps 0
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  set ends {}
  foreach path $paths {
    lappend ends [$path pin]
  }
  set unmet 0
  foreach end $ends {
    set path [lindex [find_timing_paths -to $end -path_delay min -scenes fast] 0]
    if {$path eq ""} {
      continue
    }
    # data_path_cells fills the register table that launch_register reads.
    # The path is read here only: each later find_timing_paths (in
    # endpoint_slack) frees the paths of the one before, and reading this
    # one after the swaps stopped the bank's ECO stage with signal 11 in
    # sta::Path::vertex.
    set cells [lreverse [data_path_cells [$path path]]]
    set launch [launch_register [$path path]]
    set from [expr {$launch eq "" ? "a port or a clock cell" : [get_full_name $launch]}]
    if {$registers && $launch ne ""} {
      lappend cells $launch
    }
    foreach cell $cells {
      if {[endpoint_slack $end min fast] >= $hold_margin} {
        break
      }
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
        continue
      }
      set reached [lsort -unique [concat [reached_endpoints $cell] [list $end]]]
      if {[llength $reached] > 50} {
        continue
      }
      foreach slower [expr {$vt eq "SL" ? {R L} : {R}}] {
        if {[get_lib_cells -quiet $stem$slower] eq ""} {
          continue
        }
        replace_cell [get_name $cell] $stem$slower
        if {[worst_setup $reached] < $setup_margin} {
          replace_cell [get_name $cell] $master
        } else {
          incr swaps
          break
        }
      }
    }
    set slack [endpoint_slack $end min fast]
    if {$slack < $hold_margin} {
      incr unmet
      set masters [lmap cell $cells {get_name [get_lib_cells -of_objects $cell]}]
      puts [format "hold trade unmet: %s %.1f ps, from %s, cells: %s" [get_full_name $end] $slack $from $masters]
    }
  }
  puts [format "hold trade: %d cells to a slower flavour on %d endpoints under %.1f ps, %d still under it" \
    $swaps [llength $ends] $hold_margin $unmet]
  return $swaps
}

# Slew by threshold flavour: the driver of each net with a pin over its slew
# limit goes to a faster flavour of the same footprint (LVT, then SLVT), and
# keeps it while the net's pins come under the limit and every endpoint that
# the driver reaches still meets hold at FF by the margin. Returns the
# number of swaps and prints the pins still over their limits.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [list [lsort -unique $pins] $text]
}
proc slew_trade_vt {hold_margin} {
  set swaps 0
  lassign [slew_violators] pins text
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_full_name $cell] ni [lmap c $drivers {get_full_name $c}]} {
        lappend drivers $cell
      }
    }
  }
  foreach cell $drivers {
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
      continue
    }
    set reached [reached_endpoints $cell]
    set before [electrical_violations]
    set kept $master
    foreach faster [expr {$vt eq "R" ? {L SL} : {SL}}] {
      if {[get_lib_cells -quiet $stem$faster] eq ""} {
        continue
      }
      replace_cell [get_name $cell] $stem$faster
      set now [electrical_violations]
      if {$now < $before && [worst_hold $reached] >= $hold_margin} {
        set kept $stem$faster
        set before $now
      } else {
        replace_cell [get_name $cell] $kept
      }
    }
    if {$kept ne $master} {
      incr swaps
    }
  }
  lassign [slew_violators] left text
  puts "slew trade: $swaps drivers to a faster flavour for [llength $pins] pins over their limits, [llength $left] still over"
  foreach line [lrange [split [string trim $text] "\n"] 0 12] {
    puts "  $line"
  }
  return $swaps
}

# Slew by a split buffer, for the ECO stage's repair after the swaps: the
# load pins over their slew limit on each net get a buffer of their own,
# placed at their centre, so that the far part of a long net is driven from
# near its loads. repair_design cannot see these pins: after
# global_route -start_incremental it times new wires with wire load
# models, and on the third pass's cluster it repaired nothing while six
# input pins of the scan-enable tree net scan_en_tree_1_5_net stood at
# 425 ps against 320 ps; a larger driver does not help there, since even
# BUFx24 left all six over, the wire being most of the slew. The stage
# routes again afterwards.
proc slew_split {} {
  set added 0
  lassign [slew_violators] pins text
  set by_net [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net loads} $by_net {
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $loads]
    incr added
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $net] -load_pins $loads \
      -location [list [dbu_um [expr {$sx / $count}]] [dbu_um [expr {$sy / $count}]]] \
      -buffer_name eco_slew$added -net_name eco_slew_net$added
    puts "slew split: a buffer for $count loads of $net"
  }
  lassign [slew_violators] left text
  puts "slew split: $added buffers for [llength $pins] pins over their limits, [llength $left] still over"
  return $added
}

# Port register skew by flavour: the sign-off holds every register with a
# path from an input port or to an output port within 5% of the period of
# the mean clock arrival of those registers at SS. A register later than
# the aim has the cells of its clock path, from its own leaf up, swapped to
# the SLVT flavour of the same footprint, one at a time, while setup at SS
# and hold at FF over the whole level stay above the margins (or no worse
# than before). On the third pass's cluster the last register of scan chain
# 2 (u_store.gen_part[2].u_sram.rdata[11]_reg, feeding scan_out[2]) sat
# 57.1 ps after the mean of 219 port registers, behind a balancing delay
# buffer, against a window of 46.3 ps.
proc clock_arrival {pin} {
  set arrival -1e30
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match {* ^ (clock prop)*} [$path tag]]} {
      set arrival [expr {max($arrival, [$path arrival] * 1e12)}]
    }
  }
  $paths finish
  return $arrival
}
proc port_registers {} {
  set sequential [dict create]
  foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
  }
  set regs [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1 && [dict exists $sequential [get_full_name $cell]]} {
        dict set regs [get_full_name $cell] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1 && [dict exists $sequential [get_full_name $cell]]} {
        dict set regs [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $regs]
}
proc port_skew_trade {window_ps aim setup_margin hold_margin} {
  set arrivals [dict create]
  foreach reg [port_registers] {
    set clk [get_pins -quiet $reg/CLK]
    if {[llength $clk] == 1} {
      dict set arrivals $reg [clock_arrival $clk]
    }
  }
  if {[dict size $arrivals] == 0} {
    puts "port skew: no port registers found"
    return 0
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set swaps 0
  foreach reg [dict keys $arrivals] {
    set clk [get_pins $reg/CLK]
    if {[dict get $arrivals $reg] - $mean <= $aim * $window_ps} {
      continue
    }
    set before [format %.1f [expr {[dict get $arrivals $reg] - $mean}]]
    set pin $clk
    for {set level 0} {$level < 6} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_name [get_lib_cells -of_objects $cell]]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt] && [get_lib_cells -quiet ${stem}SL] ne ""} {
        set setup [sta::worst_slack -max]
        set hold [sta::worst_slack -min]
        replace_cell [get_name $cell] ${stem}SL
        if {[sta::worst_slack -max] < min($setup, $setup_margin) || [sta::worst_slack -min] < min($hold, $hold_margin)} {
          replace_cell [get_name $cell] $master
        } else {
          incr swaps
        }
      }
      if {[clock_arrival $clk] - $mean <= $aim * $window_ps} {
        break
      }
      set next [get_pins -quiet [get_full_name $cell]/A]
      if {[llength $next] != 1} {
        set next [get_pins -quiet [get_full_name $cell]/CLK]
      }
      if {[llength $next] != 1} {
        break
      }
      set pin $next
    }
    puts [format "port skew: %s %s ps from the mean, now %.1f ps" $reg $before [expr {[clock_arrival $clk] - $mean}]]
  }
  puts [format "port skew: %d clock cells to SLVT, %d port registers, mean %.1f ps, window %.1f ps" \
    $swaps [dict size $arrivals] $mean $window_ps]
  return $swaps
}

# Window trade: the hold misses at FF that hold_trade_vt leaves, on paths
# whose setup at SS has no slack to give. Slowing the data path then costs
# about 2.5 ps of setup at SS for each ps of hold at FF, so neither side can
# be mended alone. A capture register's clock cell swapped to a faster
# flavour moves its clock earlier at both corners, and a data cell swapped
# to a faster flavour gives the setup back at SS while it takes less hold
# at FF than the clock gave. The trade tries single swaps and pairs of a
# capture clock cell and a data cell, keeps the one that best raises the
# worse of the endpoint's setup at SS and hold at FF (less the margins)
# while no other endpoint that the swapped cells reach falls below its
# margins, or further below them, and repeats while the endpoint gains. Seen
# on the third pass's bank: nav_rx_data[11] into u_east.u_rx.flit_data[11]
# missed hold at FF by 1.4 ps with 1.2 ps of setup at SS, behind a chain of
# RVT hold buffers.
proc flavour_options {cell} {
  set master [get_name [get_lib_cells -of_objects $cell]]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return {}
  }
  set options {}
  foreach other {R L SL} {
    if {$other ne $vt && [get_lib_cells -quiet $stem$other] ne ""} {
      lappend options [list $cell $stem$other $master]
    }
  }
  return $options
}
proc is_clock_buffer {cell} {
  return [regexp {^(BUF|INV|ICG|CKINV)} [get_name [get_lib_cells -of_objects $cell]]]
}
# The registers under a clock cell, through buffers, inverters and gates;
# more than the limit gives an empty list
proc registers_below {cell limit} {
  global trade_sequential
  set regs {}
  set todo [list $cell]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach out [get_pins -quiet -of_objects $current -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
        set load_cell [get_cells -quiet -of_objects $load]
        if {[llength $load_cell] != 1} {
          continue
        }
        if {[dict exists $trade_sequential [get_full_name $load_cell]]} {
          lappend regs $load_cell
        } elseif {[is_clock_buffer $load_cell]} {
          lappend todo $load_cell
        }
        if {[llength $regs] > $limit} {
          return {}
        }
      }
    }
  }
  return $regs
}
proc capture_clock_cells {end levels} {
  set cells {}
  set cell [get_cells -quiet -of_objects $end]
  if {[llength $cell] != 1} {
    return {}
  }
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  for {set level 0} {$level < $levels && [llength $pin] == 1} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![is_clock_buffer $cell]} {
      break
    }
    lappend cells $cell
    set pin [get_pins -quiet [get_full_name $cell]/A]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
    }
  }
  return $cells
}
# Endpoints whose timing a swap of the cell can move
proc swap_reach {cell clock} {
  global trade_reach
  set name [get_full_name $cell]
  if {[info exists trade_reach($name)]} {
    return $trade_reach($name)
  }
  set pins [reached_endpoints $cell]
  if {$clock} {
    set pins {}
    foreach reg [registers_below $cell 24] {
      foreach pin [get_pins -quiet -of_objects $reg -filter "direction == input"] {
        if {[get_name $pin] ne "CLK"} {
          lappend pins $pin
        }
      }
      lappend pins {*}[reached_endpoints $reg]
    }
    if {$pins eq ""} {
      set pins none
    }
  }
  set trade_reach($name) [lsort -unique $pins]
  return $trade_reach($name)
}
# The worst of setup at SS and hold at FF, less the margins, at each pin
proc window_slacks {pins setup_margin hold_margin} {
  set slacks [dict create]
  foreach pin $pins {
    dict set slacks $pin [expr {min([endpoint_slack $pin max slow] - $setup_margin, \
      [endpoint_slack $pin min fast] - $hold_margin)}]
  }
  return $slacks
}
proc window_trade {setup_margin hold_margin} {
  global trade_reach
  array unset trade_reach
  # Hold misses at FF, then setup misses at SS: a setup miss whose data
  # cells have no faster flavour left takes a slower capture clock cell
  set ends {}
  foreach {delay scene margin} [list min fast $hold_margin max slow $setup_margin] {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin]
    foreach path $paths {
      lappend ends [list [$path pin] $delay $scene]
    }
  }
  set swaps 0
  set unmet 0
  foreach item $ends {
    lassign $item end delay scene
    if {[endpoint_slack $end min fast] >= $hold_margin && [endpoint_slack $end max slow] >= $setup_margin} {
      continue
    }
    set path [lindex [find_timing_paths -to $end -path_delay $delay -scenes $scene] 0]
    if {$path eq ""} {
      continue
    }
    set data [data_path_cells [$path path]]
    set clock [capture_clock_cells $end 3]
    set data_options {}
    foreach cell $data {
      lappend data_options {*}[flavour_options $cell]
    }
    set clock_options {}
    foreach cell $clock {
      if {[swap_reach $cell 1] ne "none"} {
        lappend clock_options {*}[flavour_options $cell]
      }
    }
    set moves {}
    foreach option [concat $data_options $clock_options] {
      lappend moves [list $option]
    }
    foreach c $clock_options {
      foreach d $data_options {
        lappend moves [list $c $d]
      }
    }
    for {set round 0} {$round < 8} {incr round} {
      set best_move {}
      set best_gain 0.05
      foreach move $moves {
        set pins [list $end]
        foreach option $move {
          set cell [lindex $option 0]
          set reach [swap_reach $cell [expr {$cell in $clock}]]
          if {$reach ne "none"} {
            lappend pins {*}$reach
          }
        }
        set pins [lsort -unique $pins]
        set before [window_slacks $pins $setup_margin $hold_margin]
        foreach option $move {
          lassign $option cell to from
          replace_cell [get_name $cell] $to
        }
        set after [window_slacks $pins $setup_margin $hold_margin]
        foreach option [lreverse $move] {
          lassign $option cell to from
          replace_cell [get_name $cell] $from
        }
        # The endpoint gains, and no other pin falls below its margin or,
        # where it was below already, any further
        set kept 1
        dict for {pin slack} $after {
          if {$pin ne $end && $slack < min([dict get $before $pin], 0.0) - 0.01} {
            set kept 0
            break
          }
        }
        set gain [expr {[dict get $after $end] - [dict get $before $end]}]
        if {[info exists ::env(TRADE_DEBUG)]} {
          puts [format "  move %s: end %.2f -> %.2f, kept %d, %d pins" \
            [lmap option $move {list [get_name [lindex $option 0]] [lindex $option 1]}] \
            [dict get $before $end] [dict get $after $end] $kept [llength $pins]]
        }
        if {$kept && $gain > $best_gain} {
          set best_gain $gain
          set best_move $move
        }
      }
      if {$best_move eq ""} {
        break
      }
      foreach option $best_move {
        lassign $option cell to from
        replace_cell [get_name $cell] $to
        incr swaps
      }
      # The flavours of the swapped cells changed: their options again
      set data_options {}
      foreach cell $data {
        lappend data_options {*}[flavour_options $cell]
      }
      set clock_options {}
      foreach cell $clock {
        if {[swap_reach $cell 1] ne "none"} {
          lappend clock_options {*}[flavour_options $cell]
        }
      }
      set moves {}
      foreach option [concat $data_options $clock_options] {
        lappend moves [list $option]
      }
      foreach c $clock_options {
        foreach d $data_options {
          lappend moves [list $c $d]
        }
      }
      if {[endpoint_slack $end min fast] >= $hold_margin && [endpoint_slack $end max slow] >= $setup_margin} {
        break
      }
    }
    set hold [endpoint_slack $end min fast]
    set setup [endpoint_slack $end max slow]
    if {$hold < $hold_margin || $setup < $setup_margin} {
      incr unmet
    }
    puts [format "window trade: %s hold %.1f ps at FF, setup %.1f ps at SS" [get_full_name $end] $hold $setup]
  }
  puts [format "window trade: %d swaps on %d endpoints under %.1f ps of hold or %.1f ps of setup, %d still under" \
    $swaps [llength $ends] $hold_margin $setup_margin $unmet]
  return $swaps
}
