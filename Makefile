# Lichen-FSB build: synthesis by ORFS, then our own Tcl stages in build/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
RTL ?= $(sort $(wildcard rtl/*.sv))

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/lichen_fsb/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT=$(CURDIR) WORK_HOME=$(ORFS_WORK) \
	VERILOG_FILES="$(abspath $(RTL))" NUM_CORES=$(NUM_CORES)
OPENROAD := FLOW_BUILD=$(BUILD) openroad -threads $(NUM_CORES) -no_init -exit

SESSION := flow/session.tcl constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl

# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds the inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; \
	else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan pdn global-place place image congestion ci-flow early model signoff clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global-place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
image: $(BUILD)/place.png

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(RTL) flow/config.mk)

$(BUILD)/synth.v: $(STAMPS)/synth
	rm -rf $(ORFS_WORK)
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/lichen_fsb/base/synth_stat.txt $(BUILD)/synth_stat.txt

# floorplan, macros, pins, keep-out and scan flip-flops
$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,floorplan,$< flow/floorplan.tcl flow/pins.tcl $(SESSION))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

# power grid
$(STAMPS)/pdn: $(BUILD)/floorplan.odb FORCE
	$(call stamp,pdn,$< flow/pdn.tcl $(SESSION))

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log

# global placement, scan chains and pins
$(STAMPS)/global_place: $(BUILD)/pdn.odb FORCE
	$(call stamp,global_place,$< flow/global_place.tcl flow/scan.tcl flow/pins.tcl $(SESSION))

$(BUILD)/global_place.odb: $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log

# electrical repair and detailed placement
$(STAMPS)/place: $(BUILD)/global_place.odb FORCE
	$(call stamp,place,$< flow/place.tcl $(SESSION))

$(BUILD)/place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log

congestion: $(BUILD)/place.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/congestion.log

$(BUILD)/place.png: $(BUILD)/place.odb flow/image.py
	klayout -zz -r flow/image.py -rd def=$(BUILD)/place.def -rd png=$@

# checks on the placed design; the keep-out and cell legality are judged
# once detailed placement has moved the repair buffers into rows
ci-flow: $(BUILD)/place.odb
	CHECK_DB=$< MODE=func $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$< MODE=shift $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/place.odb
	signoff run signoff/lichen_fsb.toml --early $<

model:
	$(MAKE) -C model/murphi

signoff:
	@echo "make signoff: the clock tree, routing and GDS stages are not written yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)
