set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] { source $library }
set block_dir $flow_dir/$::env(BLOCK)

source $block_dir/setup.tcl
source $block_dir/floorplan.tcl

# SPARE CELLS
if {[info exists spare_mix]} {
    lassign [spare_insert $block $spare_mix $spare_pin_nets $tie_high $tie_low $spare_tie_fanout \
                 $spare_pitch $spare_rows $spare_cluster_width] clusters cells area empty
    lassign [design_cell_area $block] cell_area
    puts [format "floorplan: %d spare clusters of %d cells, %.0f um2 (%.2f%% of the cell area), %d grid points without room" \
              $clusters $cells $area [expr {100.0 * $area / $cell_area}] $empty]
}

source $block_dir/pdn.tcl

set stage_dir [stage_save $results_dir floorplan $block_name]
stage_write_feed_points $stage_dir/feed_points.toml $feed_points
puts [format "floorplan: done, utilization %.2f%%" [stage_utilization $block]]
