# Revision B: timing ECO rounds on the routed revision A layouts

REVB_DIR := build/revb
REVB_CPUS ?= 12-14
REVB_THREADS ?= 3
REVB_OPENROAD = taskset -c $(REVB_CPUS) openroad -threads $(REVB_THREADS) -no_init -no_splash -exit
# A round's detailed route walks the whole block and needs about the memory
# of the routing stage (17.5 GB in the cluster for a full route, 13.8 GB
# for the cluster's incremental route on 3 threads). It runs on 7 threads, on
# the cores that the revision B bank's sign-off takes after it: the cluster's
# round runs beside the bank's tree and global route, the bank's beside the
# revision A bank's sign-off on cores 0 to 6.
REVB_ROUND_CPUS ?= 7-13
REVB_ROUND_THREADS ?= 7
REVB_ROUND_OPENROAD = taskset -c $(REVB_ROUND_CPUS) openroad -threads $(REVB_ROUND_THREADS) -no_init -no_splash -exit
REVB_CLUSTER := $(REVB_DIR)/corr_cluster
REVB_TOP := $(REVB_DIR)/spadefish_corr
REVB_CLUSTER_VIEWS := $(foreach corner,slow typical fast,$(REVB_CLUSTER)/corr_cluster_$(corner).lib) \
  $(REVB_CLUSTER)/corr_cluster_final.lef
REVB_TOP_VIEWS := $(foreach corner,slow typical fast,$(REVB_TOP)/spadefish_corr_$(corner).lib) \
  $(REVB_TOP)/spadefish_corr_final.lef
REVB_LINES := '^before round\|^shift\|^after \|^vt swap\|^budget\|^SLVT\|^instances\|^nets to route\|^round\|^change list\|^note:\|^error:\|^eco:\|DRT-0199'

# How a round routes: incremental (only the nets that the round changed,
# with the clock nets' non-default rules off during the route) or full
# (every signal net again on its kept guides)
REVB_CLUSTER_ROUTE ?= incremental
REVB_TOP_ROUTE ?= incremental
revb_route = $(if $(filter full,$(1)),ECO_REROUTE_ALL=1,$(if $(filter incremental,$(1)),ECO_INCREMENTAL_ROUTE=1,$(error unknown round route $(1))))

.PHONY: revb revb-cluster revb-top revb-timing revb-slvt revb-lists revb-list-cluster revb-list-top

revb: revb-cluster revb-top revb-slvt

revb-cluster: $(REVB_CLUSTER)/6_final.gds $(REVB_CLUSTER_VIEWS) $(REVB_CLUSTER)/eco_count.txt $(REVB_CLUSTER)/1_synth.v

revb-top: $(REVB_TOP)/6_final.gds $(REVB_TOP_VIEWS) $(REVB_TOP)/eco_count.txt $(REVB_TOP)/1_synth.v

# Start from copies of revision A's final layouts and their parasitics, and
# keep its synthesized netlist beside them for the sign-off. The copies
# follow revision A's files by date alone, so that no revision B target
# rebuilds revision A.
define revb_copy
	@mkdir -p $(@D)
	@test -s $(1) || { echo "error: $(1) does not exist"; exit 1; }
	@if [ ! -f $@ ] || [ $(1) -nt $@ ]; then cp -p $(1) $@.part && mv $@.part $@; echo "copied $(1) to $@"; fi
endef

$(REVB_DIR)/%/base.odb: revb-always
	$(call revb_copy,build/$*/6_final.odb)

$(REVB_DIR)/%/base.spef: revb-always
	$(call revb_copy,build/$*/6_final.spef)

$(REVB_DIR)/%/1_synth.v: revb-always
	$(call revb_copy,build/$*/1_synth.v)

.PHONY: revb-always
revb-always:

# Run one round: $(call revb_round,level,round[,settings]). An incremental
# round leaves its changed nets unrouted in $(basename $@)_unrouted.odb, and
# the router takes them up in a session of its own.
define revb_round
	@echo "eco/$(1)_round$(2).tcl: $(REVB_DIR)/$(1)/base.odb -> $@"
	@rm -f $(basename $@)_unrouted.odb
	$(timer_start); PNR_LEVEL=$(1) PNR_BUILD_DIR=$(REVB_DIR)/$(1) PNR_CLUSTER_DIR=$(REVB_CLUSTER) $(3) \
	  $(if $(findstring ECO_INCREMENTAL_ROUTE,$(3)),ECO_ROUTE_DB=$(basename $@)_unrouted.odb) \
	  ECO_INPUT=$(REVB_DIR)/$(1)/base.odb ECO_SPEF=$(REVB_DIR)/$(1)/base.spef ECO_OUTPUT=$@ \
	  $(REVB_ROUND_OPENROAD) eco/$(1)_round$(2).tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }; $(timer_end)
	@grep -h $(REVB_LINES) $(basename $@).log || true
	@if [ -f $(basename $@)_unrouted.odb ]; then \
	  echo "flow/eco_route_step.tcl: $(basename $@)_unrouted.odb -> $@"; \
	  PNR_LEVEL=$(1) $(3) STAGE_INPUT=$(basename $@)_unrouted.odb STAGE_OUTPUT=$@ \
	    $(REVB_ROUND_OPENROAD) flow/eco_route_step.tcl > $(basename $@)_route.log 2>&1 \
	    || { tail -n 30 $(basename $@)_route.log; exit 1; }; \
	  grep -h '^eco\|DRT-0199' $(basename $@)_route.log || true; \
	fi
