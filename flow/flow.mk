PROJECT_ROOT := $(CURDIR)
FLOW_DIR := $(PROJECT_ROOT)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
STAMP := $(FLOW_DIR)/stamp.sh

# cell libraries by threshold voltage
# The lists follow each level's VT_LIST, which the lane sets for its own
# targets, so they are expanded in each recipe.
$(BUILD)/acq_lane/%: VT_LIST = $(LANE_VT_LIST)
VT_TAGS = $(patsubst %VT,%,$(VT_LIST))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
cell_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS = $(call cell_libs,SS)
FAST_LIBS = $(call cell_libs,FF)
TYPICAL_LIBS = $(call cell_libs,TT)
TAP_CELL = TAPCELL_ASAP7_75t_$(firstword $(VT_TAGS))

# Flops without a scan twin, latches and the kit's weak cells stay unused.
# DFFASRHQNx1 stays usable for the reset synchronizers alone, because
# their asynchronous assertion has no scan twin in the kit.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF* ICG*

export VT_TAGS THREADS FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS TAP_CELL DONT_USE_CELLS

# macros of each level
# The top is synthesized and placed on views of the placed lane, and takes
# the routed lane's views from the clock tree on. Both LEFs must agree.
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x256.lib
LANE_VIEWS := $(BUILD)/acq_lane/acq_lane.lef $(BUILD)/acq_lane/acq_lane_slow.lib $(BUILD)/acq_lane/acq_lane_fast.lib \
  $(BUILD)/acq_lane/acq_lane_typical.lib
PLACED_LANE_VIEWS := $(BUILD)/acq_lane/placed/acq_lane.lef $(BUILD)/acq_lane/placed/acq_lane_slow.lib \
  $(BUILD)/acq_lane/placed/acq_lane_fast.lib

