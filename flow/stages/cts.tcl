set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] { source $library }
set block_dir $flow_dir/$::env(BLOCK)
set from_stage place

source $block_dir/setup.tcl
source $block_dir/clock.tcl

set stage_dir [stage_save $results_dir cts $block_name]

# REPORTS
estimate_parasitics -placement
puts [format "cts: utilization %.2f%%" [stage_utilization $block]]
timing_summary cts {slow fast}
timing_clock_report cts $block $report_clocks {slow fast} [concat $macros $clock_gate_cell] $macro_clock_pin
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -to [timing_macro_inputs $block] -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
