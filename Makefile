BUILD ?= build
THREADS ?= 4

include flow/stamps.mk
-include flow/synth.mk
-include flow/pnr.mk
-include flow/pnr_slice.mk
-include flow/checks.mk
-include flow/scan_shift.mk
-include flow/clock_tree.mk
-include flow/views.mk

.PHONY: ci ci-lane ci-slice ci-lane-flow

# the test command
ci:
	$(MAKE) -j4 ci-lane ci-slice ci-lane-flow bench-rows8

ci-lane:
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants

ci-slice: $(BUILD)/slice/1_synth.v
	signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/slice.toml --early $(BUILD)/slice/1_synth.v

# the lane placed, its constraints and taps judged early, and its floorplan and scan held to the plan
ci-lane-flow: $(BUILD)/lane/3_place.odb
	signoff run signoff/lane.toml --early $(BUILD)/lane/3_place.odb
	BUILD=$(BUILD) $(OPENROAD_PYTHON) flow/check/floorplan_check.py --levels lane --lane $(BUILD)/lane/3_place.odb

# layout pictures for runs/, cells and macros only, scaled down
pictures: $(BUILD)/lane/3_place.odb $(BUILD)/slice/3_place.odb $(BUILD)/lane/6_final.odb $(BUILD)/slice/6_final.odb
	mkdir -p $(BUILD)/pictures runs/pictures
	QT_QPA_PLATFORM=offscreen DB=$(BUILD)/lane/3_place.odb PNG=$(BUILD)/pictures/lane.png RESOLUTION=0.06 openroad -exit -no_init flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DB=$(BUILD)/slice/3_place.odb PNG=$(BUILD)/pictures/slice.png RESOLUTION=0.12 openroad -exit -no_init flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DB=$(BUILD)/lane/6_final.odb PNG=$(BUILD)/pictures/lane_routed.png RESOLUTION=0.06 ROUTED=1 openroad -exit -no_init flow/layout_picture.tcl
	magick $(BUILD)/pictures/lane.png -filter Box -resize 25% -colors 64 runs/pictures/lane_placed.png
	magick $(BUILD)/pictures/slice.png -filter Box -resize 25% -level 0%,60% -colors 64 runs/pictures/slice_placed.png
	magick $(BUILD)/pictures/lane_routed.png -filter Box -resize 25% -colors 64 runs/pictures/lane_routed.png
	QT_QPA_PLATFORM=offscreen DB=$(BUILD)/slice/6_final.odb PNG=$(BUILD)/pictures/slice_routed.png RESOLUTION=0.12 ROUTED=1 openroad -exit -no_init flow/layout_picture.tcl
	magick $(BUILD)/pictures/slice_routed.png -filter Box -resize 25% -colors 64 runs/pictures/slice_routed.png

.PHONY: pictures

# Every level from its sources to GDS, the lane whole through sign-off before the slice, then the
# project's own scripts. A failing step does not stop the rest, and the target fails at the end.
SIGNOFF_STEPS = signoff-lane signoff-slice fourstate register-race scan-shift-lane scan-shift-slice flat-sta clock-tree \
  compliance-lane compliance-slice compliance-selftest targets

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

signoff-lane: $(BUILD)/lane/6_final.gds
	signoff run signoff/lane.toml --record

signoff-slice: $(BUILD)/slice/6_final.gds
	signoff run signoff/slice.toml --record

.PHONY: signoff signoff-lane signoff-slice
