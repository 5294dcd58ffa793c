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

# The extraction and the corner layer RC of spef.tcl serve the stages from the
# clock tree on.
EXTRACTION := flow/spef.tcl

# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds the inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; \
	else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan pdn global-place place image congestion ci-flow early model clean FORCE
.PHONY: cts route detail-route routed-repair routed-loads routed-setup final gds handoff signoff

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global-place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
image: $(BUILD)/place.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
detail-route: $(BUILD)/detail_route.odb
routed-repair: $(BUILD)/routed_repair.odb
routed-loads: $(BUILD)/routed_loads_2.odb
routed-setup: $(BUILD)/routed_setup_2.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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
	$(call stamp,floorplan,$< flow/floorplan.tcl flow/pins.tcl flow/pin_order.tsv $(SESSION))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

# power grid
$(STAMPS)/pdn: $(BUILD)/floorplan.odb FORCE
	$(call stamp,pdn,$< flow/pdn.tcl $(SESSION))

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log

# global placement, scan chains and pins
$(STAMPS)/global_place: $(BUILD)/pdn.odb FORCE
	$(call stamp,global_place,$< flow/global_place.tcl flow/scan.tcl $(SESSION))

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
ci-flow: $(BUILD)/place.odb $(BUILD)/place_shift.log
	CHECK_DB=$< MODE=func $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$< MODE=shift $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/place.odb
	signoff run signoff/lichen_fsb.toml --early $<

model:
	$(MAKE) -C model/murphi

# clock trees, then setup and hold repair with propagated clocks
TIMED = /usr/bin/time -f "$(@F): %e s, peak memory %M kB"
TIMED_OPENROAD = FLOW_BUILD=$(BUILD) $(TIMED) openroad -threads $(NUM_CORES) -no_init -exit

