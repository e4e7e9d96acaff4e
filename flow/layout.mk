include tools/layout.mk

.PHONY: layout layout-engine place-engine layout-top engine-abstract engine-views handoff-engine \
	check-floorplan check-floorplan-engine check-floorplan-top pictures congestion-top

ENGINE_LAYOUT := $(BUILD)/rpe_engine
TOP_LAYOUT := $(BUILD)/rpe_top
ENGINE_ABSTRACT := $(ENGINE_LAYOUT)/abstract/rpe_engine.lef

layout: layout-engine layout-top
place-engine: $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb
layout-engine: $(ENGINE_LAYOUT)/final/rpe_engine.gds
engine-abstract: $(ENGINE_ABSTRACT)

# the engine's placed netlist and DEF are what equivalence and the early sign-off take
ENGINE_PLACED_NETLIST := $(ENGINE_LAYOUT)/place_global/rpe_engine.v
ENGINE_EARLY := $(ENGINE_LAYOUT)/place_global/rpe_engine.def

COMMON_LAYOUT := flow/common/libraries.tcl flow/common/stage.tcl

# settings by level; placement density is the placer's target in the free rows
ENGINE_LAYOUT_SDC := constraints/rpe_engine.func.sdc
engine_environment = LAYOUT_DESIGN=rpe_engine LAYOUT_OUT=$(ENGINE_LAYOUT) LAYOUT_NETLIST=$(ENGINE_NETLIST) \
	LAYOUT_SDC=$(ENGINE_LAYOUT_SDC) LAYOUT_DONT_USE=$(CELLS_DONT_USE) PLACE_DENSITY=0.45

# one stage: stamp of its inputs, then the script on the previous stage's database
# $(1) level, $(2) stage, $(3) previous stage's database or netlist, $(4) further inputs
define layout_stage
$(1)_$(2)_inputs := flow/$(1)/$(2).tcl $(COMMON_LAYOUT) $(3) $(4)
$(1)_$(2)_settings := $(TOOL_VERSIONS) $$($(1)_environment)
$(STAMPS)/$(1)_$(2).sha: $(3) $(4)
$(BUILD)/rpe_$(1)/$(2)/rpe_$(1).odb: $(STAMPS)/$(1)_$(2).sha
	mkdir -p $$(@D)
	$$($(1)_environment) $(PNR) flow/$(1)/$(2).tcl > $$(@D)/$(2).log 2>&1 || { tail -40 $$(@D)/$(2).log; exit 1; }
endef

$(eval $(call layout_stage,engine,floorplan,$(ENGINE_NETLIST),$(ENGINE_LAYOUT_SDC) $(CELLS_DONT_USE) flow/common/scan_swap.tcl))
$(eval $(call layout_stage,engine,pdn,$(ENGINE_LAYOUT)/floorplan/rpe_engine.odb))
$(eval $(call layout_stage,engine,place_global,$(ENGINE_LAYOUT)/pdn/rpe_engine.odb,$(ENGINE_LAYOUT_SDC) flow/common/scan_plan.tcl flow/common/scan_stitch.tcl))
$(eval $(call layout_stage,engine,place_detail,$(ENGINE_LAYOUT)/place_global/rpe_engine.odb,$(ENGINE_LAYOUT_SDC)))
$(eval $(call layout_stage,engine,clock_tree,$(ENGINE_LAYOUT)/place_detail/rpe_engine.odb,$(ENGINE_LAYOUT_SDC)))
$(eval $(call layout_stage,engine,timing_repair,$(ENGINE_LAYOUT)/clock_tree/rpe_engine.odb,$(ENGINE_LAYOUT_SDC)))
$(eval $(call layout_stage,engine,global_route,$(ENGINE_LAYOUT)/timing_repair/rpe_engine.odb,$(ENGINE_LAYOUT_SDC)))
$(eval $(call layout_stage,engine,detailed_route,$(ENGINE_LAYOUT)/global_route/rpe_engine.odb,$(ENGINE_LAYOUT_SDC)))
$(eval $(call layout_stage,engine,route_repair,$(ENGINE_LAYOUT)/detailed_route/rpe_engine.odb,$(ENGINE_LAYOUT_SDC)))
$(eval $(call layout_stage,engine,final,$(ENGINE_LAYOUT)/route_repair/rpe_engine.odb,$(ENGINE_LAYOUT_SDC)))

ENGINE_CORNERS := slow typical fast
ENGINE_FINAL := $(ENGINE_LAYOUT)/final
$(ENGINE_FINAL)/rpe_engine.def $(ENGINE_FINAL)/rpe_engine.v $(ENGINE_FINAL)/rpe_engine_supplies.v \
	$(foreach corner,$(ENGINE_CORNERS),$(ENGINE_FINAL)/rpe_engine_$(corner).spef): $(ENGINE_FINAL)/rpe_engine.odb