endef

# The cluster's round. It routes only the 23 nets that it changed. With the
# clock nets' rules on, the router held the routed clock wires to their
# rule's spacing and stopped with DRT-1231 or stood at over 1,000 markers
# (runs/revb-incr-1.rst); without them it ended at 0 markers after its
# second pass, in 2,027 s on 3 threads against 7,350 s on 7 threads for a
# full route (runs/revb-incr-2.rst). REVB_CLUSTER_ROUTE=full routes every
# signal net again.
$(REVB_CLUSTER)/5_round1.odb: $(REVB_CLUSTER)/base.odb $(REVB_CLUSTER)/base.spef $(call stamp,eco/corr_cluster_round1.tcl) \
  $(call stamp,eco/eco_common.tcl) $(call stamp,flow/trade.tcl) $(call stamp,flow/eco_route.tcl) $(call stamp,flow/eco_route_step.tcl) $(call stamp,flow/corr_cluster_revb.func.sdc) $(call stamp,flow/corr_cluster.func.sdc) $(call stamp,flow/corr_cluster.shift.sdc)
	$(call revb_round,corr_cluster,1,$(call revb_route,$(REVB_CLUSTER_ROUTE)))

# The bank's round, timed on the revision B cluster's views. It routes only
# the nets that it changed, with the clock nets' rules off during the route:
# on run pre1's revision A its list adds one hold buffer, and the router
# took its 2 nets to 0 markers in its first pass, 727 s on 7 threads,
# against 10,274 s on 14 threads for every net of the third pass's round
# (runs/revb-lists-2.rst). REVB_TOP_ROUTE=full routes every signal net
# again.
$(REVB_TOP)/5_round1.odb: $(REVB_TOP)/base.odb $(REVB_TOP)/base.spef $(call stamp,eco/spadefish_corr_round1.tcl) \
  $(call stamp,eco/eco_common.tcl) $(call stamp,flow/trade.tcl) $(call stamp,flow/eco_route.tcl) $(call stamp,flow/eco_route_step.tcl) $(call stamp,flow/spadefish_corr_revb.func.sdc) $(call stamp,flow/spadefish_corr.func.sdc) $(call stamp,flow/spadefish_corr.shift.sdc) \
  $(REVB_CLUSTER_VIEWS)
	$(call revb_round,spadefish_corr,1,$(call revb_route,$(REVB_TOP_ROUTE)))

# Change lists. Each round applies its committed list
# (eco/LEVEL_round1.changes) to revision A's final layout, and make runs the
# edit steps that make a list only when asked: make revb-lists runs
# eco/LEVEL_round1_edit.tcl on each base and writes the list again from the
# result, the cluster's first, since the bank's edit steps time it on the
# revision B cluster's views. Write and commit new lists whenever revision A
# changes, since a round stops on a base its list was not made on.
$(REVB_CLUSTER)/5_round1.odb: $(call stamp,eco/corr_cluster_round1.changes) $(call stamp,eco/change_list.tcl)
$(REVB_TOP)/5_round1.odb: $(call stamp,eco/spadefish_corr_round1.changes) $(call stamp,eco/change_list.tcl)

REVB_LIST_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo ' with local changes')
REVB_LIST_RUN ?= make revb-lists at commit $(REVB_LIST_COMMIT)

# Run one round's edit steps: $(call revb_edit,level,round)
define revb_edit
	@echo "eco/$(1)_round$(2)_edit.tcl: $(REVB_DIR)/$(1)/base.odb -> $@"
	PNR_LEVEL=$(1) PNR_BUILD_DIR=$(REVB_DIR)/$(1) PNR_CLUSTER_DIR=$(REVB_CLUSTER) \
	  ECO_INPUT=$(REVB_DIR)/$(1)/base.odb ECO_SPEF=$(REVB_DIR)/$(1)/base.spef ECO_OUTPUT=$@ \
	  $(REVB_OPENROAD) eco/$(1)_round$(2)_edit.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }
	@grep -h $(REVB_LINES) $(basename $@).log || true
