LEVELS += pse_slice
pse_slice_SHORT := slice
pse_slice_RTL := $(sort $(wildcard rtl/pse_slice*.sv) rtl/pse_issue.sv rtl/pse_table.sv rtl/pse_regfile_128x64.sv \
	rtl/pse_cost.sv rtl/pse_tree.sv rtl/pse_update.sv $(wildcard rtl/pse_clock_gate.sv))
pse_slice_MACROS := fakeregfile_128x64
pse_slice_PARAMETERS := PATHS=16
pse_slice_SYNTH_FLAVORS := L
pse_slice_SYNTH_SDC := constraints/pse_slice_flow.sdc
pse_slice_SDC := constraints/pse_slice_flow.sdc constraints/pse_slice_func.sdc constraints/pse_slice_shift.sdc
pse_slice_STAGES := floorplan power place cts groute route final
