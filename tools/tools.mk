# Team tools

FLOW_THREADS ?= 4
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# Simulator call on a file list and a top module, four-state
SIM_BENCH = $(SIM) sim --top $(2) -f $(1)

# Synthesis runs tools/synth.tcl with the SYNTH_* variables in its environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout stages run a flow script with the FLOW_* variables in its environment
# The hooks add options that only this router takes.
FLOW_HOOKS := tools/hooks
HOOK_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)
PNR_RUN = FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Equivalence of the placed netlist and the RTL
# The checker refuses links in its paths and inputs in its own folder, so it
# runs in the real build folder with the inputs one level down. Scan is held
# off, and the scan outputs leave both designs because only the layout
# drives them.
EQCHECK_WALL ?= 900

define eqcheck_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call synth_libs,$(1)),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
hints: ['in/stages']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: $(EQCHECK_WALL)
threads: $(FLOW_THREADS)
endef

equiv-%: $(BUILD)/%/3_place.v
	@echo "eqcheck: $* placed netlist against the RTL"
	$(file >$(BUILD)/$*/eqcheck_job.yaml,$(call eqcheck_job,$*))
	@dir=$$(readlink -f $(BUILD))/$*/eqcheck; rm -rf $$dir; mkdir -p $$dir/in; \
	 cp $(BUILD)/$*/eqcheck_job.yaml $$dir/job.yaml; \
	 cp $(BUILD)/$*/3_place_noscan.v $$dir/in/net.v; \
	 cp -r $(BUILD)/$*/synth/stages $$dir/in/stages; \
	 echo "eqcheck: writing the reference"; \
	 $(SYNTH) ref --top $* $(foreach lib,$(call synth_libs,$*),--lib $(lib)) --remove-port scan_out \
	   -o $$dir/in/ref.v $(call rtl_files,$*) > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	 echo "eqcheck: proving"; \
	 cd $$dir && $(EQCHECK) --config job.yaml; status=$$?; \
	 echo "eqcheck: $* exit $$status (0 is equivalent)"; exit $$status

comma := ,
space := $(subst ,, )