# the layout in GDS, merged with the cells' own layouts
engine_gds_inputs := flow/common/merge_gds.py $(ENGINE_FINAL)/rpe_engine.def
engine_gds_settings := $(PYTHON_EXE)
$(STAMPS)/engine_gds.sha: $(ENGINE_FINAL)/rpe_engine.def
$(ENGINE_FINAL)/rpe_engine.gds: $(STAMPS)/engine_gds.sha
	$(PYTHON_EXE) flow/common/merge_gds.py $(ENGINE_FINAL)/rpe_engine.def $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# equivalence of the routed netlist with the RTL, as for the placed one
.PHONY: eq-engine-final
eq-engine-final: $(BUILD)/eq/rpe_engine_final/result.txt
engine_eq_final_inputs := tools/equiv.tcl tools/rpe_engine.eq.yaml $(ENGINE_FINAL)/rpe_engine.v \
	$(ENGINE_NETLIST) $(ENGINE_RTL) $(SLOW_LIBERTY) $(ENGINE_MACRO_LIBERTY)
engine_eq_final_settings := $(TOOL_VERSIONS)
$(STAMPS)/engine_eq_final.sha: $(ENGINE_FINAL)/rpe_engine.v
$(BUILD)/eq/rpe_engine_final/result.txt: $(STAMPS)/engine_eq_final.sha
	EQUIV_TOP=rpe_engine EQUIV_WORK=$(@D) EQUIV_NETLIST=$(ENGINE_FINAL)/rpe_engine.v \
		EQUIV_STAGES=$(dir $(ENGINE_NETLIST))stages EQUIV_RTL="$(ENGINE_RTL)" \
		EQUIV_LIBERTY="$(SLOW_LIBERTY)" EQUIV_MACRO_LIBERTY="$(ENGINE_MACRO_LIBERTY)" EQUIV_BLACKBOX= \
		$(EQUIV)

# the partition's views for the top, one session a corner
ENGINE_VIEWS := $(ENGINE_LAYOUT)/views
define engine_view
engine_view_$(1)_inputs := flow/engine/views.tcl flow/common/overhang.tcl $(COMMON_LAYOUT) $(ENGINE_FINAL)/rpe_engine.odb \
	$(ENGINE_FINAL)/rpe_engine_$(1).spef $(ENGINE_LAYOUT_SDC)
engine_view_$(1)_settings := $(TOOL_VERSIONS) $$(engine_environment) $(1)
$(STAMPS)/engine_view_$(1).sha: $(ENGINE_FINAL)/rpe_engine_$(1).spef
$(ENGINE_VIEWS)/rpe_engine_$(1).lib: $(STAMPS)/engine_view_$(1).sha
	mkdir -p $$(@D)
	VIEW_CORNER=$(1) $$(engine_environment) $(PNR) flow/engine/views.tcl > $$(@D)/views_$(1).log 2>&1 || { tail -40 $$(@D)/views_$(1).log; exit 1; }
endef
$(foreach corner,$(ENGINE_CORNERS),$(eval $(call engine_view,$(corner))))
$(ENGINE_VIEWS)/rpe_engine.lef: $(ENGINE_VIEWS)/rpe_engine_slow.lib
engine-views: $(ENGINE_VIEWS)/rpe_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/rpe_engine_$(corner).lib)
	tclsh scripts/check_views.tcl $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/rpe_engine_$(corner).lib)
	sh scripts/check_views_test.sh $(ENGINE_VIEWS) $(BUILD)/tests/check_views

# constraints for the hand-off, one mode and corner a session: the final layout's port
# delays resolved to numbers, then timed again as shipped against the flow's slack
# $(1) level, $(2) mode, $(3) corner
HANDOFF_MODES := func shift
define handoff_sdc
$(BUILD)/rpe_$(1)/handoff_sdc/rpe_$(1).$(2).$(3).sdc: $(BUILD)/rpe_$(1)/final/rpe_$(1).odb $(BUILD)/rpe_$(1)/final/rpe_$(1)_$(3).spef \
		constraints/rpe_$(1).$(2).sdc flow/common/handoff_sdc.tcl $(COMMON_LAYOUT) $(if $(filter top,$(1)),flow/top/corners.tcl)
	mkdir -p $$(@D)
	$$($(1)_environment) LAYOUT_SDC=constraints/rpe_$(1).$(2).sdc HANDOFF_CORNER=$(3) HANDOFF_OUT=$$@ \
		$(PNR) flow/common/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	$$($(1)_environment) LAYOUT_SDC=$$@ HANDOFF_CORNER=$(3) HANDOFF_FLOW_TIMING=$$(basename $$@).timing \
		HANDOFF_OUT=$$(basename $$@).compare $(PNR) flow/common/handoff_sdc.tcl > $$(basename $$@).compare.log 2>&1 \
		|| { tail -20 $$(basename $$@).compare.log; exit 1; }
