include tools/tools.mk

THREADS ?= 8
# Every run is held to 8 threads at most.
override THREADS := $(shell t=$(THREADS); echo $$(( t > 8 ? 8 : t )))
BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)
STAGE = python3 scripts/stage.py --stamp-dir $(BUILD)/stamps
ODB_PYTHON := PYTHONPATH=flow openroad -python -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit

# The layout depends on the thread count of synthesis and the router, so every stage runs with
# four threads whatever THREADS says, and a rebuild gives the released final.def. THREADS sets the
# sign-off, simulation and check runs.
LAYOUT_THREADS := 4
export FLOW_THREADS := $(LAYOUT_THREADS)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
VIEWS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# SPEED GRADE
# The pclk period of func and mbist, and the crossing bound, come from constraints/grades.sdc by the
# grade's name, which every stage that reads the constraints has in its command. A change of grade
# therefore rebuilds those stages.
# The released layout is built at the 150 MHz grade and signed off at both. A layout built with
# GRADE=133 is a trial.
GRADE ?= 150
export SPEED_GRADE := $(GRADE)
GRADE_ENV := SPEED_GRADE=$(GRADE)
GRADE_PERIOD := $(shell echo 'source constraints/grades.sdc; puts $$grade_period' | SPEED_GRADE=$(GRADE) tclsh 2>/dev/null)
ifeq ($(GRADE_PERIOD),)
$(error constraints/grades.sdc gives no pclk period for the speed grade $(GRADE))
endif
GRADE_SUFFIX := $(filter-out 133,$(GRADE))
GRADE_CONFIG := signoff/stw$(GRADE_SUFFIX).toml
GRADE_SIGNOFF := build/signoff/stw$(GRADE_SUFFIX)
GRADE_DESIGN := $(if $(GRADE_SUFFIX),build/grades/design$(GRADE).json,design.json)

