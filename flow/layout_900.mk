# The 900 MHz grade has the 800 MHz grade's function and is built afresh from synthesis at its
# own period. Release 1.1's flow scripts run unchanged on the grade's constraints and build folders,
# so the stamps and results of the 800 MHz builds do not move.

.PHONY: synth-900 synth-engine-900 synth-top-900 layout-engine-900 layout-top-900 route-top-900 \
	engine-900-abstract engine-900-views handoff-engine-900 handoff-top-900 handoff-900 \
	engine-900-done top-900-done signoff-engine-900 signoff-top-900 early-900 early-engine-900 early-top-900 \
	check-floorplan-900 checks-900 pictures-900 picture-top-900-routed

ENGINE_900_LAYOUT := $(BUILD)/rpe_engine_900
TOP_900_LAYOUT := $(BUILD)/rpe_top_900
ENGINE_900_NETLIST := $(ENGINE_900_LAYOUT)/synth/rpe_engine.v
TOP_900_NETLIST := $(TOP_900_LAYOUT)/synth/rpe_top.v
ENGINE_900_SDC := constraints/rpe_engine_900.func.sdc
TOP_900_SDC := constraints/rpe_top_900.func.sdc
TOP_900_SHIFT_SDC := constraints/rpe_top_900.shift.sdc

# synthesis at the grade's period
synth-900: synth-engine-900 synth-top-900
synth-engine-900: $(ENGINE_900_NETLIST)
synth-top-900: $(TOP_900_NETLIST)

engine_900_synth_variables = $(call synth_variables,rpe_engine,$(ENGINE_900_NETLIST),$(ENGINE_MACRO_LIBERTY),$(ENGINE_RTL),,0) \
	SYNTH_SDC=$(ENGINE_900_SDC)
engine_900_synth_inputs := tools/synth.tcl $(ENGINE_900_SDC) $(CELLS_DONT_USE) $(ENGINE_RTL) $(SLOW_LIBERTY) $(ENGINE_MACRO_LIBERTY)
engine_900_synth_settings := $(TOOL_VERSIONS) $(engine_900_synth_variables)
$(STAMPS)/engine_900_synth.sha: $(CELLS_DONT_USE)
$(ENGINE_900_NETLIST): $(STAMPS)/engine_900_synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(engine_900_synth_variables) $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/summary.txt

top_900_synth_variables = $(call synth_variables,rpe_top,$(TOP_900_NETLIST),$(TOP_MACRO_LIBERTY),$(TOP_RTL),rpe_engine,1) \
	SYNTH_SDC=$(TOP_900_SDC)
top_900_synth_inputs := tools/synth.tcl $(TOP_900_SDC) $(CELLS_DONT_USE) $(TOP_RTL) $(SLOW_LIBERTY) $(TOP_MACRO_LIBERTY)
top_900_synth_settings := $(TOOL_VERSIONS) $(top_900_synth_variables)
$(STAMPS)/top_900_synth.sha: $(CELLS_DONT_USE)
$(TOP_900_NETLIST): $(STAMPS)/top_900_synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(top_900_synth_variables) $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/summary.txt

# constraints and taps of each level's synthesized netlist
early-900: early-engine-900 early-top-900
early-engine-900: $(ENGINE_900_NETLIST)
	signoff run signoff/rpe_engine_900.toml --early $(ENGINE_900_NETLIST) --out $(BUILD)/signoff/early_rpe_engine_900
early-top-900: $(TOP_900_NETLIST)
	signoff run signoff/rpe_top_900.toml --early $(TOP_900_NETLIST) --out $(BUILD)/signoff/early_rpe_top_900

# one stage of the grade, as layout_stage does for the 800 MHz levels
# $(1) level, $(2) stage, $(3) previous stage's database or netlist, $(4) further inputs
define grade_900_stage
$(1)_900_$(2)_inputs := flow/$(1)/$(2).tcl $(COMMON_LAYOUT) $(3) $(4)
$(1)_900_$(2)_settings := $(TOOL_VERSIONS) $$($(1)_900_environment)
$(STAMPS)/$(1)_900_$(2).sha: $(3) $(4)
$(BUILD)/rpe_$(1)_900/$(2)/rpe_$(1).odb: $(STAMPS)/$(1)_900_$(2).sha
	mkdir -p $$(@D)
	$$($(1)_900_environment) $(PNR) flow/$(1)/$(2).tcl > $$(@D)/$(2).log 2>&1 || { tail -40 $$(@D)/$(2).log; exit 1; }
