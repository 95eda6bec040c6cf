# Checks run by continuous integration and by hand

LEVELS := mre_walker mre_slice mre_top
CHECK_DIR := build/checks
SIGNOFF_JOBS ?= 4
# Whole runs side by side in make signoff: the four tops of both grades and
# revisions run together, about 34 GB at their peak.
SIGNOFF_RUNS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test function-checks early-checks flow-checks

# run every check, count the results and fail if any failed
test:
	@rm -rf $(CHECK_DIR)
	@mkdir -p $(CHECK_DIR)
	@$(MAKE) --no-print-directory -k -j3 function-checks flow-checks || true
	@$(MAKE) --no-print-directory -k early-checks || true
	@echo "checks:"
	@cat $(CHECK_DIR)/*.result
	@passed=$$(grep -c ' PASS$$' $(CHECK_DIR)/*.result | awk -F: '{s+=$$2} END {print s+0}'); \
	 failed=$$(grep -c ' FAIL$$' $(CHECK_DIR)/*.result | awk -F: '{s+=$$2} END {print s+0}'); \
	 echo "$$passed passed, $$failed failed"; \
	 test "$$failed" -eq 0 -a "$$passed" -gt 0

# record one check's outcome
define record
	if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then \
	  echo "$(1) PASS" > $(CHECK_DIR)/$(1).result; \
	else \
	  echo "$(1) FAIL" > $(CHECK_DIR)/$(1).result; \
	  tail -n 30 $(CHECK_DIR)/$(1).log; \
	fi; \
	echo "check $(1) done: $$(cat $(CHECK_DIR)/$(1).result)"
endef

function-checks: $(addprefix function-,$(LEVELS))

function-%:
	@mkdir -p $(CHECK_DIR)
	@echo "check: signoff $(FUNCTION_CHECKS) on $*"
	@$(call record,function-$*,$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/ci-$*-function)

# walker through placement, its equivalence and floorplan check, and the
# synthesis of every level
flow-checks:
	@mkdir -p $(CHECK_DIR)
	@echo "check: synthesis of every level"
	@$(call record,synth-all,$(MAKE) --no-print-directory synth-all)
	@echo "check: walker through placement"
	@$(call record,place-walker,$(MAKE) --no-print-directory ci-flow)
	@echo "check: walker placed netlist against the RTL"
	@$(call record,equiv-walker,$(MAKE) --no-print-directory equiv-mre_walker)
	@echo "check: walker floorplan and scan targets"
	@$(call record,floorplan-walker,CHECK_LEVEL=mre_walker CHECK_LAYOUT=build/mre_walker/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	@echo "check: walker node-loop slack"
	@$(call record,loop-walker,LOOP_LAYOUT=build/mre_walker/3_place.def openroad -no_init -no_splash -exit scripts/loop_slack.tcl)

# The top has no typical or fast views of its partitions before routing, so
# its early run reads the slow view at every corner.
EARLY_mre_walker := build/mre_walker/3_place.def
EARLY_mre_slice := build/mre_slice/3_place.def
EARLY_mre_top := build/mre_top/1_synth.v
EARLY_OPTIONS_mre_top := -D typical_view=slow -D fast_view=slow -D single_view=1

early-checks: $(addprefix early-,$(LEVELS))

early-%:
	@mkdir -p $(CHECK_DIR)
	@echo "check: early sign-off of $*"
	@$(call record,early-$*,$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(EARLY_OPTIONS_$*) --early $(EARLY_$*) --out build/signoff/ci-$*-early)

# small picture of the top's final layout for the README
run-picture: $(BUILD)/mre_top/6_final.odb
	@echo "picture: runs/mre_top_final.png"
	@$(call flow_env,mre_top) PICTURE_STAGE=6_final PICTURE_PIXELS=640 PICTURE_OUT=runs/mre_top_final.png \
	 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/mre_top/run_picture.log 2>&1 || \
	 { tail -5 $(BUILD)/mre_top/run_picture.log; exit 1; }

# picture of the top's grid, M6 to M9, over the walker's south-west corner,
# from the grid stage's DEF (GRID_STAGE=6_final for the routed one)
GRID_STAGE ?= 2_floorplan
GRID_PICTURE ?= $(BUILD)/mre_top/grid_walker_corner_$(GRID_STAGE).png

grid-picture: $(BUILD)/mre_top/$(GRID_STAGE).odb
	@klayout -zz -r scripts/grid_picture.py -rd def=$(BUILD)/mre_top/$(GRID_STAGE).def -rd lyt=$(GDS_LYT) \
	 -rd lefs="$(abspath $(call gds_lefs,mre_top))" -rd out=$(GRID_PICTURE) > $(BUILD)/mre_top/grid_picture.log 2>&1 || \
	 { tail -5 $(BUILD)/mre_top/grid_picture.log; exit 1; }
	@grep "^grid_picture:" $(BUILD)/mre_top/grid_picture.log

# bump feed points of the top, from its routed DEF
bump-sources: $(BUILD)/mre_top/6_final.def
	@python3 scripts/bump_sources.py --def $(BUILD)/mre_top/6_final.def --out signoff/mre_top_power.toml

# Whole sign-off of every level from a clean checkout, then the project's
# own checks. Partitions come first, because the top's levels check needs
# their passing runs.
SIGNOFF_DIR := build/signoff-all
OPENROAD_SCRIPT := openroad -no_init -no_splash -exit

.PHONY: signoff signoff-levels signoff-own own-checks clock-picture clock-trial

signoff:
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: building every level of both revisions to GDS"
	@$(call record_to,$(SIGNOFF_DIR),gds,$(MAKE) --no-print-directory gds bump-sources $(SIGNOFF_BUILDS) handoff)
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_RUNS) signoff-levels signoff-own $(SIGNOFF_CHECKS) || true
	@echo "signoff:"
	@cat $(SIGNOFF_DIR)/*.result
	@passed=$$(cat $(SIGNOFF_DIR)/*.result | grep -c ' PASS$$'); \
	 failed=$$(cat $(SIGNOFF_DIR)/*.result | grep -c ' FAIL$$'); \
	 echo "$$passed passed, $$failed failed"; \
	 test "$$failed" -eq 0

define record_to
	if $(3) > $(1)/$(2).log 2>&1; then \
	  echo "$(2) PASS" > $(1)/$(2).result; \
	else \
	  echo "$(2) FAIL" > $(1)/$(2).result; \
	  tail -n 30 $(1)/$(2).log; \
	fi; \
	echo "signoff: $(2) done: $$(cat $(1)/$(2).result)"
endef

# The project's own checks, once the top's run has given the cell powers that
# the distributed IR check reads
signoff-own: signoff-mre_top signoff-mre_top_1ghz
	@$(MAKE) --no-print-directory own-checks

# Whole runs of the sign-off command
# The partitions run side by side. A top waits for its partitions of the
# same grade, because its levels check needs their passing runs, named by
# report. The four tops (both grades, base and ECO) then run side by side:
# two held about 17 GB of the machine's 47 GB at their peak. A level passes
# only on SIGNOFF PASS, so OPEN is listed as failed.
signoff-levels: signoff-mre_walker signoff-mre_slice signoff-mre_top
signoff-levels: signoff-mre_walker_1ghz signoff-mre_slice_1ghz signoff-mre_top_1ghz

signoff-mre_top: signoff-mre_walker signoff-mre_slice
signoff-mre_top_1ghz: signoff-mre_walker_1ghz signoff-mre_slice_1ghz

# A configuration's figures are written to runs/signoff.csv by its first
# whole run after its rows are taken out, and compared by every later one
# once committed.
record_option = $(if $(shell grep -s '^$(1),' runs/signoff.csv),,--record)
SIGNOFF_RECORD_mre_walker ?= $(call record_option,mre_walker)
SIGNOFF_RECORD_mre_slice ?= $(call record_option,mre_slice)
SIGNOFF_RECORD_mre_top ?= $(call record_option,mre_top)
SIGNOFF_RECORD_mre_walker_1ghz ?= $(call record_option,mre_walker_1ghz)
SIGNOFF_RECORD_mre_slice_1ghz ?= $(call record_option,mre_slice_1ghz)
SIGNOFF_RECORD_mre_top_1ghz ?= $(call record_option,mre_top_1ghz)

signoff-%:
	@echo "signoff: $*"
	@start=$$(date +%s); \
	 $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_$*) > $(SIGNOFF_DIR)/signoff-$*.log 2>&1; \
	 echo "signoff: $* took $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(SIGNOFF_DIR)/signoff-$*.log)"; \
	 if tail -n 1 $(SIGNOFF_DIR)/signoff-$*.log | grep -q '^SIGNOFF PASS'; then \
	   echo "signoff-$* PASS" > $(SIGNOFF_DIR)/signoff-$*.result; \
	 else \
	   echo "signoff-$* FAIL" > $(SIGNOFF_DIR)/signoff-$*.result; \
	 fi

# The checks that time the design run once at each grade, the others once.
GRADES := 850mhz 1ghz
grade_suffix = $(if $(filter 1ghz,$(1)),_1ghz)

own-checks:
	@$(call record_to,$(SIGNOFF_DIR),scan-shift,$(MAKE) --no-print-directory scan-shift)
	@$(call record_to,$(SIGNOFF_DIR),four-state,$(MAKE) --no-print-directory four-state four-state-netlist)
	@$(call record_to,$(SIGNOFF_DIR),walk-window,$(MAKE) --no-print-directory walk-window)
	@for grade in $(GRADES); do \
	  $(call record_to,$(SIGNOFF_DIR),flat-timing-$$grade,$(MAKE) --no-print-directory -j4 flat-timing GRADE=$$grade); \
	  $(call record_to,$(SIGNOFF_DIR),loop-walker-$$grade,core_grade=$$grade LOOP_LAYOUT=build/mre_walker/6_final.def LOOP_SPEF=build/mre_walker/6_final.spef $(OPENROAD_SCRIPT) scripts/loop_slack.tcl); \
	  $(call record_to,$(SIGNOFF_DIR),ir-partitions-$$grade,$(MAKE) --no-print-directory -j2 ir-partitions GRADE=$$grade); \
	done
	@for level in $(LEVELS); do \
	  $(call record_to,$(SIGNOFF_DIR),floorplan-$$level,CHECK_LEVEL=$$level CHECK_LAYOUT=build/$$level/6_final.def $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl); \
	  $(call record_to,$(SIGNOFF_DIR),figures-$$level,FIGURES_LEVEL=$$level FIGURES_LAYOUT=build/$$level/6_final.def FIGURES_SPEF=build/$$level/6_final.spef $(OPENROAD_SCRIPT) scripts/layout_figures.tcl); \
	done
	@$(call record_to,$(SIGNOFF_DIR),hold-buffers,$(MAKE) --no-print-directory hold-buffers HOLD_POWER=build/signoff/mre_top/power/instances.tsv)

# Static IR drop of the top with each partition's current spread along its
# supply pins, one session per rail; make -j2 ir-partitions runs them side by
# side. The cell powers come from the top's sign-off run of the grade, and
# each partition's power and own drop from its run of the same grade, since
# both grades judge the same layout. IR_RUN, IR_WALKER_RUN and IR_SLICE_RUN
# may name other runs.
IR_RAIL_NAMES := VDD VSS
IR_DIR = $(BUILD)/post/ir/$(GRADE)
IR_RUN ?= build/signoff/mre_top$(call grade_suffix,$(GRADE))
IR_WALKER_RUN ?= build/signoff/mre_walker$(call grade_suffix,$(GRADE))
IR_SLICE_RUN ?= build/signoff/mre_slice$(call grade_suffix,$(GRADE))

.PHONY: ir-partitions

ir-partitions: $(addprefix ir-partitions-,$(IR_RAIL_NAMES))

ir-partitions-%:
	@mkdir -p $(IR_DIR)
	@echo "ir-partitions: $* of build/mre_top/6_final.def at $(GRADE), with $(IR_RUN), $(IR_WALKER_RUN) and $(IR_SLICE_RUN)"
	@$(call flow_env,mre_top) IR_LAYOUT=$(BUILD)/mre_top/6_final.def IR_RUN=$(IR_RUN) IR_WALKER_RUN=$(IR_WALKER_RUN) IR_SLICE_RUN=$(IR_SLICE_RUN) \
	 IR_RAILS=$* IR_OUT=$(IR_DIR) $(OPENROAD_SCRIPT) scripts/ir_partitions.tcl > $(IR_DIR)/$*.log 2>&1; \
	 status=$$?; \
	 grep '^ir_partitions:' $(IR_DIR)/$*.log; \
	 test $$status -eq 0 && grep -q '^ir_partitions: passed' $(IR_DIR)/$*.log || \
	 { echo "ir-partitions: $* FAILED"; exit 1; }

# Picture of the top's clock tree, from the clock stage on
CLOCK_STAGE ?= 6_final
CLOCK_PICTURE ?= runs/mre_top_clock_tree.png
clock-picture: $(BUILD)/mre_top/$(CLOCK_STAGE).odb
	@klayout -zz -r scripts/clock_picture.py -rd def=$(BUILD)/mre_top/$(CLOCK_STAGE).def \
	 -rd lefs="$(call block_lefs,mre_top)" -rd out=$(CLOCK_PICTURE) > $(BUILD)/mre_top/clock_picture.log 2>&1 || \
	 { tail -5 $(BUILD)/mre_top/clock_picture.log; exit 1; }
	@grep "^clock_picture:" $(BUILD)/mre_top/clock_picture.log

# Clock stage trial of the top: setup and hold in both modes at both repair
# corners on placement estimates, and the hold buffers by class that the
# route stage's repair would add there
clock-trial: $(BUILD)/mre_top/4_cts.odb
	@mkdir -p $(BUILD)/mre_top/trial
	@for mode in $(MODES); do \
	  $(call flow_env,mre_top) FLOW_SDC=constraints/mre_top_$$mode.sdc TRIAL_MODE=$$mode TRIAL_OUT=$(BUILD)/mre_top/trial $(if $(TRIAL_PADDING),TRIAL_PADDING=$(TRIAL_PADDING)) \
	   $(PNR_RUN) scripts/clock_trial.tcl > $(BUILD)/mre_top/trial/$$mode.log 2>&1 || \
	   { grep "ERROR\|Error" $(BUILD)/mre_top/trial/$$mode.log | head; exit 1; }; \
	  grep "^clock_trial:" $(BUILD)/mre_top/trial/$$mode.log; \
	 done
	@python3 scripts/hold_buffers.py --netlist $(BUILD)/mre_top/trial/clock_trial.v --top mre_top \
	 $(foreach lef,$(LEF_FILES) $(call block_lefs,mre_top),--lef $(lef)) $(foreach block,$(BLOCKS_mre_top),--block $(block))

# Pictures of the spare cells
# The walker is drawn from the ECO revision, so its used spares show.
SPARES_PICTURES := $(BUILD)/spares
spares_lefs = $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(call block_lefs,$(1))

.PHONY: spares-picture
spares-picture: $(BUILD)/mre_walker_eco/6_final.def $(BUILD)/mre_slice/6_final.def $(BUILD)/mre_top/6_final.def
	@mkdir -p $(SPARES_PICTURES)
	@for pair in mre_walker:$(BUILD)/mre_walker_eco mre_slice:$(BUILD)/mre_slice mre_top:$(BUILD)/mre_top; do \
	  level=$${pair%%:*}; folder=$${pair#*:}; \
	  case $$level in mre_walker) lefs="$(call spares_lefs,mre_walker)"; width=1600;; mre_slice) lefs="$(call spares_lefs,mre_slice)"; width=800;; *) lefs="$(call spares_lefs,mre_top)"; width=1000;; esac; \
	  klayout -zz -r scripts/spares_picture.py -rd def=$$folder/6_final.def -rd lefs="$$lefs" -rd width=$$width \
	    -rd out=$(SPARES_PICTURES)/$${level}_spares.png > $(SPARES_PICTURES)/$$level.log 2>&1 || { tail -5 $(SPARES_PICTURES)/$$level.log; exit 1; }; \
	  grep "^spares_picture:" $(SPARES_PICTURES)/$$level.log; \
	done