$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	$(call stamp,cts,$< flow/cts.tcl $(SESSION) $(EXTRACTION))

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(TIMED_OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log

# SRAM antenna cells, global routing, repair on the routed wires
$(STAMPS)/route: $(BUILD)/cts.odb FORCE
	$(call stamp,route,$< flow/route.tcl $(SESSION) $(EXTRACTION))

$(BUILD)/route.odb: $(STAMPS)/route
	rm -f $@
	$(TIMED_OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route.log

# fill, detailed routing, antennas, extraction and the last repair
$(STAMPS)/detail_route: $(BUILD)/route.odb FORCE
	$(call stamp,detail_route,$< flow/detail_route.tcl $(SESSION) $(EXTRACTION))

$(BUILD)/detail_route.odb: $(STAMPS)/detail_route
	$(TIMED_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/detail_route.log

# repair on the extracted wires, rerouting the nets it touches: a trial stage
# outside the chain to final.odb, since on run Y's database it took setup
# from -1.57 to -3.01 ns (runs/028_routability_placement.rst)
$(STAMPS)/routed_repair: $(BUILD)/detail_route.odb FORCE
	$(call stamp,routed_repair,$< flow/routed_repair.tcl $(SESSION) $(EXTRACTION))

$(BUILD)/routed_repair.odb: $(STAMPS)/routed_repair
	$(TIMED_OPENROAD) flow/routed_repair.tcl 2>&1 | tee $(BUILD)/routed_repair.log

# stronger drivers for the nets that the routed wires load too heavily, and
# routing of the nets they touch
$(STAMPS)/routed_loads: $(BUILD)/detail_route.odb FORCE
	$(call stamp,routed_loads,$< flow/routed_loads.tcl flow/loads.tcl $(SESSION) $(EXTRACTION))

$(BUILD)/routed_loads.odb: $(STAMPS)/routed_loads
	LOADS_FROM=detail_route LOADS_TO=routed_loads $(TIMED_OPENROAD) flow/routed_loads.tcl 2>&1 \
		| tee $(BUILD)/routed_loads.log || { rm -f $@; exit 1; }

# the same stage on its own result
$(STAMPS)/routed_loads_2: $(BUILD)/routed_loads.odb FORCE
	$(call stamp,routed_loads_2,$< flow/routed_loads.tcl flow/loads.tcl $(SESSION) $(EXTRACTION))

$(BUILD)/routed_loads_2.odb: $(STAMPS)/routed_loads_2
	LOADS_FROM=routed_loads LOADS_TO=routed_loads_2 $(TIMED_OPENROAD) flow/routed_loads.tcl 2>&1 \
		| tee $(BUILD)/routed_loads_2.log || { rm -f $@; exit 1; }

# other drives for the cells of the paths that miss setup on the extracted
# wires, and routing of the nets they touch
SETUP_SCRIPTS := flow/routed_setup.tcl flow/setup_moves.tcl flow/loads.tcl
$(STAMPS)/routed_setup: $(BUILD)/routed_loads_2.odb FORCE
	$(call stamp,routed_setup,$< $(SETUP_SCRIPTS) $(SESSION) $(EXTRACTION))

$(BUILD)/routed_setup.odb: $(STAMPS)/routed_setup
	SETUP_FROM=routed_loads_2 SETUP_TO=routed_setup $(TIMED_OPENROAD) flow/routed_setup.tcl 2>&1 \
		| tee $(BUILD)/routed_setup.log || { rm -f $@; exit 1; }

# the same stage on its own result
$(STAMPS)/routed_setup_2: $(BUILD)/routed_setup.odb FORCE
	$(call stamp,routed_setup_2,$< $(SETUP_SCRIPTS) $(SESSION) $(EXTRACTION))

$(BUILD)/routed_setup_2.odb: $(STAMPS)/routed_setup_2
	SETUP_FROM=routed_setup SETUP_TO=routed_setup_2 $(TIMED_OPENROAD) flow/routed_setup.tcl 2>&1 \
		| tee $(BUILD)/routed_setup_2.log || { rm -f $@; exit 1; }

# final database, DEF, netlists, SPEF and SDC
FINAL_VIEWS := $(addprefix $(BUILD)/final,.def .v _pg.v .spef .sdc)

$(STAMPS)/final: $(BUILD)/routed_setup_2.odb FORCE
	$(call stamp,final,$< flow/final.tcl $(SESSION) $(EXTRACTION))

$(BUILD)/final.odb: $(STAMPS)/final
	$(TIMED_OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log

$(FINAL_VIEWS): $(BUILD)/final.odb ;

# scan shift timing of each stage's database
# A report, not a stage: the shift constraints stay out of SESSION, so that
# an edit to them does not build the stages again.
SHIFT_STAGES := place cts route detail_route routed_loads routed_loads_2 routed_setup routed_setup_2 final
SHIFT_INPUTS := flow/shift_timing.tcl flow/session.tcl constraints/test_shift.sdc constraints/shift.sdc \
	constraints/common.sdc /opt/signoff/sdc.tcl

.PHONY: shift-timing
shift-timing: $(foreach stage,$(SHIFT_STAGES),$(BUILD)/$(stage)_shift.log)

$(BUILD)/%_shift.log: $(BUILD)/%.odb $(SHIFT_INPUTS)
	STAGE=$* $(OPENROAD) flow/shift_timing.tcl 2>&1 | tee $@.part
	mv $@.part $@

# GDS
# The .lyt names its LEF files relative to the DEF's folder. Streamed from
# another folder, the GDS loses its vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef) \
		--reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM GDS holds empty placeholder cells of the bit array, which the
# merge may leave empty.
$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(TIMED) klayout -zz -rd design_name=lichen_fsb -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)" \
		-rd seal_file= -rd out_file=$(BUILD)/final_part.gds -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/gds.log
	mv $(BUILD)/final_part.gds $@

# hand-off views
# The views of one database go to the handoff folder beside it: the frozen
# database's by default, the ECO database's when make calls itself with
# HANDOFF_FROM. Sign-off extracts the frozen database with the kit's rules and
# the ECO database with the updated ones, and so does the hand-off.
HANDOFF_FROM := $(BUILD)/final
HANDOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF := $(dir $(HANDOFF_FROM))handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lichen_fsb_$(corner).spef)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/lichen_fsb,.gds .lef .v _pg.v _pin_order.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_SDC := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
HANDOFF_OPENROAD = HANDOFF_DB=$(HANDOFF_FROM).odb HANDOFF_DIR=$(HANDOFF) $(TIMED_OPENROAD)

.PHONY: handoff-views eco-handoff

handoff: handoff-views eco-handoff

handoff-views: $(HANDOFF_VIEWS)

# The frozen database comes first, so that the two makes never build it at once.
eco-handoff: $(BUILD)/final.odb
	$(MAKE) --no-print-directory handoff-views HANDOFF_FROM=$(ECO_BUILD)/eco \
		HANDOFF_RULES=$(ECO_KIT)/IHP_rcx_patterns.rules

# parasitics of every corner from one extraction
$(HANDOFF)/lichen_fsb_typ.spef: $(HANDOFF_FROM).odb $(HANDOFF_RULES) flow/handoff.tcl $(EXTRACTION)
	HANDOFF_STEP=parasitics HANDOFF_RULES=$(HANDOFF_RULES) $(HANDOFF_OPENROAD) flow/handoff.tcl \
		2>&1 | tee $(HANDOFF)_parasitics.log

$(filter-out %_typ.spef,$(HANDOFF_SPEF)): $(HANDOFF)/lichen_fsb_typ.spef ;

# Each Liberty corner is written in a session of its own.
$(HANDOFF)/lichen_fsb_%.lib: $(HANDOFF_FROM).odb $(HANDOFF)/lichen_fsb_%.spef $(HANDOFF_SDC) flow/handoff.tcl
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF)_$*.log

$(HANDOFF)/lichen_fsb_%.sdc: $(HANDOFF_FROM).odb $(HANDOFF_SPEF) $(HANDOFF_SDC) flow/handoff.tcl
	HANDOFF_STEP=constraints HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF)_$*.log

