SIM_CHECKS := build/checks/sim
SLICE_FINAL := build/vmu_slice/6_final.v
TOP_PLACED := $(SIM_CHECKS)/paca_vmu_placed.v

# TOP_NETLIST=$(TOP_PLACED) runs the top's checks on the placed top, with scan stitched, until it is routed
TOP_NETLIST ?= build/paca_vmu/6_final.v

# The bounded revision's netlist is named here as well, because eco/eco.mk is read after this file and its
# default would come too late for the prerequisites below.
BOUNDED_NETLIST ?= build/bounded/paca_vmu/6_final.v

# A fault target must fail, and make counts it only when the check fails for the reason named here. Any other
# outcome, a crash of the fault script included, returns 0, so that the fault target shows as passed.
expect_failure = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -ne 0 ] && grep -q "$(strip $(3))" $(2); then echo "failed as expected: $(strip $(3))"; exit 1; fi; \
  echo "did not fail with: $(strip $(3))"; exit 0

# scan shift through every chain
scan-vmu_slice: $(SLICE_FINAL)
	checks/scan_run.sh $(SIM_CHECKS)/scan_vmu_slice vmu_slice - $<

scan-paca_vmu: $(TOP_NETLIST) $(SLICE_FINAL)
	checks/scan_run.sh $(SIM_CHECKS)/scan_paca_vmu paca_vmu rst_n $^

# four-state simulation after reset
xcheck-vmu_slice: $(SLICE_FINAL)
	checks/xcheck_run.sh $(SIM_CHECKS)/xcheck_vmu_slice xcheck_slice_tb reset $<

# The top's runs take each revision's netlist with the same slices.
xcheck-paca_vmu xcheck-paca_vmu-unreset: $(TOP_NETLIST) $(SLICE_FINAL)
xcheck-paca_vmu_bounded xcheck-paca_vmu_bounded-unreset: $(BOUNDED_NETLIST) $(SLICE_FINAL)

xcheck-paca_vmu xcheck-paca_vmu_bounded:
	checks/xcheck_run.sh $(SIM_CHECKS)/$(subst -,_,$@) xcheck_top_tb "reset metastable" $^

# bad inputs: a chain that skips a flop, a flop that captures in shift, registers that are never reset, and a
# chain that ends on a synchronizer's first stage
scan-vmu_slice-skipped: $(SLICE_FINAL)
	@mkdir -p $(SIM_CHECKS)/faults
	@$(call expect_failure, python3 checks/scan_fault.py --top vmu_slice --fault skip $< \
	  $(SIM_CHECKS)/faults/skipped.v && checks/scan_run.sh $(SIM_CHECKS)/scan_vmu_slice_skipped vmu_slice - \
	  $(SIM_CHECKS)/faults/skipped.v, $(SIM_CHECKS)/faults/skipped.log, scan successors)

scan-vmu_slice-unshifted: $(SLICE_FINAL)
	@mkdir -p $(SIM_CHECKS)/faults
	@$(call expect_failure, python3 checks/scan_fault.py --top vmu_slice --fault enable $< \
	  $(SIM_CHECKS)/faults/unshifted.v && checks/scan_run.sh $(SIM_CHECKS)/scan_vmu_slice_unshifted vmu_slice - \
	  $(SIM_CHECKS)/faults/unshifted.v, $(SIM_CHECKS)/faults/unshifted.log, SCAN FAIL)

xcheck-vmu_slice-unreset: $(SLICE_FINAL)
	@mkdir -p $(SIM_CHECKS)/faults
	@$(call expect_failure, python3 checks/scan_fault.py --top vmu_slice --fault reset \
	  --instance "banks[0].u_bank.read_load" $< $(SIM_CHECKS)/faults/slice_unreset.v && \
	  checks/xcheck_run.sh $(SIM_CHECKS)/xcheck_vmu_slice_unreset xcheck_slice_tb reset \
	  $(SIM_CHECKS)/faults/slice_unreset.v, $(SIM_CHECKS)/faults/slice_unreset.log, rd_local is unknown)

xcheck-paca_vmu-unreset xcheck-paca_vmu_bounded-unreset:
	@mkdir -p $(SIM_CHECKS)/faults
	@$(call expect_failure, python3 checks/scan_fault.py --top paca_vmu --fault reset \
	  --instance u_return.ld_valid_register $< $(SIM_CHECKS)/faults/$(subst -,_,$@).v && \
	  checks/xcheck_run.sh $(SIM_CHECKS)/$(subst -,_,$@) xcheck_top_tb reset \
	  $(SIM_CHECKS)/faults/$(subst -,_,$@).v $(SLICE_FINAL), $(SIM_CHECKS)/faults/$(subst -,_,$@).log, \
	  ld_valid is unknown)

scan-synchronizer-last: tests/cases/scan_synchronizer_last.v
	@mkdir -p $(SIM_CHECKS)/faults
	@$(call expect_failure, checks/scan_run.sh $(SIM_CHECKS)/scan_synchronizer_last scan_synchronizer_last rst_n $<, \
	  $(SIM_CHECKS)/faults/synchronizer_last.log, synchronizer first stage)

$(TOP_PLACED): build/paca_vmu/3_place.odb
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(OPENROAD) -threads 1 checks/scan_write_netlist.tcl > /dev/null

CHECK_SCRIPTS += scan-vmu_slice scan-paca_vmu xcheck-vmu_slice xcheck-paca_vmu xcheck-paca_vmu_bounded
CHECK_FAULTS += scan-vmu_slice-skipped scan-vmu_slice-unshifted scan-synchronizer-last xcheck-vmu_slice-unreset \
  xcheck-paca_vmu-unreset xcheck-paca_vmu_bounded-unreset

.PHONY: scan-vmu_slice scan-paca_vmu xcheck-vmu_slice xcheck-paca_vmu xcheck-paca_vmu_bounded scan-vmu_slice-skipped \
  scan-vmu_slice-unshifted scan-synchronizer-last xcheck-vmu_slice-unreset xcheck-paca_vmu-unreset \
  xcheck-paca_vmu_bounded-unreset
