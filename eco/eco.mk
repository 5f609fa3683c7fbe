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

# patched testbench on the base rtl
BASE_RTL_DESIGN := $(BOUNDED)/designs/paca_vmu_base_rtl.json
BASE_RTL_BENCH := BENCH_DESIGN=$(BASE_RTL_DESIGN) BENCH_DIR=$(BOUNDED)/base_rtl BENCH_MODELS="$(BOUNDED_MODELS)"

$(BASE_RTL_DESIGN): $(BOUNDED_DESIGN)
	python3 eco/design_json.py --base-rtl $(BOUNDED) $@

base-rtl-sim-%: $(BASE_RTL_DESIGN)
	@$(MAKE) --no-print-directory $(BASE_RTL_BENCH) sim-$*

# The config run holds the retry-bound checks, which start where the run prints "config: retry bound". It must
# fail on the base RTL, and only a bench failure after that line counts. A run that does not build, exit or
# start leaves no such lines.
STARVATION_RUN := config
STARVATION_LOG := $(BOUNDED)/base_rtl/$(STARVATION_RUN).log

starvation-base: $(BASE_RTL_DESIGN)
	@rm -f $(STARVATION_LOG)
	@if $(MAKE) --no-print-directory $(BASE_RTL_BENCH) sim-$(STARVATION_RUN); then \
	  echo "$@: FAIL, the run $(STARVATION_RUN) passes on the base RTL"; exit 1; fi
	@awk '/^config: retry bound/ { opened = 1 } /BENCH FAIL/ { failed = opened; exit } END { exit !failed }' \
	  $(STARVATION_LOG) || (echo "$@: FAIL, no bench failure in the retry-bound checks on the base RTL"; exit 1)
	@echo "$@: PASS, the run $(STARVATION_RUN) fails in its retry-bound checks on the base RTL"

signoff-bench-paca_vmu_bounded: $(BOUNDED_DESIGN)
	$(SIGNOFF) signoff/paca_vmu_bounded.toml --only lock,design,bench --out build/signoff/ci_bench_paca_vmu_bounded

CI_CHECKS += signoff-bench-paca_vmu_bounded

.PHONY: bounded bounded-sim starvation-base signoff-bench-paca_vmu_bounded
