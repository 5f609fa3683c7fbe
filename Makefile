THREADS ?= 8
export THREADS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF := signoff run

.DEFAULT_GOAL := all
all: vmu_slice-place paca_vmu-netlist

-include tb/sim.mk
-include model/model.mk
-include flow/backend.mk
-include checks/*.mk
include eco/eco.mk

# Stamps hold a hash of each stage's inputs and change only with that content, because a checkout lays its
# files down with new dates while build/ is kept.
build/%/1_synth.stamp: FORCE
	@tclsh flow/scripts/stamp.tcl $* synth $@

build/%/2_floorplan.stamp: build/%/1_synth.odb FORCE
	@tclsh flow/scripts/stamp.tcl $* floorplan $@ $<

build/%/3_place.stamp: build/%/2_floorplan.odb FORCE
	@tclsh flow/scripts/stamp.tcl $* place $@ $<

# stages
build/%/1_synth.v: build/%/1_synth.stamp
	@mkdir -p build/$*/logs
	LEVEL=$* yosys -q -l build/$*/logs/1_synth.log -c flow/scripts/synth.tcl

build/%/1_synth.odb: build/%/1_synth.v
	LEVEL=$* $(OPENROAD) -log build/$*/logs/1_synth_db.log flow/scripts/synth_db.tcl > /dev/null

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	LEVEL=$* $(OPENROAD) -log build/$*/logs/2_floorplan.log flow/scripts/floorplan.tcl > /dev/null

build/%/3_place.odb: build/%/3_place.stamp
	LEVEL=$* $(OPENROAD) -log build/$*/logs/3_place.log flow/scripts/place.tcl > /dev/null
	klayout -zz -rd def_file=build/$*/3_place.def -rd image_file=build/$*/reports/3_place.png \
	  -rd width=1600 -rd height=520 -r flow/scripts/image.py

# Views of the slice for the top, one corner per session, from the routed slice and its extracted parasitics.
SLICE_VIEWS := build/vmu_slice/views/vmu_slice.lef \
  $(foreach corner,slow typical fast,build/vmu_slice/views/vmu_slice_$(corner).lib)

build/vmu_slice/views.stamp: build/vmu_slice/6_final.gds FORCE
	@tclsh flow/scripts/stamp.tcl vmu_slice place $@ build/vmu_slice/6_final.odb build/vmu_slice/6_final.spef \
	  flow/scripts/views.tcl flow/scripts/eco_flavours.tcl

build/vmu_slice/views/vmu_slice.lef: build/vmu_slice/views.stamp
	LEVEL=vmu_slice VIEW=lef $(OPENROAD) -log build/vmu_slice/logs/views_lef.log flow/scripts/views.tcl > /dev/null

build/vmu_slice/views/vmu_slice_%.lib: build/vmu_slice/views.stamp
	LEVEL=vmu_slice VIEW=$* $(OPENROAD) -log build/vmu_slice/logs/views_$*.log flow/scripts/views.tcl > /dev/null

build/paca_vmu/1_synth.odb: build/vmu_slice/views/vmu_slice.lef

vmu_slice-views: $(SLICE_VIEWS) ;

# The top places with its own stage script, which also reads the slice models, and takes a first global route.
build/paca_vmu/3_place.stamp: build/paca_vmu/2_floorplan.odb $(SLICE_VIEWS) FORCE
	@tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/top_place.tcl flow/scripts/top_report.tcl \
	  flow/scripts/top_rows.tcl flow/scripts/top_request_taps.tcl flow/scripts/top_read_repeaters.tcl \
	  flow/scripts/top_loop_region.tcl \
	  $(SLICE_VIEWS)

build/paca_vmu/3_place.odb: build/paca_vmu/3_place.stamp
	LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/3_place.log flow/scripts/top_place.tcl > /dev/null
	klayout -zz -rd def_file=build/paca_vmu/3_place.def -rd image_file=build/paca_vmu/reports/3_place.png \
	  -rd width=520 -rd height=624 -r flow/scripts/top_image.py