endef

# Write one round's list from its edited layout: $(call revb_list,level,round)
define revb_list
	LIST_LEVEL=$(1) LIST_ROUND=$(2) LIST_BASE=$(REVB_DIR)/$(1)/base.odb LIST_EDITED=$< \
	  LIST_OUTPUT=eco/$(1)_round$(2).changes LIST_RUN="$(REVB_LIST_RUN)" \
	  $(REVB_OPENROAD) eco/write_change_list.tcl > $(REVB_DIR)/$(1)/round$(2)_list.log 2>&1 \
	  || { tail -n 30 $(REVB_DIR)/$(1)/round$(2)_list.log; exit 1; }
	@grep -h '^base\|^edited\|^differences\|^wrote' $(REVB_DIR)/$(1)/round$(2)_list.log
endef

revb-lists:
	$(MAKE) revb-list-cluster
	$(MAKE) revb-list-top

revb-list-cluster: $(REVB_CLUSTER)/5_round1_edit.odb $(call stamp,eco/write_change_list.tcl)
	$(call revb_list,corr_cluster,1)

revb-list-top: $(REVB_TOP)/5_round1_edit.odb $(call stamp,eco/write_change_list.tcl)
	$(call revb_list,spadefish_corr,1)

$(REVB_CLUSTER)/5_round1_edit.odb: $(REVB_CLUSTER)/base.odb $(REVB_CLUSTER)/base.spef $(call stamp,eco/corr_cluster_round1_edit.tcl) \
  $(call stamp,eco/eco_common.tcl) $(call stamp,eco/change_list.tcl) $(call stamp,flow/trade.tcl) $(call stamp,flow/eco_route.tcl) \
  $(call stamp,flow/corr_cluster_revb.func.sdc) $(call stamp,flow/corr_cluster.func.sdc) $(call stamp,flow/corr_cluster.shift.sdc)
	$(call revb_edit,corr_cluster,1)

$(REVB_TOP)/5_round1_edit.odb: $(REVB_TOP)/base.odb $(REVB_TOP)/base.spef $(call stamp,eco/spadefish_corr_round1_edit.tcl) \
  $(call stamp,eco/eco_common.tcl) $(call stamp,eco/change_list.tcl) $(call stamp,flow/trade.tcl) $(call stamp,flow/eco_route.tcl) \
  $(call stamp,flow/signoff_references.tcl) $(call stamp,flow/spadefish_corr_revb.func.sdc) $(call stamp,flow/spadefish_corr.func.sdc) \
  $(call stamp,flow/spadefish_corr.shift.sdc) $(REVB_CLUSTER_VIEWS)
	$(call revb_edit,spadefish_corr,1)

# Fill, final database, DEF, netlist and parasitics, then the clock slew
# at TT and the final swaps at 888.9 ps on the new extraction, as in
# revision A (flow/final_swaps.tcl): a round that routes again moves the
# timing it was closed on. The bank's swaps time its port budgets from the
# sign-off's reference registers too. No clock cell changes flavour, since
# revision B's clock tree is frozen.
$(REVB_DIR)/%/6_final.odb: $(REVB_DIR)/%/5_round1.odb $(call stamp,flow/finish.tcl) $(call stamp,$(PNR_COMMON)) $(call stamp,flow/clock_slew.tcl) \
  $(call stamp,flow/final_swaps.tcl) $(call stamp,flow/trade.tcl) $(call stamp,flow/signoff_references.tcl)
	$(call back_finish,PNR_LEVEL=$* PNR_BUILD_DIR=$(@D) PNR_CLUSTER_DIR=$(REVB_CLUSTER) $(REVB_OPENROAD),FINAL_SDC=flow/$*_revb.func.sdc FINAL_FROZEN_CLOCK=1)

# GDS
$(REVB_CLUSTER)/6_final.gds: $(REVB_CLUSTER)/6_final.odb $(call stamp,flow/gds.py)
	$(call back_gds,corr_cluster)

$(REVB_TOP)/6_final.gds: $(REVB_TOP)/6_final.odb $(call stamp,flow/gds.py) $(REVB_CLUSTER)/6_final.gds $(REVB_CLUSTER)/corr_cluster_final.lef
	$(call back_gds,spadefish_corr,--lef $(REVB_CLUSTER)/corr_cluster_final.lef --gds $(REVB_CLUSTER)/6_final.gds)

