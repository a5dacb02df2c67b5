# Protocol models and the reference model's self test

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
PYTHON ?= python3

# Every checker runs with four threads and must finish within five minutes.
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Runs that must pass: source model and constants changed from its defaults.
MODEL_PASS := fabric_crossing link_protocol link_errors port_pipeline

fabric_crossing_SOURCE := fabric_crossing
link_protocol_SOURCE := link_protocol
link_errors_SOURCE := link_protocol
link_errors_SET := CORE_RESETS=0 FABRIC_RESETS=0 FAB_WRITES=0 FAB_READS=0 \
  DAMAGED_WORDS=3 NOC_WRITES=2 NOC_READS=2 VC1_DEPTH=4
port_pipeline_SOURCE := port_pipeline

# Runs that must fail on every named property. Each is a design that was
# considered and rejected, kept so that its counterexamples stay reproducible.
# The checker goes on past the first error because its threads do not find
# the errors in a fixed order. It then exits 0 even though it found errors.
MODEL_FAIL := fabric_as_drawn fabric_registered_ack fabric_short_window \
  link_no_sequence link_one_time_grant link_shared_ring pipeline_strict_turns
MODEL_FAIL_FLAGS := --max-errors 1000000 --counterexample-trace off

fabric_as_drawn_SOURCE := fabric_crossing
fabric_as_drawn_SET := SCHEME=0
fabric_as_drawn_EXPECT := (replay);(stale response)

fabric_registered_ack_SOURCE := fabric_crossing
fabric_registered_ack_SET := SCHEME=1
fabric_registered_ack_EXPECT := (replay);(stale response)

fabric_short_window_SOURCE := fabric_crossing
fabric_short_window_SET := DROP_WINDOW=5
fabric_short_window_EXPECT := a live request was dropped

link_no_sequence_SOURCE := link_protocol
link_no_sequence_SET := SEQ_PARITY=false $(link_errors_SET)
link_no_sequence_EXPECT := write executed with the data of another packet;response status does not match what the link did

link_one_time_grant_SOURCE := link_protocol
link_one_time_grant_SET := ONE_TIME_GRANT=true DAMAGED_WORDS=0 FABRIC_RESETS=0
link_one_time_grant_EXPECT := work can always drain

link_shared_ring_SOURCE := link_protocol
link_shared_ring_SET := SHARED_RING=true DAMAGED_WORDS=0 CORE_RESETS=0
link_shared_ring_EXPECT := work can always drain

pipeline_strict_turns_SOURCE := port_pipeline
pipeline_strict_turns_SET := SKIP_FULL_SOURCE=false
pipeline_strict_turns_EXPECT := NoC work drains even with the fabric stalled

.PHONY: model model-counterexamples model-ref model-install model-clean

model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) model-counterexamples
	$(PYTHON) $(MODEL_DIR)/nmb_ref.py --selftest
	@cat $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

model-counterexamples: $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

model-ref:
	$(PYTHON) $(MODEL_DIR)/nmb_ref.py

model-install:
	command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

model-clean:
	rm -rf $(MODEL_BUILD)

# Each checker is built from a copy of its model with the run's constants set.
# A constant that is not found in the model stops the build.
define model_checker
$(MODEL_BUILD)/$(1): $(MODEL_DIR)/$($(1)_SOURCE).m $(MODEL_DIR)/model.mk
	@rm -f $(MODEL_BUILD)/$(1)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, run make model-install"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/$($(1)_SOURCE).m $(MODEL_BUILD)/$(1).m
	@for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name : [^;]*;/  $$$$name : $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name : $$$$value;" $(MODEL_BUILD)/$(1).m \
	    || { echo "$(1): no constant $$$$name in $($(1)_SOURCE).m"; exit 1; }; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off \
	  $(if $(filter $(1),$(MODEL_FAIL)),$(MODEL_FAIL_FLAGS)) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

define model_pass
$(call model_checker,$(1))

$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | cut -d' ' -f1); \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -A3 'error trace for\|violated\|not hit' $(MODEL_BUILD)/$(1).log | head -20; \
	  echo "$(1): FAILED (exit $$$$status after $$$$seconds s, log $(MODEL_BUILD)/$(1).log)"; \
	  exit 1; \
	fi; \
	echo "$(1): passed, $$$$states states in $$$$seconds s" | tee $$@
endef

define model_fail
$(call model_checker,$(1))

$(MODEL_BUILD)/$(1).fail: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ $$$$status -gt 1 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): expected counterexamples, got exit $$$$status after $$$$seconds s"; \
	  exit 1; \
	fi; \
	IFS=';'; for expected in $$$$(echo '$($(1)_EXPECT)'); do \
	  grep -F "$$$$expected" $(MODEL_BUILD)/$(1).log | grep -q 'failed\|violated' \
	    || { echo "$(1): no counterexample for \"$$$$expected\""; exit 1; }; \
	done; \
	echo "$(1): counterexamples found in $$$$seconds s: $($(1)_EXPECT)" | tee $$@
endef

$(foreach run,$(MODEL_PASS),$(eval $(call model_pass,$(run))))
$(foreach run,$(MODEL_FAIL),$(eval $(call model_fail,$(run))))

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
