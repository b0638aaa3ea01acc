# fcc_alloc, memory BIST at the core clock (ps, fF)
set sdc_mode mbist
set clk_period 1111
source [file join [file dirname [info script]] clocks.tcl]

# March C- runs with scan off. mbist_mode comes from the top's synchronizer,
# which may change it while clk runs, so it is an input with a budget as in
# func and selects the collars through the logic that func times too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.tcl]
