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
