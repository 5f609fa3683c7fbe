TIMING_DIR := build/checks/timing
TIMING_FAULTS := $(TIMING_DIR)/faults
TIMING_THREADS := 4
STA := sta -no_init -no_splash -exit

# inputs, the routed levels unless overridden
FLAT_TOP_NETLIST ?= build/paca_vmu/6_final.v
FLAT_TOP_SPEF ?= build/paca_vmu/6_final.spef
FLAT_TOP_DATABASE ?= build/paca_vmu/6_final.odb
FLAT_BOUNDED_NETLIST ?= build/bounded/paca_vmu/6_final.v
FLAT_BOUNDED_SPEF ?= build/bounded/paca_vmu/6_final.spef
FLAT_SLICE_NETLIST ?= build/vmu_slice/6_final.v
FLAT_SLICE_SPEF ?= build/vmu_slice/6_final.spef
FLAT_SLICE_FLOORPLAN ?= build/vmu_slice/2_floorplan.odb
FLAT_SDC_FILES ?= $(wildcard constraints/*.sdc)
FLAT_SESSIONS ?= func-slow func-fast shift-slow shift-fast

SLICE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_slice_$(index))
slice_spefs = $(foreach slice,$(filter-out $(2),$(SLICE_INSTANCES)),$(slice) $(1))
SLICE_SPEFS = $(call slice_spefs,$(FLAT_SLICE_SPEF))

# flat_timing(folder, top netlist, top SPEF or none, instance and SPEF pairs, slice budgets, sessions, keep going)
# Every session runs, and the run fails if any of them did, unless the seventh argument is given.
define flat_timing
	@mkdir -p $(1)
	@failed=0; \
	for session in $(6); do \
	  log=$(1)/$$session.log; \
	  MODE=$${session%-*} CORNER=$${session#*-} THREADS=$(TIMING_THREADS) REPORTS=$(1)/$$session \
	    TOP_NETLIST=$(2) TOP_SPEF=$(3) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_PARASITICS="$(4)" BUDGETS=$(5) \
	    $(STA) checks/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(flat|Error)" $$log; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); echo "flat $$session: exit $$status, $$log"; fi; \
	done; \
	$(if $(7),true,test $$failed -eq 0)
endef

# logged(log, command, keep going): shows the result lines of a measurement and keeps its log
define logged
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; grep -E "^(targets|Error)" $(1); $(if $(3),true,exit $$status)
endef

# planted(log, line): a bad-input target fails as expected only when the check failed on the planted fault.
# It succeeds otherwise, so that the check runner reports the fault as not caught.
define planted
	@if grep -q "$(2)" $(1); then echo "$@: failed on the planted fault"; exit 1; \
	else echo "$@: the planted fault was not reported ($(1))"; fi
endef

# The slice's port budgets, read from its constraints as in the hand-off.
SLICE_BUDGETS := $(TIMING_DIR)/vmu_slice_budgets.csv

$(SLICE_BUDGETS): flow/scripts/slice_budgets.tcl $(wildcard constraints/vmu_slice.*)
	@mkdir -p $(@D)
	tclsh flow/scripts/slice_budgets.tcl $@

# Flat timing and the SLVT count run on each revision's own top with the same slices. The bounded revision's
# targets carry its level's name and write into a folder of their own.
REVISION_CHECKS := flat-timing targets-slvt
REVISION_FAULTS := flat-timing-cut-spef flat-timing-low-budget targets-slvt-swapped
BOUNDED_SUFFIX := -paca_vmu_bounded

$(REVISION_CHECKS) $(REVISION_FAULTS): REVISION_REPORTS = $(TIMING_DIR)
$(REVISION_CHECKS) $(REVISION_FAULTS): REVISION_NETLIST = $(FLAT_TOP_NETLIST)
$(REVISION_CHECKS) $(REVISION_FAULTS): REVISION_SPEF = $(FLAT_TOP_SPEF)
$(addsuffix $(BOUNDED_SUFFIX),$(REVISION_CHECKS) $(REVISION_FAULTS)): REVISION_REPORTS = $(TIMING_DIR)/paca_vmu_bounded
$(addsuffix $(BOUNDED_SUFFIX),$(REVISION_CHECKS) $(REVISION_FAULTS)): REVISION_NETLIST = $(FLAT_BOUNDED_NETLIST)
$(addsuffix $(BOUNDED_SUFFIX),$(REVISION_CHECKS) $(REVISION_FAULTS)): REVISION_SPEF = $(FLAT_BOUNDED_SPEF)

# flat timing
flat-timing flat-timing$(BOUNDED_SUFFIX): $(SLICE_BUDGETS)
	$(call flat_timing,$(REVISION_REPORTS)/flat,$(REVISION_NETLIST),$(REVISION_SPEF),$(SLICE_SPEFS),$<,$(FLAT_SESSIONS))

# netlist of the placed top
$(TIMING_DIR)/paca_vmu_placed.v: build/paca_vmu/3_place.odb
	@mkdir -p $(TIMING_DIR)
	PLACED=$< NETLIST=$@ $(OPENROAD) -threads $(TIMING_THREADS) checks/flat_placed_top.tcl > /dev/null

# The placed top has no extracted parasitics, so this run times its nets without wires and always fails.
flat-timing-placed: $(TIMING_DIR)/paca_vmu_placed.v $(SLICE_BUDGETS)
	$(call flat_timing,$(TIMING_DIR)/flat_placed,$<,none,$(SLICE_SPEFS),$(SLICE_BUDGETS),$(FLAT_SESSIONS))

# The bad-input runs write their own copy of the budgets, because a prerequisite that fails would make the
# runner count the fault as caught.
FAULT_BUDGETS = $(REVISION_REPORTS)/faults/vmu_slice_budgets.csv
LOW_BUDGETS = $(REVISION_REPORTS)/faults/vmu_slice_budgets_low.csv
CUT_SPEFS = $(call slice_spefs,$(FLAT_SLICE_SPEF),u_slice_7) u_slice_7 $(REVISION_REPORTS)/faults/vmu_slice_cut.spef

# Expected to fail: u_slice_7 gets a copy of the slice SPEF cut short after 1,000 nets.
flat-timing-cut-spef flat-timing-cut-spef$(BOUNDED_SUFFIX):
	@mkdir -p $(REVISION_REPORTS)/faults
	-tclsh flow/scripts/slice_budgets.tcl $(FAULT_BUDGETS)
	-awk '/^\*D_NET/ { nets++ } nets <= 1000' $(FLAT_SLICE_SPEF) > $(REVISION_REPORTS)/faults/vmu_slice_cut.spef
	$(call flat_timing,$(REVISION_REPORTS)/flat_cut_spef,$(REVISION_NETLIST),$(REVISION_SPEF), \
	  $(CUT_SPEFS),$(FAULT_BUDGETS),func-slow,keep going)
	$(call planted,$(REVISION_REPORTS)/flat_cut_spef/func-slow.log,FAIL parasitics u_slice_7)

# Expected to fail: the request bus's input budget in mode func lowered by one period, which no arrival meets.
flat-timing-low-budget flat-timing-low-budget$(BOUNDED_SUFFIX):
	@mkdir -p $(REVISION_REPORTS)/faults
	-tclsh flow/scripts/slice_budgets.tcl $(FAULT_BUDGETS)
	-awk -F , -v OFS=, 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "func_max_ps") column = i } \
	  $$1 == "lane_*" { $$column -= 1111 } 1' $(FAULT_BUDGETS) > $(LOW_BUDGETS)
	$(call flat_timing,$(REVISION_REPORTS)/flat_low_budget,$(REVISION_NETLIST),$(REVISION_SPEF), \
	  $(SLICE_SPEFS),$(LOW_BUDGETS),func-slow,keep going)
	$(call planted,$(REVISION_REPORTS)/flat_low_budget/func-slow.log,FAIL budget lane_\* in top)

# SLVT share by level and over the block
targets-slvt targets-slvt$(BOUNDED_SUFFIX):
	$(call logged,$(REVISION_REPORTS)/targets_slvt.log,TOP_NETLIST=$(REVISION_NETLIST) \
	  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) $(STA) checks/targets_slvt.tcl)

# Expected to fail: every LVT cell of the top netlist swapped for its SLVT twin.
targets-slvt-swapped targets-slvt-swapped$(BOUNDED_SUFFIX):
	@mkdir -p $(REVISION_REPORTS)/faults
	-sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(REVISION_NETLIST) > $(REVISION_REPORTS)/faults/paca_vmu_slvt.v
	$(call logged,$(REVISION_REPORTS)/faults/targets_slvt.log,TOP_NETLIST=$(REVISION_REPORTS)/faults/paca_vmu_slvt.v \
	  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) $(STA) checks/targets_slvt.tcl,keep going)
	$(call planted,$(REVISION_REPORTS)/faults/targets_slvt.log,FAIL slvt top)

# starting utilization of the slice and channels between slices
targets-floorplan:
	$(call logged,$(TIMING_DIR)/targets_floorplan.log,SLICE_FLOORPLAN=$(FLAT_SLICE_FLOORPLAN) \
	  TOP_DATABASE=$(FLAT_TOP_DATABASE) $(OPENROAD) -threads 1 checks/targets_floorplan.tcl)

# Expected to fail: a copy of the top with its southern slice moved 2.16 um south, widening one channel.
targets-floorplan-wide-channel:
	@mkdir -p $(TIMING_FAULTS)
	-SOURCE=$(FLAT_TOP_DATABASE) BROKEN=$(TIMING_FAULTS)/wide_channel.odb FAULT=wide_channel \
	  $(OPENROAD) -threads 1 checks/targets_broken_copy.tcl > $(TIMING_FAULTS)/wide_channel_copy.log 2>&1
	$(call logged,$(TIMING_FAULTS)/targets_wide_channel.log,SLICE_FLOORPLAN=$(FLAT_SLICE_FLOORPLAN) \
	  TOP_DATABASE=$(TIMING_FAULTS)/wide_channel.odb $(OPENROAD) -threads 1 checks/targets_floorplan.tcl,keep going)
	$(call planted,$(TIMING_FAULTS)/targets_wide_channel.log,FAIL channel)

# Expected to fail: a copy of the slice floorplan with 2,000 more buffers.
targets-floorplan-extra-cells:
	@mkdir -p $(TIMING_FAULTS)
	-SOURCE=$(FLAT_SLICE_FLOORPLAN) BROKEN=$(TIMING_FAULTS)/extra_cells.odb FAULT=extra_cells \
	  $(OPENROAD) -threads 1 checks/targets_broken_copy.tcl > $(TIMING_FAULTS)/extra_cells_copy.log 2>&1
	$(call logged,$(TIMING_FAULTS)/targets_extra_cells.log,SLICE_FLOORPLAN=$(TIMING_FAULTS)/extra_cells.odb \
	  TOP_DATABASE=$(FLAT_TOP_DATABASE) $(OPENROAD) -threads 1 checks/targets_floorplan.tcl,keep going)
	$(call planted,$(TIMING_FAULTS)/targets_extra_cells.log,FAIL utilization)

# clock-path slew limits in the constraints
targets-clocks:
	$(call logged,$(TIMING_DIR)/targets_clocks.log,SDC_FILES="$(FLAT_SDC_FILES)" tclsh checks/targets_clocks.tcl)

# Expected to fail: a copy of the top's constraints that limits the clock-path slew.
targets-clocks-limited:
	@mkdir -p $(TIMING_FAULTS)
	-{ cat constraints/paca_vmu.sdc; echo "set_max_transition 60 -clock_path [all_clocks]"; } > $(TIMING_FAULTS)/paca_vmu.sdc
	$(call logged,$(TIMING_FAULTS)/targets_clocks.log,SDC_FILES="$(filter-out constraints/paca_vmu.sdc,$(FLAT_SDC_FILES)) \
	  $(TIMING_FAULTS)/paca_vmu.sdc" tclsh checks/targets_clocks.tcl,keep going)
	$(call planted,$(TIMING_FAULTS)/targets_clocks.log,FAIL clock_slew)

CHECK_SCRIPTS += $(REVISION_CHECKS) $(addsuffix $(BOUNDED_SUFFIX),$(REVISION_CHECKS)) targets-floorplan targets-clocks
CHECK_FAULTS += $(REVISION_FAULTS) $(addsuffix $(BOUNDED_SUFFIX),$(REVISION_FAULTS)) targets-floorplan-wide-channel \
  targets-floorplan-extra-cells targets-clocks-limited

.PHONY: $(REVISION_CHECKS) $(REVISION_FAULTS) $(addsuffix $(BOUNDED_SUFFIX),$(REVISION_CHECKS) $(REVISION_FAULTS)) \
  flat-timing-placed targets-floorplan targets-floorplan-wide-channel targets-floorplan-extra-cells targets-clocks \
  targets-clocks-limited
