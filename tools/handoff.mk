HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SINGLE_CHANGES := loss_flag tie_break
HANDOFF_NAMES := pse_slice pse_top pse_slice_eco pse_top_eco pse_slice_1150 pse_top_1150 pse_slice_p8 pse_top_p8 \
	pse_slice_spare pse_top_spare pse_slice_metal pse_top_metal \
	$(foreach change,$(HANDOFF_SINGLE_CHANGES),pse_slice_metal_$(change) pse_top_metal_$(change)) \
	pse_slice_gated pse_top_gated
HANDOFF_MODES := func shift

# the layouts, views and equivalence results that the folders take are made
# first; empty HANDOFF_MAKE to take what is built, without a rebuild
HANDOFF_MAKE ?= yes
handoff_needs = $(if $(HANDOFF_MAKE),$1)

# sign-off's reports that the folders take, those of the release runs where
# these wrote to a folder of their own (RELEASE_OUT)
HANDOFF_REPORTS ?= $(BUILD)/signoff

# where the parts of each revision lie; the top's ECO revision keeps the base
# top's database, netlist and wires, and takes the ECO slice's views
pse_slice_HANDOFF_TITLE = pse_slice, base revision
pse_slice_HANDOFF_LEVEL = pse_slice
pse_slice_HANDOFF_LAYOUT = $(BUILD)/pse_slice
pse_slice_HANDOFF_FINAL = $(BUILD)/pse_slice
pse_slice_HANDOFF_LEF = $(BUILD)/pse_slice/views/pse_slice.lef
pse_slice_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice/views/pse_slice_$(corner).lib)
pse_slice_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice/views/pse_slice_$(corner).spef)
pse_slice_HANDOFF_SLICE_VIEWS =
pse_slice_HANDOFF_PLACED = $(BUILD)/pse_slice/floorplan.def
pse_slice_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_slice/views/pse_slice_scan.txt
pse_slice_HANDOFF_EQUIV = $(BUILD)/pse_slice/equiv
pse_slice_HANDOFF_EQUIV_TARGET = slice-equiv
pse_slice_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_slice/report.json
pse_slice_HANDOFF_NEEDS = $(BUILD)/pse_slice/final.gds $(pse_slice_HANDOFF_LIBS)

pse_top_HANDOFF_TITLE = pse_top, base revision
pse_top_HANDOFF_LEVEL = pse_top
pse_top_HANDOFF_LAYOUT = $(BUILD)/pse_top
pse_top_HANDOFF_FINAL = $(BUILD)/pse_top
pse_top_HANDOFF_LEF = $(BUILD)/pse_top/views/pse_top.lef
pse_top_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_top/views/pse_top_$(corner).lib)
pse_top_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pse_top/pse_top_$(corner).spef)
pse_top_HANDOFF_SLICE_VIEWS = $(BUILD)/pse_slice/views
pse_top_HANDOFF_PLACED = $(BUILD)/pse_top/pins.def
pse_top_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_top/reports/scan_chains.txt
pse_top_HANDOFF_EQUIV = $(BUILD)/pse_top/equiv
pse_top_HANDOFF_EQUIV_TARGET = top-equiv
pse_top_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_top/report.json
pse_top_HANDOFF_SIGNED = $(BUILD)/pse_slice/final.gds $(BUILD)/pse_slice/views/pse_slice.lef \
	$(foreach corner,$(CORNERS),$(BUILD)/pse_slice/views/pse_slice_$(corner).lib)
pse_top_HANDOFF_NEEDS = $(BUILD)/pse_top/final.gds $(pse_top_HANDOFF_LIBS)

pse_slice_eco_HANDOFF_TITLE = pse_slice, ECO revision
pse_slice_eco_HANDOFF_LEVEL = pse_slice
pse_slice_eco_HANDOFF_LAYOUT = $(SLICE_ECO)
pse_slice_eco_HANDOFF_FINAL = $(SLICE_ECO)
pse_slice_eco_HANDOFF_LEF = $(SLICE_ECO)/views/pse_slice.lef
pse_slice_eco_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(SLICE_ECO)/views/pse_slice_$(corner).lib)
pse_slice_eco_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(SLICE_ECO)/views/pse_slice_$(corner).spef)
pse_slice_eco_HANDOFF_SLICE_VIEWS =
pse_slice_eco_HANDOFF_PLACED = $(BUILD)/pse_slice/floorplan.def
pse_slice_eco_HANDOFF_FLOW_CHAINS = $(SLICE_ECO)/views/pse_slice_scan.txt
pse_slice_eco_HANDOFF_EQUIV = $(ECO)/equiv
pse_slice_eco_HANDOFF_EQUIV_TARGET = slice-eco-equiv
pse_slice_eco_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_slice_eco/report.json
pse_slice_eco_HANDOFF_NEEDS = $(SLICE_ECO)/final.gds $(pse_slice_eco_HANDOFF_LIBS)

pse_top_eco_HANDOFF_TITLE = pse_top, ECO revision
pse_top_eco_HANDOFF_LEVEL = pse_top
pse_top_eco_HANDOFF_LAYOUT = $(BUILD)/pse_top
pse_top_eco_HANDOFF_FINAL = $(TOP_ECO)
pse_top_eco_HANDOFF_LEF = $(BUILD)/pse_top/views/pse_top.lef
pse_top_eco_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pse_top_eco/pse_top_eco_$(corner).lib)
pse_top_eco_HANDOFF_SPEFS = $(pse_top_HANDOFF_SPEFS)
pse_top_eco_HANDOFF_SLICE_VIEWS = $(SLICE_ECO)/views
pse_top_eco_HANDOFF_PLACED = $(BUILD)/pse_top/pins.def
pse_top_eco_HANDOFF_FLOW_CHAINS =
pse_top_eco_HANDOFF_EQUIV = $(BUILD)/pse_top/equiv
pse_top_eco_HANDOFF_EQUIV_TARGET = top-equiv
pse_top_eco_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_top_eco/report.json
pse_top_eco_HANDOFF_SIGNED = pse_top_eco.v=$(BUILD)/pse_top/final.v $(SLICE_ECO)/final.gds $(SLICE_ECO)/views/pse_slice.lef \
	$(foreach corner,$(CORNERS),$(SLICE_ECO)/views/pse_slice_$(corner).lib)
pse_top_eco_HANDOFF_NEEDS = $(TOP_ECO)/final.gds $(BUILD)/pse_top/final.odb \
	$(foreach corner,$(CORNERS),$(SLICE_ECO)/views/pse_slice_$(corner).lib)
pse_top_eco_HANDOFF_KEPT = pse_top $(BUILD)/pse_slice $(SLICE_ECO) $(ECO) ECO
pse_top_eco_HANDOFF_KEPT_TOP = base top's

