proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set layout_db [setting LAYOUT_DB {}]
set report_file [setting REPORT_FILE build/checks/detours/detours.rpt]
set ratio_limit [setting DETOUR_RATIO 2.5]
set shortest [setting DETOUR_MIN_SPAN_UM 50]
set allowed [setting DETOUR_ALLOWED 0]
# A placed database has no wires, so it is judged by the macros in the way alone.
set placed_only [setting DETOUR_PLACED 0]

if {![file readable $layout_db]} { error "no database $layout_db" }
read_db $layout_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]

proc pin_centres {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# MACROS IN THE WAY
# No vertical layer crosses a macro. A net with pins above and below one, inside its
# width, must go round its nearer end, which adds twice the distance to that end.
proc macro_detour {points macros} {
    set xs [lmap point $points { lindex $point 0 }]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set extra 0
    foreach box $macros {
        if {$low <= [$box xMin] || $high >= [$box xMax]} continue
        set above 0
        set below 0
        foreach point $points {
            lassign $point x y
            if {$y >= [$box yMax]} { set above 1 } elseif {$y <= [$box yMin]} { set below 1 }
        }
        if {$above && $below} {
            set extra [expr {max($extra, 2 * min($low - [$box xMin], [$box xMax] - $high))}]
        }
    }
    return $extra
}

# NETS
set nets 0
set unrouted 0
set detours {}
set total_routed 0.0
set total_span 0.0
set blocked 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set points [pin_centres $net]
    if {[llength $points] < 2} continue
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < $shortest} continue
    incr nets
    set extra [expr {[macro_detour $points $macros] / double($dbu)}]
    if {$extra > 0} { incr blocked }
    if {$placed_only} {
        set routed [expr {$span + $extra}]
    } else {
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            incr unrouted
            continue
        }
        set routed [expr {[$wire getLength] / double($dbu)}]
    }
    if {$routed < $ratio_limit * $span} continue
    set box [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
                 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
    lappend detours [list [$net getName] $span $routed $extra [llength $points] $box]
    set total_routed [expr {$total_routed + $routed}]
    set total_span [expr {$total_span + $span}]
}
if {!$nets} { error "no net with a pin span of $shortest um or more in $layout_db" }

# REPORT
set measure [expr {$placed_only ? "half-perimeter plus the way round macros" : "routed length"}]
set lines [list "detours: $measure $ratio_limit times the half-perimeter of the pin centres or more" \
               "signal, clock, reset and scan nets of $shortest um or more in $layout_db" ""]
lappend lines [format "%d nets measured, %d without wire, %d with a macro in the way" $nets $unrouted $blocked]
lappend lines [format "%d detoured nets, %.1f mm against a half-perimeter of %.1f mm" \
                   [llength $detours] [expr {$total_routed / 1000.0}] [expr {$total_span / 1000.0}]]
lappend lines ""
lappend lines [join {net span_um length_um ratio macro_detour_um pins box_um} \t]
foreach item [lsort -real -decreasing -index 2 $detours] {
    lassign $item name span routed extra pins box
    lappend lines [join [list $name [format %.1f $span] [format %.1f $routed] [format %.2f [expr {$routed / $span}]] \
                             [format %.1f $extra] $pins [join [lmap value $box { format %.1f $value }] " "]] \t]
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 3 4] \n]

set verdict [expr {[llength $detours] > $allowed || $unrouted ? "FAIL" : "PASS"}]
puts "$verdict detours: [llength $detours] detoured nets, $allowed allowed, $unrouted without wire"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
