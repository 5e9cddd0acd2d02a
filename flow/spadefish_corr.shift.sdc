# spadefish_corr scan shift constraints

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name smp_clk -period 10000 [get_ports smp_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk smp_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk smp_clk}]

# Hold test_mode high for the whole test. This bypasses the reset
# synchronizers, so both reset pins are timed inputs here. scan_en stays a
# timed input, so the enable tree to the scan flops and clock gates is checked.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Core domain ports, 40% of the shift period outside
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n nav_rx_valid nav_rx_last nav_rx_data* nav_tx_credit nav_peer_up scan_en}]
set core_outputs [get_ports {nav_rx_credit nav_tx_valid nav_tx_last nav_tx_data* nav_link_up}]
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Sample domain ports, 40% of the shift period outside
set sample [at_mean_arrival smp_clk]
set sample_inputs [get_ports {smp_rst_n smp_data* scan_in[37]}]
set_input_delay {*}$sample -max 4000 $sample_inputs
set_input_delay {*}$sample -min 0 $sample_inputs
set_output_delay {*}$sample -max 4000 [get_ports {scan_out[37]}]
set_output_delay {*}$sample -min 0 [get_ports {scan_out[37]}]

# Bound the sample domain's register paths into the core and drop their
# hold checks, as in functional mode. The shift clocks are not taken as one
# source, and no scan chain crosses between them. The bound starts at the
# registers: smp_rst_n, which test_mode takes past its synchronizer, keeps
# its 40% input budget and the shift period.
set_max_delay 800 -ignore_clock_latency -from [all_registers -clock smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
