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
