# Post-layout checks of the routed levels

POST_DIR := $(BUILD)/post
SCAN_LEVELS := $(LEVELS)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# The simulator call on a file list and a top module, SIM_BENCH, comes from
# tools/tools.mk.

# Timing engine of the flat runs
FLAT_STA ?= sta -no_init -no_splash -exit

.PHONY: scan-shift four-state four-state-rtl four-state-netlist flat-timing post-checks

post-checks: scan-shift four-state flat-timing

# Scan shift through every chain of each level
# SCAN_CUT=N cuts one link of chain N in a copy of the netlist, so that you
# can see the check fail.
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift-%:
	@rm -rf $(POST_DIR)/scan/$*
	@mkdir -p $(POST_DIR)/scan/$*
	@echo "scan-shift: $* netlist chains"
	@start=$$(date +%s); \
	 python3 scripts/scan_shift.py --level $* --build $(BUILD) --out $(POST_DIR)/scan/$* $(if $(SCAN_CUT),--cut $(SCAN_CUT)); \
	 traced=$$?; \
	 test -f $(POST_DIR)/scan/$*/files.f || exit 1; \
	 echo "scan-shift: $* simulation"; \
	 $(call SIM_BENCH,$(POST_DIR)/scan/$*/files.f,tb) > $(POST_DIR)/scan/$*/sim.log 2>&1; \
	 simulated=$$?; \
	 grep "scan_shift:\|ERROR\|rror:" $(POST_DIR)/scan/$*/sim.log; \
	 echo "scan-shift: $* took $$(( $$(date +%s) - start )) s"; \
	 test $$traced -eq 0 -a $$simulated -eq 0 && grep -q "every chain passed" $(POST_DIR)/scan/$*/sim.log || \
	 { echo "scan-shift: $* FAILED"; exit 1; }

# Four-state reset of the top
# The RTL run is the check. The netlist run is kept apart, because it reads
# all three routed netlists.
four-state: four-state-rtl

four-state-rtl four-state-netlist: four-state-%:
	@rm -rf $(POST_DIR)/reset/$*
	@mkdir -p $(POST_DIR)/reset/$*
	@start=$$(date +%s); \
	 python3 scripts/four_state.py --view $* --build $(BUILD) --out $(POST_DIR)/reset/$* || exit 1; \
	 $(call SIM_BENCH,$(POST_DIR)/reset/$*/files.f,mre_reset_tb) > $(POST_DIR)/reset/$*/sim.log 2>&1; \
	 simulated=$$?; \
	 grep "four_state:\|ERROR\|rror:" $(POST_DIR)/reset/$*/sim.log; \
	 echo "four-state: $* took $$(( $$(date +%s) - start )) s"; \
	 test $$simulated -eq 0 && grep -q "four_state: passed" $(POST_DIR)/reset/$*/sim.log || \
	 { echo "four-state: $* FAILED"; exit 1; }

# Walk window of the walker's power
# The sustain run is simulated at each grade with a probe of the node banks,
# and the window in each walker configuration must hold exactly the cycles in
# which the banks read. WALK_CONFIGS=signoff/X.toml=PERIOD checks others.
WALK_DIR = $(POST_DIR)/walk
WALK_CONFIGS ?= signoff/mre_walker.toml=1.176 signoff/mre_walker_1ghz.toml=1.0
WALK_RTL ?= $(call rtl_files,mre_walker)
walk_bench_files = $(1) model/cells/ICGx1_ASAP7_75t_L.sv model/macros/fakeram_256x128.sv model/macros/fakeram_256x64.sv \
  model/walker/mre_walker_model.sv tb/walker/mre_walker_tb.sv scripts/walk_window.sv

.PHONY: walk-window

walk-window:
	@rm -rf $(WALK_DIR)
	@start=$$(date +%s); \
	 python3 scripts/walk_window.py --sim "$(call SIM_BENCH,$(WALK_DIR)/files.f,walk_window_probe)" --out $(WALK_DIR) \
	   --files $(call walk_bench_files,$(WALK_RTL)) --config $(WALK_CONFIGS) $(WALK_OPTIONS); \
	 status=$$?; \
	 echo "walk-window: took $$(( $$(date +%s) - start )) s"; \
	 exit $$status

# Flat timing of the top with the partitions' netlists, one session a run
flat_runs := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

FLAT_DIR = $(POST_DIR)/flat/$(GRADE)

# The port budgets are those that the top hands off: the SDC of each mode and
# grade that make handoff writes from the top's layout, where each budget's
# reference register is resolved as sign-off resolves it. The top's source
# SDC, read in the flat netlist, would resolve it again over every register
# of the partitions as well (FLAT_SDC names another file).
flat_sdc = $(or $(FLAT_SDC),$(HANDOFF)/$(1)/mre_top/mre_top_$(2)_$(GRADE).sdc)

flat-timing: $(addprefix flat-timing-,$(flat_runs))
	@grep -h "^flat_timing: \(mode\|setup\|hold\|passed\|FAIL\)" $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run).log)

flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@echo "flat-timing: $* at $(GRADE)"
	@start=$$(date +%s); \
	 FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_BUILD=$(BUILD) \
	 FLAT_SDC=$(call flat_sdc,base,$(word 1,$(subst -, ,$*))) \
	 $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	 status=$$?; \
	 echo "flat-timing: $* at $(GRADE) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	 test $$status -eq 0 && grep -q "^flat_timing: passed" $(FLAT_DIR)/$*.log || \
	 { grep "^flat_timing: \(setup\|hold\|FAIL\)" $(FLAT_DIR)/$*.log; echo "flat-timing: $* at $(GRADE) FAILED"; exit 1; }

# Hold of the top's partition paths
# hold-ends lists the ends under the hold margin that the route stage found
# before its last repair, by register group. hold-paths-CORNER takes the worst hold paths of each partition interface
# apart in the flat netlist at one corner. hold-buffers counts the top's hold
# buffers by the path they serve, with the partition paths by pin, and fails
# above the top's budgets of release 1.2: 500 on partition paths
# (HOLD_PARTITION_BUDGET) and 4% of its cell area (HOLD_SHARE_BUDGET). With
# HOLD_POWER naming a sign-off run's power/instances.tsv of this layout, it
# gives their power too.
.PHONY: hold-paths hold-buffers hold-ends
hold-paths: hold-paths-slow hold-paths-fast

hold-paths-%:
	@mkdir -p $(POST_DIR)/hold
	@FLAT_MODE=func FLAT_CORNER=$* FLAT_BUILD=$(BUILD) HOLD_TMP=$(POST_DIR)/hold \
	 $(PNR_RUN) scripts/hold_paths.tcl > $(POST_DIR)/hold/$*.log 2>&1 || \
	 { grep "^hold_paths:\|rror" $(POST_DIR)/hold/$*.log | tail -20; echo "hold-paths: $* FAILED"; exit 1; }
	@grep "^hold_paths:" $(POST_DIR)/hold/$*.log | grep -v "clocks part"

HOLD_PARTITION_BUDGET ?= 500
HOLD_SHARE_BUDGET ?= 4.0
hold-buffers:
	@python3 scripts/hold_buffers.py --by-pin --netlist $(BUILD)/mre_top/6_final.v --top mre_top \
	 $(foreach lef,$(LEF_FILES) $(call block_lefs,mre_top),--lef $(lef)) $(foreach block,$(BLOCKS_mre_top),--block $(block)) \
	 $(if $(HOLD_POWER),--power $(HOLD_POWER)) --max-partition $(HOLD_PARTITION_BUDGET) --max-share $(HOLD_SHARE_BUDGET)

# Ends of the top under the hold margin before the route stage's last
# repair, by register group, at each repair corner
hold-ends:
	@python3 scripts/hold_ends.py $(foreach corner,slow fast,$(BUILD)/mre_top/5_route_hold_ends_$(corner).rpt)

# Flow against sign-off on one level's final layout
# path-agreement-LEVEL reads the worst endpoints of the level's final stage as
# the router reads them, before and after the output delays are counted as
# sign-off counts them, beside the sign-off run of the same layout and grade
# (AGREEMENT_SIGNOFF). It writes build/post/agreement/LEVEL_GRADE.txt.
AGREEMENT_DIR = $(POST_DIR)/agreement

path-agreement-%:
	@mkdir -p $(AGREEMENT_DIR)
	@run=$${AGREEMENT_SIGNOFF:-build/signoff/$*$(call grade_suffix,$(GRADE))}; \
	 test -f $$run/report.json || { echo "path-agreement: no sign-off run $$run"; exit 1; }; \
	 $(call flow_env,$*) AGREEMENT_SIGNOFF=$$run AGREEMENT_OUT=$(AGREEMENT_DIR)/$*_$(GRADE).txt \
	 $(PNR_RUN) -log $(AGREEMENT_DIR)/$*_$(GRADE).log scripts/path_agreement.tcl > /dev/null 2>&1; \
	 status=$$?; \
	 grep -h "^agreement:\|ERROR\|Error" $(AGREEMENT_DIR)/$*_$(GRADE).log; \
	 test $$status -eq 0 || { echo "path-agreement: FAILED, exit $$status"; exit 1; }

# Power of the top and its partitions by class, register group, net and repair
# POWER_RUN names the top's sign-off run, by default the one of the grade; the
# partitions' runs are its siblings of the same grade. The cell slacks come
# from the timer on each run's own netlist and parasitics at the slow corner.
POWER_RUN ?= build/signoff/mre_top$(call grade_suffix,$(GRADE))
POWER_OUT ?= $(POST_DIR)/power/$(GRADE)
.PHONY: power-breakdown

power-breakdown:
	@python3 scripts/power_breakdown.py --run $(POWER_RUN) --layout $(BUILD) --lib-search $(BUILD) \
	   --sta "$(FLAT_STA)" --out $(POWER_OUT)
