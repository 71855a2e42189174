# MACRO CLOCK PINS

# Takes the macros off their clock nets and returns a dict of macro name to the pin and net.
proc clock_detach_macros {block pin} {
    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $iterm disconnect
        dict set detached [$inst getName] [list $iterm $net]
    }
    return $detached
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Nets of the tree below a root net, each as {net level}, through the buffers named.
proc clock_subtree_nets {root buffers} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        foreach iterm [clock_net_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $buffers} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                lappend found [list [$out getNet] [expr {$level + 1}]]
                lappend queue [list [$out getNet] [expr {$level + 1}]]
            }
        }
    }
    return $found
}

# TIMES

# Rising arrival at a pin in one scene, midway between early and late, or {} if untimed.
proc clock_arrival {pin_name scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin_name]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return {}
}

proc clock_iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean, lowest and highest arrival at the clock pins of the registers behind a net, macros left out.
proc clock_sink_spread {root buffers scene} {
    set times {}
    foreach item [clock_subtree_nets $root $buffers] {
        foreach iterm [clock_net_loads [lindex $item 0]] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master getName] in $buffers} continue
            set time [clock_arrival [clock_iterm_name $iterm] $scene]
            if {$time ne {}} { lappend times $time }
        }
    }
    if {![llength $times]} { return {} }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# MACRO TAPS
# Each macro gets a copy of its clock gate beside its clock pin, fed by a trunk of its own
# from the ungated tree. The trunk starts at the net whose arrival, with the trunk's
# delay foretold from its length, lands nearest the target. A net at the fanout limit
# is passed over. The trunk's repeaters stand on the L from the tap to the pin, x first,
# or y first where only that L is clear. No routing layer crosses a macro, so a tap whose
# two Ls both cross one is taken only when no other tap is left.
proc clock_crosses_macro {boxes from to {order x}} {
    if {$order eq "y"} {
        set boxes [lmap box $boxes { lassign $box left bottom right top; list $bottom $left $top $right }]
        set from [lreverse $from]
        set to [lreverse $to]
    }
    lassign $from x0 y0
    lassign $to x1 y1
    foreach box $boxes {
        lassign $box left bottom right top
        if {$y0 > $bottom && $y0 < $top && max($x0, $x1) > $left && min($x0, $x1) < $right} { return 1 }
        if {$x1 > $left && $x1 < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} { return 1 }
    }
    return 0
}

proc clock_tap_choose {nets scene target macro_pin fanout rate fixed dbu} {
    set pin_x [[$macro_pin getBBox] xCenter]
    set pin_y [[$macro_pin getBBox] yCenter]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # The L ends where the pin leaves its macro, on the macro's nearest edge.
    set macro_box [[$macro_pin getInst] getBBox]
    set edges [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $pin_x}] \
                    [expr {$pin_y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $pin_y}]]
    set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
    set end [lindex [list [list [expr {[$macro_box xMin] - 1}] $pin_y] [list [expr {[$macro_box xMax] + 1}] $pin_y] \
                          [list $pin_x [expr {[$macro_box yMin] - 1}]] [list $pin_x [expr {[$macro_box yMax] + 1}]]] $nearest]
    set best {}
    set best_error 1e9
    set crossing {}
    set crossing_error 1e9
    foreach net $nets {
        if {[llength [clock_net_loads $net]] >= $fanout} continue
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} continue
        set time [clock_arrival [clock_iterm_name $driver] $scene]
        if {$time eq {}} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set foretold [expr {$time + $fixed + $rate * $distance / 1000.0}]
        set error [expr {abs($foretold - $target)}]
        set order ""
        foreach way {x y} {
            if {![clock_crosses_macro $boxes [list $x $y] $end $way]} { set order $way; break }
        }
        if {$order eq ""} {
            if {$error < $crossing_error} {
                set crossing_error $error
                set crossing [list $net $time $distance $foretold x]
            }
        } elseif {$error < $best_error} {
            set best_error $error
            set best [list $net $time $distance $foretold $order]
        }
    }
    if {![llength $best]} { return $crossing }
    return $best
}

proc clock_copy_inst {block inst name location} {
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    return $copy
}

# Points at most span apart along the L from one point to another, ends left out. The L
# runs in x first, or in y first when order is y.
proc clock_trunk_points {from to span {order x}} {
    if {$order eq "y"} {
        set points [clock_trunk_points [lreverse $from] [lreverse $to] $span]
        return [lmap point $points { lreverse $point }]
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $span)) - 1}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {double($length) * $index / ($count + 1)}]
        if {$along <= abs($x1 - $x0)} {
            lappend points [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $along)}] $y0]
        } else {
            set rest [expr {$along - abs($x1 - $x0)}]
            lappend points [list $x1 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $rest)}]]
        }
    }
    return $points
}

proc clock_new_buffer {block master_name name input_net location pins} {
    lassign $pins input output
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm $input] connect $input_net
    [$cell findITerm $output] connect $net
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    return $net
}

# Builds the trunk, with a repeater at least every span, and the gate copy for one macro;
# returns the number of cells added.
proc clock_tap_build {block macro_pin gate gate_pins tap_net trunk_buffers span order} {
    lassign $gate_pins gate_clock gate_output
    lassign $trunk_buffers head_master repeater_master buffer_input buffer_output
    set stem [string map {. _ / _ [ _ ] _} [[$macro_pin getInst] getName]]
    set box [$macro_pin getBBox]
    set start [[[clock_net_driver $tap_net] getInst] getLocation]
    set end [list [$box xCenter] [$box yCenter]]

    set net [clock_new_buffer $block $head_master clock_trunk_${stem}_0 $tap_net $start [list $buffer_input $buffer_output]]
    set index 0
    foreach point [clock_trunk_points $start $end $span $order] {
        incr index
        set net [clock_new_buffer $block $repeater_master clock_trunk_${stem}_$index $net $point [list $buffer_input $buffer_output]]
    }

    set copy [clock_copy_inst $block $gate clock_gate_$stem $end]
    [$copy findITerm $gate_clock] disconnect
    [$copy findITerm $gate_clock] connect $net
    set macro_net [odb::dbNet_create $block clock_gate_${stem}_net]
    $macro_net setSigType CLOCK
    [$copy findITerm $gate_output] connect $macro_net
    $macro_pin connect $macro_net
    expr {$index + 2}
}
