BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

OPENROAD = BUILD=$(BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON = BUILD=$(BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) openroad -python -exit -threads $(THREADS)
LOG = $(BUILD)/pnr

RULES = $(BUILD)/rules/lane/rules.tcl $(BUILD)/rules/slice/rules.tcl

$(RULES) &: $(call stamps,flow/rules/make_rules.py)
	python3 flow/rules/make_rules.py --platform $(PLATFORM_DIR) --out $(BUILD)/rules

rules: $(RULES)

# lane

$(BUILD)/lane/2_1_floorplan.odb: $(BUILD)/lane/1_synth.v $(call stamps,flow/lane/floorplan.tcl flow/settings.tcl) $(RULES)
	mkdir -p $(LOG)
	LEVEL=lane $(OPENROAD) flow/lane/floorplan.tcl > $(LOG)/lane_2_1_floorplan.log 2>&1

$(BUILD)/lane/2_2_floorplan_io.odb: $(BUILD)/lane/2_1_floorplan.odb $(call stamps,flow/lane/floorplan.py)
	LEVEL=lane $(OPENROAD_PYTHON) flow/lane/floorplan.py > $(LOG)/lane_2_2_floorplan_io.log 2>&1

$(BUILD)/lane/2_3_floorplan_scan.odb: $(BUILD)/lane/2_2_floorplan_io.odb $(call stamps,flow/scan/scan.py)
	LEVEL=lane SCAN_STEP=swap SCAN_IN_DB=$< SCAN_OUT_DB=$@ \
	$(OPENROAD_PYTHON) flow/scan/scan.py > $(LOG)/lane_2_3_scan_swap.log 2>&1

$(BUILD)/lane/2_floorplan.odb: $(BUILD)/lane/2_3_floorplan_scan.odb $(call stamps,flow/lane/pdn.tcl)
	LEVEL=lane $(OPENROAD) flow/lane/pdn.tcl > $(LOG)/lane_2_4_pdn.log 2>&1

$(BUILD)/lane/3_1_place_gp.odb: $(BUILD)/lane/2_floorplan.odb $(call stamps,flow/lane/global_place.tcl)
	LEVEL=lane $(OPENROAD) flow/lane/global_place.tcl > $(LOG)/lane_3_1_global_place.log 2>&1

$(BUILD)/lane/3_2_place_scan.odb: $(BUILD)/lane/3_1_place_gp.odb $(call stamps,flow/scan/scan.py)
	LEVEL=lane SCAN_STEP=stitch SCAN_IN_DB=$< SCAN_OUT_DB=$@ \
	$(OPENROAD_PYTHON) flow/scan/scan.py > $(LOG)/lane_3_2_scan_stitch.log 2>&1

$(BUILD)/lane/3_place.odb: $(BUILD)/lane/3_2_place_scan.odb $(call stamps,flow/lane/place.tcl flow/picture.py)
	LEVEL=lane $(OPENROAD) flow/lane/place.tcl > $(LOG)/lane_3_3_place.log 2>&1
	LEVEL=lane BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/picture.py > $(LOG)/lane_picture.log 2>&1

# repair stages load both corners, so that hold is also repaired at the fast one
REPAIR_CORNERS = CORNERS="SS FF"
ROUTE_THREADS ?= 8
OPENROAD_ROUTE = BUILD=$(BUILD) THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(ROUTE_THREADS)

$(BUILD)/lane/4_cts.odb: $(BUILD)/lane/3_place.odb $(call stamps,flow/lane/cts.tcl flow/lane/clock_gates.tcl flow/scan/regroup.tcl)
	LEVEL=lane $(REPAIR_CORNERS) $(OPENROAD) flow/lane/cts.tcl > $(LOG)/lane_4_cts.log 2>&1

$(BUILD)/lane/5_1_grt.odb: $(BUILD)/lane/4_cts.odb $(call stamps,flow/lane/global_route.tcl)
	LEVEL=lane $(REPAIR_CORNERS) $(OPENROAD) flow/lane/global_route.tcl > $(LOG)/lane_5_1_global_route.log 2>&1

$(BUILD)/lane/5_2_route.odb: $(BUILD)/lane/5_1_grt.odb $(call stamps,flow/lane/route.tcl)
	LEVEL=lane $(OPENROAD_ROUTE) flow/lane/route.tcl > $(LOG)/lane_5_2_route.log 2>&1

# setup and hold ECO by Vt swaps, one corner a session; only the last session writes the database
ECO = LEVEL=lane $(OPENROAD) flow/lane/eco.tcl
$(BUILD)/lane/5_3_eco.odb: $(BUILD)/lane/5_2_route.odb $(call stamps,flow/lane/eco.tcl flow/slvt.tcl)
	ECO_STEP=setup CORNER=SS $(ECO) > $(LOG)/lane_5_3_eco_setup.log 2>&1
	ECO_STEP=hold CORNER=FF $(ECO) > $(LOG)/lane_5_3_eco_hold.log 2>&1
	ECO_STEP=check CORNER=TT $(ECO) > $(LOG)/lane_5_3_eco_check_TT.log 2>&1
	ECO_STEP=check CORNER=FF $(ECO) > $(LOG)/lane_5_3_eco_check_FF.log 2>&1
	ECO_STEP=write CORNER=SS $(ECO) > $(LOG)/lane_5_3_eco_write.log 2>&1

$(BUILD)/lane/6_final.odb $(BUILD)/lane/6_final.spef &: $(BUILD)/lane/5_3_eco.odb $(call stamps,flow/lane/finish.tcl flow/slvt.tcl)
	LEVEL=lane $(OPENROAD) flow/lane/finish.tcl > $(LOG)/lane_6_finish.log 2>&1

$(BUILD)/lane/6_final.gds: $(BUILD)/lane/6_final.odb $(call stamps,flow/lane/gds.py)
	LEVEL=lane BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/lane/gds.py > $(LOG)/lane_6_gds.log 2>&1

# One corner a session, or the fast view gets the slow clock-to-output. The slice is built on views of
# the routed lane, since its tree is balanced against the lane's insertion delay.
ABSTRACT_STAGE ?= 6_final
$(BUILD)/lane/lmf_lane_%.lib: $(BUILD)/lane/$(ABSTRACT_STAGE).odb $(call stamps,flow/lane/abstract.tcl flow/slvt.tcl) $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(BUILD)/lane/6_final.spef)
	LEVEL=lane CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) flow/lane/abstract.tcl > $(LOG)/lane_abstract_$*.log 2>&1

