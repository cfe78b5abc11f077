MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# Each run is a model, its constant settings and the outcome it must have, pass or the property that
# must fail. The pipeline is checked in two configurations, because one run with everything exceeds the
# time limit. Traffic has both tables without commands. Commands has clears, snapshot reads and malformed
# first beats, and no context writes the policer, which no command touches. Latency 13 moves the policer
# update to cycle 11 with five entries, for the case that placed timing spends the spare cycle.
PIPELINE_TRAFFIC = CLEARS=false READS=false MALFORMED_BEATS=false OLDEST=1
PIPELINE_COMMANDS = METER_ON=false
PIPELINE_LATENCY_13 = $(PIPELINE_TRAFFIC) METER_OFF=false POLICER_CYCLE=11 POLICER_ENTRIES=5 ENGINES=5

MODEL_RUNS = pipeline_traffic pipeline_commands pipeline_no_invalidation pipeline_short_clear_entry \
  pipeline_long_clear_entry pipeline_clear_entry_not_free pipeline_clear_waits_for_traffic \
  pipeline_no_snapshot_replacement pipeline_two_counter_entries pipeline_three_policer_entries \
  pipeline_three_engines pipeline_latency_13 pipeline_latency_13_four_entries ring \
  ring_slow_acknowledge ring_acknowledge_limit ring_no_acknowledge_wait ring_no_reply_bit \
  ring_fields_reset ring_no_drop ring_fields_read_late ring_slow_request ring_no_rerun \
  ring_back_to_back ring_1_0 ring_back_to_back_1_0 ring_initialization_10 \
  ring_initialization_10_slow_acknowledge ring_initialization_10_acknowledge_limit \
  ring_back_to_back_initialization_10 ring_no_initialization ring_no_initialization_slow_acknowledge \
  ring_no_initialization_acknowledge_limit ring_back_to_back_no_initialization

model_source_pipeline_traffic = ppe_pipeline
model_set_pipeline_traffic = $(PIPELINE_TRAFFIC)
model_expect_pipeline_traffic = pass

model_source_pipeline_commands = ppe_pipeline
model_set_pipeline_commands = $(PIPELINE_COMMANDS)
model_expect_pipeline_commands = pass

model_source_pipeline_no_invalidation = ppe_pipeline
model_set_pipeline_no_invalidation = $(PIPELINE_COMMANDS) CLEAR_INVALIDATES=false
model_expect_pipeline_no_invalidation = counter update starts from the newest count

model_source_pipeline_short_clear_entry = ppe_pipeline
model_set_pipeline_short_clear_entry = $(PIPELINE_COMMANDS) CLEAR_LIFETIME=3
model_expect_pipeline_short_clear_entry = counter update starts from the newest count

model_source_pipeline_long_clear_entry = ppe_pipeline
model_set_pipeline_long_clear_entry = $(PIPELINE_COMMANDS) CLEAR_LIFETIME=5
model_expect_pipeline_long_clear_entry = counter update starts from the newest count

model_source_pipeline_clear_entry_not_free = ppe_pipeline
model_set_pipeline_clear_entry_not_free = $(PIPELINE_COMMANDS) CLEAR_ENTRY_FREE=false
model_expect_pipeline_clear_entry_not_free = counter update starts from the newest count

model_source_pipeline_clear_waits_for_traffic = ppe_pipeline
model_set_pipeline_clear_waits_for_traffic = $(PIPELINE_COMMANDS) CLEAR_WHILE_WAITING=false
model_expect_pipeline_clear_waits_for_traffic = clear is taken within the wait limit

model_source_pipeline_no_snapshot_replacement = ppe_pipeline
model_set_pipeline_no_snapshot_replacement = $(PIPELINE_COMMANDS) SNAPSHOT_REPLACES=false
model_expect_pipeline_no_snapshot_replacement = snapshot is the table word when its data returns

model_source_pipeline_two_counter_entries = ppe_pipeline
model_set_pipeline_two_counter_entries = $(PIPELINE_TRAFFIC) COUNTER_ENTRIES=2
model_expect_pipeline_two_counter_entries = counter update starts from the newest count

model_source_pipeline_three_policer_entries = ppe_pipeline
model_set_pipeline_three_policer_entries = $(PIPELINE_TRAFFIC) POLICER_ENTRIES=3
model_expect_pipeline_three_policer_entries = policer update starts from the newest entry

model_source_pipeline_three_engines = ppe_pipeline
model_set_pipeline_three_engines = $(PIPELINE_TRAFFIC) ENGINES=3
model_expect_pipeline_three_engines = dispatch finds its engine free

model_source_pipeline_latency_13 = ppe_pipeline
model_set_pipeline_latency_13 = $(PIPELINE_LATENCY_13)
model_expect_pipeline_latency_13 = pass

model_source_pipeline_latency_13_four_entries = ppe_pipeline
model_set_pipeline_latency_13_four_entries = $(PIPELINE_LATENCY_13) POLICER_ENTRIES=4
model_expect_pipeline_latency_13_four_entries = policer update starts from the newest entry

model_source_ring = ppe_ring
model_expect_ring = pass

model_source_ring_slow_acknowledge = ppe_ring
model_set_ring_slow_acknowledge = ACKNOWLEDGE_STAGES=6
model_expect_ring_slow_acknowledge = pass

model_source_ring_acknowledge_limit = ppe_ring
model_set_ring_acknowledge_limit = ACKNOWLEDGE_STAGES=7
model_expect_ring_acknowledge_limit = no stale acknowledge completes a command

model_source_ring_no_acknowledge_wait = ppe_ring
model_set_ring_no_acknowledge_wait = ACKNOWLEDGE_BLOCKS=false ACKNOWLEDGE_STAGES=4
model_expect_ring_no_acknowledge_wait = no stale acknowledge completes a command

