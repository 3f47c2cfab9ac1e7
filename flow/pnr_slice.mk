# slice

# The slice's detailed route takes most of the machine. Its result repeats
# only at the same count.
SLICE_ROUTE_THREADS ?= 12

$(BUILD)/slice/2_1_floorplan.odb: $(BUILD)/slice/1_synth.v $(call stamps,flow/slice/floorplan.tcl flow/settings.tcl) $(BUILD)/lane/lmf_lane.lef $(BUILD)/lane/lmf_lane_SS.lib $(RULES)
	mkdir -p $(LOG)
	LEVEL=slice $(OPENROAD) flow/slice/floorplan.tcl > $(LOG)/slice_2_1_floorplan.log 2>&1

$(BUILD)/slice/2_2_floorplan_io.odb: $(BUILD)/slice/2_1_floorplan.odb $(call stamps,flow/slice/floorplan.py)
	LEVEL=slice $(OPENROAD_PYTHON) flow/slice/floorplan.py > $(LOG)/slice_2_2_floorplan_io.log 2>&1

$(BUILD)/slice/2_3_floorplan_scan.odb: $(BUILD)/slice/2_2_floorplan_io.odb $(call stamps,flow/scan/scan.py)
	LEVEL=slice SCAN_STEP=swap SCAN_IN_DB=$< SCAN_OUT_DB=$@ \
	$(OPENROAD_PYTHON) flow/scan/scan.py > $(LOG)/slice_2_3_scan_swap.log 2>&1

$(BUILD)/slice/2_floorplan.odb: $(BUILD)/slice/2_3_floorplan_scan.odb $(call stamps,flow/slice/pdn.tcl)
	LEVEL=slice $(OPENROAD) flow/slice/pdn.tcl > $(LOG)/slice_2_4_pdn.log 2>&1

$(BUILD)/slice/3_1_place_gp.odb: $(BUILD)/slice/2_floorplan.odb $(call stamps,flow/slice/global_place.tcl)
	LEVEL=slice $(OPENROAD) flow/slice/global_place.tcl > $(LOG)/slice_3_1_global_place.log 2>&1

# the lane chains then begin on a top flop beside their scan_in ports (flow/scan/chain_heads.py)
$(BUILD)/slice/3_2_place_scan.odb: $(BUILD)/slice/3_1_place_gp.odb $(call stamps,flow/scan/scan.py flow/scan/chain_heads.py)
	LEVEL=slice SCAN_STEP=stitch SCAN_IN_DB=$< SCAN_OUT_DB=$@ \
	$(OPENROAD_PYTHON) flow/scan/scan.py > $(LOG)/slice_3_2_scan_stitch.log 2>&1
	SCAN_OUT_DB=$@ $(OPENROAD_PYTHON) flow/scan/chain_heads.py > $(LOG)/slice_3_2_chain_heads.log 2>&1 || { rm -f $@; exit 1; }

$(BUILD)/slice/3_place.odb: $(BUILD)/slice/3_2_place_scan.odb $(call stamps,flow/slice/place.tcl flow/picture.py)
	LEVEL=slice $(OPENROAD) flow/slice/place.tcl > $(LOG)/slice_3_3_place.log 2>&1
	LEVEL=slice BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/picture.py > $(LOG)/slice_picture.log 2>&1

$(BUILD)/slice/4_cts.odb: $(BUILD)/slice/3_place.odb $(call stamps,flow/slice/cts.tcl flow/lane/clock_gates.tcl flow/scan/regroup.tcl) $(BUILD)/lane/clock_insertion.txt \
  $(BUILD)/lane/lmf_lane_FF.lib $(BUILD)/lane/lmf_lane_TT.lib
	LEVEL=slice $(REPAIR_CORNERS) $(OPENROAD) flow/slice/cts.tcl > $(LOG)/slice_4_cts.log 2>&1

