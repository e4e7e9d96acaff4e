.PHONY: route-top eco-top final-top gds-top views-top handoff-top picture-top-routed

layout-top: $(TOP_LAYOUT)/place_detail/rpe_top.odb
route-top: $(TOP_LAYOUT)/route_detail/rpe_top.odb
eco-top: $(TOP_LAYOUT)/eco/rpe_top.odb
final-top: $(TOP_LAYOUT)/final/rpe_top.odb

# the partition's views: the routed ones once they exist, else the placed abstract.
# they enter the stages' stamps by content only, never as targets, so that no call
# for the top rebuilds the partition.
ENGINE_VIEW_FOLDER := $(ENGINE_LAYOUT)/views
ENGINE_TIMING := $(if $(wildcard $(ENGINE_VIEW_FOLDER)/rpe_engine_slow.lib),$(ENGINE_VIEW_FOLDER),$(patsubst %/,%,$(dir $(ENGINE_ABSTRACT))))
ENGINE_TIMING_VIEWS := $(wildcard $(ENGINE_TIMING)/rpe_engine_*.lib $(ENGINE_TIMING)/rpe_engine_*_clock.txt)
ENGINE_PHYSICAL := $(if $(wildcard $(ENGINE_VIEW_FOLDER)/rpe_engine.lef),$(ENGINE_VIEW_FOLDER)/rpe_engine.lef,$(ENGINE_ABSTRACT))
ENGINE_GDS := $(ENGINE_LAYOUT)/final/rpe_engine.gds

TOP_PYTHON := $(or $(PYTHON_EXE),python3)

top_environment = LAYOUT_DESIGN=rpe_top LAYOUT_OUT=$(TOP_LAYOUT) LAYOUT_NETLIST=$(TOP_NETLIST) \
	LAYOUT_SDC=constraints/rpe_top.func.sdc LAYOUT_SHIFT_SDC=constraints/rpe_top.shift.sdc \
	LAYOUT_DONT_USE=$(CELLS_DONT_USE) PLACE_DENSITY=0.40 \
	ENGINE_ABSTRACT=$(dir $(ENGINE_PHYSICAL)) ENGINE_TIMING=$(ENGINE_TIMING) LAYOUT_NET_LAYERS="$(NET_LAYERS)" \
	LAYOUT_NO_NOISE_CURES="$(NO_NOISE_CURES)"
TOP_LAYOUT_SCRIPTS := flow/top/passthrough.tcl flow/top/ports.tcl flow/top/overflow.tcl
TOP_TIMING_SCRIPTS := flow/top/corners.tcl flow/top/clock.tcl constraints/rpe_top.func.sdc constraints/rpe_top.shift.sdc \
	$(CELLS_DONT_USE)

$(eval $(call layout_stage,top,floorplan,$(TOP_NETLIST),constraints/rpe_top.func.sdc $(CELLS_DONT_USE) flow/common/scan_swap.tcl $(TOP_LAYOUT_SCRIPTS)))
top_floorplan_inputs += $(ENGINE_PHYSICAL) $(ENGINE_TIMING_VIEWS)
$(eval $(call layout_stage,top,pdn,$(TOP_LAYOUT)/floorplan/rpe_top.odb))
$(eval $(call layout_stage,top,place_global,$(TOP_LAYOUT)/pdn/rpe_top.odb,constraints/rpe_top.func.sdc flow/top/scan_chains.tcl $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call layout_stage,top,place_detail,$(TOP_LAYOUT)/place_global/rpe_top.odb,constraints/rpe_top.func.sdc $(TOP_LAYOUT_SCRIPTS)))

# clock trees, routing and the final views, timed at both corners
$(eval $(call layout_stage,top,cts,$(TOP_LAYOUT)/place_detail/rpe_top.odb,$(TOP_TIMING_SCRIPTS) $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call layout_stage,top,route_global,$(TOP_LAYOUT)/cts/rpe_top.odb,$(TOP_TIMING_SCRIPTS) $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call layout_stage,top,route_detail,$(TOP_LAYOUT)/route_global/rpe_top.odb,$(TOP_TIMING_SCRIPTS)))
$(eval $(call layout_stage,top,eco,$(TOP_LAYOUT)/route_detail/rpe_top.odb,$(TOP_TIMING_SCRIPTS) flow/top/passthrough.tcl))
$(eval $(call layout_stage,top,final,$(TOP_LAYOUT)/eco/rpe_top.odb,$(TOP_TIMING_SCRIPTS) flow/common/overhang.tcl))
$(foreach stage,place_global place_detail cts route_global route_detail eco final,$(eval top_$(stage)_inputs += $(ENGINE_TIMING_VIEWS)))

$(TOP_LAYOUT)/final/rpe_top.def $(TOP_LAYOUT)/final/rpe_top.v $(TOP_LAYOUT)/final/rpe_top_slow.spef \
	$(TOP_LAYOUT)/final/rpe_top_fast.spef $(TOP_LAYOUT)/final/rpe_top.sdc $(TOP_LAYOUT)/final/rpe_top.lef: \
	$(TOP_LAYOUT)/final/rpe_top.odb

# one timing view for each corner, each in a session with that corner alone
views-top: $(TOP_LAYOUT)/final/rpe_top_slow.lib $(TOP_LAYOUT)/final/rpe_top_fast.lib
$(TOP_LAYOUT)/final/rpe_top_%.lib: $(TOP_LAYOUT)/final/rpe_top.odb $(TOP_LAYOUT)/final/rpe_top_%.spef flow/top/views.tcl
	$(top_environment) LAYOUT_CORNERS=$* $(PNR) flow/top/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

