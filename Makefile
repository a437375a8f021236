include tools/tools.mk

THREADS ?= 8
# Every run is held to 8 threads at most.
override THREADS := $(shell t=$(THREADS); echo $$(( t > 8 ? 8 : t )))
BUILD := build/flow
STAGE := python3 scripts/stage.py
ODB_PYTHON := PYTHONPATH=flow openroad -python -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit

export FLOW_THREADS := $(THREADS)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
VIEWS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
	$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ifndef RTL
RTL := $(shell python3 scripts/design_files.py design.json)
endif
SDC := $(wildcard constraints/*.sdc)
FLOW_TCL := flow/common.tcl flow/checks.tcl flow/settings.tcl
MODES := func mbist shift

.PHONY: synth floorplan scan power-grid global-place place picture check-modes check-floorplan \
	check-flow-fails ci-flow ci-floorplan ci-early clean-flow

# SYNTHESIS
synth:
	@$(STAGE) synth --log $(BUILD)/logs/synth.log \
		--in $(RTL) $(SDC) tools/synth.tcl tools/tools.mk \
		--out $(BUILD)/synth.v \
		-- SYNTH_DIR=$(BUILD) SYNTH_THREADS=$(THREADS) SYNTH_TOP=stw SYNTH_SDC=constraints/func.sdc \
		SYNTH_FILES=\"$(RTL)\" $(SYNTH_RUN)

# FLOORPLAN
floorplan: synth
	@$(STAGE) floorplan --log $(BUILD)/logs/floorplan.log \
		--in $(BUILD)/synth.v flow/floorplan.py flow/flow_settings.py flow/floorplan.tcl $(FLOW_TCL) \
		--out $(BUILD)/floorplan.odb $(BUILD)/floorplan.def $(BUILD)/floorplan.json \
		-- $(ODB_PYTHON) flow/floorplan.py $(BUILD)/synth.v stw $(BUILD)/floorplan_plan.tcl \
		$(BUILD)/floorplan.json $(VIEWS) \&\& $(PNR_RUN) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan --log $(BUILD)/logs/scan.log \
		--in $(BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_TCL) \
		--out $(BUILD)/scan.odb \
		-- $(PNR_RUN) flow/scan_swap.tcl

power-grid: scan
	@$(STAGE) power_grid --log $(BUILD)/logs/power_grid.log \
		--in $(BUILD)/scan.odb flow/power_grid.tcl $(FLOW_TCL) \
		--out $(BUILD)/power_grid.odb \
		-- $(PNR_RUN) flow/power_grid.tcl

# PLACEMENT
global-place: power-grid
	@$(STAGE) global_place --log $(BUILD)/logs/global_place.log \
		--in $(BUILD)/power_grid.odb $(BUILD)/floorplan_plan.tcl constraints/func.sdc $(SDC) \
		flow/global_place.tcl flow/scan_chains.py $(FLOW_TCL) \
		--out $(BUILD)/global_place.odb $(BUILD)/scan_chains.tsv \
		-- $(PNR_RUN) flow/global_place.tcl \&\& \
		PYTHONPATH=flow python3 flow/scan_chains.py $(BUILD)/scan_flops.tsv $(BUILD)/scan_chains.tsv

place: global-place
	@$(STAGE) place --log $(BUILD)/logs/place.log \
		--in $(BUILD)/global_place.odb $(BUILD)/scan_chains.tsv $(SDC) flow/place.tcl $(FLOW_TCL) \
		--out $(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v \
		-- $(PNR_RUN) flow/place.tcl
	@cat $(BUILD)/reports/place_summary.rpt

picture: place
	@$(STAGE) picture --log $(BUILD)/logs/picture.log \
		--in $(BUILD)/place.def flow/picture.tcl \
		--out $(BUILD)/place.png \
		-- $(PICTURE) flow/picture.tcl

# CHECKS
check-modes: place
	@$(STAGE) check_modes --log $(BUILD)/logs/check_modes.log \
		--in $(BUILD)/place.odb $(SDC) flow/check_mode.tcl $(FLOW_TCL) \
		--out $(foreach mode,$(MODES),$(BUILD)/reports/place_$(mode)_summary.rpt) \
		-- $(foreach mode,$(MODES),FLOW_MODE=$(mode) $(PNR_RUN) flow/check_mode.tcl \&\&) true

check-floorplan: place
	$(ODB_PYTHON) scripts/check_floorplan.py --def $(BUILD)/place.def --plan $(BUILD)/floorplan.json \
		--scan-def $(BUILD)/scan.def --settings flow/settings.tcl $(VIEWS)

check-flow-fails: place
	PYTHONPATH=flow python3 tests/cases/bad_floorplan.py $(BUILD)/place.def $(BUILD)/bad_place.def
	! $(ODB_PYTHON) scripts/check_floorplan.py --def $(BUILD)/bad_place.def --plan $(BUILD)/floorplan.json \
		--scan-def $(BUILD)/scan.def --settings flow/settings.tcl $(VIEWS) > $(BUILD)/logs/bad_floorplan.log 2>&1
	grep -q "FAIL pins" $(BUILD)/logs/bad_floorplan.log
	grep -q "FAIL keepout" $(BUILD)/logs/bad_floorplan.log
	grep -q "FAIL macros" $(BUILD)/logs/bad_floorplan.log
	grep -q "FAIL tm2" $(BUILD)/logs/bad_floorplan.log
	! $(ODB_PYTHON) scripts/check_floorplan.py --def $(BUILD)/missing.def --plan $(BUILD)/floorplan.json \
		--scan-def $(BUILD)/scan.def --settings flow/settings.tcl $(VIEWS) > $(BUILD)/logs/missing_floorplan.log 2>&1
	grep -q "FAIL read" $(BUILD)/logs/missing_floorplan.log
	! FLOW_MODE=func FLOW_SDC=tests/cases/unmatched.sdc $(PNR_RUN) flow/check_mode.tcl > $(BUILD)/logs/bad_sdc.log 2>&1
	grep -q "matches nothing" $(BUILD)/logs/bad_sdc.log
	! FLOW_MODE=func FLOW_SDC=tests/cases/unconstrained.sdc $(PNR_RUN) flow/check_mode.tcl > $(BUILD)/logs/bad_constrained.log 2>&1
	grep -q "check_setup is not clean" $(BUILD)/logs/bad_constrained.log
	! $(PNR_RUN) tests/cases/bad_macro.tcl > $(BUILD)/logs/bad_macro.log 2>&1
	grep -q "illegal macro placement" $(BUILD)/logs/bad_macro.log
	! $(PNR_RUN) tests/cases/bad_supply.tcl > $(BUILD)/logs/bad_supply.log 2>&1
	grep -q "supply pins unconnected" $(BUILD)/logs/bad_supply.log
	@echo "check-flow-fails: every flow check rejects its broken input"

ci-flow: check-modes check-flow-fails picture

ci-floorplan: check-floorplan

ci-early: place
	signoff run signoff/stw.toml --early $(BUILD)/place.def

clean-flow:
	rm -rf $(BUILD)
