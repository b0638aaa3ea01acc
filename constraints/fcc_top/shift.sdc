# fcc_top, scan shift at 100 MHz (ps, fF)
set sdc_mode shift
set clk_period 10000
set ring_clk_period 10000
source [file join [file dirname [info script]] clocks.tcl]

# Scan shift selects the scan inputs and the reset pins, with BIST off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] interfaces.tcl]
source [file join [file dirname [info script]] exceptions.tcl]
