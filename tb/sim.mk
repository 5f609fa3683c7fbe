BENCH_DESIGN := designs/paca_vmu.json
BENCH_DIR := build/bench
BENCH_JOBS ?= 2
BENCH_BINARY := $(BENCH_DIR)/Vpaca_vmu_tb

bench_json = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")

BENCH_RTL := $(call bench_json,d['files'])
BENCH_SOURCES := $(call bench_json,d['bench']['files'])
BENCH_PERIOD := $(call bench_json,[str(d['clocks'][0]['period_ns'])])
BENCH_TESTS := $(call bench_json,[p.split()[0].split('=')[1] for p in d['bench']['plusargs']])
BENCH_MODELS := $(wildcard tb/models/*.sv)

bench_plusargs = $(call bench_json,[p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$(1)'])

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --timescale 1ns/1ps \
		--top-module paca_vmu_tb -Mdir $(BENCH_DIR)/obj -o ../Vpaca_vmu_tb \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

# verilator prints its own report after $finish, in lines that start with "- "
sim-%: $(BENCH_BINARY)
	@test -n "$(call bench_plusargs,$*)" || (echo "no bench run named $*"; exit 1)
	@$(BENCH_BINARY) $(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
		status=$$?; \
		grep -E "^FIGURE|BENCH FAIL" $(BENCH_DIR)/$*.log | head -n 20; \
		if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(BENCH_DIR)/$*.log || \
			[ "$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1)" != "BENCH PASS" ]; then \
			echo "$*: FAIL (exit $$status, $(BENCH_DIR)/$*.log)"; exit 1; \
		else \
			echo "$*: PASS"; \
		fi

sim: $(BENCH_BINARY)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
		$(MAKE) --no-print-directory sim-$$test || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_TESTS)) bench runs failed"; \
	test $$failed -eq 0

.PHONY: sim
