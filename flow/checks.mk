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

# Floorplan and scan targets on the routed levels
.PHONY: check-floorplan-final check-floorplan-final-cluster check-floorplan-final-top
check-floorplan-final: check-floorplan-final-cluster check-floorplan-final-top

check-floorplan-final-cluster check-floorplan-final-top: check-floorplan-final-%:
	@level=$(if $(filter cluster,$*),corr_cluster,spadefish_corr); \
	  CHECK_ODB=build/$$level/6_final.odb CHECK_STAGE=final PNR_LEVEL=$$level \
	  openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl > build/$$level/check_floorplan_final.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^note:\|^check_floorplan\|^Error' build/$$level/check_floorplan_final.log; exit $$status

# Share of each threshold flavour in the final layouts, a report
.PHONY: vt-share
vt-share:
	@for odb in $(CHECK_SLVT_INPUTS); do \
	  VT_INPUT=$$odb openroad -no_init -no_splash -exit scripts/vt_share.tcl > $$(dirname $$odb)/vt_share.log 2>&1 \
	    || { tail -n 5 $$(dirname $$odb)/vt_share.log; exit 1; }; \
	  tail -n 1 $$(dirname $$odb)/vt_share.log; \
	done

# Regular-Vt recovery on the finished revision A layouts, an experiment:
# each level's LVT logic cells go to RVT while their worst path keeps 50 ps
# of setup at SS (scripts/vt_recover.tcl). It writes its report and a copy
# of the swapped layout under build/vt_recover and leaves the flow's
# layouts as they are. The cluster goes first, and the bank is timed on the
# cluster's revision A views.
VT_RECOVER_DIR := build/vt_recover
VT_RECOVER_CPUS ?= 14
.PHONY: vt-recover
vt-recover:
	@mkdir -p $(VT_RECOVER_DIR)
	@for level in corr_cluster spadefish_corr; do \
	  PNR_LEVEL=$$level STAGE_INPUT=build/$$level/6_final.odb VT_RECOVER_REPORT=$(VT_RECOVER_DIR)/$$level.txt \
	    VT_RECOVER_OUTPUT=$(VT_RECOVER_DIR)/$$level.odb \
	    taskset -c $(VT_RECOVER_CPUS) openroad -threads 1 -no_init -no_splash -exit scripts/vt_recover.tcl \
	    > $(VT_RECOVER_DIR)/$$level.log 2>&1 || { grep -v 'STA-1111\|STA-1140\|STA-1212' $(VT_RECOVER_DIR)/$$level.log | tail -n 20; exit 1; }; \
	  cat $(VT_RECOVER_DIR)/$$level.txt; \
	done

# Regular-Vt trial at synthesis, an experiment: the cluster's logic mapped
# to RVT (flops stay LVT), then the flow's floorplan, grid, placement and
# tree stages, whose setup repair may swap a cell to LVT or SLVT where its
# path needs it, and global route with its repair; then the spine's
# synthesis in RVT alone. It writes under
# build/vt_rvt and is judged at global route against the flow's own cluster
# at the same stage.
VT_RVT_DIR := build/vt_rvt/corr_cluster
VT_RVT_CPUS ?= 0-1
VT_RVT_THREADS ?= 2
VT_RVT_OPENROAD = PNR_LEVEL=corr_cluster PNR_BUILD_DIR=$(VT_RVT_DIR) taskset -c $(VT_RVT_CPUS) \
  openroad -threads $(VT_RVT_THREADS) -no_init -no_splash -exit
