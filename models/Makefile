# Murphi models

MODELS := link slot_pipeline
BUILD ?= ../build/models
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS := -O2 -mcx16

# Each row turns one design rule off and names the property that must then fail.
FAULTS := \
  link:MIN_LOW_TIME:receive_flit_without_a_credit \
  link:GRANT_FREE_ENTRIES:receive_credits_and_buffer_agree \
  link:DISCARD_PARTIAL:header_inside_a_packet \
  link:CUT_RECORD:record_tail_without_its_header \
  link:CLEAR_COUNT_AT_END:every_dropped_record_is_reported_or_on_its_way \
  link:DROP_WHEN_FULL:the_update_path_empties \
  slot_pipeline:DISCARD_WRITTEN_DUMP:update_overwrites_a_later_configuration \
  slot_pipeline:BYPASS_START_HIT:a_running_lane_holds_an_active_slot_in_write_order \
  slot_pipeline:BYPASS_ACK_HIT:a_write-back_and_the_store_together_hold_the_write_order \
  slot_pipeline:STOP_EMPTIES_SHADOW:a_running_lane_holds_an_active_slot_in_write_order \
  slot_pipeline:NO_READ_ON_COMMAND:a_running_lane_holds_an_active_slot_in_write_order \
  slot_pipeline:BYPASS_READ:a_shadow_and_the_store_hold_the_write_order

.PHONY: all check faults tools clean

all: check

tools:
	@command -v rumur >/dev/null || { echo "models: rumur not found (Debian package rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "models: gcc not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "models: timeout not found"; exit 1; }

$(BUILD)/%: %.m | tools
	@mkdir -p $(BUILD)
	@echo "models: generating $*"
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	gcc $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread

check: $(addprefix $(BUILD)/,$(MODELS))
	@for model in $(MODELS); do \
	  echo "models: checking $$model"; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E '^\s+cover ' $(BUILD)/$$model.log; \
	  if [ $$status -eq 124 ]; then echo "models: $$model FAILED: over $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$model.log; then \
	    grep -A3 -E 'error trace|violated|not hit' $(BUILD)/$$model.log | head -20; \
	    echo "models: $$model FAILED, see $(BUILD)/$$model.log"; exit 1; \
	  fi; \
	  echo "models: $$model passed: $$(grep -E '^\s+[0-9]+ states' $(BUILD)/$$model.log | sed -e 's/^\s*//' -e 's/\.$$//'), $$seconds s wall"; \
	done

# Check that every design rule in the models is needed. Covers are dropped
# from the variants because some of them can't be reached without the rule.
faults: | tools
	@mkdir -p $(BUILD)/faults
	@for row in $(FAULTS); do \
	  model=$${row%%:*}; rest=$${row#*:}; rule=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr '_' ' '); \
	  variant=$(BUILD)/faults/$$model-$$rule; \
	  echo "models: $$model without $$rule"; \
	  sed -e "s/^  $$rule: true;/  $$rule: false;/" -e '/^\s*cover /d' $$model.m > $$variant.m; \
	  grep -q "^  $$rule: false;" $$variant.m || { echo "models: no constant $$rule in $$model.m"; exit 1; }; \
	  rumur --threads 1 --deadlock-detection stuck --colour off --output $$variant.c $$variant.m > /dev/null || exit 1; \
	  gcc $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "$$expect" $$variant.log; then \
	    echo "models: $$model without $$rule FAILED: expected a counterexample for '$$expect'"; exit 1; \
	  fi; \
	  echo "models: counterexample for '$$expect' in $$(grep -c '^Rule .* fired\.$$' $$variant.log) steps"; \
	done

clean:
	rm -rf $(BUILD)