endef
ENGINE_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(ENGINE_CORNERS),$(ENGINE_LAYOUT)/handoff_sdc/rpe_engine.$(mode).$(corner).sdc))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(ENGINE_CORNERS),$(eval $(call handoff_sdc,engine,$(mode),$(corner)))))

# hand-off of the partition in one folder, each file listed with its source for the manifest
ENGINE_HANDOFF := $(BUILD)/handoff/rpe_engine
ENGINE_HANDOFF_FILES := $(ENGINE_FINAL)/rpe_engine.gds $(ENGINE_FINAL)/rpe_engine.def $(ENGINE_VIEWS)/rpe_engine.lef \
	$(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/rpe_engine_$(corner).lib $(ENGINE_VIEWS)/rpe_engine_$(corner)_clock.txt $(ENGINE_FINAL)/rpe_engine_$(corner).spef) \
	$(ENGINE_FINAL)/rpe_engine.v $(ENGINE_FINAL)/rpe_engine_supplies.v $(ENGINE_LAYOUT)/place_global/scan_chains.tsv \
	$(ENGINE_HANDOFF_SDC) flow/cells/cell_list.tcl
ENGINE_HANDOFF_SOURCES := $(foreach file,$(ENGINE_HANDOFF_FILES),rpe_engine/$(notdir $(file))=$(file)) \
	rpe_engine/rpe_engine_synth.v=$(ENGINE_NETLIST)
handoff-engine: engine-views $(ENGINE_FINAL)/rpe_engine.gds $(ENGINE_HANDOFF_SDC)
	rm -rf $(ENGINE_HANDOFF) && mkdir -p $(ENGINE_HANDOFF)
	cp $(ENGINE_HANDOFF_FILES) $(ENGINE_HANDOFF)/
	cp $(ENGINE_NETLIST) $(ENGINE_HANDOFF)/rpe_engine_synth.v
	ls -l $(ENGINE_HANDOFF)

# the partition's abstract and slow timing model for the top
engine_abstract_inputs := flow/engine/abstract.tcl $(COMMON_LAYOUT) $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb constraints/rpe_engine.func.sdc
engine_abstract_settings := $(TOOL_VERSIONS) $(engine_environment)
$(STAMPS)/engine_abstract.sha: $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb
$(ENGINE_ABSTRACT): $(STAMPS)/engine_abstract.sha
	mkdir -p $(@D)
	$(engine_environment) $(PNR) flow/engine/abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -40 $(@D)/abstract.log; exit 1; }

$(ENGINE_LAYOUT)/place_global/rpe_engine.v $(ENGINE_LAYOUT)/place_global/rpe_engine.def: $(ENGINE_LAYOUT)/place_global/rpe_engine.odb

# floorplan and scan targets, at the start and on the placed design
check_floorplan = CHECK_LEVEL=rpe_$(1) CHECK_DEF=$(BUILD)/rpe_$(1)/$(2)/rpe_$(1).def CHECK_STITCHED=$(3) \
	CHECK_CHAINS=$(BUILD)/rpe_$(1)/place_global/scan_chains.tsv $(PNR) scripts/check_floorplan.tcl
check-floorplan: check-floorplan-engine check-floorplan-top
check-floorplan-engine: $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb $(ENGINE_LAYOUT)/pdn/rpe_engine.odb
	$(call check_floorplan,engine,pdn,0)
	$(call check_floorplan,engine,place_detail,1)
	CHECK_LEVEL=rpe_engine CHECK_STITCHED=1 CHECK_CHAINS=$(ENGINE_LAYOUT)/place_global/scan_chains.tsv sh scripts/check_floorplan_test.sh \
		$(ENGINE_LAYOUT)/place_detail/rpe_engine.def $(BUILD)/tests/check_floorplan "$(PNR) scripts/check_floorplan.tcl"

# pictures of the placed levels
picture = PICTURE_DEF=$(abspath $(1)) PICTURE_FILE=$(abspath $(2)) PICTURE_RESOLUTION=$(3) PICTURE_LEFS="$(4)" \
	$(PICTURE) flow/common/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
pictures: $(ENGINE_LAYOUT)/place_detail/rpe_engine.png $(TOP_LAYOUT)/place_detail/rpe_top.png
$(ENGINE_LAYOUT)/place_detail/rpe_engine.png: $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb flow/common/picture.tcl
	$(call picture,$(ENGINE_LAYOUT)/place_detail/rpe_engine.def,$@,0.1,)

# the routed partition, reduced for the run records
runs/pictures/rpe_engine_routed.png: $(ENGINE_FINAL)/rpe_engine.odb flow/common/picture.tcl
	$(call picture,$(ENGINE_FINAL)/rpe_engine.def,$(ENGINE_FINAL)/rpe_engine.png,0.1,)
	convert $(ENGINE_FINAL)/rpe_engine.png -resize 900x $@

include flow/layout_top.mk
