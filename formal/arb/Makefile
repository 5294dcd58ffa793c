# Round-robin proof of fsb_arb, and the same proof against a deliberate bug,
# which must fail

BUILD := ../../build/formal/arb
SOURCES := ../../rtl/fsb_pkg.sv ../../rtl/fsb_arb.sv fsb_arb_formal.sv arb.sby

.PHONY: all proof broken clean

all: proof broken

proof: $(SOURCES)
	rm -rf $(BUILD)/proof_bmc $(BUILD)/proof_prove
	mkdir -p $(BUILD)
	sby -f arb.sby --prefix $(BUILD)/proof

# the broken run reads a patched copy of the arbiter
broken: $(SOURCES) broken.patch
	rm -rf $(BUILD)/broken $(BUILD)/broken_bmc $(BUILD)/broken_prove
	mkdir -p $(BUILD)/broken
	cp ../../rtl/fsb_pkg.sv ../../rtl/fsb_arb.sv fsb_arb_formal.sv $(BUILD)/broken/
	patch -s $(BUILD)/broken/fsb_arb.sv broken.patch
	sed -e 's|^\.\./\.\./rtl/|broken/|' -e 's|^fsb_arb_formal.sv|broken/fsb_arb_formal.sv|' arb.sby > $(BUILD)/broken.sby
	cd $(BUILD) && if sby -f broken.sby bmc --prefix broken > broken.log 2>&1; then \
		echo "broken arbiter passed the proof"; exit 1; \
	else \
		grep -q "DONE (FAIL" broken.log && echo "broken arbiter fails the proof, as it must"; \
	fi

clean:
	rm -rf $(BUILD)
