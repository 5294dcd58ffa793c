# Round-robin, line reservation and reserve proof of fsb_arb, and the same
# proof against deliberate bugs, each of which must fail

BUILD := ../../build/formal/arb
SOURCES := ../../rtl/fsb_pkg.sv ../../rtl/fsb_arb.sv fsb_arb_formal.sv arb.sby
BROKEN := broken broken_reservation broken_table_reserve broken_slot_reserve broken_reserve_lapse broken_waiter broken_slot_held

.PHONY: all proof $(BROKEN) clean

all: proof $(BROKEN)

proof: $(SOURCES)
	rm -rf $(BUILD)/proof_bmc $(BUILD)/proof_prove
	mkdir -p $(BUILD)
	sby -f arb.sby --prefix $(BUILD)/proof

# each broken run reads a copy of the arbiter with one deliberate bug
$(BROKEN): %: $(SOURCES) %.patch
	rm -rf $(BUILD)/$@ $(BUILD)/$@_bmc $(BUILD)/$@_prove
	mkdir -p $(BUILD)/$@
	cp ../../rtl/fsb_pkg.sv ../../rtl/fsb_arb.sv fsb_arb_formal.sv $(BUILD)/$@/
	patch -s $(BUILD)/$@/fsb_arb.sv $@.patch
	sed -e 's|^\.\./\.\./rtl/|$@/|' -e 's|^fsb_arb_formal.sv|$@/fsb_arb_formal.sv|' arb.sby > $(BUILD)/$@.sby
	cd $(BUILD) && if sby -f $@.sby bmc --prefix $@ > $@.log 2>&1; then \
		echo "$@: arbiter passed the proof"; exit 1; \
	else \
		grep -q "DONE (FAIL" $@.log && echo "$@: arbiter fails the proof, as it must"; \
	fi

clean:
	rm -rf $(BUILD)
