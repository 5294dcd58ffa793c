# Reset proof of the clock-domain crossings, and the same proof against
# deliberate bugs, each of which must fail

BUILD := ../../build/cdc
RTL := ../../rtl/fsb_reset_sync.sv ../../rtl/fsb_clock_gate.sv ../../rtl/fsb_cdc.sv
MODELS := fsb_sync.sv fsb_cdc_probe.sv fsb_cdc_formal.sv
SOURCES := $(RTL) $(MODELS) cdc.sby

.PHONY: proof cover broken broken_stages clean

proof: $(SOURCES)
	rm -rf $(BUILD)/proof_bmc
	mkdir -p $(BUILD)
	sby -f cdc.sby bmc --prefix $(BUILD)/proof

# reset scenarios the solver can reach, with the step at which each is first reached
cover: $(SOURCES)
	rm -rf $(BUILD)/proof_cover
	mkdir -p $(BUILD)
	sby -f cdc.sby cover --prefix $(BUILD)/proof

# The crossings before the peer-reset synchronizers cleared the running side
# asynchronously. Their fault is metastability, which this model does not
# show, so the bugs are patched into the present crossings instead.
broken broken_stages: %: $(SOURCES) %.patch
	rm -rf $(BUILD)/$@ $(BUILD)/$@_bmc
	mkdir -p $(BUILD)/$@
	cp $(RTL) $(MODELS) $(BUILD)/$@/
	patch -s $(BUILD)/$@/fsb_cdc.sv $@.patch
	sed -e 's|^\.\./\.\./rtl/|$@/|' -e 's|^fsb_|$@/fsb_|' cdc.sby > $(BUILD)/$@.sby
	cd $(BUILD) && if sby -f $@.sby bmc --prefix $@ > $@.log 2>&1; then \
		echo "$@: crossings passed the proof"; exit 1; \
	else \
		grep -q "DONE (FAIL" $@.log && echo "$@: crossings fail the proof, as they must"; \
	fi

clean:
	rm -rf $(BUILD)
