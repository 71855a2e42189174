proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set block_name [setting BLOCK {}]
if {$block_name eq ""} { error "views: set BLOCK to the block's name" }
set build_dir $project_dir/build
set tech_dir [setting TECH_DIR $build_dir/tech]
set results_dir [setting RESULTS_DIR $build_dir/$block_name]
set views_dir [setting VIEWS_DIR $build_dir/views]
set view [setting VIEW abstract]
source $tech_dir/tech.tcl
set_thread_count [setting THREADS 4]

# ABSTRACT
if {$view eq "abstract"} {
    read_db $results_dir/finish/$block_name.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$block_name.lef
    exit 0
}

# TIMING MODEL
# One corner a session: with several loaded, every model takes the slow corner's
# clock-to-output. The SDC comes without set_driving_cell, which write_timing_model
# would count into every arc. The SPEF is OpenROAD's extraction of the routed DEF
# (flow/stages/views_extract.tcl), scaled to the corner as the stages read it.
source $flow_dir/lib/stage.tcl
set corner ""
foreach key $corners {
    if {$corner_name($key) eq $view} { set corner $key }
}
if {$corner eq ""} { error "views: no corner $view in $tech_dir/tech.tcl" }
set sdc_file [setting VIEW_SDC {}]
set spef_file [setting VIEW_SPEF {}]
foreach path [list $sdc_file $spef_file] {
    if {![file readable $path]} { error "views: $path is missing" }
}
define_corners $corner
read_liberty -corner $corner $stdcell_lib($corner)
foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
read_db $results_dir/finish/$block_name.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
stage_read_extraction $spef_file [list $corner]
report_checks -path_delay min_max -format end
write_timing_model -library_name ${block_name}_$view -cell_name $block_name $views_dir/${block_name}_$view.lib
