# Whole build and sign-off of both levels, from a clean checkout

SIGNOFF_DIR := build/signoff
SIGNOFF_RUN = signoff run signoff/$(1).toml --record --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
  status=$$?; tail -n 3 $(SIGNOFF_DIR)/$(1).log; exit $$status

.PHONY: signoff signoff-build signoff-cluster signoff-top signoff-scripts

# Every level to GDS and its views, then the sign-off of each level in its
# own folder, then the project's own checks. A failing step stops the target
# only after the rest have run.
signoff:
	@status=0; \
	$(MAKE) signoff-build || status=1; \
	$(MAKE) signoff-cluster || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	exit $$status

signoff-build:
	$(MAKE) synth
	$(MAKE) place-cluster
	$(MAKE) gds-cluster views-cluster
	$(MAKE) power-sources place-top
	$(MAKE) gds-top views-top

signoff-cluster:
	@mkdir -p $(SIGNOFF_DIR)
	@$(call SIGNOFF_RUN,corr_cluster)

signoff-top:
	@mkdir -p $(SIGNOFF_DIR)
	@$(call SIGNOFF_RUN,spadefish_corr)

signoff-scripts: checks check-floorplan-final clock-report scan-sim-final flat-timing