endef

# the partition. At the 800 MHz grade's target density of 0.45, timing-driven placement at
# 1.111 ns drew flow-context and combiner cells into the loop channel of groups 2 and 3,
# whose mouth had no spare track, and global routing failed there at 135%. At 0.52 the
# channels hold only their groups' logic (runs G1 to G3).
engine_900_environment = LAYOUT_DESIGN=rpe_engine LAYOUT_OUT=$(ENGINE_900_LAYOUT) LAYOUT_NETLIST=$(ENGINE_900_NETLIST) \
	LAYOUT_SDC=$(ENGINE_900_SDC) LAYOUT_DONT_USE=$(CELLS_DONT_USE) PLACE_DENSITY=0.52

$(eval $(call grade_900_stage,engine,floorplan,$(ENGINE_900_NETLIST),$(ENGINE_900_SDC) $(CELLS_DONT_USE) flow/common/scan_swap.tcl))
$(eval $(call grade_900_stage,engine,pdn,$(ENGINE_900_LAYOUT)/floorplan/rpe_engine.odb))
$(eval $(call grade_900_stage,engine,place_global,$(ENGINE_900_LAYOUT)/pdn/rpe_engine.odb,$(ENGINE_900_SDC) flow/common/scan_plan.tcl flow/common/scan_stitch.tcl))
$(eval $(call grade_900_stage,engine,place_detail,$(ENGINE_900_LAYOUT)/place_global/rpe_engine.odb,$(ENGINE_900_SDC)))
$(eval $(call grade_900_stage,engine,clock_tree,$(ENGINE_900_LAYOUT)/place_detail/rpe_engine.odb,$(ENGINE_900_SDC)))
$(eval $(call grade_900_stage,engine,timing_repair,$(ENGINE_900_LAYOUT)/clock_tree/rpe_engine.odb,$(ENGINE_900_SDC)))
$(eval $(call grade_900_stage,engine,global_route,$(ENGINE_900_LAYOUT)/timing_repair/rpe_engine.odb,$(ENGINE_900_SDC)))
$(eval $(call grade_900_stage,engine,detailed_route,$(ENGINE_900_LAYOUT)/global_route/rpe_engine.odb,$(ENGINE_900_SDC)))
$(eval $(call grade_900_stage,engine,route_repair,$(ENGINE_900_LAYOUT)/detailed_route/rpe_engine.odb,$(ENGINE_900_SDC)))

# the last misses on the routed partition, mended on extracted wires before the final stage
$(eval $(call grade_900_stage,engine,eco,$(ENGINE_900_LAYOUT)/route_repair/rpe_engine.odb,$(ENGINE_900_SDC)))
engine_900_final_inputs := flow/engine/final.tcl $(COMMON_LAYOUT) $(ENGINE_900_LAYOUT)/eco/rpe_engine.odb $(ENGINE_900_SDC)
engine_900_final_settings := $(TOOL_VERSIONS) $(engine_900_environment) FINAL_FROM=eco
$(STAMPS)/engine_900_final.sha: $(ENGINE_900_LAYOUT)/eco/rpe_engine.odb $(ENGINE_900_SDC)
$(ENGINE_900_LAYOUT)/final/rpe_engine.odb: $(STAMPS)/engine_900_final.sha
	mkdir -p $(@D)
	$(engine_900_environment) FINAL_FROM=eco $(PNR) flow/engine/final.tcl > $(@D)/final.log 2>&1 || { tail -40 $(@D)/final.log; exit 1; }

ENGINE_900_FINAL := $(ENGINE_900_LAYOUT)/final
ENGINE_900_ABSTRACT := $(ENGINE_900_LAYOUT)/abstract/rpe_engine.lef
layout-engine-900: $(ENGINE_900_FINAL)/rpe_engine.gds
engine-900-abstract: $(ENGINE_900_ABSTRACT)

$(ENGINE_900_LAYOUT)/place_global/rpe_engine.v $(ENGINE_900_LAYOUT)/place_global/rpe_engine.def: $(ENGINE_900_LAYOUT)/place_global/rpe_engine.odb
$(ENGINE_900_FINAL)/rpe_engine.def $(ENGINE_900_FINAL)/rpe_engine.v $(ENGINE_900_FINAL)/rpe_engine_supplies.v \
	$(foreach corner,$(ENGINE_CORNERS),$(ENGINE_900_FINAL)/rpe_engine_$(corner).spef): $(ENGINE_900_FINAL)/rpe_engine.odb

