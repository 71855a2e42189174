# MACRO QUERIES

# Instances of one master inside one hierarchical instance, in natural name order. The
# instance may sit under generate blocks, and synthesis joins the levels with a dot or a slash.
proc macros_of {block master owner} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {$owner in [lrange [split $name ./] 0 end-1]} {
            lappend found [list $name $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

# Returns a dict of group name to instances, and fails on a count that differs or a macro in no group.
proc macro_groups_find {block groups} {
    set found {}
    set known {}
    foreach {group master owner count} $groups {
        set insts [macros_of $block $master $owner]
        if {[llength $insts] != $count} {
            error "expected $count $master in $owner ($group), found [llength $insts]"
        }
        dict set found $group $insts
        lappend known {*}$insts
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && $inst ni $known} {
            error "macro [$inst getName] is in no group"
        }
    }
    return $found
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# PLACEMENT
# Places a macro by its lower-left corner in microns and fixes it with its halo.
proc macro_place {inst x y orientation halo} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Channels between facing macros that are wider than both halos but too narrow for useful
# logic get a soft blockage, so that the placer leaves their mouths to the router.
proc macro_channel_blockages {block halo widest} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    set count 0
    foreach a $macros {
        set box_a [$a getBBox]
        foreach b $macros {
            if {$a eq $b} continue
            set box_b [$b getBBox]
            set blockage {}
            set gap_x [expr {[$box_b xMin] - [$box_a xMax]}]
            set gap_y [expr {[$box_b yMin] - [$box_a yMax]}]
            set low_y [expr {max([$box_a yMin], [$box_b yMin])}]
            set high_y [expr {min([$box_a yMax], [$box_b yMax])}]
            set low_x [expr {max([$box_a xMin], [$box_b xMin])}]
            set high_x [expr {min([$box_a xMax], [$box_b xMax])}]
            if {$gap_x > 2 * $halo * $dbu && $gap_x <= $widest * $dbu && $high_y > $low_y} {
                set blockage [list [$box_a xMax] $low_y [$box_b xMin] $high_y]
            } elseif {$gap_y > 2 * $halo * $dbu && $gap_y <= $widest * $dbu && $high_x > $low_x} {
                set blockage [list $low_x [$box_a yMax] $high_x [$box_b yMin]]
            }
            if {[llength $blockage]} {
                set soft [odb::dbBlockage_create $block {*}$blockage]
                $soft setSoft
                incr count
            }
        }
    }
    return $count
}

# A blockage that only global placement honours, given in microns.
proc soft_blockage {block box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    return $blockage
}

# PINS
proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# AREA
proc design_cell_area {block {swap {}}} {
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $swap [$master getName]]} {
            set master [$db findMaster [dict get $swap [$master getName]]]
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# REGIONS
# Makes an inclusive region of the given boxes in microns and puts every instance whose
# name matches the pattern into its group. The cells that synthesis left unnamed join
# the group when at least half of their neighbours on nets of up to eight pins are in it, over
# the given number of passes. Call it after the scan swap, which rebuilds every flop and
# so drops it from its group. Returns the cell count and area in um2.
proc region_hold {block name boxes pattern passes} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    set members {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { dict set members $inst 1 }
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || ![string match _* [$inst getName]]} continue
            set inside 0
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 8} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $members $neighbour]} { incr inside } else { incr outside }
                }
            }
            if {$inside > 0 && $inside >= $outside} { lappend joined $inst }
        }
        foreach inst $joined { dict set members $inst 1 }
    }
    set area 0.0
    foreach inst [dict keys $members] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [list [dict size $members] $area]
}

# Global placement does not hold a group to its region, and the legalizer cannot carry
# cells that lie far outside it. The group's cells are therefore mapped, keeping their
# order in x and y, from the box round them onto their region's first box.
proc region_spread {block} {
    set moved 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set target [lindex [$region getBoundaries] 0]
        set insts [$group getInsts]
        if {![llength $insts]} continue
        set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
        set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
        set x_low [tcl::mathfunc::min {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
        set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
        foreach inst $insts x $xs y $ys {
            set master [$inst getMaster]
            set width [expr {[$target xMax] - [$target xMin] - [$master getWidth]}]
            set height [expr {[$target yMax] - [$target yMin] - [$master getHeight]}]
            set new_x [expr {[$target xMin] + round(double($x - $x_low) / $x_span * $width)}]
            set new_y [expr {[$target yMin] + round(double($y - $y_low) / $y_span * $height)}]
            $inst setLocation $new_x $new_y
            incr moved
        }
    }
    return $moved
}
