set project_dir [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set layout_db [setting LAYOUT_DB $project_dir/build/outhaul_sync/finish/outhaul_sync.odb]
set rc_file [setting RC_FILE $project_dir/build/tech/rc.tcl]
set spef_file [setting SPEF_FILE $project_dir/build/outhaul_sync/finish/outhaul_sync.spef]
set report_file [setting REPORT_FILE $project_dir/build/checks/correlation/layers.rpt]
set min_length [setting MIN_LENGTH_UM 100.0]
set tolerance [setting TOLERANCE_PCT 5.0]
set single_share [setting SINGLE_LAYER_SHARE 0.9]          ;# of a net's wire, for the single-layer figure

foreach path [list $layout_db $rc_file $spef_file] {
    if {![file readable $path]} {
        puts "FAIL layers: $path is missing"
        exit 1
    }
}

# FLOW VALUES
# set_layer_rc takes kilohms and picofarads per micron, and kilohms per cut.
set flow_r {}
set flow_c {}
set channel [open $rc_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        dict set flow_r $layer [expr {$r * 1000.0}]
        dict set flow_c $layer [expr {$c * 1000.0}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut r]} {
        dict set flow_r $cut [expr {$r * 1000.0}]
    }
}
close $channel
if {![dict size $flow_c]} {
    puts "FAIL layers: no set_layer_rc lines in $rc_file"
    exit 1
}

# EXTRACTED TOTALS
# Each net's total capacitance, couplings included, in fF, and the sum of its resistors in ohms.
proc read_spef_totals {path} {
    set channel [open $path]
    fconfigure $channel -buffersize 1000000
    set names {}
    set totals {}
    set c_scale 1.0
    set net ""
    set in_res 0
    set resistance 0.0
    while {[gets $channel line] >= 0} {
        set first [string index $line 0]
        if {$first eq "*"} {
            set second [string index $line 1]
            if {[string is digit $second]} {
                if {$net eq ""} { dict set names [lindex $line 0] [string map {\\ {}} [lindex $line 1]] }
            } elseif {[string match {\*D_NET *} $line]} {
                set key [lindex $line 1]
                set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
                set capacitance [expr {[lindex $line 2] * $c_scale}]
                set resistance 0.0
            } elseif {$line eq "*RES"} {
                set in_res 1
            } elseif {$line eq "*END"} {
                dict set totals $net [list $capacitance $resistance]
                set in_res 0
            } elseif {[string match {\*C_UNIT *} $line]} {
                set unit [string toupper [lindex $line 2]]
                if {$unit ni {PF FF}} { error "$path: capacitance in $unit, not PF or FF" }
                set c_scale [expr {[lindex $line 1] * ($unit eq "PF" ? 1000.0 : 1.0)}]
            } elseif {[string match {\*R_UNIT *} $line]} {
                set unit [string toupper [lindex $line 2]]
                if {$unit ne "OHM"} { error "$path: resistance in $unit, not OHM" }
            }
        } elseif {$in_res && $line ne ""} {
            set resistance [expr {$resistance + [lindex $line 3] * 1.0}]
        }
    }
    close $channel
    return $totals
}
set extracted [read_spef_totals $spef_file]
puts "layers: [dict size $extracted] nets in $spef_file"

# ROUTED LENGTHS
read_db $layout_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut_above {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getUpperLayer] ne "NULL"} {
        dict set cut_above [$layer getName] [[$layer getUpperLayer] getName]
    }
}

proc add {name key value} {
    upvar 1 $name table
    if {[dict exists $table $key]} { set value [expr {[dict get $table $key] + $value}] }
    dict set table $key $value
}

