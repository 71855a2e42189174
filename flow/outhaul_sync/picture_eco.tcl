set block_dir [file normalize [file dirname [info script]]]
foreach library [lsort [glob $block_dir/../lib/*.tcl]] { source $library }
set settings_only 1
source $block_dir/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def [setting_from_env PICTURE_DEF {}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix [setting_from_env PICTURE_NETS eco1]

# CHANGED NETS AND THEIR CELLS
# The image shows the cells alone around every net of the change. Each changed net is
# drawn over it as lines from its driver to its loads, and each spare in use as a box,
# from the list that the script writes.
set pins {}
foreach net [$block getNets] {
    if {![string match ${prefix}_* [$net getName]]} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $centre } else { lappend loads $centre }
        lappend pins $centre
    }
    if {$driver ne ""} { dict set flights [$net getName] [list $driver $loads] }
}
if {![llength $pins]} { error "picture_eco: no net named ${prefix}_*" }
set x1 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
set x2 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 0 }]]
set y1 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
set y2 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]]
set margin [expr {40 * $dbu}]
set x1 [expr {$x1 - $margin}]
set y1 [expr {$y1 - $margin}]
set x2 [expr {$x2 + $margin}]
set y2 [expr {$y2 + $margin}]
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopVia2 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
set width [setting_from_env PICTURE_WIDTH 1000]
save_image -area [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]] \
    -width $width {*}$options [setting_from_env PICTURE_FILE eco.png]

# MARKS
set scale [expr {double($width) / ($x2 - $x1)}]
set height [expr {round(($y2 - $y1) * $scale)}]
proc picture_point {point} {
    upvar scale scale height height x1 x1 y1 y1
    format "%d,%d" [expr {round(([lindex $point 0] - $x1) * $scale)}] [expr {$height - round(([lindex $point 1] - $y1) * $scale)}]
}
set channel [open [setting_from_env PICTURE_MARKS eco.draw] w]
dict for {name flight} $flights {
    lassign $flight driver loads
    foreach load $loads { puts $channel "line [picture_point $driver] [picture_point $load]" }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${prefix}_* [$net getName]]} { set used 1 }
    }
    if {!$used} continue
    set box [$inst getBBox]
    puts $channel "rectangle [picture_point [list [expr {[$box xMin] - $dbu}] [expr {[$box yMax] + $dbu}]]] [picture_point [list [expr {[$box xMax] + $dbu}] [expr {[$box yMin] - $dbu}]]]"
}
close $channel
