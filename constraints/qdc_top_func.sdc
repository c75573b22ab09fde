set core_period 740.7
set reg_period 5000

# scan_en is a static mode signal, low in functional operation and at-speed capture
set_case_analysis 0 [get_ports scan_en]

source constraints/qdc_top.sdc
