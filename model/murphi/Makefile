# Protocol models, checked with rumur (Debian package rumur)

BUILD := ../../build/model
RUMUR := rumur --threads 2
CC := gcc -O2 -mcx16
TIMEOUT := timeout 300

# A pipeline state in which every rule leaves the state unchanged has no
# request that can move, so rumur's stuttering check is its deadlock check.
messages_FLAGS :=
pipeline_FLAGS := --deadlock-detection stuttering

MODELS := messages pipeline

# The pipeline model again with c1 presenting its AR and its AW together.
# Both port mixes at once would not finish in five minutes.
CONFIGS := pipeline_paired
pipeline_paired_EDIT := s/PAIRED: 0;/PAIRED: 1;/;s/IO_LINES: 2;/IO_LINES: 1;/

# Each variant breaks one rule and must give a counterexample.
messages_no_exemption_EDIT := s/ & !IsWriteBackClass(k)//
messages_no_merge_EDIT := s/return IsWriteBackClass(port\[p\].request) & SnoopWaits(p);/return false;/
messages_slot_wait_EDIT := /if Merges(p) then/{n;s/return true;/return SlotsUsed() < SLOTS;/}
messages_any_port_EDIT := s/ & table\[e\]\.waiting\[p\]//g
messages_one_slot_EDIT := s/port\[p\]\.slot := Allocate(X, false);/port[p].slot := table[e].slot; pending[table[e].slot].writers := 2;/
messages_no_match_EDIT := s/return Queued(line) | DirtyLinePending(line);/return false;/
messages_grant_order_EDIT := s/return pending\[s\]\.writers = 0 & !WaitsForDirtyLine(s);/return s = 0 \& pending[s].writers = 0;/;s/return Queued(line) | DirtyLinePending(line);/return InBuffer(line);/
pipeline_holdoff2_EDIT := s/HOLDOFF: 3;/HOLDOFF: 2;/
pipeline_no_bypass_EDIT := s/:= ColumnBit(nextCentre\[p\]/:= ColumnBit(centre[p]/
pipeline_ac_register_EDIT := s/| (granted != NONE & Coherent(grantedRequest.kind) & Snoops(granted, c))/| false/
pipeline_no_redirect_EDIT := s/return q.kind = WriteBack & p < CLUSTERS/return false/
pipeline_no_reservation_EDIT := s/if Coherent(q.kind) & Reserved(p, q.line) then/if false then/
pipeline_ar_first_EDIT := $(pipeline_paired_EDIT);s/if eligible\[p\]\[AW\] & (!eligible\[p\]\[AR\] | preferAw\[p\]) then/if centre[p][AW].valid \& (!centre[p][AR].valid | preferAw[p]) then/
pipeline_stale_reserve_EDIT := s/& !(holdoff\[p\] != 0 & ch = (preferAw\[p\] ? AR : AW));/;/

FAULTS := messages_no_exemption messages_no_merge messages_slot_wait \
          messages_any_port messages_one_slot messages_no_match \
          messages_grant_order \
          pipeline_holdoff2 pipeline_no_bypass pipeline_ac_register \
          pipeline_no_redirect pipeline_no_reservation pipeline_ar_first \
          pipeline_stale_reserve

.PHONY: all check faults clean $(MODELS) $(CONFIGS) $(FAULTS)
.SECONDARY:

all: check

check: $(MODELS) $(CONFIGS)

$(MODELS): %: $(BUILD)/%
	$(TIMEOUT) $< > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@grep -h "rules fired in" $(BUILD)/$@.log

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $($*_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

model_of = $(firstword $(subst _, ,$(1)))

$(CONFIGS): %: | $(BUILD)
	sed '$($*_EDIT)' $(call model_of,$*).m > $(BUILD)/$*.m
	! cmp -s $(call model_of,$*).m $(BUILD)/$*.m
	$(RUMUR) $($(call model_of,$*)_FLAGS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	$(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	@grep -h "rules fired in" $(BUILD)/$*.log

# fault variants

faults: $(FAULTS)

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
