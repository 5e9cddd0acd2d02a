# Detailed routing of an ECO on a routed layout

# The net on an inst/pin name, as the router prints it or plain
proc pin_net {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  # The name as given, then without and with escaped brackets
  set plain [string map {\\ {}} $inst_name]
  foreach form [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      break
    }
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on pin $name"
  }
  return [$iterm getNet]
}

# Route the nets without wires. The router computes access points only for
# the pins of the nets it routes, so an untouched routed net that a later
# pass rips up can have none, and the router stops with DRT-1231 on its pin.
# Take the wires off that net too and route again, up to three times.
proc route_eco {drc_report log} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    # Find the pins in this stage's log, take the wires off their nets and
    # route again
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
    if {[llength $pins] == 0} {
      error "DRT-1231 without a pin name in $log"
    }
    foreach name $pins {
      set net [pin_net $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: router attempt $attempt stopped on $name, its net [$net getName] is routed again"
    }
  }
}
