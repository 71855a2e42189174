set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] { source $library }
set block_dir $flow_dir/$::env(BLOCK)
set from_stage cts
set ::clock_tree_built 1

source $block_dir/setup.tcl
set_propagated_clock [all_clocks]
set stage_dir [file join $results_dir route]
file mkdir $stage_dir
source $block_dir/route.tcl

stage_save $results_dir route $block_name

# REPORTS
puts [format "route: utilization %.2f%%" [stage_utilization $block]]
check_antennas -report_file $stage_dir/antenna.rpt
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$block_name.spef
stage_read_extraction $stage_dir/$block_name.spef {slow fast}
timing_summary route {slow fast}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
