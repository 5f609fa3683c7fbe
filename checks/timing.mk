TIMING_DIR := build/checks/timing
TIMING_FAULTS := $(TIMING_DIR)/faults
TIMING_THREADS := 4
STA := sta -no_init -no_splash -exit

# inputs, the routed levels unless overridden
FLAT_TOP_NETLIST ?= build/paca_vmu/6_final.v
FLAT_TOP_SPEF ?= build/paca_vmu/6_final.spef
FLAT_SLICE_NETLIST ?= build/vmu_slice/6_final.v
FLAT_SLICE_SPEF ?= build/vmu_slice/6_final.spef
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

CHECK_SCRIPTS += flat-timing
CHECK_FAULTS += flat-timing-cut-spef

.PHONY: flat-timing flat-timing-placed flat-timing-cut-spef
