RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../build/protocol)

MODELS := epochs engine engine-window

.PHONY: all $(MODELS) hazards tools clean

all: $(MODELS)

# TOOLS
tools:
	@command -v $(RUMUR) > /dev/null || { echo "protocol: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(CC) > /dev/null || { echo "protocol: $(CC) not found" >&2; exit 1; }

# SOURCES
$(BUILD)/epochs.m $(BUILD)/engine.m: $(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

# A window of three fits in time only with one slot a word.
$(BUILD)/engine-window.m: engine.m
	mkdir -p $(BUILD)
	sed -e 's/^  WINDOW: [^;]*;/  WINDOW: 3;/' -e 's/^  WORD_SLOTS: [^;]*;/  WORD_SLOTS: 1;/' $< > $@
	grep -q '^  WINDOW: 3;' $@
	grep -q '^  WORD_SLOTS: 1;' $@

# MODELS
$(MODELS:%=$(BUILD)/%.c): %.c: %.m | tools
	$(RUMUR) --threads $(THREADS) --quiet --output $@ $<

$(MODELS:%=$(BUILD)/%): %: %.c
	$(CC) $(CFLAGS) -o $@ $< -pthread

$(MODELS): %: $(BUILD)/%
	@echo "protocol: checking $@"
	@status=0; timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	grep -h "states, .* rules fired" $<.log | tail -n 1; \
	if [ $$status -eq 124 ]; then echo "protocol: $@ ran past $(TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then sed -n '/error trace for/,+2p' $<.log >&2; echo "protocol: $@ failed, trace in $<.log" >&2; exit 1; fi; \
	grep -q "No error found" $<.log || { echo "protocol: $@ gave no result, see $<.log" >&2; exit 1; }

# HAZARDS
# Each run sets one constant to a value that reopens a hazard, and passes
# only when the model reports one of the errors given for it.
define hazard
hazards: hazard-$(1)-$(2)

.PHONY: hazard-$(1)-$(2)
hazard-$(1)-$(2): | tools
	mkdir -p $(BUILD)/hazard
	sed 's/^  $(2): [^;]*;/  $(2): $(3);/' $(1).m > $(BUILD)/hazard/$(1)-$(2).m
	grep -q '^  $(2): $(3);' $(BUILD)/hazard/$(1)-$(2).m
	$(RUMUR) --threads $(THREADS) --quiet --output $(BUILD)/hazard/$(1)-$(2).c $(BUILD)/hazard/$(1)-$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/hazard/$(1)-$(2) $(BUILD)/hazard/$(1)-$(2).c -pthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/hazard/$(1)-$(2) > $(BUILD)/hazard/$(1)-$(2).log 2>&1 || status=$$$$?; \
	found=$$$$(sed -n '/error trace for/{n;n;p;q}' $(BUILD)/hazard/$(1)-$(2).log); \
	if [ $$$$status -ne 1 ] || ! echo "$$$$found" | grep -Eq '$(4)'; then \
	  echo "protocol: $(1) with $(2) = $(3) did not fail as expected ($$$$found)" >&2; exit 1; fi; \
	echo "protocol: $(1) with $(2) = $(3) fails:$$$$found"
endef

LIFETIME := end strobe against a trusted count of zero|lookup of a packet in flight finds its epoch retired
DRAIN := start strobe counted for an epoch that is not live|lookup of a packet in flight finds its epoch retired
OWNER := free slots are unused|pool slots are unused|slot allocated while in use|set lands on a valid slot
BATCH := next plane holds the batch once settled|next plane incomplete at the commit|sees another table|holds the committed table
POOL := cached word is out of the summary|free set written out of the pool|slot lost from the pool|$(OWNER)
PROGRESS := oldest packet waits past the limit

$(eval $(call hazard,epochs,TRUST_RULE,0,$(LIFETIME)))
$(eval $(call hazard,epochs,TRUST_DELAY,R_CYCLES - 1,$(LIFETIME)))
$(eval $(call hazard,epochs,DRAIN_MARGIN,1,$(DRAIN)))
$(eval $(call hazard,epochs,BROADCAST_COPY,0,commit published before its plane copy))
$(eval $(call hazard,epochs,RETIRE_WAITS_FOR_ALLOCATION,0,$(OWNER)))
$(eval $(call hazard,epochs,ALLOCATION_WAITS_FOR_RETIRE,0,$(OWNER)))
$(eval $(call hazard,epochs,SAME_SLOT_CLEAR_DROPPED,0,$(BATCH)))
$(eval $(call hazard,engine,RETIRE_WAITS_FOR_ALLOCATION,0,$(OWNER)))
$(eval $(call hazard,engine,ALLOCATION_WAITS_FOR_RETIRE,0,$(OWNER)))
$(eval $(call hazard,engine,REFILL_EXCLUDES_RETIRE,0,$(POOL)))
$(eval $(call hazard,engine,CACHE_WRITE_WAITS_FOR_REFILL,0,$(POOL)))
$(eval $(call hazard,engine,NO_SLOT_COMPLETES,0,$(PROGRESS)))
$(eval $(call hazard,engine,WAIT_LIMIT,10,$(PROGRESS)))
$(eval $(call hazard,engine,SAME_SLOT_CLEAR_DROPPED,0,$(BATCH)))

clean:
	rm -rf $(BUILD)/hazard
	rm -f $(foreach model,$(MODELS),$(BUILD)/$(model) $(BUILD)/$(model).c $(BUILD)/$(model).m $(BUILD)/$(model).log)