engine_900_gds_inputs := flow/common/merge_gds.py $(ENGINE_900_FINAL)/rpe_engine.def
engine_900_gds_settings := $(PYTHON_EXE)
$(STAMPS)/engine_900_gds.sha: $(ENGINE_900_FINAL)/rpe_engine.def
$(ENGINE_900_FINAL)/rpe_engine.gds: $(STAMPS)/engine_900_gds.sha
	$(PYTHON_EXE) flow/common/merge_gds.py $(ENGINE_900_FINAL)/rpe_engine.def $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# timing views, one session a corner, and the placed abstract for a first top
ENGINE_900_VIEWS := $(ENGINE_900_LAYOUT)/views
define engine_900_view
engine_900_view_$(1)_inputs := flow/engine/views.tcl flow/common/overhang.tcl $(COMMON_LAYOUT) $(ENGINE_900_FINAL)/rpe_engine.odb \
	$(ENGINE_900_FINAL)/rpe_engine_$(1).spef $(ENGINE_900_SDC)
engine_900_view_$(1)_settings := $(TOOL_VERSIONS) $$(engine_900_environment) $(1)
$(STAMPS)/engine_900_view_$(1).sha: $(ENGINE_900_FINAL)/rpe_engine_$(1).spef
$(ENGINE_900_VIEWS)/rpe_engine_$(1).lib: $(STAMPS)/engine_900_view_$(1).sha
	mkdir -p $$(@D)
	VIEW_CORNER=$(1) $$(engine_900_environment) $(PNR) flow/engine/views.tcl > $$(@D)/views_$(1).log 2>&1 || { tail -40 $$(@D)/views_$(1).log; exit 1; }
endef
$(foreach corner,$(ENGINE_CORNERS),$(eval $(call engine_900_view,$(corner))))
$(ENGINE_900_VIEWS)/rpe_engine.lef: $(ENGINE_900_VIEWS)/rpe_engine_slow.lib
engine-900-views: $(ENGINE_900_VIEWS)/rpe_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_900_VIEWS)/rpe_engine_$(corner).lib)
	tclsh scripts/check_views.tcl $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_900_VIEWS)/rpe_engine_$(corner).lib)

engine_900_abstract_inputs := flow/engine/abstract.tcl $(COMMON_LAYOUT) $(ENGINE_900_LAYOUT)/place_detail/rpe_engine.odb $(ENGINE_900_SDC)
engine_900_abstract_settings := $(TOOL_VERSIONS) $(engine_900_environment)
$(STAMPS)/engine_900_abstract.sha: $(ENGINE_900_LAYOUT)/place_detail/rpe_engine.odb
$(ENGINE_900_ABSTRACT): $(STAMPS)/engine_900_abstract.sha
	mkdir -p $(@D)
	$(engine_900_environment) $(PNR) flow/engine/abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -40 $(@D)/abstract.log; exit 1; }

# hand-off constraints, one mode and corner a session, timed again as shipped
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_900
$(BUILD)/rpe_$(1)_900/handoff_sdc/rpe_$(1).$(2).$(3).sdc: $(BUILD)/rpe_$(1)_900/final/rpe_$(1).odb \
		$(BUILD)/rpe_$(1)_900/final/rpe_$(1)_$(3).spef constraints/rpe_$(1)_900.$(2).sdc flow/common/handoff_sdc.tcl \
		$(COMMON_LAYOUT) $(if $(filter top,$(1)),flow/top/corners.tcl)
	mkdir -p $$(@D)
	$$($(1)_900_environment) LAYOUT_SDC=constraints/rpe_$(1)_900.$(2).sdc HANDOFF_CORNER=$(3) HANDOFF_OUT=$$@ \
		$(PNR) flow/common/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	$$($(1)_900_environment) LAYOUT_SDC=$$@ HANDOFF_CORNER=$(3) HANDOFF_FLOW_TIMING=$$(basename $$@).timing \
		HANDOFF_OUT=$$(basename $$@).compare $(PNR) flow/common/handoff_sdc.tcl > $$(basename $$@).compare.log 2>&1 \
		|| { tail -20 $$(basename $$@).compare.log; exit 1; }
endef
ENGINE_900_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(ENGINE_CORNERS),$(ENGINE_900_LAYOUT)/handoff_sdc/rpe_engine.$(mode).$(corner).sdc))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(ENGINE_CORNERS),$(eval $(call handoff_sdc_900,engine,$(mode),$(corner)))))

