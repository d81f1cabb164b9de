# Functional mode

source constraints/wcb_base.sdc

# Mode
# Functional clocks through the clock muxes
set_case_analysis 0 [get_ports test_mode]
# Scan flops take D, clock gates follow their enables, the register files are enabled
set_case_analysis 0 [get_ports scan_en]

source constraints/wcb_func_ports.sdc
