# SPARE CELLS
# Clusters of unused cells on a square grid over the rows, so that a later change can be
# made in metal only. Each cluster fills a few abutting rows from the left, brings its own
# tie cells and is fixed in place.

# Keeps the spares out of the repairs, or frees them for a step that must rewire them,
# such as scan stitching or the clock tree, which cannot connect a kept cell's pins.
proc spare_keep {block keep} {
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setDoNotTouch $keep
        incr count
    }
    return $count
}

# Rows by their lower edge in DBU, each with its left edge, right edge and orientation.
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

# The orientation of the row that holds the stretch from x1 to x2 at y, or "" if none does.
proc spare_row_orient {rows y x1 x2} {
    if {![dict exists $rows $y]} { return "" }
    foreach stretch [dict get $rows $y] {
        lassign $stretch left right orient
        if {$left <= $x1 && $x2 <= $right} { return $orient }
    }
    return ""
}

proc spare_box_free {obstacles box} {
    lassign $box x1 y1 x2 y2
    foreach other $obstacles {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 < $x2 && $x1 < $ox2 && $oy1 < $y2 && $y1 < $oy2} { return 0 }
    }
    return 1
}

# Cells of one cluster in placement order: the mix, then its tie cells. Inputs named in
# pin_nets take a port's net or a tie cell ("high" or "low"); every other input is tied low.
# A tie cell drives at most fanout inputs.
proc spare_cluster_cells {mix pin_nets tie_high tie_low fanout} {
    set db [ord::get_db]
    set cells {}
    set low 0
    set high 0
    foreach {master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare: no master $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master $master_name]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                set tie low
                if {[dict exists $pin_nets [$mterm getName]]} { set tie [dict get $pin_nets [$mterm getName]] }
                if {$tie eq "low"} { incr low } elseif {$tie eq "high"} { incr high }
            }
        }
    }
    for {set index 0} {$index < ($low + $fanout - 1) / $fanout} {incr index} {
        lappend cells [list [$db findMaster [lindex $tie_low 0]] tie_low]
    }
    for {set index 0} {$index < ($high + $fanout - 1) / $fanout} {incr index} {
        lappend cells [list [$db findMaster [lindex $tie_high 0]] tie_high]
    }
    return $cells
}

# Lays the cells into row_count rows from (x, y), each row at most width DBU. Returns the
# lower-left corner and orientation of each cell, or {} where the rows have no room.
proc spare_fit {obstacles rows cells x y row_count width} {
    set height [[lindex [lindex $cells 0] 0] getHeight]
    set places {}
    set row 0
    set cursor $x
    foreach cell $cells {
        set master [lindex $cell 0]
        if {$cursor + [$master getWidth] > $x + $width && $cursor > $x} {
            incr row
            set cursor $x
        }
        if {$row >= $row_count} { return {} }
        set row_y [expr {$y + $row * $height}]
        set orient [spare_row_orient $rows $row_y $cursor [expr {$cursor + [$master getWidth]}]]
        if {$orient eq ""} { return {} }
        lappend places [list $cursor $row_y $orient]
        incr cursor [$master getWidth]
    }
    set box [list $x $y [expr {$x + $width}] [expr {$y + ($row + 1) * $height}]]
    if {![spare_box_free $obstacles $box]} { return {} }
    return $places
}

# The net of the cluster's tie cell of one kind that still has room for a load.
proc spare_tie_net {block cluster kind ties pin fanout} {
    upvar $ties state
    if {![dict exists $state $kind] || [dict get $state $kind loads] >= $fanout} {
        set index [expr {[dict exists $state $kind] ? [dict get $state $kind count] : 0}]
        set cell [lindex [dict get $state ${kind}_cells] $index]
        set net [odb::dbNet_create $block "spare_${cluster}_${kind}_net_$index"]
        [$cell findITerm $pin] connect $net
        dict set state $kind [dict create net $net loads 0 count [expr {$index + 1}]]
    }
    dict set state $kind loads [expr {[dict get $state $kind loads] + 1}]
    return [dict get $state $kind net]
}

# Places one cluster at each grid point that has room within a pitch's search, and
# returns the cluster count, the cell count, their area in um2 and the points left empty.
proc spare_insert {block mix pin_nets tie_high tie_low fanout pitch row_count cluster_width} {
    set dbu [$block getDbUnitsPerMicron]
    set rows [spare_rows $block]
    set row_height [[lindex [lindex [spare_cluster_cells $mix $pin_nets $tie_high $tie_low $fanout] 0] 0] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set pitch_dbu [expr {round($pitch * $dbu)}]
    set width [expr {round($cluster_width * $dbu)}]
    set core [$block getCoreArea]
    set obstacles {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clusters 0
    set cells 0
    set area 0.0
    set empty 0
    for {set grid_y [expr {[$core yMin] + $pitch_dbu / 2}]} {$grid_y < [$core yMax]} {incr grid_y $pitch_dbu} {
        for {set grid_x [expr {[$core xMin] + $pitch_dbu / 2}]} {$grid_x < [$core xMax]} {incr grid_x $pitch_dbu} {
            set cell_list [spare_cluster_cells $mix $pin_nets $tie_high $tie_low $fanout]

            # Nearest free spot first, in steps of a cluster across and two rows up or down
            set found {}
            set reach [expr {$pitch_dbu / 2}]
            set candidates {}
            for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy [expr {2 * $row_height}]} {
                for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx [expr {$width / 2}]} {
                    lappend candidates [list [expr {abs($dx) + abs($dy)}] $dx $dy]
                }
            }
            foreach candidate [lsort -integer -index 0 $candidates] {
                lassign $candidate distance dx dy
                set x [expr {[$core xMin] + (($grid_x + $dx - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
                set y [expr {[$core yMin] + (($grid_y + $dy - [$core yMin]) / $row_height) * $row_height}]
                set found [spare_fit $obstacles $rows $cell_list $x $y $row_count $width]
                if {[llength $found]} break
            }
            if {![llength $found]} { incr empty; continue }

            # Cells, then their ties
            set ties {}
            set made {}
            set counter {}
            foreach cell $cell_list place $found {
                lassign $cell master kind
                lassign $place x y orient
                dict incr counter $kind
                set name "spare_${clusters}_${kind}_[expr {[dict get $counter $kind] - 1}]"
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                if {$kind in {tie_low tie_high}} {
                    dict lappend ties [expr {$kind eq "tie_low" ? "low" : "high"}]_cells $inst
                } else {
                    lappend made $inst
                }
                set box [$inst getBBox]
                lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                incr cells
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
            foreach inst $made {
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                    set tie low
                    if {[dict exists $pin_nets [$mterm getName]]} { set tie [dict get $pin_nets [$mterm getName]] }
                    if {$tie eq "low"} {
                        $iterm connect [spare_tie_net $block $clusters low ties [lindex $tie_low 1] $fanout]
                    } elseif {$tie eq "high"} {
                        $iterm connect [spare_tie_net $block $clusters high ties [lindex $tie_high 1] $fanout]
                    } else {
                        set bterm [$block findBTerm $tie]
                        if {$bterm eq "NULL"} { error "spare: no port $tie for pin [$mterm getName]" }
                        $iterm connect [$bterm getNet]
                    }
                }
            }
            incr clusters
        }
    }
    return [list $clusters $cells $area $empty]
}
