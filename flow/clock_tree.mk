BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

SLICE_NETLIST ?= $(BUILD)/slice/6_final.v
SLICE_SPEF ?= $(BUILD)/slice/6_final.spef
LANE_NETLIST ?= $(BUILD)/lane/6_final.v
LANE_SPEF ?= $(BUILD)/lane/6_final.spef

# 1 measures without parasitics, for development only
CLOCK_TREE_NO_SPEF ?= 0

CLOCK_TREE = $(BUILD)/checks/clock_tree
CLOCK_TREE_CORNERS = SS TT FF

# clock insertion and skew, one sta session for each level and corner

CLOCK_TREE_RUNS = $(foreach level,slice lane,$(foreach corner,$(CLOCK_TREE_CORNERS),clock-tree-$(level)-$(corner)))

$(CLOCK_TREE_RUNS): clock-tree-%:
	mkdir -p $(CLOCK_TREE)
	rm -f $(CLOCK_TREE)/$*.rpt
	CORNER=$(lastword $(subst -, ,$*)) CLOCK_TREE_LEVEL=$(firstword $(subst -, ,$*)) \
	  CLOCK_TREE_REPORT=$(CLOCK_TREE)/$*.rpt CLOCK_TREE_NO_SPEF=$(CLOCK_TREE_NO_SPEF) \
	  BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
	  LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) \
	  sta -no_init -no_splash -threads 1 -exit flow/check/clock_tree.tcl > $(CLOCK_TREE)/$*.log 2>&1; \
	  status=$$?; grep -E '^(clock_tree:|failure:|result )' $(CLOCK_TREE)/$*.log; exit $$status

# The corners run with -k, so that every corner reports before the levels' result. A corner
# that stopped early has no report of its own, and the end of its log stands in for it.
clock-tree clock-tree-lane:
	level=$(if $(filter clock-tree-lane,$@),lane,slice); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  $(addprefix clock-tree-$(if $(filter clock-tree-lane,$@),lane,slice)-,$(CLOCK_TREE_CORNERS)); \
	status=$$?; \
	mkdir -p $(BUILD)/$$level; \
	report=$(BUILD)/$$level/clock_tree.rpt; \
	: > $$report; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  part=$(CLOCK_TREE)/$$level-$$corner; \
	  if [ -f $$part.rpt ]; then cat $$part.rpt >> $$report; \
	  else { echo "no report at $$corner, the end of $$part.log:"; tail -n 5 $$part.log 2>/dev/null; \
	    echo "result $$corner FAIL"; } >> $$report; fi; \
	  echo >> $$report; \
	  grep -q "^result $$corner PASS$$" $$report || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "clock tree of the $$level PASS" >> $$report; \
	else echo "clock tree of the $$level FAIL" >> $$report; fi; \
	tail -n 1 $$report; echo "see $$report"; exit $$status

.PHONY: clock-tree clock-tree-lane $(CLOCK_TREE_RUNS)
