# Scan stitching, repair and detailed placement

source [file join [file dirname [info script]] pnr_common.tcl]
open_stage 3_place_gp
set start [clock seconds]

# Keep repairs off the smallest cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]

# Stitch the scan chains by location, ahead of repair so that the new scan
# wires and port nets get buffered and legalized with the rest. This runs in
# a session of its own: stitched in the session that ran global placement,
# the bank crashed repair_design (dbModITerm::getParent).
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair slew, capacitance and fanout. The functional constraints hold the
# test controls constant, which hides their fanout from repair_design, so
# release them first.
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]] > 0} {
    unset_case_analysis [get_ports $name]
  }
}
estimate_parasitics -placement
repair_design

# Legalize, and tie the supplies of the cells that repair and scan added
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

report_utilization "after placement"
puts "placement: [expr {[clock seconds] - $start}] s"
write_db $build_dir/3_place.odb
