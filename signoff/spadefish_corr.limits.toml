# spadefish_corr: the bank, eight corr_cluster instances beside the spine
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.8

# Core clock, base revision: 1.08 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

# Sample clock: 62.5 MHz, asynchronous to clk
[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.008, 0.48]

# Scan shift at 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Navigation link: the fabric router across the die takes 65% of the period each way
[[timing.port]]
name = ["nav_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Digitizer samples on smp_clk
[[timing.port]]
name = ["smp_data*"]
modes = ["func"]
input_ns = [0.0, 7.2]

# Test access in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: the per-slot sample rate, in MS/s at the bench's clk period, that the lanes sustain with all
# 128 slots of every cluster active while their samples wait in the buffer, so that no lane starves.
# The workload run prints it as 'FIGURE slot_rate_msps', measured from the sample indices of the dumps.
[[goal]]
figure = "bench_slot_rate_msps"
min = 62.5