$(HANDOFF)/lichen_fsb.lef: $(HANDOFF_FROM).odb flow/abstract.tcl
	$(HANDOFF_OPENROAD) flow/abstract.tcl 2>&1 | tee $(HANDOFF)_lef.log

$(HANDOFF)/lichen_fsb_pin_order.tsv: flow/pin_order.tsv flow/pin_order.py rtl/lichen_fsb.sv
	python3 flow/pin_order.py --check
	@mkdir -p $(HANDOFF)
	cp $< $@

$(addprefix $(HANDOFF)/lichen_fsb,.gds .v _pg.v): $(HANDOFF)/lichen_fsb%: $(HANDOFF_FROM)%
	@mkdir -p $(HANDOFF)
	cp $< $@

# sign-off
# The whole flow to GDS and the hand-off views, then the signoff command and
# the project's own checks. signoff/lichen_fsb.toml reads build/flow.
# PROJECT_CHECKS names the make targets of the project's own checks, each of
# which fails on a miss.
PROJECT_CHECKS ?= final-checks scan-shift xcheck

.PHONY: final-checks scan-shift xcheck

# hold-buffer share, keep-out, clock arrivals, outline and starting utilization
final-checks: $(BUILD)/final.odb $(BUILD)/final.gds
	CHECK_DB=$< CHECK_GDS=$(BUILD)/final.gds CHECK_FLOORPLAN_DB=$(BUILD)/floorplan.odb \
		$(OPENROAD) scripts/check_final.tcl

# a shift through all eight chains of the final netlist
scan-shift: $(BUILD)/final.v
	SCAN_BUILD=$(BUILD)/scan_shift SCAN_JOBS=$(NUM_CORES) scripts/scan_shift.sh $<

# no control output unknown in reset or after it, four-state RTL simulation
xcheck:
	scripts/xcheck

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build/flow)
$(error make signoff needs BUILD=build/flow, which signoff/lichen_fsb.toml reads)
endif
endif

signoff: gds handoff shift-timing
	@status=0; \
	signoff run signoff/lichen_fsb.toml $(SIGNOFF_ARGS) || status=1; \
	if [ -z "$(strip $(PROJECT_CHECKS))" ]; then \
		echo "make signoff: no project checks listed in PROJECT_CHECKS" >&2; status=1; \
	fi; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# kit-update ECO
# The frozen flow above stays as it is and make rebuilds its database. The
# ECO reads that database and writes the updated kit, the ECO database and
# its views to build/eco.
ECO_BUILD := build/eco
ECO_KIT := $(ECO_BUILD)/kit
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_VIEWS := $(addprefix $(ECO_BUILD)/eco,.def .v _pg.v .spef .sdc _changes.txt _pins.txt)
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco eco-gds eco-signoff eco-kept-wires

eco: $(ECO_BUILD)/eco.odb
eco-gds: $(ECO_BUILD)/eco.gds

# The ECO stages keep their stamps in their own folder.
$(ECO_STAMPS)/%: private STAMPS := $(ECO_STAMPS)

# updated layer RC, extraction rules and banned cells
$(ECO_STAMPS)/kit: FORCE
	$(call stamp,kit,eco/kit_update.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
		$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(foreach corner,$(KIT_CORNERS),$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib))

$(ECO_KIT)/banned_cells.txt: $(ECO_STAMPS)/kit
	$(PYTHON) eco/kit_update.py $(ECO_KIT) 2>&1 | tee $(ECO_BUILD)/kit.log

