# SETTINGS
set congestion_iterations 50
set antenna_ratio_margin 20                     ;# percent below the LEF's antenna ratios
set detour_ratio 2.5                            ;# routed length over the pins' half-perimeter
set detour_min_span 50.0                        ;# um

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $stage_dir/congestion.rpt -verbose
write_db $stage_dir/${block_name}_groute.odb

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
timing_summary groute {slow fast}
global_route -start_incremental
repair_design -slew_margin $slew_margin(groute) -cap_margin $cap_margin(groute)
repair_timing -setup -setup_margin $setup_margin(groute)
timing_tighten_input_hold $input_hold_tightening
repair_timing -hold -setup_margin $setup_margin(groute) -hold_margin $hold_margin(groute)
timing_repair_shift_hold $sdc_file $sdc_shift_file {slow fast} $setup_margin(groute) $hold_margin(groute)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
timing_summary groute {slow fast}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# DETOURS
# Detailed routing takes a few short nets far round a crowded spot. Each is routed again
# on its own once every other net is in place, where it finds a short way.
set detoured [route_detoured_nets $block $detour_ratio $detour_min_span]
if {[llength $detoured]} {
    global_route -start_incremental
    eco_destroy_wires $detoured
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc_detours.rpt -verbose 1
}
puts "route: [llength $detoured] detoured nets routed again, [llength [route_detoured_nets $block $detour_ratio $detour_min_span]] left"

# FILL
# Fill cells only: the decap cells break the Metal1 spacing rule M1.b.
filler_placement $filler_cells
check_placement -verbose
global_connect
