# Timing ECO on the routed layout

source [file join [file dirname [info script]] pnr_common.tcl]
set input $::env(STAGE_INPUT)
set output $::env(STAGE_OUTPUT)
set stage_dir [file dirname $output]
set stem [file rootname $output]
set start [clock seconds]

set cluster_dir $repo_dir/build/corr_cluster
if {[info exists ::env(PNR_CLUSTER_DIR)] && $::env(PNR_CLUSTER_DIR) ne ""} {
  set cluster_dir $::env(PNR_CLUSTER_DIR)
}

# Read the cells and, at the top, the routed cluster's views at the slow and
# the fast corner, then the layout
set vts [database_vts $input]
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vts {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_${process}_nldm_*.lib*] {
      if {![string match *FAKE* $file] && ![string match *_250407.* $file]} {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sample_master.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/$context_master.lib
  if {$level eq "spadefish_corr"} {
    read_liberty -corner $corner $cluster_dir/corr_cluster_$corner.lib
  }
}
read_db $input
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::worst_slack -scene $corner -min] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

source [file join [file dirname [info script]] trade.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_clock_window.tcl]

# Time the routed layout on the parasitics that the routing stage extracted.
# Extraction in this session would drop the router's patches from the
# database, and the detailed router then found 500,000 markers.
read_mode $sdc_file $stage_dir/5_2_route.spef
report_slack "before eco"

# A cell's footprint: its master without the threshold-voltage flavour, and
# its place. Flavours of one cell share their layout, so a swap between them
# needs no new wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} master
  return [list $master {*}[$inst getLocation]]
}

# Repair setup and hold in the functional mode, with the test controls
# released. Unchanged cells stay where they are.
set block [ord::get_db_block]
set held {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held [$inst getName]
  }
  dict set before [$inst getName] [footprint $inst]
}
# The test controls are released first, so that the trade also keeps hold
# on the scan paths that a register's new flavour launches. The trade comes
# before the incremental global route, which would take the wires off every
# net of a cell whose master changed.
# Port registers later than 85% of the sign-off's window (5% of the period)
# after the mean of the port registers get faster clock cells. They are
# found in the functional mode, with the test controls held at 0: released,
# scan_en would reach every scan register.
set period_ps [get_property [get_clocks clk] period]
set port_swaps [port_skew_trade [expr {0.05 * $period_ps}] 0.85 1.0 1.0]
foreach name {scan_en test_mode} {
  unset_case_analysis [get_ports $name]
}
set traded [expr {[trade_setup_vt 2.5 1.0] + $port_swaps}]

# With ECO_SWAP_FIRST at 1, hold is mended by flavour first. When setup,
# hold and the electrical limits then hold at both corners, no cell has
# moved or changed its footprint, so the layout keeps every wire and the
# stage ends here, without a run of the detailed router. Otherwise the
# stage goes on with the repair below, which adds buffers and routes again.
# No library or constraint here sets a fanout limit (and OpenSTA's fanout
# count stopped with signal 11 on the cluster), so slew and capacitance are
# counted.
set eco_draft [expr {[info exists ::env(ECO_DRAFT)] && $::env(ECO_DRAFT)}]
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
if {[info exists ::env(ECO_SWAP_FIRST)] && $::env(ECO_SWAP_FIRST)} {
  set hold_swaps [hold_trade_vt 2.0 2.5]
  if {[electrical_violations] > 0} {
    incr hold_swaps [slew_trade_vt 2.0]
  }
  report_slack "swaps, test controls released"
  set setup_wns [sta::worst_slack -max]
  set hold_wns [sta::worst_slack -min]
  set electrical [electrical_violations]
  puts [format "swaps: %d for setup, %d for hold and slew; setup wns %.1f, hold wns %.1f ps, %d electrical violations" \
    $traded $hold_swaps $setup_wns $hold_wns $electrical]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
      incr changed
    }
  }
  if {$changed > 0} {
    error "the flavour swaps changed $changed footprints"
  }
  # A draft route (ROUTE_DRAFT, then ECO_DRAFT here) still has its markers
  # and is routed again in full even when the swaps close
  if {$setup_wns >= 1.0 && $hold_wns >= 1.0 && $electrical == 0 && ![info exists ::env(ECO_SHIFT_HOLD_PINS)] \
        && !$eco_draft} {
    read_mode $sdc_file $stage_dir/5_2_route.spef 0
    report_slack "after eco"
    write_stage_db $output
    puts "eco: flavour swaps only, no wire changed, [expr {[clock seconds] - $start}] s"
    exit
  }
  puts "eco: the swaps left misses, so the stage goes on with buffers and routes again"
}
global_route -start_incremental

# Register clock pins far from their leaf driver (the bank sets
# ECO_FAR_CLOCK_UM)
set clock_moved_nets {}
if {[info exists ::env(ECO_FAR_CLOCK_UM)]} {
  mend_far_clock_sinks $::env(ECO_FAR_CLOCK_UM)
}

