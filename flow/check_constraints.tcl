# Constraint and placement checks

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set input $::env(CHECK_INPUT)
set sdc flow/$level.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set failures 0
set start [clock seconds]

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc progress {message} {
  global start
  puts [format "check: %s (%d s)" $message [expr {[clock seconds] - $start}]]
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\n$message"
  }
  return [string trim $text]
}

# Read SS Liberty of every threshold flavour and the SRAMs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_VT_SS_nldm_211120 INVBUF_VT_SS_nldm_220122 OA_VT_SS_nldm_211120 SIMPLE_VT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Read the cluster's timing view at the top. Without it the paths through
# the clusters have no arcs and check_setup cannot run, so the check fails.
set cluster_lib build/corr_cluster/corr_cluster.lib
set cluster_timed 1
if {$level eq "spadefish_corr"} {
  if {[file exists $cluster_lib]} {
    read_liberty $cluster_lib
  } else {
    fail "$cluster_lib does not exist (make abstract writes it), so check_setup cannot run on $level"
    set cluster_timed 0
  }
}

# Read the design
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_verilog $input
  link_design $level
}

progress "design read"

# Read the constraints. A name that matches nothing is an error here, not a
# warning.
set text [captured {read_sdc $sdc}]
if {$text ne ""} {
  fail "$sdc:\n$text"
}

progress "constraints read"

# Names that check_setup lists under its warnings
proc listed {text} {
  set names {}
  foreach line [split $text "\n"] {
    if {[string match "  *" $line]} {
      lappend names [string trim $line]
    }
  }
  return $names
}

# Look for unclocked registers, loops, clocks on one pin, missing port delays
# and unconstrained endpoints. A port or endpoint that only a set_max_delay
# bounds, such as an asynchronous reset pin, passes.
if {$cluster_timed} {
  set text [captured {check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks}]
  if {$text ne ""} {
    fail "check_setup in $mode:\n$text"
  }
  foreach port [listed [captured {check_setup -verbose -no_input_delay}]] {
    if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
      fail "input $port has no input delay and no bound in $mode"
    }
  }
  foreach endpoint [listed [captured {check_setup -verbose -unconstrained_endpoints}]] {
    set object [get_pins -quiet $endpoint]
    if {[llength $object] == 0} {
      set object [get_ports $endpoint]
    }
    if {[llength [find_timing_paths -to $object -path_delay max]] == 0} {
      fail "endpoint $endpoint is unconstrained in $mode"
    }
  }
}

progress "setup checked"

# Check the placed database once: legal cells, legal macros and connected
# supplies
if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
  set block [ord::get_db_block]

  set text [captured {check_placement -verbose}]
  if {[regexp {ERROR|violation} $text]} {
    fail "check_placement:\n$text"
  }

  progress "placement checked"

  # Keep every macro placed inside the core, on a legal orientation and clear
  # of the others. Their pins and grid run on M4, so only N, FN, S and FS keep
  # them usable.
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      fail "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }

  progress "macros checked"

  # Connect every supply pin
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$unconnected < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    fail "$unconnected supply pins are unconnected"
  }

  progress "supply pins checked"

  # Reach every supply pin through the grid
  foreach net {VDD VSS} {
    set connected 0
    set text [captured {set connected [check_power_grid -net $net]}]
    if {!$connected || [regexp {ERROR|WARNING} $text]} {
      fail "check_power_grid -net $net:\n$text"
    }
  }
  progress "grid checked"
}

if {$failures > 0} {
  puts "$level $mode: $failures checks failed"
  exit 1
}
puts "$level $mode: constraints and placement checks passed"