# The level's SDC sources shared fragments, whose content counts as well.
SDC_FRAGMENTS := $(wildcard constraints/*.sdc)
level_sdc = $($(1)_SDC) $(SDC_FRAGMENTS)

acq_lane_SDC = $(LANE_SDC)
acq_lane_SHIFT_SDC = constraints/acq_lane/shift.sdc

acq_top_SDC = $(TOP_SDC)
acq_top_SHIFT_SDC = constraints/acq_top/shift.sdc
acq_top_PLACE_MACRO_LEFS = $(SRAM_LEFS) $(BUILD)/acq_lane/placed/acq_lane.lef
acq_top_PLACE_MACRO_SLOW_LIBS = $(SRAM_LIBS) $(BUILD)/acq_lane/placed/acq_lane_slow.lib
acq_top_PLACE_MACRO_FAST_LIBS = $(SRAM_LIBS) $(BUILD)/acq_lane/placed/acq_lane_fast.lib
acq_top_MACRO_LEFS = $(SRAM_LEFS) $(BUILD)/acq_lane/acq_lane.lef
acq_top_MACRO_SLOW_LIBS = $(SRAM_LIBS) $(BUILD)/acq_lane/acq_lane_slow.lib
acq_top_MACRO_FAST_LIBS = $(SRAM_LIBS) $(BUILD)/acq_lane/acq_lane_fast.lib

macro_files = $($(1)_MACRO_LEFS) $($(1)_MACRO_SLOW_LIBS) $($(1)_MACRO_FAST_LIBS)
place_macro_files = $($(1)_PLACE_MACRO_LEFS) $($(1)_PLACE_MACRO_SLOW_LIBS) $($(1)_PLACE_MACRO_FAST_LIBS)
level_env = DESIGN=$(1) STAGE_DIR=$(abspath $(BUILD)/$(1)) SDC_FILE=$(abspath $($(1)_SDC)) \
  SHIFT_SDC_FILE=$(abspath $($(1)_SHIFT_SDC)) \
  SETTINGS=$(FLOW_DIR)/$(1)/settings.tcl MACRO_LEFS="$(abspath $($(1)_PLACE_MACRO_LEFS))" \
  MACRO_SLOW_LIBS="$(abspath $($(1)_PLACE_MACRO_SLOW_LIBS))" MACRO_FAST_LIBS="$(abspath $($(1)_PLACE_MACRO_FAST_LIBS))"
routed_env = $(call level_env,$(1)) MACRO_LEFS="$(abspath $($(1)_MACRO_LEFS))" \
  MACRO_SLOW_LIBS="$(abspath $($(1)_MACRO_SLOW_LIBS))" MACRO_FAST_LIBS="$(abspath $($(1)_MACRO_FAST_LIBS))"
stage_inputs = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(1)/settings.tcl $(call place_macro_files,$(1))
routed_stage_inputs = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(1)/settings.tcl $(call macro_files,$(1))
stamp = STAMP_SETTINGS="$(THREADS) $(VT_LIST)" $(STAMP) $@ $(filter-out FORCE,$^)
# $(call stamp_threads,thread count) stamps a stage that runs at another count.
stamp_threads = STAMP_SETTINGS="$(1) $(VT_LIST)" $(STAMP) $@ $(filter-out FORCE,$^)

# The top's detailed route and its ECO run with nothing else beside them in a
# full run, so they take TOP_ROUTE_THREADS; every other stage takes THREADS.
route_threads = $(if $(filter acq_top,$(1)),$(TOP_ROUTE_THREADS),$(THREADS))

# $(call openroad_stage,level,stage,script,input database[,environment[,variables]])
define openroad_stage
	@echo "$(1) $(2)"
	@env $(call $(or $(5),level_env),$(1)) $(6) STAGE_INPUT=$(abspath $(BUILD)/$(1)/$(4)) \
	  STAGE_OUTPUT=$(abspath $(BUILD)/$(1)/$(2).tmp.odb) \
	  time -f 'elapsed %e s, peak %M KB' \
	  $(OPENROAD) -no_init -no_splash -exit $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@tail -1 $(BUILD)/$(1)/$(2).log
	@mv $(BUILD)/$(1)/$(2).tmp.odb $(BUILD)/$(1)/$(2).odb
endef

.PHONY: FORCE
.SECONDARY:
.DELETE_ON_ERROR:
FORCE:

# synthesis
# Elaboration is cheap and gives a netlist without source positions, so
# synthesis reruns only when the elaborated design of its own level changed.
ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS) \
  VT_LIST="$(VT_LIST)" DONT_USE_CELLS="$(SYNTH_DONT_USE)"
RTL_FILES := $(abspath $(sort $(wildcard $(RTL_DIR)/*.sv)))
orfs_level = DESIGN_CONFIG=$(FLOW_DIR)/$(1)/orfs.mk WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  RTL_FILES="$(RTL_FILES)" LEVEL_SDC=$(abspath $($(1)_SDC)) \
  MACRO_LEFS="$(abspath $($(1)_PLACE_MACRO_LEFS))" MACRO_LIBS="$(abspath $($(1)_PLACE_MACRO_SLOW_LIBS))"
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

$(BUILD)/acq_top/elaborate.key: $(PLACED_LANE_VIEWS)

# The top's stages from the clock tree on read the routed lane's views, so
# those are made first. They are order-only here, because each key hashes
# them already and its content must not change with this list.
$(foreach stage,cts shift_hold grt route eco_func eco_shift eco final,$(BUILD)/acq_top/$(stage).key): | $(LANE_VIEWS)

$(BUILD)/%/elaborate.key: FORCE $(RTL_FILES) $(FLOW_DIR)/%/orfs.mk
	@$(stamp) $(call place_macro_files,$*)

$(BUILD)/%/elaborated.rtlil: $(BUILD)/%/elaborate.key
	@echo "$* elaborate"
	@rm -rf $(BUILD)/$*/orfs
	@$(ORFS) $(call orfs_level,$*) do-yosys-canonicalize > $(BUILD)/$*/elaborate.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/elaborate.log; exit 1; }
	@cp $(call orfs_results,$*)/1_1_yosys_canonicalize.rtlil $@

$(BUILD)/%/synth.key: FORCE $(BUILD)/%/elaborated.rtlil $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/%/orfs.mk $(FLOW_DIR)/synth_db.tcl
	@STAMP_SETTINGS="$(THREADS) $(VT_LIST) $(SYNTH_DONT_USE)" $(STAMP) $@ $(filter-out FORCE,$^) \
	  $($*_SDC) $(FLOW_DIR)/load.tcl $(call place_macro_files,$*)

