# Whole build and sign-off of both levels, from a clean checkout

SIGNOFF_DIR := build/signoff
# Cores for one sign-off run; empty leaves the command's own default
SIGNOFF_JOBS ?=
SIGNOFF_RUN = signoff run signoff/$(1).toml --record $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
  status=$$?; tail -n 3 $(SIGNOFF_DIR)/$(1).log; exit $$status

.PHONY: signoff signoff-build signoff-cluster signoff-top signoff-scripts

# Every level to GDS and its views, then the sign-off of each level in its
# own folder, then the project's own checks, then revision B. The cluster's
# sign-off and its revision B round run beside the bank's build, and the
# project's checks and the revision B bank beside the bank's sign-off, with
# three jobs at a time, and revision B's own checks come last. A failing
# step stops the target only after the rest have run.
signoff:
	@status=0; start=$$(date +%s); \
	$(MAKE) -j3 signoff-cluster signoff-top-build signoff-revb-early || status=1; \
	$(MAKE) -j3 -k signoff-top signoff-scripts signoff-revb || status=1; \
	$(MAKE) -k signoff-revb-scripts || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s"; \
	exit $$status

signoff-build: gds-cluster views-cluster signoff-top-build

# Revision B's cluster round, once revision A's cluster is finished
.PHONY: signoff-revb-early
signoff-revb-early: finish-cluster
	@$(MAKE) revb-cluster

signoff-top-build: power-sources gds-top views-top

signoff-cluster: gds-cluster views-cluster
	@mkdir -p $(SIGNOFF_DIR)
	@$(call SIGNOFF_RUN,corr_cluster)

signoff-top: signoff-top-build
	@mkdir -p $(SIGNOFF_DIR)
	@$(call SIGNOFF_RUN,spadefish_corr)

signoff-scripts: checks check-floorplan-final clock-report scan-sim-final flat-timing

# Revision B's flat timing runs alone, since four sessions take about 20 GB
.PHONY: signoff-revb-scripts
signoff-revb-scripts: flat-timing-revb revb-slvt
