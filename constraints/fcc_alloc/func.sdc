# fcc_alloc, functional mode (ps, fF)
set sdc_mode func
set clk_period 1111
source [file join [file dirname [info script]] clocks.tcl]

# Test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] interfaces.tcl]
