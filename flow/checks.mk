BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
RTL_LIST ?= flow/rtl_files.txt

CHECKS = $(BUILD)/checks
CHECK_PYTHON = BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) openroad -python -exit -no_splash -threads $(THREADS)

# four-state simulation

FOURSTATE = $(CHECKS)/fourstate
FOURSTATE_RTL = $(shell grep -v '^\#' $(RTL_LIST))
FOURSTATE_KIT_RAM = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

# the kit's model ORs a write into the old word, so the copy is given a plain write; its
# specify block goes too, because iverilog rejects the edge-sensitive path in it
fourstate: tests/fourstate/fourstate_tb.sv tests/fourstate/icg_model.v tb/models/fakeram7_64x256.v
	mkdir -p $(FOURSTATE)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
	  $(FOURSTATE_KIT_RAM) > $(FOURSTATE)/fakeram_256x64.v
	grep -q 'mem\[addr_in\] <= wd_in;' $(FOURSTATE)/fakeram_256x64.v || \
	  { echo "fourstate: no plain write made in the copy of $(FOURSTATE_KIT_RAM)"; exit 1; }
	iverilog -g2012 -s fourstate_tb -o $(FOURSTATE)/fourstate.vvp \
	  $(FOURSTATE_RTL) tb/models/fakeram7_64x256.v $(FOURSTATE)/fakeram_256x64.v \
	  tests/fourstate/icg_model.v tests/fourstate/fourstate_tb.sv > $(FOURSTATE)/compile.log 2>&1 || \
	  { grep -v 'sorry: constant selects' $(FOURSTATE)/compile.log | grep -i 'error' | sort -u; \
	    echo "fourstate: iverilog cannot take the sources above, see $(FOURSTATE)/compile.log"; exit 1; }
	cd $(FOURSTATE) && timeout 600 vvp -n fourstate.vvp > simulation.log 2>&1; \
	  status=$$?; tail -n 25 simulation.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' simulation.log; then \
	    echo "fourstate: failed (exit $$status), see $(FOURSTATE)/simulation.log"; exit 1; fi

.PHONY: fourstate

# the register file's request synchronizer resolving to the old request at a core reset

REGISTER_RACE = $(CHECKS)/register_race

register-race: tests/register_race/register_race_tb.sv tests/fourstate/icg_model.v tb/models/fakeram7_64x256.v
	mkdir -p $(REGISTER_RACE)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
	  $(FOURSTATE_KIT_RAM) > $(REGISTER_RACE)/fakeram_256x64.v
	grep -q 'mem\[addr_in\] <= wd_in;' $(REGISTER_RACE)/fakeram_256x64.v || \
	  { echo "register-race: REGISTER RACE FAIL: no plain write made in the copy of $(FOURSTATE_KIT_RAM)"; exit 1; }
	iverilog -g2012 -s register_race_tb -o $(REGISTER_RACE)/register_race.vvp \
	  $(FOURSTATE_RTL) tb/models/fakeram7_64x256.v $(REGISTER_RACE)/fakeram_256x64.v \
	  tests/fourstate/icg_model.v tests/register_race/register_race_tb.sv > $(REGISTER_RACE)/compile.log 2>&1 || \
	  { grep -v 'sorry: constant selects' $(REGISTER_RACE)/compile.log | grep -i 'error' | sort -u; \
	    echo "register-race: REGISTER RACE FAIL: iverilog cannot take the sources, see $(REGISTER_RACE)/compile.log"; exit 1; }
	cd $(REGISTER_RACE) && timeout 300 vvp -n register_race.vvp > simulation.log 2>&1; \
	  status=$$?; grep -v '^FATAL\|^ *Time:' simulation.log | tail -n 12; \
	  if [ $$status -ne 0 ] || ! tail -n 1 simulation.log | grep -q '^REGISTER RACE PASS$$'; then \
	    echo "register-race: REGISTER RACE FAIL (exit $$status), see $(REGISTER_RACE)/simulation.log"; exit 1; fi

