# Flat timing of the bank

set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat $mode $corner"
set start [clock seconds]

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

proc progress {message} {
  puts [format "flat timing, %s %s: %s (%d s)" $::mode $::corner $message [expr {[clock seconds] - $::start}]]
}

# Run one tool step and turn its error into a FAIL line
proc step {description script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$description: $message"
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Gather the inputs
set cluster_netlist [setting FLAT_CLUSTER_NETLIST $repo_dir/build/corr_cluster/6_final.v]
set top_netlist [setting FLAT_TOP_NETLIST $repo_dir/build/spadefish_corr/6_final.v]
set cluster_spef [setting FLAT_CLUSTER_SPEF $repo_dir/build/corr_cluster/6_final.spef]
set top_spef [setting FLAT_TOP_SPEF $repo_dir/build/spadefish_corr/6_final.spef]
set with_spef [setting FLAT_SPEF 1]
set path_count [setting FLAT_PATHS 5]
set sdc $repo_dir/flow/spadefish_corr.$mode.sdc
if {[setting FLAT_REVISION a] eq "b" && $mode eq "func"} {
  set sdc $repo_dir/flow/spadefish_corr_revb.func.sdc
}

if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
set process [dict get {slow SS fast FF} $corner]
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib

set inputs [concat $libraries [list $cluster_netlist $top_netlist $sdc]]
if {$with_spef} {
  lappend inputs $cluster_spef $top_spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}
progress "netlists $cluster_netlist $top_netlist"

# Read the cells at this corner alone
foreach file $libraries {
  step "read_liberty [file tail $file]" {read_liberty $file}
}

progress "cells read"

# Read both netlists without the cells that have no pins, and link the bank.
# A final netlist holds several hundred thousand taps and fillers, which
# would more than double the memory and the link time.
set work [setting FLAT_WORK [file join [setting TMPDIR /tmp] flat_${mode}_${corner}_[pid]]]
file mkdir $work
foreach netlist [list $cluster_netlist $top_netlist] name {cluster.v top.v} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set dropped [regsub -all -line {^ *[A-Za-z_][A-Za-z0-9_]* +\S+ *\(\);\n} $text {} text]
  set channel [open $work/$name w]
  puts -nonewline $channel $text
  close $channel
  unset text
  progress "$dropped cells without pins left out of $netlist"
  step "read_verilog $netlist" {read_verilog $work/$name}
}
step "link_design spadefish_corr" {link_design spadefish_corr}
file delete $work/cluster.v $work/top.v

# Stop on any cell without Liberty that has pins. One without pins is not
# timed and can stay.
set physical 0
set unresolved {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set inst [$instances next]
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  if {[$pins has_next]} {
    lappend unresolved "[get_full_name $inst] ([get_name [$inst cell]])"
  } else {
    incr physical
  }
  $pins finish
}
$instances finish
if {[llength $unresolved] > 0} {
  fail "[llength $unresolved] cells are unresolved after linking: [join [lrange $unresolved 0 9] {, }]"
}

set clusters [lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == corr_cluster"] {get_full_name $inst}]]
if {[llength $clusters] == 0} {
  fail "$top_netlist has no corr_cluster instance"
}
progress "linked, [sta::network_leaf_instance_count] cells ($physical without pins), clusters [join $clusters { }]"

# Read the top's parasitics and the cluster's for every instance
if {$with_spef} {
  step "read_spef $top_spef" {read_spef $top_spef}
  foreach cluster $clusters {
    step "read_spef -path $cluster" {read_spef -path $cluster $cluster_spef}
  }

  # Check the annotation. A driver without a load (the tree's dummy loads,
  # unused SRAM outputs) has no net in the SPEF and is left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "report_parasitic_annotation gave no counts:\n$text"
  }
  set unannotated {}
  set idle 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "report_parasitic_annotation lists $name, which is no pin"
    }
    set net [$pin net]
    if {[$pin is_top_level_port]} {
      set net [[$pin term] net]
    }
    set loads 0
    if {$net ne "NULL"} {
      set members [$net connected_pin_iterator]
      while {[$members has_next]} {
        set member [$members next]
        if {[$member is_load] && ([$member is_leaf] || [$member is_top_level_port])} {
          incr loads
        }
      }
      $members finish
    }
    if {$loads > 0} {
      lappend unannotated $name
    } else {
      incr idle
    }
  }
  if {[llength $unannotated] > 0 || $partial > 0} {
    fail "[llength $unannotated] drivers are unannotated and $partial partially annotated: [join [lrange $unannotated 0 9] {, }]"
  }
  progress "parasitics annotated, $idle drivers without a load left out"
} else {
  puts "note: $label runs without parasitics, so wires have no delay. FLAT_SPEF=0 is for development only."
}

