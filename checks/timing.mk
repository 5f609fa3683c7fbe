TIMING_DIR := build/checks/timing
TIMING_FAULTS := $(TIMING_DIR)/faults
TIMING_THREADS := 4
STA := sta -no_init -no_splash -exit

# inputs, the routed levels unless overridden
FLAT_TOP_NETLIST ?= build/paca_vmu/6_final.v
FLAT_TOP_SPEF ?= build/paca_vmu/6_final.spef
FLAT_TOP_DATABASE ?= build/paca_vmu/6_final.odb
FLAT_SLICE_NETLIST ?= build/vmu_slice/6_final.v
FLAT_SLICE_SPEF ?= build/vmu_slice/6_final.spef
FLAT_SLICE_FLOORPLAN ?= build/vmu_slice/2_floorplan.odb
FLAT_SDC_FILES ?= $(wildcard constraints/*.sdc)
FLAT_SESSIONS ?= func-slow func-fast shift-slow shift-fast

SLICE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_slice_$(index))
slice_spefs = $(foreach slice,$(filter-out $(2),$(SLICE_INSTANCES)),$(slice) $(1))

# flat_timing(run, top netlist, top SPEF or none, instance and SPEF pairs, sessions, keep going)
# Every session runs, and the run fails if any of them did, unless the sixth argument is given.
define flat_timing
	@mkdir -p $(TIMING_DIR)/$(1)
	@failed=0; \
	for session in $(5); do \
	  log=$(TIMING_DIR)/$(1)/$$session.log; \
	  MODE=$${session%-*} CORNER=$${session#*-} THREADS=$(TIMING_THREADS) REPORTS=$(TIMING_DIR)/$(1)/$$session \
	    TOP_NETLIST=$(2) TOP_SPEF=$(3) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_PARASITICS="$(4)" \
	    $(STA) checks/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(flat|Error)" $$log; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); echo "flat $$session: exit $$status, $$log"; fi; \
	done; \
	$(if $(6),true,test $$failed -eq 0)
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

# flat timing
flat-timing:
	$(call flat_timing,flat,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(call slice_spefs,$(FLAT_SLICE_SPEF)),$(FLAT_SESSIONS))

# netlist of the placed top
$(TIMING_DIR)/paca_vmu_placed.v: build/paca_vmu/3_place.odb
	@mkdir -p $(TIMING_DIR)
	PLACED=$< NETLIST=$@ $(OPENROAD) -threads $(TIMING_THREADS) checks/flat_placed_top.tcl > /dev/null

# The placed top has no extracted parasitics, so this run times its nets without wires and always fails.
flat-timing-placed: $(TIMING_DIR)/paca_vmu_placed.v
	$(call flat_timing,flat_placed,$<,none,$(call slice_spefs,$(FLAT_SLICE_SPEF)),$(FLAT_SESSIONS))

# Expected to fail: u_slice_7 gets a copy of the slice SPEF cut short after 1,000 nets.
flat-timing-cut-spef:
	@mkdir -p $(TIMING_FAULTS)
	-awk '/^\*D_NET/ { nets++ } nets <= 1000' $(FLAT_SLICE_SPEF) > $(TIMING_FAULTS)/vmu_slice_cut.spef
	$(call flat_timing,flat_cut_spef,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(call slice_spefs,$(FLAT_SLICE_SPEF),u_slice_7) \
	  u_slice_7 $(TIMING_FAULTS)/vmu_slice_cut.spef,func-slow,keep going)
	$(call planted,$(TIMING_DIR)/flat_cut_spef/func-slow.log,FAIL parasitics u_slice_7)

# SLVT share by level and over the block
targets-slvt:
	$(call logged,$(TIMING_DIR)/targets_slvt.log,TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  $(STA) checks/targets_slvt.tcl)

# Expected to fail: every LVT cell of the top netlist swapped for its SLVT twin.
targets-slvt-swapped:
	@mkdir -p $(TIMING_FAULTS)
	-sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(FLAT_TOP_NETLIST) > $(TIMING_FAULTS)/paca_vmu_slvt.v
	$(call logged,$(TIMING_FAULTS)/targets_slvt.log,TOP_NETLIST=$(TIMING_FAULTS)/paca_vmu_slvt.v \
	  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) $(STA) checks/targets_slvt.tcl,keep going)
	$(call planted,$(TIMING_FAULTS)/targets_slvt.log,FAIL slvt top)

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

CHECK_SCRIPTS += flat-timing targets-slvt targets-floorplan targets-clocks
CHECK_FAULTS += flat-timing-cut-spef targets-slvt-swapped targets-floorplan-wide-channel targets-floorplan-extra-cells \
  targets-clocks-limited

.PHONY: flat-timing flat-timing-placed flat-timing-cut-spef targets-slvt targets-slvt-swapped targets-floorplan \
  targets-floorplan-wide-channel targets-floorplan-extra-cells targets-clocks targets-clocks-limited
