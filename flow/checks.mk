# Project checks of the targets that sign-off does not measure

CHECK_SLVT_INPUTS ?= build/corr_cluster/6_final.odb build/spadefish_corr/6_final.odb

.PHONY: checks check-slvt check-latency check-code-nco check-reset-x

checks: check-slvt check-latency check-code-nco check-reset-x

# SLVT share of each level's standard cells
check-slvt:
	SLVT_INPUTS="$(CHECK_SLVT_INPUTS)" openroad -no_init -no_splash -exit scripts/check_slvt.tcl

# Update latency from the farthest cluster's dump
check-latency:
	scripts/check_latency.sh

# Code NCO step and chip window in every issued cycle
check-code-nco:
	scripts/check_code_nco.sh

# No unknown control output after reset, in Icarus
check-reset-x:
	scripts/check_reset_x.sh
