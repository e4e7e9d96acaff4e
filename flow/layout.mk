include tools/layout.mk

.PHONY: layout layout-engine layout-top engine-abstract check-floorplan check-floorplan-engine check-floorplan-top \
	pictures congestion-top

ENGINE_LAYOUT := $(BUILD)/rpe_engine
TOP_LAYOUT := $(BUILD)/rpe_top
ENGINE_ABSTRACT := $(ENGINE_LAYOUT)/abstract/rpe_engine.lef

layout: layout-engine layout-top
layout-engine: $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb
engine-abstract: $(ENGINE_ABSTRACT)

# the engine's placed netlist and DEF are what equivalence and the early sign-off take
ENGINE_PLACED_NETLIST := $(ENGINE_LAYOUT)/place_global/rpe_engine.v
ENGINE_EARLY := $(ENGINE_LAYOUT)/place_global/rpe_engine.def

COMMON_LAYOUT := flow/common/libraries.tcl flow/common/stage.tcl

# settings by level; placement density is the placer's target in the free rows
engine_environment = LAYOUT_DESIGN=rpe_engine LAYOUT_OUT=$(ENGINE_LAYOUT) LAYOUT_NETLIST=$(ENGINE_NETLIST) \
	LAYOUT_SDC=constraints/rpe_engine.func.sdc LAYOUT_DONT_USE=$(CELLS_DONT_USE) PLACE_DENSITY=0.60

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

$(eval $(call layout_stage,engine,floorplan,$(ENGINE_NETLIST),constraints/rpe_engine.func.sdc $(CELLS_DONT_USE) flow/common/scan_swap.tcl))
$(eval $(call layout_stage,engine,pdn,$(ENGINE_LAYOUT)/floorplan/rpe_engine.odb))
$(eval $(call layout_stage,engine,place_global,$(ENGINE_LAYOUT)/pdn/rpe_engine.odb,constraints/rpe_engine.func.sdc))
$(eval $(call layout_stage,engine,place_detail,$(ENGINE_LAYOUT)/place_global/rpe_engine.odb,constraints/rpe_engine.func.sdc flow/common/scan_plan.tcl))

# the partition's abstract and slow timing model for the top
engine_abstract_inputs := flow/engine/abstract.tcl $(COMMON_LAYOUT) $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb constraints/rpe_engine.func.sdc
engine_abstract_settings := $(TOOL_VERSIONS) $(engine_environment)
$(STAMPS)/engine_abstract.sha: $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb
$(ENGINE_ABSTRACT): $(STAMPS)/engine_abstract.sha
	mkdir -p $(@D)
	$(engine_environment) $(PNR) flow/engine/abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -40 $(@D)/abstract.log; exit 1; }

$(ENGINE_LAYOUT)/place_global/rpe_engine.v $(ENGINE_LAYOUT)/place_global/rpe_engine.def: $(ENGINE_LAYOUT)/place_global/rpe_engine.odb

# floorplan and scan targets, at the start and on the placed design
check_floorplan = CHECK_LEVEL=rpe_$(1) CHECK_DEF=$(BUILD)/rpe_$(1)/$(2)/rpe_$(1).def \
	CHECK_CHAINS=$(BUILD)/rpe_$(1)/place_detail/scan_chains.tsv $(PNR) scripts/check_floorplan.tcl
check-floorplan: check-floorplan-engine check-floorplan-top
check-floorplan-engine: $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb
	$(call check_floorplan,engine,floorplan)
	$(call check_floorplan,engine,place_detail)
	CHECK_LEVEL=rpe_engine CHECK_CHAINS=$(ENGINE_LAYOUT)/place_detail/scan_chains.tsv sh scripts/check_floorplan_test.sh \
		$(ENGINE_LAYOUT)/place_detail/rpe_engine.def $(BUILD)/tests/check_floorplan "$(PNR) scripts/check_floorplan.tcl"

# pictures of the placed levels
picture = PICTURE_DEF=$(abspath $(1)) PICTURE_FILE=$(abspath $(2)) PICTURE_RESOLUTION=$(3) PICTURE_LEFS="$(4)" \
	$(PICTURE) flow/common/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
pictures: $(ENGINE_LAYOUT)/place_detail/rpe_engine.png $(TOP_LAYOUT)/place_detail/rpe_top.png
$(ENGINE_LAYOUT)/place_detail/rpe_engine.png: $(ENGINE_LAYOUT)/place_detail/rpe_engine.odb flow/common/picture.tcl
	$(call picture,$(ENGINE_LAYOUT)/place_detail/rpe_engine.def,$@,0.1,)

include flow/layout_top.mk
