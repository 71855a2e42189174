set project_dir [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set layout_db [setting LAYOUT_DB {}]
set rc_file [setting RC_FILE {}]
set tech_file [setting TECH_FILE [file join [file dirname $rc_file] tech.tcl]]
set spef_file [setting SPEF_FILE {}]
set report_file [setting REPORT_FILE $project_dir/build/checks/correlation/layers.rpt]
set min_length [setting MIN_LENGTH_UM 100.0]
set tolerance [setting TOLERANCE_PCT 5.0]
set max_interval [setting MAX_INTERVAL_PCT 2.0]             ;# half-width of the 95% interval
set min_nets [setting MIN_LAYER_NETS 100]

proc fail {message} {
    puts "FAIL layers: $message"
    exit 1
}

foreach path [list $layout_db $rc_file $tech_file $spef_file] {
    if {![file readable $path]} { fail "$path is missing" }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# FLOW VALUES
# set_layer_rc takes kilohms and picofarads per micron, and kilohms per cut.
set flow_r {}
set flow_c {}
foreach line [split [read_text $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        dict set flow_r $layer [expr {$r * 1000.0}]
        dict set flow_c $layer [expr {$c * 1000.0}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut r]} {
        dict set flow_r $cut [expr {$r * 1000.0}]
    }
}
if {![dict size $flow_c]} { fail "no set_layer_rc lines in $rc_file" }

# EXTRACTION RULES
# Each side of a wire takes the rules' capacitance for the spacing to its nearest
# neighbour, from the table of a wire over the layer below, as the set-up does.
if {![regexp -line {^set rcx_rules (\S+)} [read_text $tech_file] -> rules_file]} { fail "no rcx_rules in $tech_file" }
if {![file readable $rules_file]} { fail "$rules_file is missing" }
set rules_text [read_text $rules_file]
set metals {Metal2 Metal3 Metal4 Metal5}

foreach layer $metals {
    set number [string index $layer end]
    set pattern "\nMetal $number OVER [expr {$number - 1}]\nDIST count (\\d+) width \\S+\n"
    if {![regexp -indices $pattern $rules_text match count_range]} { fail "no table $layer OVER [expr {$number - 1}] in $rules_file" }
    set count [string range $rules_text {*}$count_range]
    set rows [lrange [split [string range $rules_text [expr {[lindex $match 1] + 1}] end] \n] 0 $count-1]
    set table {}
    foreach row $rows {
        if {[llength $row] != 4} { fail "table $layer OVER [expr {$number - 1}] is cut short" }
        lassign $row spacing coupling fringe
        lappend table $spacing [expr {1000.0 * ($coupling + $fringe)}]
    }
    dict set side_table $layer $table
    dict set near_side $layer [lindex $table 1]
    dict set far_side $layer [lindex $table end]
    dict set reach $layer [lindex $table end-1]
}

# Side capacitance in fF/um at a spacing in um, linear between the rows.
proc side_capacitance {layer spacing} {
    set table [dict get $::side_table $layer]
    if {$spacing <= [lindex $table 0]} { return [lindex $table 1] }
    foreach {s0 c0} [lrange $table 0 end-2] {s1 c1} [lrange $table 2 end] {
        if {$spacing <= $s1} { return [expr {$c0 + ($c1 - $c0) * ($spacing - $s0) / ($s1 - $s0)}] }
    }
    return [lindex $table end]
}

# EXTRACTED TOTALS
# Each net's total capacitance, couplings included, in fF, and the sum of its resistors in ohms.
proc read_spef_totals {path} {
    set channel [open $path]
    fconfigure $channel -buffersize 1000000
    set names {}
    set totals {}
    set c_scale ""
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
                if {$c_scale eq ""} { error "$path: no C_UNIT line before the first net" }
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
                if {$unit ne "OHM" || [lindex $line 1] != 1} { error "$path: resistance in [lindex $line 1] $unit, not 1 OHM" }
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

# ROUTED WIRES
# Track keys are kept in doubled database units, so that every centre is an integer.
read_db $layout_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set cut_above {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getUpperLayer] ne "NULL"} {
        dict set cut_above [$layer getName] [[$layer getUpperLayer] getName]
    }
}
foreach layer $metals { dict set vertical $layer [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}] }

