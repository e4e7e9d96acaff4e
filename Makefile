include tools/tools.mk

BUILD := build
STAMPS := $(BUILD)/stamps

.DELETE_ON_ERROR:
.PHONY: all ci cells test-cells synth synth-engine synth-top eq eq-engine eq-top early early-engine early-top FORCE

# the top reads the partition's views by content, found when make reads this file, so
# every target that builds both levels makes the partition in a call of its own first
.PHONY: signoff signoff-builds signoff-engine signoff-top handoff engine-done
engine-done:
	$(MAKE) handoff-engine engine-abstract

all:
	$(MAKE) test-cells synth synth-900 engine-done engine-900-done
	$(MAKE) layout eq early check-floorplan pictures handoff test-checks checks top-900-done check-floorplan-900 checks-900

# the builds that the sign-off reads: both grades' partitions side by side, then both grades'
# tops side by side, at the pinned thread count
signoff-builds:
	$(MAKE) -j2 handoff-engine engine-abstract engine-900-done
	$(MAKE) -j2 handoff-top top-900-done

# whole sign-off runs, one at a time, each run whatever the one before it gave: each grade's
# partition before its top, since the top reads its report and views, and then the project's
# own checks on both tops
signoff:
	$(MAKE) signoff-builds; \
	$(MAKE) signoff-engine; engine=$$?; $(MAKE) signoff-top; top=$$?; \
		$(MAKE) signoff-engine-900; engine_900=$$?; $(MAKE) signoff-top-900; top_900=$$?; \
		$(MAKE) checks; own=$$?; $(MAKE) checks-900; own_900=$$?; \
		test $$engine -eq 0 && test $$top -eq 0 && test $$engine_900 -eq 0 && \
		test $$top_900 -eq 0 && test $$own -eq 0 && test $$own_900 -eq 0
signoff-engine: handoff-engine engine-abstract
	signoff run signoff/rpe_engine.toml
signoff-top: handoff-top
	signoff run signoff/rpe_top.toml

# how the top's sign-off drop analysis divides each partition's current among the joins
# between the top's M7 straps and the partition's M6 strap pins, read from its current files
.PHONY: joins
joins:
	for net in VDD VSS; do python3 -B scripts/join_currents.py $(BUILD)/signoff/rpe_top/ir/$$net.current.csv \
		$(BUILD)/rpe_top/final/rpe_top.def $(BUILD)/rpe_engine/views/rpe_engine.lef || exit 1; done

# the manifest lists every file handed off, with its size, hash and the stage that made it.
# the 900 MHz grade goes into a folder of its own with its own manifest.
handoff:
	$(MAKE) engine-done
	$(MAKE) engine-900-done
	$(MAKE) handoff-top handoff-top-900
	commit=$$(git rev-parse --verify HEAD) && status=$$(git status --porcelain) && tclsh flow/common/manifest.tcl $(BUILD) $(BUILD)/handoff \
		"$$commit$${status:+-dirty}, release 1.6, the 800 MHz grade" \
		$(ENGINE_HANDOFF_SOURCES) $(TOP_HANDOFF_SOURCES)
	commit=$$(git rev-parse --verify HEAD) && status=$$(git status --porcelain) && tclsh flow/common/manifest.tcl $(BUILD) $(HANDOFF_900) \
		"$$commit$${status:+-dirty}, release 1.6, the 900 MHz grade" \
		$(ENGINE_900_HANDOFF_SOURCES) $(TOP_900_HANDOFF_SOURCES)

