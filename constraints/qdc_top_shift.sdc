set core_period 10000
set reg_period 10000

# scan_en is a static mode signal, held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/qdc_top.sdc