proc add {name key value} {
    upvar 1 $name table
    if {[dict exists $table $key]} { set value [expr {[dict get $table $key] + $value}] }
    dict set table $key $value
}

# Files a box on its track when it runs in the layer's direction, and returns its width,
# or 0 for a box across the direction.
proc file_box {layer x0 y0 x1 y1 owner} {
    upvar 1 tracks tracks
    if {[dict get $::vertical $layer]} {
        if {$y1 - $y0 < $x1 - $x0} { return 0 }
        set key [expr {$x0 + $x1}]
        set width [expr {$x1 - $x0}]
        lappend tracks($layer,$key) [list $y0 $y1 $width $owner]
    } else {
        if {$x1 - $x0 < $y1 - $y0} { return 0 }
        set key [expr {$y0 + $y1}]
        set width [expr {$y1 - $y0}]
        lappend tracks($layer,$key) [list $x0 $x1 $width $owner]
    }
    return [list $key $width]
}

set cuts {}
set rows {}
set samples {}
set unextracted 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set owner [$net getId]
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer in $metals} { file_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths {}
    set vias {}
    set segments {}
    set across {}
    set total 0.0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            dict incr vias [dict get $cut_above [[$via getBottomLayer] getName]]
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [expr {double([$shape getLength]) / $dbu}]
        add lengths $layer $length
        set total [expr {$total + $length}]
        if {$layer ni $metals} continue
        set filed [file_box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner]
        if {$filed eq "0"} {
            add across $layer $length
        } else {
            lappend segments [list $layer {*}$filed [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || $total < $min_length} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $extracted $name]} {
        incr unextracted
        continue
    }
    foreach layer [dict keys $lengths] {
        if {$layer ni $metals} { fail "net $name has wire on $layer, which the check does not measure" }
    }
    foreach cut [dict keys $vias] { if {$cut ni $cuts} { lappend cuts $cut } }
    lappend rows [list $lengths $vias {*}[dict get $extracted $name]]
    lappend samples [list $owner $segments $across]
}
set cuts [lsort $cuts]
puts "layers: [llength $rows] signal nets of $min_length um or more, and $unextracted more without parasitics"
if {[llength $rows] < $min_nets || $unextracted > 0} {
    fail "[llength $rows] nets to fit, $unextracted long nets without parasitics"
}

# TRACK INDEX
foreach layer $metals {
    set keys {}
    set widest 0
    foreach item [array names tracks $layer,*] {
        set key [lindex [split $item ,] 1]
        lappend keys $key
        set tracks($item) [lsort -integer -index 0 $tracks($item)]
        set longest 0
        foreach box $tracks($item) {
            lassign $box lo hi width
            if {$hi - $lo > $longest} { set longest [expr {$hi - $lo}] }
            if {$width > $widest} { set widest $width }
        }
        set longest_box($item) $longest
    }
    set track_keys($layer) [lsort -integer $keys]
    set widest_box($layer) $widest
}

