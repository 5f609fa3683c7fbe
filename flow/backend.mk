# Clock tree, routing and the final layout. These stages run with six threads, and their stamps record that
# count, so a run with the placement's eight never reuses them.
BACKEND_THREADS := 6
BACKEND := THREADS=$(BACKEND_THREADS)
ASAP7 := $(FLOW_HOME)/platforms/asap7

build/%/4_cts.stamp: build/%/3_place.odb FORCE
	@$(BACKEND) tclsh flow/scripts/stamp.tcl $* place $@ $< flow/scripts/cts.tcl \
	  flow/scripts/clock_leaves.tcl flow/scripts/stage_reports.tcl

build/%/5_route.stamp: build/%/4_cts.odb FORCE
	@$(BACKEND) tclsh flow/scripts/stamp.tcl $* place $@ $< flow/scripts/route.tcl flow/scripts/stage_reports.tcl

build/%/5_eco.stamp: build/%/5_route.odb FORCE
	@$(BACKEND) tclsh flow/scripts/stamp.tcl $* place $@ $< flow/scripts/extract.tcl flow/scripts/eco.tcl \
	  flow/scripts/eco_repair.tcl flow/scripts/clock_leaves.tcl flow/scripts/hold_leftovers.tcl

build/%/5_eco_2.stamp: build/%/5_eco.odb FORCE
	@$(BACKEND) tclsh flow/scripts/stamp.tcl $* place $@ $< flow/scripts/extract.tcl flow/scripts/eco.tcl \
	  flow/scripts/eco_retry.tcl flow/eco_access.txt flow/scripts/eco_repair.tcl flow/scripts/clock_leaves.tcl \
	  flow/scripts/hold_leftovers.tcl

build/%/5_eco_vt.stamp: build/%/5_eco_2.odb FORCE
	@$(BACKEND) tclsh flow/scripts/stamp.tcl $* place $@ $< flow/scripts/extract.tcl flow/scripts/eco_vt.tcl \
	  flow/scripts/eco_flavours.tcl

build/%/6_final.stamp: build/%/5_eco_vt.odb FORCE
	@$(BACKEND) tclsh flow/scripts/stamp.tcl $* place $@ $< flow/scripts/final.tcl flow/scripts/final_cleanup.tcl \
	  flow/scripts/final_outputs.tcl flow/scripts/stage_reports.tcl flow/scripts/eco_flavours.tcl

build/%/4_cts.odb: build/%/4_cts.stamp
	$(BACKEND) LEVEL=$* $(OPENROAD) -log build/$*/logs/4_cts.log flow/scripts/cts.tcl > /dev/null

build/%/5_route.odb: build/%/5_route.stamp
	$(BACKEND) LEVEL=$* $(OPENROAD) -log build/$*/logs/5_route.log flow/scripts/route.tcl > /dev/null

# A timing ECO on the routed database, from parasitics extracted in a session of their own.
build/%/5_eco.odb: build/%/5_eco.stamp
	$(BACKEND) LEVEL=$* $(OPENROAD) -log build/$*/logs/5_extract.log flow/scripts/extract.tcl > /dev/null
	$(BACKEND) LEVEL=$* $(OPENROAD) -log build/$*/logs/5_eco.log flow/scripts/eco.tcl > /dev/null

# The ECO's second round, on the first round's extracted wires, with its route tried again on DRT-1231.
build/%/5_eco_2.odb: build/%/5_eco_2.stamp
	$(BACKEND) LEVEL=$* CHECKPOINT=5_eco $(OPENROAD) -log build/$*/logs/5_extract_2.log flow/scripts/extract.tcl \
	  > /dev/null
	$(BACKEND) LEVEL=$* ECO_ROUND=2 tclsh flow/scripts/eco_retry.tcl flow/scripts/eco.tcl build/$*/logs/5_eco_2.log \
	  build/$*/5_eco_2_access.txt

# The ECO's last round, a swap to SLVT on setup paths without any new wire, on the second round's extracted wires.
build/%/5_eco_vt.odb: build/%/5_eco_vt.stamp
	$(BACKEND) LEVEL=$* CHECKPOINT=5_eco_2 $(OPENROAD) -log build/$*/logs/5_extract_3.log flow/scripts/extract.tcl \
	  > /dev/null
	$(BACKEND) LEVEL=$* $(OPENROAD) -log build/$*/logs/5_eco_vt.log flow/scripts/eco_vt.tcl > /dev/null

build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

build/%/6_final.odb: build/%/6_final.stamp
	$(BACKEND) LEVEL=$* $(OPENROAD) -log build/$*/logs/6_final.log flow/scripts/final.tcl > /dev/null

