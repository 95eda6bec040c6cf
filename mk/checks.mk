# Checks run by continuous integration and by hand

LEVELS := mre_walker mre_slice mre_top
CHECK_DIR := build/checks
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench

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
	@$(call record,function-$*,signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/ci-$*-function)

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
	@$(call record,early-$*,signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(EARLY_OPTIONS_$*) --early $(EARLY_$*) --out build/signoff/ci-$*-early)

# small picture of the top's final layout for the README
run-picture: $(BUILD)/mre_top/6_final.odb
	@echo "picture: runs/mre_top_final.png"
	@$(call flow_env,mre_top) PICTURE_STAGE=6_final PICTURE_PIXELS=640 PICTURE_OUT=runs/mre_top_final.png \
	 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(BUILD)/mre_top/run_picture.log 2>&1 || \
	 { tail -5 $(BUILD)/mre_top/run_picture.log; exit 1; }

# bump feed points of the top, from its routed DEF
bump-sources: $(BUILD)/mre_top/6_final.def
	@python3 scripts/bump_sources.py --def $(BUILD)/mre_top/6_final.def --out signoff/mre_top_power.toml
