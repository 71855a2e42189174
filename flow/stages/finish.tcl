set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] { source $library }
set block_dir $flow_dir/$::env(BLOCK)
set from_stage route
set ::clock_tree_built 1

source $block_dir/setup.tcl
set_propagated_clock [all_clocks]
set stage_dir [file join $results_dir finish]
file mkdir $stage_dir
source $block_dir/eco.tcl
stage_save $results_dir finish $block_name
source $block_dir/finish.tcl

# REPORTS
puts [format "finish: utilization %.2f%%" [stage_utilization $block]]
timing_summary finish {slow fast}
timing_clock_report finish $block $report_clocks {slow fast} [concat $macros $clock_gate_cell] $macro_clock_pin
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -to [timing_macro_inputs $block] -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $stage_dir/antenna.rpt