build/%/6_final.gds: build/%/6_final.odb flow/scripts/gds.py flow/scripts/route_image.py
	klayout -zz -rd platform=$(ASAP7) -rd def_file=build/$*/6_final.def -rd gds_file=$@ -rd top=$* \
	  -r flow/scripts/gds.py > build/$*/logs/6_gds.log
	klayout -zz -rd gds_file=$@ -rd image_file=build/$*/reports/6_final.png -rd width=1600 -rd height=520 \
	  -r flow/scripts/route_image.py

%-cts: build/%/4_cts.odb ;
%-route: build/%/5_route.odb ;
%-eco: build/%/5_eco_vt.odb ;
%-final: build/%/6_final.gds ;

# whole sign-off of the routed slice
signoff-vmu_slice: build/vmu_slice/6_final.gds
	$(SIGNOFF) signoff/vmu_slice.toml --out build/signoff/vmu_slice $(SIGNOFF_RECORD)

.PHONY: signoff-vmu_slice

# The top's own clock tree, route and final stages, which read the slice views and the top's routing layers.
# They run with eight threads.
TOP_BACKEND := THREADS=8
TOP_VIEWS := build/vmu_slice/views/vmu_slice.lef build/vmu_slice/views/vmu_slice_slow.lib \
  build/vmu_slice/views/vmu_slice_fast.lib

build/paca_vmu/4_cts.stamp: build/paca_vmu/3_place.odb $(TOP_VIEWS) FORCE
	@$(TOP_BACKEND) tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/top_cts.tcl \
	  flow/scripts/top_hold.tcl flow/scripts/clock_leaves.tcl flow/scripts/stage_reports.tcl $(TOP_VIEWS)

build/paca_vmu/4_cts.odb: build/paca_vmu/4_cts.stamp
	$(TOP_BACKEND) LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/4_cts.log flow/scripts/top_cts.tcl > /dev/null

build/paca_vmu/5_global.stamp: build/paca_vmu/4_cts.odb FORCE
	@$(TOP_BACKEND) tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/top_route.tcl \
	  flow/scripts/top_hold.tcl flow/scripts/top_load.tcl flow/scripts/top_route_layers.tcl flow/scripts/stage_reports.tcl

build/paca_vmu/5_global.odb: build/paca_vmu/5_global.stamp
	$(TOP_BACKEND) LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/5_global.log flow/scripts/top_route.tcl > /dev/null

# The detailed router ran out of the machine's 48 GB at eight threads on the top, and held 37 to 39 GB at four
# (run records 23 and 25) and 37.6 to 38.9 GB at six (run 26), so its memory hardly follows the thread count. At
# eight its first session took 3 h 43 min (run 27), and at twelve 3 h 44 min beside a sign-off run (run 32), most
# of a working session. It runs alone with fourteen, in the ECO as well, which leaves one of the machine's fifteen
# cores. It needs a swap file beside the 48 GB as a guard against the out-of-memory killer.
TOP_DETAIL := THREADS=14

# The detailed route runs in two sessions, each a stage of its own. The first routes on to the end, at most 21
# iterations; run 25's final database was made from a first session of four. The second gives read-data nets
# still shorted on M7 room to detour and runs the router again, and copies the first session's route when there
# are none.
build/paca_vmu/5_route_first.stamp: build/paca_vmu/5_global.odb FORCE
	@$(TOP_DETAIL) tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/top_detail.tcl \
	  flow/scripts/top_loop_stacks.tcl flow/scripts/rail_vias.tcl flow/scripts/top_load.tcl flow/scripts/top_route_layers.tcl \
	  flow/scripts/stage_reports.tcl

build/paca_vmu/5_route_first.odb: build/paca_vmu/5_route_first.stamp
	$(TOP_DETAIL) LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/5_route_first.log flow/scripts/top_detail.tcl \
	  > /dev/null

build/paca_vmu/5_route.stamp: build/paca_vmu/5_route_first.odb FORCE
	@$(TOP_DETAIL) tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/top_detail_more.tcl \
	  flow/scripts/rail_vias.tcl flow/scripts/top_load.tcl flow/scripts/top_route_layers.tcl \
	  flow/scripts/stage_reports.tcl

build/paca_vmu/5_route.odb: build/paca_vmu/5_route.stamp
	$(TOP_DETAIL) LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/5_route.log flow/scripts/top_detail_more.tcl \
	  > /dev/null

