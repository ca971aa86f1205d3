SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff

# RELEASE RUN
# Both revisions, the frozen design and its fairness ECO (signoff/cowes_gemv_eco.toml). The build stops at its first
# failing stage. Every check after it runs even when an earlier one fails, and the target fails unless each level
# reads SIGNOFF PASS and each of the project's own checks passes.
signoff:
	$(MAKE) --no-print-directory lane_bank-views lane_bank-eco cowes_gemv-final eco-synth cowes_gemv-fairness
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for level in lane_bank cowes_gemv cowes_gemv_eco; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$$level >$(SIGNOFF_DIR)/$$level.log 2>&1; \
	  verdict="$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$$level.log | tail -1)"; \
	  echo "$${verdict:-no verdict from signoff run signoff/$$level.toml}"; \
	  [[ "$$verdict" == "SIGNOFF PASS"* ]] || status=1; \
	done; \
	for check in targets-lane_bank targets-cowes_gemv flat-timing scan-shift fourstate eco-bench eco-wait eco-grant; do \
	  if $(MAKE) --no-print-directory $$check >$(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    echo "pass  $$check"; \
	  else \
	    echo "FAIL  $$check  ($(SIGNOFF_DIR)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