$(BUILD)/%/synth.odb: $(BUILD)/%/synth.key
	@echo "$* synth"
	@cp $(BUILD)/$*/elaborated.rtlil $(call orfs_results,$*)/1_1_yosys_canonicalize.rtlil
	@time -f 'elapsed %e s, peak %M KB' $(ORFS) $(call orfs_level,$*) do-yosys > $(BUILD)/$*/yosys.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/yosys.log; exit 1; }
	@tail -1 $(BUILD)/$*/yosys.log
	@cp $(call orfs_results,$*)/1_2_yosys.v $(BUILD)/$*/synth.v
	$(call openroad_stage,$*,synth,$(FLOW_DIR)/synth_db.tcl,synth.v)

# scan flop swap
$(BUILD)/%/scan.key: FORCE $(BUILD)/%/synth.odb $(FLOW_DIR)/scan.tcl
	@$(stamp) $(call stage_inputs,$*)

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.key
	$(call openroad_stage,$*,scan,$(FLOW_DIR)/scan.tcl,synth.odb)

# floorplan, pins, macros and taps
$(BUILD)/%/floorplan.key: FORCE $(BUILD)/%/scan.odb $(FLOW_DIR)/%/floorplan.tcl
	@$(stamp) $(call stage_inputs,$*)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.key
	$(call openroad_stage,$*,floorplan,$(FLOW_DIR)/$*/floorplan.tcl,scan.odb)

# power grid
$(BUILD)/%/pdn.key: FORCE $(BUILD)/%/floorplan.odb $(FLOW_DIR)/%/pdn.tcl
	@$(stamp) $(call stage_inputs,$*)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.key
	$(call openroad_stage,$*,pdn,$(FLOW_DIR)/$*/pdn.tcl,floorplan.odb)

# global placement and electrical repair
$(BUILD)/%/gpl.key: FORCE $(BUILD)/%/pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/hold_census.tcl
	@$(stamp) $(call level_sdc,$*) $(call stage_inputs,$*)

$(BUILD)/%/gpl.odb: $(BUILD)/%/gpl.key
	$(call openroad_stage,$*,gpl,$(FLOW_DIR)/global_place.tcl,pdn.odb)

# constraint, macro and supply checks on the placed design
$(BUILD)/%/checks.key: FORCE $(BUILD)/%/gpl.odb $(FLOW_DIR)/checks.tcl
	@$(stamp) $(call level_sdc,$*) $(call stage_inputs,$*)

$(BUILD)/%/checks.rpt: $(BUILD)/%/checks.key
	@echo "$* checks"
	@env $(call level_env,$*) STAGE_INPUT=$(abspath $(BUILD)/$*/gpl.odb) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/checks.tcl > $(BUILD)/$*/checks.log 2>&1 \
	  || { cat $(BUILD)/$*/checks.log; exit 1; }
	@cp $(BUILD)/$*/checks.log $@

# detailed placement
$(BUILD)/%/place.key: FORCE $(BUILD)/%/gpl.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/hold_census.tcl
	@$(stamp) $(call level_sdc,$*) $(call stage_inputs,$*)

$(BUILD)/%/place.odb: $(BUILD)/%/place.key
	$(call openroad_stage,$*,place,$(FLOW_DIR)/detail_place.tcl,gpl.odb)

# floorplan and scan targets on the placed and on the final design
$(BUILD)/%/floorplan_check.key: FORCE $(BUILD)/%/place.odb $(BUILD)/%/floorplan.odb $(PROJECT_ROOT)/scripts/floorplan_check.tcl
	@$(stamp) $(call stage_inputs,$*)

$(BUILD)/%/floorplan_check.rpt: $(BUILD)/%/floorplan_check.key
	@echo "$* floorplan check"
	@env $(call level_env,$*) STAGE_INPUT=$(abspath $(BUILD)/$*/place.odb) FLOORPLAN_INPUT=$(abspath $(BUILD)/$*/floorplan.odb) \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/floorplan_check.tcl \
	  > $(BUILD)/$*/floorplan_check.log 2>&1 \
	  || { cat $(BUILD)/$*/floorplan_check.log; exit 1; }
	@cp $(BUILD)/$*/floorplan_check.log $@