# each grade is handed off in a folder of its own
HANDOFF_900 := $(BUILD)/handoff_900
ENGINE_900_HANDOFF := $(HANDOFF_900)/rpe_engine
ENGINE_900_HANDOFF_FILES := $(ENGINE_900_FINAL)/rpe_engine.gds $(ENGINE_900_FINAL)/rpe_engine.def $(ENGINE_900_VIEWS)/rpe_engine.lef \
	$(foreach corner,$(ENGINE_CORNERS),$(ENGINE_900_VIEWS)/rpe_engine_$(corner).lib $(ENGINE_900_VIEWS)/rpe_engine_$(corner)_clock.txt \
	$(ENGINE_900_FINAL)/rpe_engine_$(corner).spef) \
	$(ENGINE_900_FINAL)/rpe_engine.v $(ENGINE_900_FINAL)/rpe_engine_supplies.v $(ENGINE_900_LAYOUT)/place_global/scan_chains.tsv \
	$(ENGINE_900_HANDOFF_SDC) flow/cells/cell_list.tcl
ENGINE_900_HANDOFF_SOURCES := $(foreach file,$(ENGINE_900_HANDOFF_FILES),rpe_engine/$(notdir $(file))=$(file)) \
	rpe_engine/rpe_engine_synth.v=$(ENGINE_900_NETLIST)
handoff-engine-900: engine-900-views $(ENGINE_900_FINAL)/rpe_engine.gds $(ENGINE_900_HANDOFF_SDC)
	rm -rf $(ENGINE_900_HANDOFF) && mkdir -p $(ENGINE_900_HANDOFF)
	cp $(ENGINE_900_HANDOFF_FILES) $(ENGINE_900_HANDOFF)/
	cp $(ENGINE_900_NETLIST) $(ENGINE_900_HANDOFF)/rpe_engine_synth.v

engine-900-done: handoff-engine-900 engine-900-abstract

# the top, on the grade's partition views: the routed ones once they exist, else the
# placed abstract. as for the 800 MHz top, they enter the stamps by content only.
ENGINE_900_TIMING := $(if $(wildcard $(ENGINE_900_VIEWS)/rpe_engine_slow.lib),$(ENGINE_900_VIEWS),$(patsubst %/,%,$(dir $(ENGINE_900_ABSTRACT))))
ENGINE_900_TIMING_VIEWS := $(wildcard $(ENGINE_900_TIMING)/rpe_engine_*.lib $(ENGINE_900_TIMING)/rpe_engine_*_clock.txt)
ENGINE_900_PHYSICAL := $(if $(wildcard $(ENGINE_900_VIEWS)/rpe_engine.lef),$(ENGINE_900_VIEWS)/rpe_engine.lef,$(ENGINE_900_ABSTRACT))
ENGINE_900_GDS := $(ENGINE_900_FINAL)/rpe_engine.gds

top_900_environment = LAYOUT_DESIGN=rpe_top LAYOUT_OUT=$(TOP_900_LAYOUT) LAYOUT_NETLIST=$(TOP_900_NETLIST) \
	LAYOUT_SDC=$(TOP_900_SDC) LAYOUT_SHIFT_SDC=$(TOP_900_SHIFT_SDC) \
	LAYOUT_DONT_USE=$(CELLS_DONT_USE) PLACE_DENSITY=0.40 \
	ENGINE_ABSTRACT=$(dir $(ENGINE_900_PHYSICAL)) ENGINE_TIMING=$(ENGINE_900_TIMING) LAYOUT_NET_LAYERS="$(NET_LAYERS)" \
	LAYOUT_NO_NOISE_CURES="$(NO_NOISE_CURES)"
TOP_900_TIMING_SCRIPTS := flow/top/corners.tcl flow/top/clock.tcl $(TOP_900_SDC) $(TOP_900_SHIFT_SDC) $(CELLS_DONT_USE)