repair_design
if {[electrical_violations] > 0} {
  slew_split
}
repair_timing -setup -setup_margin 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
# Mend the hold misses that repair leaves: a buffer before each failing
# load pin whose setup slack at SS can pay for it, and again while it still
# fails, up to six rounds
proc mend_hold {margin_ps} {
  global block
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    set inserted 0
    set pins {}
    foreach path $paths {
      lappend pins [$path pin]
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < 60.0} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      incr added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [dbu_um $x] [dbu_um $y]] -buffer_name eco_hold$added -net_name eco_hold_net$added
      incr inserted
    }
    puts "hold mend round $round: [llength $pins] endpoints under $margin_ps ps, $inserted buffers"
    if {$inserted == 0} {
      break
    }
  }
  return $added
}

proc set_held {status} {
  global block held
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
puts "hold buffers added by hand in func: [mend_hold 5]"
# Hold misses with no setup to give (the bank sets ECO_WINDOW_MEND). Hold
# comes first: each buffer is kept while setup keeps 2 ps on the plain
# budget, below the flow's setup margin. With the margin as the floor,
# trial nav1 left 68 navigation inputs 7 ps short of hold at FF with 24 ps
# of setup at SS.
if {[info exists ::env(ECO_WINDOW_MEND)] && $::env(ECO_WINDOW_MEND)} {
  window_mend 4.0 [expr {2.0 - [lindex $bank_port_margins 0]}]
}
# The last slack on extracted parasitics: the shift constraints read next
# stay loaded, and the new cells' wires are estimated only once routed
report_slack "after functional repair"

# Delay buffers in front of pins whose shift-mode hold misses in flat timing
# only, each given as inst/pin:count (ECO_SHIFT_HOLD_PINS). Flat timing
# then counted the port budgets from the mean of every register of the
# chip, which lies earlier than the bank's own mean, so an input with a
# minimum delay of 0 reached a late register sooner there than in the
# bank's sign-off. The pins take no functional hold check, and their
# functional bound and shift setup have hundreds of picoseconds to spare.
if {[info exists ::env(ECO_SHIFT_HOLD_PINS)]} {
  insert_delay_buffers $::env(ECO_SHIFT_HOLD_PINS) eco_shift_hold
}


# Repair hold in shift mode too, where scan_en is a timed input, only where
# it misses. With the functional repair's margin, shift repair added one
# buffer on a scan-enable pin that then lost its access point (DRT-1231).
#
# A register that the trade made faster moves the clock arrivals a little,
# and with them the register at the mean arrival that the port budgets
# count from. OpenSTA cannot move a budget to another reference pin, so the
# shift constraints are then not read here, and shift hold is left to the
# sign-off's shift mode and flat timing: the trade kept hold at FF on every
# scan path from a swapped register, with the test controls released.
if {$traded > 0} {
  puts "shift constraints not read after $traded cells changed flavour: shift hold is judged at sign-off"
} else {
  read_mode $repo_dir/flow/$level.shift.sdc $stage_dir/5_2_route.spef
  if {[sta::worst_slack -min] < 0.0} {
    repair_timing -hold -hold_margin 0 -max_buffer_percent 10
    puts "hold buffers added by hand in shift: [mend_hold 0]"
  } else {
    puts "shift hold met, no shift repair"
  }
}
# Keep one site free beside each new or changed cell, so that it does not
# take the access to a routed neighbour's pin: the router stopped with
# DRT-1231 on a scan-enable pin beside a new cell.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex [footprint $inst] 0]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
set_held LOCKED
detailed_placement
set_held PLACED

# The legalizer leaves a new cell on top of a locked one where the rows
# are full: on run mend-1's bank it reported no failure, but 25 new hold
# buffers by the navigation ports overlapped locked buffers and tap cells,
# one past the row's end, and the full route stopped after an hour on
# three M1 markers at those overlaps. A failed check now legalizes every
# cell once more, which on that bank moved cells by 4.4 um at most and
# passed the check. A cell that moves changes its footprint, so its nets
# are routed again below. A second failure stops the stage before routing.
if {[catch {check_placement} message]} {
  puts "eco: placement check failed after the legalization around the held cells ($message), every cell is legalized again"
  detailed_placement
  check_placement
}
puts "eco: placement check passed"

# Take the wires off every net of a new, moved or resized cell, so that the
# router connects them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Take the wires off the nets of every cell beside a changed one too. Left
# routed, their pins could lose their access points to the new cells, and
# the router stopped with DRT-1231 on a scan-enable pin next to a hold
# buffer.
set reach [um 1.0]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set changed_count [dict size $touched]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      break
    }
  }
}
puts "eco nets beside the changed cells: [expr {[dict size $touched] - $changed_count}]"
# Clock nets that lost or gained a register's clock pin
foreach net $clock_moved_nets {
  dict set touched [$net getName] $net
}