set metals {}
set cuts {}
set rows {}
set unextracted 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths {}
    set vias {}
    set total 0.0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set bottom [[$via getBottomLayer] getName]
            dict incr vias [dict get $cut_above $bottom]
        } else {
            set length [expr {double([$shape getLength]) / $dbu}]
            add lengths [[$shape getTechLayer] getName] $length
            set total [expr {$total + $length}]
        }
    }
    if {$total < $min_length} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $extracted $name]} {
        incr unextracted
        continue
    }
    foreach layer [dict keys $lengths] { if {$layer ni $metals} { lappend metals $layer } }
    foreach cut [dict keys $vias] { if {$cut ni $cuts} { lappend cuts $cut } }
    lappend rows [list $lengths $vias {*}[dict get $extracted $name]]
}
set metals [lsort $metals]
set cuts [lsort $cuts]
puts "layers: [llength $rows] signal nets of $min_length um or more, and $unextracted more without parasitics"
if {[llength $rows] < 100 || $unextracted > 0} {
    puts "FAIL layers: [llength $rows] nets to fit, $unextracted long nets without parasitics"
    exit 1
}

# FIT
# Least squares over the nets: capacitance against the length on each layer, and
# resistance against the lengths and the vias of each cut layer.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} { error "the fit is singular at column $column" }
        if {$pivot != $column} {
            set swap [lindex $matrix $pivot]
            lset matrix $pivot [lindex $matrix $column]
            lset matrix $column $swap
            set swap [lindex $vector $pivot]
            lset vector $pivot [lindex $vector $column]
            lset vector $column $swap
        }
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set index $column} {$index < $size} {incr index} {
                lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set result [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set sum [lindex $vector $row]
        for {set index [expr {$row + 1}]} {$index < $size} {incr index} {
            set sum [expr {$sum - [lindex $matrix $row $index] * [lindex $result $index]}]
        }
        lset result $row [expr {$sum / [lindex $matrix $row $row]}]
    }
    return $result
}

proc fit {rows columns target} {
    set size [llength $columns]
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    foreach row $rows {
        lassign $row lengths vias capacitance resistance
        set values {}
        foreach column $columns {
            set value 0.0
            if {[dict exists $lengths $column]} { set value [dict get $lengths $column] }
            if {[dict exists $vias $column]} { set value [dict get $vias $column] }
            lappend values $value
        }
        set y [expr {$target eq "c" ? $capacitance : $resistance}]
        for {set i 0} {$i < $size} {incr i} {
            set vi [lindex $values $i]
            if {$vi == 0.0} continue
            lset vector $i [expr {[lindex $vector $i] + $vi * $y}]
            for {set j 0} {$j < $size} {incr j} {
                lset matrix $i $j [expr {[lindex $matrix $i $j] + $vi * [lindex $values $j]}]
            }
        }
    }
    set result {}
    foreach column $columns value [solve $matrix $vector] { dict set result $column $value }
    return $result
}

set fitted_c [fit $rows $metals c]
set fitted_r [fit $rows [concat $metals $cuts] r]

# SAMPLE TOTALS
set sample_length {}
set sample_vias {}
set estimated_c 0.0
set estimated_r 0.0
set extracted_c 0.0
set extracted_r 0.0
foreach row $rows {
    lassign $row lengths vias capacitance resistance
    dict for {layer length} $lengths {
        add sample_length $layer $length
        set estimated_c [expr {$estimated_c + $length * [dict get $flow_c $layer]}]
        set estimated_r [expr {$estimated_r + $length * [dict get $flow_r $layer]}]
    }
    dict for {cut count} $vias {
        dict incr sample_vias $cut $count
        set estimated_r [expr {$estimated_r + $count * [dict get $flow_r $cut]}]
    }
    set extracted_c [expr {$extracted_c + $capacitance}]
    set extracted_r [expr {$extracted_r + $resistance}]
}

# SINGLE-LAYER NETS
# A cross-check on the fit: capacitance per micron of the nets that run almost wholly on one layer.
set single_length {}
set single_c {}
set single_nets {}
foreach row $rows {
    lassign $row lengths vias capacitance resistance
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    dict for {layer length} $lengths {
        if {$length >= $single_share * $total} {
            add single_length $layer $total
            add single_c $layer $capacitance
            dict incr single_nets $layer
        }
    }
}