$(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules $(ECO_KIT)/IHP_rcx_patterns.rules: $(ECO_KIT)/banned_cells.txt ;

# The ECO runs in four stages, each writing its database, so that a stage
# is run again from the one before it:
# eco/place.tcl: swaps, repair, legalization and global routes of the
# changed nets (eco_placed.odb, and the frozen masters in eco_frozen.tcl)
ECO_COMMON := eco/common.tcl $(ECO_KIT)/setRC.tcl $(ECO_KIT)/banned_cells.txt flow/loads.tcl flow/setup_moves.tcl $(SESSION)

# eco/loads.tcl: the drivers that the frozen wires load near their limits
# under the updated rules (eco_loads.txt)
$(ECO_STAMPS)/eco_loads: $(BUILD)/final.odb $(ECO_KIT)/banned_cells.txt FORCE
	$(call stamp,eco_loads,$< $(ECO_COMMON) $(ECO_KIT)/IHP_rcx_patterns.rules eco/loads.tcl)

$(ECO_BUILD)/eco_loads.txt: $(ECO_STAMPS)/eco_loads
	ECO_BUILD=$(ECO_BUILD) ECO_KIT=$(ECO_KIT) $(TIMED_OPENROAD) eco/loads.tcl 2>&1 | tee $(ECO_BUILD)/eco_loads.log \
		|| { rm -f $@; exit 1; }

$(ECO_STAMPS)/eco_place: $(BUILD)/final.odb $(ECO_BUILD)/eco_loads.txt FORCE
	$(call stamp,eco_place,$< $(ECO_BUILD)/eco_loads.txt $(ECO_COMMON) eco/place.tcl)

$(ECO_BUILD)/eco_placed.odb: $(ECO_STAMPS)/eco_place
	ECO_BUILD=$(ECO_BUILD) ECO_KIT=$(ECO_KIT) $(TIMED_OPENROAD) eco/place.tcl 2>&1 | tee $(ECO_BUILD)/eco_place.log \
		|| { rm -f $@; exit 1; }

# eco/route.tcl: fill, detailed routing of the changed nets and antenna
# repair (eco_routed.odb)
$(ECO_STAMPS)/eco_route: $(ECO_BUILD)/eco_placed.odb FORCE
	$(call stamp,eco_route,$< $(ECO_COMMON) eco/route.tcl)

$(ECO_BUILD)/eco_routed.odb: $(ECO_STAMPS)/eco_route
	ECO_BUILD=$(ECO_BUILD) ECO_KIT=$(ECO_KIT) $(TIMED_OPENROAD) eco/route.tcl 2>&1 | tee $(ECO_BUILD)/eco_route.log \
		|| { rm -f $@; exit 1; }

# eco/setup.tcl: other drives on eco/route.tcl's extraction, and routing
# of the nets they touch (eco_sized.odb before that routing, eco_setup.odb)
$(ECO_STAMPS)/eco_setup: $(ECO_BUILD)/eco_routed.odb FORCE
	$(call stamp,eco_setup,$< $(ECO_BUILD)/eco_routed.spef $(ECO_BUILD)/eco_routed_fast.spef $(ECO_BUILD)/eco_frozen.tcl \
		$(ECO_COMMON) eco/setup.tcl)

$(ECO_BUILD)/eco_setup.odb: $(ECO_STAMPS)/eco_setup
	ECO_BUILD=$(ECO_BUILD) ECO_KIT=$(ECO_KIT) $(TIMED_OPENROAD) eco/setup.tcl 2>&1 | tee $(ECO_BUILD)/eco_setup.log \
		|| { rm -f $@; exit 1; }

$(ECO_BUILD)/eco_routed.spef $(ECO_BUILD)/eco_routed_fast.spef: $(ECO_BUILD)/eco_routed.odb ;
$(ECO_BUILD)/eco_sized.odb: $(ECO_BUILD)/eco_setup.odb ;

# eco/eco.tcl: the ECO database and its views, extraction with the updated
# rules and the reports. The script writes its database
# before its extraction, so a failed run removes it.
$(ECO_STAMPS)/eco: $(ECO_BUILD)/eco_setup.odb FORCE
	$(call stamp,eco,$< $(ECO_BUILD)/eco_frozen.tcl $(ECO_COMMON) $(ECO_KIT)/IHP_rcx_patterns.rules eco/eco.tcl)

$(ECO_BUILD)/eco.odb: $(ECO_STAMPS)/eco
	ECO_BUILD=$(ECO_BUILD) ECO_KIT=$(ECO_KIT) $(TIMED_OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_BUILD)/eco.log \
		|| { rm -f $@; exit 1; }

$(ECO_VIEWS): $(ECO_BUILD)/eco.odb ;

# GDS, as for the frozen database
$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(ECO_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef) \
		--reference-dir $(ECO_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO_STAMPS)/gds: $(ECO_BUILD)/eco.def $(ECO_BUILD)/klayout.lyt FORCE
	$(call stamp,gds,$(ECO_BUILD)/eco.def $(ECO_BUILD)/klayout.lyt)

$(ECO_BUILD)/eco.gds: $(ECO_STAMPS)/gds
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	$(TIMED) klayout -zz -rd design_name=lichen_fsb -rd in_def=$(ECO_BUILD)/eco.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)" \
		-rd seal_file= -rd out_file=$(ECO_BUILD)/eco_part.gds -rd tech_file=$(ECO_BUILD)/klayout.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/gds.log
	mv $(ECO_BUILD)/eco_part.gds $@