# layout of the top with the partition's and the cells' own
TOP_CELL_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TOP_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach memory,fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef) \
	$(ENGINE_PHYSICAL)
# the ECO's database is the final one's but for parasitics and reports, so its
# layout is merged as soon as the ECO ends
gds-top: $(TOP_LAYOUT)/final/rpe_top.gds
top_gds_inputs := flow/top/merge_gds.py $(TOP_LAYOUT)/eco/rpe_top.def $(TOP_CELL_GDS) $(wildcard $(ENGINE_GDS)) $(TOP_GDS_LEFS)
top_gds_settings := $(TOP_PYTHON) $(ENGINE_GDS)
$(STAMPS)/top_gds.sha: $(TOP_LAYOUT)/eco/rpe_top.odb
$(TOP_LAYOUT)/final/rpe_top.gds: $(STAMPS)/top_gds.sha
	mkdir -p $(@D)
	$(TOP_PYTHON) flow/top/merge_gds.py $(TOP_LAYOUT)/eco/rpe_top.def "$(TOP_CELL_GDS) $(ENGINE_GDS)" $@ $(TOP_GDS_LEFS) \
		> $(@D)/merge_gds.log 2>&1 || { tail -5 $(@D)/merge_gds.log; exit 1; }

# hand-off views in one folder, with constraints for each mode and corner
TOP_CORNERS := slow fast
TOP_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_LAYOUT)/handoff_sdc/rpe_top.$(mode).$(corner).sdc))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call handoff_sdc,top,$(mode),$(corner)))))
TOP_HANDOFF := $(BUILD)/handoff/rpe_top
TOP_HANDOFF_FILES := $(TOP_LAYOUT)/final/rpe_top.gds $(TOP_LAYOUT)/final/rpe_top.lef $(TOP_LAYOUT)/final/rpe_top_slow.lib \
	$(TOP_LAYOUT)/final/rpe_top_fast.lib $(TOP_LAYOUT)/final/rpe_top.v $(TOP_LAYOUT)/final/rpe_top_slow.spef \
	$(TOP_LAYOUT)/final/rpe_top_fast.spef $(TOP_LAYOUT)/final/rpe_top.def $(TOP_LAYOUT)/place_global/scan_chains.tsv \
	$(TOP_HANDOFF_SDC)
TOP_HANDOFF_SOURCES := $(foreach file,$(TOP_HANDOFF_FILES),rpe_top/$(notdir $(file))=$(file)) \
	rpe_top/rpe_top_synth.v=$(TOP_NETLIST)
handoff-top: $(TOP_LAYOUT)/final/rpe_top.gds $(TOP_LAYOUT)/final/rpe_top_slow.lib $(TOP_LAYOUT)/final/rpe_top_fast.lib $(TOP_HANDOFF_SDC)
	rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF)
	cp $(TOP_HANDOFF_FILES) $(TOP_HANDOFF)/
	cp $(TOP_NETLIST) $(TOP_HANDOFF)/rpe_top_synth.v
	ls -l $(TOP_HANDOFF)

check-floorplan-top: $(TOP_LAYOUT)/place_detail/rpe_top.odb
	ENGINE_ABSTRACT=$(dir $(ENGINE_PHYSICAL)) $(call check_floorplan,top,place_detail,1)
	ENGINE_ABSTRACT=$(dir $(ENGINE_PHYSICAL)) CHECK_LEVEL=rpe_top CHECK_STITCHED=1 CHECK_CHAINS=$(TOP_LAYOUT)/place_global/scan_chains.tsv \
		sh scripts/check_floorplan_test.sh $(TOP_LAYOUT)/place_detail/rpe_top.def $(BUILD)/tests/check_floorplan_top "$(PNR) scripts/check_floorplan.tcl"

$(TOP_LAYOUT)/place_detail/rpe_top.png: $(TOP_LAYOUT)/place_detail/rpe_top.odb flow/common/picture.tcl
	$(call picture,$(TOP_LAYOUT)/place_detail/rpe_top.def,$@,0.2,$(abspath $(ENGINE_PHYSICAL)))

# the routed top, reduced for the run records
picture-top-routed: runs/pictures/rpe_top_routed.png
$(TOP_LAYOUT)/final/rpe_top.png: $(TOP_LAYOUT)/final/rpe_top.odb flow/common/picture.tcl
	$(call picture,$(TOP_LAYOUT)/final/rpe_top.def,$@,0.2,$(abspath $(ENGINE_PHYSICAL)))
runs/pictures/rpe_top_routed.png: $(TOP_LAYOUT)/final/rpe_top.png
	convert $< -resize 900x $@

# trial global route of the top, with a congestion picture over the spine
congestion-top: $(TOP_LAYOUT)/congestion/spine.png
$(TOP_LAYOUT)/congestion/overflow.rpt: $(TOP_LAYOUT)/place_detail/rpe_top.odb flow/top/congestion.tcl $(TOP_LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	$(top_environment) $(PNR) flow/top/congestion.tcl > $(@D)/congestion.log 2>&1 || { tail -40 $(@D)/congestion.log; exit 1; }
$(TOP_LAYOUT)/congestion/spine.png: $(TOP_LAYOUT)/congestion/overflow.rpt flow/common/picture.tcl
	PICTURE_AREA="$$(cat $(@D)/spine_area.txt)" PICTURE_CONGESTION=M2-M7 \
		$(call picture,$(TOP_LAYOUT)/place_detail/rpe_top.def,$@,0.1,$(abspath $(ENGINE_PHYSICAL)))