# SIDE CAPACITANCE
# Each side of a sample segment is covered by the boxes on the tracks beside it, nearest
# first. What no box covers within the rules' reach takes the last row of the table.
proc segment_sides {layer key width lo hi owner} {
    global tracks longest_box track_keys widest_box dbu
    set keys $track_keys($layer)
    set reach [expr {2 * [dict get $::reach $layer] * $dbu}]
    set far [dict get $::far_side $layer]
    set capacitance 0.0
    set adjacent 0.0
    set position [lsearch -exact -sorted -integer $keys $key]
    foreach step {-1 1} {
        set free [list [list $lo $hi]]
        for {set index [expr {$position + $step}]} {$index >= 0 && $index < [llength $keys] && [llength $free]} {incr index $step} {
            set other [lindex $keys $index]
            set distance [expr {abs($other - $key) - $width}]
            if {$distance - $widest_box($layer) > $reach} break
            set boxes $tracks($layer,$other)
            set last [lsearch -sorted -integer -index 0 -bisect $boxes $hi]
            set first_lo [expr {$lo - $longest_box($layer,$other)}]
            for {set at $last} {$at >= 0} {incr at -1} {
                lassign [lindex $boxes $at] box_lo box_hi box_width box_owner
                if {$box_lo < $first_lo} break
                if {$box_owner == $owner || $box_hi <= $lo || $box_lo >= $hi} continue
                set spacing [expr {($distance - $box_width) / (2.0 * $dbu)}]
                if {2.0 * $spacing * $dbu > $reach} continue
                set side [side_capacitance $layer [expr {max($spacing, 0.0)}]]
                set still {}
                foreach span $free {
                    lassign $span free_lo free_hi
                    set over_lo [expr {max($free_lo, $box_lo)}]
                    set over_hi [expr {min($free_hi, $box_hi)}]
                    if {$over_lo >= $over_hi} {
                        lappend still $span
                        continue
                    }
                    set covered [expr {double($over_hi - $over_lo) / $dbu}]
                    set capacitance [expr {$capacitance + $covered * $side}]
                    if {$spacing < [lindex [dict get $::side_table $layer] 2]} { set adjacent [expr {$adjacent + $covered}] }
                    if {$free_lo < $over_lo} { lappend still [list $free_lo $over_lo] }
                    if {$over_hi < $free_hi} { lappend still [list $over_hi $free_hi] }
                }
                set free $still
            }
        }
        foreach span $free {
            set capacitance [expr {$capacitance + $far * double([lindex $span 1] - [lindex $span 0]) / $dbu}]
        }
    }
    list $capacitance $adjacent
}

set start [clock seconds]
set predictions {}
set side_length {}
set adjacent_length {}
foreach sample $samples {
    lassign $sample owner segments across
    set predicted {}
    foreach segment $segments {
        lassign $segment layer key width x0 y0 x1 y1
        if {[dict get $vertical $layer]} { set lo $y0; set hi $y1 } else { set lo $x0; set hi $x1 }
        lassign [segment_sides $layer $key $width $lo $hi $owner] capacitance adjacent
        add predicted $layer $capacitance
        add side_length $layer [expr {2.0 * ($hi - $lo) / $dbu}]
        add adjacent_length $layer $adjacent
    }
    dict for {layer length} $across {
        add predicted $layer [expr {2.0 * [dict get $far_side $layer] * $length}]
    }
    lappend predictions $predicted
}
puts "layers: side capacitance of [llength $samples] nets in [expr {[clock seconds] - $start}] s"

# WEIGHTED FIT
# Least squares with each net weighted by the inverse of its length, since the scatter
# of a net's capacitance grows with its length. Returns the values and their standard errors.
proc invert {matrix} {
    set size [llength $matrix]
    set augmented {}
    for {set row 0} {$row < $size} {incr row} {
        set unit [lrepeat $size 0.0]
        lset unit $row 1.0
        lappend augmented [concat [lindex $matrix $row] $unit]
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $augmented $row $column]) > abs([lindex $augmented $pivot $column])} { set pivot $row }
        }
        if {abs([lindex $augmented $pivot $column]) < 1e-12} { error "the fit is singular at column $column" }
        set swap [lindex $augmented $pivot]
        lset augmented $pivot [lindex $augmented $column]
        lset augmented $column $swap
        set scale [lindex $augmented $column $column]
        lset augmented $column [lmap value [lindex $augmented $column] { expr {$value / $scale} }]
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} continue
            set factor [lindex $augmented $row $column]
            if {$factor == 0.0} continue
            lset augmented $row [lmap value [lindex $augmented $row] pivot_value [lindex $augmented $column] {
                expr {$value - $factor * $pivot_value}
            }]
        }
    }
    lmap row $augmented { lrange $row $size end }
}

