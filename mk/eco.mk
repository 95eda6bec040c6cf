# Hairpin ECO of the walker

ECO_PATCH := eco/mre_walker_hairpin.patch
ECO_GATES := eco/mre_walker_hairpin_gates.txt
ECO_DIR := $(BUILD)/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_WALKER := $(BUILD)/mre_walker_eco
ECO_TOP := $(BUILD)/mre_top_eco
ECO_BASE := $(BUILD)/mre_walker
eco_rtl_files = $(patsubst rtl/%,$(ECO_RTL)/%,$(call rtl_files,$(1)))

.PHONY: eco-mre_walker eco-mre_top eco-synth eco-views eco-checks eco-scan-shift eco-loop-slack eco-flat-timing

# The revision's sign-off reads the patched RTL and its synthesis, so they
# are built with it, although the ECO stage reads neither.
eco-mre_walker: $(ECO_WALKER)/1_synth.v $(ECO_WALKER)/6_final.gds $(ECO_WALKER)/views.done

eco-synth: $(ECO_WALKER)/1_synth.v

eco-views: $(ECO_WALKER)/views.done

# Patched copy of the RTL
$(ECO_DIR)/rtl.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*/*.sv)) $(ECO_PATCH),)

$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.stamp
	@echo "eco: applying $(ECO_PATCH) to a copy of rtl/"
	@rm -rf $(ECO_RTL)
	@cp -r rtl $(ECO_RTL)
	@patch -p1 -s --batch --no-backup-if-mismatch -d $(ECO_DIR) -i $(CURDIR)/$(ECO_PATCH) || \
	 { echo "eco: the patch does not apply"; rm -rf $(ECO_RTL); exit 1; }
	@touch $@

# Synthesis of the patched walker, with the base settings
$(ECO_WALKER)/synth.stamp: $(ECO_DIR)/rtl.done FORCE
	$(call content_stamp,$(call eco_rtl_files,mre_walker) $(SDC_mre_walker) $(GRADE_FILE) tools/synth.tcl,$(PARAMETERS_mre_walker) $(DONT_USE) $(call synth_libs,mre_walker) $(GRADE))

$(ECO_WALKER)/1_synth.v: $(ECO_WALKER)/synth.stamp
	@echo "synth: mre_walker with the hairpin patch"
	@SYNTH_TOP=mre_walker SYNTH_OUT=$(ECO_WALKER) SYNTH_LIBS="$(call synth_libs,mre_walker)" SYNTH_DONT_USE="$(DONT_USE)" \
	 SYNTH_FILES="$(call eco_rtl_files,mre_walker)" SYNTH_SDC="$(SDC_mre_walker)" SYNTH_SDC_DIR=$(SDC_DIR) \
	 SYNTH_RESETS="$(RESETS_mre_walker)" SYNTH_PARAMETERS="$(PARAMETERS_mre_walker)" \
	 SYNTH_BLACKBOXES="$(BLACKBOXES_mre_walker)" FLOW_THREADS=$(FLOW_THREADS) \
	 $(SYNTH_RUN) > $(ECO_WALKER)/1_synth.log 2>&1 || { tail -30 $(ECO_WALKER)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|worst slack" $(ECO_WALKER)/1_synth.log

# ECO on the base walker's routed layout
# The base layout is taken as it stands, so that the ECO never rebuilds it,
# and copied, so that the ECO and its frozen check read the same start. A
# new base changes the stamp and runs the ECO again.
ECO_START := $(ECO_WALKER)/base
ECO_START_FILES := 6_final.odb 6_final.def 6_final.spef 3_place_scan.rpt 4_cts_scan.rpt
eco_env = FLOW_LEVEL=mre_walker FLOW_BUILD=$(ECO_WALKER) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_SDC="$(SDC_mre_walker)" \
          FLOW_BLOCKS="" ECO_BASE=$(ECO_START) ECO_GATES=$(ECO_GATES)

$(ECO_WALKER)/eco.stamp: $(ECO_GATES) FORCE
	@for file in $(filter-out 4_cts_scan.rpt,$(ECO_START_FILES)) 6_final.time; do \
	  test -f $(ECO_BASE)/$$file || { echo "eco: no $(ECO_BASE)/$$file, build the base walker first"; exit 1; }; \
	done
	@test ! $(ECO_BASE)/6_final.spef -nt $(ECO_BASE)/6_final.time || { echo "eco: the base walker's final stage has not finished"; exit 1; }
	@mkdir -p $(ECO_START)
	@for file in $(ECO_START_FILES); do \
	  if test -f $(ECO_BASE)/$$file; then \
	    cmp -s $(ECO_BASE)/$$file $(ECO_START)/$$file || cp $(ECO_BASE)/$$file $(ECO_START)/$$file; \
	  else \
	    rm -f $(ECO_START)/$$file; \
	  fi; \
	done
	$(call content_stamp,$(ECO_GATES) $(wildcard $(addprefix $(ECO_BASE)/,$(ECO_START_FILES))) $(SDC_mre_walker) $(GRADE_FILE) $(FLOW_LIB) flow/lib/eco.tcl $(call level_scripts,mre_walker),$(GRADE))

$(ECO_WALKER)/6_final.odb: $(ECO_WALKER)/eco.stamp
	@echo "eco: mre_walker from $(ECO_BASE)/6_final.odb"
	@start=$$(date +%s); \
	 $(eco_env) $(PNR_RUN) -log $(ECO_WALKER)/6_final.log flow/lib/eco.tcl > /dev/null 2>&1 || \
	 { grep -h "check: FAIL\|ERROR\|Error" $(ECO_WALKER)/6_final.log | head -20; \
	   mv -f $(ECO_WALKER)/6_final.odb $(ECO_WALKER)/6_final_failed.odb 2>/dev/null; exit 1; }; \
	 echo "eco: mre_walker took $$(( $$(date +%s) - start )) s" > $(ECO_WALKER)/6_final.time
	@grep -h "^base:\|^eco:\|^final:\|^scan:\|^flow:" $(ECO_WALKER)/6_final.log
	@cat $(ECO_WALKER)/6_final.time

$(ECO_WALKER)/6_final.def $(ECO_WALKER)/6_final.v $(ECO_WALKER)/6_final.spef $(ECO_WALKER)/6_final.sdc $(ECO_WALKER)/6_final_scan.rpt: $(ECO_WALKER)/6_final.odb ;

# Trial of the ECO on a stage of the base
# The gate list is mapped onto the base's spares as the ECO maps it and timed
# on the placement's wire estimates, so a change can be tried before the base
# is routed. ECO_TRIAL_STAGE names the stage (3_place, 4_cts, 5_route or
# 6_final) and GRADE the clock. Run it after every stage that resizes or swaps
# cells, because the rule's ends are not seen in the base. The trial reads the
# base in place and writes only into its own folder.
ECO_TRIAL_DIR := $(ECO_DIR)/trial
.PHONY: eco-trial

ECO_TRIAL_STAGE ?= 3_place
eco-trial:
	@test -f $(ECO_BASE)/$(ECO_TRIAL_STAGE).odb -a -f $(ECO_BASE)/3_place_scan.rpt || { echo "eco-trial: no $(ECO_BASE)/$(ECO_TRIAL_STAGE).odb, build the base walker to that stage first"; exit 1; }
	@mkdir -p $(ECO_TRIAL_DIR)
	@echo "eco-trial: $(ECO_GATES) on $(ECO_BASE)/$(ECO_TRIAL_STAGE).odb at $(GRADE)"
	@FLOW_LEVEL=mre_walker FLOW_BUILD=$(ECO_TRIAL_DIR) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_SDC="$(SDC_mre_walker)" FLOW_BLOCKS="" \
	 ECO_BASE=$(ECO_BASE) ECO_GATES=$(ECO_GATES) ECO_TRIAL=1 ECO_TRIAL_STAGE=$(ECO_TRIAL_STAGE) \
	 $(PNR_RUN) -log $(ECO_TRIAL_DIR)/$(ECO_TRIAL_STAGE)_eco_$(GRADE).log flow/lib/eco.tcl > /dev/null 2>&1; \
	 status=$$?; \
	 grep -h "^base:\|^eco:\|^trial:\|^flow:\|check: FAIL\|ERROR\|Error" $(ECO_TRIAL_DIR)/$(ECO_TRIAL_STAGE)_eco_$(GRADE).log; \
	 test $$status -eq 0 || { echo "eco-trial: FAILED, exit $$status"; exit 1; }

# Abstract and timing views of the ECO walker, a session for each corner
$(ECO_WALKER)/views.done: $(ECO_WALKER)/6_final.odb
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: mre_walker ECO at $$corner"; \
	  $(eco_env) FLOW_CORNER=$$corner $(PNR_RUN) -log $(ECO_WALKER)/views_$$corner.log flow/lib/views.tcl > /dev/null 2>&1 || \
	   { grep -h "ERROR\|Error" $(ECO_WALKER)/views_$$corner.log | head -20; exit 1; }; \
	done
	@touch $@

# Layout of the ECO walker
$(ECO_WALKER)/6_final.gds: $(ECO_WALKER)/6_final.odb flow/lib/gds.py
	@echo "gds: mre_walker ECO"
	@klayout -zz -r flow/lib/gds.py -rd def=$(ECO_WALKER)/6_final.def -rd out=$@ -rd lyt=$(GDS_LYT) \
	 -rd lefs="$(call gds_lefs,mre_walker)" -rd gds="$(cell_gds)" -rd empty='$(GDS_EMPTY)' \
	 -rd pins_to_drawing=1 > $(ECO_WALKER)/gds.log 2>&1 || { tail -20 $(ECO_WALKER)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(ECO_WALKER)/gds.log

# Top of the ECO revision
# The top keeps its base layout, and only the walker's views and layout are
# the ECO's.
eco-mre_top: $(ECO_TOP)/6_final.gds

eco_top_lefs = $(LEF_FILES) $(ECO_WALKER)/mre_walker.lef $(BUILD)/mre_slice/mre_slice.lef
eco_top_gds = $(ECO_WALKER)/6_final.gds $(BUILD)/mre_slice/6_final.gds $(cell_gds)

$(ECO_TOP)/gds.stamp: $(ECO_WALKER)/6_final.gds $(ECO_WALKER)/views.done FORCE
	@test -f $(BUILD)/mre_top/6_final.def || { echo "eco: no $(BUILD)/mre_top/6_final.def, build the base top first"; exit 1; }
	$(call content_stamp,$(BUILD)/mre_top/6_final.def $(ECO_WALKER)/6_final.gds $(ECO_WALKER)/mre_walker.lef $(BUILD)/mre_slice/6_final.gds flow/lib/gds.py,)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/gds.stamp
	@echo "gds: mre_top with the ECO walker"
	@klayout -zz -r flow/lib/gds.py -rd def=$(BUILD)/mre_top/6_final.def -rd out=$@ -rd lyt=$(GDS_LYT) \
	 -rd lefs="$(eco_top_lefs)" -rd gds="$(eco_top_gds)" -rd empty='$(GDS_EMPTY)' \
	 -rd pins_to_drawing=0 > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(ECO_TOP)/gds.log

# Levels as the post-layout scripts read them
# The scripts take a build folder with a folder for each level, so the ECO
# revision gets one of links: the ECO walker and the base slice and top.
ECO_LEVELS := $(ECO_DIR)/levels

$(ECO_LEVELS)/.done:
	@mkdir -p $(ECO_LEVELS)
	@ln -sfn ../../mre_walker_eco $(ECO_LEVELS)/mre_walker
	@ln -sfn ../../mre_slice $(ECO_LEVELS)/mre_slice
	@ln -sfn ../../mre_top $(ECO_LEVELS)/mre_top
	@touch $@

# Checks of the ECO revision
eco-checks: eco-scan-shift eco-loop-slack eco-flat-timing eco-floorplan eco-figures

# Floorplan check and layout figures (utilization, SLVT share, clock) of the
# ECO walker, as the base levels have them in make signoff
# Walk window of the ECO walker's power, on the patched RTL with the rule on
.PHONY: eco-walk-window
eco-walk-window: $(ECO_DIR)/rtl.done
	@$(MAKE) --no-print-directory walk-window WALK_DIR=$(ECO_DIR)/walk WALK_OPTIONS=--hairpin \
	  WALK_CONFIGS="signoff/mre_walker_eco.toml=1.176 signoff/mre_walker_eco_1ghz.toml=1.0" \
	  WALK_RTL="$(call eco_rtl_files,mre_walker)"

.PHONY: eco-floorplan eco-figures
eco-floorplan: $(ECO_WALKER)/6_final.odb
	@mkdir -p $(ECO_DIR)
	@CHECK_LEVEL=mre_walker CHECK_LAYOUT=$(ECO_WALKER)/6_final.def \
	 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(ECO_DIR)/floorplan.log 2>&1; \
	 status=$$?; \
	 grep "^check_floorplan: \(FAIL\|note  spare\|mre_walker\)" $(ECO_DIR)/floorplan.log; \
	 test $$status -eq 0 && grep -q "^check_floorplan: mre_walker passed" $(ECO_DIR)/floorplan.log

eco-figures: $(ECO_WALKER)/6_final.odb
	@mkdir -p $(ECO_DIR)
	@FIGURES_LEVEL=mre_walker FIGURES_LAYOUT=$(ECO_WALKER)/6_final.def FIGURES_SPEF=$(ECO_WALKER)/6_final.spef \
	 openroad -no_init -no_splash -exit scripts/layout_figures.tcl > $(ECO_DIR)/figures.log 2>&1; \
	 status=$$?; \
	 grep "^layout_figures:" $(ECO_DIR)/figures.log; \
	 test $$status -eq 0 && grep -q "^layout_figures: mre_walker passed" $(ECO_DIR)/figures.log

eco-scan-shift: $(ECO_WALKER)/6_final.odb $(ECO_LEVELS)/.done
	@rm -rf $(ECO_DIR)/scan
	@mkdir -p $(ECO_DIR)/scan
	@echo "scan-shift: mre_walker ECO netlist chains"
	@start=$$(date +%s); \
	 python3 scripts/scan_shift.py --level mre_walker --build $(ECO_LEVELS) --out $(ECO_DIR)/scan; \
	 traced=$$?; \
	 test -f $(ECO_DIR)/scan/files.f || exit 1; \
	 echo "scan-shift: mre_walker ECO simulation"; \
	 $(call SIM_BENCH,$(ECO_DIR)/scan/files.f,tb) > $(ECO_DIR)/scan/sim.log 2>&1; \
	 simulated=$$?; \
	 grep "scan_shift:\|ERROR\|rror:" $(ECO_DIR)/scan/sim.log; \
	 echo "scan-shift: mre_walker ECO took $$(( $$(date +%s) - start )) s"; \
	 test $$traced -eq 0 -a $$simulated -eq 0 && grep -q "every chain passed" $(ECO_DIR)/scan/sim.log || \
	 { echo "scan-shift: mre_walker ECO FAILED"; exit 1; }

eco-loop-slack: $(ECO_WALKER)/6_final.odb
	@mkdir -p $(ECO_DIR)
	@echo "loop-slack: mre_walker ECO at $(GRADE)"
	@LOOP_LAYOUT=$(ECO_WALKER)/6_final.def LOOP_SPEF=$(ECO_WALKER)/6_final.spef \
	 openroad -no_init -no_splash -exit scripts/loop_slack.tcl > $(ECO_DIR)/loop_slack_$(GRADE).log 2>&1; \
	 status=$$?; \
	 grep "^loop_slack:" $(ECO_DIR)/loop_slack_$(GRADE).log; \
	 test $$status -eq 0 && grep -q "^loop_slack: passed" $(ECO_DIR)/loop_slack_$(GRADE).log

eco_flat_runs := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)-$(corner)))

ECO_FLAT_DIR = $(ECO_DIR)/flat/$(GRADE)

eco-flat-timing: $(addprefix eco-flat-timing-,$(eco_flat_runs))
	@grep -h "^flat_timing: \(mode\|setup\|hold\|passed\|FAIL\)" $(foreach run,$(eco_flat_runs),$(ECO_FLAT_DIR)/$(run).log)

eco-flat-timing-%: $(ECO_WALKER)/6_final.odb $(ECO_LEVELS)/.done
	@mkdir -p $(ECO_FLAT_DIR)
	@echo "flat-timing: $* with the ECO walker at $(GRADE)"
	@start=$$(date +%s); \
	 FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_BUILD=$(ECO_LEVELS) \
	 FLAT_SDC=$(call flat_sdc,eco,$(word 1,$(subst -, ,$*))) \
	 $(FLAT_STA) scripts/flat_timing.tcl > $(ECO_FLAT_DIR)/$*.log 2>&1; \
	 status=$$?; \
	 echo "flat-timing: $* with the ECO walker at $(GRADE) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 test $$status -eq 0 && grep -q "^flat_timing: passed" $(ECO_FLAT_DIR)/$*.log || \
	 { grep "^flat_timing: \(setup\|hold\|FAIL\)" $(ECO_FLAT_DIR)/$*.log; echo "flat-timing: $* with the ECO walker at $(GRADE) FAILED"; exit 1; }

# Hand-off of the ECO revision
# The walker is the ECO's own and the slice the base one. The top has the base
# layout with the ECO walker merged in, and timing models written again.
HANDOFF_REVISIONS += handoff-eco
.PHONY: handoff-eco

$(ECO_WALKER)/modes.done: $(ECO_WALKER)/views.done
	@for grade in $(GRADES); do for mode in $(MODES); do \
	  echo "views: mre_walker ECO constraints of $$mode at $$grade"; \
	  $(eco_env) FLOW_SDC=constraints/mre_walker_$$mode.sdc FLOW_MODE=$$mode core_grade=$$grade $(PNR_RUN) -log $(ECO_WALKER)/mode_$${mode}_$$grade.log flow/lib/mode_sdc.tcl > /dev/null 2>&1 || \
	   { grep -h "ERROR\|Error" $(ECO_WALKER)/mode_$${mode}_$$grade.log | head -20; exit 1; }; \
	done; done
	@touch $@

handoff-eco: handoff-base $(ECO_WALKER)/6_final.gds $(ECO_WALKER)/modes.done $(ECO_TOP)/6_final.gds $(ECO_TOP)/views.done
	$(call handoff_copy,eco,mre_walker,$(ECO_WALKER))
	@rm -rf $(HANDOFF)/eco/mre_slice
	@cp -r $(HANDOFF)/base/mre_slice $(HANDOFF)/eco/mre_slice
	@echo "handoff: mre_slice, eco revision, in $(HANDOFF)/eco/mre_slice"
	$(call handoff_copy,eco,mre_top,$(ECO_TOP))

# Views of the top of the ECO revision
# The top's layout, netlist and parasitics are the base ones. Its timing
# models hold the partitions' models, so they are written again with the ECO
# walker's views, from copies in the ECO top's folder.
ECO_TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final.spef
eco_top_env = FLOW_LEVEL=mre_top FLOW_BUILD=$(ECO_TOP) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_SDC="$(SDC_mre_top)" \
              FLOW_BLOCKS="mre_walker $(ECO_WALKER)/mre_walker.lef $(ECO_WALKER)/mre_walker_slow.lib mre_slice $(BUILD)/mre_slice/mre_slice.lef $(BUILD)/mre_slice/mre_slice_slow.lib"

$(ECO_TOP)/views.stamp: $(ECO_WALKER)/views.done $(BUILD)/mre_top/views.done FORCE
	@mkdir -p $(ECO_TOP)
	@for file in $(ECO_TOP_FILES); do cmp -s $(BUILD)/mre_top/$$file $(ECO_TOP)/$$file || cp $(BUILD)/mre_top/$$file $(ECO_TOP)/$$file; done
	$(call content_stamp,$(addprefix $(ECO_TOP)/,$(ECO_TOP_FILES)) $(ECO_WALKER)/mre_walker.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_WALKER)/mre_walker_$(corner).lib) $(SDC_mre_top) $(FLOW_LIB) flow/lib/views.tcl flow/lib/mode_sdc.tcl $(call level_scripts,mre_top),)

$(ECO_TOP)/views.done: $(ECO_TOP)/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: mre_top ECO at $$corner"; \
	  $(eco_top_env) FLOW_CORNER=$$corner $(PNR_RUN) -log $(ECO_TOP)/views_$$corner.log flow/lib/views.tcl > /dev/null 2>&1 || \
	   { grep -h "ERROR\|Error" $(ECO_TOP)/views_$$corner.log | head -20; exit 1; }; \
	done
	@for grade in $(GRADES); do for mode in $(MODES); do \
	  echo "views: mre_top ECO constraints of $$mode at $$grade"; \
	  $(eco_top_env) FLOW_SDC=constraints/mre_top_$$mode.sdc FLOW_MODE=$$mode core_grade=$$grade $(PNR_RUN) -log $(ECO_TOP)/mode_$${mode}_$$grade.log flow/lib/mode_sdc.tcl > /dev/null 2>&1 || \
	   { grep -h "ERROR\|Error" $(ECO_TOP)/mode_$${mode}_$$grade.log | head -20; exit 1; }; \
	done; done
	@touch $@

# Sign-off of the ECO revision, within make signoff
# The ECO walker runs beside the base partitions, and the ECO top once its
# partitions have passed.
SIGNOFF_BUILDS += eco-mre_walker eco-mre_top $(ECO_TOP)/views.done
SIGNOFF_CHECKS += eco-own-checks

signoff-levels: signoff-mre_walker_eco signoff-mre_top_eco signoff-mre_walker_eco_1ghz signoff-mre_top_eco_1ghz

signoff-mre_top_eco: signoff-mre_walker_eco signoff-mre_slice
signoff-mre_top_eco_1ghz: signoff-mre_walker_eco_1ghz signoff-mre_slice_1ghz

# The ECO revision's figures are written to runs/signoff.csv by its first
# whole runs, and compared by every later one once committed.
SIGNOFF_RECORD_mre_walker_eco ?= $(call record_option,mre_walker_eco)
SIGNOFF_RECORD_mre_top_eco ?= $(call record_option,mre_top_eco)
SIGNOFF_RECORD_mre_walker_eco_1ghz ?= $(call record_option,mre_walker_eco_1ghz)
SIGNOFF_RECORD_mre_top_eco_1ghz ?= $(call record_option,mre_top_eco_1ghz)

.PHONY: eco-own-checks
eco-own-checks: signoff-mre_walker_eco signoff-mre_top_eco signoff-mre_top_eco_1ghz
	@$(call record_to,$(SIGNOFF_DIR),eco-scan-shift,$(MAKE) --no-print-directory eco-scan-shift)
	@$(call record_to,$(SIGNOFF_DIR),eco-walk-window,$(MAKE) --no-print-directory eco-walk-window)
	@for grade in $(GRADES); do \
	  $(call record_to,$(SIGNOFF_DIR),eco-loop-slack-$$grade,$(MAKE) --no-print-directory eco-loop-slack GRADE=$$grade); \
	  $(call record_to,$(SIGNOFF_DIR),eco-flat-timing-$$grade,$(MAKE) --no-print-directory -j4 eco-flat-timing GRADE=$$grade); \
	  $(call record_to,$(SIGNOFF_DIR),eco-ir-partitions-$$grade,$(MAKE) --no-print-directory -j2 eco-ir-partitions GRADE=$$grade); \
	done
	@$(call record_to,$(SIGNOFF_DIR),eco-floorplan-mre_walker,$(MAKE) --no-print-directory eco-floorplan)
	@$(call record_to,$(SIGNOFF_DIR),eco-figures-mre_walker,$(MAKE) --no-print-directory eco-figures)

# IR drop of the ECO top
# The ECO top has the base top's DEF, with the ECO walker's pins, and takes
# the cell powers of its own sign-off run and the partitions' of its grade.
.PHONY: eco-ir-partitions
ECO_IR_DIR = $(ECO_DIR)/ir/$(GRADE)

eco-ir-partitions: $(addprefix eco-ir-partitions-,$(IR_RAIL_NAMES))

eco-ir-partitions-%:
	@mkdir -p $(ECO_IR_DIR)
	@echo "ir-partitions: $* of the ECO top at $(GRADE)"
	@$(eco_top_env) IR_LAYOUT=$(BUILD)/mre_top/6_final.def IR_RUN=build/signoff/mre_top_eco$(call grade_suffix,$(GRADE)) \
	 IR_WALKER_RUN=build/signoff/mre_walker_eco$(call grade_suffix,$(GRADE)) IR_SLICE_RUN=build/signoff/mre_slice$(call grade_suffix,$(GRADE)) \
	 IR_RAILS=$* IR_OUT=$(ECO_IR_DIR) $(OPENROAD_SCRIPT) scripts/ir_partitions.tcl > $(ECO_IR_DIR)/$*.log 2>&1; \
	 status=$$?; \
	 grep '^ir_partitions:' $(ECO_IR_DIR)/$*.log; \
	 test $$status -eq 0 && grep -q '^ir_partitions: passed' $(ECO_IR_DIR)/$*.log || \
	 { echo "ir-partitions: $* of the ECO top FAILED"; exit 1; }
