# Port budgets of the allocator

# Drivers and loads. The Liberty views are written without any driving
# cell (SDC_FOR_VIEWS), since write_timing_model would count its delay into
# the arcs and the top then times its own driver on top of it.
set for_views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1"}]
if {!$for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

proc input_budget {delay ports} {
    global core_clock
    set_input_delay {*}$core_clock -min 0 [get_ports $ports]
    set_input_delay {*}$core_clock -max $delay [get_ports $ports]
}

proc output_budget {delay ports} {
    global core_clock
    set_output_delay {*}$core_clock -min 0 [get_ports $ports]
    set_output_delay {*}$core_clock -max $delay [get_ports $ports]
}

# Input budgets are the top's wires as measured flat, with about 10% added
# where the allocator's own paths allow it (Timing budgets, Partition budgets).
if {$sdc_mode eq "shift"} {
    # Tester pins, with the top's wires
    input_budget 3300 [all_inputs -no_clocks]
    output_budget 3300 [all_outputs]

    # The grant lanes and the chains run from the die's edge after the
    # tester's 3,000 ps.
    input_budget 3370 gnt_ready
    output_budget 3320 {gnt_valid gnt_data}
    input_budget 3740 scan_in
    output_budget 3460 scan_out
} else {
    # Every output but the grant lanes leaves a register, so the allocator
    # keeps 250 ps of the period and the rest belongs to the receiver.
    output_budget 861 {cpl_valid cpl_data slot_pop lend_ready rpq_ready rpy_valid rpy_data owes_valid owes_data}
    output_budget 861 {sweep_busy mnt_ack mnt_rdata bist_fail}

    # Results and repay requests from the tiles
    input_budget 350 {res_valid res_data rpq_valid rpq_data}

    # Grant lanes: the top's port budget plus its wires to the north edge.
    # gnt_ready gets only what the pop logic leaves, 7% above the wire
    # measured flat.
    input_budget 600 gnt_ready
    output_budget 590 {gnt_valid gnt_data}

    # Sweep, indirect access and BIST from the top
    input_budget 360 {sweep_start mnt_valid}
    input_budget 430 {mnt_write mnt_macro mnt_addr mnt_wdata bist_bus}

    # Synchronized reset and MBIST mode from the top, one synchronizer each
    # feeding all five partitions
    input_budget 520 {rst_n mbist_mode}

    # Scan ports, timed outside shift too so that the chains get their hold
    # repair in the flow
    input_budget 810 scan_in
    output_budget 530 scan_out
}

# The flow leaves the static test controls free and gives them a third of the
# period.
if {$sdc_mode eq "flow"} {
    input_budget [expr {0.33 * $clk_period}] {test_mode scan_en}
}