proc weighted_fit {inputs outputs weights} {
    set size [llength [lindex $inputs 0]]
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    foreach x $inputs y $outputs w $weights {
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0.0} continue
            lset vector $i [expr {[lindex $vector $i] + $w * $xi * $y}]
            for {set j 0} {$j < $size} {incr j} {
                lset matrix $i $j [expr {[lindex $matrix $i $j] + $w * $xi * [lindex $x $j]}]
            }
        }
    }
    set inverse [invert $matrix]
    set values [lmap row $inverse { tcl::mathop::+ {*}[lmap a $row b $vector { expr {$a * $b} }] }]
    set squares 0.0
    foreach x $inputs y $outputs w $weights {
        set residual [expr {$y - [tcl::mathop::+ {*}[lmap a $x b $values { expr {$a * $b} }]]}]
        set squares [expr {$squares + $w * $residual * $residual}]
    }
    set variance [expr {$squares / ([llength $outputs] - $size)}]
    set errors {}
    for {set i 0} {$i < $size} {incr i} { lappend errors [expr {sqrt($variance * [lindex $inverse $i $i])}] }
    list $values $errors
}

proc column {table key} { expr {[dict exists $table $key] ? [dict get $table $key] : 0.0} }

set c_inputs {}
set length_inputs {}
set r_inputs {}
set c_outputs {}
set r_outputs {}
set weights {}
set sample_length {}
set predicted_total {}
foreach row $rows predicted $predictions {
    lassign $row lengths vias capacitance resistance
    lappend c_inputs [lmap layer $metals { column $predicted $layer }]
    lappend length_inputs [lmap layer $metals { column $lengths $layer }]
    lappend r_inputs [concat [lmap layer $metals { column $lengths $layer }] [lmap cut $cuts { column $vias $cut }]]
    lappend c_outputs $capacitance
    lappend r_outputs $resistance
    lappend weights [expr {1.0 / [tcl::mathop::+ {*}[dict values $lengths]]}]
    dict for {layer length} $lengths { add sample_length $layer $length }
    dict for {layer value} $predicted { add predicted_total $layer $value }
}
foreach layer $metals {
    if {[column $sample_length $layer] == 0.0} { fail "no sample wire on $layer" }
}
lassign [weighted_fit $c_inputs $c_outputs $weights] c_factors c_errors
lassign [weighted_fit $length_inputs $c_outputs $weights] length_values
lassign [weighted_fit $r_inputs $r_outputs $weights] r_values r_errors

# A layer's measured capacitance is its rules value at the routed spacing, scaled by
# the layer's fitted factor. The factor holds what the rules table leaves out (wires
# crossing above and below, pins, vias), and the spacing holds the layout's crowding.
set measured_c {}
foreach layer $metals factor $c_factors error $c_errors {
    set rules_value [expr {[dict get $predicted_total $layer] / [dict get $sample_length $layer]}]
    set value [expr {$factor * $rules_value}]
    dict set measured_c $layer [list $value [expr {1.96 * $error * $rules_value}]]
    set near [dict get $near_side $layer]
    set far [dict get $far_side $layer]
    dict set crowding $layer [expr {($value / 2.0 - $far) / ($near - $far)}]
    dict set adjacent_share $layer [expr {[column $adjacent_length $layer] / [dict get $side_length $layer]}]
}
set measured_r {}
foreach item [concat $metals $cuts] value $r_values error $r_errors {
    dict set measured_r $item [list $value [expr {1.96 * $error}]]
}