# The nets of pins that lost their access point in an earlier run of this
# stage (ECO_REROUTE_PINS, inst/pin names) are routed again in full
# With ECO_REROUTE_SCAN_ENABLE at 1, every net into a scan enable pin is
# routed again in full: the bank's router stopped on three different such
# pins in two runs (eco-top-1)
if {[info exists ::env(ECO_REROUTE_SCAN_ENABLE)] && $::env(ECO_REROUTE_SCAN_ENABLE)} {
  set enable_nets 0
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        dict set touched [$net getName] $net
        incr enable_nets
        break
      }
    }
  }
  puts "eco scan enable nets routed again: $enable_nets"
}
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_PINS)] {
    set net [pin_net $name]
    dict set touched [$net getName] $net
    puts "eco net of $name routed again: [$net getName]"
  }
}
# With ECO_REROUTE_ALL at 1, every routed net is routed again in full on its
# kept guides, so that the router computes the access of every pin. The
# bank's router stopped with DRT-1231 on pins of untouched nets in three
# runs of an hour each, after the neighbours and all 512 scan-enable nets
# had been added (eco-top-1). A draft route (ECO_DRAFT) is always routed
# again in full.
if {$eco_draft || ([info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL))} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  puts "eco: every routed net is routed again on its guides"
}
# Signal nets of two pins or more that have no wire: the ones the router
# left, after the route
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Guides on M1 to M3 over the GCells that hold a net's pins, as the global
# router gives a net whose pins lie in one GCell
proc add_local_guides {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set xmin [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
  set ymin [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
  set xmax [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
  set ymax [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
  set ix0 [lsearch -bisect -integer $xs $xmin]
  set ix1 [expr {[lsearch -bisect -integer $xs $xmax] + 1}]
  set iy0 [lsearch -bisect -integer $ys $ymin]
  set iy1 [expr {[lsearch -bisect -integer $ys $ymax] + 1}]
  set lx [lindex $xs [expr {max($ix0, 0)}]]
  set ly [lindex $ys [expr {max($iy0, 0)}]]
  set hx [expr {$ix1 < [llength $xs] ? [lindex $xs $ix1] : [$die xMax]}]
  set hy [expr {$iy1 < [llength $ys] ? [lindex $ys $iy1] : [$die yMax]}]
  foreach {layer via} {M1 M2 M2 M3 M3 M3} {
    set box [odb::Rect]
    $box init $lx $ly $hx $hy
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
  }
  puts [format "eco: local guides on M1 to M3 for %s over (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] \
    [dbu_um $lx] [dbu_um $ly] [dbu_um $hx] [dbu_um $hy]]
}

# One line for an unrouted net: its pins with their places, and its guides
proc report_unrouted_net {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    lappend pins [format "%s/%s (%.3f, %.3f) %s" [$inst getName] [[$iterm getMTerm] getName] \
      [dbu_um [$box xMin]] [dbu_um [$box yMin]] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  puts "eco: unrouted net [$net getName], [llength [$net getGuides]] guides, pins: [join $pins {, }]"
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco nets to route again: [dict size $touched]"
global_route -end_incremental
set unguided {}
foreach net [dict values $touched] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $net
  }
}
# The incremental global route gives no guides to a new net whose pins lie
# in one GCell, and the detailed router leaves a net without guides
# unrouted: in run mend-2 the bank's window mend put two buffers beside
# their registers' D pins, 0.3 um away, and the stage stopped after its
# full route with 0 markers. Such a net gets the guides of a local route.
puts "eco nets to route without guides: [llength $unguided]"
foreach net $unguided {
  report_unrouted_net $net
  add_local_guides $net
}
puts "eco repair: [expr {[clock seconds] - $start}] s"
if {[info exists ::env(ECO_STOP_AFTER)] && $::env(ECO_STOP_AFTER) eq "repair"} {
  write_stage_db $output
  puts "eco: stopped after repair as asked, [expr {[clock seconds] - $start}] s"
  exit
}

# Route the changed nets. A clean layout goes on unchanged, since any run
# of the detailed router over the whole block takes more than half an hour.
if {[dict size $touched] == 0} {
  write_stage_db $output
  puts "eco: nothing to repair, [expr {[clock seconds] - $start}] s"
  exit
}
route_eco $stage_dir/5_3_eco_drc.rpt $stem.log

# A route that leaves nets without wires is named, kept for reading and
# routed once more. The bank's ECO stage of run mend-2 ended its full
# route with 0 markers and still stopped here, without naming the nets
# and without writing the layout, as run mend-1's had with 3 markers.
if {![design_is_routed]} {
  set unrouted [unrouted_nets]
  puts "eco: [llength $unrouted] nets without wires after the route"
  foreach net [lrange $unrouted 0 49] {
    report_unrouted_net $net
  }
  write_db $stage_dir/5_3_eco_unrouted.odb
  puts "eco: layout with the unrouted nets written to $stage_dir/5_3_eco_unrouted.odb, routed once more"
  route_eco $stage_dir/5_3_eco_drc.rpt $stem.log
  if {![design_is_routed]} {
    foreach net [lrange [unrouted_nets] 0 49] {
      report_unrouted_net $net
    }
    error "the design has unrouted nets"
  }
  puts "eco: the second route left no net without wires"
}
write_db $output.part

# Time the routed layout on its own extraction. The database is written
# first, because extraction drops the router's patches, and takes its own
# name last.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
read_mode $sdc_file $stem.spef 0
report_slack "after eco"
file rename -force $output.part $output
puts "eco: [expr {[clock seconds] - $start}] s"
