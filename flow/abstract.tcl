# corr_cluster abstract

source [file join [file dirname [info script]] pnr_common.tcl]
set source_stage 3_place
if {[info exists ::env(PNR_ABSTRACT_SOURCE)] && $::env(PNR_ABSTRACT_SOURCE) ne ""} {
  set source_stage $::env(PNR_ABSTRACT_SOURCE)
}
open_stage $source_stage

# Write the physical view: pins, supply pins and one obstruction a layer
write_abstract_lef -bloat_occupied_layers $build_dir/corr_cluster.lef

# Write the timing view from the placed block, with ideal clocks before the
# tree. Drive every input by an ideal edge, because write_timing_model would
# otherwise add the clock port's driving cell into every arc.
file delete -force $build_dir/corr_cluster.lib
if {[file exists $sdc_file]} {
  estimate_parasitics -placement
  set_input_transition 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name corr_cluster_ss -cell_name corr_cluster $build_dir/corr_cluster.lib

  # Before the tree the arcs are timed to ideal register clocks, but the
  # clock tree path arcs still carry the unbuffered clock net's delay (1.4 to
  # 4 ns at placement). Zero them, so that the top sees an ideal block clock.
  if {[string match {[23]_*} $source_stage]} {
    set channel [open $build_dir/corr_cluster.lib]
    set text [read $channel]
    close $channel
    set arcs [regsub -all {(clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} \
      $text {\10\20} text]
    if {$arcs != 2} {
      error "expected 2 clock tree path arcs in the timing view, found $arcs"
    }
    set channel [open $build_dir/corr_cluster.lib w]
    puts -nonewline $channel $text
    close $channel
  }
} else {
  puts "note: no constraints, so no timing view"
}
