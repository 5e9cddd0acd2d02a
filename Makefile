# Spadefish-CORR build

SHELL := /bin/bash
.DELETE_ON_ERROR:

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
THREADS := 4

RTL := $(sort $(wildcard rtl/*.v))
MODES := func shift

# A stage is redone when the content of one of its sources changes, not its
# date: each source is a prerequisite through a stamp under build/stamps/
# that holds its SHA-256 and is rewritten only when the sum changes. A
# fresh checkout beside a kept build/ then reruns no stage. Each writer
# takes a file of its own first, since parallel makes (CI) update the same
# stamp.
STAMP_DIR := build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))
$(STAMP_DIR)/%.sha: %
	@mkdir -p $(@D)
	@tmp=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$tmp; if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

# Each stage adds its wall time to stage_times.txt in its folder, once it
# has ended well: $(timer_start); COMMAND || { ...; exit 1; }; $(timer_end)
timer_start = start=$$(date +%s)
timer_end = echo "$(@F): $$(( $$(date +%s) - start )) s" >> $(@D)/stage_times.txt

.PHONY: all synth synth-cluster synth-top sdc-check sdc-check-cluster sdc-check-top test ci model

all: synth

# Synthesis
synth: synth-cluster synth-top

synth-cluster: build/corr_cluster/1_synth.v

synth-top: build/spadefish_corr/1_synth.v

build/%/1_synth.v: $(call stamp,flow/synth.tcl) $(call stamp,$(RTL))
	@mkdir -p $(@D)
	$(timer_start); DESIGN=$* RESULTS=$(@D) yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl && $(timer_end)
	@cat $(@D)/synth_report.txt

# Constraint checks on the synthesized netlists
sdc-check: sdc-check-cluster sdc-check-top

sdc-check-cluster: build/corr_cluster/1_synth.v
	@for mode in $(MODES); do \
	  CHECK_LEVEL=corr_cluster CHECK_MODE=$$mode CHECK_INPUT=$< sta -no_init -no_splash -threads $(THREADS) -exit flow/check_constraints.tcl \
	    > build/corr_cluster/check_$$mode.log 2>&1 || { grep -v 'Warning 1212' build/corr_cluster/check_$$mode.log; exit 1; }; \
	  tail -n 1 build/corr_cluster/check_$$mode.log; \
	done

# The bank's check times the clusters by the placed cluster's timing view,
# which the abstract stage writes
sdc-check-top: build/spadefish_corr/1_synth.v build/corr_cluster/corr_cluster.lib
	@for mode in $(MODES); do \
	  CHECK_LEVEL=spadefish_corr CHECK_MODE=$$mode CHECK_INPUT=$< sta -no_init -no_splash -threads $(THREADS) -exit flow/check_constraints.tcl \
	    > build/spadefish_corr/check_$$mode.log 2>&1 || { grep -v 'Warning 1212' build/spadefish_corr/check_$$mode.log; exit 1; }; \
	  tail -n 1 build/spadefish_corr/check_$$mode.log; \
	done

# Checks run on every landing; .ci/run installs what they need and calls this
test:
	scripts/ci_checks.sh

ci: test

# Protocol models
model:
	$(MAKE) -C models

# Floorplan, power grid and placement, then the later stages and checks
include flow/pnr.mk
include $(filter-out flow/pnr.mk,$(sort $(wildcard flow/*.mk)))