# the speed grade of 1.15 GHz: the ECO revision's function from synthesis at
# the grade's period, in layouts of its own with release 1.0's outlines and pins
pse_slice_1150_HANDOFF_TITLE = pse_slice, speed grade 1.15 GHz of the ECO revision
pse_slice_1150_HANDOFF_LEVEL = pse_slice
pse_slice_1150_HANDOFF_ENV = $(pse_slice_1150_ENV)
pse_slice_1150_HANDOFF_LAYOUT = $(BUILD)/pse_slice_1150
pse_slice_1150_HANDOFF_FINAL = $(BUILD)/pse_slice_1150
pse_slice_1150_HANDOFF_LEF = $(BUILD)/pse_slice_1150/views/pse_slice.lef
pse_slice_1150_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_1150/views/pse_slice_$(corner).lib)
pse_slice_1150_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_1150/views/pse_slice_$(corner).spef)
pse_slice_1150_HANDOFF_SLICE_VIEWS =
pse_slice_1150_HANDOFF_PLACED = $(BUILD)/pse_slice_1150/floorplan.def
pse_slice_1150_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_slice_1150/views/pse_slice_scan.txt
pse_slice_1150_HANDOFF_EQUIV = $(BUILD)/pse_slice_1150/equiv
pse_slice_1150_HANDOFF_EQUIV_TARGET = slice-1150-equiv
pse_slice_1150_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_slice_1150/report.json
pse_slice_1150_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_slice_eco/pse_slice_eco_pins.txt
pse_slice_1150_HANDOFF_NEEDS = $(BUILD)/pse_slice_1150/final.gds $(pse_slice_1150_HANDOFF_LIBS)

pse_top_1150_HANDOFF_TITLE = pse_top, speed grade 1.15 GHz of the ECO revision
pse_top_1150_HANDOFF_LEVEL = pse_top
pse_top_1150_HANDOFF_ENV = $(pse_top_1150_ENV)
pse_top_1150_HANDOFF_LAYOUT = $(BUILD)/pse_top_1150
pse_top_1150_HANDOFF_FINAL = $(BUILD)/pse_top_1150
pse_top_1150_HANDOFF_LEF = $(BUILD)/pse_top_1150/views/pse_top.lef
pse_top_1150_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_top_1150/views/pse_top_$(corner).lib)
pse_top_1150_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pse_top_1150/pse_top_1150_$(corner).spef)
pse_top_1150_HANDOFF_SLICE_VIEWS = $(BUILD)/pse_slice_1150/views
pse_top_1150_HANDOFF_PLACED = $(BUILD)/pse_top_1150/pins.def
pse_top_1150_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_top_1150/reports/scan_chains.txt
pse_top_1150_HANDOFF_EQUIV = $(BUILD)/pse_top_1150/equiv
pse_top_1150_HANDOFF_EQUIV_TARGET = top-1150-equiv
pse_top_1150_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_top_1150/report.json
pse_top_1150_HANDOFF_SIGNED = $(BUILD)/pse_slice_1150/final.gds $(BUILD)/pse_slice_1150/views/pse_slice.lef \
	$(foreach corner,$(CORNERS),$(BUILD)/pse_slice_1150/views/pse_slice_$(corner).lib)
pse_top_1150_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_top_eco/pse_top_eco_pins.txt
pse_top_1150_HANDOFF_NEEDS = $(BUILD)/pse_top_1150/final.gds $(pse_top_1150_HANDOFF_LIBS)

# the derivative at 8 paths: the ECO revision's function at 8 paths per
# connection from synthesis, in outlines and pins of its own; its pins must
# keep release 1.0's sides and order, and the slice lacks the upper half of
# the congestion input
pse_slice_p8_HANDOFF_TITLE = pse_slice, derivative at 8 paths of the ECO revision
pse_slice_p8_HANDOFF_LEVEL = pse_slice
pse_slice_p8_HANDOFF_ENV = $(pse_slice_p8_ENV)
pse_slice_p8_HANDOFF_LAYOUT = $(BUILD)/pse_slice_p8
pse_slice_p8_HANDOFF_FINAL = $(BUILD)/pse_slice_p8
pse_slice_p8_HANDOFF_LEF = $(BUILD)/pse_slice_p8/views/pse_slice.lef
pse_slice_p8_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_p8/views/pse_slice_$(corner).lib)
pse_slice_p8_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_p8/views/pse_slice_$(corner).spef)
pse_slice_p8_HANDOFF_SLICE_VIEWS =
pse_slice_p8_HANDOFF_PLACED = $(BUILD)/pse_slice_p8/floorplan.def
pse_slice_p8_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_slice_p8/views/pse_slice_scan.txt
pse_slice_p8_HANDOFF_EQUIV = $(BUILD)/pse_slice_p8/equiv
pse_slice_p8_HANDOFF_EQUIV_TARGET = slice-p8-equiv
pse_slice_p8_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_slice_p8/report.json
pse_slice_p8_HANDOFF_SAME_ORDER = $(HANDOFF_WORK)/pse_slice/pse_slice_pins.txt
pse_slice_p8_HANDOFF_ABSENT = cong_level[64..127]
pse_slice_p8_HANDOFF_NEEDS = $(BUILD)/pse_slice_p8/final.gds $(pse_slice_p8_HANDOFF_LIBS)

pse_top_p8_HANDOFF_TITLE = pse_top, derivative at 8 paths of the ECO revision
pse_top_p8_HANDOFF_LEVEL = pse_top
pse_top_p8_HANDOFF_ENV = $(pse_top_p8_ENV)
pse_top_p8_HANDOFF_LAYOUT = $(BUILD)/pse_top_p8
pse_top_p8_HANDOFF_FINAL = $(BUILD)/pse_top_p8
pse_top_p8_HANDOFF_LEF = $(BUILD)/pse_top_p8/views/pse_top.lef
pse_top_p8_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_top_p8/views/pse_top_$(corner).lib)
pse_top_p8_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pse_top_p8/pse_top_p8_$(corner).spef)
pse_top_p8_HANDOFF_SLICE_VIEWS = $(BUILD)/pse_slice_p8/views
pse_top_p8_HANDOFF_PLACED = $(BUILD)/pse_top_p8/pins.def
pse_top_p8_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_top_p8/reports/scan_chains.txt
pse_top_p8_HANDOFF_EQUIV = $(BUILD)/pse_top_p8/equiv
pse_top_p8_HANDOFF_EQUIV_TARGET = top-p8-equiv
pse_top_p8_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_top_p8/report.json
pse_top_p8_HANDOFF_SIGNED = $(BUILD)/pse_slice_p8/final.gds $(BUILD)/pse_slice_p8/views/pse_slice.lef \
	$(foreach corner,$(CORNERS),$(BUILD)/pse_slice_p8/views/pse_slice_$(corner).lib)
pse_top_p8_HANDOFF_SAME_ORDER = $(HANDOFF_WORK)/pse_top/pse_top_pins.txt
pse_top_p8_HANDOFF_ABSENT =
pse_top_p8_HANDOFF_NEEDS = $(BUILD)/pse_top_p8/final.gds $(pse_top_p8_HANDOFF_LIBS)