# REPORT
# A figure misses when the flow's value lies more than the tolerance from the fitted one.
# The single-layer figure is printed beside it and judged by no rule.
set lines {}
set misses 0
lappend lines "layer correlation: $layout_db against $spef_file"
lappend lines "[llength $rows] signal nets of $min_length um or more, tolerance $tolerance%, single-layer nets with [expr {round(100 * $single_share)}]% of their wire on the layer"
lappend lines ""
lappend lines [format "%-8s %8s %11s %10s %8s %10s %9s %8s %6s %9s %8s" layer wire_mm flow_ohm_um fit_ohm_um r_diff \
                   flow_fF_um fit_fF_um c_diff single single_fF c_diff]
proc verdict {flow fitted tolerance} {
    set difference [expr {100.0 * ($flow - $fitted) / $fitted}]
    list $difference [expr {abs($difference) <= $tolerance ? "" : "MISS"}]
}
foreach layer $metals {
    lassign [verdict [dict get $flow_r $layer] [dict get $fitted_r $layer] $tolerance] r_difference r_verdict
    lassign [verdict [dict get $flow_c $layer] [dict get $fitted_c $layer] $tolerance] c_difference c_verdict
    if {[dict exists $single_nets $layer] && [dict get $single_nets $layer] >= 10} {
        set single_value [expr {[dict get $single_c $layer] / [dict get $single_length $layer]}]
        set single_difference [lindex [verdict [dict get $flow_c $layer] $single_value $tolerance] 0]
        set single_text [format "%6d %9.4f %+7.1f%%" [dict get $single_nets $layer] $single_value $single_difference]
    } else {
        set single_text [format "%6d %9s %8s" [expr {[dict exists $single_nets $layer] ? [dict get $single_nets $layer] : 0}] - -]
    }
    set layer_verdict [string trim "[expr {$r_verdict ne "" ? "R" : ""}] [expr {$c_verdict ne "" ? "C" : ""}]"]
    if {$layer_verdict ne ""} { set layer_verdict "MISS $layer_verdict" }
    lappend lines [format "%-8s %8.1f %11.4f %10.4f %+7.1f%% %10.4f %9.4f %+7.1f%% %s %s" $layer \
                       [expr {[dict get $sample_length $layer] / 1000.0}] \
                       [dict get $flow_r $layer] [dict get $fitted_r $layer] $r_difference \
                       [dict get $flow_c $layer] [dict get $fitted_c $layer] $c_difference $single_text $layer_verdict]
    foreach item [list $r_verdict $c_verdict] { if {$item ne ""} { incr misses } }
}
lappend lines ""
lappend lines [format "%-8s %8s %11s %10s %8s" cut vias flow_ohm fit_ohm r_diff]
foreach cut $cuts {
    lassign [verdict [dict get $flow_r $cut] [dict get $fitted_r $cut] $tolerance] r_difference r_verdict
    lappend lines [format "%-8s %8d %11.2f %10.2f %+7.1f%% %s" $cut [dict get $sample_vias $cut] \
                       [dict get $flow_r $cut] [dict get $fitted_r $cut] $r_difference $r_verdict]
    if {$r_verdict ne ""} { incr misses }
}
lappend lines ""
lappend lines [format "sample: flow estimate %.1f pF against %.1f pF extracted (%+.1f%%), %.1f kohm against %.1f kohm (%+.1f%%)" \
                   [expr {$estimated_c / 1000.0}] [expr {$extracted_c / 1000.0}] \
                   [expr {100.0 * ($estimated_c - $extracted_c) / $extracted_c}] \
                   [expr {$estimated_r / 1000.0}] [expr {$extracted_r / 1000.0}] \
                   [expr {100.0 * ($estimated_r - $extracted_r) / $extracted_r}]]
lappend lines [expr {$misses ? "FAIL layers: $misses figures miss by more than $tolerance%" : "PASS layers: every figure within $tolerance%"}]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$misses ? 1 : 0}]
