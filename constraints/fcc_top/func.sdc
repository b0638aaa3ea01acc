# fcc_top, functional mode (ps, fF)
set sdc_mode func
set clk_period 1111
set ring_clk_period 8000
source [file join [file dirname [info script]] clocks.tcl]

# Test controls at their functional values. mbist_mode may change while clk
# runs, so only its pin is held, and the synchronizer's output and the logic
# behind it are timed at the core period.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] interfaces.tcl]
source [file join [file dirname [info script]] exceptions.tcl]