# ECO sign-off, then the project's own checks on the ECO database
# signoff/lichen_fsb_eco.toml reads build/eco, and build/flow for the frozen
# database and the synthesized netlist.
ifneq ($(filter eco-signoff,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build/flow)
$(error make eco-signoff needs BUILD=build/flow, which signoff/lichen_fsb_eco.toml reads)
endif
endif

eco-signoff: eco-gds
	@status=0; \
	signoff run signoff/lichen_fsb_eco.toml $(SIGNOFF_ARGS) || status=1; \
	CHECK_DB=$(ECO_BUILD)/eco.odb CHECK_GDS=$(ECO_BUILD)/eco.gds CHECK_FLOORPLAN_DB=$(BUILD)/floorplan.odb \
		$(OPENROAD) scripts/check_final.tcl || status=1; \
	SCAN_BUILD=$(ECO_BUILD)/scan_shift SCAN_JOBS=$(NUM_CORES) scripts/scan_shift.sh $(ECO_BUILD)/eco.v || status=1; \
	$(MAKE) --no-print-directory eco-kept-wires || status=1; \
	exit $$status

# Nets that a stage kept keep their wire: eco/route.tcl's router against
# eco/place.tcl's database, eco/setup.tcl's router against its database
# before routing (eco_sized.odb), eco/eco.tcl against eco_setup.odb, and the clock trunk
# nets, which eco/place.tcl sends to be routed again, against their frozen
# wires (eco/kept_wires.py; report in eco_kept_wires.txt).
eco-kept-wires: $(ECO_BUILD)/eco.odb
	@for db in eco_placed eco_routed eco_sized eco_setup eco; do \
		WIRES_DB=$(ECO_BUILD)/$$db.odb WIRES_OUT=$(ECO_BUILD)/wires_$$db.txt \
			$(OPENROAD) eco/kept_wires.tcl > $(ECO_BUILD)/wires_$$db.log 2>&1 || { tail -3 $(ECO_BUILD)/wires_$$db.log; exit 1; }; \
	done
	@for db in $(BUILD)/final $(ECO_BUILD)/eco; do \
		WIRES_TRUNKS=1 WIRES_DB=$$db.odb WIRES_OUT=$(ECO_BUILD)/trunks_$$(basename $$db).txt \
			$(OPENROAD) eco/kept_wires.tcl > $(ECO_BUILD)/trunks_$$(basename $$db).log 2>&1 \
			|| { tail -3 $(ECO_BUILD)/trunks_$$(basename $$db).log; exit 1; }; \
	done
	@status=0; \
	$(PYTHON) eco/kept_wires.py $(ECO_BUILD)/wires_eco_placed.txt $(ECO_BUILD)/wires_eco_routed.txt eco/route.tcl \
		> $(ECO_BUILD)/eco_kept_wires.txt || status=1; \
	$(PYTHON) eco/kept_wires.py $(ECO_BUILD)/wires_eco_sized.txt $(ECO_BUILD)/wires_eco_setup.txt eco/setup.tcl \
		>> $(ECO_BUILD)/eco_kept_wires.txt || status=1; \
	$(PYTHON) eco/kept_wires.py $(ECO_BUILD)/wires_eco_setup.txt $(ECO_BUILD)/wires_eco.txt eco/eco.tcl \
		>> $(ECO_BUILD)/eco_kept_wires.txt || status=1; \
	$(PYTHON) eco/kept_wires.py $(ECO_BUILD)/trunks_final.txt $(ECO_BUILD)/trunks_eco.txt "clock trunks" \
		>> $(ECO_BUILD)/eco_kept_wires.txt || status=1; \
	cat $(ECO_BUILD)/eco_kept_wires.txt; exit $$status
