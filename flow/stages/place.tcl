set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] { source $library }
set block_dir $flow_dir/$::env(BLOCK)
set from_stage floorplan

source $block_dir/setup.tcl
source $block_dir/place.tcl

set stage_dir [stage_save $results_dir place $block_name]

# REPORTS
estimate_parasitics -placement
puts [format "place: utilization %.2f%%" [stage_utilization $block]]
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 5 -format end
check_power_grid -net $supply_net
check_power_grid -net $ground_net
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
