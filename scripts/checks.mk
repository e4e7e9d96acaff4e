.PHONY: checks test-checks check-scan check-scan-engine check-scan-top check-reset check-reset-rtl check-reset-netlist \
	check-flat check-levels check-cells check-slvt check-spacing \
	test-check-scan test-check-reset test-check-flat test-check-levels test-check-cells test-check-slvt test-check-spacing

CHECKS := $(BUILD)/checks
PYTHON ?= python3 -B

checks: check-scan check-reset check-flat check-levels check-cells check-slvt check-spacing
test-checks: test-check-scan test-check-reset test-check-flat test-check-levels test-check-cells test-check-slvt test-check-spacing

# final results of both levels of the 800 MHz grade
SHIPPED_TOP := $(TOP_LAYOUT)
FINAL_ENGINE_NETLIST ?= $(BUILD)/rpe_engine/final/rpe_engine.v
FINAL_TOP_NETLIST ?= $(SHIPPED_TOP)/final/rpe_top.v
FINAL_ENGINE_DEF ?= $(BUILD)/rpe_engine/final/rpe_engine.def
FINAL_TOP_DEF ?= $(SHIPPED_TOP)/final/rpe_top.def
FINAL_ENGINE_GDS ?= $(BUILD)/rpe_engine/final/rpe_engine.gds
FINAL_TOP_GDS ?= $(SHIPPED_TOP)/final/rpe_top.gds
ENGINE_CHAINS ?= $(BUILD)/rpe_engine/place_global/scan_chains.tsv
TOP_CHAINS ?= $(SHIPPED_TOP)/place_global/scan_chains.tsv
ENGINE_SPEF_SS ?= $(BUILD)/rpe_engine/final/rpe_engine_slow.spef
ENGINE_SPEF_FF ?= $(BUILD)/rpe_engine/final/rpe_engine_fast.spef
TOP_SPEF_SS ?= $(SHIPPED_TOP)/final/rpe_top_slow.spef
TOP_SPEF_FF ?= $(SHIPPED_TOP)/final/rpe_top_fast.spef
SHIPPED_TOP_RTL ?= $(TOP_RTL)
FLAT_SDC_FUNC ?= constraints/rpe_top.func.sdc
FLAT_SDC_SHIFT ?= constraints/rpe_top.shift.sdc
CHECK_ENGINE_LEF ?= $(BUILD)/rpe_engine/abstract/rpe_engine.lef

# the tests damage copies of results that exist before the final ones
TEST_ENGINE_NETLIST ?= $(ENGINE_LAYOUT)/place_detail/rpe_engine.v
TEST_TOP_NETLIST ?= $(TOP_LAYOUT)/place_detail/rpe_top.v
TEST_ENGINE_DEF ?= $(ENGINE_LAYOUT)/place_detail/rpe_engine.def

# kit views read at run time
ASAP7 := $(FLOW_HOME)/platforms/asap7
KIT_CELL_LEF := $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_MODELS := $(ASAP7)/verilog/stdcell
ENGINE_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_256x128
TOP_MACROS := $(ENGINE_MACROS) fakeram7_64x256
MACRO_LIBERTY := $(foreach macro,$(TOP_MACROS),$(ASAP7_LIB)/$(macro).lib)
FAST_LIBERTY := $(subst _SS_,_FF_,$(SLOW_LIBERTY))
LAYOUT_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEF) $(foreach macro,$(TOP_MACROS),$(ASAP7)/lef/$(macro).lef)

# the project's own memory and clock gate models stand in for the kit's
CHECK_MODELS := $(foreach macro,$(TOP_MACROS),sim/$(macro).v) sim/ICGx1_ASAP7_75t_R.v
# layout queries run in the place-and-route tool. Flat timing runs in OpenSTA, because the
# place-and-route tool's timer, given the same netlists and constraints, put the worst clk
# setup slack at -15.8 ns where OpenSTA gives +93 ps, and warned that lite_clk has no path
# from its master clock.
TIMER := sta -no_init -exit
LAYOUT_TOOL = $(PNR)

