set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob $flow_dir/lib/*.tcl $flow_dir/lib/eco/*.tcl]] { source $library }
set block_dir $flow_dir/$::env(BLOCK)
set from_stage finish
set ::clock_tree_built 1

source $block_dir/setup.tcl
set_propagated_clock [all_clocks]
set eco_name [setting_from_env ECO {}]
if {$eco_name eq ""} { error "metal_eco: set ECO to the change's name" }
set eco_dir [setting_from_env ECO_RESULTS_DIR $build_dir/${block_name}_$eco_name]
set stage_dir [file join $eco_dir finish]
file mkdir $stage_dir

# BASE TIMING
stage_read_extraction $results_dir/finish/$block_name.spef {slow fast}
timing_summary base {slow fast}

# CHANGE
source $block_dir/spares.tcl
source $block_dir/$eco_name.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
spare_keep $block 0
global_route -start_incremental
set touched [spare_eco_apply $block $eco_gates $eco_rewires $spare_functions $spare_fixed_pins $spare_tie_fanout $eco_name]
spare_keep $block 1
puts "metal_eco: [eco_destroy_wires $touched] of [llength $touched] touched nets unrouted: [lsort [lmap net $touched { $net getName }]]"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
detailed_route -output_drc $stage_dir/drc_eco.rpt -verbose 1
check_placement -verbose
global_connect
stage_save $eco_dir finish $block_name
source $block_dir/finish.tcl

# REPORTS
timing_summary $eco_name {slow fast}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SLACK OF THE CHANGE
# The worst setup and hold slack over the corners through the driver of each net that
# the change made.
foreach net [lsort [lmap net [$block getNets] { if {![string match ${eco_name}_* [$net getName]]} continue; $net getName }]] {
    foreach iterm [[$block findNet $net] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        puts [format "metal_eco: %-28s setup %7.3f ns  hold %7.3f ns" $net \
                  [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
