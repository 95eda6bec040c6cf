# Kasungu-MRE implementation

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
LEVELS := mre_walker mre_slice mre_top

.DEFAULT_GOAL := help

include tools/tools.mk
-include mk/*.mk

# Sources of each level
RTL_DIR_mre_walker := rtl/walker
RTL_DIR_mre_slice := rtl/slice
RTL_DIR_mre_top := rtl/top
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
rtl_files = $(call packages_first,$(sort $(wildcard rtl/common/*.sv))) \
            $(call packages_first,$(sort $(wildcard $(RTL_DIR_$(1))/*.sv)))

# Macros and hardened blocks
MACROS_mre_walker := fakeram_256x128 fakeram_256x64
MACROS_mre_slice := fakeram_256x128 fakeregfile_64x64
MACROS_mre_top :=
BLOCKS_mre_top := mre_walker mre_slice
block_lefs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block).lef)
block_libs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block)_slow.lib)

# Slow-corner libraries
# LVT comes first and gives the flip-flops and clock gates. SLVT joins it
# for logic only.
LVT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
SLVT_LIBS := $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
synth_libs = $(LVT_LIBS) $(SLVT_LIBS) $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib) $(call block_libs,$(1))

# Cells kept out of synthesis
# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan,
# and the design uses no negative-edge, asynchronous or latch cells.
DONT_USE := DFFHQx4_* DFFLQ* DFFASR* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# Speed grade
# Both grades judge one layout, which closes at the faster one, so the flow
# and the project's own scripts time 1.0 GHz unless GRADE names 850mhz. The
# constraints read the grade from core_grade. Each sign-off configuration
# names its own grade, so the sign-off command runs without it.
GRADE ?= 1ghz
export core_grade := $(GRADE)
SIGNOFF := env -u core_grade signoff
GRADE_FILE := constraints/grades.tcl

# Constraints
# The port budgets use the sign-off tool's helper, which the constraints source
# from its install folder.
SDC_DIR := /opt/signoff
sdc_func = constraints/$(1)_func.sdc
SDC_mre_walker ?= $(call sdc_func,mre_walker)
SDC_mre_slice ?= $(call sdc_func,mre_slice)
SDC_mre_top ?= $(call sdc_func,mre_top)
PARAMETERS_mre_slice ?= LANE_DEPTH=20
RESETS_mre_walker := rst_n
RESETS_mre_slice := rst_n
RESETS_mre_top := rst_core_n rst_fabric_n

# Flow scripts read by every layout stage
FLOW_LIB := flow/lib/procs.tcl flow/lib/extract.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/pdn.tcl flow/lib/tree.tcl $(HOOK_FILES)
level_scripts = flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/grid.tcl) rtl/common/mre_pkg.sv $(KEPT_NETS_$(1))
KEPT_NETS_mre_walker := eco/mre_walker_hairpin_gates.txt

# Content stamp
# The stamp is rewritten only when the digest of its inputs changes, so a
# stage reruns on a changed input and not on a touched one.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# TOP_CLOCK_BRANCHES = data or early builds a trial clock structure of the
# top (flow/mre_top/clock_branches.tcl); empty builds the released one.
TOP_CLOCK_BRANCHES ?=
CLOCK_BRANCHES_mre_top = $(TOP_CLOCK_BRANCHES)

flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_CLOCK_BRANCHES=$(CLOCK_BRANCHES_$(1)) \
           FLOW_SDC="$(SDC_$(1))" FLOW_BLOCKS="$(foreach block,$(BLOCKS_$(1)),$(block) $(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib)"

.PHONY: FORCE help synth-all ci-flow
.SECONDARY:
FORCE:

# Synthesis
$(BUILD)/%/synth.stamp: FORCE
	$(call content_stamp,$(call rtl_files,$*) $(SDC_$*) $(GRADE_FILE) tools/synth.tcl $(call block_libs,$*),$(PARAMETERS_$*) $(DONT_USE) $(call synth_libs,$*) $(GRADE))

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp
	@echo "synth: $* from $(words $(call rtl_files,$*)) files"
	@SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$* SYNTH_LIBS="$(call synth_libs,$*)" SYNTH_DONT_USE="$(DONT_USE)" \
	 SYNTH_FILES="$(call rtl_files,$*)" SYNTH_SDC="$(SDC_$*)" SYNTH_SDC_DIR=$(SDC_DIR) SYNTH_RESETS="$(RESETS_$*)" SYNTH_PARAMETERS="$(PARAMETERS_$*)" \
	 SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" FLOW_THREADS=$(FLOW_THREADS) \
	 $(SYNTH_RUN) > $(BUILD)/$*/1_synth.log 2>&1 || { tail -30 $(BUILD)/$*/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|worst slack" $(BUILD)/$*/1_synth.log

# Floorplan, scan swap and grid
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	$(call content_stamp,$(BUILD)/$*/1_synth.v $(SDC_$*) $(GRADE_FILE) $(FLOW_LIB) flow/lib/2_floorplan.tcl $(call level_scripts,$*) $(call block_views,$*),$(GRADE))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	@echo "floorplan: $*"
	@$(call flow_env,$*) $(PNR_RUN) -log $(BUILD)/$*/2_floorplan.log flow/lib/2_floorplan.tcl > /dev/null 2>&1 || \
	 { grep -h "check: FAIL\|ERROR\|Error" $(BUILD)/$*/2_floorplan.log | head -20; exit 1; }
	@grep -h "^floorplan:\|^scan:\|^flow:" $(BUILD)/$*/2_floorplan.log

# Global placement, scan stitching, repair and detailed placement
$(BUILD)/%/place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/$*/2_floorplan.def $(SDC_$*) $(GRADE_FILE) $(FLOW_LIB) flow/lib/3_place.tcl $(call level_scripts,$*) $(call block_views,$*),$(GRADE))

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.v: $(BUILD)/%/place.stamp
	@echo "place: $*"
	@$(call flow_env,$*) $(PNR_RUN) -log $(BUILD)/$*/3_place.log flow/lib/3_place.tcl > /dev/null 2>&1 || \
	 { grep -h "check: FAIL\|ERROR\|Error" $(BUILD)/$*/3_place.log | head -20; exit 1; }
	@grep -h "^place:\|^scan:\|^flow:" $(BUILD)/$*/3_place.log

