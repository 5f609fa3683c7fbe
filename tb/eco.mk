# run with make -f tb/eco.mk, since the makefile does not include this file
ECO_BASE_DIR := build/eco/bench_base

# patched bench on the base rtl
$(ECO_BASE_DIR)/patched.stamp: $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) tb/sim.mk designs/paca_vmu.json \
  eco/testbench.patch
	rm -rf $(ECO_BASE_DIR)/rtl $(ECO_BASE_DIR)/tb $(ECO_BASE_DIR)/designs
	mkdir -p $(ECO_BASE_DIR)
	cp -rp rtl tb designs $(ECO_BASE_DIR)/
	patch -s -p1 -d $(ECO_BASE_DIR) < eco/testbench.patch
	echo "include tb/sim.mk" > $(ECO_BASE_DIR)/Makefile
	touch $@

eco-base-sim-%: $(ECO_BASE_DIR)/patched.stamp
	@$(MAKE) --no-print-directory -C $(ECO_BASE_DIR) sim-$*

eco-base-sim: $(ECO_BASE_DIR)/patched.stamp
	@$(MAKE) --no-print-directory -C $(ECO_BASE_DIR) sim

.PHONY: eco-base-sim