$(BUILD)/%/final_floorplan_check.rpt: $(BUILD)/%/final.odb $(BUILD)/%/floorplan.odb $(PROJECT_ROOT)/scripts/floorplan_check.tcl
	@echo "$* final floorplan check"
	@env $(call routed_env,$*) STAGE_INPUT=$(abspath $(BUILD)/$*/final.odb) FLOORPLAN_INPUT=$(abspath $(BUILD)/$*/floorplan.odb) \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/floorplan_check.tcl \
	  > $(BUILD)/$*/final_floorplan_check.log 2>&1 \
	  || { cat $(BUILD)/$*/final_floorplan_check.log; exit 1; }
	@cp $(BUILD)/$*/final_floorplan_check.log $@

# scan chains by placement
$(BUILD)/%/stitch.key: FORCE $(BUILD)/%/place.odb $(FLOW_DIR)/scan_stitch.tcl
	@$(stamp) $(call stage_inputs,$*)

$(BUILD)/%/stitch.odb: $(BUILD)/%/stitch.key
	$(call openroad_stage,$*,stitch,$(FLOW_DIR)/scan_stitch.tcl,place.odb)

$(BUILD)/%/scan_chains.txt $(BUILD)/%/scan_partitions.txt $(BUILD)/%/stitch.v: $(BUILD)/%/stitch.odb
	@test -f $@

# clock tree and timing repair, then hold repair of the chains in shift
.SECONDEXPANSION:
$(BUILD)/%/cts.key: FORCE $(BUILD)/%/stitch.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/hold_census.tcl $$(wildcard $(FLOW_DIR)/$$*/clock_tree.tcl) \
  $$(wildcard $(FLOW_DIR)/$$*/repair.tcl)
	@$(stamp) $(call level_sdc,$*) $(call routed_stage_inputs,$*)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.key
	$(call openroad_stage,$*,cts,$(FLOW_DIR)/cts.tcl,stitch.odb,routed_env)

$(BUILD)/%/shift_hold.key: FORCE $(BUILD)/%/cts.odb $(FLOW_DIR)/shift_hold.tcl $(FLOW_DIR)/hold_census.tcl $$(wildcard $(FLOW_DIR)/$$*/repair.tcl)
	@$(stamp) $(call level_sdc,$*) $($*_SHIFT_SDC) $(call routed_stage_inputs,$*)

$(BUILD)/%/shift_hold.odb: $(BUILD)/%/shift_hold.key
	$(call openroad_stage,$*,shift_hold,$(FLOW_DIR)/shift_hold.tcl,cts.odb,routed_env)

# global route with repair on its parasitics
$(BUILD)/%/grt.key: FORCE $(BUILD)/%/shift_hold.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/hold_census.tcl \
  $$(wildcard $(FLOW_DIR)/$$*/repair.tcl)
	@$(stamp) $(call level_sdc,$*) $(call routed_stage_inputs,$*)

$(BUILD)/%/grt.odb: $(BUILD)/%/grt.key
	$(call openroad_stage,$*,grt,$(FLOW_DIR)/global_route.tcl,shift_hold.odb,routed_env)

# detailed route
$(BUILD)/%/route.key: FORCE $(BUILD)/%/grt.odb $(FLOW_DIR)/detail_route.tcl
	@$(call stamp_threads,$(call route_threads,$*)) $(call routed_stage_inputs,$*)

$(BUILD)/%/route.odb: $(BUILD)/%/route.key
	$(call openroad_stage,$*,route,$(FLOW_DIR)/detail_route.tcl,grt.odb,routed_env,THREADS=$(call route_threads,$*))

# port buffers, slew and hold repair on the routed top, in func and then in
# shift, and the route of the nets that the repairs changed. Each session is
# a stage of its own with its own key, so that a new route restarts from the
# repaired database.
$(BUILD)/acq_top/eco_func.key: FORCE $(BUILD)/acq_top/route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/acq_top/eco_trim.tcl \
  $(FLOW_DIR)/hold_census.tcl
	@$(call stamp_threads,$(TOP_ROUTE_THREADS)) $(call level_sdc,acq_top) $(call routed_stage_inputs,acq_top)