model_source_ring_no_reply_bit = ppe_ring
model_set_ring_no_reply_bit = REPLY_CHECKED=false
model_expect_ring_no_reply_bit = a reply is never taken as a command

model_source_ring_fields_reset = ppe_ring
model_set_ring_fields_reset = FIELDS_RESET=true
model_expect_ring_fields_reset = command fields change only while the core cannot take them

model_source_ring_no_drop = ppe_ring
model_set_ring_no_drop = CORE_DROPS=false
model_expect_ring_no_drop = no stale acknowledge completes a command

model_source_ring_fields_read_late = ppe_ring
model_set_ring_fields_read_late = CORE_SAMPLES_AT_START=false
model_expect_ring_fields_read_late = command fields change only while the core cannot take them

model_source_ring_slow_request = ppe_ring
model_set_ring_slow_request = REQUEST_WITHIN_RING_CYCLE=false
model_expect_ring_slow_request = command fields change only while the core cannot take them

model_source_ring_no_rerun = ppe_ring
model_set_ring_no_rerun = RERUN_AFTER_CORE_RESET=false
model_expect_ring_no_rerun = handshake returns to idle without a reset

model_source_ring_back_to_back = ppe_ring
model_set_ring_back_to_back = BACK_TO_BACK=true
model_expect_ring_back_to_back = pass

# At 833 ps the core starts its first command after a core reset ten whole ring cycles after the
# acknowledge falls, against twelve at 941 ps. The runs without initialization show that the two stages
# built need none, and that more than three stages do.
RING_INITIALIZATION_10 = INITIALIZATION_CYCLES=10

model_source_ring_initialization_10 = ppe_ring
model_set_ring_initialization_10 = $(RING_INITIALIZATION_10)
model_expect_ring_initialization_10 = pass

model_source_ring_initialization_10_slow_acknowledge = ppe_ring
model_set_ring_initialization_10_slow_acknowledge = $(RING_INITIALIZATION_10) ACKNOWLEDGE_STAGES=6
model_expect_ring_initialization_10_slow_acknowledge = pass

model_source_ring_initialization_10_acknowledge_limit = ppe_ring
model_set_ring_initialization_10_acknowledge_limit = $(RING_INITIALIZATION_10) ACKNOWLEDGE_STAGES=7
model_expect_ring_initialization_10_acknowledge_limit = no stale acknowledge completes a command

model_source_ring_back_to_back_initialization_10 = ppe_ring
model_set_ring_back_to_back_initialization_10 = BACK_TO_BACK=true $(RING_INITIALIZATION_10)
model_expect_ring_back_to_back_initialization_10 = pass

model_source_ring_no_initialization = ppe_ring
model_set_ring_no_initialization = INITIALIZATION_CYCLES=0
model_expect_ring_no_initialization = pass

model_source_ring_no_initialization_slow_acknowledge = ppe_ring
model_set_ring_no_initialization_slow_acknowledge = INITIALIZATION_CYCLES=0 ACKNOWLEDGE_STAGES=3
model_expect_ring_no_initialization_slow_acknowledge = pass

model_source_ring_no_initialization_acknowledge_limit = ppe_ring
model_set_ring_no_initialization_acknowledge_limit = INITIALIZATION_CYCLES=0 ACKNOWLEDGE_STAGES=4
model_expect_ring_no_initialization_acknowledge_limit = no stale acknowledge completes a command

model_source_ring_back_to_back_no_initialization = ppe_ring
model_set_ring_back_to_back_no_initialization = BACK_TO_BACK=true INITIALIZATION_CYCLES=0
model_expect_ring_back_to_back_no_initialization = pass

# The release 1.0 node takes the first valid word after its reset as a header. It must pass with the
# idle word between frames and fail when frames come back to back.
model_source_ring_1_0 = ppe_ring
model_set_ring_1_0 = NODE_WAITS_FOR_IDLE=false
model_expect_ring_1_0 = pass

model_source_ring_back_to_back_1_0 = ppe_ring
model_set_ring_back_to_back_1_0 = BACK_TO_BACK=true NODE_WAITS_FOR_IDLE=false
model_expect_ring_back_to_back_1_0 = only a whole frame executes

.PHONY: model model-tools
.NOTPARALLEL: model

# Every run goes ahead even when an earlier one misses its outcome, and the summary fails at the end.
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verdict)
	@cat $^
	@! grep -q ' MISSED ' $^

model-tools:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.verdict: model-tools
	@mkdir -p $(@D)
	@echo "model: $*"
	@cp model/$(model_source_$*).m $(MODEL_BUILD)/$*.m
	@for setting in $(model_set_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i -E "s/^(  $$name:).*/\1 $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || { echo "model: $* has no constant $$name"; exit 1; }; \
	done
	@$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -1); \
	expect='$(model_expect_$*)'; \
	if [ $$status -eq 124 ]; then outcome="ran past $(MODEL_SECONDS) s"; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then outcome=pass; \
	elif [ $$status -eq 1 ] && [ "$$expect" != pass ] \
	  && grep -F "$$expect" $(MODEL_BUILD)/$*.log | grep -qE 'failed|violated'; then outcome=$$expect; \
	else outcome="exit $$status, $$(grep -m1 -E 'failed|violated|not hit' $(MODEL_BUILD)/$*.log)"; fi; \
	if [ "$$outcome" = "$$expect" ]; then verdict=ok; else verdict=MISSED; fi; \
	printf '%-42s %-6s %9s states %4s s  %s\n' $* "$$verdict" "$${states:-?}" $$seconds "$$outcome" > $@
	@cat $@