# check NAME, COMMAND: the command's output is kept in the build folder and shown
run_check = mkdir -p $(CHECKS) && { $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; cat $(CHECKS)/$(1).log; exit $$status; }

# scan shift through every chain
scan_arguments = --kit-models $(KIT_MODELS) $(addprefix --lef ,$(KIT_CELL_LEF)) $(addprefix --model ,$(CHECK_MODELS)) \
	--sim "$(SIM_RUN)"
# chain c of engine e is the top's chain 4e + c
ENGINE_CHAIN_OFFSETS := 0,4,8,12
check-scan: check-scan-engine check-scan-top
check-scan-engine:
	$(call run_check,scan_engine,$(PYTHON) scripts/scan_shift.py --top rpe_engine --netlist $(FINAL_ENGINE_NETLIST) \
		--chains $(ENGINE_CHAINS) --expect 4 $(scan_arguments) --work $(CHECKS)/scan_engine)
check-scan-top:
	$(call run_check,scan_top,$(PYTHON) scripts/scan_shift.py --top rpe_top --netlist $(FINAL_TOP_NETLIST) \
		--netlist $(FINAL_ENGINE_NETLIST) --chains $(TOP_CHAINS) --block-chains $(ENGINE_CHAINS) \
		--block-offsets $(ENGINE_CHAIN_OFFSETS) --expect 21 $(scan_arguments) --work $(CHECKS)/scan_top)

# the scan check on chains stitched here from the plan, then with two links swapped and one broken
test-check-scan:
	sh tests/scripts/test_scan_shift.sh $(TEST_ENGINE_NETLIST) $(ENGINE_CHAINS) $(CHECKS)/test_scan \
		$(PYTHON) scripts/scan_shift.py --top rpe_engine --expect 4 $(scan_arguments)

