# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_RUMUR := rumur
MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --colour off
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16 -pthread
MODEL_PYTHON ?= python3

# Checked runs: source and constant settings
MODEL_RUNS := messages_traffic messages_bist messages_config pipeline
messages_traffic := dls_messages CONFIGS=0 FEEDBACKS=0 BISTS=0
messages_bist := dls_messages CONFIGS=0 TICKS=2
messages_config := dls_messages TICKS=1 BISTS=0
pipeline := dls_bank_pipeline
pipeline_small := dls_bank_pipeline DEPTH=2 EVENTS=2 MARKERS=1 BISTS=0

# Fault runs: base run, fault, checks taken out, expected error
MODEL_FAULTS := \
  messages_fault_1 messages_fault_1_deadlock messages_fault_2 messages_fault_3 \
  messages_fault_4 messages_fault_5 messages_fault_6 messages_fault_7 \
  messages_fault_7_message messages_fault_8 messages_fault_9 messages_fault_10 messages_fault_11 \
  pipeline_fault_1 pipeline_fault_1_liveness pipeline_fault_2 pipeline_fault_3 \
  pipeline_fault_4 pipeline_fault_5 pipeline_fault_6 pipeline_fault_7 \
  pipeline_fault_8 pipeline_fault_8_message pipeline_fault_9 pipeline_fault_10 pipeline_fault_11
messages_fault_1 := messages_traffic 1 none credits.are.conserved
messages_fault_1_deadlock := messages_traffic 1 credit deadlock
messages_fault_2 := messages_traffic 2 none marker.reaches.a.bank.that.is.still.clearing
messages_fault_3 := messages_traffic 3 none event.uses.another.timestep
messages_fault_4 := messages_config 4 none configuration.write.between.the.read.and.the.write
messages_fault_5 := messages_bist 5 none BIST.start.reaches.a.bank.with.work
messages_fault_6 := messages_traffic 6 none credits.are.conserved
messages_fault_7 := messages_traffic 7 none credits.are.conserved
messages_fault_7_message := messages_traffic 7 credit credit.beyond.the.queue.depth
messages_fault_8 := messages_traffic 8 none drained.value.differs
messages_fault_9 := messages_traffic 9 none event.uses.another.timestep
messages_fault_10 := messages_config 10 none configuration.write.ahead.of.an.earlier.row.read
messages_fault_11 := messages_bist 11 none deadlock
pipeline_fault_1 := pipeline 1 none credits.are.conserved
pipeline_fault_1_liveness := pipeline_small 1 credit every.event.and.marker.completes
pipeline_fault_2 := pipeline 2 none mux.selects.data.read.on.the.edge
pipeline_fault_3 := pipeline 3 none accumulators.follow.the.reference
pipeline_fault_4 := pipeline 4 none drain.takes.data.read.on.the.edge
pipeline_fault_5 := pipeline 5 none drained.word.differs
pipeline_fault_6 := pipeline 6 none no.credit.of.an.event.in.the.pipeline
pipeline_fault_7 := pipeline 7 none BIST.start.reaches.a.bank.with.work
pipeline_fault_8 := pipeline 8 none credits.are.conserved
pipeline_fault_8_message := pipeline 8 credit reaches.a.bank.that.clears
pipeline_fault_9 := pipeline 9 none forwarding.registers.hold.the.word
pipeline_fault_10 := pipeline 10 none events.reach.the.accumulator.out.of.order
pipeline_fault_11 := pipeline 11 none events.reach.the.accumulator.out.of.order

.PHONY: model model-ref model-faults $(addprefix model-,$(MODEL_RUNS) $(MODEL_FAULTS))

# Run one checker at a time, because each takes every thread it is given
.NOTPARALLEL: model model-faults

model: model-ref $(addprefix model-,$(MODEL_RUNS))

# Check the reference model's worked cases of both products
model-ref:
	@echo "model: reference: worked cases of acamar_dls and acamar_dls_2k"
	@$(MODEL_PYTHON) $(MODEL_DIR)/dls_ref_cases.py

model-faults: $(addprefix model-,$(MODEL_FAULTS))

# Check faults on one thread, so that each run finds the same first error
$(addprefix model-,$(MODEL_FAULTS)): MODEL_THREADS := 1