.PHONY: vt-rvt-trial
vt-rvt-trial:
	@mkdir -p $(VT_RVT_DIR)
	DESIGN=corr_cluster RESULTS=$(VT_RVT_DIR) SYNTH_LOGIC_VT=RVT yosys -q -l $(VT_RVT_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(VT_RVT_DIR)/synth_report.txt
	@for stage in corr_cluster_floorplan:2_floorplan corr_cluster_pdn:2_pdn place_gp:3_place_gp place:3_place; do \
	  start=$$(date +%s); \
	  $(VT_RVT_OPENROAD) flow/$${stage%%:*}.tcl > $(VT_RVT_DIR)/$${stage##*:}.log 2>&1 \
	    || { tail -n 30 $(VT_RVT_DIR)/$${stage##*:}.log; exit 1; }; \
	  echo "$${stage##*:}.odb: $$(( $$(date +%s) - start )) s" >> $(VT_RVT_DIR)/stage_times.txt; \
	done
	STAGE_INPUT=$(VT_RVT_DIR)/3_place.odb STAGE_OUTPUT=$(VT_RVT_DIR)/4_cts.odb $(VT_RVT_OPENROAD) flow/cts.tcl \
	  > $(VT_RVT_DIR)/4_cts.log 2>&1 || { tail -n 30 $(VT_RVT_DIR)/4_cts.log; exit 1; }
	STAGE_INPUT=$(VT_RVT_DIR)/4_cts.odb STAGE_OUTPUT=$(VT_RVT_DIR)/5_1_grt.odb $(VT_RVT_OPENROAD) flow/grt.tcl \
	  > $(VT_RVT_DIR)/5_1_grt.log 2>&1 || { tail -n 30 $(VT_RVT_DIR)/5_1_grt.log; exit 1; }
	@grep -h '^floorplan:\|^tree balanced\|^after \|^global route' $(VT_RVT_DIR)/*.log || true
	VT_INPUT=$(VT_RVT_DIR)/5_1_grt.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl > $(VT_RVT_DIR)/vt_share.log 2>&1 \
	  || { tail -n 5 $(VT_RVT_DIR)/vt_share.log; exit 1; }
	@tail -n 1 $(VT_RVT_DIR)/vt_share.log
	@mkdir -p build/vt_rvt/spadefish_corr
	DESIGN=spadefish_corr RESULTS=build/vt_rvt/spadefish_corr SYNTH_LOGIC_VT=RVT yosys -q -l build/vt_rvt/spadefish_corr/1_synth.log -c flow/synth.tcl
	@cat build/vt_rvt/spadefish_corr/synth_report.txt

# Finish, stream and sign off the recovered cluster of make vt-recover, the
# second step of the experiment: the fill is already in the copy, so the
# finishing stage only writes the DEF, netlist and extraction. Sign-off runs
# on signoff/corr_cluster_vtr.toml, revision A's configuration on these files.
VT_RECOVER_SIGNOFF_CPUS ?= 0-6
VT_RECOVER_SIGNOFF_JOBS ?= 7
.PHONY: vt-recover-signoff
vt-recover-signoff:
	@test -s $(VT_RECOVER_DIR)/corr_cluster.odb || { echo "error: run make vt-recover first"; exit 1; }
	@mkdir -p $(VT_RECOVER_DIR)/corr_cluster
	PNR_LEVEL=corr_cluster PNR_BUILD_DIR=$(VT_RECOVER_DIR)/corr_cluster STAGE_INPUT=$(VT_RECOVER_DIR)/corr_cluster.odb \
	  STAGE_OUTPUT=$(VT_RECOVER_DIR)/corr_cluster/6_final.odb \
	  taskset -c $(VT_RECOVER_SIGNOFF_CPUS) openroad -threads 1 -no_init -no_splash -exit flow/finish.tcl \
	  > $(VT_RECOVER_DIR)/corr_cluster/6_final.log 2>&1 || { tail -n 30 $(VT_RECOVER_DIR)/corr_cluster/6_final.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $(VT_RECOVER_DIR)/corr_cluster/6_final.def $(VT_RECOVER_DIR)/corr_cluster/6_final.gds \
	  --design corr_cluster > $(VT_RECOVER_DIR)/corr_cluster/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(VT_RECOVER_DIR)/corr_cluster/6_final_gds.log; exit 1; }
	taskset -c $(VT_RECOVER_SIGNOFF_CPUS) signoff run signoff/corr_cluster_vtr.toml -j $(VT_RECOVER_SIGNOFF_JOBS) \
	  --out build/signoff/corr_cluster_vtr
