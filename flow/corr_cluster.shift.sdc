# corr_cluster scan shift constraints

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode high for the whole test. scan_en stays a timed input, so the
# enable tree to the scan flops and clock gates is checked here.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty is a single typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# Port budgets, 40% of the shift period outside the cluster
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n sb_valid sb_band* sb_data* sw_* dmp_credit scan_en scan_in*}]
set outputs [get_ports {dmp_valid dmp_last dmp_data* scan_out*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