# release 1.3: the spare base at both levels, and the metal-only ECO
# revision, whose top keeps the spare top's database, netlist and wires and
# takes the metal slice's views; both keep release 1.0's pins
pse_slice_spare_HANDOFF_TITLE = pse_slice, base revision with spare cells
pse_slice_spare_HANDOFF_LEVEL = pse_slice
pse_slice_spare_HANDOFF_ENV = $(pse_slice_spare_ENV)
pse_slice_spare_HANDOFF_LAYOUT = $(BUILD)/pse_slice_spare
pse_slice_spare_HANDOFF_FINAL = $(BUILD)/pse_slice_spare
pse_slice_spare_HANDOFF_LEF = $(BUILD)/pse_slice_spare/views/pse_slice.lef
pse_slice_spare_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_spare/views/pse_slice_$(corner).lib)
pse_slice_spare_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_spare/views/pse_slice_$(corner).spef)
pse_slice_spare_HANDOFF_SLICE_VIEWS =
pse_slice_spare_HANDOFF_PLACED = $(BUILD)/pse_slice_spare/floorplan.def
pse_slice_spare_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_slice_spare/views/pse_slice_scan.txt
pse_slice_spare_HANDOFF_EQUIV = $(BUILD)/pse_slice_spare/equiv
pse_slice_spare_HANDOFF_EQUIV_TARGET = slice-spare-equiv
pse_slice_spare_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_slice_spare/report.json
pse_slice_spare_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_slice/pse_slice_pins.txt
pse_slice_spare_HANDOFF_NEEDS = $(BUILD)/pse_slice_spare/final.gds $(pse_slice_spare_HANDOFF_LIBS)

pse_top_spare_HANDOFF_TITLE = pse_top, base revision with spare cells
pse_top_spare_HANDOFF_LEVEL = pse_top
pse_top_spare_HANDOFF_ENV = $(pse_top_spare_ENV)
pse_top_spare_HANDOFF_LAYOUT = $(BUILD)/pse_top_spare
pse_top_spare_HANDOFF_FINAL = $(BUILD)/pse_top_spare
pse_top_spare_HANDOFF_LEF = $(BUILD)/pse_top_spare/views/pse_top.lef
pse_top_spare_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_top_spare/views/pse_top_$(corner).lib)
pse_top_spare_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pse_top_spare/pse_top_spare_$(corner).spef)
pse_top_spare_HANDOFF_SLICE_VIEWS = $(BUILD)/pse_slice_spare/views
pse_top_spare_HANDOFF_PLACED = $(BUILD)/pse_top_spare/pins.def
pse_top_spare_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_top_spare/reports/scan_chains.txt
pse_top_spare_HANDOFF_EQUIV = $(BUILD)/pse_top_spare/equiv
pse_top_spare_HANDOFF_EQUIV_TARGET = top-spare-equiv
pse_top_spare_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_top_spare/report.json
pse_top_spare_HANDOFF_SIGNED = $(BUILD)/pse_slice_spare/final.gds $(BUILD)/pse_slice_spare/views/pse_slice.lef \
	$(foreach corner,$(CORNERS),$(BUILD)/pse_slice_spare/views/pse_slice_$(corner).lib)
pse_top_spare_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_top/pse_top_pins.txt
pse_top_spare_HANDOFF_NEEDS = $(BUILD)/pse_top_spare/final.gds $(pse_top_spare_HANDOFF_LIBS)

pse_slice_metal_HANDOFF_TITLE = pse_slice, ECO revision as a metal-only change on the spare base
pse_slice_metal_HANDOFF_LEVEL = pse_slice
pse_slice_metal_HANDOFF_ENV = $(pse_slice_spare_ENV)
pse_slice_metal_HANDOFF_LAYOUT = $(BUILD)/pse_slice_metal
pse_slice_metal_HANDOFF_FINAL = $(BUILD)/pse_slice_metal
pse_slice_metal_HANDOFF_LEF = $(BUILD)/pse_slice_metal/views/pse_slice.lef
pse_slice_metal_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_metal/views/pse_slice_$(corner).lib)
pse_slice_metal_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_metal/views/pse_slice_$(corner).spef)
pse_slice_metal_HANDOFF_SLICE_VIEWS =
pse_slice_metal_HANDOFF_PLACED = $(BUILD)/pse_slice_spare/floorplan.def
pse_slice_metal_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_slice_metal/views/pse_slice_scan.txt
pse_slice_metal_HANDOFF_EQUIV = $(BUILD)/pse_slice_metal/equiv
pse_slice_metal_HANDOFF_EQUIV_TARGET = slice-metal-equiv
pse_slice_metal_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_slice_metal/report.json
pse_slice_metal_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_slice/pse_slice_pins.txt
pse_slice_metal_HANDOFF_NEEDS = $(BUILD)/pse_slice_metal/final.gds $(pse_slice_metal_HANDOFF_LIBS)
# the used spare flops with their chain, clock leaf and the RTL register that
# each holds, as the metal stage lists them
pse_slice_metal_HANDOFF_EXTRA = pse_slice_metal_spare_flops.txt=$(BUILD)/pse_slice_metal/reports/metal.flops

pse_top_metal_HANDOFF_TITLE = pse_top, ECO revision as a metal-only change on the spare base
pse_top_metal_HANDOFF_LEVEL = pse_top
pse_top_metal_HANDOFF_ENV = $(pse_top_spare_ENV)
pse_top_metal_HANDOFF_LAYOUT = $(BUILD)/pse_top_spare
pse_top_metal_HANDOFF_FINAL = $(BUILD)/pse_top_metal
pse_top_metal_HANDOFF_LEF = $(BUILD)/pse_top_spare/views/pse_top.lef
pse_top_metal_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pse_top_metal/pse_top_metal_$(corner).lib)
pse_top_metal_HANDOFF_SPEFS = $(pse_top_spare_HANDOFF_SPEFS)
pse_top_metal_HANDOFF_SLICE_VIEWS = $(BUILD)/pse_slice_metal/views
pse_top_metal_HANDOFF_PLACED = $(BUILD)/pse_top_spare/pins.def
pse_top_metal_HANDOFF_FLOW_CHAINS =
pse_top_metal_HANDOFF_EQUIV = $(BUILD)/pse_top_spare/equiv
pse_top_metal_HANDOFF_EQUIV_TARGET = top-spare-equiv
pse_top_metal_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_top_metal/report.json
pse_top_metal_HANDOFF_SIGNED = pse_top_metal.v=$(BUILD)/pse_top_spare/final.v $(BUILD)/pse_slice_metal/final.gds $(BUILD)/pse_slice_metal/views/pse_slice.lef \
	$(foreach corner,$(CORNERS),$(BUILD)/pse_slice_metal/views/pse_slice_$(corner).lib)
pse_top_metal_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_top/pse_top_pins.txt
pse_top_metal_HANDOFF_EXTRA = pse_top_metal_spare_flops.txt=$(BUILD)/pse_slice_metal/reports/metal.flops
pse_top_metal_HANDOFF_NEEDS = $(BUILD)/pse_top_metal/final.gds $(BUILD)/pse_top_spare/final.odb \
	$(foreach corner,$(CORNERS),$(BUILD)/pse_slice_metal/views/pse_slice_$(corner).lib)
