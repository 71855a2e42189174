set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] { source $library }
set block_dir $flow_dir/$::env(BLOCK)

source $block_dir/setup.tcl
source $block_dir/floorplan.tcl
source $block_dir/pdn.tcl

set stage_dir [stage_save $results_dir floorplan $block_name]
stage_write_feed_points $stage_dir/feed_points.toml $feed_points
puts [format "floorplan: done, utilization %.2f%%" [stage_utilization $block]]
