LEVELS += pse_slice
pse_slice_SHORT := slice
pse_slice_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pse_slice.json"))["files"]))')
pse_slice_MACROS := fakeregfile_128x64
pse_slice_PARAMETERS := PATHS=16
pse_slice_SYNTH_FLAVORS := L
pse_slice_SYNTH_SDC := constraints/pse_slice_flow.sdc
pse_slice_SDC := constraints/pse_slice_flow.sdc constraints/pse_slice_func.sdc constraints/pse_slice_shift.sdc
pse_slice_STAGES := floorplan power place cts groute route final

# the abstract and the chain lengths come with the final stage
$(BUILD)/pse_slice/views/pse_slice.lef $(BUILD)/pse_slice/views/pse_slice_scan.txt: $(BUILD)/pse_slice/final.odb ;

# placed layout: sign-off's early checks, the floorplan and scan targets, and the picture
slice-early: $(BUILD)/pse_slice/place.odb
	$(SIGNOFF) run signoff/pse_slice.toml --early $(BUILD)/pse_slice/place.def

slice-check: $(BUILD)/pse_slice/place.odb
	DEF_FILE=$(BUILD)/pse_slice/place.def $(OPENROAD) -exit -no_splash flow/checks/pse_slice_targets.tcl

doc/images/pse_slice_place.png: $(BUILD)/pse_slice/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/pse_slice/place.def IMAGE=$@ RESOLUTION=0.25 \
	MACROS="$(pse_slice_MACROS)" $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/pse_slice/logs/picture.log 2>&1

.PHONY: slice-early slice-check