pse_top_metal_HANDOFF_KEPT = pse_top_spare $(BUILD)/pse_slice_spare $(BUILD)/pse_slice_metal $(ECO) metal
pse_top_metal_HANDOFF_KEPT_TOP = spare top's

# release 1.4: each change alone as a metal-only revision on the spare base,
# as the metal revision is made, with the stage's lists of used spare flops
# and connected registers
HANDOFF_LIST_HEADER_flops := \# used spare flops: instance, scan chain of the slice, clock leaf, RTL register
HANDOFF_LIST_HEADER_registers := \# registers that the change connects: instance, scan chain of the slice, clock leaf, RTL register
HANDOFF_LIST_NAME_flops := spare_flops
HANDOFF_LIST_NAME_registers := connected_registers

# $(call handoff_single_change,CHANGE,TITLE)
define handoff_single_change
pse_slice_metal_$1_HANDOFF_TITLE = pse_slice, $2 alone as a metal-only change on the spare base
pse_slice_metal_$1_HANDOFF_LEVEL = pse_slice
pse_slice_metal_$1_HANDOFF_ENV = $$(pse_slice_spare_ENV)
pse_slice_metal_$1_HANDOFF_LAYOUT = $(BUILD)/pse_slice_metal_$1
pse_slice_metal_$1_HANDOFF_FINAL = $(BUILD)/pse_slice_metal_$1
pse_slice_metal_$1_HANDOFF_LEF = $(BUILD)/pse_slice_metal_$1/views/pse_slice.lef
pse_slice_metal_$1_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_metal_$1/views/pse_slice_$(corner).lib)
pse_slice_metal_$1_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_metal_$1/views/pse_slice_$(corner).spef)
pse_slice_metal_$1_HANDOFF_SLICE_VIEWS =
pse_slice_metal_$1_HANDOFF_PLACED = $(BUILD)/pse_slice_spare/floorplan.def
pse_slice_metal_$1_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_slice_metal_$1/views/pse_slice_scan.txt
pse_slice_metal_$1_HANDOFF_EQUIV = $(BUILD)/pse_slice_metal_$1/equiv
pse_slice_metal_$1_HANDOFF_EQUIV_TARGET = slice-metal-$1-equiv
pse_slice_metal_$1_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_slice_metal_$1/report.json
pse_slice_metal_$1_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_slice/pse_slice_pins.txt
pse_slice_metal_$1_HANDOFF_NEEDS = $(BUILD)/pse_slice_metal_$1/final.gds $$(pse_slice_metal_$1_HANDOFF_LIBS)
pse_slice_metal_$1_HANDOFF_EXTRA = $(foreach list,flops registers,pse_slice_metal_$1_$(HANDOFF_LIST_NAME_$(list)).txt=$(HANDOFF_WORK)/pse_slice_metal_$1/$(list).txt)

pse_top_metal_$1_HANDOFF_TITLE = pse_top, $2 alone as a metal-only change on the spare base
pse_top_metal_$1_HANDOFF_LEVEL = pse_top
pse_top_metal_$1_HANDOFF_ENV = $$(pse_top_spare_ENV)
pse_top_metal_$1_HANDOFF_LAYOUT = $(BUILD)/pse_top_spare
pse_top_metal_$1_HANDOFF_FINAL = $(BUILD)/pse_top_metal_$1
pse_top_metal_$1_HANDOFF_LEF = $(BUILD)/pse_top_spare/views/pse_top.lef
pse_top_metal_$1_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pse_top_metal_$1/pse_top_metal_$1_$(corner).lib)
pse_top_metal_$1_HANDOFF_SPEFS = $$(pse_top_spare_HANDOFF_SPEFS)
pse_top_metal_$1_HANDOFF_SLICE_VIEWS = $(BUILD)/pse_slice_metal_$1/views
pse_top_metal_$1_HANDOFF_PLACED = $(BUILD)/pse_top_spare/pins.def
pse_top_metal_$1_HANDOFF_FLOW_CHAINS =
pse_top_metal_$1_HANDOFF_EQUIV = $(BUILD)/pse_top_spare/equiv
pse_top_metal_$1_HANDOFF_EQUIV_TARGET = top-spare-equiv
pse_top_metal_$1_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_top_metal_$1/report.json
pse_top_metal_$1_HANDOFF_SIGNED = pse_top_metal_$1.v=$(BUILD)/pse_top_spare/final.v $(BUILD)/pse_slice_metal_$1/final.gds \
	$(BUILD)/pse_slice_metal_$1/views/pse_slice.lef $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_metal_$1/views/pse_slice_$(corner).lib)
pse_top_metal_$1_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_top/pse_top_pins.txt
pse_top_metal_$1_HANDOFF_EXTRA = $(foreach list,flops registers,pse_top_metal_$1_$(HANDOFF_LIST_NAME_$(list)).txt=$(HANDOFF_WORK)/pse_slice_metal_$1/$(list).txt)
pse_top_metal_$1_HANDOFF_NEEDS = $(BUILD)/pse_top_metal_$1/final.gds $(BUILD)/pse_top_spare/final.odb \
	$(foreach corner,$(CORNERS),$(BUILD)/pse_slice_metal_$1/views/pse_slice_$(corner).lib)
pse_top_metal_$1_HANDOFF_KEPT = pse_top_spare $(BUILD)/pse_slice_spare $(BUILD)/pse_slice_metal_$1 $(BUILD)/eco_$1 metal
pse_top_metal_$1_HANDOFF_KEPT_TOP = spare top's

# the stage's lists with a line that names their columns, so that an empty
# list is still a file that says what it holds
$(foreach list,flops registers,$(HANDOFF_WORK)/pse_slice_metal_$1/$(list).txt): $(HANDOFF_WORK)/pse_slice_metal_$1/%.txt: \
		$(call handoff_needs,$(BUILD)/pse_slice_metal_$1/final.odb)
	@mkdir -p $$(@D)
	{ echo "$$(HANDOFF_LIST_HEADER_$$*)"; cat $(BUILD)/pse_slice_metal_$1/reports/metal.$$*; } > $$@
endef

$(eval $(call handoff_single_change,loss_flag,loss-saturation flag))
$(eval $(call handoff_single_change,tie_break,tie-break))