# Views, one corner a session. The period of the functional constraints
# does not enter a timing view.
$(REVB_CLUSTER)/corr_cluster_%.lib: $(REVB_CLUSTER)/6_final.odb $(call stamp,flow/views.tcl) $(call stamp,flow/corr_cluster.func.sdc)
	$(timer_start); PNR_LEVEL=corr_cluster PNR_BUILD_DIR=$(REVB_CLUSTER) STAGE_INPUT=$< STAGE_OUTPUT=$@ VIEW_CORNER=$* \
	  VIEW_SPEF=$(REVB_CLUSTER)/6_final.spef \
	  $(REVB_OPENROAD) flow/views.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }; $(timer_end)

$(REVB_TOP)/spadefish_corr_%.lib: $(REVB_TOP)/6_final.odb $(call stamp,flow/views.tcl) $(call stamp,flow/spadefish_corr.func.sdc) $(REVB_CLUSTER_VIEWS)
	$(timer_start); PNR_LEVEL=spadefish_corr PNR_BUILD_DIR=$(REVB_TOP) PNR_CLUSTER_DIR=$(REVB_CLUSTER) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  VIEW_CORNER=$* VIEW_SPEF=$(REVB_TOP)/6_final.spef \
	  $(REVB_OPENROAD) flow/views.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }; $(timer_end)

$(REVB_CLUSTER)/corr_cluster_final.lef: $(REVB_CLUSTER)/6_final.odb $(call stamp,flow/views.tcl)
	$(timer_start); PNR_LEVEL=corr_cluster PNR_BUILD_DIR=$(REVB_CLUSTER) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  $(REVB_OPENROAD) flow/views.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }; $(timer_end)

$(REVB_TOP)/spadefish_corr_final.lef: $(REVB_TOP)/6_final.odb $(call stamp,flow/views.tcl)
	$(timer_start); PNR_LEVEL=spadefish_corr PNR_BUILD_DIR=$(REVB_TOP) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  $(REVB_OPENROAD) flow/views.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }; $(timer_end)

# Instances each round touched, against 4% of the level's, and the kinds of change
$(REVB_DIR)/%/eco_count.txt: $(REVB_DIR)/%/6_final.odb $(REVB_DIR)/%/base.odb $(call stamp,scripts/eco_count.tcl) $(call stamp,eco/change_list.tcl)
	ECO_BEFORE=$(REVB_DIR)/$*/base.odb ECO_AFTER=$< \
	  $(REVB_OPENROAD) scripts/eco_count.tcl > $@.part 2>&1 || { cat $@.part; exit 1; }
	mv $@.part $@
	@cat $@

# SLVT share of both revision B levels
revb-slvt: $(REVB_CLUSTER)/6_final.odb $(REVB_TOP)/6_final.odb
	$(MAKE) check-slvt CHECK_SLVT_INPUTS="$^"

# Revision B timing of revision A's layouts, or of others named by
# REVB_TIMING_CLUSTER and REVB_TIMING_TOP; one session at a time
REVB_TIMING_CLUSTER ?= build/corr_cluster
REVB_TIMING_TOP ?= build/spadefish_corr
REVB_TIMING_DIR ?= $(REVB_DIR)/timing

revb-timing:
	@mkdir -p $(REVB_TIMING_DIR)
	@rm -f $(REVB_TIMING_DIR)/summary.txt
	@for session in corr_cluster:func corr_cluster:shift spadefish_corr:func spadefish_corr:shift; do \
	  level=$${session%:*}; mode=$${session#*:}; \
	  if [ $$level = corr_cluster ]; then dir=$(REVB_TIMING_CLUSTER); else dir=$(REVB_TIMING_TOP); fi; \
	  REVB_LEVEL=$$level REVB_MODE=$$mode REVB_INPUT=$$dir/6_final.odb REVB_SPEF=$$dir/6_final.spef \
	    REVB_CLUSTER_DIR=$(REVB_TIMING_CLUSTER) REVB_REPORT=$(REVB_TIMING_DIR)/$${level}_$$mode.rpt \
	    $(REVB_OPENROAD) scripts/revb_timing.tcl > $(REVB_TIMING_DIR)/$${level}_$$mode.log 2>&1 \
	    || { grep -v 'STA-1111\|STA-1140' $(REVB_TIMING_DIR)/$${level}_$$mode.log | tail -n 20; exit 1; }; \
	  grep -h '^\(func\|shift\)[ :]' $(REVB_TIMING_DIR)/$${level}_$$mode.log | sed "s/^/$$level /" \
	    | tee -a $(REVB_TIMING_DIR)/summary.txt; \
	done

# The sign-off rules of both revision B levels are in flow/signoff.mk,
# after the variables that their targets name.
