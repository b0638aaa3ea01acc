# fcc_top for the implementation flow: functional clocks with every test
# control free, so that shift and BIST paths are repaired too (ps, fF)
set sdc_mode flow
set clk_period 1111
set ring_clk_period 8000
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] interfaces.tcl]
source [file join [file dirname [info script]] exceptions.tcl]