# release 1.5: the ECO revision with register clock gates, from synthesis in
# layouts of its own with release 1.0's outlines and pins, and the list of
# its gates
pse_slice_gated_HANDOFF_TITLE = pse_slice, clock-gated ECO revision
pse_slice_gated_HANDOFF_LEVEL = pse_slice
pse_slice_gated_HANDOFF_ENV = $(pse_slice_gated_ENV)
pse_slice_gated_HANDOFF_LAYOUT = $(BUILD)/pse_slice_gated
pse_slice_gated_HANDOFF_FINAL = $(BUILD)/pse_slice_gated
pse_slice_gated_HANDOFF_LEF = $(BUILD)/pse_slice_gated/views/pse_slice.lef
pse_slice_gated_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_gated/views/pse_slice_$(corner).lib)
pse_slice_gated_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(BUILD)/pse_slice_gated/views/pse_slice_$(corner).spef)
pse_slice_gated_HANDOFF_SLICE_VIEWS =
pse_slice_gated_HANDOFF_PLACED = $(BUILD)/pse_slice_gated/floorplan.def
pse_slice_gated_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_slice_gated/views/pse_slice_scan.txt
pse_slice_gated_HANDOFF_EQUIV = $(BUILD)/pse_slice_gated/equiv
pse_slice_gated_HANDOFF_EQUIV_TARGET = slice-gated-equiv
pse_slice_gated_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_slice_gated/report.json
pse_slice_gated_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_slice/pse_slice_pins.txt
pse_slice_gated_HANDOFF_EXTRA = pse_slice_gated_clock_gates.txt=$(HANDOFF_WORK)/pse_slice_gated/clock_gates.txt
pse_slice_gated_HANDOFF_NEEDS = $(BUILD)/pse_slice_gated/final.gds $(pse_slice_gated_HANDOFF_LIBS)

pse_top_gated_HANDOFF_TITLE = pse_top, clock-gated ECO revision
pse_top_gated_HANDOFF_LEVEL = pse_top
pse_top_gated_HANDOFF_ENV = $(pse_top_gated_ENV)
pse_top_gated_HANDOFF_LAYOUT = $(BUILD)/pse_top_gated
pse_top_gated_HANDOFF_FINAL = $(BUILD)/pse_top_gated
pse_top_gated_HANDOFF_LEF = $(BUILD)/pse_top_gated/views/pse_top.lef
pse_top_gated_HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(BUILD)/pse_top_gated/views/pse_top_$(corner).lib)
pse_top_gated_HANDOFF_SPEFS = $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pse_top_gated/pse_top_gated_$(corner).spef)
pse_top_gated_HANDOFF_SLICE_VIEWS = $(BUILD)/pse_slice_gated/views
pse_top_gated_HANDOFF_PLACED = $(BUILD)/pse_top_gated/pins.def
pse_top_gated_HANDOFF_FLOW_CHAINS = $(BUILD)/pse_top_gated/reports/scan_chains.txt
pse_top_gated_HANDOFF_EQUIV = $(BUILD)/pse_top_gated/equiv
pse_top_gated_HANDOFF_EQUIV_TARGET = top-gated-equiv
pse_top_gated_HANDOFF_SIGNOFF = $(HANDOFF_REPORTS)/pse_top_gated/report.json
pse_top_gated_HANDOFF_SIGNED = $(BUILD)/pse_slice_gated/final.gds $(BUILD)/pse_slice_gated/views/pse_slice.lef \
	$(foreach corner,$(CORNERS),$(BUILD)/pse_slice_gated/views/pse_slice_$(corner).lib)
pse_top_gated_HANDOFF_SAME_PINS = $(HANDOFF_WORK)/pse_top/pse_top_pins.txt
pse_top_gated_HANDOFF_EXTRA = pse_top_gated_clock_gates.txt=$(HANDOFF_WORK)/pse_top_gated/clock_gates.txt
pse_top_gated_HANDOFF_NEEDS = $(BUILD)/pse_top_gated/final.gds $(pse_top_gated_HANDOFF_LIBS)

# each level's register clock gates with their RTL enables and the flops
# that they drive in the routed netlist; the netlist has no rule of its own,
# so a newer one remakes the list even where HANDOFF_MAKE is empty
# $(call handoff_clock_gates,NAME)
define handoff_clock_gates
$(HANDOFF_WORK)/$1/clock_gates.txt: $(call handoff_needs,$(BUILD)/$1/final.odb $(BUILD)/gated/rtl.done) \
		$(BUILD)/$1/final.v flow/handoff/clock_gates.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/handoff/clock_gates.py --top $($1_HANDOFF_LEVEL) --rtl $$($1_RTL) \
	$$(if $$($1_BLACKBOXES),--black-box $$($1_BLACKBOXES)) --netlist $(BUILD)/$1/final.v --out $$@
endef

$(foreach name,pse_slice_gated pse_top_gated,$(eval $(call handoff_clock_gates,$(name))))

# the list must fail on a copy of the gated slice's netlist in which one gate
# is renamed, and for that gate alone: the new name has no enable in the RTL,
# and the RTL instance of the old one has no cell
HANDOFF_GATES_FAULT := $(HANDOFF_WORK)/clock_gates_fault
HANDOFF_GATES_KEPT := u_issue.u_request.g_entry[3].u_gate_entry
HANDOFF_GATES_RENAMED := u_issue.u_request.g_entry[3].u_gate_spare

