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

# EXTRACTION
# Each corner reads the SPEF with its capacitance unit scaled, as sign-off reads its
# extraction. The scaled copy is removed once it is read.
proc stage_read_extraction {spef_file corners} {
    foreach corner $corners {
        set scaled [file rootname $spef_file]_$corner.spef
        set input [open $spef_file r]
        set output [open $scaled w]
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $output "*C_UNIT [expr {$value * $::extraction_scale($corner)}] $unit"
                break
            }
            puts $output $line
        }
        if {[eof $input]} { error "stage: no C_UNIT line in $spef_file" }
        fcopy $input $output
        close $input
        close $output
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}