ifndef RTL
RTL := $(shell python3 scripts/design_files.py design.json)
endif
SDC := $(wildcard constraints/*.sdc)
FLOW_TCL := flow/common.tcl flow/checks.tcl flow/settings.tcl tools/hooks.tcl
# A trial's settings, read after flow/settings.tcl, for runs in a build folder of their own
TRIAL ?=
export FLOW_TRIAL := $(TRIAL)
FLOW_TCL += $(TRIAL)
MODES := func mbist shift

.PHONY: cases check-cases ci-function signoff-grade synth floorplan scan power-grid global-place place cts route eco finish gds signoff check-power-sources \
	final-picture picture check-modes check-floorplan \
	check-flow-fails check-eco-fails ci-flow ci-equiv check-equiv-fails ci-floorplan ci-early clean-flow

# SYNTHESIS
synth:
	@$(STAGE) synth --log $(BUILD)/logs/synth.log \
		--in $(RTL) $(SDC) tools/synth.tcl tools/tools.mk \
		--out $(BUILD)/synth.v \
		-- $(GRADE_ENV) SYNTH_DIR=$(BUILD) SYNTH_THREADS=$(LAYOUT_THREADS) SYNTH_TOP=stw SYNTH_SDC=constraints/func.sdc \
		SYNTH_FILES=\"$(RTL)\" SYNTH_OPTIONS=\"$(SYNTH_OPTIONS)\" SYNTH_REGISTERS=$(SYNTH_REGISTERS) SYNTH_UNITS=$(SYNTH_UNITS) $(SYNTH_RUN)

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
		flow/global_place.tcl flow/spares.tcl flow/scan_chains.py $(FLOW_TCL) \
		--out $(BUILD)/global_place.odb $(BUILD)/scan_chains.tsv \
		-- $(GRADE_ENV) $(PNR_RUN) flow/global_place.tcl \&\& \
		PYTHONPATH=flow python3 flow/scan_chains.py $(BUILD)/scan_flops.tsv $(BUILD)/scan_chains.tsv

place: global-place
	@$(STAGE) place --log $(BUILD)/logs/place.log \
		--in $(BUILD)/global_place.odb $(BUILD)/scan_chains.tsv $(SDC) flow/place.tcl flow/share_ties.tcl $(FLOW_TCL) \
		--out $(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v \
		-- $(GRADE_ENV) $(PNR_RUN) flow/place.tcl
	@cat $(BUILD)/reports/place_summary.rpt

# CLOCK TREE
cts: place
	@$(STAGE) cts --log $(BUILD)/logs/cts.log \
		--in $(BUILD)/place.odb $(BUILD)/floorplan_plan.tcl $(SDC) flow/cts.tcl flow/clock_regions.tcl \
		flow/clock_balance.tcl flow/clock_spread.tcl flow/sram_hold.tcl flow/mode_hold.tcl $(FLOW_TCL) \
		--out $(BUILD)/cts.odb $(BUILD)/cts.def \
		-- $(GRADE_ENV) $(PNR_RUN) flow/cts.tcl \&\& \
		FLOW_MODE=shift FLOW_CORNER=slow $(PNR_RUN) flow/mode_hold.tcl \&\& \
		FLOW_MODE=shift FLOW_CORNER=fast $(PNR_RUN) flow/mode_hold.tcl \&\& \
		FLOW_MODE=func FLOW_CORNER=fast $(PNR_RUN) flow/mode_hold.tcl
	@cat $(BUILD)/reports/cts_summary.rpt

# ROUTING
route: cts
	@$(STAGE) route --log $(BUILD)/logs/route.log \
		--in $(BUILD)/cts.odb $(BUILD)/floorplan_plan.tcl $(SDC) flow/route.tcl $(FLOW_TCL) \
		--out $(BUILD)/route.odb $(BUILD)/route.def \
		-- $(GRADE_ENV) $(PNR_RUN) flow/route.tcl
	@cat $(BUILD)/reports/groute_summary.rpt $(BUILD)/reports/route_summary.rpt

# ECO
eco: route
	@$(STAGE) eco --log $(BUILD)/logs/eco.log \
		--in $(BUILD)/route.odb $(BUILD)/floorplan_plan.tcl $(SDC) flow/eco.tcl flow/eco_views.tcl $(FLOW_TCL) \
		--out $(BUILD)/eco.odb $(BUILD)/eco.def \
		-- $(GRADE_ENV) $(PNR_RUN) flow/eco.tcl
	@grep "^eco:" $(BUILD)/logs/eco.log

# FINISH
finish: eco
	@$(STAGE) finish --log $(BUILD)/logs/finish.log \
		--in $(BUILD)/eco.odb flow/finish.tcl $(FLOW_TCL) \
		--out $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v \
		-- $(PNR_RUN) flow/finish.tcl

gds: finish
	@$(STAGE) gds --log $(BUILD)/logs/gds.log \
		--in $(BUILD)/final.def flow/gds.py \
		--out $(BUILD)/final.gds \
		-- $(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final.def $(BUILD)/final.gds

# FLOW TIMING
# The final layout timed by the flow in each mode and corner, one session each, with sign-off's
# Liberty, extraction rules and corner scaling, and compared with sign-off's own timing.
TIMING_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
.PHONY: flow-timing timing-correlation

# It reads the final database as it stands and builds nothing.
flow-timing:
	@test -f $(BUILD)/final.odb || { echo "FAIL flow-timing: no $(BUILD)/final.odb"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
		FLOW_MODE=$$mode FLOW_CORNER=$$corner $(PNR_RUN) flow/timing_report.tcl \
			> $(BUILD)/logs/timing_$${mode}_$$corner.log 2>&1 || { echo "FAIL flow-timing: $$mode $$corner"; exit 1; }; \
		grep "^timing_report:" $(BUILD)/logs/timing_$${mode}_$$corner.log; \
	done; done

timing-correlation: flow-timing
	python3 scripts/timing_correlation.py --flow $(BUILD)/reports --signoff $(SIGNOFF_RUN)/timing \
		| tee $(BUILD)/reports/timing_correlation.txt

# The sign-off command at both grades on the one layout, side by side with half the threads each,
# and then the project's own checks at each grade, which read that grade's parasitics and figures.
# All always run, and the target fails if any fails.
SIGNOFF_JOBS := $(shell t=$(THREADS); echo $$(( t > 1 ? t / 2 : 1 )))

signoff: gds check-power-sources build/grades/design150.json
	@status=0; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory signoff-grade GRADE=150 > build/signoff/stw150.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-grade GRADE=133 > build/signoff/stw.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff/stw150.log build/signoff/stw.log; \
	for grade in 150 133; do \
		$(MAKE) --no-print-directory -k own-checks GRADE=$$grade CHECKS=build/checks/$$grade || status=1; \
	done; \
	exit $$status

signoff-grade: $(GRADE_DESIGN)
	signoff run -j $(SIGNOFF_JOBS) $(GRADE_CONFIG) -D layout=$(BUILD) --out $(GRADE_SIGNOFF)

# The supply pins move with the outline, and the sign-off configuration names them by place.
check-power-sources: finish
	python3 scripts/supply_sources.py $(BUILD)/final.def --check $(GRADE_CONFIG)

final-picture: finish
	@$(STAGE) final_picture --log $(BUILD)/logs/final_picture.log \
		--in $(BUILD)/final.def flow/picture.tcl \
		--out $(BUILD)/final.png \
		-- FLOW_PICTURE=final $(PICTURE) flow/picture.tcl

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
		-- $(GRADE_ENV) $(foreach mode,$(MODES),FLOW_MODE=$(mode) $(PNR_RUN) flow/check_mode.tcl \&\&) true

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
	grep -q "FAIL streets" $(BUILD)/logs/bad_floorplan.log
	grep -q "FAIL tm2" $(BUILD)/logs/bad_floorplan.log
	grep -q "FAIL outline" $(BUILD)/logs/bad_floorplan.log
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
	! $(PNR_RUN) tests/cases/bad_sram_read.tcl > $(BUILD)/logs/bad_sram_read.log 2>&1
	grep -q "u_phase0.u_macro.u_macro/A_DOUT\[0\] is 10[0-9].[0-9] um from" $(BUILD)/logs/bad_sram_read.log
	grep -q "u_phase0.u_macro.u_macro/A_DOUT\[1\] drives bad_read_buffer (sg13g2_buf_2)" $(BUILD)/logs/bad_sram_read.log
	@echo "check-flow-fails: every flow check rejects its broken input"

check-eco-fails: eco
	! $(PNR_RUN) tests/cases/bad_load.tcl > $(BUILD)/logs/bad_load.log 2>&1
	grep -q "check_limits: no pin over a limit" $(BUILD)/logs/bad_load.log
	grep -q "pins over a limit, see" $(BUILD)/logs/bad_load.log
	rm -rf $(BUILD)/eco_overload
	mkdir -p $(BUILD)/eco_overload
	cp $(BUILD)/route.odb $(BUILD)/floorplan_plan.tcl $(BUILD)/eco_overload/
	! FLOW_BUILD=$(BUILD)/eco_overload FLOW_ECO_SDC=tests/cases/eco_overload.sdc $(PNR_RUN) flow/eco.tcl \
		> $(BUILD)/logs/eco_overload.log 2>&1
	grep -q "eco: still failing after [0-9]* rounds" $(BUILD)/logs/eco_overload.log
	grep -q "^  out_eol (.* capacitance " $(BUILD)/logs/eco_overload.log
	test ! -e $(BUILD)/eco_overload/eco.odb
	rm -rf $(BUILD)/eco_hold_miss
	mkdir -p $(BUILD)/eco_hold_miss
	cp $(BUILD)/route.odb $(BUILD)/floorplan_plan.tcl $(BUILD)/eco_hold_miss/
	! FLOW_BUILD=$(BUILD)/eco_hold_miss FLOW_ECO_SDC=tests/cases/eco_hold_miss.sdc $(PNR_RUN) flow/eco.tcl \
		> $(BUILD)/logs/eco_hold_miss.log 2>&1
	grep -q "eco: still failing after [0-9]* rounds" $(BUILD)/logs/eco_hold_miss.log
	grep -q "^  hold -[0-9.]* ns in func at the fast corner" $(BUILD)/logs/eco_hold_miss.log
	test ! -e $(BUILD)/eco_hold_miss/eco.odb
	@echo "check-eco-fails: the load check rejects a routed layout with one output overloaded, and the ECO"
	@echo "check-eco-fails: stage stops unsaved on a port load or a hold time that no repair can meet"

# The cell breakdown on a layout with a cell of unknown origin, a garbled component line and a
# missing DEF
BREAKDOWN_FAILS := $(BUILD)/breakdown_fails
BREAKDOWN := python3 scripts/cell_breakdown.py --synth tests/cases/bad_breakdown.v \
	--lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
.PHONY: check-breakdown-fails

check-breakdown-fails:
	@mkdir -p $(BREAKDOWN_FAILS)
	! $(BREAKDOWN) --stage final=tests/cases/bad_breakdown.def > $(BREAKDOWN_FAILS)/unknown.log 2>&1
	grep -q "^FAIL cell_breakdown: 1 placed cells of unknown origin, first stray_buffer_3" $(BREAKDOWN_FAILS)/unknown.log
	sed 's/- stray_buffer_3/stray_buffer_3/' tests/cases/bad_breakdown.def > $(BREAKDOWN_FAILS)/garbled.def
	! $(BREAKDOWN) --stage final=$(BREAKDOWN_FAILS)/garbled.def > $(BREAKDOWN_FAILS)/garbled.log 2>&1
	grep -q "^FAIL cell_breakdown: .*unparsed line 4 of COMPONENTS" $(BREAKDOWN_FAILS)/garbled.log
	! $(BREAKDOWN) --stage final=$(BREAKDOWN_FAILS)/missing.def > $(BREAKDOWN_FAILS)/missing.log 2>&1
	grep -q "^FAIL cell_breakdown: cannot read" $(BREAKDOWN_FAILS)/missing.log
	@echo "check-breakdown-fails: the breakdown rejects an unknown cell, a garbled line and a missing DEF"

# Cells per unit on a small netlist, then on copies with a garbled instance, an unknown cell, a net
# with two drivers, a loop and a cut end, and on a missing file
UNIT_CELLS_FAILS := $(BUILD)/unit_cells_fails
UNIT_CELLS := python3 scripts/unit_cells.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: check-unit-cells-fails

check-unit-cells-fails:
	@mkdir -p $(UNIT_CELLS_FAILS)
	$(UNIT_CELLS) tests/cases/unit_cells.v > $(UNIT_CELLS_FAILS)/good.log
	grep -q "^u_line_path.u_blend  *1  *2 " $(UNIT_CELLS_FAILS)/good.log
	sed 's/^  sg13g2_inv_1 _00005_ (/  sg13g2_inv_1 _00005_/' tests/cases/unit_cells.v > $(UNIT_CELLS_FAILS)/garbled.v
	! $(UNIT_CELLS) $(UNIT_CELLS_FAILS)/garbled.v > $(UNIT_CELLS_FAILS)/garbled.log 2>&1
	grep -q "^FAIL unit_cells: .*garbled.v: line [0-9]*: expected '('" $(UNIT_CELLS_FAILS)/garbled.log
	sed 's/sg13g2_xor2_1/sg13g2_xor9_1/' tests/cases/unit_cells.v > $(UNIT_CELLS_FAILS)/unknown.v
	! $(UNIT_CELLS) $(UNIT_CELLS_FAILS)/unknown.v > $(UNIT_CELLS_FAILS)/unknown.log 2>&1
	grep -q "^FAIL unit_cells: .*instance _00004_ of unknown cell sg13g2_xor9_1" $(UNIT_CELLS_FAILS)/unknown.log
	sed 's/\.Y(_00002_),/.Y(_00001_),/' tests/cases/unit_cells.v > $(UNIT_CELLS_FAILS)/two_drivers.v
	! $(UNIT_CELLS) $(UNIT_CELLS_FAILS)/two_drivers.v > $(UNIT_CELLS_FAILS)/two_drivers.log 2>&1
	grep -q "^FAIL unit_cells: net _00001_ is driven by _00004_ and _00005_" $(UNIT_CELLS_FAILS)/two_drivers.log
	sed 's/\.A(_00001_)/.A(_00002_)/' tests/cases/unit_cells.v > $(UNIT_CELLS_FAILS)/loop.v
	! $(UNIT_CELLS) $(UNIT_CELLS_FAILS)/loop.v > $(UNIT_CELLS_FAILS)/loop.log 2>&1
	grep -q "^FAIL unit_cells: combinational loop through _00005_" $(UNIT_CELLS_FAILS)/loop.log
	head -n 20 tests/cases/unit_cells.v > $(UNIT_CELLS_FAILS)/cut.v
	! $(UNIT_CELLS) $(UNIT_CELLS_FAILS)/cut.v > $(UNIT_CELLS_FAILS)/cut.log 2>&1
	grep -q "^FAIL unit_cells: .*the netlist ends inside a statement" $(UNIT_CELLS_FAILS)/cut.log
	! $(UNIT_CELLS) $(UNIT_CELLS_FAILS)/missing.v > $(UNIT_CELLS_FAILS)/missing.log 2>&1
	grep -q "^FAIL unit_cells: cannot read" $(UNIT_CELLS_FAILS)/missing.log
	@echo "check-unit-cells-fails: the unit count reads the small netlist and rejects a garbled instance,"
	@echo "check-unit-cells-fails: an unknown cell, a net with two drivers, a loop, a cut netlist and a missing file"

# EQUIVALENCE
# The RTL against synthesis, then synthesis against the placed or final netlist, each in a folder
# of its own under the build folder
ci-equiv: place
	$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/place.v $(BUILD)/synth.v $(BUILD)/stages $(RTL)

# The bad netlist once against synthesis, and once in place of synthesis against the RTL
check-equiv-fails: place
	python3 tests/cases/bad_gate.py $(BUILD)/place.v $(BUILD)/bad_gate.v
	! $(EQUIV_RUN) $(BUILD)/equiv_bad $(BUILD)/bad_gate.v $(BUILD)/synth.v $(BUILD)/stages $(RTL) > $(BUILD)/logs/bad_equiv.log 2>&1
	grep -q "equiv: layout step differs" $(BUILD)/logs/bad_equiv.log
	! $(EQUIV_RUN) $(BUILD)/equiv_bad_rtl $(BUILD)/bad_gate.v $(BUILD)/bad_gate.v $(BUILD)/stages $(RTL) > $(BUILD)/logs/bad_equiv_rtl.log 2>&1
	grep -q "equiv: rtl step differs" $(BUILD)/logs/bad_equiv_rtl.log
	python3 tests/cases/spare_loop.py $(BUILD)/place.v $(BUILD)/spare_loop.v
	! python3 scripts/strip_spares.py $(BUILD)/spare_loop.v $(BUILD)/spare_loop_stripped.v > $(BUILD)/logs/spare_loop.log 2>&1
	grep -q "FAIL strip_spares: the scan chain through .* loops over spare flops" $(BUILD)/logs/spare_loop.log
	! python3 scripts/strip_spares.py $(BUILD)/missing.v $(BUILD)/missing_stripped.v > $(BUILD)/logs/spare_missing.log 2>&1
	grep -q "FAIL strip_spares: cannot read" $(BUILD)/logs/spare_missing.log
	@echo "check-equiv-fails: both steps of the equivalence check reject a netlist with one gate changed, and the"
	@echo "check-equiv-fails: netlist copy without the unused spare flops refuses a chain that loops and a missing netlist"

# The netlist of the own checks (CHECK_NETLIST), with the synthesis netlist beside it
CHECK_SYNTH ?= $(dir $(CHECK_NETLIST))synth.v
CHECK_STAGES ?= $(BUILD)/stages
.PHONY: check-equiv-final
check-equiv-final:
	$(EQUIV_RUN) $(BUILD)/equiv_final $(CHECK_NETLIST) $(CHECK_SYNTH) $(CHECK_STAGES) $(RTL)

ci-flow: check-modes check-flow-fails picture check-unit-cells-fails check-spares-fails check-grades-fails

ci-floorplan: check-floorplan

ci-early: place $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(BUILD)/place.def

# FUNCTION
# The testbench, coverage and mutants on the RTL, and the cases against the model.
TAPS := 6

cases:
	python3 model/generate.py --taps $(TAPS)

check-cases:
	python3 model/generate.py --taps $(TAPS) --check

# SPEED GRADES
# A grade's design file is design.json with the grade's pclk period, written into the build folder
# so that it follows every change of design.json. Its sign-off configuration must equal
# signoff/stw.toml but for the limits, the design file and the grade of each mode.
GRADES_FAILS := build/grades/fails
.PHONY: grade-design check-grades check-grades-fails

grade-design: $(GRADE_DESIGN)

build/grades/design%.json: design.json constraints/grades.sdc scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py design.json --out $@ \
		--period $$(echo 'source constraints/grades.sdc; puts $$grade_period' | SPEED_GRADE=$* tclsh)

grade_period = $(shell echo 'source constraints/grades.sdc; puts $$grade_period' | SPEED_GRADE=$(1) tclsh)
COMPARE_GRADES = python3 scripts/compare_grades.py --grade 150 --design build/grades/design150.json \
	--base-period $(call grade_period,133) --period $(call grade_period,150)

check-grades: build/grades/design150.json
	$(COMPARE_GRADES) --config signoff/stw150.toml
	signoff validate signoff/stw150.toml

# A design without pclk, a configuration with one goal changed or one mode at another grade, a grade
# that constraints/grades.sdc does not know and constraints read without a grade
check-grades-fails:
	@mkdir -p $(GRADES_FAILS)
	python3 -c "import json; d = json.load(open('design.json')); d['clocks'] = d['clocks'][1:]; \
		json.dump(d, open('$(GRADES_FAILS)/no_pclk.json', 'w'))"
	! python3 scripts/grade_design.py $(GRADES_FAILS)/no_pclk.json --period 6.667 --out $(GRADES_FAILS)/no_pclk_150.json \
		> $(GRADES_FAILS)/no_pclk.log
	grep "^FAIL grade_design: .* has 0 pclk clocks" $(GRADES_FAILS)/no_pclk.log
	test ! -e $(GRADES_FAILS)/no_pclk_150.json
	python3 scripts/change_goal.py signoff/stw150.toml --add 1000 --out $(GRADES_FAILS)/goal.toml \
		> $(GRADES_FAILS)/goal.expect
	! $(COMPARE_GRADES) --config $(GRADES_FAILS)/goal.toml > $(GRADES_FAILS)/goal.log
	grep -F "$$(cat $(GRADES_FAILS)/goal.expect)" $(GRADES_FAILS)/goal.log
	sed -e '0,/SPEED_GRADE = "150"/s//SPEED_GRADE = "133"/' signoff/stw150.toml > $(GRADES_FAILS)/mode.toml
	! cmp -s signoff/stw150.toml $(GRADES_FAILS)/mode.toml
	! $(COMPARE_GRADES) --config $(GRADES_FAILS)/mode.toml > $(GRADES_FAILS)/mode.log
	grep "^FAIL compare_grades: .*mode func does not set SPEED_GRADE = \"150\"" $(GRADES_FAILS)/mode.log
	sed -e 's/^max = 61.9$$/max = 62.0/' signoff/stw150.toml > $(GRADES_FAILS)/power.toml
	! cmp -s signoff/stw150.toml $(GRADES_FAILS)/power.toml
	! $(COMPARE_GRADES) --config $(GRADES_FAILS)/power.toml > $(GRADES_FAILS)/power.log
	grep "^FAIL compare_grades: .*power_mw goal is 62.0, not 61.9" $(GRADES_FAILS)/power.log
	sed -e 's/^max = 61.9$$/max = 55.0/' signoff/stw150.toml > $(GRADES_FAILS)/power133.toml
	! cmp -s signoff/stw150.toml $(GRADES_FAILS)/power133.toml
	! $(COMPARE_GRADES) --config $(GRADES_FAILS)/power133.toml > $(GRADES_FAILS)/power133.log
	grep "^FAIL compare_grades: .*power_mw goal is 55.0, not 61.9" $(GRADES_FAILS)/power133.log
	! $(MAKE) --no-print-directory -n synth GRADE=140 > $(GRADES_FAILS)/unknown.log 2>&1
	grep "gives no pclk period for the speed grade 140" $(GRADES_FAILS)/unknown.log
	echo 'source constraints/func.sdc' > $(GRADES_FAILS)/no_grade.tcl
	! env -u SPEED_GRADE tclsh $(GRADES_FAILS)/no_grade.tcl > $(GRADES_FAILS)/no_grade.log 2>&1
	grep "^no speed grade: set SPEED_GRADE" $(GRADES_FAILS)/no_grade.log
	! env -u SPEED_GRADE SYNTH_DIR=$(GRADES_FAILS) SYNTH_THREADS=1 SYNTH_TOP=stw SYNTH_SDC=constraints/func.sdc \
		SYNTH_FILES="$(RTL)" $(SYNTH_RUN) > $(GRADES_FAILS)/no_grade_synth.log 2>&1
	grep "constraints/func.sdc defines no clock pclk" $(GRADES_FAILS)/no_grade_synth.log
	test ! -e $(GRADES_FAILS)/synth.v
	@echo "check-grades-fails: the checks reject a design without pclk, a changed goal, a mode at another grade,"
	@echo "check-grades-fails: a power goal not scaled by the clock rate or not scaled at all,"
	@echo "check-grades-fails: an unknown grade, and constraints read without a grade, alone and in synthesis"

ci-function: check-cases check-grades $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function$(GRADE_SUFFIX) \
		-j $(THREADS)

ci-function-133:
	$(MAKE) --no-print-directory ci-function GRADE=133

# BENCH PERIODS
# Every run of the bench at both grades' periods, at the periods whose ratio to the 40 ns rclk is a
# simple fraction (40/6 and 40/5.5 ns) and at periods between, through sign-off's design and bench
# checks, two periods at a time. The failing case is release 1.3's bench at 6.667 ns, which aimed
# its ring writes with a pclk that ran at 6.668 ns.
BENCH_PERIODS := 7.5 6.667 7.273 6.25 6.5 7.0
BENCH_PERIODS_THREADS := $(shell t=$(THREADS); echo $$(( t > 1 ? t / 2 : 1 )))
BENCH_PERIODS_FAILS := build/periods_fails
BENCH_PERIODS_FAILING := 659f2d0
# The second failing case asks the aimed writes for more clearance than half a period allows.
BENCH_AIM_FAILS := build/aim_fails
.PHONY: ci-function-133 bench-periods check-bench-periods-fails

bench-periods:
	python3 scripts/bench_periods.py --config signoff/stw.toml --periods $(BENCH_PERIODS) --work build/periods \
		--jobs 2 --threads $(BENCH_PERIODS_THREADS)

check-bench-periods-fails:
	rm -rf $(BENCH_PERIODS_FAILS) && mkdir -p $(BENCH_PERIODS_FAILS)
	git archive $(BENCH_PERIODS_FAILING) | tar -x -C $(BENCH_PERIODS_FAILS)
	! (cd $(BENCH_PERIODS_FAILS) && python3 $(CURDIR)/scripts/bench_periods.py --config signoff/stw.toml \
		--periods 6.667 --work build/periods --jobs 1 --threads $(THREADS)) > build/periods_fails.log
	grep "^FAIL 6.667 ns: .* 11 of 12 runs pass" build/periods_fails.log
	grep "^     failed: run/test=disable" build/periods_fails.log
	rm -rf $(BENCH_AIM_FAILS) && mkdir -p $(BENCH_AIM_FAILS)
	git archive HEAD | tar -x -C $(BENCH_AIM_FAILS)
	sed -i 's/EDGE_CLEARANCE = 0.1;/EDGE_CLEARANCE = 3.4;/' $(BENCH_AIM_FAILS)/tb/stw_control_runs.svh
	grep -q "EDGE_CLEARANCE = 3.4;" $(BENCH_AIM_FAILS)/tb/stw_control_runs.svh
	! (cd $(BENCH_AIM_FAILS) && python3 $(CURDIR)/scripts/bench_periods.py --config signoff/stw.toml \
		--periods 6.667 --work build/periods --jobs 1 --threads $(THREADS)) > build/aim_fails.log
	grep "^     failed: run/test=disable" build/aim_fails.log
	grep -q "no write lands on it clear of pclk edges" $(BENCH_AIM_FAILS)/build/periods/6.667/signoff/bench/run.test=disable.log
	grep -q "the write lands in line cycle" $(BENCH_AIM_FAILS)/build/periods/6.667/signoff/bench/run.test=disable.log

# OWN CHECKS
# Each runs on the layout that CHECK_DEF, CHECK_NETLIST and CHECK_LAYOUT name (the final one by
# default). Run with make -k to see every result. Parasitics come from the last whole sign-off run.
CHECKS := build/checks
CHECK_DEF ?= $(BUILD)/final.def
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_LAYOUT ?= $(BUILD)/final.gds
CHECK_CHAINS ?= $(BUILD)/scan_chains.tsv
CHECK_REPORT ?= $(GRADE_SIGNOFF)/report.json
CHECK_SPEF_DIR ?= $(GRADE_SIGNOFF)/parasitics
DESIGN ?= design.json
HOLD_PREFIX ?= hold
CHECK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LEFS := $(filter %.lef,$(VIEWS))
FLOORPLAN_CHECK := $(ODB_PYTHON) scripts/check_floorplan.py --plan $(BUILD)/floorplan.json \
	--scan-def $(BUILD)/scan.def --settings flow/settings.tcl $(VIEWS)

.PHONY: own-checks own-checks-fail check-scan-shift check-reset-state check-clock-skew check-hold-share \
	check-ir-margin check-tm2-spacing check-supply-taps check-clock-slew check-spares check-spares-fails

own-checks: check-scan-shift check-reset-state check-clock-skew check-hold-share check-ir-margin \
	check-tm2-spacing check-supply-taps check-clock-slew check-equiv-final check-bist-power check-bist-energy \
	check-spares

check-scan-shift:
	SIM_THREADS=$(THREADS) python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --design $(DESIGN) \
		--chains $(CHECK_CHAINS) --simulator $(SIM_BATCH) --work $(CHECKS)/scan_shift

check-reset-state:
	SIM_THREADS=$(THREADS) python3 scripts/reset_state.py --simulator $(SIM_BATCH) --design $(DESIGN) \
		--work $(CHECKS)/reset_rtl
	SIM_THREADS=$(THREADS) python3 scripts/reset_state.py --netlist $(CHECK_NETLIST) --design $(DESIGN) \
		--simulator $(SIM_BATCH) --work $(CHECKS)/reset_netlist

check-clock-skew:
	@mkdir -p $(CHECKS)/logs
	@status=0; for corner in $(CHECK_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_DEF=$(CHECK_DEF) CHECK_LIMIT_NS=0.6 \
		$(if $(CHECK_SPEF_DIR),CHECK_SPEF=$(CHECK_SPEF_DIR)/$$corner.spef) \
		$(PNR_RUN) scripts/clock_skew.tcl > $(CHECKS)/logs/clock_skew_$$corner.log 2>&1 || status=1; \
		grep -A3 "^PASS clock_skew\|^FAIL clock_skew" $(CHECKS)/logs/clock_skew_$$corner.log \
		|| { echo "FAIL clock_skew $$corner: no result, see $(CHECKS)/logs/clock_skew_$$corner.log"; status=1; }; \
	done; exit $$status

check-hold-share:
	python3 scripts/hold_share.py --def $(CHECK_DEF) --prefix $(HOLD_PREFIX) $(LEFS)

check-ir-margin:
	python3 scripts/ir_margin.py --report $(CHECK_REPORT)

check-tm2-spacing:
	$(KLAYOUT_PYTHON) scripts/top_metal2_spacing.py --layout $(CHECK_LAYOUT) --lef $(LEFS)

# The floorplan check measures the supply taps with the rest of the floorplan. Only its supply and
# keep-out lines are judged here, because its chain trace stops at the inverter pairs that setup
# repair puts into scan paths after the clock tree.
check-supply-taps:
	@mkdir -p $(CHECKS)/logs
	@$(FLOORPLAN_CHECK) --def $(CHECK_DEF) > $(CHECKS)/logs/supply_taps.log 2>&1; \
	grep "^FAIL read\|^[A-Z]* supply:\|^[A-Z]* keepout: .* pins over it" $(CHECKS)/logs/supply_taps.log; \
	if grep -q "^PASS supply" $(CHECKS)/logs/supply_taps.log \
		&& ! grep -q "^FAIL \(read\|supply\|keepout\)" $(CHECKS)/logs/supply_taps.log; then \
		echo "PASS supply_taps: five TopMetal2 taps per rail in place, none over the keep-out, in $(CHECK_DEF)"; \
	else \
		echo "FAIL supply_taps: see $(CHECKS)/logs/supply_taps.log"; exit 1; \
	fi

# Clock-path transition in each mode and corner, on sign-off's parasitics, against the limit that
# the mode's constraints set at that corner. CHECK_SDC reads another constraint file in every mode.
CHECK_MODES ?= $(MODES)
check-clock-slew:
	@mkdir -p $(CHECKS)/logs
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		log=$(CHECKS)/logs/clock_slew_$${mode}_$$corner.log; \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_DIR)/$$corner.spef \
		$(if $(CHECK_SDC),CHECK_SDC=$(CHECK_SDC)) $(PNR_RUN) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
		grep -A5 "^PASS clock_slew\|^FAIL clock_slew" $$log \
		|| { echo "FAIL clock_slew $$corner: no result in $$mode, see $$log"; status=1; }; \
	done; done; exit $$status

# Spare cells: every group of the plan whole, none in a street or the keep-out, each in its region,
# and within reach of every register and cell. The breakdown counts the functional cells against
# the goal.
SPARE_REACH = python3 scripts/spare_reach.py --lef $(LEFS)
SPARE_BREAKDOWN = python3 scripts/cell_breakdown.py $(foreach lef,$(LEFS),--lef $(lef))
SPARE_GOAL := 35000

check-spares:
	@mkdir -p $(CHECKS)/logs
	@status=0; \
	$(SPARE_REACH) --def $(CHECK_DEF) --plan $(BUILD)/floorplan.json --list $(CHECKS)/spare_cells.tsv || status=1; \
	$(SPARE_BREAKDOWN) --synth $(BUILD)/synth.v --stage final=$(CHECK_DEF) --max-functional $(SPARE_GOAL) \
		> $(CHECKS)/logs/spare_breakdown.log 2>&1 || status=1; \
	grep "^cell_breakdown: .* functional cells\|^[A-Z]* cell_breakdown: " $(CHECKS)/logs/spare_breakdown.log \
		|| { echo "FAIL cell_breakdown: no result, see $(CHECKS)/logs/spare_breakdown.log"; status=1; }; \
	exit $$status

# Spare groups added to a small sample of the release 2.2 layout, then copies with a member
# missing, one in a street, one in the keep-out, a name and a cell outside the plan and a garbled
# line; the reach with a small bound, the sample with no spares, a missing DEF, and the breakdown
# over a small goal. None of these needs a layout build.
SPARE_FAILS ?= $(BUILD)/spare_fails
SPARE_CASE_PLAN := tests/cases/spare_floorplan.json

check-spares-fails:
	@mkdir -p $(SPARE_FAILS)
	python3 tests/cases/spare_groups.py --def tests/cases/spare_base.def --plan $(SPARE_CASE_PLAN) --lef $(LEFS) \
		--out $(SPARE_FAILS) > $(SPARE_FAILS)/cases.log
	$(SPARE_REACH) --def $(SPARE_FAILS)/full.def --plan $(SPARE_CASE_PLAN) --list $(SPARE_FAILS)/spare_cells.tsv \
		> $(SPARE_FAILS)/full.log
	test $$(grep -c "^PASS spare_reach: " $(SPARE_FAILS)/full.log) -eq 6
	test $$(wc -l < $(SPARE_FAILS)/spare_cells.tsv) -eq 421
	! $(SPARE_REACH) --def $(SPARE_FAILS)/missing.def --plan $(SPARE_CASE_PLAN) > $(SPARE_FAILS)/missing.log 2>&1
	grep -q "^FAIL spare_reach: group a02 lacks spare_a02_mux2$$" $(SPARE_FAILS)/missing.log
	! $(SPARE_REACH) --def $(SPARE_FAILS)/street.def --plan $(SPARE_CASE_PLAN) > $(SPARE_FAILS)/street.log 2>&1
	grep -q "^FAIL spare_reach: spare_b03_buf at (.*) is in the street at x 636.80 to 782.88" $(SPARE_FAILS)/street.log
	! $(SPARE_REACH) --def $(SPARE_FAILS)/keepout.def --plan $(SPARE_CASE_PLAN) > $(SPARE_FAILS)/keepout.log 2>&1
	grep -q "^FAIL spare_reach: spare_n15_tie_1 at (.*) is in the keep-out" $(SPARE_FAILS)/keepout.log
	! $(SPARE_REACH) --def $(SPARE_FAILS)/name.def --plan $(SPARE_CASE_PLAN) > $(SPARE_FAILS)/name.log 2>&1
	grep -q "^FAIL spare_reach: spare_n05_inv_2 is not a spare name of the plan" $(SPARE_FAILS)/name.log
	! $(SPARE_REACH) --def $(SPARE_FAILS)/cell.def --plan $(SPARE_CASE_PLAN) > $(SPARE_FAILS)/cell.log 2>&1
	grep -q "^FAIL spare_reach: spare_n06_buf is sg13g2_buf_2, the plan has sg13g2_buf_4" $(SPARE_FAILS)/cell.log
	! $(SPARE_REACH) --def $(SPARE_FAILS)/garbled.def --plan $(SPARE_CASE_PLAN) > $(SPARE_FAILS)/garbled.log 2>&1
	grep -q "^FAIL spare_reach: .*unparsed component at line [0-9]*: spare_r01_flop " $(SPARE_FAILS)/garbled.log
	! $(SPARE_REACH) --def $(SPARE_FAILS)/full.def --plan $(SPARE_CASE_PLAN) --bound 100 > $(SPARE_FAILS)/far.log 2>&1
	grep -q "^FAIL spare_reach: registers to the nearest spare flop: farthest [0-9.]* um (bound 100)" $(SPARE_FAILS)/far.log
	grep -q "^FAIL spare_reach: cells to the nearest full group: farthest [0-9.]* um (bound 100)" $(SPARE_FAILS)/far.log
	grep -q "^FAIL spare_reach: ring registers to the nearest ring-group flop: farthest [0-9.]* um (bound 100)" $(SPARE_FAILS)/far.log
	! $(SPARE_REACH) --def tests/cases/spare_base.def --plan $(SPARE_CASE_PLAN) > $(SPARE_FAILS)/none.log 2>&1
	grep -q "^FAIL spare_reach: no spare cells" $(SPARE_FAILS)/none.log
	! $(SPARE_REACH) --def $(SPARE_FAILS)/missing_file.def --plan $(SPARE_CASE_PLAN) > $(SPARE_FAILS)/missing_file.log 2>&1
	grep -q "^FAIL spare_reach: cannot read $(SPARE_FAILS)/missing_file.def" $(SPARE_FAILS)/missing_file.log
	sed 's/- stray_buffer_3 sg13g2_buf_1/- spare_n01_buf sg13g2_buf_4/' tests/cases/bad_breakdown.def > $(SPARE_FAILS)/over.def
	! $(BREAKDOWN) --stage final=$(SPARE_FAILS)/over.def --max-functional 2 > $(SPARE_FAILS)/over.log 2>&1
	grep -q "^  spare gates and flops  *1 " $(SPARE_FAILS)/over.log
	grep -q "^FAIL cell_breakdown: 3 functional cells (4 placed less 1 spares), at most 2" $(SPARE_FAILS)/over.log
	@echo "check-spares-fails: the spare check passes the sample with 26 groups and rejects a member missing,"
	@echo "check-spares-fails: a spare in a street and in the keep-out, a name and a cell outside the plan, a garbled"
	@echo "check-spares-fails: line, a register and a cell beyond the bound, no spares and a missing DEF; the breakdown"
	@echo "check-spares-fails: rejects functional cells over the goal"

own-checks-fail:
	@mkdir -p $(CHECKS)/logs
	python3 tests/cases/bad_netlist.py scan $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS)/bad_scan.v
	! SIM_THREADS=$(THREADS) python3 scripts/scan_shift.py --netlist $(CHECKS)/bad_scan.v \
		--chains $(CHECK_CHAINS) --simulator $(SIM_BATCH) --work $(CHECKS)/bad_scan > $(CHECKS)/logs/bad_scan.log 2>&1
	grep "FAIL scan_shift: .*chain 2: " $(CHECKS)/logs/bad_scan.log
	python3 tests/cases/bad_netlist.py reset $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS)/bad_reset.v
	! SIM_THREADS=$(THREADS) python3 scripts/reset_state.py --netlist $(CHECKS)/bad_reset.v \
		--simulator $(SIM_BATCH) --work $(CHECKS)/bad_reset > $(CHECKS)/logs/bad_reset.log 2>&1
	grep "FAIL reset_state: .*out_valid" $(CHECKS)/logs/bad_reset.log
	! $(MAKE) --no-print-directory check-clock-skew CHECK_DEF=$(BUILD)/place.def CHECK_SPEF_DIR= \
		CHECK_CORNERS=slow_1p08V_125C > $(CHECKS)/logs/bad_skew.log 2>&1
	grep "FAIL clock_skew slow_1p08V_125C: pclk skew" $(CHECKS)/logs/bad_skew.log
	! $(MAKE) --no-print-directory check-clock-skew CHECK_DEF=$(CHECKS)/missing.def \
		CHECK_CORNERS=fast_1p32V_m40C > $(CHECKS)/logs/missing_skew.log 2>&1
	grep "FAIL clock_skew fast_1p32V_m40C: cannot read" $(CHECKS)/logs/missing_skew.log
	python3 tests/cases/bad_hold_share.py $(CHECK_DEF) $(CHECKS)/bad_hold.def
	! python3 scripts/hold_share.py --def $(CHECKS)/bad_hold.def --prefix $(HOLD_PREFIX) $(LEFS) \
		> $(CHECKS)/logs/bad_hold.log 2>&1
	grep "FAIL hold_share" $(CHECKS)/logs/bad_hold.log
	! python3 scripts/ir_margin.py --report tests/cases/ir_over_limit.json > $(CHECKS)/logs/bad_ir.log 2>&1
	grep "FAIL ir_margin: VDD 1.7% x 1.25 = 2.12%" $(CHECKS)/logs/bad_ir.log
	! python3 scripts/ir_margin.py --report tests/cases/ir_not_run.json > $(CHECKS)/logs/missing_ir.log 2>&1
	grep "FAIL ir_margin: no ir result" $(CHECKS)/logs/missing_ir.log
	$(KLAYOUT_PYTHON) scripts/top_metal2_spacing.py --layout $(CHECK_LAYOUT) --lef $(LEFS) \
		--write-region $(CHECKS)/top_metal2.gds > $(CHECKS)/logs/top_metal2.log 2>&1
	$(KLAYOUT_PYTHON) tests/cases/bad_top_metal2.py $(CHECKS)/top_metal2.gds $(CHECKS)/bad_top_metal2.gds
	! $(KLAYOUT_PYTHON) scripts/top_metal2_spacing.py --layout $(CHECKS)/bad_top_metal2.gds \
		> $(CHECKS)/logs/bad_tm2.log 2>&1
	grep "FAIL tm2_spacing: 1 places" $(CHECKS)/logs/bad_tm2.log
	python3 tests/cases/bad_supply_tap.py $(CHECK_DEF) $(CHECKS)/bad_tap.def
	! $(MAKE) --no-print-directory check-supply-taps CHECK_DEF=$(CHECKS)/bad_tap.def > $(CHECKS)/logs/bad_tap.log 2>&1
	grep "FAIL supply: VDD north" $(CHECKS)/logs/bad_tap.log
	grep "FAIL keepout: 1 pins over it VDD" $(CHECKS)/logs/bad_tap.log
	grep "FAIL supply_taps" $(CHECKS)/logs/bad_tap.log
	! $(MAKE) --no-print-directory check-clock-slew CHECK_SDC=tests/cases/clock_slew_limit.sdc CHECK_MODES=func \
		CHECK_CORNERS=typ_1p20V_25C > $(CHECKS)/logs/bad_slew.log 2>&1
	grep "^  registers .* (limit 0.050) .* [1-9][0-9]* of [0-9]* pins over" $(CHECKS)/logs/bad_slew.log
	! $(MAKE) --no-print-directory check-clock-slew CHECK_SDC=tests/cases/clock_slew_none.sdc CHECK_MODES=func \
		CHECK_CORNERS=slow_1p08V_125C > $(CHECKS)/logs/unlimited_slew.log 2>&1
	grep "FAIL clock_slew slow_1p08V_125C: .* sets no clock-path transition limit on pclk" $(CHECKS)/logs/unlimited_slew.log
	! $(MAKE) --no-print-directory check-clock-slew CHECK_SPEF_DIR=$(CHECKS)/missing CHECK_MODES=shift \
		CHECK_CORNERS=fast_1p32V_m40C > $(CHECKS)/logs/missing_slew.log 2>&1
	grep "FAIL clock_slew fast_1p32V_m40C: cannot read $(CHECKS)/missing/fast_1p32V_m40C.spef" $(CHECKS)/logs/missing_slew.log
	@mkdir -p $(CHECKS)/cut_spef
	python3 tests/cases/cut_spef.py $(CHECK_SPEF_DIR)/typ_1p20V_25C.spef $(CHECKS)/cut_spef/typ_1p20V_25C.spef
	! $(MAKE) --no-print-directory check-clock-slew CHECK_SPEF_DIR=$(CHECKS)/cut_spef CHECK_MODES=func \
		CHECK_CORNERS=typ_1p20V_25C > $(CHECKS)/logs/cut_slew.log 2>&1
	grep "FAIL clock_slew typ_1p20V_25C: .* does not cover .*: 1 unannotated drivers" $(CHECKS)/logs/cut_slew.log
	@echo "own-checks-fail: every own check rejects its bad input"

# HAND-OFF
# Views of the final layout for the chip top. Parasitics and the IR map are taken from the sign-off
# run only when its report names the same final DEF, because a later stage may have changed the
# layout since. Otherwise the parasitics are extracted here, and the IR step fails.
# One layout serves every speed grade, so the mode constraints and the model constraints are
# written for each grade. The timing models are written at GRADE, the grade of the build.
HANDOFF := build/handoff
HANDOFF_GRADES ?= 150 133
HANDOFF_STAGE = $(STAGE) $(1) --stamp-dir $(HANDOFF)/stamps --log $(HANDOFF)/logs/$(1).log
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_RUN ?= $(GRADE_SIGNOFF)
SIGNOFF_MATCH = python3 scripts/signoff_layout.py $(SIGNOFF_RUN)/report.json $(BUILD)/final.def
LIBERTY_TOLERANCE_PS := 20

.PHONY: handoff handoff-layout handoff-abstract handoff-sdc handoff-timing handoff-ir check-handoff \
	check-liberty check-bist-netlist check-handoff-fails

handoff: handoff-layout handoff-abstract handoff-sdc handoff-timing handoff-ir
	@$(MAKE) --no-print-directory check-handoff

# The final views are read as files and never rebuilt from here. A stage removes its stamp while it
# runs, so a missing or older stamp means the finish or GDS stage is running or failed. The hashes
# are compared again by check-handoff, which fails if the layout changed while the views were written.
FINAL_VIEWS := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
STAMPS ?= $(BUILD)/stamps

handoff-layout:
	@for view in $(FINAL_VIEWS); do \
		test -s $$view || { echo "FAIL handoff: $$view is missing, run make gds first"; exit 1; }; \
	done
	@test -e $(STAMPS)/finish -a -e $(STAMPS)/gds -a ! $(STAMPS)/finish -nt $(STAMPS)/gds \
		-a ! $(BUILD)/final.odb -nt $(STAMPS)/finish -a ! $(BUILD)/final.gds -nt $(STAMPS)/gds \
		|| { echo "FAIL handoff: the finish or GDS stage is running or failed, run make gds first"; exit 1; }
	@mkdir -p $(HANDOFF)
	sha256sum $(FINAL_VIEWS) > $(HANDOFF)/layout.sha256
	cp $(BUILD)/final.gds $(HANDOFF)/stw.gds
	cp $(BUILD)/final.v $(HANDOFF)/stw.v
	$(SPARE_REACH) --def $(BUILD)/final.def --plan $(BUILD)/floorplan.json --list $(HANDOFF)/stw_spares.tsv

handoff-abstract: handoff-layout
	@$(call HANDOFF_STAGE,abstract) \
		--in $(BUILD)/final.odb $(BUILD)/floorplan_plan.tcl flow/handoff_abstract.tcl $(FLOW_TCL) \
		--out $(HANDOFF)/stw.lef \
		-- HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/handoff_abstract.tcl

handoff-sdc: handoff-layout
	@mkdir -p $(HANDOFF)/sdc
	@$(call HANDOFF_STAGE,sdc) \
		--in $(BUILD)/final.odb $(SDC) flow/handoff_sdc.tcl $(FLOW_TCL) \
		--out $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(MODES),$(HANDOFF)/sdc/stw_$(mode)_$(grade).sdc)) \
		-- $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(MODES),SPEED_GRADE=$(grade) HANDOFF_MODE=$(mode) \
		HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/handoff_sdc.tcl \&\&)) true

handoff-timing: handoff-layout
	@mkdir -p $(HANDOFF)/lib $(HANDOFF)/spef $(HANDOFF)/logs
	@if $(SIGNOFF_MATCH) > $(HANDOFF)/logs/signoff_layout.log 2>&1; then spef_dir=$(SIGNOFF_RUN)/parasitics; \
	else spef_dir=; echo "timing: sign-off parasitics not used, extraction instead ($$(cat $(HANDOFF)/logs/signoff_layout.log))"; fi; \
	$(call HANDOFF_STAGE,timing) \
		--in $(BUILD)/final.odb $(SDC) flow/handoff_timing.tcl flow/annotation.tcl $(FLOW_TCL) \
		$${spef_dir:+$(foreach corner,$(HANDOFF_CORNERS),$$spef_dir/$(corner).spef)} \
		--out $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/stw_$(corner).lib $(HANDOFF)/spef/stw_$(corner).spef) \
		$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/lib/stw_func_model_$(grade).sdc) \
		-- $(GRADE_ENV) $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CORNER=$(corner) HANDOFF_SPEF_DIR=$$spef_dir \
		HANDOFF_GRADES=\"$(HANDOFF_GRADES)\" HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/handoff_timing.tcl \&\&) true

handoff-ir:
	@$(SIGNOFF_MATCH) || { echo "FAIL handoff: no IR map without a whole sign-off of $(BUILD)/final.def, run make signoff first"; exit 1; }
	@ls $(SIGNOFF_RUN)/ir/*.csv > /dev/null 2>&1 || { echo "FAIL handoff: no IR results in $(SIGNOFF_RUN)/ir"; exit 1; }
	@mkdir -p $(HANDOFF)/ir
	cp $(SIGNOFF_RUN)/ir/*.csv $(HANDOFF)/ir/
	python3 scripts/ir_map.py $(HANDOFF)/ir/VDD.voltage.csv $(HANDOFF)/ir/vdd_drop.png --supply 1.2 \
		--net VDD --taps $(GRADE_CONFIG) --plan $(BUILD)/floorplan.json --scale 3
	python3 scripts/ir_map.py $(HANDOFF)/ir/VSS.voltage.csv $(HANDOFF)/ir/vss_drop.png --supply 0 \
		--net VSS --taps $(GRADE_CONFIG) --plan $(BUILD)/floorplan.json --scale 3

HANDOFF_CHECK = python3 scripts/check_handoff.py --def $(BUILD)/final.def --lef $(LEFS) --corners $(HANDOFF_CORNERS) \
	--modes $(MODES) --grades $(foreach grade,$(HANDOFF_GRADES),$(grade)=$(call grade_period,$(grade)))

check-handoff:
	$(HANDOFF_CHECK) --plan $(BUILD)/floorplan.json --dir $(HANDOFF)
	@$(MAKE) --no-print-directory check-liberty
	@$(MAKE) --no-print-directory check-bist-netlist

# Each corner's model is timed in a wrapper and compared port by port with the flat block, both on
# sign-off's SPEF and with the constraints of the grade that the model was written at.
PORT_TIMING = PORT_WORK=$(HANDOFF)/check $(PNR_RUN) scripts/port_timing.tcl

check-liberty:
	@$(SIGNOFF_MATCH) > /dev/null || { echo "FAIL liberty: no sign-off of $(BUILD)/final.def in $(SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(HANDOFF)/check $(HANDOFF)/logs
	@rm -f $(HANDOFF)/check/*
	@for corner in $(HANDOFF_CORNERS); do \
		PORT_CORNER=$$corner PORT_SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef PORT_SDC=$(HANDOFF)/lib/stw_func_model_$(GRADE).sdc \
		$(PORT_TIMING) > $(HANDOFF)/logs/block_$$corner.log 2>&1 && \
		PORT_CORNER=$$corner PORT_MODEL=$(HANDOFF)/lib/stw_$$corner.lib \
		$(PORT_TIMING) > $(HANDOFF)/logs/model_$$corner.log 2>&1 || \
		{ echo "FAIL liberty $$corner: port timing stopped, see $(HANDOFF)/logs/*_$$corner.log"; exit 1; }; \
	done
	python3 scripts/check_liberty.py --lib-dir $(HANDOFF)/lib --work $(HANDOFF)/check --corners $(HANDOFF_CORNERS) \
		--tolerance-ps $(LIBERTY_TOLERANCE_PS)

# The testbench's BIST run on the hand-off netlist, with the kit's cell and SRAM models. It is the
# released run that starts with the bist steps, followed by one BIST for each other sensor.
BIST_NETLIST = python3 scripts/bench_netlist.py --test bist_channels --expect '^bist: busy for .*' --simulator $(SIM_BATCH) \
	--design $(DESIGN) --period $(GRADE_PERIOD)

check-bist-netlist:
	SIM_THREADS=$(THREADS) $(BIST_NETLIST) --netlist $(HANDOFF)/stw.v --work $(HANDOFF)/bist

# The abstract against an earlier release's (OLD_ABSTRACT), and once against a copy of itself with
# one pin moved, which must differ
.PHONY: compare-abstract check-abstract-fails
compare-abstract:
	@test -n "$(OLD_ABSTRACT)" || { echo "FAIL compare-abstract: no OLD_ABSTRACT given"; exit 1; }
	python3 scripts/compare_abstracts.py $(OLD_ABSTRACT) $(HANDOFF)/stw.lef

check-abstract-fails:
	sed '0,/RECT /s/RECT \([0-9.]*\)/RECT 1\1/' $(HANDOFF)/stw.lef > $(HANDOFF)/moved_pin.lef
	! python3 scripts/compare_abstracts.py $(HANDOFF)/stw.lef $(HANDOFF)/moved_pin.lef
	@echo "check-abstract-fails: a moved pin makes the abstracts differ"

check-handoff-fails:
	@mkdir -p $(HANDOFF)/logs
	python3 tests/cases/bad_handoff.py $(HANDOFF) $(HANDOFF)/bad $(BUILD)/floorplan.json
	rm $(HANDOFF)/bad/sdc/stw_shift_133.sdc $(HANDOFF)/bad/sdc/stw_func_133.sdc $(HANDOFF)/bad/lib/stw_func_model_133.sdc
	cp $(HANDOFF)/sdc/stw_func_150.sdc $(HANDOFF)/bad/sdc/stw_func_133.sdc
	sed 's/^set ::SPEED_GRADE 133$$/set ::SPEED_GRADE 150/' $(HANDOFF)/lib/stw_func_model_133.sdc \
		> $(HANDOFF)/bad/lib/stw_func_model_133.sdc
	! $(HANDOFF_CHECK) --plan $(BUILD)/floorplan.json --dir $(HANDOFF)/bad > $(HANDOFF)/logs/bad_views.log 2>&1
	grep "FAIL stw.lef pins: .*out_eol on the west side, wanted east.*no pin for pclk" $(HANDOFF)/logs/bad_views.log
	grep "FAIL stw.lef supply: VSS off TopMetal2" $(HANDOFF)/logs/bad_views.log
	grep "FAIL stw.lef antenna: sensor_pixel\[0\] has no ANTENNAGATEAREA" $(HANDOFF)/logs/bad_views.log
	grep "FAIL stw.lef obstructions: Metal3 over the keep-out" $(HANDOFF)/logs/bad_views.log
	grep "FAIL lib/stw_typ_1p20V_25C.lib ports: .*no pin for out_eol" $(HANDOFF)/logs/bad_views.log
	grep "FAIL spef/stw_fast_1p32V_m40C.spef: empty" $(HANDOFF)/logs/bad_views.log
	grep "FAIL ir/vdd_drop.png: missing" $(HANDOFF)/logs/bad_views.log
	grep "FAIL layout.sha256: .*final.odb changed" $(HANDOFF)/logs/bad_views.log
	grep "FAIL sdc/stw_shift_133.sdc: missing" $(HANDOFF)/logs/bad_views.log
	grep "FAIL sdc/stw_func_133.sdc grade: pclk period 6.667 ns, grade 133 wants 7.5 ns" $(HANDOFF)/logs/bad_views.log
	grep "FAIL lib/stw_func_model_133.sdc grade: sets speed grade 150, not 133" $(HANDOFF)/logs/bad_views.log
	! $(HANDOFF_CHECK) --plan $(HANDOFF)/bad/floorplan.json --dir $(HANDOFF) > $(HANDOFF)/logs/bad_keepout.log 2>&1
	grep "FAIL final.def keep-out: [1-9][0-9]* shapes below TopMetal1" $(HANDOFF)/logs/bad_keepout.log
	PORT_CORNER=slow_1p08V_125C PORT_MODEL=$(HANDOFF)/bad/lib/stw_slow_1p08V_125C.lib PORT_WORK=$(HANDOFF)/bad/check \
		$(PNR_RUN) scripts/port_timing.tcl > $(HANDOFF)/logs/bad_model.log 2>&1
	! python3 scripts/check_liberty.py --lib-dir $(HANDOFF)/bad/lib --work $(HANDOFF)/bad/check \
		--corners slow_1p08V_125C --tolerance-ps $(LIBERTY_TOLERANCE_PS) > $(HANDOFF)/logs/bad_liberty.log 2>&1
	grep "FAIL liberty slow_1p08V_125C: sensor_valid\[1\] hold: model" $(HANDOFF)/logs/bad_liberty.log
	! SIM_THREADS=$(THREADS) $(BIST_NETLIST) --netlist $(HANDOFF)/bad/stw.v --work $(HANDOFF)/bad/bist \
		> $(HANDOFF)/logs/bad_bist.log 2>&1
	grep "FAIL bench_netlist: bist_channels on .*read of 0x0009" $(HANDOFF)/logs/bad_bist.log
	! HANDOFF_CORNER=slow_1p08V_125C HANDOFF_SPEF_DIR=$(HANDOFF)/bad/cut HANDOFF_DIR=$(HANDOFF)/bad/session \
		$(PNR_RUN) flow/handoff_timing.tcl > $(HANDOFF)/logs/bad_parasitics.log 2>&1
	grep "parasitics do not cover the final database" $(HANDOFF)/logs/bad_parasitics.log
	! $(MAKE) --no-print-directory handoff-ir SIGNOFF_RUN=$(HANDOFF)/bad/signoff > $(HANDOFF)/logs/bad_ir.log 2>&1
	grep "FAIL handoff: no IR map without a whole sign-off" $(HANDOFF)/logs/bad_ir.log
	! $(MAKE) --no-print-directory handoff-layout BUILD=$(HANDOFF)/bad/flow HANDOFF=$(HANDOFF)/bad/session \
		> $(HANDOFF)/logs/bad_stamps.log 2>&1
	grep "FAIL handoff: the finish or GDS stage is running or failed" $(HANDOFF)/logs/bad_stamps.log
	@echo "check-handoff-fails: the checks reject broken views, a grade's SDC missing or of another grade, a shifted"
	@echo "check-handoff-fails: model arc, a BIST fault, cut parasitics, a running stage and a missing sign-off"

clean-flow:
	rm -rf $(BUILD)

# BIST POWER
# Static drop of the BIST run at 1.25 times its power on each rail, over the whole run and each
# group, beside the virus figures of the sign-off run. The activity comes from the RTL, and
# CHECK_DEF must be the layout that CHECK_REPORT signed, with CHECK_SPEF_DIR its parasitics.
BIST_THREADS := $(shell t=$(THREADS); echo $$(( t > 4 ? 4 : t )))
BIST_POWER = SIM_THREADS=$(BIST_THREADS) python3 scripts/bist_power.py --simulator $(SIM_BATCH) --design $(DESIGN) \
	--pnr "$(PNR_RUN)" --threads $(BIST_THREADS) --spef $(CHECK_SPEF_DIR)/typ_1p20V_25C.spef --period $(GRADE_PERIOD)
BIST_ENERGY = python3 scripts/bist_energy.py --def $(CHECK_DEF) --period $(GRADE_PERIOD) \
	$(foreach macro,$(MACROS),--liberty $(macro)=$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: check-bist-power check-bist-energy check-bist-power-fails

check-bist-power:
	$(BIST_POWER) --def $(CHECK_DEF) --report $(CHECK_REPORT) --work $(CHECKS)/bist_power

# Macro power from the pin states that check-bist-power counted, an estimate from the Liberty
check-bist-energy: check-bist-power
	$(BIST_ENERGY) $(CHECKS)/bist_power/bist/stw_tb.log --slots 0,1,2,3,4
	$(BIST_ENERGY) $(CHECKS)/bist_power/virus/stw_tb.log --slots 0

check-bist-power-fails:
	@mkdir -p $(CHECKS)/logs
	python3 tests/cases/bist_bad_inputs.py $(CHECK_DEF) $(CHECK_REPORT) $(CHECKS)/bist_bad
	! $(BIST_POWER) --def $(CHECKS)/bist_bad/thin_grid.def --report $(CHECKS)/bist_bad/thin_grid.json \
		--work $(CHECKS)/bist_bad/thin_grid > $(CHECKS)/logs/bad_bist_grid.log 2>&1
	grep "FAIL bist_power: static drop at 1.25 x BIST power, worst" $(CHECKS)/logs/bad_bist_grid.log
	! $(BIST_POWER) --def $(CHECK_DEF) --report $(CHECKS)/bist_bad/no_ir.json \
		--work $(CHECKS)/bist_bad/no_ir > $(CHECKS)/logs/bad_bist_report.log 2>&1
	grep "FAIL bist_power: no virus drop per rail" $(CHECKS)/logs/bad_bist_report.log
	! $(BIST_POWER) --def $(CHECK_DEF) --report $(CHECKS)/missing.json \
		--work $(CHECKS)/bist_bad/missing > $(CHECKS)/logs/missing_bist_power.log 2>&1
	grep "FAIL bist_power: missing $(CHECKS)/missing.json" $(CHECKS)/logs/missing_bist_power.log
	! $(BIST_ENERGY) tests/cases/bist_counts_bad.log > $(CHECKS)/logs/bad_bist_energy.log 2>&1
	grep "FAIL bist_energy: .*states do not add up" $(CHECKS)/logs/bad_bist_energy.log
	! $(BIST_ENERGY) $(CHECKS)/bist_bad/missing.log > $(CHECKS)/logs/missing_bist_energy.log 2>&1
	grep "FAIL bist_energy: .*missing.log" $(CHECKS)/logs/missing_bist_energy.log
	@echo "check-bist-power-fails: the checks reject a thin grid, a report without IR, missing inputs and bad counts"

# EXTRA DRC RULES
# The kit's extra rules are left out of the sign-off configuration, as at a release of over 10,000
# cells, because they run for most of an hour. This variant of the configuration turns them on for
# the drc check alone.
DRC_EXTRA := build/drc_extra
.PHONY: drc-extra

drc-extra: gds $(GRADE_DESIGN)
	@mkdir -p $(DRC_EXTRA)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(GRADE_CONFIG) > $(DRC_EXTRA)/stw_extra.toml
	grep -q "^extra_rules = true$$" $(DRC_EXTRA)/stw_extra.toml
	signoff run $(DRC_EXTRA)/stw_extra.toml -D layout=$(BUILD) --only drc -j $(THREADS) --out build/signoff/extra

# The kit's density rules are not in the sign-off configuration either. The block has filler cells
# but no metal fill, so its minimum densities are met only once the chip is filled. This variant
# turns the rules on for the drc check alone.
DRC_DENSITY := build/drc_density
.PHONY: drc-density

drc-density: gds $(GRADE_DESIGN)
	@mkdir -p $(DRC_DENSITY)
	sed -e '/^\[decks\]$$/a density = true' $(GRADE_CONFIG) > $(DRC_DENSITY)/stw_density.toml
	grep -q "^density = true$$" $(DRC_DENSITY)/stw_density.toml
	signoff run $(DRC_DENSITY)/stw_density.toml -D layout=$(BUILD) --only drc -j $(THREADS) --out build/signoff/density

# FUNCTIONAL ECO
# A functional change made as an ECO on the routed release database of BUILD. The change is a
# patch of the RTL, model and testbench under eco/ (ECO_PATCH), applied to a copy, and it is signed
# off with its own configuration (ECO_CONFIG), copied from eco/stw_eco.toml. Every result goes to
# the ECO build folder. The release database is read as files and never rebuilt from here.
ECO ?= build/eco
ECO_PATCH ?=
ECO_NAME ?= $(basename $(notdir $(ECO_PATCH)))
ECO_CONFIG ?= signoff/stw_$(ECO_NAME).toml
ECO_SYNTH_SDC ?= constraints/func.sdc
ECO_CASES ?=
ECO_EXPECT ?= $(wildcard eco/$(ECO_NAME).expect)
ECO_DESIGN := $(ECO)/design
ECO_FLOW := $(ECO)/flow
ECO_CHECKS := $(ECO)/checks
ECO_STAGE = $(STAGE) $(1) --stamp-dir $(ECO)/stamps --log $(ECO)/logs/$(1).log
ECO_RTL_FILES = $$(python3 scripts/design_files.py $(ECO_DESIGN)/design.json)
ECO_PNR = FLOW_BUILD=$(ECO_FLOW) $(PNR_RUN)
ECO_SIGNOFF ?= build/signoff/stw_$(ECO_NAME)
ECO_START := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/synth.v \
	$(BUILD)/floorplan_plan.tcl $(BUILD)/floorplan.json $(BUILD)/scan.def $(BUILD)/scan_chains.tsv

.PHONY: eco-given eco-config eco-start eco-design eco-cases eco-function eco-synth eco-patch eco-frozen eco-apply eco-route \
	eco-repair eco-finish eco-gds eco-signoff eco-own-checks eco-handoff eco-picture

eco-given:
	@test -z "$(GRADE_SUFFIX)" || { echo "FAIL eco: eco/stw_eco.toml signs off the 133 grade only, not GRADE=$(GRADE)"; exit 1; }
	@test -n "$(ECO_PATCH)" || { echo "FAIL eco: no change given, run make $(or $(filter eco-%,$(MAKECMDGOALS)),eco-gds) ECO_PATCH=eco/NAME.patch"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "FAIL eco: $(ECO_PATCH) is missing"; exit 1; }

eco-config: eco-given
	@test -f "$(ECO_CONFIG)" || { echo "FAIL eco: no sign-off configuration $(ECO_CONFIG), copy eco/stw_eco.toml there"; exit 1; }

# A missing or older stamp means that the finish or GDS stage of the release build is running or
# failed.
eco-start:
	@for file in $(ECO_START); do \
		test -s $$file || { echo "FAIL eco: $$file is missing, build the release database with make gds first"; exit 1; }; \
	done
	@test -e $(BUILD)/stamps/finish -a -e $(BUILD)/stamps/gds -a ! $(BUILD)/stamps/finish -nt $(BUILD)/stamps/gds \
		|| { echo "FAIL eco: the finish or GDS stage of $(BUILD) is running or failed"; exit 1; }

eco-design: eco-given
	@$(call ECO_STAGE,design) \
		--in $(ECO_PATCH) $(RTL) design.json $(wildcard tb/* model/*.py) scripts/eco_design.py \
		--out $(ECO_DESIGN)/design.json \
		-- python3 scripts/eco_design.py --patch $(ECO_PATCH) --out $(ECO_DESIGN)

# The change's cases are committed under tests/cases, and are checked against the patched model
# (every case, or those of ECO_CASES).
eco-cases: eco-design
	cd $(ECO_DESIGN) && rm -rf tests && mkdir -p tests && cp -r $(CURDIR)/tests/cases tests/ && \
		python3 model/generate.py --taps $(TAPS) $(if $(ECO_CASES),--only $(ECO_CASES)) --check

# The patched design passes the function checks, with mutants drawn from the patched RTL.
eco-function: eco-config eco-cases
	signoff run $(ECO_CONFIG) -D eco=$(ECO) -D release=$(BUILD) --only lock,design,bench,coverage,mutants \
		--out $(ECO_SIGNOFF)_function -j $(THREADS)

eco-synth: eco-design
	@$(call ECO_STAGE,synth) \
		--in $(ECO_DESIGN)/design.json $(ECO_PATCH) $(RTL) $(SDC) $(ECO_SYNTH_SDC) tools/synth.tcl tools/tools.mk \
		--out $(ECO)/synth.v \
		-- $(GRADE_ENV) SYNTH_DIR=$(ECO) SYNTH_THREADS=$(THREADS) SYNTH_TOP=stw SYNTH_SDC=$(ECO_SYNTH_SDC) \
		SYNTH_FILES=\"$(ECO_RTL_FILES)\" $(SYNTH_RUN)

# The netlist comparison finds the changed registers and their cones, and the patch is written
# for the layout scripts.
eco-patch: eco-synth eco-start
	@$(call ECO_STAGE,patch) \
		--in $(ECO)/synth.v $(BUILD)/final.v scripts/eco_netlist.py scripts/eco_tcl.py \
		--out $(ECO)/patch.json $(ECO_FLOW)/patch.tcl \
		-- mkdir -p $(ECO_FLOW) \&\& python3 scripts/eco_netlist.py --old $(BUILD)/final.v --new $(ECO)/synth.v \
		--out $(ECO)/patch.json \&\& python3 scripts/eco_tcl.py $(ECO)/patch.json $(ECO_FLOW)/patch.tcl

# The swept gates and added flops of the patch, written into the ECO's configuration for commit
eco-frozen: eco-config eco-patch
	python3 scripts/eco_frozen.py --patch $(ECO)/patch.json --config $(ECO_CONFIG) --write

# The patched database is kept only once its netlist is proved equal to the new synthesis.
eco-apply: eco-patch
	@$(call ECO_STAGE,apply) \
		--in $(ECO_START) $(ECO_FLOW)/patch.tcl $(ECO)/synth.v flow/eco_apply.tcl $(FLOW_TCL) tools/equiv.sh \
		--out $(ECO_FLOW)/eco_placed.odb $(ECO_FLOW)/eco_placed.v $(ECO_FLOW)/scan_chains.tsv $(ECO_FLOW)/eco_touched.tcl \
		$(ECO_FLOW)/start_cells.txt \
		-- rm -f $(ECO_FLOW)/eco_placed.odb \&\& cp $(BUILD)/final.odb $(ECO_FLOW)/start.odb \&\& \
		cp $(BUILD)/scan_chains.tsv $(ECO_FLOW)/start_chains.tsv \&\& \
		cp $(BUILD)/floorplan_plan.tcl $(BUILD)/floorplan.json $(BUILD)/scan.def $(ECO_FLOW)/ \&\& \
		$(GRADE_ENV) $(ECO_PNR) flow/eco_apply.tcl \&\& \
		$(EQUIV_RUN) $(ECO)/equiv_placed $(ECO_FLOW)/eco_applied.v $(ECO)/synth.v $(ECO)/stages $(ECO_RTL_FILES) \&\& \
		mv $(ECO_FLOW)/eco_applied.odb $(ECO_FLOW)/eco_placed.odb \&\& \
		mv $(ECO_FLOW)/eco_applied.def $(ECO_FLOW)/eco_placed.def \&\& \
		mv $(ECO_FLOW)/eco_applied.v $(ECO_FLOW)/eco_placed.v

eco-route: eco-apply
	@$(call ECO_STAGE,route) \
		--in $(ECO_FLOW)/eco_placed.odb $(ECO_FLOW)/eco_touched.tcl $(ECO_FLOW)/start_cells.txt $(SDC) \
		flow/eco_route.tcl flow/eco_views.tcl $(FLOW_TCL) \
		--out $(ECO_FLOW)/route.odb $(ECO_FLOW)/route.def \
		-- $(GRADE_ENV) $(ECO_PNR) flow/eco_route.tcl

# The release's own ECO stage, with the start cells held, then finish and GDS, on the ECO build folder
eco-repair: eco-route
	@$(call ECO_STAGE,repair) \
		--in $(ECO_FLOW)/route.odb $(ECO_FLOW)/start_cells.txt $(SDC) flow/eco_repair.tcl flow/eco.tcl \
		flow/eco_views.tcl $(FLOW_TCL) \
		--out $(ECO_FLOW)/eco.odb $(ECO_FLOW)/eco.def \
		-- $(GRADE_ENV) $(ECO_PNR) flow/eco_repair.tcl
	@grep "^eco:" $(ECO)/logs/repair.log

eco-finish: eco-repair
	@$(call ECO_STAGE,finish) \
		--in $(ECO_FLOW)/eco.odb flow/finish.tcl $(FLOW_TCL) \
		--out $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v \
		-- $(ECO_PNR) flow/finish.tcl

eco-gds: eco-finish
	@$(call ECO_STAGE,gds) \
		--in $(ECO_FLOW)/final.def flow/gds.py \
		--out $(ECO_FLOW)/final.gds \
		-- $(KLAYOUT_PYTHON) flow/gds.py $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds

# Sign-off of the ECO layout, every project check on it, and the released testbench on its
# netlist, with the differences that eco/NAME.expect lists. All three always run, and the target
# fails if any fails.
ECO_CHECK_VARS = BUILD=$(ECO_FLOW) CHECKS=$(ECO_CHECKS) CHECK_REPORT=$(ECO_SIGNOFF)/report.json \
	CHECK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics CHECK_SYNTH=$(ECO)/synth.v CHECK_STAGES=$(ECO)/stages \
	DESIGN=$(ECO_DESIGN)/design.json RTL="$(ECO_RTL_FILES)"

eco-signoff: eco-config eco-gds
	@python3 scripts/supply_sources.py $(ECO_FLOW)/final.def --check $(ECO_CONFIG)
	@python3 scripts/eco_frozen.py --patch $(ECO)/patch.json --config $(ECO_CONFIG)
	@status=0; \
	signoff run -j $(THREADS) $(ECO_CONFIG) -D eco=$(ECO) -D release=$(BUILD) --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	$(MAKE) --no-print-directory check-released-runs RELEASED_NETLIST=$(ECO_FLOW)/final.v \
		RELEASED_WORK=$(ECO_CHECKS)/released_runs RELEASED_EXPECT=$(ECO_EXPECT) || status=1; \
	exit $$status

eco-own-checks: eco-given
	@$(MAKE) --no-print-directory -k own-checks $(ECO_CHECK_VARS)

# Every view of the ECO layout, with the checks of the release hand-off
eco-handoff: eco-given
	@$(MAKE) --no-print-directory handoff $(ECO_CHECK_VARS) HANDOFF=$(ECO)/handoff SIGNOFF_RUN=$(ECO_SIGNOFF) \
		STAMPS=$(ECO)/stamps

# The ECO layout with its added cells marked, and the cell counts against the start
eco-picture: eco-finish
	@$(call ECO_STAGE,picture) \
		--in $(BUILD)/final.def $(ECO_FLOW)/final.def scripts/eco_cells.py flow/eco_picture.tcl \
		--out $(ECO_FLOW)/eco_added.png \
		-- python3 scripts/eco_cells.py --start $(BUILD)/final.def --final $(ECO_FLOW)/final.def \
		--added $(ECO_FLOW)/eco_added.txt \&\& \
		FLOW_BUILD=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/eco_picture.tcl

# The ECO scripts on bad inputs, made from the release database of BUILD, with no patch given. The
# netlist comparison finds nothing to patch in the release's own synthesis, finds a difference that
# random patterns miss, and stops on an unknown cell, an undriven net, a loop and an undecided
# proof. The layout scripts refuse a patch that removes a register, an exception list that differs
# from the patch, and a patch whose new cell drives nothing.
ECO_FAILS := $(ECO)/fails
.PHONY: check-eco-patch-fails

check-eco-patch-fails: eco-start
	@mkdir -p $(ECO_FAILS)
	python3 scripts/eco_netlist.py --old $(BUILD)/final.v --new $(BUILD)/synth.v --out $(ECO_FAILS)/release.json \
		| tee $(ECO_FAILS)/release.log
	grep -q "^eco_netlist: 0 changed endpoints (none), 0 added and 0 removed registers, 0 cells added" $(ECO_FAILS)/release.log
	for kind in rare unknown undriven loop; do \
		python3 tests/cases/eco_bad_patch.py $$kind $(BUILD)/synth.v $(ECO_FAILS)/$$kind.v || exit 1; \
	done
	python3 scripts/eco_netlist.py --old $(BUILD)/final.v --new $(ECO_FAILS)/rare.v --out $(ECO_FAILS)/rare.json \
		| tee $(ECO_FAILS)/rare.log
	grep -q "^eco_netlist: 1 changed endpoints (1 D)" $(ECO_FAILS)/rare.log
	for kind in unknown undriven loop; do \
		! python3 scripts/eco_netlist.py --old $(BUILD)/final.v --new $(ECO_FAILS)/$$kind.v \
			--out $(ECO_FAILS)/$$kind.json > $(ECO_FAILS)/$$kind.log 2>&1 || exit 1; \
		grep -q "^FAIL eco_netlist" $(ECO_FAILS)/$$kind.log || exit 1; \
		test ! -e $(ECO_FAILS)/$$kind.json || exit 1; \
	done
	! python3 scripts/eco_netlist.py --old $(BUILD)/final.v --new $(ECO_FAILS)/rare.v --out $(ECO_FAILS)/undecided.json \
		--solver tests/cases/solver_unknown.sh > $(ECO_FAILS)/undecided.log 2>&1
	grep -q "^FAIL eco_netlist" $(ECO_FAILS)/undecided.log
	python3 -c "import json; p = json.load(open('$(ECO_FAILS)/rare.json')); \
		p['removed_registers'] = ['\\\\u_regs.enable\$$_DFFE_PP0P_ ']; json.dump(p, open('$(ECO_FAILS)/removes.json', 'w'))"
	! python3 scripts/eco_tcl.py $(ECO_FAILS)/removes.json $(ECO_FAILS)/removes.tcl > $(ECO_FAILS)/removes.log 2>&1
	grep -q "^FAIL eco_tcl: the patch removes registers" $(ECO_FAILS)/removes.log
	cp eco/stw_eco.toml $(ECO_FAILS)/frozen.toml
	python3 scripts/eco_frozen.py --patch tests/cases/eco_frozen.json --config $(ECO_FAILS)/frozen.toml --write
	python3 scripts/eco_frozen.py --patch tests/cases/eco_frozen.json --config $(ECO_FAILS)/frozen.toml
	signoff validate $(ECO_FAILS)/frozen.toml
	sed -e '0,/^  "/{/^  "/d}' $(ECO_FAILS)/frozen.toml > $(ECO_FAILS)/short_except.toml
	! python3 scripts/eco_frozen.py --patch tests/cases/eco_frozen.json --config $(ECO_FAILS)/short_except.toml \
		> $(ECO_FAILS)/short_except.log 2>&1
	grep -q "^FAIL eco_frozen: the exceptions" $(ECO_FAILS)/short_except.log
	rm -rf $(ECO_FAILS)/flow && mkdir -p $(ECO_FAILS)/flow
	cp $(BUILD)/final.odb $(ECO_FAILS)/flow/start.odb
	cp $(BUILD)/scan_chains.tsv $(ECO_FAILS)/flow/start_chains.tsv
	cp $(BUILD)/floorplan_plan.tcl $(ECO_FAILS)/flow/
	python3 tests/cases/eco_dead_cell.py $(BUILD)/final.v $(ECO_FAILS)/dead_cell.json
	python3 scripts/eco_tcl.py $(ECO_FAILS)/dead_cell.json $(ECO_FAILS)/flow/patch.tcl
	! FLOW_BUILD=$(ECO_FAILS)/flow $(PNR_RUN) flow/eco_apply.tcl > $(ECO_FAILS)/dead_cell.log 2>&1
	grep -q "net eco_net_2 drives nothing" $(ECO_FAILS)/dead_cell.log
	test ! -e $(ECO_FAILS)/flow/eco_applied.odb
	@echo "check-eco-patch-fails: the ECO scripts reject every bad input and find the hidden difference"

# RELEASED RUNS
# Every run of the testbench on a final netlist, each one simulator thread. Every run must pass,
# but for the differences that RELEASED_EXPECT lists (lines of TEST=VERDICT), which an ECO gives.
RELEASED_NETLIST ?= $(BUILD)/final.v
RELEASED_WORK ?= $(CHECKS)/released_runs
RELEASED_EXPECT ?=
RELEASED_FAILS := $(CHECKS)/released_fails
RELEASED_RUNS = SIM_THREADS=1 python3 scripts/released_runs.py --design design.json --simulator $(SIM_BATCH) \
	--jobs $(THREADS) --period $(GRADE_PERIOD)
.PHONY: check-released-runs check-released-runs-fails

check-released-runs:
	$(RELEASED_RUNS) --netlist $(RELEASED_NETLIST) --work $(RELEASED_WORK) $(if $(RELEASED_EXPECT),--expect-file $(RELEASED_EXPECT))

# A netlist whose first buffered output port is inverted fails the normal run, and a listed
# difference that the netlist does not show fails too.
check-released-runs-fails:
	@mkdir -p $(RELEASED_FAILS)/logs
	python3 tests/cases/bad_gate.py $(RELEASED_NETLIST) $(RELEASED_FAILS)/bad_gate.v
	! $(RELEASED_RUNS) --netlist $(RELEASED_FAILS)/bad_gate.v --work $(RELEASED_FAILS)/bad_gate --only normal \
		> $(RELEASED_FAILS)/logs/bad_gate.log 2>&1
	grep "^  +test=normal: BENCH FAIL" $(RELEASED_FAILS)/logs/bad_gate.log
	grep "FAIL released_runs: 1 of 1 runs differ" $(RELEASED_FAILS)/logs/bad_gate.log
	! $(RELEASED_RUNS) --netlist $(RELEASED_NETLIST) --work $(RELEASED_FAILS)/listed --only ring \
		--expect "ring=BENCH FAIL ring: 1 mismatches" > $(RELEASED_FAILS)/logs/listed.log 2>&1
	grep "^  +test=ring: BENCH PASS (expected BENCH FAIL" $(RELEASED_FAILS)/logs/listed.log
	grep "FAIL released_runs: 1 of 1 runs differ" $(RELEASED_FAILS)/logs/listed.log
	@echo "check-released-runs-fails: the check rejects an inverted output port and a listed difference that is not there"

# SPEED STUDY
# The layout under BUILD timed at faster pclk periods with the parasitics of its sign-off run, in
# func and mbist, setup at the slow corner and hold at the fast one. The period of the grade is the
# control, which must meet sign-off's figures. The layout is read as it stands and nothing is built.
SPEED ?= build/speed
SPEED_SIGNOFF ?= $(SIGNOFF_RUN)
SPEED_SPEF_DIR ?= $(SPEED_SIGNOFF)/parasitics
SPEED_PERIODS ?= 7.5 6.667 6.25
SPEED_CONTROL ?= $(GRADE_PERIOD)
SPEED_MODES := func mbist
SPEED_CORNERS := slow_1p08V_125C fast_1p32V_m40C
.PHONY: speed-study

speed-study:
	@for file in $(BUILD)/final.def $(BUILD)/final.v $(SPEED_SIGNOFF)/report.json \
		$(foreach corner,$(SPEED_CORNERS),$(SPEED_SPEF_DIR)/$(corner).spef); do \
		test -s $$file || { echo "FAIL speed-study: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(SPEED)/logs
	@rm -f $(SPEED)/*.tsv $(SPEED)/*.rpt $(SPEED)/summary.txt
	@for mode in $(SPEED_MODES); do for corner in $(SPEED_CORNERS); do \
		FLOW_BUILD=$(SPEED) SPEED_WORK=$(SPEED) SPEED_MODE=$$mode SPEED_CORNER=$$corner \
		SPEED_PERIODS="$(SPEED_PERIODS)" SPEED_LAYOUT=$(BUILD)/final.def SPEED_SPEF=$(SPEED_SPEF_DIR)/$$corner.spef \
		openroad -exit scripts/speed_study.tcl > $(SPEED)/logs/$${mode}_$$corner.log 2>&1 \
		|| { echo "FAIL speed-study: $$mode $$corner stopped, see $(SPEED)/logs/$${mode}_$$corner.log"; exit 1; }; \
		grep "^speed_study:" $(SPEED)/logs/$${mode}_$$corner.log; \
	done; done
	python3 scripts/speed_study.py --work $(SPEED) --netlist $(BUILD)/final.v --layout $(BUILD)/final.def \
		--signoff $(SPEED_SIGNOFF)/report.json --modes $(SPEED_MODES) --periods $(SPEED_PERIODS) --control $(SPEED_CONTROL)

# The worst path of every class in func at the slow corner and the control period, after
# speed-study and with its reads, written out in full
.PHONY: speed-paths

speed-paths:
	@test -s $(SPEED)/worst_paths.tsv || { echo "FAIL speed-paths: no $(SPEED)/worst_paths.tsv, run make speed-study first"; exit 1; }
	awk -F '\t' '$$1 == "func" && $$2 == "max" && $$3 == "$(SPEED_CONTROL)" { print $$4 "\t" $$5 "\t" $$6 "\t" $$7 }' \
		$(SPEED)/worst_paths.tsv > $(SPEED)/class_list.tsv
	@test -s $(SPEED)/class_list.tsv || { echo "FAIL speed-paths: no path at $(SPEED_CONTROL) ns in $(SPEED)/worst_paths.tsv"; exit 1; }
	FLOW_BUILD=$(SPEED) SPEED_MODE=func SPEED_CORNER=slow_1p08V_125C SPEED_LAYOUT=$(BUILD)/final.def \
		SPEED_SPEF=$(SPEED_SPEF_DIR)/slow_1p08V_125C.spef PATHS_LIST=$(SPEED)/class_list.tsv \
		PATHS_OUT=$(SPEED)/class_paths.rpt openroad -exit scripts/class_paths.tcl > $(SPEED)/logs/class_paths.log 2>&1
	@grep "^class_paths:" $(SPEED)/logs/class_paths.log

# METAL-ONLY ECO
# A change made from the spare cells of the routed release database of BUILD, with no cell added,
# moved or removed. METAL_PATCH is the spare patch, a table of instance pins and their nets under
# eco/, and METAL_RTL the RTL change that it stands for, applied to a copy and synthesized with the
# release's own synthesis target. Results go to the stage's folder METAL, and sign-off to its own.
METAL ?= build/metal
METAL_PATCH ?=
METAL_RTL ?=
METAL_CONFIG ?= eco/stw_metal.toml
METAL_SIGNOFF ?= build/signoff/metal
METAL_CHECKS ?= size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
METAL_DESIGN := $(METAL)/design
METAL_FAILS := $(METAL)/fails
METAL_START := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v
METAL_STAGE = $(STAGE) $(1) --stamp-dir $(METAL)/stamps --log $(METAL)/logs/$(1).log
METAL_RTL_FILES = $$(python3 scripts/design_files.py $(METAL_DESIGN)/design.json)
.PHONY: metal-given metal-rtl-given metal-start metal-design metal-synth metal-route metal-gds metal-wires \
	metal-signoff check-metal-fails

metal-given:
	@test -n "$(METAL_PATCH)" || { echo "FAIL metal: no spare patch given, run make $(or $(filter metal-%,$(MAKECMDGOALS)),metal-gds) METAL_PATCH=eco/NAME.metal"; exit 1; }
	@test -f "$(METAL_PATCH)" || { echo "FAIL metal: $(METAL_PATCH) is missing"; exit 1; }

metal-rtl-given:
	@test -n "$(METAL_RTL)" || { echo "FAIL metal: no RTL change given, run make metal-synth METAL_RTL=eco/NAME.patch"; exit 1; }
	@test -f "$(METAL_RTL)" || { echo "FAIL metal: $(METAL_RTL) is missing"; exit 1; }

# The start is the release's final database, after fill, so that every cell and fill cell stays.
# A build folder without stamps must have its GDS written after its final DEF.
metal-start:
	@for file in $(METAL_START) $(BUILD)/final.gds; do \
		test -s $$file || { echo "FAIL metal: $$file is missing, build the release database with make gds first"; exit 1; }; \
	done
	@if test -d $(BUILD)/stamps; then \
		test -e $(BUILD)/stamps/finish -a -e $(BUILD)/stamps/gds -a ! $(BUILD)/stamps/finish -nt $(BUILD)/stamps/gds; \
	else \
		test ! $(BUILD)/final.def -nt $(BUILD)/final.gds; \
	fi || { echo "FAIL metal: the finish or GDS stage of $(BUILD) is running or failed"; exit 1; }

# RESYNTHESIS
# The release's synth target on the patched copy, with the release's options and thread count, so
# that sign-off's equiv compares the spare patch with what the RTL change gives.
metal-design: metal-rtl-given
	@$(call METAL_STAGE,design) \
		--in $(METAL_RTL) $(RTL) design.json $(wildcard tb/* model/*.py) scripts/eco_design.py \
		scripts/grade_design.py constraints/grades.sdc \
		--out $(METAL_DESIGN)/design.json $(METAL_DESIGN)/design$(GRADE).json \
		-- python3 scripts/eco_design.py --patch $(METAL_RTL) --out $(METAL_DESIGN) \&\& \
		python3 scripts/grade_design.py $(METAL_DESIGN)/design.json --out $(METAL_DESIGN)/design$(GRADE).json \
		--period $(GRADE_PERIOD)

metal-synth: metal-design
	@$(MAKE) --no-print-directory synth BUILD=$(METAL)/synth RTL="$(METAL_RTL_FILES)"

# STAGE
# The stage saves nothing unless every instance keeps its master and place and only the patch's
# pins changed net. Router markers and antenna faults are reported in the log, not repaired.
metal-route: metal-given metal-start
	@$(call METAL_STAGE,route) \
		--in $(METAL_START) $(METAL_PATCH) flow/metal.tcl flow/metal_checks.tcl $(FLOW_TCL) \
		--out $(METAL)/final.odb $(METAL)/final.def $(METAL)/final.v \
		-- FLOW_BUILD=$(METAL) FLOW_METAL_START=$(BUILD)/final.odb FLOW_METAL_PATCH=$(METAL_PATCH) \
		$(PNR_RUN) flow/metal.tcl
	@grep "^metal:" $(METAL)/logs/route.log

# Wires of the patched layout against the start's, net by net and layer by layer
metal-wires: metal-route
	@$(call METAL_STAGE,wires) \
		--in $(BUILD)/final.def $(METAL)/final.def scripts/metal_wires.py \
		--out $(METAL)/reports/metal_wires.rpt \
		-- python3 scripts/metal_wires.py --start $(BUILD)/final.def --final $(METAL)/final.def \
		--out $(METAL)/reports/metal_wires.rpt
	@cat $(METAL)/reports/metal_wires.rpt

metal-gds: metal-wires
	@$(call METAL_STAGE,gds) \
		--in $(METAL)/final.def flow/gds.py \
		--out $(METAL)/final.gds \
		-- $(KLAYOUT_PYTHON) flow/gds.py $(METAL)/final.def $(METAL)/final.gds

# Sign-off of the patched layout with its own configuration, whose [frozen] table holds every base
# layer of the release. METAL_CHECKS are the checks that a metal-only change can alter.
metal-signoff: metal-gds
	@test -f $(METAL_CONFIG) || { echo "FAIL metal: no sign-off configuration $(METAL_CONFIG)"; exit 1; }
	@test -s $(METAL)/synth/synth.v -a -s $(METAL_DESIGN)/design$(GRADE).json \
		|| { echo "FAIL metal: no resynthesis in $(METAL), run make metal-synth METAL_RTL=eco/NAME.patch"; exit 1; }
	signoff run $(METAL_CONFIG) -D metal=$(METAL) -D release=$(BUILD) --only $(METAL_CHECKS) \
		-j $(THREADS) --out $(METAL_SIGNOFF)

# The stage on bad patches, made from the netlist of BUILD: a spare row on a functional cell, a
# missing instance, a move to an old net, and a new net with no driver. Each must stop the stage
# on its own fault with no database written. A test script moves one cell a site, and the cell
# comparison must stop on it.
METAL_BAD_PATCHES := functional:is.not.a.spare.cell missing:no.instance old_net:may.move.only.to.a.new.net \
	undriven:has.0.drivers

check-metal-fails: metal-start
	@rm -rf $(METAL_FAILS) && mkdir -p $(METAL_FAILS)
	python3 tests/cases/metal_bad_patch.py $(BUILD)/final.v $(METAL_FAILS)
	@for case in $(METAL_BAD_PATCHES); do \
		kind=$${case%%:*}; fault=$${case#*:}; \
		! FLOW_BUILD=$(METAL_FAILS)/$$kind FLOW_METAL_START=$(BUILD)/final.odb \
			FLOW_METAL_PATCH=$(METAL_FAILS)/$$kind.metal $(PNR_RUN) flow/metal.tcl \
			> $(METAL_FAILS)/$$kind.log 2>&1 || { echo "FAIL check-metal-fails: the $$kind patch passed"; exit 1; }; \
		grep -q "^  .*$$fault" $(METAL_FAILS)/$$kind.log \
			|| { echo "FAIL check-metal-fails: the $$kind patch stopped on something else"; exit 1; }; \
		test ! -e $(METAL_FAILS)/$$kind/final.odb || { echo "FAIL check-metal-fails: the $$kind patch saved"; exit 1; }; \
		echo "check-metal-fails: $$kind: $$(grep -m1 "^  .*$$fault" $(METAL_FAILS)/$$kind.log)"; \
	done
	! FLOW_BUILD=$(METAL_FAILS)/moved FLOW_METAL_START=$(BUILD)/final.odb $(PNR_RUN) tests/cases/metal_moved_cell.tcl \
		> $(METAL_FAILS)/moved.log 2>&1
	grep -q "metal: cells differ from the start, nothing saved" $(METAL_FAILS)/moved.log
	@grep -A1 "cells differ" $(METAL_FAILS)/moved.log
	@echo "check-metal-fails: the stage refuses every bad patch and a moved cell, with nothing saved"