$(BUILD)/lane/lmf_lane.lef $(BUILD)/lane/clock_insertion.txt: $(BUILD)/lane/lmf_lane_SS.lib

floorplan-lane: $(BUILD)/lane/2_floorplan.odb
global-place-lane: $(BUILD)/lane/3_1_place_gp.odb
place-lane: $(BUILD)/lane/3_place.odb
cts-lane: $(BUILD)/lane/4_cts.odb
global-route-lane: $(BUILD)/lane/5_1_grt.odb
eco-lane: $(BUILD)/lane/5_3_eco.odb
route-lane: $(BUILD)/lane/6_final.odb
gds-lane: $(BUILD)/lane/6_final.gds
abstract-lane: $(BUILD)/lane/lmf_lane.lef $(BUILD)/lane/lmf_lane_SS.lib $(BUILD)/lane/lmf_lane_FF.lib $(BUILD)/lane/lmf_lane_TT.lib

check-floorplan: $(BUILD)/lane/3_place.odb $(BUILD)/slice/3_place.odb
	BUILD=$(BUILD) $(OPENROAD_PYTHON) flow/check/floorplan_check.py

.PHONY: rules floorplan-lane global-place-lane place-lane cts-lane global-route-lane eco-lane route-lane gds-lane abstract-lane check-floorplan
