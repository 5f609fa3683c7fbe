BOUNDED := build/bounded
BOUNDED_DESIGN := $(BOUNDED)/designs/paca_vmu_bounded.json
BOUNDED_MODELS := $(addprefix $(BOUNDED)/,$(wildcard tb/models/*.sv))
BOUNDED_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/*.sv designs/*.json constraints/*.sdc)) \
  eco/eco.mk eco/design_json.py eco/rtl.patch $(wildcard eco/testbench.patch)

# The copy is redone only when the content of its inputs changes, as the flow's stamps are.
$(BOUNDED)/copy.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(BOUNDED_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "bounded copy: inputs changed"; fi

# patched copy of the bounded revision
$(BOUNDED_DESIGN): $(BOUNDED)/copy.stamp
	rm -rf $(BOUNDED)/rtl $(BOUNDED)/tb $(BOUNDED)/designs $(BOUNDED)/constraints
	cp -r rtl tb designs constraints $(BOUNDED)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(BOUNDED) < eco/rtl.patch
	if [ -f eco/testbench.patch ]; then \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(BOUNDED) < eco/testbench.patch; fi
	python3 eco/design_json.py $(BOUNDED) $@

bounded: $(BOUNDED_DESIGN) ;

# every bench run of the patched copy, the testbench patch's included
bounded-sim: $(BOUNDED_DESIGN)
	@$(MAKE) --no-print-directory BENCH_DESIGN=$(BOUNDED_DESIGN) BENCH_DIR=$(BOUNDED)/bench \
	  BENCH_MODELS="$(BOUNDED_MODELS)" sim

# The starvation run of the patched testbench must fail on the base RTL, and only a bench failure in its own log
# counts. A run that does not build, exit or start leaves no such line.
STARVATION_RUN := starvation
STARVATION_DESIGN := $(BOUNDED)/designs/paca_vmu_starvation_base.json
STARVATION_DIR := $(BOUNDED)/starvation_base

$(STARVATION_DESIGN): $(BOUNDED_DESIGN)
	python3 eco/design_json.py --base-rtl --run $(STARVATION_RUN) $(BOUNDED) $@

starvation-base: $(STARVATION_DESIGN)
	@rm -f $(STARVATION_DIR)/$(STARVATION_RUN).log
	@if $(MAKE) --no-print-directory BENCH_DESIGN=$(STARVATION_DESIGN) BENCH_DIR=$(STARVATION_DIR) \
	  BENCH_MODELS="$(BOUNDED_MODELS)" sim-$(STARVATION_RUN); then \
	  echo "$@: FAIL, the run $(STARVATION_RUN) passes on the base RTL"; exit 1; fi
	@grep -q "BENCH FAIL" $(STARVATION_DIR)/$(STARVATION_RUN).log || \
	  (echo "$@: FAIL, the run $(STARVATION_RUN) reported no bench failure on the base RTL"; exit 1)
	@echo "$@: PASS, the run $(STARVATION_RUN) fails on the base RTL"

signoff-bench-paca_vmu_bounded: $(BOUNDED_DESIGN)
	$(SIGNOFF) signoff/paca_vmu_bounded.toml --only lock,design,bench --out build/signoff/ci_bench_paca_vmu_bounded

CI_CHECKS += signoff-bench-paca_vmu_bounded

.PHONY: bounded bounded-sim starvation-base signoff-bench-paca_vmu_bounded