.PHONY: register-race

# the slice testbench at DECODE_ROWS = 8, for the throughput runs

# The sign-off bench may not override a parameter of its dut, so the slice is compiled from a
# copy of its source whose default is 8, and the bench is told the rows with +decode_rows.
ROWS8_TESTS ?= workload lane64 keys headers
BENCH_TIMEOUT ?= 300

# the slice testbench outside the sign-off command, at the DECODE_ROWS that the folder names
$(CHECKS)/rows%/obj/bench: $(FOURSTATE_RTL) tb/lmf_slice_tb.sv tb/models/fakeram7_64x256.v tests/fourstate/icg_model.v
	mkdir -p $(CHECKS)/rows$*
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(FOURSTATE_KIT_RAM) > $(CHECKS)/rows$*/fakeram_256x64.v
	grep -q 'mem\[addr_in\] <= wd_in;' $(CHECKS)/rows$*/fakeram_256x64.v || \
	  { echo "bench rows$*: no plain write made in the copy of $(FOURSTATE_KIT_RAM)"; exit 1; }
	sed -e 's/^\( *localparam int DECODE_ROWS = \)4;$$/\1$*;/' rtl/lmf_build_pkg.sv > $(CHECKS)/rows$*/lmf_build_pkg.sv
	grep -q '^ *localparam int DECODE_ROWS = $*;$$' $(CHECKS)/rows$*/lmf_build_pkg.sv || \
	  { echo "bench rows$*: no DECODE_ROWS of 4 found in rtl/lmf_build_pkg.sv"; exit 1; }
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(CHECKS)/rows$*/obj --cc --main --exe \
	  --prefix Vbench --top-module lmf_slice_tb -o bench --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
	  $(CHECKS)/rows$*/fakeram_256x64.v tb/models/fakeram7_64x256.v tests/fourstate/icg_model.v \
	  $(CHECKS)/rows$*/lmf_build_pkg.sv $(filter-out rtl/lmf_build_pkg.sv,$(FOURSTATE_RTL)) tb/lmf_slice_tb.sv \
	  > $(CHECKS)/rows$*/verilate.log 2>&1 || \
	  { tail -n 20 $(CHECKS)/rows$*/verilate.log; echo "bench rows$*: verilator failed, see $(CHECKS)/rows$*/verilate.log"; exit 1; }
	$(MAKE) -s -C $(CHECKS)/rows$*/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $(CHECKS)/rows$*/compile.log 2>&1 || \
	  { tail -n 20 $(CHECKS)/rows$*/compile.log; echo "bench rows$*: compile failed, see $(CHECKS)/rows$*/compile.log"; exit 1; }

# A run passes only on a last line BENCH PASS. The bench's own limits end a scan that stops, and
# the timeout a run that never ends. Arguments: folder, tests, plusargs, name of the check.
define run_bench
	@failed=""; for test in $(2); do \
	  timeout $(BENCH_TIMEOUT) $(1)/obj/bench +verilator+seed+1 +test=$$test $(3) +period_ns=1 \
	    > $(1)/$$test.log 2>&1; \
	  status=$$?; grep '^BENCH\|^FIGURE' $(1)/$$test.log | head -n 20; \
	  if [ $$status -eq 0 ] && grep -v '^-\|^SIGNOFF\|^$$' $(1)/$$test.log | tail -n 1 | grep -q '^BENCH PASS'; then \
	    echo "$(4): PASS $$test"; continue; fi; \
	  if [ $$status -eq 124 ]; then reason="no result within $(BENCH_TIMEOUT) s"; \
	  elif [ $$status -ne 0 ]; then reason="simulator exit $$status"; else reason="no BENCH PASS"; fi; \
	  echo "$(4): FAIL $$test ($$reason), see $(1)/$$test.log"; failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(4): failed:$$failed"; exit 1; fi