$(eval $(call grade_900_stage,top,floorplan,$(TOP_900_NETLIST),$(TOP_900_SDC) $(CELLS_DONT_USE) flow/common/scan_swap.tcl $(TOP_LAYOUT_SCRIPTS)))
top_900_floorplan_inputs += $(ENGINE_900_PHYSICAL) $(ENGINE_900_TIMING_VIEWS)
$(eval $(call grade_900_stage,top,pdn,$(TOP_900_LAYOUT)/floorplan/rpe_top.odb))
$(eval $(call grade_900_stage,top,place_global,$(TOP_900_LAYOUT)/pdn/rpe_top.odb,$(TOP_900_SDC) flow/top/scan_chains.tcl $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call grade_900_stage,top,place_detail,$(TOP_900_LAYOUT)/place_global/rpe_top.odb,$(TOP_900_SDC) $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call grade_900_stage,top,cts,$(TOP_900_LAYOUT)/place_detail/rpe_top.odb,$(TOP_900_TIMING_SCRIPTS) $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call grade_900_stage,top,route_global,$(TOP_900_LAYOUT)/cts/rpe_top.odb,$(TOP_900_TIMING_SCRIPTS) $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call grade_900_stage,top,route_detail,$(TOP_900_LAYOUT)/route_global/rpe_top.odb,$(TOP_900_TIMING_SCRIPTS)))
$(eval $(call grade_900_stage,top,eco,$(TOP_900_LAYOUT)/route_detail/rpe_top.odb,$(TOP_900_TIMING_SCRIPTS) flow/top/passthrough.tcl))
$(eval $(call grade_900_stage,top,final,$(TOP_900_LAYOUT)/eco/rpe_top.odb,$(TOP_900_TIMING_SCRIPTS) flow/common/overhang.tcl))
$(foreach stage,place_global place_detail cts route_global route_detail eco final,$(eval top_900_$(stage)_inputs += $(ENGINE_900_TIMING_VIEWS)))

layout-top-900: $(TOP_900_LAYOUT)/place_detail/rpe_top.odb
route-top-900: $(TOP_900_LAYOUT)/route_global/rpe_top.odb

$(TOP_900_LAYOUT)/final/rpe_top.def $(TOP_900_LAYOUT)/final/rpe_top.v $(TOP_900_LAYOUT)/final/rpe_top_slow.spef \
	$(TOP_900_LAYOUT)/final/rpe_top_fast.spef $(TOP_900_LAYOUT)/final/rpe_top.sdc $(TOP_900_LAYOUT)/final/rpe_top.lef: \
	$(TOP_900_LAYOUT)/final/rpe_top.odb
$(TOP_900_LAYOUT)/place_global/scan_chains.tsv $(TOP_900_LAYOUT)/place_detail/rpe_top.def: $(TOP_900_LAYOUT)/place_detail/rpe_top.odb

$(TOP_900_LAYOUT)/final/rpe_top_%.lib: $(TOP_900_LAYOUT)/final/rpe_top.odb $(TOP_900_LAYOUT)/final/rpe_top_%.spef flow/top/views.tcl
	$(top_900_environment) LAYOUT_CORNERS=$* $(PNR) flow/top/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

TOP_900_GDS_LEFS := $(filter-out $(ENGINE_PHYSICAL),$(TOP_GDS_LEFS)) $(ENGINE_900_PHYSICAL)
top_900_gds_inputs := flow/top/merge_gds.py $(TOP_900_LAYOUT)/eco/rpe_top.def $(TOP_CELL_GDS) $(wildcard $(ENGINE_900_GDS)) $(TOP_900_GDS_LEFS)
top_900_gds_settings := $(TOP_PYTHON) $(ENGINE_900_GDS)
$(STAMPS)/top_900_gds.sha: $(TOP_900_LAYOUT)/eco/rpe_top.odb
$(TOP_900_LAYOUT)/final/rpe_top.gds: $(STAMPS)/top_900_gds.sha
	mkdir -p $(@D)
	$(TOP_PYTHON) flow/top/merge_gds.py $(TOP_900_LAYOUT)/eco/rpe_top.def "$(TOP_CELL_GDS) $(ENGINE_900_GDS)" $@ $(TOP_900_GDS_LEFS) \
		> $(@D)/merge_gds.log 2>&1 || { tail -5 $(@D)/merge_gds.log; exit 1; }

TOP_900_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_900_LAYOUT)/handoff_sdc/rpe_top.$(mode).$(corner).sdc))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call handoff_sdc_900,top,$(mode),$(corner)))))
TOP_900_HANDOFF := $(HANDOFF_900)/rpe_top
TOP_900_HANDOFF_FILES := $(TOP_900_LAYOUT)/final/rpe_top.gds $(TOP_900_LAYOUT)/final/rpe_top.lef \
	$(TOP_900_LAYOUT)/final/rpe_top_slow.lib $(TOP_900_LAYOUT)/final/rpe_top_fast.lib $(TOP_900_LAYOUT)/final/rpe_top.v \
	$(TOP_900_LAYOUT)/final/rpe_top_slow.spef $(TOP_900_LAYOUT)/final/rpe_top_fast.spef $(TOP_900_LAYOUT)/final/rpe_top.def \
	$(TOP_900_LAYOUT)/place_global/scan_chains.tsv $(TOP_900_HANDOFF_SDC)
