# STAGE RESULTS

proc stage_save {results_dir stage block_name} {
    set dir [file join $results_dir $stage]
    file mkdir $dir
    write_db $dir/$block_name.odb
    write_def $dir/$block_name.def
    return $dir
}

proc stage_utilization {block} {
    lassign [design_cell_area $block] cells macros
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    expr {100.0 * ($cells + $macros) / ([$core dx] / double($dbu)) / ([$core dy] / double($dbu))}
}

proc stage_write_feed_points {path feed_points} {
    set channel [open $path w]
    puts $channel "\[power\]"
    foreach {net points} $feed_points {
        puts $channel "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    }
    close $channel
}
