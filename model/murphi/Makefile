# Protocol models, checked with rumur (Debian package rumur)

BUILD := ../../build/model
RUMUR := rumur --threads 2
CC := gcc -O2 -mcx16
TIMEOUT := timeout 300

# The pipeline model runs once per clock and idles on some cycles, which
# rumur would report as a stuttering deadlock. Its liveness property
# covers deadlock instead.
messages_FLAGS :=
pipeline_FLAGS := --deadlock-detection off

MODELS := messages pipeline

# Each variant breaks one rule and must give a counterexample.
messages_no_exemption_EDIT := s/ & !IsWriteBackClass(k)//
messages_no_merge_EDIT := s/return IsWriteBackClass(port\[p\].request) & SnoopWaits(p);/return false;/
messages_slot_wait_EDIT := /if Merges(p) then/{n;s/return true;/return slotsUsed < SLOTS;/}
messages_any_port_EDIT := s/ & table\[e\]\.waiting\[p\]//g
messages_one_slot_EDIT := s/port\[p\]\.slot := Allocate(false);/port[p].slot := table[e].slot; slot[table[e].slot].writers := 2;/
messages_no_match_EDIT := s/return exists s: SlotIndex do s < slotsUsed & !slot\[s\].other endexists;/return false;/
pipeline_holdoff2_EDIT := s/HOLDOFF: 3;/HOLDOFF: 2;/
pipeline_no_bypass_EDIT := s/:= ColumnBit(nextCentre\[p\]/:= ColumnBit(centre[p]/
pipeline_ac_register_EDIT := s/| (granted != NONE & Coherent(grantedRequest.kind) & Snoops(granted, c))/| false/
pipeline_no_redirect_EDIT := s/return q.kind = WriteBack & p < CLUSTERS/return false/

FAULTS := messages_no_exemption messages_no_merge messages_slot_wait \
          messages_any_port messages_one_slot messages_no_match \
          pipeline_holdoff2 pipeline_no_bypass pipeline_ac_register \
          pipeline_no_redirect

.PHONY: all check faults clean $(MODELS) $(FAULTS)
.SECONDARY:

all: check

check: $(MODELS)

$(MODELS): %: $(BUILD)/%
	$(TIMEOUT) $< > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@grep -h "rules fired in" $(BUILD)/$@.log

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $($*_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

# fault variants

faults: $(FAULTS)

model_of = $(firstword $(subst _, ,$(1)))

$(FAULTS): %: | $(BUILD)
	sed '$($*_EDIT)' $(call model_of,$*).m > $(BUILD)/$*.m
	! cmp -s $(call model_of,$*).m $(BUILD)/$*.m
	$(RUMUR) $($(call model_of,$*)_FLAGS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1
	grep -q -E "error trace|violated:" $(BUILD)/$*.log
	@grep -h -A2 "error trace for" $(BUILD)/$*.log | tail -1; grep -h "violated:" $(BUILD)/$*.log || true

clean:
	rm -rf $(BUILD)