$(BUILD)/slice/5_1_grt.odb: $(BUILD)/slice/4_cts.odb $(call stamps,flow/slice/global_route.tcl flow/congestion_picture.py)
	QT_QPA_PLATFORM=offscreen LEVEL=slice $(REPAIR_CORNERS) BUILD=$(BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/slice/global_route.tcl > $(LOG)/slice_5_1_global_route.log 2>&1
	for layer in all M6; do python3 flow/congestion_picture.py --heatmap $(BUILD)/slice/5_1_congestion_$$layer.csv \
	  --macros $(BUILD)/slice/5_1_macros.txt --scale 2 --png $(BUILD)/slice/5_1_congestion_$$layer.png || exit 1; done

# the H's nets that the global router took off their trunk layers get the plan's guides back
$(BUILD)/slice/5_1_grt_clock.odb: $(BUILD)/slice/5_1_grt.odb $(call stamps,flow/slice/clock_guides.py)
	BUILD=$(BUILD) openroad -python -exit -no_splash -threads 1 flow/slice/clock_guides.py > $(LOG)/slice_5_1_clock_guides.log 2>&1

$(BUILD)/slice/5_2_route.odb: $(BUILD)/slice/5_1_grt_clock.odb $(call stamps,flow/slice/route.tcl)
	LEVEL=slice BUILD=$(BUILD) THREADS=$(SLICE_ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(SLICE_ROUTE_THREADS) flow/slice/route.tcl > $(LOG)/slice_5_2_route.log 2>&1

# ECO on the routed slice: one session extracts, one repairs slew, setup and hold with the slow and
# fast corners loaded and routes the changed nets, and one a corner reports the result
SLICE_ECO = LEVEL=slice BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init
$(BUILD)/slice/5_3_eco.odb: $(BUILD)/slice/5_2_route.odb $(call stamps,flow/slice/eco.tcl)
	ECO_STEP=extract CORNER=TT THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_3_eco_extract.log 2>&1
	ECO_STEP=edit ECO_LOG=$(LOG)/slice_5_3_eco_edit.log $(REPAIR_CORNERS) THREADS=$(SLICE_ROUTE_THREADS) $(SLICE_ECO) -threads $(SLICE_ROUTE_THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_3_eco_edit.log 2>&1
	rm -f $@
	# The clean session stops before the router's first guide-tile iteration: on slice 16b that iteration
	# left ring_clk open twice (DRT-0206, "1 pin not visited"), after iterations 0 to 2 had reached 23.
	ECO_STEP=clean ECO_CLEAN_ITER=2 ECO_LOG=$(LOG)/slice_5_3_eco_clean.log THREADS=$(SLICE_ROUTE_THREADS) $(SLICE_ECO) -threads $(SLICE_ROUTE_THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_3_eco_clean.log 2>&1 || \
	  { echo "eco: the clean route failed (see slice_5_3_eco_clean.log), the first pass of 4 iterations stands"; \
	    cp $(BUILD)/slice/5_3_eco_first.odb $@; }
	pids=""; for corner in SS FF TT; do \
	  ECO_STEP=report CORNER=$$corner THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_3_eco_report_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "eco: a report session failed"; exit 1; fi

# The second pass takes the first pass's routed result: it repairs the hold endpoints that its route
# left and routes again, with M5 to M7 kept out of the gcells on the lanes' west and east edges, the nets of the
# first pass's router violations and the nets guided through those gcells. Its clean session runs the
# router's guide-tile iterations too, which slice 16d's first route of this pass went through.
$(BUILD)/slice/5_4_eco.odb: $(BUILD)/slice/5_3_eco.odb $(call stamps,flow/slice/eco.tcl)
	ECO_PASS=2 ECO_STEP=extract CORNER=TT THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_4_eco_extract.log 2>&1
	ECO_PASS=2 ECO_STEP=edit ECO_LOG=$(LOG)/slice_5_4_eco_edit.log $(REPAIR_CORNERS) THREADS=$(SLICE_ROUTE_THREADS) $(SLICE_ECO) -threads $(SLICE_ROUTE_THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_4_eco_edit.log 2>&1
	rm -f $@
	ECO_PASS=2 ECO_STEP=clean ECO_CLEAN_ITER=4 ECO_LOG=$(LOG)/slice_5_4_eco_clean.log THREADS=$(SLICE_ROUTE_THREADS) $(SLICE_ECO) -threads $(SLICE_ROUTE_THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_4_eco_clean.log 2>&1 || \
	  { echo "eco: the clean route failed (see slice_5_4_eco_clean.log), the first pass of 4 iterations stands"; \
	    cp $(BUILD)/slice/5_4_eco_first.odb $@; }
	pids=""; for corner in SS FF TT; do \
	  ECO_PASS=2 ECO_STEP=report CORNER=$$corner THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_4_eco_report_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "eco: a report session failed"; exit 1; fi

# The third pass routes again, without the lanes' edge keep-outs, the nets over the slew limit at SS,
# which the first pass's keep-outs can send round a lane's corner. It changes no cell.
$(BUILD)/slice/5_5_eco.odb: $(BUILD)/slice/5_4_eco.odb $(call stamps,flow/slice/eco.tcl)
	ECO_PASS=3 ECO_STEP=extract CORNER=TT THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_5_eco_extract.log 2>&1
	ECO_PASS=3 ECO_STEP=edit ECO_LOG=$(LOG)/slice_5_5_eco_edit.log $(REPAIR_CORNERS) THREADS=$(SLICE_ROUTE_THREADS) $(SLICE_ECO) -threads $(SLICE_ROUTE_THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_5_eco_edit.log 2>&1
	pids=""; for corner in SS FF TT; do \
	  ECO_PASS=3 ECO_STEP=report CORNER=$$corner THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco.tcl > $(LOG)/slice_5_5_eco_report_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "eco: a report session failed"; exit 1; fi

# The fourth pass repairs setup at the lanes' inputs with the margin that flat timing needs over the
# lanes' timing model. It changes a few nets only and keeps its first route.
$(BUILD)/slice/5_6_eco.odb: $(BUILD)/slice/5_5_eco.odb $(call stamps,flow/slice/eco_inputs.tcl flow/slice/eco.tcl)
	ECO_STEP=extract CORNER=TT THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco_inputs.tcl > $(LOG)/slice_5_6_eco_extract.log 2>&1
	ECO_STEP=edit ECO_LOG=$(LOG)/slice_5_6_eco_edit.log $(REPAIR_CORNERS) THREADS=$(SLICE_ROUTE_THREADS) $(SLICE_ECO) -threads $(SLICE_ROUTE_THREADS) flow/slice/eco_inputs.tcl > $(LOG)/slice_5_6_eco_edit.log 2>&1
	cp $(BUILD)/slice/5_6_eco_first.odb $@
	pids=""; for corner in SS FF TT; do \
	  ECO_STEP=report CORNER=$$corner THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco_inputs.tcl > $(LOG)/slice_5_6_eco_report_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "eco: a report session failed"; exit 1; fi

# A lane chain that begins on a synchronizer's first stage takes another head (slice 24's chain 0).
# The pass reconnects scan links only and routes those nets again.
$(BUILD)/slice/5_7_eco.odb: $(BUILD)/slice/5_6_eco.odb $(call stamps,flow/slice/eco_scan.tcl flow/slice/eco.tcl)
	ECO_STEP=edit ECO_LOG=$(LOG)/slice_5_7_eco_edit.log THREADS=$(SLICE_ROUTE_THREADS) $(SLICE_ECO) -threads $(SLICE_ROUTE_THREADS) flow/slice/eco_scan.tcl > $(LOG)/slice_5_7_eco_edit.log 2>&1
	pids=""; for corner in SS FF TT; do \
	  ECO_STEP=report CORNER=$$corner THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco_scan.tcl > $(LOG)/slice_5_7_eco_report_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "eco: a report session failed"; exit 1; fi

# Threshold voltage swaps of the clock gates at both ends of the top's clock arrivals, for flat skew.
$(BUILD)/slice/5_8_eco.odb: $(BUILD)/slice/5_7_eco.odb $(call stamps,flow/slice/eco_skew.tcl flow/slice/eco.tcl flow/slvt.tcl)
	ECO_STEP=select CORNER=SS THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco_skew.tcl > $(LOG)/slice_5_8_eco_select.log 2>&1
	ECO_STEP=edit CORNER=SS THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco_skew.tcl > $(LOG)/slice_5_8_eco_edit.log 2>&1
	pids=""; for corner in SS FF TT; do \
	  ECO_STEP=report CORNER=$$corner THREADS=$(THREADS) $(SLICE_ECO) -threads $(THREADS) flow/slice/eco_skew.tcl > $(LOG)/slice_5_8_eco_report_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "eco: a report session failed"; exit 1; fi

$(BUILD)/slice/6_final.odb: $(BUILD)/slice/5_8_eco.odb $(call stamps,flow/slice/finish.tcl)
	LEVEL=slice $(OPENROAD) flow/slice/finish.tcl > $(LOG)/slice_6_finish.log 2>&1

$(BUILD)/slice/6_final.gds: $(BUILD)/slice/6_final.odb $(BUILD)/lane/6_final.gds $(call stamps,flow/lane/gds.py)
	LEVEL=slice BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/lane/gds.py > $(LOG)/slice_6_gds.log 2>&1

floorplan-slice: $(BUILD)/slice/2_floorplan.odb
place-slice: $(BUILD)/slice/3_place.odb
cts-slice: $(BUILD)/slice/4_cts.odb
global-route-slice: $(BUILD)/slice/5_1_grt.odb
eco-slice: $(BUILD)/slice/5_8_eco.odb
route-slice: $(BUILD)/slice/6_final.odb
gds-slice: $(BUILD)/slice/6_final.gds

.PHONY: floorplan-slice place-slice cts-slice global-route-slice eco-slice route-slice gds-slice
