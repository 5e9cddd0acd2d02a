# spadefish_corr functional constraints

# Core clock
set period 925.9
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27.8 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sample clock
create_clock -name smp_clk -period 16000 [get_ports smp_clk]
set_clock_uncertainty -setup 480 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]

# Hold the test controls in their functional state. This selects the reset
# synchronizers and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Navigation link, 65% of the period outside
set core [at_mean_arrival clk]
set nav_inputs [get_ports {nav_rx_valid nav_rx_last nav_rx_data* nav_tx_credit nav_peer_up}]
set nav_outputs [get_ports {nav_rx_credit nav_tx_valid nav_tx_last nav_tx_data* nav_link_up}]
set_input_delay {*}$core -max 601.9 $nav_inputs
set_input_delay {*}$core -min 0 $nav_inputs
set_output_delay {*}$core -max 601.9 $nav_outputs
set_output_delay {*}$core -min 0 $nav_outputs

# Digitizer samples
set sample [at_mean_arrival smp_clk]
set_input_delay {*}$sample -max 7200 [get_ports smp_data*]
set_input_delay {*}$sample -min 0 [get_ports smp_data*]

# Scan ports. scan_en is held at 0 in this mode, so no scan input is
# sampled and no scan output carries a result: give them 10% of their clock's
# period outside, enough to keep every path timed. Chain 37 is the spine's
# smp_clk chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 92.6 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 92.6 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$sample -max 1600 [get_ports {scan_in[37]}]
set_input_delay {*}$sample -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$sample -max 1600 [get_ports {scan_out[37]}]
set_output_delay {*}$sample -min 0 [get_ports {scan_out[37]}]

# Bound the asynchronous reset pins and drop their hold checks. In this mode
# each reaches only the first stages of its two-register synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n smp_rst_n}]
set_false_path -hold -from [get_ports {rst_n smp_rst_n}]

# Bound the sample domain's paths into the core and drop their hold checks.
# The toggle and the reset level enter through synchronizers, and the three
# held words are taken at least two core cycles after the toggle, while they
# stay stable for 256 ns.
set_max_delay 800 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
