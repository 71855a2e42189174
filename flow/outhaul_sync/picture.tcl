set block_dir [file normalize [file dirname [info script]]]
foreach library [lsort [glob $block_dir/../lib/*.tcl]] { source $library }
set settings_only 1
source $block_dir/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def [setting_from_env PICTURE_DEF $results_dir/place/$block_name.def]

# VIEW
# Cells show by their Metal1 and Metal2, the supply grid is left out and the spare
# cells are highlighted.
set options {}
foreach layer {Metal3 Metal4 Via1 Via2 Via3 Via4 TopVia1 TopVia2 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {{Heat Maps/Placement Density} true}
select -type Inst -name spare_* -highlight 0
save_image -width [setting_from_env PICTURE_WIDTH 800] {*}$options \
    [setting_from_env PICTURE_FILE $project_dir/doc/layout.png]
