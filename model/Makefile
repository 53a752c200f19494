# Murphi models of the exchange protocol and the context engine pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

# passing runs: exchange model with and without capacity eviction, pipeline per unit
RUNS = exchange exchange_no_eviction context counters

.PHONY: all counterexamples clean $(RUNS:%=run-%)
.SECONDARY:

# each verifier takes THREADS threads, so the runs go one at a time
.NOTPARALLEL:

all: $(RUNS:%=run-%)
	@echo "model: all runs passed"

$(BUILD):
	mkdir -p $@

# set one constant of a model; fail if the line was not there
# $(1) source, $(2) constant, $(3) value
define set_constant
sed 's/^  $(2): [a-z0-9]*;/  $(2): $(3);/' $(1) > $@.tmp
grep -q '^  $(2): $(3);' $@.tmp
mv $@.tmp $@
endef

$(BUILD)/exchange.m: fcj_exchange.m | $(BUILD)
	cp $< $@

$(BUILD)/exchange_no_eviction.m: fcj_exchange.m | $(BUILD)
	$(call set_constant,$<,CAPACITY_EVICTION,false)

$(BUILD)/context.m: fcj_pipeline.m | $(BUILD)
	$(call set_constant,$<,STEP_COUNTERS,false)

$(BUILD)/counters.m: fcj_pipeline.m | $(BUILD)
	$(call set_constant,$<,STEP_COUNTERS,true)

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only if the verifier exits with 0, says so, and ends within the limit.
$(RUNS:%=run-%): run-%: $(BUILD)/%.bin
	@echo "model $*: checking (log in $(BUILD)/$*.log)"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A 2 -E 'error trace for|violated' $(BUILD)/$*.log | head -n 3; \
	  echo "model $*: FAILED (exit status $$status)"; exit 1; \
	fi; \
	echo "model $*: passed"

# Each recorded counterexample: the switch that brings it back and the error it gives.
COUNTEREXAMPLES = \
  exchange:RECORD_INJECTED_ABORT:false:injected_abort_recorded_until_answered \
  exchange:COUNT_OUTSTANDING_ABORTS:false:injected_abort_recorded_until_answered \
  exchange:TRACK_RESPONDER_DURING_ABORT:false:frame_not_expected_by_the_tracked_state \
  exchange:KEEP_ORPHAN_ENTRY:true:frame_not_expected_by_the_tracked_state \
  exchange:PASS_UNMATCHED_ANSWER:false:answer_without_a_recorded_abort \
  context:SEARCH_KEPT_VICTIMS:false:lookup_misses_an_exchange_held_as_a_kept_victim \
  context:HOLD_LOOKUP_FOR_RESTORE:false:verdict_of_a_later_frame_reaches_a_victim \
  context:BYPASS_SLOT2_WRITE:false:lookup_does_not_see_every_earlier_update \
  context:BYPASS_AB_TO_BA:false:lookup_does_not_see_every_earlier_update \
  context:BYPASS_TO_SLOT2_READ:false:slot_2_read_does_not_see_every_earlier_update \
  context:DEBUG_AFTER_ONE_ROUND:false:request_waits_longer_than_the_limit \
  counters:COUNTER_BYPASS:false:counter_update_misses_an_earlier_update \
  counters:COUNTER_CLEAR_BYPASS:false:counter_update_misses_an_earlier_update

# Rebuild each counterexample and expect its error; a run that passes is a failure here.
counterexamples: $(BUILD)/exchange.m $(BUILD)/context.m $(BUILD)/counters.m
	@for item in $(COUNTEREXAMPLES); do \
	  base=$${item%%:*}; rest=$${item#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; text=$$(echo $${rest#*:} | tr '_' ' '); \
	  model=$(BUILD)/cx_$${name}; \
	  echo "counterexample $${name}=$${value} on $${base}: expecting \"$${text}\""; \
	  sed "s/^  $${name}: [a-z]*;/  $${name}: $${value};/" $(BUILD)/$${base}.m > $${model}.m; \
	  grep -q "^  $${name}: $${value};" $${model}.m || { echo "switch $${name} not found"; exit 1; }; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $${model}.c $${model}.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $${model}.bin $${model}.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $${model}.bin > $${model}.log 2>&1 && { echo "  no error found: FAILED"; exit 1; }; \
	  grep -q "$${text}" $${model}.log || { echo "  other error: FAILED, see $${model}.log"; exit 1; }; \
	  echo "  found, trace in $${model}.log"; \
	done

clean:
	rm -rf $(BUILD)