# Settings of each target: name, source, constants, checks taken out, expected error
define model_settings
model-$(1): MODEL_NAME := $(1)
model-$(1): MODEL_SOURCE := $(2)
model-$(1): MODEL_SET := $(3)
model-$(1): MODEL_DROP := $(4)
model-$(1): MODEL_EXPECT := $(5)
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_settings,$(run),$(firstword $($(run))),$(wordlist 2,99,$($(run))),none,)))
$(foreach fault,$(MODEL_FAULTS),$(eval $(call model_settings,$(fault),$(firstword $($(firstword $($(fault))))),$(wordlist 2,99,$($(firstword $($(fault))))) FAULT=$(word 2,$($(fault))),$(word 3,$($(fault))),$(word 4,$($(fault))))))

# Generate and compile one checker
define model_generate
@mkdir -p $(MODEL_BUILD)
@echo "model: $(MODEL_NAME): generating from $(MODEL_SOURCE) with $(or $(MODEL_SET),its own sizes)"
@cp $(MODEL_DIR)/$(MODEL_SOURCE).m $(MODEL_BUILD)/$(MODEL_NAME).m
@for setting in $(MODEL_SET); do \
  name=$${setting%%=*}; \
  value=$${setting#*=}; \
  grep -q "^  $$name: [0-9]*;$$" $(MODEL_BUILD)/$(MODEL_NAME).m || { echo "model: $(MODEL_NAME): FAIL, no constant $$name"; exit 1; }; \
  sed -i "s/^  $$name: [0-9]*;$$/  $$name: $$value;/" $(MODEL_BUILD)/$(MODEL_NAME).m; \
done
@if [ "$(MODEL_DROP)" != none ]; then \
  before=$$(grep -c '^invariant ' $(MODEL_BUILD)/$(MODEL_NAME).m); \
  sed -i '/^invariant ".*$(MODEL_DROP).*"/,/;$$/d' $(MODEL_BUILD)/$(MODEL_NAME).m; \
  after=$$(grep -c '^invariant ' $(MODEL_BUILD)/$(MODEL_NAME).m); \
  [ $$after -lt $$before ] || { echo "model: $(MODEL_NAME): FAIL, no invariant names $(MODEL_DROP)"; exit 1; }; \
  echo "model: $(MODEL_NAME): took out $$((before - after)) invariants naming $(MODEL_DROP)"; \
fi
@$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$(MODEL_NAME).c $(MODEL_BUILD)/$(MODEL_NAME).m
@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(MODEL_NAME) $(MODEL_BUILD)/$(MODEL_NAME).c
endef

# Run one checker under the time limit
define model_check
@echo "model: $(MODEL_NAME): checking, at most $(MODEL_SECONDS) s"
@status=0; \
timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(MODEL_NAME) > $(MODEL_BUILD)/$(MODEL_NAME).log 2>&1 || status=$$?; \
echo $$status > $(MODEL_BUILD)/$(MODEL_NAME).status; \
if [ $$status -eq 124 ]; then echo "model: $(MODEL_NAME): FAIL, over $(MODEL_SECONDS) s"; exit 1; fi
endef

# Checked runs pass with no error
$(addprefix model-,$(MODEL_RUNS)):
	$(model_generate)
	$(model_check)
	@status=$$(cat $(MODEL_BUILD)/$(MODEL_NAME).status); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(MODEL_NAME).log; then \
	  echo "model: $(MODEL_NAME): FAIL, exit $$status"; \
	  sed -n '/error trace for/{n;n;p;q};/liveness property.*violated/{p;q}' $(MODEL_BUILD)/$(MODEL_NAME).log; \
	  exit 1; \
	fi; \
	echo "model: $(MODEL_NAME): pass,$$(grep ' states, ' $(MODEL_BUILD)/$(MODEL_NAME).log | tail -1)"

# Fault runs fail on the expected check
$(addprefix model-,$(MODEL_FAULTS)):
	$(model_generate)
	$(model_check)
	@status=$$(cat $(MODEL_BUILD)/$(MODEL_NAME).status); \
	if [ $$status -eq 0 ]; then echo "model: $(MODEL_NAME): FAIL, fault not caught"; exit 1; fi; \
	error=$$(sed -n '/error trace for/{n;n;p;q};/liveness property.*violated/{p;q}' $(MODEL_BUILD)/$(MODEL_NAME).log | sed 's/^[[:space:]]*//'); \
	if ! echo "$$error" | grep -q '$(MODEL_EXPECT)'; then \
	  echo "model: $(MODEL_NAME): FAIL, caught by another check: $$error"; \
	  exit 1; \
	fi; \
	steps=$$(grep -c 'fired\.$$' $(MODEL_BUILD)/$(MODEL_NAME).log); \
	echo "model: $(MODEL_NAME): caught, $$error, trace of $$steps steps,$$(grep ' states, ' $(MODEL_BUILD)/$(MODEL_NAME).log | tail -1)"
