# corr_cluster sign-off configuration for the regular-Vt recovery
# experiment: revision A's final cluster with its LVT logic cells swapped to
# RVT by scripts/vt_recover.tcl (make vt-recover-signoff). It is not a
# delivered layout; every other entry is revision A's.
include = "signoff/corr_cluster.limits.toml"
design = "designs/corr_cluster.json"

[files]
synth = "build/corr_cluster/1_synth.v"
odb = "build/vt_recover/corr_cluster/6_final.odb"
gds = "build/vt_recover/corr_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/corr_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/corr_cluster.shift.sdc"]

# Port budgets: 60% of the period outside the cluster, as the spine drives
# and takes every port from its column registers
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAMs
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Inputs the cluster leaves unread
[[allow]]
what = "unread_input"
names = ["sw_last", "test_mode"]
reason = "sw_last marks a packet's last word and carries no function for configuration words in the cluster (see the interface); test_mode selects the reset bypass, which sits in the spine, and the cluster's clock gates take scan_en"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop on scan_en and stitches the chains in name order; placement stitches them again by location"