build/paca_vmu/3_groute.stamp: build/paca_vmu/3_place.odb FORCE
	@tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/top_groute.tcl flow/scripts/top_route_layers.tcl

build/paca_vmu/reports/3_groute.txt: build/paca_vmu/3_groute.stamp
	LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/3_groute.log flow/scripts/top_groute.tcl > /dev/null
	klayout -zz -rd def_file=build/paca_vmu/3_place.def -rd report_file=build/paca_vmu/reports/3_groute_congestion.rpt \
	  -rd image_file=build/paca_vmu/reports/3_groute_congestion.png -rd width=520 -rd height=624 \
	  -r flow/scripts/top_congestion.py

paca_vmu-groute: build/paca_vmu/reports/3_groute.txt ;

%-netlist: build/%/1_synth.v ;
%-synth: build/%/1_synth.odb ;
%-floorplan: build/%/2_floorplan.odb ;
%-place: build/%/3_place.odb ;

# floorplan and scan targets of the placed slice
check-vmu_slice: build/vmu_slice/3_place.odb
	LEVEL=vmu_slice FLOORPLAN=build/vmu_slice/2_floorplan.odb PLACED=$< $(OPENROAD) flow/scripts/check.tcl

# Expected to fail: the same check on a copy of the placed slice with one SRAM turned by 90 degrees.
check-vmu_slice-turned: build/vmu_slice/3_place.odb
	@mkdir -p build/vmu_slice/check
	SOURCE=$< TURNED=build/vmu_slice/check/turned.odb $(OPENROAD) flow/scripts/turn_macro.tcl > /dev/null
	LEVEL=vmu_slice FLOORPLAN=build/vmu_slice/2_floorplan.odb PLACED=build/vmu_slice/check/turned.odb \
	  $(OPENROAD) flow/scripts/check.tcl

# floorplan items of the placed top, and the same on a copy with one slice turned, which must fail
check-paca_vmu: build/paca_vmu/3_place.odb
	LEVEL=paca_vmu PLACED=$< $(OPENROAD) flow/scripts/check.tcl

check-paca_vmu-turned: build/paca_vmu/3_place.odb
	@mkdir -p build/paca_vmu/check
	SOURCE=$< TURNED=build/paca_vmu/check/turned.odb $(OPENROAD) flow/scripts/turn_macro.tcl > /dev/null
	LEVEL=paca_vmu PLACED=build/paca_vmu/check/turned.odb $(OPENROAD) flow/scripts/check.tcl

# early sign-off: constraints and taps of the placed slice, constraints of the top netlist
early-vmu_slice: build/vmu_slice/3_place.odb
	$(SIGNOFF) signoff/vmu_slice.toml --early $<

early-paca_vmu: build/paca_vmu/1_synth.v
	$(SIGNOFF) signoff/paca_vmu.toml --early $<

# testbench and mutants at both levels, each into its own folder because a run empties it
signoff-bench-paca_vmu:
	$(SIGNOFF) signoff/paca_vmu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench_paca_vmu

signoff-bench-vmu_slice:
	$(SIGNOFF) signoff/vmu_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench_vmu_slice

CI_CHECKS += signoff-bench-paca_vmu signoff-bench-vmu_slice vmu_slice-place check-vmu_slice early-vmu_slice early-paca_vmu
CI_FAULTS += check-vmu_slice-turned

# Runs every check of a list and every bad-input case of another, which must fail, and counts both.
define run_checks
	@passed=0; failed=0; \
	for check in $(1); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$@: $$check failed"; fi; \
	done; \
	for fault in $(2); do \
	  if $(MAKE) --no-print-directory $$fault; then failed=$$((failed + 1)); echo "$@: $$fault passed on a bad input"; \
	  else passed=$$((passed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ci:
	$(call run_checks,$(CI_CHECKS),$(CI_FAULTS))

