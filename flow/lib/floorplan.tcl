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
