set block_dir [file normalize [file dirname [info script]]]
foreach library [lsort [glob $block_dir/../lib/*.tcl]] { source $library }
set settings_only 1
source $block_dir/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def [setting_from_env PICTURE_DEF $results_dir/place/$block_name.def]

# VIEW
# Cells show by their Metal1 and Metal2, and the supply grid is left out.
set options {}
foreach layer {Metal3 Metal4 Via1 Via2 Via3 Via4 TopVia1 TopVia2 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {{Heat Maps/Placement Density} true}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [setting_from_env PICTURE_WIDTH 800]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width $width {*}$options [setting_from_env PICTURE_FILE $project_dir/doc/layout.png]

# SPARE CELLS
# The image holds the die alone, so each spare cluster's box is drawn at the image's scale.
set scale [expr {double($width) / [$die xMax]}]
set height [expr {round([$die yMax] * $scale)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] x1 y1 x2 y2
        dict set boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channel [open [setting_from_env PICTURE_MARKS $results_dir/place/spares.draw] w]
dict for {cluster box} $boxes {
    lassign $box x1 y1 x2 y2
    puts $channel [format "rectangle %d,%d %d,%d" [expr {round($x1 * $scale) - 2}] [expr {$height - round($y2 * $scale) - 2}] \
                       [expr {round($x2 * $scale) + 2}] [expr {$height - round($y1 * $scale) + 2}]]
}
close $channel
