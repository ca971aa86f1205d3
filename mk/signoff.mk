SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff

# RELEASE RUN
# The three configurations are built and signed off in turn: the partition (its layout repair included), the top on
# it, then the fairness ECO on the top (signoff/cowes_gemv_eco.toml). A level whose build fails is listed as a miss
# with its log and is not signed off, and the levels built on it are neither built nor signed off; every other level
# goes on. Then the project's own checks run, each on its own; a check whose level was not built is listed as a miss
# without running, since its database is missing or stale. Every line of the result is also written to
# build/signoff/summary.txt, and the target fails unless each level reads SIGNOFF PASS and each check passes.
SIGNOFF_LEVELS = lane_bank cowes_gemv cowes_gemv_eco
signoff_build_lane_bank = lane_bank-views lane_bank-eco
signoff_build_cowes_gemv = cowes_gemv-final
signoff_build_cowes_gemv_eco = eco-synth cowes_gemv-fairness
# The level that each level is built on.
signoff_base_cowes_gemv = lane_bank
signoff_base_cowes_gemv_eco = cowes_gemv
# Each check with the level whose layout it reads; "-" reads sources only. Shift simulation is given the finished
# databases, so that it never falls back to an earlier stage's.
SIGNOFF_CHECKS = targets-lane_bank:lane_bank targets-cowes_gemv:cowes_gemv flat-timing:cowes_gemv \
  scan-shift-lane_bank:lane_bank scan-shift-cowes_gemv:cowes_gemv fourstate:- eco-bench:- eco-wait:- eco-grant:-
SIGNOFF_CHECK_SETTINGS = SCAN_LANE_BANK=$(LANE_BANK_DONE)/final.odb SCAN_COWES_GEMV=$(COWES_GEMV_DONE)/final.odb

signoff:
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; built=" "; summary=$(SIGNOFF_DIR)/summary.txt; \
	say() { echo "$$*" | tee -a $$summary; }; \
	declare -A base=([cowes_gemv]="$(signoff_base_cowes_gemv)" [cowes_gemv_eco]="$(signoff_base_cowes_gemv_eco)"); \
	declare -A targets=([lane_bank]="$(signoff_build_lane_bank)" [cowes_gemv]="$(signoff_build_cowes_gemv)" \
	  [cowes_gemv_eco]="$(signoff_build_cowes_gemv_eco)"); \
	for level in $(SIGNOFF_LEVELS); do \
	  needed="$${base[$$level]:-}"; \
	  if [[ -n "$$needed" && "$$built" != *" $$needed "* ]]; then \
	    say "MISS  $$level: not built, since $$needed was not built"; status=1; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $${targets[$$level]} >$(SIGNOFF_DIR)/build_$$level.log 2>&1; then \
	    built="$$built$$level "; \
	  else \
	    say "MISS  $$level: the build ($${targets[$$level]}) failed, not signed off; its last lines:"; \
	    tail -15 $(SIGNOFF_DIR)/build_$$level.log | sed 's/^/      /' | tee -a $$summary; \
	    status=1; continue; \
	  fi; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$$level >$(SIGNOFF_DIR)/$$level.log 2>&1; \
	  verdict="$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$$level.log | tail -1)"; \
	  if [[ "$$verdict" == "SIGNOFF PASS"* ]]; then say "pass  $$verdict"; \
	  else say "MISS  $${verdict:-no verdict from signoff run signoff/$$level.toml, see $(SIGNOFF_DIR)/$$level.log}"; status=1; fi; \
	done; \
	for entry in $(SIGNOFF_CHECKS); do \
	  check=$${entry%%:*}; needed=$${entry#*:}; \
	  if [[ "$$needed" != "-" && "$$built" != *" $$needed "* ]]; then \
	    say "MISS  $$check: not run, since $$needed was not built"; status=1; \
	  elif $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_SETTINGS) >$(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    say "pass  $$check"; \
	  else \
	    say "MISS  $$check failed ($(SIGNOFF_DIR)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
