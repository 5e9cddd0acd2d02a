# The port budgets' reference registers of the sign-off, in a session with
# the slow and the fast corner loaded.
#
# The constraints give each port budget the register nearest the mean clock
# arrival (at_mean_arrival). With both corners loaded it is the register
# whose worse distance over the two corners is least; the sign-off loads one
# corner a session and takes the register nearest the mean at that corner.
# On the third pass's bank the session's register (on the flow's own
# parasitics) reached its clock 12.5 ps before the sign-off's one at SS, so
# the flow's final swaps read +9.3 ps of setup at SS where the sign-off read
# -6.7 ps at nav_rx_data[13] (21 navigation inputs under 0).
#
# add_signoff_references takes the register nearest the mean at the slow
# corner and at the fast corner, and sets every port delay of the
# constraints that counts from a reference register once more, with
# -add_delay: the -max delays from the slow corner's register and the -min
# delays from the fast corner's. The session then times each port from the
# later (setup) or the earlier (hold) of its references, which includes the
# sign-off's. The constraints must have been read, and the parasitics after
# them.

# The sign-off's choice at one corner: the register nearest the mean there
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "corner_reference: no mean arrival of $clock at $corner (corners: [dict keys $means])"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "corner_reference: no register of $clock at $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "signoff reference: %s at %s: %s, %.2f ps from the mean" $name $corner $label \
    [expr {$off * 1e12}]]
  return [list -clock $name -reference_pin $pin]
}

# Each line of the constraints that sets a port delay from a variable that
# holds at_mean_arrival's words, as {*}$NAME -max|-min VALUE PORTS, is set
# again from the corner's register
proc add_signoff_references {sdc_file slow fast} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set references [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]} $line -> variable clock]} {
      dict set references $variable $clock
    }
  }
  if {[dict size $references] == 0} {
    error "add_signoff_references: no at_mean_arrival in $sdc_file"
  }
  set chosen [dict create]
  dict for {variable clock} $references {
    dict set chosen $variable max [corner_reference $clock $slow]
    dict set chosen $variable min [corner_reference $clock $fast]
  }
  set added 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\S+)\s+-(max|min)\s+(.*)$} $line \
            -> command variable side rest]} {
      continue
    }
    if {![dict exists $chosen $variable]} {
      error "add_signoff_references: $variable is not set by at_mean_arrival: $line"
    }
    if {![regexp {^(\S+)\s+(.+?)\s*$} $rest -> value objects]} {
      error "add_signoff_references: no delay and ports in: $line"
    }
    set words [dict get $chosen $variable $side]
    uplevel #0 [list $command {*}$words -$side -add_delay $value [uplevel #0 [list subst $objects]]]
    incr added
  }
  puts "signoff references: $added port delays set again from the corners' registers"
  return $added
}
