# Port budgets of the pool tile, one set for all four placements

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
# where the tile's own paths allow it (Timing budgets, Partition budgets).
if {$sdc_mode eq "shift"} {
    # Tester pins, with the top's wires
    input_budget 3300 [all_inputs -no_clocks]
    output_budget 3300 [all_outputs]

    # The chains run from the die's edge after the tester's 3,000 ps
    input_budget 3840 scan_in
    output_budget 3700 scan_out
} else {
    # Every output leaves a register, so the tile keeps 250 ps of the period
    # and the rest belongs to the receiver.
    output_budget 861 {in_ready res_valid res_data rpq_valid rpq_data}
    output_budget 861 {sweep_busy ready mnt_ack mnt_rdata evt_ret_drop evt_overflow bist_fail}

    # Requests from the top's lane registers
    input_budget 490 {in_valid in_data}

    # Returns from the top's steering registers. ret_data gets only what the
    # tile's return queues leave, 1.4% above the wire measured flat.
    input_budget 490 ret_valid
    input_budget 640 ret_data

    # Completions and ledger traffic from the allocator
    input_budget 430 {cpl_valid cpl_data slot_pop lend_ready rpq_ready rpy_valid rpy_data owes_valid owes_data}

    # Configuration, from a copy register beside each tile
    input_budget 400 cfg

    # Sweep, indirect access and BIST from the top. mnt_wdata gets only what
    # the tile's read-back path leaves, short of the wire measured flat.
    input_budget 400 mnt_valid
    input_budget 420 sweep_start
    input_budget 600 {mnt_write mnt_macro mnt_addr mnt_wdata bist_bus}

    # Synchronized reset and MBIST mode from the top, one synchronizer each
    # feeding all five partitions
    input_budget 520 {rst_n mbist_mode}

    # Scan ports, timed outside shift too so that the chains get their hold
    # repair in the flow
    input_budget 880 scan_in
    output_budget 740 scan_out
}

# The flow leaves the static test controls free and gives them a third of the
# period.
if {$sdc_mode eq "flow"} {
    input_budget [expr {0.33 * $clk_period}] {test_mode scan_en}
}