$(BUILD)/acq_top/eco_shift.key: FORCE $(BUILD)/acq_top/eco_func.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_census.tcl
	@$(call stamp_threads,$(TOP_ROUTE_THREADS)) $(call level_sdc,acq_top) $(acq_top_SHIFT_SDC) \
	  $(call routed_stage_inputs,acq_top)

$(BUILD)/acq_top/eco.key: FORCE $(BUILD)/acq_top/eco_shift.odb $(FLOW_DIR)/eco_route.tcl
	@$(call stamp_threads,$(TOP_ROUTE_THREADS)) $(call level_sdc,acq_top) $(call routed_stage_inputs,acq_top)

eco_session = env $(call routed_env,acq_top) THREADS=$(TOP_ROUTE_THREADS) STAGE_INPUT=$(abspath $(BUILD)/acq_top/$(1).odb) \
  STAGE_OUTPUT=$(abspath $(BUILD)/acq_top/$(2).odb) $(4) time -f 'elapsed %e s, peak %M KB' \
  $(OPENROAD) -no_init -no_splash -exit $(3) > $(BUILD)/acq_top/$(subst .tmp,,$(2)).log 2>&1 \
  || { tail -30 $(BUILD)/acq_top/$(subst .tmp,,$(2)).log; exit 1; }; \
  tail -1 $(BUILD)/acq_top/$(subst .tmp,,$(2)).log; \
  mv $(BUILD)/acq_top/$(2).odb $(BUILD)/acq_top/$(subst .tmp,,$(2)).odb

$(BUILD)/acq_top/eco_func.odb: $(BUILD)/acq_top/eco_func.key
	@echo "acq_top eco_func"
	@$(call eco_session,route,eco_func.tmp,$(FLOW_DIR)/eco.tcl,ECO_MODE=func ECO_SDC=$(abspath $(acq_top_SDC)) \
	  ECO_EDITS=$(abspath $(FLOW_DIR)/acq_top/eco_trim.tcl))

$(BUILD)/acq_top/eco_shift.odb: $(BUILD)/acq_top/eco_shift.key
	@echo "acq_top eco_shift"
	@$(call eco_session,eco_func,eco_shift.tmp,$(FLOW_DIR)/eco.tcl,ECO_MODE=shift ECO_SDC=$(abspath $(acq_top_SHIFT_SDC)))

$(BUILD)/acq_top/eco.odb: $(BUILD)/acq_top/eco.key
	@echo "acq_top eco"
	@$(call eco_session,eco_shift,eco.tmp,$(FLOW_DIR)/eco_route.tcl)

# filler, hand-off netlist, DEF and parasitics
acq_lane_ROUTED = route.odb
acq_top_ROUTED = eco.odb

$(BUILD)/%/final.key: FORCE $(BUILD)/%/$$($$*_ROUTED) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/hold_census.tcl
	@$(stamp) $(call level_sdc,$*) $(call routed_stage_inputs,$*)

$(BUILD)/%/final.odb: $(BUILD)/%/final.key
	$(call openroad_stage,$*,final,$(FLOW_DIR)/final.tcl,$($*_ROUTED),routed_env)

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# GDS
# The layer table takes its LEF paths relative to the DEF's folder, so it is
# written beside the DEF. KLayout would also read every other LEF in that
# folder, among them the lane's own view from an earlier build, so the table
# tells it to read only those listed.
acq_lane_GDS_MACROS =
acq_top_GDS_MACROS = $(BUILD)/acq_lane/final.gds
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def $(FLOW_DIR)/flow.mk
	@echo "$* gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(abspath $($*_MACRO_LEFS)) \
	  --reference-dir $(abspath $(BUILD)/$*) > $(BUILD)/$*/gds.log 2>&1 || { tail -30 $(BUILD)/$*/gds.log; exit 1; }
	@sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(BUILD)/$*/klayout.lyt
	@grep -q '<read-lef-with-def>false</read-lef-with-def>' $(BUILD)/$*/klayout.lyt \
	  || { echo "the layer table has no <lefdef> section to limit the LEFs read"; exit 1; }
	@GDS_ALLOW_EMPTY='fakeram.*' time -f 'elapsed %e s, peak %M KB' klayout -zz -rd design_name=$* \
	  -rd in_def=$(abspath $(BUILD)/$*/final.def) -rd in_files="$(CELL_GDS) $($*_GDS_MACROS)" \
	  -rd seal_file="" -rd out_file=$(abspath $(BUILD)/$*/final.tmp.gds) \
	  -rd tech_file=$(abspath $(BUILD)/$*/klayout.lyt) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$*/gds.log 2>&1 || { tail -30 $(BUILD)/$*/gds.log; exit 1; }
	@tail -1 $(BUILD)/$*/gds.log
	@mv $(BUILD)/$*/final.tmp.gds $@

