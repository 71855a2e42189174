# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/${block_name}_routed.spef
stage_read_extraction $stage_dir/${block_name}_routed.spef {slow fast}
array set missed {setup 0 hold 0 limits 0 shift 0}
dict for {corner slacks} [timing_summary eco {slow fast}] {
    lassign $slacks setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < 0} { set missed(setup) 1 }
    if {$hold_wns < 0} { set missed(hold) 1 }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
if {[string match *VIOLATED* $limits]} {
    puts $limits
    set missed(limits) 1
}
timing_read_mode $sdc_shift_file
dict for {corner slacks} [timing_summary eco_shift {slow fast}] {
    if {[lindex $slacks 2] < 0} { set missed(shift) 1 }
}
timing_read_mode $sdc_file

# REPAIR
# Only a routed block that misses timing in either mode, or a slew or load limit, is
# changed, and only the repair of what it misses runs. A hold repair to its margin after
# a lone slew miss had shrunk port buffers and spent a nanosecond of setup that the
# earlier stages had counted on. Fillers come out so that new cells find room, and the
# nets of every new, resized or moved cell are routed again.
if {$missed(setup) || $missed(hold) || $missed(limits) || $missed(shift)} {
    puts "eco: repairing [lmap kind {setup hold limits shift} { if {!$missed($kind)} continue; set kind }]"
    set snapshot [eco_snapshot $block]
    remove_fillers
    global_route -start_incremental
    if {$missed(limits)} {
        repair_design -slew_margin $slew_margin(route) -cap_margin $cap_margin(route)
    }
    if {$missed(setup)} {
        repair_timing -setup -setup_margin $setup_margin(route)
    }
    if {$missed(hold)} {
        repair_timing -hold -setup_margin $setup_margin(route) -hold_margin $hold_margin(route)
    }
    if {$missed(shift)} {
        timing_repair_shift_hold $sdc_file $sdc_shift_file {slow fast} $setup_margin(route) $hold_margin(route)
    }
    detailed_placement
    check_placement -verbose
    global_connect
    set touched [eco_touched_nets $block $snapshot]
    puts "eco: [eco_destroy_wires $touched] of [llength $touched] touched nets unrouted"
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
    detailed_route -output_drc $stage_dir/drc_eco.rpt -verbose 1
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
} else {
    puts "eco: timing met on extracted parasitics, nothing repaired"
}
