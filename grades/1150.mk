# speed grade 1.15 GHz: the ECO revision (both changes) from synthesis at the
# period that the grade's sign-off configurations set, in levels and build
# folders of its own
GRADE_1150 := $(BUILD)/grade_1150
GRADE_1150_PERIOD_PS := $(shell $(PYTHON) -c 'import tomllib; \
	modes = tomllib.load(open("signoff/pse_slice_1150.toml", "rb"))["mode"]; \
	print(next(mode["vars"]["PSE_PERIOD_PS"] for mode in modes if mode["name"] == "func"))')
GRADE_1150_PATCHES := $(ECO_PATCHES_both) $(sort $(wildcard grades/1150/*.patch))
grade_1150_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$1.json"))["files"]))')

$(eval $(call patched_rtl,$(GRADE_1150),$(GRADE_1150_PATCHES)))

# slice
LEVELS += pse_slice_1150
pse_slice_1150_SHORT := slice-1150
pse_slice_1150_DESIGN := pse_slice
pse_slice_1150_FLOW := pse_slice
pse_slice_1150_ENV := PSE_PERIOD_PS=$(GRADE_1150_PERIOD_PS) PSE_GRADE=1150
pse_slice_1150_RTL := $(call grade_1150_files,pse_slice_1150)
pse_slice_1150_MACROS := $(pse_slice_MACROS)
pse_slice_1150_PARAMETERS := $(pse_slice_PARAMETERS)
pse_slice_1150_SYNTH_FLAVORS := L SL
pse_slice_1150_SYNTH_SDC := $(pse_slice_SYNTH_SDC)
pse_slice_1150_SDC := $(pse_slice_SDC)
pse_slice_1150_STAGES := $(pse_slice_STAGES)
$(foreach stage,$(pse_slice_1150_STAGES),$(eval pse_slice_1150_$(stage)_INPUTS := flow/pse_slice/grade_1150.tcl))
pse_slice_1150_EQUIV_RTL := $(pse_slice_1150_RTL)
pse_slice_1150_EQUIV_LIBS := $(pse_slice_EQUIV_LIBS)

$(pse_slice_1150_RTL): $(GRADE_1150)/rtl.done ;
$(BUILD)/pse_slice_1150/views/pse_slice.lef $(BUILD)/pse_slice_1150/views/pse_slice_scan.txt: $(BUILD)/pse_slice_1150/final.odb ;

slice-1150-early: $(BUILD)/pse_slice_1150/place.odb
	$(SIGNOFF) run signoff/pse_slice_1150.toml --early $(BUILD)/pse_slice_1150/place.def

# top, with the grade's slice views
LEVELS += pse_top_1150
pse_top_1150_SHORT := top-1150
pse_top_1150_DESIGN := pse_top
pse_top_1150_FLOW := pse_top
pse_top_1150_ENV := $(pse_slice_1150_ENV)
pse_top_1150_RTL := $(filter-out $(filter-out %/pse_slice.sv %/pse_clock_gate.sv,$(pse_slice_1150_RTL)),\
	$(call grade_1150_files,pse_top_1150))
pse_top_1150_BLACKBOXES := $(pse_top_BLACKBOXES)
pse_top_1150_MACROS := $(pse_top_MACROS)
pse_top_1150_PARAMETERS := $(pse_top_PARAMETERS)
pse_top_1150_SYNTH_FLAVORS := L SL
pse_top_1150_SYNTH_SDC := $(pse_top_SYNTH_SDC)
pse_top_1150_SDC := $(pse_top_SDC)
pse_top_1150_STAGES := $(pse_top_STAGES)
pse_top_1150_EQUIV_RTL := $(pse_top_1150_RTL)
pse_top_1150_EQUIV_BOXES := $(pse_top_EQUIV_BOXES)
pse_top_1150_EQUIV_LIBS := $(pse_top_EQUIV_LIBS)

GRADE_1150_SLICE_VIEWS := $(BUILD)/pse_slice_1150/views
GRADE_1150_SLICE_GDS := $(BUILD)/pse_slice_1150/final.gds
$(BUILD)/pse_top_1150/%.odb $(BUILD)/pse_top_1150/views/%.lib: export SLICE_VIEWS := $(GRADE_1150_SLICE_VIEWS)
$(BUILD)/pse_top_1150/%.odb $(BUILD)/pse_top_1150/views/%.lib: export SLICE_GDS := $(GRADE_1150_SLICE_GDS)
$(foreach stage,$(pse_top_1150_STAGES),$(eval pse_top_1150_$(stage)_INPUTS := flow/pse_top/grade_1150.tcl \
	$(GRADE_1150_SLICE_VIEWS)/pse_slice.lef $(foreach corner,slow fast,$(GRADE_1150_SLICE_VIEWS)/pse_slice_$(corner).lib)))
pse_top_1150_pins_INPUTS += flow/pse_top/pins_1_0.txt
pse_top_1150_power_INPUTS += flow/pse_top/bumps.tcl
pse_top_1150_place_INPUTS += flow/pse_top/scan.tcl $(GRADE_1150_SLICE_VIEWS)/pse_slice_scan.txt
$(BUILD)/pse_top_1150/final.gds: $(GRADE_1150_SLICE_GDS)

top-1150-early: $(BUILD)/pse_top_1150/place.odb
	$(SIGNOFF) run signoff/pse_top_1150.toml --early $(BUILD)/pse_top_1150/place.def

$(foreach level,pse_slice_1150 pse_top_1150,$(eval $(call equivalence,$(level))))

.PHONY: slice-1150-early top-1150-early

# outline and pins of each level of the grade against release 1.0's
grade-1150-outline: $(BUILD)/pse_slice/final.odb $(BUILD)/pse_top/final.odb $(BUILD)/pse_slice_1150/final.odb $(BUILD)/pse_top_1150/final.odb
	$(PYTHON) flow/handoff/pin_order.py same --reference $(BUILD)/pse_slice/final.def --layout $(BUILD)/pse_slice_1150/final.def
	$(PYTHON) flow/handoff/pin_order.py same --reference $(BUILD)/pse_top/final.def --layout $(BUILD)/pse_top_1150/final.def

# the comparison on a copy of the grade's top with its first pin one track
# east; it must fail
grade-1150-outline-fault: $(BUILD)/pse_top/final.odb $(BUILD)/pse_top_1150/final.odb
	@mkdir -p $(GRADE_1150)/faults
	perl -0pe 's/(^PINS .*?\+ PLACED \( )(\d+)/$$1 . ($$2 + 48)/sme' $(BUILD)/pse_top_1150/final.def > $(GRADE_1150)/faults/moved_pin.def
	@if $(PYTHON) flow/handoff/pin_order.py same --reference $(BUILD)/pse_top/final.def --layout $(GRADE_1150)/faults/moved_pin.def; then \
	    echo "FAIL outline and pins passed a moved pin"; exit 1; fi
	@echo "PASS outline and pins failed on a moved pin"

.PHONY: grade-1150-outline grade-1150-outline-fault

# release 1.0's routed ECO slice and top timed at the grade's period in the
# flow's constraints, worst setup slack by group of paths
GRADE_1150_READ := $(GRADE_1150)/read
grade_1150_read = READ_LEVEL=$1 BUILD_DIR=$2 READ_SPEF=$2/final.spef READ_REPORT=$(GRADE_1150_READ)/$3.txt \
	PSE_PERIOD_PS=$(GRADE_1150_PERIOD_PS) $(call layout,flow/checks/period_read.tcl,$(GRADE_1150_READ)/$3.log)

grade-1150-read: $(BUILD)/pse_slice_eco/final.odb $(BUILD)/pse_top/final.odb slice-eco
	@mkdir -p $(GRADE_1150_READ)
	$(call grade_1150_read,pse_slice,$(BUILD)/pse_slice_eco,pse_slice_eco)
	SLICE_VIEWS=$(BUILD)/pse_slice_eco/views $(call grade_1150_read,pse_top,$(BUILD)/pse_top,pse_top_eco)
	@cat $(GRADE_1150_READ)/pse_slice_eco.txt $(GRADE_1150_READ)/pse_top_eco.txt

.PHONY: grade-1150-read

# the grade's placed slice, cells and macros alone
doc/images/pse_slice_1150_place.png: $(BUILD)/pse_slice_1150/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/pse_slice_1150/place.def IMAGE=$@ RESOLUTION=0.25 \
	MACROS="$(pse_slice_1150_MACROS)" $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/pse_slice_1150/logs/picture.log 2>&1
