# fcc_alloc, functional mode (ps, fF)
set sdc_mode func
set clk_period 1111
source [file join [file dirname [info script]] clocks.tcl]

# Test controls at their functional values. mbist_mode comes from the top's
# synchronizer, which may change it while clk runs, so it is an input with a
# budget like the others.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.tcl]
