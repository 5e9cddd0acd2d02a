# Lane timing estimate without wires
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)

foreach lib [lsort [glob $lib_dir/*.lib]] {
  read_liberty $lib
}
read_verilog $out_dir/corr_lane.v
link_design corr_lane

# Constrain the core clock, in the libraries' picoseconds
create_clock -name clk -period 925.9 [get_ports clk]
set_clock_uncertainty 27.8 [get_clocks clk]

# Take the cluster side as registered, except the arbiter's grant
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0.0 -clock clk $inputs
set_input_delay 350 -clock clk [get_ports rd_gnt]
set_output_delay 0.0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 2.0 [all_outputs]

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $out_dir/worst.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {net fanout} -digits 1 > $out_dir/worst_reg.txt
report_checks -path_delay max -through [get_pins -hierarchical *] -from [get_ports rd_gnt] -digits 1 > $out_dir/worst_grant.txt
report_wns > $out_dir/wns.txt
report_tns >> $out_dir/wns.txt
puts "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# List the register endpoints above 700 ps of data arrival
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1 > $out_dir/endpoints.txt