# A timing ECO on the routed top, from parasitics extracted in a session of their own. The repair and its global
# route are one stage and the ECO's detailed route another, so that a route that is stopped starts again from the
# repaired database.
build/paca_vmu/5_eco_repaired.stamp: build/paca_vmu/5_route.odb $(TOP_VIEWS) FORCE
	@$(TOP_DETAIL) tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/extract.tcl \
	  flow/scripts/top_eco.tcl flow/scripts/eco_repair.tcl flow/scripts/top_load.tcl \
	  flow/scripts/top_route_layers.tcl flow/scripts/clock_leaves.tcl flow/scripts/hold_leftovers.tcl \
	  flow/scripts/stage_reports.tcl $(TOP_VIEWS)

build/paca_vmu/5_eco_repaired.odb: build/paca_vmu/5_eco_repaired.stamp
	$(TOP_DETAIL) LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/5_extract.log flow/scripts/extract.tcl > /dev/null
	$(TOP_DETAIL) LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/5_eco.log flow/scripts/top_eco.tcl > /dev/null

build/paca_vmu/5_eco.stamp: build/paca_vmu/5_eco_repaired.odb FORCE
	@$(TOP_DETAIL) tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/top_eco_route.tcl \
	  flow/scripts/top_eco_markers.tcl flow/scripts/eco_retry.tcl flow/scripts/eco_repair.tcl flow/top_eco_access.txt \
	  flow/scripts/rail_vias.tcl flow/scripts/top_load.tcl flow/scripts/top_route_layers.tcl \
	  flow/scripts/clock_leaves.tcl flow/scripts/hold_leftovers.tcl build/paca_vmu/reports/5_route_drc.rpt \
	  $(TOP_VIEWS)

build/paca_vmu/5_eco.odb: build/paca_vmu/5_eco.stamp
	$(TOP_DETAIL) LEVEL=paca_vmu tclsh flow/scripts/eco_retry.tcl flow/scripts/top_eco_route.tcl \
	  build/paca_vmu/logs/5_eco_route.log build/paca_vmu/5_eco_access.txt

# The top's wire estimate against extraction, over the nets of its worst setup paths at SS, on the routed database
# and its parasitics as they stand. Neither is rebuilt for it, because a rebuild takes hours. The tables are in
# the log, and WIRE_RC can name other layer values to compare.
paca_vmu-wire-estimate:
	$(TOP_BACKEND) LEVEL=paca_vmu $(OPENROAD) -log build/paca_vmu/logs/5_wire_estimate.log \
	  flow/scripts/top_wire_estimate.tcl > /dev/null

.PHONY: paca_vmu-wire-estimate

# The final stage starts from the ECO. With TOP_FINAL_FROM=5_route_first or 5_route it starts from the first or
# second routing session and leaves the ECO out, for a pass through GDS and sign-off when the ECO's time is not there; the
# stamp then hashes that database instead.
TOP_FINAL_FROM ?= 5_eco

build/paca_vmu/6_final.stamp: build/paca_vmu/$(TOP_FINAL_FROM).odb FORCE
	@$(TOP_BACKEND) tclsh flow/scripts/stamp.tcl paca_vmu place $@ $< flow/scripts/top_final.tcl \
	  flow/scripts/final_cleanup.tcl flow/scripts/final_outputs.tcl flow/scripts/top_grid_trim.tcl \
	  flow/scripts/decap_fill.tcl flow/scripts/top_load.tcl flow/scripts/stage_reports.tcl

build/paca_vmu/6_final.odb: build/paca_vmu/6_final.stamp
	$(TOP_BACKEND) LEVEL=paca_vmu FINAL_FROM=$(TOP_FINAL_FROM) $(OPENROAD) -log build/paca_vmu/logs/6_final.log \
	  flow/scripts/top_final.tcl > /dev/null

build/paca_vmu/6_final.gds: build/paca_vmu/6_final.odb build/vmu_slice/6_final.gds flow/scripts/gds.py \
  flow/scripts/route_image.py
	klayout -zz -rd platform=$(ASAP7) -rd def_file=build/paca_vmu/6_final.def -rd gds_file=$@ -rd top=paca_vmu \
	  -rd block_lefs=build/vmu_slice/views/vmu_slice.lef -rd block_gds=build/vmu_slice/6_final.gds \
	  -r flow/scripts/gds.py > build/paca_vmu/logs/6_gds.log
	klayout -zz -rd gds_file=$@ -rd image_file=build/paca_vmu/reports/6_final.png -rd width=520 -rd height=624 \
	  -r flow/scripts/route_image.py

# whole sign-off of the routed top
signoff-paca_vmu: build/paca_vmu/6_final.gds
	$(SIGNOFF) signoff/paca_vmu.toml --out build/signoff/paca_vmu $(SIGNOFF_RECORD)

.PHONY: signoff-paca_vmu