# continuous integration: the partition through global placement with its equivalence
# proof, each level's constraints before routing, the floorplan targets, and the bench with its
# coverage and mutants. The 900 MHz grade adds its synthesized netlists' early sign-off and its
# configurations' lock, design and bench checks. The four runs share the machine side by side.
CI_GROUPS := lock,design,bench,coverage,mutants
CI_GROUPS_900 := lock,design,bench
ci: test-cells synth eq early check-floorplan-engine synth-900 early-900
	signoff run signoff/rpe_engine.toml --only $(CI_GROUPS) --out $(BUILD)/signoff/ci_rpe_engine > $(BUILD)/ci_rpe_engine.log 2>&1 & engine=$$!; \
	signoff run signoff/rpe_top.toml --only $(CI_GROUPS) --out $(BUILD)/signoff/ci_rpe_top > $(BUILD)/ci_rpe_top.log 2>&1 & top=$$!; \
	signoff run signoff/rpe_engine_900.toml --only $(CI_GROUPS_900) --out $(BUILD)/signoff/ci_rpe_engine_900 > $(BUILD)/ci_rpe_engine_900.log 2>&1 & engine_900=$$!; \
	signoff run signoff/rpe_top_900.toml --only $(CI_GROUPS_900) --out $(BUILD)/signoff/ci_rpe_top_900 > $(BUILD)/ci_rpe_top_900.log 2>&1 & top_900=$$!; \
	wait $$engine; engine=$$?; wait $$top; top=$$?; wait $$engine_900; engine_900=$$?; wait $$top_900; top_900=$$?; \
	cat $(BUILD)/ci_rpe_engine.log $(BUILD)/ci_rpe_top.log $(BUILD)/ci_rpe_engine_900.log $(BUILD)/ci_rpe_top_900.log; \
	test $$engine -eq 0 && test $$top -eq 0 && test $$engine_900 -eq 0 && test $$top_900 -eq 0

# kit views
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBERTY := $(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT,\
	$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(flavour)_*_nldm_*.lib*))))
SLOW_LIBERTY := $(foreach flavour,RVT LVT SLVT,\
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz)
ENGINE_MACRO_LIBERTY := $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(ASAP7_LIB)/$(macro).lib)
TOP_MACRO_LIBERTY := $(ASAP7_LIB)/fakeram7_64x256.lib

