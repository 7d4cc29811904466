# Murphi models of the line fetch, checked with rumur

BUILD ?= $(abspath ../build/model)
THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= gcc
RUMUR_FLAGS = --threads $(THREADS) --pack-state off
MODEL_CFLAGS = -O2 -mcx16
ERROR_LINE = failed|undefined value|deadlock|error\(s\) found

# Configurations, each a model file and the constants that it changes
CHECKS = messages messages_one_site pipeline pipeline_streaming pipeline_full_ring \
  pipeline_span pipeline_span_one_pass pipeline_span_streaming pipeline_span_streaming_one_pass

messages_MODEL = line_fetch_messages.m
messages_SET =
messages_one_site_MODEL = line_fetch_messages.m
messages_one_site_SET = SITES=1 LONG_PASSES=3
pipeline_MODEL = line_fetch_pipeline.m
pipeline_SET =
pipeline_streaming_MODEL = line_fetch_pipeline.m
pipeline_streaming_SET = PROGRAM=1 SLOTS=6 LONG_PASSES=2 STALL_LIMIT=14

# The site's ring of 12 slots, so that the fetch pipeline alone bounds the
# requests made after a line
pipeline_full_ring_MODEL = line_fetch_pipeline.m
pipeline_full_ring_SET = PROGRAM=1 SLOTS=12 LONG_PASSES=2 STALL_LIMIT=14

# The site's request logic, which asks for the first line straight after the
# end line, in a ring that the 4-line body fills. A loop that runs once has
# its end line written while the jump waits for room, with the match loop
# holding the head or while streaming.
pipeline_span_MODEL = line_fetch_pipeline.m
pipeline_span_SET = SPAN_REQUESTS=true
pipeline_span_one_pass_MODEL = line_fetch_pipeline.m
pipeline_span_one_pass_SET = SPAN_REQUESTS=true LONG_PASSES=1
pipeline_span_streaming_MODEL = line_fetch_pipeline.m
pipeline_span_streaming_SET = SPAN_REQUESTS=true PROGRAM=1
pipeline_span_streaming_one_pass_MODEL = line_fetch_pipeline.m
pipeline_span_streaming_one_pass_SET = SPAN_REQUESTS=true PROGRAM=1 LONG_PASSES=1 STALL_LIMIT=14

# Broken variants and the error that each must hit
BROKEN = messages_no_flip messages_generation_only pipeline_no_flip pipeline_streaming_generation_only \
  pipeline_full_ring_queue3 pipeline_span_one_pass_late_jump

messages_no_flip_MODEL = line_fetch_messages.m
messages_no_flip_SET = FLIP_GENERATION=false
messages_no_flip_ERROR = stale response accepted
messages_generation_only_MODEL = line_fetch_messages.m
messages_generation_only_SET = DROP_UNALLOCATED=false
messages_generation_only_ERROR = stale response accepted
pipeline_no_flip_MODEL = line_fetch_pipeline.m
pipeline_no_flip_SET = FLIP_GENERATION=false
pipeline_no_flip_ERROR = stale response accepted
pipeline_streaming_generation_only_MODEL = line_fetch_pipeline.m
pipeline_streaming_generation_only_SET = $(pipeline_streaming_SET) DROP_UNALLOCATED=false
pipeline_streaming_generation_only_ERROR = stale response accepted
pipeline_full_ring_queue3_MODEL = line_fetch_pipeline.m
pipeline_full_ring_queue3_SET = $(pipeline_full_ring_SET) QUEUE_DEPTH=3 IN_FLIGHT=8
pipeline_full_ring_queue3_ERROR = later requests in flight
pipeline_span_one_pass_late_jump_MODEL = line_fetch_pipeline.m
pipeline_span_one_pass_late_jump_SET = $(pipeline_span_one_pass_SET) FOLLOWING_FREE_REDIRECT=false
pipeline_span_one_pass_late_jump_ERROR = not the program's next vector

.PHONY: all broken clean
.SECONDARY:

all: $(CHECKS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# Copy a model with its constants changed, and stop if a constant is missing
define configuration
$(BUILD)/$(1).m: $$($(1)_MODEL) Makefile | $(BUILD)
	cp $$< $$@.tmp
	for setting in $$($(1)_SET); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name : " $$@.tmp || { echo "$$< has no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name : [^;]*;/  $$$$name : $$$$value;/" $$@.tmp; \
	done
	mv $$@.tmp $$@
endef

$(foreach name,$(CHECKS) $(BROKEN),$(eval $(call configuration,$(name))))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "checking $*"
	@if $< > $@.tmp 2>&1; then \
	  mv $@.tmp $@; \
	  echo "$*: $$(grep -A2 '^Status' $@ | tail -n 1 | tr -d '\t') $$(grep 'states,' $@ | tr -d '\t')"; \
	else \
	  mv $@.tmp $(BUILD)/$*.failed; \
	  grep -m 1 -E "$(ERROR_LINE)" $(BUILD)/$*.failed; \
	  echo "$*: error found, trace in $(BUILD)/$*.failed"; \
	  exit 1; \
	fi

# Every broken variant must fail with its own error, so this target fails by design
define expect_failure
if $(BUILD)/$(1).verifier > $(BUILD)/$(1).log 2>&1; then \
  echo "$(1): no error found, but this variant must fail"; touch $(BUILD)/broken.missed; \
elif grep -q "$($(1)_ERROR)" $(BUILD)/$(1).log; then \
  echo "$(1): $$(grep -m 1 -E "$(ERROR_LINE)" $(BUILD)/$(1).log | tr -d '\t')"; \
else \
  echo "$(1): failed with another error than expected"; touch $(BUILD)/broken.missed; \
  grep -m 1 -E "$(ERROR_LINE)" $(BUILD)/$(1).log; \
fi
endef

broken: $(BROKEN:%=$(BUILD)/%.verifier)
	@rm -f $(BUILD)/broken.missed
	@$(foreach name,$(BROKEN),$(call expect_failure,$(name));)
	@if [ -e $(BUILD)/broken.missed ]; then \
	  echo "A broken variant was not caught, so the models miss what they should check."; \
	else \
	  echo "Every broken variant was caught, so make broken fails as intended."; \
	fi; \
	exit 1

clean:
	rm -rf $(BUILD)
