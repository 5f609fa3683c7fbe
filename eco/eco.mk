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

# The patched copy is synthesized with the base top's script and settings. flow/bounded/paca_vmu.tcl takes those
# settings and points them at the copy, so that the level bounded/paca_vmu builds in build/bounded/paca_vmu/.
BOUNDED_TOP := $(BOUNDED)/paca_vmu

$(BOUNDED_TOP)/1_synth.stamp: $(BOUNDED_DESIGN) FORCE
	@tclsh flow/scripts/stamp.tcl bounded/paca_vmu synth $@ flow/paca_vmu.tcl

# The ECO starts from the base's final database. It copies the changed cones in, places the new cells, routes the
# touched nets globally and then in detail, in one session. The database before the detailed route is kept as
# 5_eco_global.odb and its netlist as 5_eco.v. The detailed route takes the top's detailed-route threads, since
# the router's memory and time hardly depend on the size of the change.
BOUNDED_ECO_INPUTS := $(BOUNDED_TOP)/1_synth.v flow/scripts/bounded_eco.tcl flow/scripts/bounded_cones.py \
  checks/scan_netlist.py flow/scripts/top_load.tcl flow/scripts/top_route_layers.tcl flow/scripts/eco_repair.tcl \
  flow/scripts/stage_reports.tcl $(TOP_VIEWS)

$(BOUNDED_TOP)/5_eco.stamp: build/paca_vmu/6_final.odb $(BOUNDED_TOP)/1_synth.v FORCE
	@$(TOP_DETAIL) tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< $(BOUNDED_ECO_INPUTS)

$(BOUNDED_TOP)/5_eco_global.odb $(BOUNDED_TOP)/5_eco.v: $(BOUNDED_TOP)/5_eco.odb ;

$(BOUNDED_TOP)/5_eco.odb: $(BOUNDED_TOP)/5_eco.stamp
	@mkdir -p $(BOUNDED_TOP)/logs
	$(TOP_DETAIL) LEVEL=paca_vmu $(OPENROAD) -log $(BOUNDED_TOP)/logs/5_eco.log flow/scripts/bounded_eco.tcl > /dev/null

# The same stage up to the incremental global route only, with the caller's threads.
bounded-eco-global: build/paca_vmu/6_final.odb $(BOUNDED_TOP)/1_synth.v
	@mkdir -p $(BOUNDED_TOP)/logs
	LEVEL=paca_vmu ECO_STOP=global $(OPENROAD) -log $(BOUNDED_TOP)/logs/5_eco_global.log flow/scripts/bounded_eco.tcl \
	  > /dev/null

# The final stage is the base top's own, on the level bounded/paca_vmu.
$(BOUNDED_TOP)/6_final.stamp: $(BOUNDED_TOP)/5_eco.odb FORCE
	@$(TOP_BACKEND) tclsh flow/scripts/stamp.tcl bounded/paca_vmu place $@ $< flow/scripts/top_final.tcl \
	  flow/scripts/final_cleanup.tcl flow/scripts/final_outputs.tcl flow/scripts/top_grid_trim.tcl \
	  flow/scripts/decap_fill.tcl flow/scripts/top_load.tcl flow/scripts/stage_reports.tcl

$(BOUNDED_TOP)/6_final.def $(BOUNDED_TOP)/6_final.v: $(BOUNDED_TOP)/6_final.odb ;

$(BOUNDED_TOP)/6_final.odb: $(BOUNDED_TOP)/6_final.stamp
	$(TOP_BACKEND) LEVEL=bounded/paca_vmu FINAL_FROM=5_eco $(OPENROAD) -log $(BOUNDED_TOP)/logs/6_final.log \
	  flow/scripts/top_final.tcl > /dev/null

$(BOUNDED_TOP)/6_final.gds: $(BOUNDED_TOP)/6_final.odb build/vmu_slice/6_final.gds flow/scripts/gds.py
	klayout -zz -rd platform=$(ASAP7) -rd def_file=$(BOUNDED_TOP)/6_final.def -rd gds_file=$@ -rd top=paca_vmu \
	  -rd block_lefs=build/vmu_slice/views/vmu_slice.lef -rd block_gds=build/vmu_slice/6_final.gds \
	  -r flow/scripts/gds.py > $(BOUNDED_TOP)/logs/6_gds.log

bounded-eco: $(BOUNDED_TOP)/5_eco.odb ;
bounded-final: $(BOUNDED_TOP)/6_final.gds ;

# whole sign-off of the bounded revision
signoff-paca_vmu_bounded: $(BOUNDED_TOP)/6_final.gds
	$(SIGNOFF) signoff/paca_vmu_bounded.toml --out build/signoff/paca_vmu_bounded $(SIGNOFF_RECORD)

# The ECO's netlist against the resynthesized one, register by register with the slices as black boxes.
# BOUNDED_NETLIST=$(BOUNDED_TOP)/5_eco.v checks the netlist before the route, and the scan run below takes it too.
BOUNDED_NETLIST ?= $(BOUNDED_TOP)/6_final.v
BOUNDED_CHECKS := build/checks/bounded

bounded-equiv: $(BOUNDED_NETLIST) $(BOUNDED_TOP)/1_synth.v build/vmu_slice/6_final.v
	@mkdir -p $(BOUNDED_CHECKS)
	GOLD=$(BOUNDED_TOP)/1_synth.v GATE=$(BOUNDED_NETLIST) REPORT=$(BOUNDED_CHECKS)/equiv.txt \
	  yosys -q -l $(BOUNDED_CHECKS)/equiv.log -c checks/eco_equiv.tcl

# Expected to fail: the same netlist with the req_ready register loading its own output.
bounded-equiv-broken: $(BOUNDED_NETLIST) $(BOUNDED_TOP)/1_synth.v build/vmu_slice/6_final.v
	@mkdir -p $(BOUNDED_CHECKS)
	@$(call expect_failure, python3 checks/scan_fault.py --top paca_vmu --fault reset \
	  --instance u_ingress.ready_register $(BOUNDED_NETLIST) $(BOUNDED_CHECKS)/broken.v && \
	  GOLD=$(BOUNDED_TOP)/1_synth.v GATE=$(BOUNDED_CHECKS)/broken.v REPORT=$(BOUNDED_CHECKS)/broken.txt \
	  yosys -q -l $(BOUNDED_CHECKS)/broken.log -c checks/eco_equiv.tcl, $(BOUNDED_CHECKS)/broken_run.log, \
	  eco equivalence: FAIL)

# scan shift through every chain of the bounded revision, whose chains the ECO lengthened
scan-paca_vmu_bounded: $(BOUNDED_NETLIST) $(SLICE_FINAL)
	checks/scan_run.sh $(SIM_CHECKS)/scan_paca_vmu_bounded paca_vmu rst_n $^

CHECK_SCRIPTS += bounded-equiv scan-paca_vmu_bounded
CHECK_FAULTS += bounded-equiv-broken

.PHONY: bounded-eco-global bounded-eco bounded-final signoff-paca_vmu_bounded bounded-equiv bounded-equiv-broken scan-paca_vmu_bounded
