# Whole build and sign-off of both levels, from a clean checkout

SIGNOFF_DIR := build/signoff
# Each sign-off run is pinned to its own cores, with as many jobs: the
# cluster's two runs beside the bank's back end, which takes cores 0 to 11,
# and the bank's two runs side by side, with the project's scripts on the
# last core.
SIGNOFF_CLUSTER_CPUS ?= 12-14
SIGNOFF_TOP_A_CPUS ?= 0-6
SIGNOFF_TOP_B_CPUS ?= 7-13
SCRIPTS_CPUS ?= 14
# Each run leaves its exit status in $(SIGNOFF_DIR)/NAME.status when it
# ends, pass or fail, so that a make signoff cut off and started again runs
# only the sign-offs that had not ended, and none twice into the record.
# Remove the file to run a finished one again on the same inputs.
# Each run writes its figures to runs/signoff.csv. SIGNOFF_RECORD= (empty)
# runs the sign-offs without it, so that the record check compares their
# figures with the last recorded ones instead.
SIGNOFF_RECORD ?= --record
# $(call SIGNOFF_RUN,configuration,cores)
cpu_count = $(shell echo '$(1)' | tr ',' '\n' | awk -F- '{ n += (NF == 2 ? $$2 - $$1 + 1 : 1) } END { print n }')
SIGNOFF_RUN = mkdir -p $(SIGNOFF_DIR); $(timer_start); \
  taskset -c $(2) signoff run signoff/$(1).toml $(SIGNOFF_RECORD) -j $(call cpu_count,$(2)) --out $(SIGNOFF_DIR)/$(1) \
  > $(SIGNOFF_DIR)/$(1).log 2>&1; echo $$? > $@.part && mv $@.part $@; $(timer_end)
# Sign-off's inputs beside the layouts and views
SIGNOFF_SOURCES := $(call stamp,$(RTL) $(wildcard tb/*.sv tb/*.svh tb/*.sh sim/*.v designs/*.json signoff/*.toml flow/*.sdc))
# The verdict of a finished run: $(call signoff_verdict,configuration)
signoff_verdict = tail -n 3 $(SIGNOFF_DIR)/$(1).log; test "$$(cat $(SIGNOFF_DIR)/$(1).status)" = 0

.PHONY: signoff signoff-build signoff-cluster signoff-top signoff-scripts signoff-flat stage-times

# Every level to GDS and its views, then the sign-off of each level in its
# own folder, with the project's own checks, for both revisions:
# 1. The cluster's back end, with the bank's floorplan and placement on the
#    cluster's early views beside it; the bank's tree, global route and
#    draft route on the routed cluster's views, beside the cluster's ECO
#    and finishing stages; the bank's ECO stage and the rest on the final
#    views, with the cluster's sign-off runs and its revision B round beside
#    them.
# 2. Revision A's bank sign-off on cores 0 to 6; beside it the bank's
#    revision B round and then its sign-off on cores 7 to 13; the project's
#    checks on core 14, flat timing one session at a time (four sessions at
#    once take about 20 GB, and two bank sign-off runs up to 26 GB).
#    In run clean-2 the revision B sign-off waited for revision A's, as a
#    third step: about 80 minutes of run time with cores 7 to 13 idle.
# The revision B rounds copy revision A's final layouts, so each starts in
# a make of its own once they are written.
# A failing step stops the target only after the rest have run. Each step
# keeps going past a failure (-k): in run clean-2 the first step stopped at
# the bank's detailed route when another of its targets failed, and the
# bank's ECO stage then waited for the second step.
signoff:
	@status=0; start=$$(date +%s); \
	$(MAKE) -j4 -k signoff-cluster signoff-revb-cluster signoff-top-build || status=1; \
	echo "make signoff: build, revision A's cluster sign-off and the cluster's revision B round $$(( $$(date +%s) - start )) s"; \
	$(MAKE) -j3 -k signoff-top signoff-revb-top signoff-scripts || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory stage-times; \
	exit $$status

signoff-build: gds-cluster views-cluster signoff-top-build

signoff-top-build: power-sources gds-top views-top

# The cluster's two sign-off runs share cores 12 to 14, beside the bank's
# stages on cores 0 to 11
signoff-cluster: $(SIGNOFF_DIR)/corr_cluster.status
	@$(call signoff_verdict,corr_cluster)

$(SIGNOFF_DIR)/corr_cluster.status: $(BACK_CLUSTER_DIR)/6_final.gds $(CLUSTER_VIEWS) $(SIGNOFF_SOURCES)
	@$(call SIGNOFF_RUN,corr_cluster,$(SIGNOFF_CLUSTER_CPUS))

signoff-top: $(SIGNOFF_DIR)/spadefish_corr.status
	@$(call signoff_verdict,spadefish_corr)

$(SIGNOFF_DIR)/spadefish_corr.status: signoff/spadefish_corr.power.toml $(BACK_TOP_DIR)/6_final.gds $(TOP_VIEWS) $(SIGNOFF_SOURCES)
	@$(call SIGNOFF_RUN,spadefish_corr,$(SIGNOFF_TOP_A_CPUS))

# Sign-off of both revision B levels, each in its own folder. The bank's
# run reads the cluster's report, so the cluster goes first. These rules
# come after SIGNOFF_DIR and SIGNOFF_SOURCES: in flow/revb.mk, which make
# reads first, their targets were /corr_cluster_revb.status and
# /spadefish_corr_revb.status, and make signoff found no rule for them
# (runs/clean-2.rst); scripts/check_make_targets.sh now stops on such a target.
.PHONY: signoff-revb signoff-revb-cluster signoff-revb-top
signoff-revb: signoff-revb-top

signoff-revb-cluster: finish-cluster
	@$(MAKE) revb-cluster
	@$(MAKE) $(SIGNOFF_DIR)/corr_cluster_revb.status
	@$(call signoff_verdict,corr_cluster_revb)

$(SIGNOFF_DIR)/corr_cluster_revb.status: $(REVB_CLUSTER)/6_final.gds $(REVB_CLUSTER_VIEWS) $(REVB_CLUSTER)/eco_count.txt \
  $(REVB_CLUSTER)/1_synth.v $(SIGNOFF_SOURCES)
	@$(call SIGNOFF_RUN,corr_cluster_revb,$(SIGNOFF_CLUSTER_CPUS))

signoff-revb-top: $(SIGNOFF_DIR)/spadefish_corr_revb.status
	@$(call signoff_verdict,spadefish_corr_revb)

$(SIGNOFF_DIR)/spadefish_corr_revb.status: $(REVB_TOP)/6_final.gds $(REVB_TOP_VIEWS) $(REVB_TOP)/eco_count.txt \
  $(REVB_TOP)/1_synth.v signoff/spadefish_corr.power.toml $(SIGNOFF_DIR)/corr_cluster_revb.status $(SIGNOFF_SOURCES)
	@$(call SIGNOFF_RUN,spadefish_corr_revb,$(SIGNOFF_TOP_B_CPUS))

# Stage wall times of every level and the machine, from the stage_times.txt
# of each folder under build/
stage-times:
	@scripts/stage_times.sh build > build/stage_times_summary.txt
	@cat build/stage_times_summary.txt

signoff-scripts: checks check-floorplan-final clock-report scan-sim-final signoff-flat revb-slvt

# Flat timing of both revisions, one session at a time
signoff-flat: revb-top
	$(MAKE) flat-timing FLAT_SERIAL=1 FLAT_CPUS=$(SCRIPTS_CPUS)
	$(MAKE) flat-timing-revb FLAT_SERIAL=1 FLAT_CPUS=$(SCRIPTS_CPUS)