handoff-gates-fault: $(call handoff_needs,$(BUILD)/pse_slice_gated/final.odb $(BUILD)/gated/rtl.done) \
		$(BUILD)/pse_slice_gated/final.v flow/handoff/clock_gates.py
	@mkdir -p $(HANDOFF_GATES_FAULT)
	perl -pe 's/^(\s*\S+\s+)\\\Q$(HANDOFF_GATES_KEPT)\E\.u_icg /$$1\\$(HANDOFF_GATES_RENAMED).u_icg /' \
	$(BUILD)/pse_slice_gated/final.v > $(HANDOFF_GATES_FAULT)/renamed.v
	@changed=$$({ diff $(BUILD)/pse_slice_gated/final.v $(HANDOFF_GATES_FAULT)/renamed.v || true; } | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "FAIL $$changed lines renamed, where one gate $(HANDOFF_GATES_KEPT) was meant"; exit 1; fi
	@if $(PYTHON) flow/handoff/clock_gates.py --top pse_slice --rtl $(pse_slice_gated_RTL) \
	    --netlist $(HANDOFF_GATES_FAULT)/renamed.v --out $(HANDOFF_GATES_FAULT)/clock_gates.txt \
	    > $(HANDOFF_GATES_FAULT)/run.log 2>&1; then \
	    echo "FAIL the list passed a netlist with a renamed gate"; exit 1; fi; \
	cat $(HANDOFF_GATES_FAULT)/run.log; \
	grep -qF '$(HANDOFF_GATES_RENAMED).u_icg: gate of the netlist with no pse_clock_gate instance' $(HANDOFF_GATES_FAULT)/run.log \
	&& grep -qF '$(HANDOFF_GATES_KEPT): pse_clock_gate instance of the RTL (pse_slice_buffer) with no cell' $(HANDOFF_GATES_FAULT)/run.log \
	&& grep -q ': 2 faults$$' $(HANDOFF_GATES_FAULT)/run.log \
	|| { echo "FAIL the list failed on the renamed gate, but not for it alone"; exit 1; }; \
	echo "PASS the list failed on the renamed gate $(HANDOFF_GATES_RENAMED) and on nothing else"

.PHONY: handoff-gates-fault

# $(call handoff_layout,NAME,SCRIPT,ENVIRONMENT,LOG)
# a session of release 1.0 never takes a period from the caller's
# environment, and one of the grade gets the grade's
handoff_layout = env -u PSE_PERIOD_PS LEVEL=$($1_HANDOFF_LEVEL) DATABASE=$($1_HANDOFF_LAYOUT)/final.odb \
	SLICE_VIEWS=$($1_HANDOFF_SLICE_VIEWS) $($1_HANDOFF_ENV) $3 \
	$(LAYOUT) -exit -no_splash -threads $(THREADS) flow/handoff/$2 > $4 2>&1 || { tail -5 $4; exit 1; }

# $(call handoff_wires,NAME)
# top wires at each corner, one session a corner; the ECO revision has the
# base top's
define handoff_wires
$(HANDOFF_WORK)/$1/$1_%.spef: $(call handoff_needs,$($1_HANDOFF_LAYOUT)/final.odb) flow/handoff/write_views.tcl flow/handoff/open_layout.tcl
	@mkdir -p $$(@D)
	$$(call handoff_layout,$1,write_views.tcl,CORNER=$$* EXTRACT=1 SPEF_FILE=$$@,$$(@D)/views_$$*.log)
endef

$(foreach name,pse_top pse_top_1150 pse_top_p8 pse_top_spare pse_top_gated,$(eval $(call handoff_wires,$(name))))

# timing views of a top with the slice of another revision, on the same wires
# $(call handoff_top_views,NAME,BASE,SLICE LAYOUT)
define handoff_top_views
$(HANDOFF_WORK)/$1/$1_%.lib: $(HANDOFF_WORK)/$2/$2_%.spef \
		$(call handoff_needs,$(BUILD)/$2/final.odb $3/views/pse_slice_%.lib) \
		constraints/pse_top_func.sdc flow/handoff/write_views.tcl flow/handoff/open_layout.tcl
	@mkdir -p $$(@D)
	$$(call handoff_layout,$1,write_views.tcl,CORNER=$$* SPEF_FILE=$$< LIBERTY_FILE=$$@ \
	VIEW_SDC=constraints/pse_top_func.sdc,$$(@D)/views_$$*.log)
endef

$(eval $(call handoff_top_views,pse_top_eco,pse_top,$(SLICE_ECO)))
$(eval $(call handoff_top_views,pse_top_metal,pse_top_spare,$(BUILD)/pse_slice_metal))
$(foreach change,$(HANDOFF_SINGLE_CHANGES),$(eval $(call handoff_top_views,pse_top_metal_$(change),pse_top_spare,$(BUILD)/pse_slice_metal_$(change))))

handoff_absent = $(if $($1_HANDOFF_ABSENT),--absent $(foreach pattern,$($1_HANDOFF_ABSENT),'$(pattern)'))

# $(call handoff_work,NAME)
# constraints of each mode, scan chains and pin order
define handoff_work
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$1/$1_$(mode).sdc): $(HANDOFF_WORK)/$1/$1_%.sdc: \
		$(call handoff_needs,$($1_HANDOFF_NEEDS)) constraints/$($1_HANDOFF_LEVEL)_%.sdc signoff/$1.toml flow/handoff/write_sdc.tcl flow/handoff/open_layout.tcl
	@mkdir -p $$(@D)
	$$(call handoff_layout,$1,write_sdc.tcl,MODE_SDC=constraints/$($1_HANDOFF_LEVEL)_$$*.sdc SDC_FILE=$$@,$$(@D)/sdc_$$*.log)

# the written constraints read back alone, and every clock's period held to
# the locked limits of the configuration
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$1/clocks_$(mode).txt): $(HANDOFF_WORK)/$1/clocks_%.txt: \
		$(HANDOFF_WORK)/$1/$1_%.sdc flow/handoff/read_clocks.tcl flow/handoff/open_layout.tcl
	$$(call handoff_layout,$1,read_clocks.tcl,SDC_FILE=$$< CLOCK_FILE=$$@,$$(@D)/clocks_$$*.log)

$(HANDOFF_WORK)/$1/clocks.result: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$1/clocks_$(mode).txt) \
		signoff/$1.toml flow/handoff/clocks.py
	$(PYTHON) flow/handoff/clocks.py --config signoff/$1.toml --out $$@ \
	--mode $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_WORK)/$1/clocks_$(mode).txt)

$(HANDOFF_WORK)/$1/$1_scan.txt: $(call handoff_needs,$($1_HANDOFF_NEEDS)) flow/handoff/scan_chains.tcl
	@mkdir -p $$(@D)
	$$(call handoff_layout,$1,scan_chains.tcl,SCAN_FILE=$$@ FLOW_CHAINS=$($1_HANDOFF_FLOW_CHAINS),$$(@D)/scan.log)
	@tail -1 $$(@D)/scan.log

# the table is written from the placed pins; a pin that the final layout
# moved or lost is a failed result, and so is a pin of the grade that differs
# from release 1.0's
$(HANDOFF_WORK)/$1/$1_pins.txt: $(call handoff_needs,$($1_HANDOFF_NEEDS)) $($1_HANDOFF_SAME_PINS) flow/handoff/pin_order.py
	@mkdir -p $$(@D)
	@status=pass; $(PYTHON) flow/handoff/pin_order.py table --level $($1_HANDOFF_LEVEL) --placed $($1_HANDOFF_PLACED) \
	    --final $($1_HANDOFF_FINAL)/final.def --out $$@ > $$(@D)/pins.log 2>&1 || status=fail; \
	test -s $$@; \
	$(if $($1_HANDOFF_SAME_PINS),$(PYTHON) flow/handoff/pin_order.py match --table $$@ --reference $($1_HANDOFF_SAME_PINS) \
	    >> $$(@D)/pins.log 2>&1 || status=fail;) \
	{ echo $$$$status; cat $$(@D)/pins.log; } > $$(@D)/pins.result; cat $$(@D)/pins.log

# a derivative's table against release 1.0's: the same edge for every port,
# the same order along each edge, and no port that release 1.0 lacks; a
# port of release 1.0 may be absent only where a pattern names it
$(HANDOFF_WORK)/$1/order.result: $(HANDOFF_WORK)/$1/$1_pins.txt $($1_HANDOFF_SAME_ORDER) flow/handoff/pin_order.py
	@status=pass; $(PYTHON) flow/handoff/pin_order.py order --table $$< --reference $($1_HANDOFF_SAME_ORDER) \
	    $(call handoff_absent,$1) \
	    > $$(@D)/order.log 2>&1 || status=fail; \
	{ echo $$$$status; cat $$(@D)/order.log; } > $$@; cat $$(@D)/order.log

handoff-work-$1: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$1/$1_$(mode).sdc) $(HANDOFF_WORK)/$1/clocks.result \
	$(HANDOFF_WORK)/$1/$1_scan.txt $(HANDOFF_WORK)/$1/$1_pins.txt \
	$(if $($1_HANDOFF_SAME_ORDER),$(HANDOFF_WORK)/$1/order.result) \
	$(filter $(HANDOFF_WORK)/%,$($1_HANDOFF_SPEFS) $($1_HANDOFF_LIBS) $(foreach part,$($1_HANDOFF_EXTRA),$(lastword $(subst =, ,$(part)))))
