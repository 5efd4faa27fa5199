# the layout flow leaves the scan enable free, so that shift paths get hold
# repair
source constraints/pse_top_func.sdc
unset_case_analysis [get_ports scan_en]

# the scan enable changes only under the 10 ns shift clock, so its setup is
# given ten cycles of the capturing clock; hold stays at the launching edge
set_multicycle_path -setup -end 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
