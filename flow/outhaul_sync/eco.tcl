# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/${block_name}_routed.spef
foreach corner {slow fast} { read_spef -corner $corner $stage_dir/${block_name}_routed.spef }
set missed 0
dict for {corner slacks} [timing_summary eco {slow fast}] {
    lassign $slacks setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < 0 || $hold_wns < 0} { set missed 1 }
}

# REPAIR
# Only a routed block that misses timing is changed. Fillers come out so that new cells
# find room, and the nets of every new, resized or moved cell are routed again.
if {$missed} {
    set snapshot [eco_snapshot $block]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin(route)
    repair_timing -hold -setup_margin $setup_margin(route) -hold_margin $hold_margin(route)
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