.PHONY: handoff-work-$1
endef

$(foreach name,$(HANDOFF_NAMES),$(eval $(call handoff_work,$(name))))

# equivalence: the verdict of the checker's run, which counts only where it
# read this netlist, with the scan ports edited as the equivalence targets
# edit them; the run is made again where it is missing or read another
handoff_scan_in_tie = perl -0pe 's/\.scan_in\((?:[^()]|\([^()]*\))*\)/.scan_in(8\x27b0)/g'
handoff_proved = { perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^(\s*)output\s+(\[\d+:\d+\]\s+)scan_out;/$$1wire $$2scan_out;/m' \
	$($1_HANDOFF_LAYOUT)/final.v $(if $(filter pse_top,$($1_HANDOFF_LEVEL)),| $(handoff_scan_in_tie)) \
	| cmp -s - $($1_HANDOFF_EQUIV)/in/net.v; }

# $(call handoff_equivalence,NAME)
define handoff_equivalence
@mkdir -p $(HANDOFF_WORK)/$1
@if [ -n "$(HANDOFF_MAKE)" ] && ! $(call handoff_proved,$1); then \
    $(MAKE) --no-print-directory $($1_HANDOFF_EQUIV_TARGET) || true; fi
@log=$($1_HANDOFF_EQUIV)/run.log; \
if [ ! -f $$log ]; then echo "missing no equivalence result in $($1_HANDOFF_EQUIV)"; \
elif ! $(call handoff_proved,$1); then echo "fail the netlist proved in $($1_HANDOFF_EQUIV) is not this one"; \
elif grep -q 'Verdict: EQUIVALENT (exit 0)' $$log; then echo "pass $$(grep -o 'Verdict: .*' $$log | tail -1)"; \
else echo "fail $$(grep -o 'Verdict: .*' $$log | tail -1 | grep . || echo no verdict in $$log)"; fi \
> $(HANDOFF_WORK)/$1/equivalence.result
endef

# the top's ECO revision has the base top's netlist, so the base top's proof
# holds for it while the patched RTL differs from the base in no file of the
# top's own and the ECO slice keeps the base slice's abstract, and with it
# its ports; the same holds for the metal revision and the spare top.
HANDOFF_TOP_OWN_RTL = $(notdir $(filter-out rtl/pse_slice.sv,$(pse_top_RTL)))

# $(call handoff_kept_top_equivalence,NAME,BASE TOP,BASE SLICE,SLICE,REVISION,TOP,PATCHED RTL FOLDER)
handoff_kept_top_equivalence = \
	@result=$(HANDOFF_WORK)/$1/equivalence.result; \
	changed=$$(for file in $(HANDOFF_TOP_OWN_RTL); do cmp -s rtl/$$file $7/rtl/$$file || echo $$file; done); \
	if [ -n "$$changed" ]; then echo "fail the patched RTL in $7/rtl differs from the top's own RTL in:" $$changed > $$result; \
	elif ! cmp -s $3/views/pse_slice.lef $4/views/pse_slice.lef; then \
	    echo "fail the $5 slice's abstract differs from the one that the top was built around" > $$result; \
	else { read -r status text; echo "$$status the $6 result, whose netlist this revision keeps: $$text"; } \
	    < $(HANDOFF_WORK)/$2/equivalence.result > $$result; fi

# $(call handoff_copy,SOURCE,NAME IN THE FOLDER)
# a part that does not exist is left out, and the manifest reports it
handoff_copy = if [ -f $1 ]; then cp $1 $(HANDOFF)/$(HANDOFF_NAME)/$2; else echo "$1 does not exist"; fi

# $(call handoff_folder,NAME)
define handoff_folder
handoff-$1: HANDOFF_NAME = $1
handoff-$1: $(call handoff_needs,$($1_HANDOFF_NEEDS)) flow/handoff/manifest.py $(HANDOFF_WORK)/pin_order.result
	@$(MAKE) --no-print-directory -k handoff-work-$1 || echo "some parts of $1 could not be made"
	$(if $($1_HANDOFF_KEPT),$$(call handoff_equivalence,$(word 1,$($1_HANDOFF_KEPT))),$$(call handoff_equivalence,$1))
	$(if $($1_HANDOFF_KEPT),$$(call handoff_kept_top_equivalence,$1,$(word 1,$($1_HANDOFF_KEPT)),$(word 2,$($1_HANDOFF_KEPT)),$(word 3,$($1_HANDOFF_KEPT)),$(word 5,$($1_HANDOFF_KEPT)),$($1_HANDOFF_KEPT_TOP),$(word 4,$($1_HANDOFF_KEPT))))
	rm -rf $(HANDOFF)/$1
	mkdir -p $(HANDOFF)/$1
	@$$(call handoff_copy,$($1_HANDOFF_LAYOUT)/final.odb,$1.odb)
	@$$(call handoff_copy,$($1_HANDOFF_FINAL)/final.def,$1.def)
	@$$(call handoff_copy,$($1_HANDOFF_FINAL)/final.gds,$1.gds)
	@$$(call handoff_copy,$($1_HANDOFF_LEF),$1.lef)
	@$$(call handoff_copy,$($1_HANDOFF_LAYOUT)/final.v,$1.v)
	@$$(call handoff_copy,$($1_HANDOFF_LAYOUT)/final_pg.v,$1_pg.v)
	@$(foreach corner,$(CORNERS),$$(call handoff_copy,$(filter %_$(corner).lib,$($1_HANDOFF_LIBS)),$1_$(corner).lib);)
	@$(foreach corner,$(CORNERS),$$(call handoff_copy,$(filter %_$(corner).spef,$($1_HANDOFF_SPEFS)),$1_$(corner).spef);)
	@$(foreach mode,$(HANDOFF_MODES),$$(call handoff_copy,$(HANDOFF_WORK)/$1/$1_$(mode).sdc,$1_$(mode).sdc);)
	@$$(call handoff_copy,$(HANDOFF_WORK)/$1/$1_pins.txt,$1_pins.txt)
	@$$(call handoff_copy,$(HANDOFF_WORK)/$1/$1_scan.txt,$1_scan.txt)
	@$$(call handoff_copy,$(HANDOFF_WORK)/$1/equivalence.result,$1_equivalence.txt)
	@$(foreach part,$($1_HANDOFF_EXTRA),$$(call handoff_copy,$(lastword $(subst =, ,$(part))),$(firstword $(subst =, ,$(part))));)
	$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF)/$1 --title "$($1_HANDOFF_TITLE)" \
	--expect $1.odb $1.def $1.gds $1.lef $1.v $1_pg.v $(foreach corner,$(CORNERS),$1_$(corner).lib $1_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$1_$(mode).sdc) $1_pins.txt $1_scan.txt $1_equivalence.txt \
	$(foreach part,$($1_HANDOFF_EXTRA),$(firstword $(subst =, ,$(part)))) \
	--signoff $($1_HANDOFF_SIGNOFF) \
	--signed $1.def=$($1_HANDOFF_FINAL)/final.def $1.gds=$($1_HANDOFF_FINAL)/final.gds \
	$(foreach file,$($1_HANDOFF_SIGNED),$(if $(findstring =,$(file)),$(file),$(file)=$(file))) \
	--result equivalence=$(HANDOFF_WORK)/$1/equivalence.result clocks=$(HANDOFF_WORK)/$1/clocks.result \
	pins=$(HANDOFF_WORK)/$1/pins.result pin_document=$(HANDOFF_WORK)/pin_order.result \
	$(if $($1_HANDOFF_SAME_ORDER),pin_order=$(HANDOFF_WORK)/$1/order.result)
