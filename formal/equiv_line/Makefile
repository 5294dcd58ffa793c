# Equivalence of fsb_arb (working tree) with its form at 2e50a85, and the
# same miter against deliberate bugs, each of which must fail

BUILD := ../../build/formal/equiv_line
OLD := 2e50a85
SOURCES := fsb_arb_equiv.sv equiv.sby ../../rtl/fsb_pkg.sv ../../rtl/fsb_arb.sv
BROKEN := broken broken_data

.PHONY: all proof $(BROKEN) clean

all: proof $(BROKEN)

# The earlier arbiter, renamed so both can be read together. Both read the
# package of the working tree, which must be the one of the old commit.
$(BUILD)/fsb_arb_old.sv: FORCE
	mkdir -p $(BUILD)
	git diff --quiet $(OLD) -- ../../rtl/fsb_pkg.sv
	git show $(OLD):rtl/fsb_arb.sv | sed 's/^module fsb_arb$$/module fsb_arb_old/' > $@.tmp
	grep -q '^module fsb_arb_old$$' $@.tmp
	mv $@.tmp $@

proof: $(SOURCES) $(BUILD)/fsb_arb_old.sv
	rm -rf $(BUILD)/proof_bmc $(BUILD)/proof_prove
	sby -f equiv.sby --prefix $(BUILD)/proof

# each broken run reads a copy of the arbiter with one deliberate bug
$(BROKEN): %: $(SOURCES) $(BUILD)/fsb_arb_old.sv %.patch
	rm -rf $(BUILD)/$@ $(BUILD)/$@_bmc
	mkdir -p $(BUILD)/$@
	cp ../../rtl/fsb_pkg.sv ../../rtl/fsb_arb.sv fsb_arb_equiv.sv $(BUILD)/fsb_arb_old.sv $(BUILD)/$@/
	patch -s $(BUILD)/$@/fsb_arb.sv $@.patch
	sed -e 's|^\.\./\.\./rtl/|$@/|' -e 's|^\.\./\.\./build/formal/equiv_line/|$@/|' \
		-e 's|^fsb_arb_equiv.sv|$@/fsb_arb_equiv.sv|' equiv.sby > $(BUILD)/$@.sby
	cd $(BUILD) && if sby -f $@.sby bmc --prefix $@ > $@.log 2>&1; then \
		echo "$@: arbiter matches the old one"; exit 1; \
	else \
		grep -q "DONE (FAIL" $@.log && echo "$@: arbiter differs from the old one, as it must"; \
	fi

FORCE:

clean:
	rm -rf $(BUILD)
