# Equivalence of fsb_arb as the grant loop was flattened (b10b562) with its
# form before (f607f02), and the same miter against a deliberate bug, which
# must fail. Both sides come from their commits, because later mends changed
# what the arbiter does.

BUILD := ../../build/formal/equiv
OLD := f607f02
FLAT := b10b562
SOURCES := fsb_arb_equiv.sv equiv.sby
FLAT_FILES := $(BUILD)/fsb_pkg.sv $(BUILD)/fsb_arb.sv

.PHONY: all proof broken clean

all: proof broken

# the earlier arbiter, renamed so both can be read together
$(BUILD)/fsb_arb_old.sv:
	mkdir -p $(BUILD)
	git show $(OLD):rtl/fsb_arb.sv | sed 's/^module fsb_arb$$/module fsb_arb_old/' > $@.tmp
	grep -q '^module fsb_arb_old$$' $@.tmp
	mv $@.tmp $@

# the flattened arbiter and its package
$(BUILD)/fsb_%.sv:
	mkdir -p $(BUILD)
	git show $(FLAT):rtl/fsb_$*.sv > $@.tmp
	mv $@.tmp $@

proof: $(SOURCES) $(FLAT_FILES) $(BUILD)/fsb_arb_old.sv
	rm -rf $(BUILD)/proof_bmc $(BUILD)/proof_prove
	sby -f equiv.sby --prefix $(BUILD)/proof

broken: $(SOURCES) $(FLAT_FILES) $(BUILD)/fsb_arb_old.sv broken.patch
	rm -rf $(BUILD)/$@ $(BUILD)/$@_bmc
	mkdir -p $(BUILD)/$@
	cp $(FLAT_FILES) fsb_arb_equiv.sv $(BUILD)/fsb_arb_old.sv $(BUILD)/$@/
	patch -s $(BUILD)/$@/fsb_arb.sv $@.patch
	sed -e 's|^\.\./\.\./build/formal/equiv/|$@/|' \
		-e 's|^fsb_arb_equiv.sv|$@/fsb_arb_equiv.sv|' equiv.sby > $(BUILD)/$@.sby
	cd $(BUILD) && if sby -f $@.sby bmc --prefix $@ > $@.log 2>&1; then \
		echo "$@: arbiter matches the old one"; exit 1; \
	else \
		grep -q "DONE (FAIL" $@.log && echo "$@: arbiter differs from the old one, as it must"; \
	fi

clean:
	rm -rf $(BUILD)