.PHONY: handoff-$1
endef

$(foreach name,$(HANDOFF_NAMES),$(eval $(call handoff_folder,$(name))))

# the pin order page of the documents, from the tables of the base levels,
# which the grade's must match, and the derivative's own tables; the hand-off
# fails while the committed page differs from the layout's
$(HANDOFF_WORK)/pin_order.rst: $(HANDOFF_WORK)/pse_slice/pse_slice_pins.txt $(HANDOFF_WORK)/pse_top/pse_top_pins.txt \
		$(HANDOFF_WORK)/pse_slice_1150/pse_slice_1150_pins.txt $(HANDOFF_WORK)/pse_top_1150/pse_top_1150_pins.txt \
		$(HANDOFF_WORK)/pse_slice_p8/pse_slice_p8_pins.txt $(HANDOFF_WORK)/pse_top_p8/pse_top_p8_pins.txt
	$(PYTHON) flow/handoff/pin_order.py doc --slice $(word 1,$^) --top $(word 2,$^) \
	--grade "1.15 GHz" $(word 3,$^) $(word 4,$^) --derivative "8 paths" $(word 5,$^) $(word 6,$^) --out $@

# a page that cannot be made from the tables is a failed result, so that each
# folder is still made and its manifest says why
$(HANDOFF_WORK)/pin_order.result: FORCE
	@mkdir -p $(@D)
	@if ! $(MAKE) --no-print-directory $(HANDOFF_WORK)/pin_order.rst > $(HANDOFF_WORK)/pin_order.log 2>&1; then \
	    echo "fail the pin order page could not be made from the layout's pin tables:"; tail -2 $(HANDOFF_WORK)/pin_order.log; \
	elif cmp -s $(HANDOFF_WORK)/pin_order.rst doc/pin_order.rst; then echo "pass doc/pin_order.rst is the layout's"; \
	else echo "fail doc/pin_order.rst differs from the layout's pin order (make pin-order-doc)"; fi > $@

pin-order-doc: $(HANDOFF_WORK)/pin_order.rst
	cp $< doc/pin_order.rst

# one folder after the other, since each copies some hundred megabytes; every
# folder is made, and the target fails if one of them is incomplete
handoff:
	@failed=""; \
	for name in $(HANDOFF_NAMES); do \
	    $(MAKE) --no-print-directory handoff-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL hand-off incomplete:$$failed"; exit 1; fi; \
	echo "hand-off complete: $(HANDOFF_NAMES)"

.PHONY: handoff pin-order-doc

# the derivative's pin order check at both levels alone
P8_PIN_ORDER := $(foreach name,pse_slice_p8 pse_top_p8,$(HANDOFF_WORK)/$(name)/order.result)

p8-pin-order: $(P8_PIN_ORDER)
	@failed=""; \
	for result in $^; do read -r status < $$result; [ "$$status" = pass ] || failed="$$failed $$result"; done; \
	if [ -n "$$failed" ]; then echo "FAIL pin order of the derivative:$$failed"; exit 1; fi; \
	echo "PASS pin order of the derivative at both levels"

# the check must fail on each of three faults, and for that fault: two
# neighbouring pins of different groups swapped in a copy of the derivative
# slice's final DEF, its clk pin moved to the south edge in another copy, and
# the absent congestion bits without the pattern that allows them
P8_PIN_FAULTS := $(HANDOFF_WORK)/p8_pin_faults
P8_PIN_REFERENCE := $(pse_slice_p8_HANDOFF_SAME_ORDER)
p8_pin_fault_table = $(PYTHON) flow/handoff/pin_order.py table --level pse_slice --placed $1 --final $1 --out $2 > /dev/null
p8_pin_swap = my %at = $$pins =~ /^\s*- (req_credit|ack_valid) .*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)/gms; $$pins =~ s/^(\s*- (req_credit|ack_valid) .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)/$$1 . $$at{$$2 eq "req_credit" ? "ack_valid" : "req_credit"}/gmse;
p8_pin_move = $$pins =~ s/(^\s*- clk .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)/$${1}42/sm;
p8_pin_edit = perl -0pe 's{^PINS .*?^END PINS}{my $$pins = $$&; $($1) $$pins}sme' $(BUILD)/pse_slice_p8/final.def > $2

p8-pin-order-fault: $(HANDOFF_WORK)/pse_slice_p8/pse_slice_p8_pins.txt $(P8_PIN_REFERENCE) flow/handoff/pin_order.py
	@mkdir -p $(P8_PIN_FAULTS)
	$(call p8_pin_edit,p8_pin_swap,$(P8_PIN_FAULTS)/swapped.def)
	$(call p8_pin_edit,p8_pin_move,$(P8_PIN_FAULTS)/moved.def)
	$(call p8_pin_fault_table,$(P8_PIN_FAULTS)/swapped.def,$(P8_PIN_FAULTS)/swapped_pins.txt)
	$(call p8_pin_fault_table,$(P8_PIN_FAULTS)/moved.def,$(P8_PIN_FAULTS)/moved_pins.txt)
	@check() { \
	    if $(PYTHON) flow/handoff/pin_order.py order --reference $(P8_PIN_REFERENCE) "$$@" > $(P8_PIN_FAULTS)/$$fault.log 2>&1; then \
	        echo "FAIL sides and order passed the $$fault case"; return 1; fi; \
	    if ! grep -qE -- "$$expect" $(P8_PIN_FAULTS)/$$fault.log; then \
	        echo "FAIL sides and order failed the $$fault case without: $$expect"; cat $(P8_PIN_FAULTS)/$$fault.log; return 1; fi; \
	    echo "$$fault: $$(grep -E -- "$$expect" $(P8_PIN_FAULTS)/$$fault.log | head -1)"; }; \
	fault=swapped expect="north: 2 of [0-9]+ shared pins out of the reference's order"; \
	check --table $(P8_PIN_FAULTS)/swapped_pins.txt $(call handoff_absent,pse_slice_p8); \
	fault=moved expect="clk: edge south in the table, north in the reference"; \
	check --table $(P8_PIN_FAULTS)/moved_pins.txt $(call handoff_absent,pse_slice_p8); \
	fault=unallowed expect="cong_level\[64:127\]: not in the table, and no pattern allows it"; \
	check --table $(HANDOFF_WORK)/pse_slice_p8/pse_slice_p8_pins.txt; \
	echo "PASS sides and order failed on a swap, a moved pin and an absent port that no pattern allows"

.PHONY: p8-pin-order p8-pin-order-fault
