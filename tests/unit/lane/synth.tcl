# Lane synthesis for the timing estimate
yosys -import

set rtl_dir $::env(RTL_DIR)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)

read_verilog {*}[lsort [glob $rtl_dir/corr_lane*.v]]

# Map carries to Kogge-Stone and leave logic mapping to the liberty pass
synth -top corr_lane -flatten -noabc -extra-map +/choices/kogge-stone.v

# Name each flip-flop after its register
yosys rename -wire

# Map flip-flops and logic to the slow corner cells
set liberty_args {}
foreach lib [lsort [glob $lib_dir/*.lib]] {
  lappend liberty_args -liberty $lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
dfflibmap {*}$liberty_args {*}$dont_use
# Let ABC buffer and size against a typical driver and load
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 2.0"
close $constr
abc -D 925 -constr $constr_file -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

tee -o $out_dir/stat.txt stat {*}$liberty_args
write_verilog -noattr $out_dir/corr_lane_raw.v
