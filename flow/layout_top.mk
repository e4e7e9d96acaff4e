layout-top: $(TOP_LAYOUT)/place_detail/rpe_top.odb

top_environment = LAYOUT_DESIGN=rpe_top LAYOUT_OUT=$(TOP_LAYOUT) LAYOUT_NETLIST=$(TOP_NETLIST) \
	LAYOUT_SDC=constraints/rpe_top.func.sdc LAYOUT_DONT_USE=$(CELLS_DONT_USE) PLACE_DENSITY=0.50 \
	ENGINE_ABSTRACT=$(dir $(ENGINE_ABSTRACT)) LAYOUT_NET_LAYERS="$(NET_LAYERS)"
TOP_LAYOUT_SCRIPTS := flow/top/passthrough.tcl

$(eval $(call layout_stage,top,floorplan,$(TOP_NETLIST),constraints/rpe_top.func.sdc $(CELLS_DONT_USE) flow/common/scan_swap.tcl $(ENGINE_ABSTRACT) $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call layout_stage,top,pdn,$(TOP_LAYOUT)/floorplan/rpe_top.odb))
$(eval $(call layout_stage,top,place_global,$(TOP_LAYOUT)/pdn/rpe_top.odb,constraints/rpe_top.func.sdc $(TOP_LAYOUT_SCRIPTS)))
$(eval $(call layout_stage,top,place_detail,$(TOP_LAYOUT)/place_global/rpe_top.odb,constraints/rpe_top.func.sdc flow/common/scan_plan.tcl $(TOP_LAYOUT_SCRIPTS)))

check-floorplan-top: $(TOP_LAYOUT)/place_detail/rpe_top.odb
	ENGINE_ABSTRACT=$(dir $(ENGINE_ABSTRACT)) $(call check_floorplan,top,place_detail)

$(TOP_LAYOUT)/place_detail/rpe_top.png: $(TOP_LAYOUT)/place_detail/rpe_top.odb flow/common/picture.tcl
	$(call picture,$(TOP_LAYOUT)/place_detail/rpe_top.def,$@,0.2,$(abspath $(ENGINE_ABSTRACT)))

# trial global route of the top, with a congestion picture over the spine
congestion-top: $(TOP_LAYOUT)/congestion/spine.png
$(TOP_LAYOUT)/congestion/overflow.rpt: $(TOP_LAYOUT)/place_detail/rpe_top.odb flow/top/congestion.tcl $(TOP_LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	$(top_environment) $(PNR) flow/top/congestion.tcl > $(@D)/congestion.log 2>&1 || { tail -40 $(@D)/congestion.log; exit 1; }
$(TOP_LAYOUT)/congestion/spine.png: $(TOP_LAYOUT)/congestion/overflow.rpt flow/common/picture.tcl
	PICTURE_AREA="$$(cat $(@D)/spine_area.txt)" PICTURE_CONGESTION=M2-M7 \
		$(call picture,$(TOP_LAYOUT)/place_detail/rpe_top.def,$@,0.1,$(abspath $(ENGINE_ABSTRACT)))
