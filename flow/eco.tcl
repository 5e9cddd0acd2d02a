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
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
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

# Time the routed layout on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.before.spef
}
report_slack "before eco"

# Repair setup in the functional mode, then hold with the test controls
# released. Unchanged cells stay where they are.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held [$inst getName]
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 5
foreach name {scan_en test_mode} {
  unset_case_analysis [get_ports $name]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
proc set_held {status} {
  global block held
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
set_held LOCKED
detailed_placement
set_held PLACED
global_route -end_incremental
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_slack "after eco repair"
puts "eco repair: [expr {[clock seconds] - $start}] s"

# Route the changed nets
detailed_route -output_drc $stage_dir/5_3_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $output
puts "eco: [expr {[clock seconds] - $start}] s"
