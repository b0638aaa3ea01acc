# fcc_top, memory BIST at the core clock (ps, fF)
set sdc_mode mbist
set clk_period 1111
set ring_clk_period 8000
source [file join [file dirname [info script]] clocks.tcl]

# March C- runs with scan off and the collars selected. mbist_mode may change
# while clk runs, so only its pin is held, and the synchronizer's output and
# the logic behind it are timed at the core period.
set_case_analysis 1 [get_ports mbist_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.tcl]
source [file join [file dirname [info script]] exceptions.tcl]