# Clock trees, repair and detailed placement
$(BUILD)/%/cts.stamp: $(BUILD)/%/3_place.odb FORCE
	$(call content_stamp,$(BUILD)/$*/3_place.def $(SDC_$*) $(GRADE_FILE) $(FLOW_LIB) flow/lib/4_cts.tcl flow/$*/clock.tcl $(wildcard flow/$*/clock_*.tcl) $(call level_scripts,$*) $(call block_views,$*),$(CLOCK_BRANCHES_$*) $(GRADE))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	@echo "cts: $*"
	$(call layout_stage,$*,4_cts,cts clock)

# Global route, repair, antennas and detailed route
$(BUILD)/%/route.stamp: $(BUILD)/%/4_cts.odb FORCE
	$(call content_stamp,$(BUILD)/$*/4_cts.def $(SDC_$*) $(GRADE_FILE) $(FLOW_LIB) flow/lib/5_route.tcl $(call level_scripts,$*),$(GRADE))

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	@echo "route: $*"
	$(call layout_stage,$*,5_route,route global_route)

# Fill, final netlist, parasitics and reports
$(BUILD)/%/final.stamp: $(BUILD)/%/5_route.odb FORCE
	$(call content_stamp,$(BUILD)/$*/5_route.def $(SDC_$*) $(GRADE_FILE) $(FLOW_LIB) flow/lib/6_final.tcl $(call level_scripts,$*),$(GRADE))

$(BUILD)/%/6_final.odb: $(BUILD)/%/final.stamp
	@echo "final: $*"
	$(call layout_stage,$*,6_final,final clock)

# The stage writes these after the database
$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.sdc: $(BUILD)/%/6_final.odb ;

# Merged layout
# A partition's pin shapes are copied to the drawing layers, so that the
# top's wires meet metal where they end on them. The fakerams have no
# layout and stay empty.
GDS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY := fake.*
cell_gds = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
gds_lefs = $(LEF_FILES) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(call block_lefs,$(1))
block_gds = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/6_final.gds)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

$(BUILD)/%/gds.stamp: $(BUILD)/%/6_final.def FORCE
	$(call content_stamp,$(BUILD)/$*/6_final.def flow/lib/gds.py $(call block_gds,$*),$(if $(BLOCKS_$*),0,1))

$(BUILD)/%/6_final.gds: $(BUILD)/%/gds.stamp
	@echo "gds: $*"
	@klayout -zz -r flow/lib/gds.py -rd def=$(BUILD)/$*/6_final.def -rd out=$@ -rd lyt=$(GDS_LYT) \
	 -rd lefs="$(call gds_lefs,$*)" -rd gds="$(call block_gds,$*) $(cell_gds)" -rd empty='$(GDS_EMPTY)' \
	 -rd pins_to_drawing=$(if $(BLOCKS_$*),0,1) > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(BUILD)/$*/gds.log

# Abstract and timing views of a routed level
# Each corner is written in a session of its own.
VIEW_CORNERS := slow typical fast
$(BUILD)/%/views.stamp: $(BUILD)/%/6_final.spef FORCE
	$(call content_stamp,$(BUILD)/$*/6_final.def $(BUILD)/$*/6_final.spef $(SDC_$*) $(GRADE_FILE) $(FLOW_LIB) flow/lib/views.tcl flow/lib/mode_sdc.tcl $(call level_scripts,$*),$(GRADE))

$(BUILD)/%/views.done: $(BUILD)/%/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $* at $$corner"; \
	  $(call flow_env,$*) FLOW_CORNER=$$corner $(PNR_RUN) -log $(BUILD)/$*/views_$$corner.log flow/lib/views.tcl > /dev/null 2>&1 || \
	   { grep -h "ERROR\|Error" $(BUILD)/$*/views_$$corner.log | head -20; exit 1; }; \
	done
	@touch $@

