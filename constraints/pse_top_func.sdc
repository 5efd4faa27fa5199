# function mode: the scan enable is held low
set_case_analysis 0 [get_ports scan_en]

source constraints/pse_top_flow.sdc
