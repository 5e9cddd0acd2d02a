# corr_cluster functional constraints

# Core clock
set period 925.9
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27.8 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test controls in their functional state. The scan chains and the
# clock gates' test pins are only exercised in shift.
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

# Derate the SRAMs by 10% because their Liberty is a single typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# Port budgets, 60% of the period outside the cluster
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n sb_valid sb_band* sb_data* sw_* dmp_credit scan_in*}]
set outputs [get_ports {dmp_valid dmp_last dmp_data* scan_out*}]
set_input_delay {*}$outside -max 555.6 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 555.6 $outputs
set_output_delay {*}$outside -min 0 $outputs
