# fcc_tile, memory BIST at the core clock (ps, fF)
set sdc_mode mbist
set clk_period 1111
source [file join [file dirname [info script]] clocks.tcl]

# March C- runs with scan off and the collars selected
set_case_analysis 1 [get_ports mbist_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.tcl]