# sources
ENGINE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL := $(ENGINE_RTL) $(sort $(wildcard rtl/top/*.sv))

# results that the layout and sign-off take
CELLS_DONT_USE := $(BUILD)/cells/dont_use.txt
ENGINE_NETLIST := $(BUILD)/rpe_engine/synth/rpe_engine.v
TOP_NETLIST := $(BUILD)/rpe_top/synth/rpe_top.v

include flow/layout.mk
include scripts/checks.mk
include flow/layout_900.mk

# the netlist that equivalence proves, the engine's placed one where the layout names it
ENGINE_PLACED_NETLIST ?= $(ENGINE_NETLIST)

# A stage's stamp holds a hash of its input files and settings, and is rewritten only
# when that hash changes, so a stage is redone when its inputs change in content.
$(STAMPS)/%.sha: FORCE
	$(shell mkdir -p $(STAMPS))$(file >$@.settings,$($*_settings))
	@sha256sum $@.settings $($*_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# restricted cell list
cells: $(CELLS_DONT_USE)

cells_inputs := flow/cells/cell_list.tcl $(KIT_LIBERTY)
cells_settings := $(KIT_LIBERTY)
$(CELLS_DONT_USE): $(STAMPS)/cells.sha
	mkdir -p $(@D)
	tclsh flow/cells/cell_list.tcl $(@D) $(KIT_LIBERTY) > $(@D)/cell_list.log

test-cells:
	tclsh tests/cell_list/test.tcl flow/cells/cell_list.tcl $(BUILD)/tests/cell_list

# synthesis, the engine as a partition of its own and the top around it as a black box
synth: synth-engine synth-top
synth-engine: $(ENGINE_NETLIST)
synth-top: $(TOP_NETLIST)

synth_variables = SYNTH_TOP=$(1) SYNTH_OUTPUT=$(dir $(2)) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_MACRO_LIBERTY="$(3)" SYNTH_DONT_USE=$(CELLS_DONT_USE) \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_RTL="$(4)" SYNTH_BLACKBOX="$(5)" SYNTH_ASYNC_FLOPS=$(6)

engine_synth_inputs := tools/synth.tcl constraints/rpe_engine.func.sdc $(CELLS_DONT_USE) \
	$(ENGINE_RTL) $(SLOW_LIBERTY) $(ENGINE_MACRO_LIBERTY)
engine_synth_settings := $(TOOL_VERSIONS) $(call synth_variables,rpe_engine,$(ENGINE_NETLIST),$(ENGINE_MACRO_LIBERTY),$(ENGINE_RTL),,0)
$(STAMPS)/engine_synth.sha: $(CELLS_DONT_USE)
$(ENGINE_NETLIST): $(STAMPS)/engine_synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synth_variables,rpe_engine,$@,$(ENGINE_MACRO_LIBERTY),$(ENGINE_RTL),,0) \
		$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/summary.txt

# the top keeps its reset synchronizers' asynchronous flops
top_synth_inputs := tools/synth.tcl constraints/rpe_top.func.sdc $(CELLS_DONT_USE) \
	$(TOP_RTL) $(SLOW_LIBERTY) $(TOP_MACRO_LIBERTY)
top_synth_settings := $(TOOL_VERSIONS) $(call synth_variables,rpe_top,$(TOP_NETLIST),$(TOP_MACRO_LIBERTY),$(TOP_RTL),rpe_engine,1)
$(STAMPS)/top_synth.sha: $(CELLS_DONT_USE)
$(TOP_NETLIST): $(STAMPS)/top_synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synth_variables,rpe_top,$@,$(TOP_MACRO_LIBERTY),$(TOP_RTL),rpe_engine,1) \
		$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/summary.txt

# equivalence of each level's last netlist with its RTL
eq: eq-engine eq-top
eq-engine: $(BUILD)/eq/rpe_engine/result.txt

engine_eq_inputs := tools/equiv.tcl tools/rpe_engine.eq.yaml $(ENGINE_PLACED_NETLIST) \
	$(ENGINE_NETLIST) $(ENGINE_RTL) $(SLOW_LIBERTY) $(ENGINE_MACRO_LIBERTY)
engine_eq_settings := $(TOOL_VERSIONS) $(ENGINE_PLACED_NETLIST)
$(STAMPS)/engine_eq.sha: $(ENGINE_PLACED_NETLIST) $(ENGINE_NETLIST)
$(BUILD)/eq/rpe_engine/result.txt: $(STAMPS)/engine_eq.sha
	EQUIV_TOP=rpe_engine EQUIV_WORK=$(@D) EQUIV_NETLIST=$(ENGINE_PLACED_NETLIST) \
		EQUIV_STAGES=$(dir $(ENGINE_NETLIST))stages EQUIV_RTL="$(ENGINE_RTL)" \
		EQUIV_LIBERTY="$(SLOW_LIBERTY)" EQUIV_MACRO_LIBERTY="$(ENGINE_MACRO_LIBERTY)" EQUIV_BLACKBOX= \
		$(EQUIV)

# the top's synthesized netlist, with the engines as black boxes
eq-top: $(BUILD)/eq/rpe_top/result.txt

top_eq_inputs := tools/equiv.tcl tools/rpe_top.eq.yaml $(TOP_NETLIST) $(TOP_RTL) $(SLOW_LIBERTY) $(TOP_MACRO_LIBERTY)
top_eq_settings := $(TOOL_VERSIONS)
$(STAMPS)/top_eq.sha: $(TOP_NETLIST)
$(BUILD)/eq/rpe_top/result.txt: $(STAMPS)/top_eq.sha
	EQUIV_TOP=rpe_top EQUIV_WORK=$(@D) EQUIV_NETLIST=$(TOP_NETLIST) \
		EQUIV_STAGES=$(dir $(TOP_NETLIST))stages EQUIV_RTL="$(TOP_RTL)" \
		EQUIV_LIBERTY="$(SLOW_LIBERTY)" EQUIV_MACRO_LIBERTY="$(TOP_MACRO_LIBERTY)" EQUIV_BLACKBOX=rpe_engine \
		$(EQUIV)

# constraints and taps before routing, on the placed design where there is one
ENGINE_EARLY ?= $(ENGINE_NETLIST)
TOP_EARLY ?= $(TOP_NETLIST)
early: early-engine early-top
early-engine: $(ENGINE_EARLY)
	signoff run signoff/rpe_engine.toml --early $(ENGINE_EARLY)
early-top: $(TOP_EARLY)
	signoff run signoff/rpe_top.toml --early $(TOP_EARLY)
