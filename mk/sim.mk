# SIMULATION
SIM_DIR := build/sim
SIM_BIN := $(SIM_DIR)/obj/cowes_gemv_tb
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cowes_gemv.json"))["bench"]["files"]))')
BENCH_SOURCES := $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES)
BENCH_INCLUDES := $(wildcard tb/runs/*.svh)
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", "@") for a in json.load(open("designs/cowes_gemv.json"))["bench"]["plusargs"]))')

$(SIM_BIN): $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --assert --top-module cowes_gemv_tb -Itb \
	    --Mdir $(SIM_DIR)/obj -o cowes_gemv_tb $(BENCH_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/build.log; exit 1; }

.PHONY: bench
bench: $(SIM_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    args="$${run//@/ }"; name="$$(echo "$$args" | tr -d '+' | tr ' ' ',')"; \
	    timeout 120 $(SIM_BIN) $$args +period_ns=1.176 > $(SIM_DIR)/$$name.log 2>&1; \
	    if [[ "$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -1)" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; then \
	        passed=$$((passed + 1)); echo "pass  $$name"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$name  ($(SIM_DIR)/$$name.log)"; \
	    fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# REFERENCE MODEL
.PHONY: check-model golden
check-model:
	python3 model/check_model.py

golden:
	scripts/make_golden.sh