endef

bench-rows8: $(CHECKS)/rows8/obj/bench
	$(call run_bench,$(CHECKS)/rows8,$(ROWS8_TESTS),+decode_rows=8,bench-rows8)

.PHONY: bench-rows8

# product rules on the routed databases

COMPLIANCE_LANE_DB ?= $(BUILD)/lane/6_final.odb
COMPLIANCE_SLICE_DB ?= $(BUILD)/slice/6_final.odb

compliance-lane:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) flow/check/compliance.py --level lane --db $(COMPLIANCE_LANE_DB) \
	  --report $(CHECKS)/compliance_lane.rpt

compliance-slice:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) flow/check/compliance.py --level slice --db $(COMPLIANCE_SLICE_DB) \
	  --report $(CHECKS)/compliance_slice.rpt

# both levels in one report, for runs/compliance.rpt
compliance:
	@status=0; $(MAKE) --no-print-directory compliance-lane || status=1; \
	  $(MAKE) --no-print-directory compliance-slice || status=1; \
	  { echo "Compliance report of niobrara-lmf, generated by make compliance (flow/check/compliance.py)"; \
	    echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow rtl || echo ', with uncommitted changes')"; \
	    echo "lane database: $(COMPLIANCE_LANE_DB)"; echo "slice database: $(COMPLIANCE_SLICE_DB)"; echo; \
	    echo "== lane"; cat $(CHECKS)/compliance_lane.rpt 2>/dev/null || echo "no lane report"; echo; \
	    echo "== slice"; cat $(CHECKS)/compliance_slice.rpt 2>/dev/null || echo "no slice report"; } \
	  > $(CHECKS)/compliance.rpt; \
	  echo "written $(CHECKS)/compliance.rpt"; exit $$status

# the compliance script seen failing on a lane copy with one trunk segment moved to M3 (about 2 minutes)
compliance-selftest:
	mkdir -p $(CHECKS)/compliance_selftest
	$(CHECK_PYTHON) tests/compliance/trunk_on_m3.py --db $(COMPLIANCE_LANE_DB) \
	  --rules $(BUILD)/rules/lane/rules.json --out $(CHECKS)/compliance_selftest --threads $(THREADS)

# threshold voltage mix, partition utilization and channels

targets:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) flow/check/targets.py --lane $(BUILD)/lane/6_final.odb --slice $(BUILD)/slice/6_final.odb \
	  > $(CHECKS)/targets.rpt 2>&1; status=$$?; cat $(CHECKS)/targets.rpt; exit $$status

# flat timing through the four lanes, one corner a session

# a corner takes about eight minutes, so a run still going after 20 has hung
FLAT_STA_TIMEOUT ?= 1200

flat-sta-slow flat-sta-fast: flat-sta-%:
	mkdir -p $(CHECKS)/flat_sta
	rm -f $(CHECKS)/flat_sta/$*.rpt
	CORNER=$* BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) FLAT_STA_OUT=$(CHECKS)/flat_sta \
	  timeout $(FLAT_STA_TIMEOUT) sta -no_init -no_splash -exit flow/check/flat_sta.tcl > $(CHECKS)/flat_sta/$*.log 2>&1; \
	  status=$$?; \
	  if [ -f $(CHECKS)/flat_sta/$*.rpt ]; then cat $(CHECKS)/flat_sta/$*.rpt; \
	  else grep -v '^Warning' $(CHECKS)/flat_sta/$*.log | tail -n 8; fi; \
	  if [ $$status -eq 124 ]; then echo "flat_sta: no result within $(FLAT_STA_TIMEOUT) s"; fi; \
	  exit $$status

flat-sta: flat-sta-slow flat-sta-fast

.PHONY: compliance compliance-lane compliance-slice compliance-selftest targets flat-sta flat-sta-slow flat-sta-fast