TOP_900_HANDOFF_SOURCES := $(foreach file,$(TOP_900_HANDOFF_FILES),rpe_top/$(notdir $(file))=$(file)) \
	rpe_top/rpe_top_synth.v=$(TOP_900_NETLIST)
top-900-done: $(TOP_900_LAYOUT)/final/rpe_top.gds $(TOP_900_LAYOUT)/final/rpe_top_slow.lib $(TOP_900_LAYOUT)/final/rpe_top_fast.lib \
	$(TOP_900_HANDOFF_SDC)
handoff-top-900: top-900-done
	rm -rf $(TOP_900_HANDOFF) && mkdir -p $(TOP_900_HANDOFF)
	cp $(TOP_900_HANDOFF_FILES) $(TOP_900_HANDOFF)/
	cp $(TOP_900_NETLIST) $(TOP_900_HANDOFF)/rpe_top_synth.v

# sign-off of both levels of the grade; the top reads the partition's report
signoff-engine-900: engine-900-done
	signoff run signoff/rpe_engine_900.toml
signoff-top-900: top-900-done
	signoff run signoff/rpe_top_900.toml

# floorplan and scan targets on the grade's placed partition and routed top
check-floorplan-900: $(ENGINE_900_LAYOUT)/place_detail/rpe_engine.odb $(TOP_900_LAYOUT)/final/rpe_top.odb
	CHECK_LEVEL=rpe_engine CHECK_DEF=$(ENGINE_900_LAYOUT)/place_detail/rpe_engine.def CHECK_STITCHED=1 \
		CHECK_CHAINS=$(ENGINE_900_LAYOUT)/place_global/scan_chains.tsv $(PNR) scripts/check_floorplan.tcl
	ENGINE_ABSTRACT=$(dir $(ENGINE_900_PHYSICAL)) CHECK_LEVEL=rpe_top CHECK_DEF=$(TOP_900_LAYOUT)/final/rpe_top.def CHECK_STITCHED=1 \
		CHECK_CHAINS=$(TOP_900_LAYOUT)/place_global/scan_chains.tsv $(PNR) scripts/check_floorplan.tcl

# the project's own checks on the grade's shipped top and partition, in a folder of their own
checks-900:
	$(MAKE) checks CHECKS=$(BUILD)/checks_900 SHIPPED_TOP=$(TOP_900_LAYOUT) \
		FINAL_ENGINE_NETLIST=$(ENGINE_900_FINAL)/rpe_engine.v FINAL_ENGINE_DEF=$(ENGINE_900_FINAL)/rpe_engine.def \
		ENGINE_CHAINS=$(ENGINE_900_LAYOUT)/place_global/scan_chains.tsv TOP_CHAINS=$(TOP_900_LAYOUT)/place_global/scan_chains.tsv \
		ENGINE_SPEF_SS=$(ENGINE_900_FINAL)/rpe_engine_slow.spef ENGINE_SPEF_FF=$(ENGINE_900_FINAL)/rpe_engine_fast.spef \
		CHECK_ENGINE_LEF=$(ENGINE_900_ABSTRACT) FLAT_SDC_FUNC=$(TOP_900_SDC) FLAT_SDC_SHIFT=$(TOP_900_SHIFT_SDC) \
		FINAL_ENGINE_GDS=$(ENGINE_900_FINAL)/rpe_engine.gds

# pictures of the grade's placed and routed top
pictures-900: $(TOP_900_LAYOUT)/place_detail/rpe_top.png
$(TOP_900_LAYOUT)/place_detail/rpe_top.png: $(TOP_900_LAYOUT)/place_detail/rpe_top.odb flow/common/picture.tcl
	$(call picture,$(TOP_900_LAYOUT)/place_detail/rpe_top.def,$@,0.2,$(abspath $(ENGINE_900_PHYSICAL)))
picture-top-900-routed: runs/pictures/rpe_top_900_routed.png
$(TOP_900_LAYOUT)/final/rpe_top.png: $(TOP_900_LAYOUT)/final/rpe_top.odb flow/common/picture.tcl
	$(call picture,$(TOP_900_LAYOUT)/final/rpe_top.def,$@,0.2,$(abspath $(ENGINE_900_PHYSICAL)))
runs/pictures/rpe_top_900_routed.png: $(TOP_900_LAYOUT)/final/rpe_top.png
	convert $< -resize 900x $@
