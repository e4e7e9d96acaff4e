# Release 1.2 is a functional ECO on release 1.1's routed top. rtl/, tb/ and model/ stay at
# release 1.1, and the patches of eco/eco1/ are applied to a copy of them under the build folder.

.PHONY: eco1-source

ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCE_DONE := $(ECO1_SOURCE)/applied.txt

eco1-source: $(ECO1_SOURCE_DONE)

eco1_source_inputs := $(ECO1_PATCHES) $(sort $(wildcard rtl/*/*.sv tb/* model/*))
eco1_source_settings := $(ECO1_PATCHES)
$(ECO1_SOURCE_DONE): $(STAMPS)/eco1_source.sha
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

# the patched RTL synthesized as the top's was, the partition a black box
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(TOP_RTL))
ECO1_NETLIST := $(ECO1)/synth/rpe_top.v

eco1_synth_inputs := tools/synth.tcl constraints/rpe_top.func.sdc $(CELLS_DONT_USE) $(ECO1_RTL) \
	$(TOP_RTL) $(SLOW_LIBERTY) $(TOP_MACRO_LIBERTY)
eco1_synth_settings := $(TOOL_VERSIONS) $(call synth_variables,rpe_top,$(ECO1_NETLIST),$(TOP_MACRO_LIBERTY),$(ECO1_RTL),rpe_engine,1)
$(STAMPS)/eco1_synth.sha: $(CELLS_DONT_USE) $(ECO1_SOURCE_DONE)
$(ECO1_NETLIST): $(STAMPS)/eco1_synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synth_variables,rpe_top,$@,$(TOP_MACRO_LIBERTY),$(ECO1_RTL),rpe_engine,1) \
		$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/summary.txt

# the ECO on release 1.1's final top: edits from the resynthesized netlist, scan,
# repair of the new paths, incremental routing, then the final stage's views
ECO1_LAYOUT := $(BUILD)/rpe_top_eco1
ECO1_START := $(TOP_LAYOUT)/final
ECO1_START_CHAINS := $(TOP_LAYOUT)/place_global/scan_chains.tsv
ECO1_CHAINS := $(ECO1_LAYOUT)/eco/scan_chains.tsv
ECO1_PATCHED_SYNTH := $(ECO1_LAYOUT)/patch/rpe_top_synth.v
ECO1_LEFS := $(KIT_CELL_LEF) $(foreach macro,$(TOP_MACROS),$(ASAP7)/lef/$(macro).lef) $(ENGINE_PHYSICAL)
eco1_environment = $(top_environment) LAYOUT_OUT=$(ECO1_LAYOUT) LAYOUT_NETLIST=$(ECO1_NETLIST) \
	ECO_START=$(ECO1_START) ECO_EDITS=$(ECO1_LAYOUT)/patch/edits.txt ECO_CHAINS=$(ECO1_START_CHAINS)

.PHONY: eco1-patched-synth eco1 eco1-synth eco1-patch eco1-final eco1-gds eco1-views handoff-eco1 check-floorplan-eco1 picture-eco1-routed
eco1-synth: $(ECO1_NETLIST)
eco1-patch: $(ECO1_LAYOUT)/patch/edits.txt
eco1-patched-synth: $(ECO1_PATCHED_SYNTH)
eco1: $(ECO1_LAYOUT)/eco/rpe_top.odb
eco1-final: $(ECO1_LAYOUT)/final/rpe_top.odb

eco1_patch_inputs := flow/top/eco1_patch.py eco/eco1/registers.txt $(ECO1_NETLIST) \
	$(ECO1_START)/rpe_top.v $(ECO1_LEFS)
eco1_patch_settings := $(ECO1_LEFS)
$(STAMPS)/eco1_patch.sha: $(ECO1_NETLIST) $(ECO1_START)/rpe_top.v
$(ECO1_LAYOUT)/patch/edits.txt: $(STAMPS)/eco1_patch.sha
	mkdir -p $(@D)
	$(PYTHON) flow/top/eco1_patch.py --new $(ECO1_NETLIST) --database $(ECO1_START)/rpe_top.v \
		--registers eco/eco1/registers.txt $(addprefix --lef ,$(ECO1_LEFS)) --edits $@ --summary $(@D)/summary.txt
	cat $(@D)/summary.txt | head -5

# the same patch on release 1.1's synthesized netlist, which the sign-off's equivalence
# compares register by register with the ECO's final netlist
eco1_patched_synth_inputs := flow/top/eco1_patch.py eco/eco1/registers.txt $(ECO1_NETLIST) $(TOP_NETLIST) $(ECO1_LEFS)
eco1_patched_synth_settings := $(ECO1_LEFS)
$(STAMPS)/eco1_patched_synth.sha: $(ECO1_NETLIST) $(TOP_NETLIST)
$(ECO1_PATCHED_SYNTH): $(STAMPS)/eco1_patched_synth.sha
	mkdir -p $(@D)
	$(PYTHON) flow/top/eco1_patch.py --new $(ECO1_NETLIST) --database $(TOP_NETLIST) \
		--registers eco/eco1/registers.txt $(addprefix --lef ,$(ECO1_LEFS)) --edits $(@D)/synth_edits.txt \
		--summary $(@D)/synth_summary.txt --netlist-out $@
	cat $(@D)/synth_summary.txt | head -5

eco1_eco_inputs := flow/top/eco1.tcl $(COMMON_LAYOUT) $(TOP_TIMING_SCRIPTS) flow/top/passthrough.tcl \
	$(ECO1_LAYOUT)/patch/edits.txt $(ECO1_START)/rpe_top.odb $(ECO1_START)/rpe_top_slow.spef \
	$(ECO1_START)/rpe_top_fast.spef $(ECO1_START_CHAINS) $(ENGINE_TIMING_VIEWS)
eco1_eco_settings := $(TOOL_VERSIONS) $(eco1_environment)
$(STAMPS)/eco1_eco.sha: $(ECO1_LAYOUT)/patch/edits.txt $(ECO1_START)/rpe_top.odb $(ECO1_START)/rpe_top_slow.spef
$(ECO1_LAYOUT)/eco/rpe_top.odb: $(STAMPS)/eco1_eco.sha
	mkdir -p $(@D)
	$(eco1_environment) $(PNR) flow/top/eco1.tcl > $(@D)/eco.log 2>&1 || { tail -40 $(@D)/eco.log; exit 1; }
$(ECO1_CHAINS): $(ECO1_LAYOUT)/eco/rpe_top.odb

eco1_final_inputs := flow/top/final.tcl $(COMMON_LAYOUT) $(TOP_TIMING_SCRIPTS) $(ECO1_LAYOUT)/eco/rpe_top.odb $(ENGINE_TIMING_VIEWS)
eco1_final_settings := $(TOOL_VERSIONS) $(eco1_environment)
$(STAMPS)/eco1_final.sha: $(ECO1_LAYOUT)/eco/rpe_top.odb
$(ECO1_LAYOUT)/final/rpe_top.odb: $(STAMPS)/eco1_final.sha
	mkdir -p $(@D)
	$(eco1_environment) $(PNR) flow/top/final.tcl > $(@D)/final.log 2>&1 || { tail -40 $(@D)/final.log; exit 1; }
$(ECO1_LAYOUT)/final/rpe_top.def $(ECO1_LAYOUT)/final/rpe_top.v $(ECO1_LAYOUT)/final/rpe_top_slow.spef \
	$(ECO1_LAYOUT)/final/rpe_top_fast.spef $(ECO1_LAYOUT)/final/rpe_top.sdc $(ECO1_LAYOUT)/final/rpe_top.lef: \
	$(ECO1_LAYOUT)/final/rpe_top.odb

eco1-views: $(ECO1_LAYOUT)/final/rpe_top_slow.lib $(ECO1_LAYOUT)/final/rpe_top_fast.lib
$(ECO1_LAYOUT)/final/rpe_top_%.lib: $(ECO1_LAYOUT)/final/rpe_top.odb $(ECO1_LAYOUT)/final/rpe_top_%.spef flow/top/views.tcl
	$(eco1_environment) LAYOUT_CORNERS=$* $(PNR) flow/top/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

eco1-gds: $(ECO1_LAYOUT)/final/rpe_top.gds
eco1_gds_inputs := flow/top/merge_gds.py $(ECO1_LAYOUT)/eco/rpe_top.def $(TOP_CELL_GDS) $(wildcard $(ENGINE_GDS)) $(TOP_GDS_LEFS)
eco1_gds_settings := $(TOP_PYTHON) $(ENGINE_GDS)
$(STAMPS)/eco1_gds.sha: $(ECO1_LAYOUT)/eco/rpe_top.odb
$(ECO1_LAYOUT)/final/rpe_top.gds: $(STAMPS)/eco1_gds.sha
	mkdir -p $(@D)
	$(TOP_PYTHON) flow/top/merge_gds.py $(ECO1_LAYOUT)/eco/rpe_top.def "$(TOP_CELL_GDS) $(ENGINE_GDS)" $@ $(TOP_GDS_LEFS) \
		> $(@D)/merge_gds.log 2>&1 || { tail -5 $(@D)/merge_gds.log; exit 1; }

# hand-off constraints of the ECO's top, one mode and corner a session
ECO1_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(ECO1_LAYOUT)/handoff_sdc/rpe_top.$(mode).$(corner).sdc))
define eco1_handoff_sdc
$(ECO1_LAYOUT)/handoff_sdc/rpe_top.$(1).$(2).sdc: $(ECO1_LAYOUT)/final/rpe_top.odb $(ECO1_LAYOUT)/final/rpe_top_$(2).spef \
		constraints/rpe_top.$(1).sdc flow/common/handoff_sdc.tcl $(COMMON_LAYOUT) flow/top/corners.tcl
	mkdir -p $$(@D)
	$$(eco1_environment) LAYOUT_SDC=constraints/rpe_top.$(1).sdc HANDOFF_CORNER=$(2) HANDOFF_OUT=$$@ \
		$(PNR) flow/common/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	$$(eco1_environment) LAYOUT_SDC=$$@ HANDOFF_CORNER=$(2) HANDOFF_FLOW_TIMING=$$(basename $$@).timing \
		HANDOFF_OUT=$$(basename $$@).compare $(PNR) flow/common/handoff_sdc.tcl > $$(basename $$@).compare.log 2>&1 \
		|| { tail -20 $$(basename $$@).compare.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call eco1_handoff_sdc,$(mode),$(corner)))))

# the shipped top is the ECO's, with its own chain list and the resynthesized netlist
ECO1_HANDOFF_FILES := $(ECO1_LAYOUT)/final/rpe_top.gds $(ECO1_LAYOUT)/final/rpe_top.lef $(ECO1_LAYOUT)/final/rpe_top_slow.lib \
	$(ECO1_LAYOUT)/final/rpe_top_fast.lib $(ECO1_LAYOUT)/final/rpe_top.v $(ECO1_LAYOUT)/final/rpe_top_slow.spef \
	$(ECO1_LAYOUT)/final/rpe_top_fast.spef $(ECO1_LAYOUT)/final/rpe_top.def $(ECO1_CHAINS) $(ECO1_HANDOFF_SDC)
ECO1_HANDOFF_SOURCES := $(foreach file,$(ECO1_HANDOFF_FILES),rpe_top/$(notdir $(file))=$(file)) \
	rpe_top/rpe_top_synth.v=$(ECO1_NETLIST)
handoff-eco1: $(ECO1_LAYOUT)/final/rpe_top.gds $(ECO1_LAYOUT)/final/rpe_top_slow.lib $(ECO1_LAYOUT)/final/rpe_top_fast.lib \
		$(ECO1_HANDOFF_SDC)
	rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF)
	cp $(ECO1_HANDOFF_FILES) $(TOP_HANDOFF)/
	cp $(ECO1_NETLIST) $(TOP_HANDOFF)/rpe_top_synth.v
	ls -l $(TOP_HANDOFF)

# floorplan and scan targets on the ECO's routed top, with the ECO's chain list
check-floorplan-eco1: $(ECO1_LAYOUT)/final/rpe_top.odb
	ENGINE_ABSTRACT=$(dir $(ENGINE_PHYSICAL)) CHECK_LEVEL=rpe_top CHECK_DEF=$(ECO1_LAYOUT)/final/rpe_top.def CHECK_STITCHED=1 \
		CHECK_CHAINS=$(ECO1_CHAINS) $(PNR) scripts/check_floorplan.tcl

# the routed ECO top, reduced for the run records
picture-eco1-routed: runs/pictures/rpe_top_eco1_routed.png
$(ECO1_LAYOUT)/final/rpe_top.png: $(ECO1_LAYOUT)/final/rpe_top.odb flow/common/picture.tcl
	$(call picture,$(ECO1_LAYOUT)/final/rpe_top.def,$@,0.2,$(abspath $(ENGINE_PHYSICAL)))
runs/pictures/rpe_top_eco1_routed.png: $(ECO1_LAYOUT)/final/rpe_top.png
	convert $< -resize 900x $@
check-floorplan: check-floorplan-eco1

# the ECO's final netlist proved equal to the patched RTL in two steps, the partition a
# black box: release 1.1's synthesized netlist with the same patch against the patched RTL,
# then the final netlist against that patched netlist. both netlists keep the registers and
# gates of release 1.1's synthesis, whose stages guide the search. a direct job from the
# patched RTL to the final netlist found no correspondence between the registers (run record of
# the ECO), and a step that ends without a proof fails the target.
.PHONY: eq-eco1
eq-eco1: $(BUILD)/eq/rpe_top_eco1/result.txt
eco1_eq_synth_inputs := tools/equiv.tcl tools/rpe_top_eco1.eq.yaml $(ECO1_PATCHED_SYNTH) $(ECO1_RTL) \
	$(SLOW_LIBERTY) $(TOP_MACRO_LIBERTY)
eco1_eq_synth_settings := $(TOOL_VERSIONS)
$(STAMPS)/eco1_eq_synth.sha: $(ECO1_PATCHED_SYNTH) $(ECO1_SOURCE_DONE) $(TOP_NETLIST)
$(BUILD)/eq/rpe_top_eco1_synth/result.txt: $(STAMPS)/eco1_eq_synth.sha
	EQUIV_TOP=rpe_top EQUIV_JOB=rpe_top_eco1 EQUIV_WORK=$(@D) EQUIV_NETLIST=$(ECO1_PATCHED_SYNTH) \
		EQUIV_STAGES=$(dir $(TOP_NETLIST))stages EQUIV_RTL="$(ECO1_RTL)" \
		EQUIV_LIBERTY="$(SLOW_LIBERTY)" EQUIV_MACRO_LIBERTY="$(TOP_MACRO_LIBERTY)" EQUIV_BLACKBOX=rpe_engine \
		$(EQUIV)
eco1_eq_inputs := tools/equiv.tcl tools/rpe_top_eco1.eq.yaml $(ECO1_LAYOUT)/final/rpe_top.v $(ECO1_PATCHED_SYNTH) \
	$(ECO1_SOURCE)/rtl/engine/rpe_engine.sv $(SLOW_LIBERTY) $(TOP_MACRO_LIBERTY) $(BUILD)/eq/rpe_top_eco1_synth/result.txt
eco1_eq_settings := $(TOOL_VERSIONS)
$(STAMPS)/eco1_eq.sha: $(ECO1_LAYOUT)/final/rpe_top.v $(ECO1_PATCHED_SYNTH) $(ECO1_SOURCE_DONE) \
	$(BUILD)/eq/rpe_top_eco1_synth/result.txt
$(BUILD)/eq/rpe_top_eco1/result.txt: $(STAMPS)/eco1_eq.sha
	EQUIV_TOP=rpe_top EQUIV_JOB=rpe_top_eco1 EQUIV_WORK=$(@D) EQUIV_NETLIST=$(ECO1_LAYOUT)/final/rpe_top.v \
		EQUIV_STAGES=$(dir $(TOP_NETLIST))stages \
		EQUIV_RTL="$(ECO1_PATCHED_SYNTH) $(ECO1_SOURCE)/rtl/engine/rpe_engine.sv" \
		EQUIV_LIBERTY="$(SLOW_LIBERTY)" EQUIV_MACRO_LIBERTY="$(TOP_MACRO_LIBERTY)" EQUIV_BLACKBOX=rpe_engine \
		$(EQUIV)