# Layout pictures
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb
	$(call picture,$*,3_place)

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb
	$(call picture,$*,6_final)

define picture
	@echo "picture: $(BUILD)/$(1)/$(2).png"
	@$(call flow_env,$(1)) PICTURE_STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	 openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || \
	 { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
endef

# Run one layout stage
# A stage that fails its checks keeps its database under another name, so
# that make runs it again and the failure can still be looked at.
define layout_stage
	@start=$$(date +%s); \
	 $(call flow_env,$(1)) $(PNR_RUN) -log $(BUILD)/$(1)/$(2).log flow/lib/$(2).tcl > /dev/null 2>&1 || \
	 { grep -h "check: FAIL\|ERROR\|Error" $(BUILD)/$(1)/$(2).log | head -20; \
	   mv -f $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2)_failed.odb 2>/dev/null; exit 1; }; \
	 echo "$(2): $(1) took $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/$(2).time
	@grep -h "$(subst $(space),\|,$(patsubst %,^%:,$(3) flow))" $(BUILD)/$(1)/$(2).log
	@cat $(BUILD)/$(1)/$(2).time
endef

# Constraints of every mode, as resolved on the routed level
MODES := func shift
$(BUILD)/%/modes.done: $(BUILD)/%/views.stamp
	@for grade in $(GRADES); do for mode in $(MODES); do \
	  echo "views: $* constraints of $$mode at $$grade"; \
	  $(call flow_env,$*) FLOW_SDC=constraints/$*_$$mode.sdc FLOW_MODE=$$mode core_grade=$$grade $(PNR_RUN) -log $(BUILD)/$*/mode_$${mode}_$$grade.log flow/lib/mode_sdc.tcl > /dev/null 2>&1 || \
	   { grep -h "ERROR\|Error" $(BUILD)/$*/mode_$${mode}_$$grade.log | head -20; exit 1; }; \
	done; done
	@touch $@

# Hand-off views of one level of one revision
# $(1) is the revision, $(2) the level and $(3) the folder of its layout.
HANDOFF := $(BUILD)/handoff
define handoff_copy
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	@cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	@cp $(3)/6_final.spef $(HANDOFF)/$(1)/$(2)/$(2).spef
	@for grade in $(GRADES); do for mode in $(MODES); do cp $(3)/6_final_$${mode}_$$grade.sdc $(HANDOFF)/$(1)/$(2)/$(2)_$${mode}_$$grade.sdc; done; done
	@cp $(3)/$(2).lef $(HANDOFF)/$(1)/$(2)/
	@for corner in $(VIEW_CORNERS); do cp $(3)/$(2)_$$corner.lib $(HANDOFF)/$(1)/$(2)/; done
	@echo "handoff: $(2), $(1) revision, in $(HANDOFF)/$(1)/$(2)"
endef

handoff-%: $(BUILD)/%/6_final.gds $(BUILD)/%/views.done $(BUILD)/%/modes.done
	$(call handoff_copy,base,$*,$(BUILD)/$*)

# Stage targets
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/3_place.odb $(BUILD)/$(level)/3_place.png))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/5_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.png))
$(foreach level,$(LEVELS),$(eval views-$(level): $(BUILD)/$(level)/views.done))
.PHONY: $(foreach stage,synth floorplan place cts route final views,$(addprefix $(stage)-,$(LEVELS))) gds handoff handoff-base

# The top reads the partitions' routed views and layouts
block_views = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib))
$(BUILD)/mre_top/synth.stamp $(BUILD)/mre_top/floorplan.stamp: $(BUILD)/mre_walker/views.done $(BUILD)/mre_slice/views.done
$(BUILD)/mre_top/gds.stamp: $(call block_gds,mre_top)

gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.png)

handoff: handoff-base $(HANDOFF_REVISIONS)

handoff-base: $(addprefix handoff-,$(LEVELS))

synth-all: synth-mre_walker synth-mre_slice synth-mre_top

ci-flow: place-mre_walker

help:
	@echo "Stage targets, for LEVEL in $(LEVELS):"
	@echo "  synth-LEVEL      synthesis to $(BUILD)/LEVEL/1_synth.v"
	@echo "  floorplan-LEVEL  outline, macros, pins, taps, scan flops and grid"
	@echo "  place-LEVEL      placement with scan chains, and a picture"
	@echo "  cts-LEVEL        clock trees, repair at both corners"
	@echo "  route-LEVEL      global and detailed route"
	@echo "  final-LEVEL      fill, parasitics, reports, GDS and a picture"
	@echo "  views-LEVEL      abstract and timing views of a routed level"
	@echo "  handoff-LEVEL    GDS, LEF, Liberty, netlist, SPEF and SDC in $(HANDOFF)/base/LEVEL"
	@echo "  equiv-LEVEL      placed netlist against the RTL"
	@echo "  gds, handoff     all three levels, partitions first"
	@echo "  synth-all, ci-flow"