# Every level to GDS, the bounded revision's ECO included, its whole sign-off run, and the project's own checks with
# their bad inputs. Each run is recorded into runs/signoff.csv when SIGNOFF_RECORD=--record is given.
signoff:
	$(call run_checks,signoff-vmu_slice signoff-paca_vmu signoff-paca_vmu_bounded $(CHECK_SCRIPTS),$(CHECK_FAULTS))

FORCE:

.SECONDARY:
.PHONY: all ci signoff vmu_slice-views paca_vmu-groute signoff-bench-paca_vmu signoff-bench-vmu_slice check-vmu_slice check-vmu_slice-turned check-paca_vmu check-paca_vmu-turned early-vmu_slice early-paca_vmu FORCE

# Hand-off views for integration, one folder for each revision, with the slices the same in both. The kit has one
# set of extraction rules for every corner, so each level has one parasitics file for all three.
HANDOFF_CORNERS := slow typical fast

# $(1) revision, $(2) folder of its routed top
define handoff_revision
HANDOFF_$(1) := $(addprefix build/handoff/$(1)/,paca_vmu.gds paca_vmu.v paca_vmu.spef paca_vmu.lef \
  $(foreach corner,$(HANDOFF_CORNERS),paca_vmu_$(corner).lib paca_vmu_$(corner)_clock.txt) \
  vmu_slice.gds vmu_slice.v vmu_slice.spef $(notdir $(SLICE_VIEWS)) $(wildcard constraints/*.sdc) \
  vmu_slice_budgets.csv)

build/handoff/$(1).stamp: $(2)/6_final.odb $(2)/6_final.spef $(SLICE_VIEWS) FORCE
	@tclsh flow/scripts/stamp.tcl paca_vmu place $$@ $(2)/6_final.odb $(2)/6_final.spef flow/scripts/handoff.tcl \
	  $(SLICE_VIEWS)

build/handoff/$(1)/paca_vmu.lef: build/handoff/$(1).stamp
	@mkdir -p build/handoff/logs
	ROUTED=$(2) HANDOFF=$$(@D) VIEW=lef $(OPENROAD) -log build/handoff/logs/$(1)_lef.log flow/scripts/handoff.tcl \
	  > /dev/null

build/handoff/$(1)/paca_vmu_%.lib build/handoff/$(1)/paca_vmu_%_clock.txt: build/handoff/$(1).stamp
	@mkdir -p build/handoff/logs
	ROUTED=$(2) HANDOFF=$$(@D) VIEW=$$* $(OPENROAD) -log build/handoff/logs/$(1)_$$*.log flow/scripts/handoff.tcl \
	  > /dev/null

build/handoff/$(1)/paca_vmu.gds build/handoff/$(1)/paca_vmu.v build/handoff/$(1)/paca_vmu.spef: \
  build/handoff/$(1)/paca_vmu.%: $(2)/6_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/vmu_slice.gds build/handoff/$(1)/vmu_slice.v build/handoff/$(1)/vmu_slice.spef: \
  build/handoff/$(1)/vmu_slice.%: build/vmu_slice/6_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix build/handoff/$(1)/,$(notdir $(SLICE_VIEWS))): build/handoff/$(1)/%: build/vmu_slice/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix build/handoff/$(1)/,$(wildcard constraints/*.sdc)): build/handoff/$(1)/%: %
	@mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/vmu_slice_budgets.csv: flow/scripts/slice_budgets.tcl $(wildcard constraints/vmu_slice.*)
	@mkdir -p $$(@D)
	tclsh flow/scripts/slice_budgets.tcl $$@

handoff-$(1): $$(HANDOFF_$(1)) ;
endef

$(eval $(call handoff_revision,base,build/paca_vmu))
$(eval $(call handoff_revision,bounded,build/bounded/paca_vmu))

# The bounded revision's routed top comes from its ECO stage (eco/eco.mk) in build/bounded/paca_vmu/.

handoff: handoff-base handoff-bounded ;

.PHONY: handoff handoff-base handoff-bounded