# partition views for the top, one session a corner
# The placed lane's views let the top start before the lane is routed. The
# routed lane's views replace them from the top's clock tree on. The chains
# are stitched first, so that the scan ports have their arcs. Both LEFs
# obstruct the lane's whole outline, so they must agree in full: the top's
# database keeps the master that its floorplan read from the placed one.
$(BUILD)/acq_lane/placed/abstract.key: FORCE $(BUILD)/acq_lane/stitch.odb $(FLOW_DIR)/abstract.tcl
	@$(stamp) $(call level_sdc,acq_lane) $(call stage_inputs,acq_lane)

$(PLACED_LANE_VIEWS) &: $(BUILD)/acq_lane/placed/abstract.key
	@echo "acq_lane placed views"
	@for corner in slow fast; do \
	  env $(call level_env,acq_lane) STAGE_INPUT=$(abspath $(BUILD)/acq_lane/stitch.odb) LOAD_CORNERS=$$corner \
	    VIEW_DIR=$(abspath $(BUILD)/acq_lane/placed) \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/abstract.tcl > $(BUILD)/acq_lane/placed/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/acq_lane/placed/abstract_$$corner.log; exit 1; }; \
	done

$(BUILD)/acq_lane/abstract.key: FORCE $(BUILD)/acq_lane/final.odb $(BUILD)/acq_lane/final.spef $(FLOW_DIR)/abstract.tcl
	@$(stamp) $(call level_sdc,acq_lane) $(call stage_inputs,acq_lane)

$(LANE_VIEWS) &: $(BUILD)/acq_lane/abstract.key $(PLACED_LANE_VIEWS)
	@echo "acq_lane views"
	@for corner in slow fast typical; do \
	  env $(call level_env,acq_lane) STAGE_INPUT=$(abspath $(BUILD)/acq_lane/final.odb) LOAD_CORNERS=$$corner \
	    VIEW_DIR=$(abspath $(BUILD)/acq_lane) SPEF_FILE=$(abspath $(BUILD)/acq_lane/final.spef) \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/abstract.tcl > $(BUILD)/acq_lane/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/acq_lane/abstract_$$corner.log; exit 1; }; \
	done
	@diff -q -I '^#' $(BUILD)/acq_lane/placed/acq_lane.lef $(BUILD)/acq_lane/acq_lane.lef \
	  || { echo "the routed lane's LEF differs from the placed lane's, on which the top was built"; exit 1; }

# layout pictures
acq_lane_IMAGE_SIZE = 320 800
acq_top_IMAGE_SIZE = 1000 500

runs/%_placed.png: $(BUILD)/%/place.odb $(FLOW_DIR)/image.tcl $(FLOW_DIR)/image.py
	@mkdir -p runs
	@env $(call level_env,$*) STAGE_INPUT=$(abspath $<) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/image.tcl > $(BUILD)/$*/image.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/image.log; exit 1; }
	klayout -zz -r $(FLOW_DIR)/image.py -rd boxes=$(BUILD)/$*/image.txt \
	  -rd image=$@ \
	  -rd width=$(word 1,$($*_IMAGE_SIZE)) -rd height=$(word 2,$($*_IMAGE_SIZE))

runs/%_routed.png: $(BUILD)/%/final.gds $(FLOW_DIR)/gds_image.py
	@mkdir -p runs
	klayout -zz -r $(FLOW_DIR)/gds_image.py -rd gds=$(abspath $<) \
	  -rd image=$@ \
	  -rd width=$(word 1,$($*_IMAGE_SIZE)) -rd height=$(word 2,$($*_IMAGE_SIZE))
