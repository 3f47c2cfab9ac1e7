BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

LANE_NETLIST ?= $(BUILD)/lane/6_final.v
LANE_SCAN_CHAINS ?= $(BUILD)/lane/scan_chains.txt
SLICE_NETLIST ?= $(BUILD)/slice/6_final.v
SLICE_SCAN_CHAINS ?= $(BUILD)/slice/scan_chains.txt
SCAN_SHIFT_SCOPE ?= cone
SCAN_SHIFT_SIMULATOR ?= auto
SCAN_SHIFT = python3 flow/check/scan_shift.py --platform $(FLOW_HOME)/platforms/asap7 \
  --scope $(SCAN_SHIFT_SCOPE) --simulator $(SCAN_SHIFT_SIMULATOR) --threads $(THREADS)

# scan shift through every chain of the routed netlists

scan-shift-lane:
	$(SCAN_SHIFT) --level lane --netlist $(LANE_NETLIST) --chains $(LANE_SCAN_CHAINS) \
	  --work $(BUILD)/lane/scan_shift --report $(BUILD)/lane/scan_shift.rpt

scan-shift-slice:
	$(SCAN_SHIFT) --level slice --netlist $(SLICE_NETLIST) --chains $(SLICE_SCAN_CHAINS) \
	  --lane-netlist $(LANE_NETLIST) --lane-chains $(LANE_SCAN_CHAINS) \
	  --work $(BUILD)/slice/scan_shift --report $(BUILD)/slice/scan_shift.rpt

.PHONY: scan-shift-lane scan-shift-slice