# four-state reset check, on the RTL and on the final netlist
check-reset: check-reset-rtl check-reset-netlist
check-reset-rtl:
	$(call run_check,reset_rtl,$(PYTHON) scripts/reset_check.py --bench scripts/reset_check_tb.sv --sim "$(SIM_RUN)" \
		--work $(CHECKS)/reset_rtl $(SHIPPED_TOP_RTL) $(sort $(wildcard sim/*.v)))
check-reset-netlist:
	$(call run_check,reset_netlist,$(PYTHON) scripts/reset_check.py --bench scripts/reset_check_tb.sv --sim "$(SIM_RUN)" \
		--work $(CHECKS)/reset_netlist --kit-models $(KIT_MODELS) $(addprefix --lef ,$(KIT_CELL_LEF)) \
		$(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST) $(CHECK_MODELS))

test-check-reset:
	sh tests/scripts/test_reset_check.sh $(CHECKS)/test_reset "$(TOP_RTL) $(sort $(wildcard sim/*.v))" \
		$(PYTHON) scripts/reset_check.py --bench scripts/reset_check_tb.sv --sim "$(SIM_RUN)"

# flat timing of both levels at both corners in both modes
flat_arguments = --timer "$(TIMER)" --macro-liberty "$(MACRO_LIBERTY)" --derated-macros "$(ENGINE_MACROS)"
check-flat:
	$(call run_check,flat,$(PYTHON) scripts/flat_timing.py $(flat_arguments) --work $(CHECKS)/flat \
		--liberty SS="$(SLOW_LIBERTY)" --liberty FF="$(FAST_LIBERTY)" \
		--top-netlist $(FINAL_TOP_NETLIST) --engine-netlist $(FINAL_ENGINE_NETLIST) \
		--sdc func=$(FLAT_SDC_FUNC) --sdc shift=$(FLAT_SDC_SHIFT) \
		--top-spef SS=$(TOP_SPEF_SS) --top-spef FF=$(TOP_SPEF_FF) \
		--engine-spef SS=$(ENGINE_SPEF_SS) --engine-spef FF=$(ENGINE_SPEF_FF) --clocks "clk lite_clk pt_clk")

TEST_TOP_SPEF ?=
TEST_ENGINE_SPEF ?=
test-check-flat:
	sh tests/scripts/test_flat_timing.sh constraints/rpe_top.func.sdc $(CHECKS)/test_flat \
		$(PYTHON) scripts/flat_timing.py $(flat_arguments) --liberty SS="$(SLOW_LIBERTY)" --top-netlist $(TEST_TOP_NETLIST) \
		--engine-netlist $(TEST_ENGINE_NETLIST) --top-spef SS=$(TEST_TOP_SPEF) --engine-spef SS=$(TEST_ENGINE_SPEF) \
		--clocks "clk lite_clk pt_clk"

# utilization, and insertion delay and skew across the levels from the flat timing
UTILIZATION_MAX ?= 70
LEVEL_SKEW_MAX ?= 30
MEETING_MAX ?= 10
levels_arguments = --layout-tool "$(LAYOUT_TOOL)" $(addprefix --lef ,$(LAYOUT_LEF) $(CHECK_ENGINE_LEF)) \
	--utilization-max $(UTILIZATION_MAX) --level-skew-max $(LEVEL_SKEW_MAX) --meeting-max $(MEETING_MAX)
check-levels:
	$(call run_check,levels,$(PYTHON) scripts/levels.py $(levels_arguments) --work $(CHECKS)/levels \
		--def rpe_engine=$(FINAL_ENGINE_DEF) --def rpe_top=$(FINAL_TOP_DEF) \
		--flat SS=$(CHECKS)/flat/func_SS.txt --flat FF=$(CHECKS)/flat/func_FF.txt)

test-check-levels:
	sh tests/scripts/test_levels.sh $(TEST_ENGINE_DEF) $(CHECKS)/test_levels \
		$(PYTHON) scripts/levels.py $(levels_arguments)

# banned cells and SLVT share of every final netlist
cells_arguments = --dont-use $(CELLS_DONT_USE) $(addprefix --liberty ,$(KIT_LIBERTY) $(MACRO_LIBERTY)) \
	$(addprefix --lef ,$(KIT_CELL_LEF)) --banned DFFHQx4
check-cells:
	$(call run_check,cells,$(PYTHON) scripts/banned_cells.py $(cells_arguments) $(FINAL_ENGINE_NETLIST) $(FINAL_TOP_NETLIST))
test-check-cells:
	sh tests/scripts/test_banned_cells.sh $(TEST_ENGINE_NETLIST) $(CHECKS)/test_cells \
		$(PYTHON) scripts/banned_cells.py $(cells_arguments)

SLVT_MAX ?= 25
check-slvt:
	$(call run_check,slvt,$(PYTHON) scripts/slvt_share.py --limit-pct $(SLVT_MAX) $(addprefix --lef ,$(KIT_CELL_LEF)) \
		rpe_engine=$(FINAL_ENGINE_NETLIST) rpe_top=$(FINAL_TOP_NETLIST))
test-check-slvt:
	sh tests/scripts/test_slvt_share.sh $(TEST_ENGINE_NETLIST) $(CHECKS)/test_slvt \
		$(PYTHON) scripts/slvt_share.py --limit-pct $(SLVT_MAX) $(addprefix --lef ,$(KIT_CELL_LEF))

# spacing of M1 to M3 at edges of every length, over the whole die of both levels, where the
# sign-off's deck drops markers at short edges and reads a large die only in windows
SPACING_THREADS ?= 8
spacing_arguments = --deck scripts/metal_spacing.drc --threads $(SPACING_THREADS)
check-spacing:
	$(call run_check,spacing,$(PYTHON_EXE) -B scripts/metal_spacing.py $(spacing_arguments) --work $(CHECKS)/spacing \
		rpe_engine=$(FINAL_ENGINE_GDS):rpe_engine rpe_top=$(FINAL_TOP_GDS):rpe_top)
test-check-spacing:
	sh tests/scripts/test_metal_spacing.sh $(PYTHON_EXE) $(CHECKS)/test_spacing \
		$(PYTHON_EXE) -B scripts/metal_spacing.py $(spacing_arguments)