proc region {pin} {
  set name [get_full_name $pin]
  foreach cluster $::clusters {
    if {[string first $cluster/ $name] == 0} {
      return $cluster
    }
  }
  return top
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# The bank's port budgets count from the mean clock arrival at the bank's
# own registers. The bank's sign-off reads the clusters as hardened blocks,
# which the mean leaves out, and so do the bank's timing views. Flat, the
# clusters' registers would join the mean and move the reference to an
# earlier register inside a cluster (runs/signoff-4.rst). The
# constraints are therefore read with the reference taken as the bank's:
# the register outside the clusters whose clock arrival, midway between
# early and late, lies nearest the mean of those registers. Clock gates and
# SRAM macros are no registers here.
proc flat_bank_reference {clock} {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[region $pin] ne "top"} {
      continue
    }
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found] && $found eq $clock} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times] > 0} {
      lappend arrivals [list $pin [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no register of $clock outside the clusters for the port budgets' reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set best ""
  foreach item $arrivals {
    lassign $item pin time
    set off [expr {abs($time - $mean)}]
    if {$best eq "" || $off < $best_off || ($off == $best_off && [string compare [get_full_name $pin] [get_full_name $best]] < 0)} {
      set best $pin
      set best_off $off
    }
  }
  puts [format "port budget reference for %s: %s, mean of %d registers outside the clusters %s ps" \
    $clock [get_full_name $best] [llength $arrivals] [ps $mean]]
  return [list -clock $clock -reference_pin $best]
}

# Read the constraints with the tree built, with the bank's reference
set ::clock_tree_built 1
# An SDC that sources another beside it (revision B's) gets that text in
# its place, since the copy is read from elsewhere
proc flat_sdc_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pattern {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$}
  while {[regexp -line -indices $pattern $text whole name]} {
    set inner [flat_sdc_text [file join [file dirname $path] [string range $text {*}$name]]]
    set text [string replace $text {*}$whole $inner]
  }
  return $text
}
set text [flat_sdc_text $sdc]
set references [regsub -all {\[at_mean_arrival ([A-Za-z_]+)\]} $text {[flat_bank_reference \1]} text]
if {$references == 0} {
  fail "$sdc sets no port budget against the mean clock arrival"
}
set flat_sdc $work/flat.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
step "read_sdc $sdc" {read_sdc $flat_sdc}
set_propagated_clock [all_clocks]

progress "constraints read"

# Collect the pins on the cluster boundaries. A path through any of them
# crosses a boundary.
set boundary {}
foreach cluster $clusters {
  lappend boundary {*}[get_pins $cluster/*]
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 1 0 1 1 1 0 0
sta::set_report_path_digits 1

# Time each check over all paths, then over the crossing paths alone
set missed 0
set figures {}
foreach check {setup hold} side {max min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  set worst [lrange [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack] 0 [expr {$path_count - 1}]]
  if {[llength $worst] == 0} {
    fail "no $check path was found"
  }
  lappend figures "$check wns [ps $wns] tns [ps $tns] violations $count"
  if {$wns < 0} {
    set missed 1
  }
  puts "\n[string totitle $check], all paths: wns [ps $wns] ps, tns [ps $tns] ps, $count violating endpoints"
  puts "[string totitle $check], the $path_count worst paths:\n"
  sta::report_path_ends $worst

  progress "$check timed over all paths"

  # Take the worst crossing path of every endpoint
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  set slack_of [dict create]
  set end_of [dict create]
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $slack_of $endpoint] || $slack < [dict get $slack_of $endpoint]} {
      dict set slack_of $endpoint $slack
      dict set end_of $endpoint $end
    }
  }
  if {[dict size $slack_of] == 0} {
    fail "no $check path crosses a cluster boundary"
  }
  set ranked [lsort -real -stride 2 -index 1 $slack_of]
  set crossing_wns [lindex $ranked 1]
  set crossing_tns 0.0
  set crossing_count 0
  foreach {endpoint slack} $ranked {
    if {$slack >= 0} {
      break
    }
    set crossing_tns [expr {$crossing_tns + $slack}]
    incr crossing_count
  }
  lappend figures "crossing $check wns [ps $crossing_wns] tns [ps $crossing_tns] violations $crossing_count"
  puts "\n[string totitle $check], paths across a cluster boundary: wns [ps $crossing_wns] ps, tns [ps $crossing_tns] ps,\
$crossing_count violating endpoints of [dict size $slack_of]"
  puts "[string totitle $check], the $path_count worst crossing paths:"
  foreach {endpoint slack} [lrange $ranked 0 [expr {2 * $path_count - 1}]] {
    set end [dict get $end_of $endpoint]
    set path [$end path]
    puts "\ncrossing from [region [[$path start_path] pin]] to [region [$end pin]]"
    sta::report_path_ends [list $end]
  }

  progress "$check timed across the boundaries"
}

# Write the summary, and count negative slack as a miss
set verdict [expr {$missed ? "missed" : "met"}]
if {!$with_spef} {
  append verdict ", without parasitics"
}
puts "\n$label: [join $figures {, }] (ps): $verdict"
if {$missed} {
  exit 2
}
