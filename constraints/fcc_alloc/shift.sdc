# fcc_alloc, scan shift at 100 MHz (ps, fF)
set sdc_mode shift
set clk_period 10000
source [file join [file dirname [info script]] clocks.tcl]

# Scan shift. mbist_mode is not held, since it comes from the top's
# synchronizer, whose flops shift with the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# rst_n comes from the top's reset pin through the synchronizer's test
# bypass, which the test sequence holds at 1 through the shift.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] interfaces.tcl]