# SAMPLE TOTALS
set sample_vias {}
set estimated_c 0.0
set estimated_r 0.0
set extracted_c 0.0
set extracted_r 0.0
foreach row $rows {
    lassign $row lengths vias capacitance resistance
    dict for {layer length} $lengths {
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

# REPORT
# A figure misses when the flow's value lies more than the tolerance from the measured
# one, and is undecided when its 95% interval is wider than the bound. The fit by length
# alone is printed for comparison and judged by no rule.
proc verdict {flow measured interval} {
    set difference [expr {100.0 * ($flow - $measured) / $measured}]
    set verdict ""
    if {abs($difference) > $::tolerance} {
        set verdict MISS
    } elseif {100.0 * $interval / $measured > $::max_interval} {
        set verdict UNDECIDED
    }
    list $difference $verdict
}

set lines {}
set misses 0
lappend lines "layer correlation: $layout_db against $spef_file"
lappend lines "[llength $rows] signal nets of $min_length um or more, tolerance $tolerance%, 95% intervals within $max_interval%"
lappend lines ""
lappend lines [format "%-8s %8s %8s %7s %8s %10s %14s %8s %9s %11s %14s %8s" layer wire_mm adjacent factor crowding \
                   flow_fF_um measured_fF_um c_diff length_fit flow_ohm_um measured_ohm_um r_diff]
foreach layer $metals {
    lassign [dict get $measured_c $layer] c_value c_interval
    lassign [dict get $measured_r $layer] r_value r_interval
    lassign [verdict [dict get $flow_c $layer] $c_value $c_interval] c_difference c_verdict
    lassign [verdict [dict get $flow_r $layer] $r_value $r_interval] r_difference r_verdict
    set layer_verdict {}
    if {$c_verdict ne ""} { lappend layer_verdict "C $c_verdict" }
    if {$r_verdict ne ""} { lappend layer_verdict "R $r_verdict" }
    incr misses [llength $layer_verdict]
    lappend lines [format "%-8s %8.1f %8.3f %7.3f %8.3f %10.4f %8.4f+-%.4f %+7.1f%% %9.4f %11.4f %8.4f+-%.4f %+7.1f%% %s" $layer \
                       [expr {[dict get $sample_length $layer] / 1000.0}] \
                       [dict get $adjacent_share $layer] [lindex $c_factors [lsearch $metals $layer]] [dict get $crowding $layer] \
                       [dict get $flow_c $layer] $c_value $c_interval $c_difference \
                       [lindex $length_values [lsearch $metals $layer]] \
                       [dict get $flow_r $layer] $r_value $r_interval $r_difference [join $layer_verdict ", "]]
}
lappend lines ""
lappend lines [format "%-8s %8s %8s %14s %8s" cut vias flow_ohm measured_ohm r_diff]
foreach cut $cuts {
    lassign [dict get $measured_r $cut] r_value r_interval
    set difference [expr {100.0 * ([dict get $flow_r $cut] - $r_value) / $r_value}]
    set cut_verdict [expr {abs($difference) > $tolerance ? "MISS" : ""}]
    if {$cut_verdict ne ""} { incr misses }
    lappend lines [format "%-8s %8d %8.2f %8.2f+-%.2f %+7.1f%% %s" $cut [dict get $sample_vias $cut] \
                       [dict get $flow_r $cut] $r_value $r_interval $difference $cut_verdict]
}
lappend lines ""
lappend lines [format "sample: flow estimate %.1f pF against %.1f pF extracted (%+.1f%%), %.1f kohm against %.1f kohm (%+.1f%%)" \
                   [expr {$estimated_c / 1000.0}] [expr {$extracted_c / 1000.0}] \
                   [expr {100.0 * ($estimated_c - $extracted_c) / $extracted_c}] \
                   [expr {$estimated_r / 1000.0}] [expr {$extracted_r / 1000.0}] \
                   [expr {100.0 * ($estimated_r - $extracted_r) / $extracted_r}]]
lappend lines [expr {$misses ? "FAIL layers: $misses figures miss or are undecided" : "PASS layers: every figure within $tolerance%"}]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$misses ? 1 : 0}]
