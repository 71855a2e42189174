# METAL-ONLY CHANGES ON SPARE CELLS
# A change is a list of gates, each a function with its pins' nets, and a list of base
# pins moved onto other nets. Each gate takes the nearest free spare that can serve its
# function, so that no cell is added, removed or moved, and only the nets whose pins
# changed lose their wires for the router. A net of a gate is a base net by name, a new
# net (new:NAME), or a tie (high or low). A gate that reads a base net reads the nearest
# copy of it behind buffers or inverter pairs that still has room for a load. A net given
# as tree:NAME, such as a reset, does not draw the gate towards its driver, and one given
# as near:NAME draws it eight times as hard, to keep a long wire off a net that has little
# slack or drives a pin.

# Free spares by master, with their centres in DBU. A spare is free while every input
# but the clock and scan pins sits on a tie net of the spare clusters.
proc spare_eco_free {block fixed_pins} {
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tie_* $name]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] in $fixed_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_net_* [$net getName]]} { set used 1; break }
        }
        if {$used} continue
        set box [$inst getBBox]
        dict lappend free [[$inst getMaster] getName] \
            [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $free
}

proc spare_eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_eco_find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "spare_eco: no net $name" }
    return $net
}

# Where a net is driven, as a cell centre or a port location.
proc spare_eco_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [spare_eco_center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc spare_eco_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { incr count }
    }
    return $count
}

# Nets that carry the same value as a net, through buffers and inverter pairs below it.
proc spare_eco_copies {net} {
    set copies [list $net]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            set master_name [$master getName]
            if {![regexp {_(buf|inv)_[0-9]+$} $master_name -> kind]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[[$output getMTerm] getIoType] ne "OUTPUT"} continue
                set next [$output getNet]
                if {$next eq "NULL"} continue
                set next_inverted [expr {$kind eq "inv" ? !$inverted : $inverted}]
                if {!$next_inverted} { lappend copies $next }
                lappend queue [list $next $next_inverted]
            }
        }
    }
    return $copies
}

# The copy of a net nearest to a point whose loads stay within the fanout limit.
proc spare_eco_nearest_copy {net point fanout} {
    set best {}
    set best_distance {}
    foreach copy [spare_eco_copies $net] {
        if {[spare_eco_load_count $copy] >= $fanout} continue
        set driver [spare_eco_driver_point $copy]
        if {![llength $driver]} continue
        set distance [expr {abs([lindex $driver 0] - [lindex $point 0]) + abs([lindex $driver 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spare_eco: no copy of [$net getName] has room for a load" }
    return $best
}

# The nearest tie net of the spare clusters of one kind (high or low) with room.
proc spare_eco_tie_net {block kind point fanout} {
    set best {}
    set best_distance {}
    foreach net [$block getNets] {
        if {![string match spare_*_${kind}_net_* [$net getName]]} continue
        if {[spare_eco_load_count $net] >= $fanout} continue
        set driver [spare_eco_driver_point $net]
        set distance [expr {abs([lindex $driver 0] - [lindex $point 0]) + abs([lindex $driver 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spare_eco: no $kind tie net with room" }
    return $best
}

proc spare_eco_mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# Wire length from a point to others, as the sum of Manhattan distances.
proc spare_eco_cost {point others} {
    set cost 0
    foreach other $others {
        incr cost [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
    }
    return $cost
}

# The free spare of any of a function's masters with the least cost to the points.
proc spare_eco_best {free options points} {
    set best {}
    foreach option $options {
        set master [lindex $option 0]
        if {![dict exists $free $master]} continue
        set index 0
        foreach candidate [dict get $free $master] {
            set cost [spare_eco_cost [lrange $candidate 1 2] $points]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $master $index $option] }
            incr index
        }
    }
    return $best
}

# Maps the gates onto spares and rewires them. gates: name, function and {pin net ...} each;
# rewires: {instance pin net} each; functions: function to a list of {master pin_map
# ties}. Returns the nets whose pins changed, and prints each gate's spare and place.
proc spare_eco_apply {block gates rewires functions fixed_pins fanout prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set near_weight 8
    set free [spare_eco_free $block $fixed_pins]

    # Anchors
    # A gate lies between the drivers of the base nets it reads and the base pins that
    # it comes to drive. A gate on new nets alone takes the mean of its neighbours.
    set new_nets {}
    foreach {name function pins} $gates {
        foreach {pin net} $pins {
            if {[string match new:* $net]} { dict lappend new_nets [string range $net 4 end] $name }
        }
    }
    set anchors {}
    foreach {name function pins} $gates {
        set points {}
        foreach {pin net} $pins {
            if {[string match new:* $net] || [string match tree:* $net] || $net in {high low}} continue
            set weight 1
            if {[string match near:* $net]} {
                set weight $near_weight
                set net [string range $net 5 end]
            }
            set base [$block findNet $net]
            if {$base eq "NULL"} { error "spare_eco: no net $net for $name/$pin" }
            for {set count 0} {$count < $weight} {incr count} { lappend points [spare_eco_driver_point $base] }
        }
        foreach rewire $rewires {
            lassign $rewire inst_name pin net
            if {![string match new:* $net]} continue
            foreach {gate_pin gate_net} $pins {
                if {$gate_net eq $net} {
                    set inst [$block findInst $inst_name]
                    if {$inst eq "NULL"} { error "spare_eco: no instance $inst_name" }
                    lappend points [spare_eco_center $inst]
                }
            }
        }
        dict set anchors $name $points
    }
    set estimates {}
    foreach {name function pins} $gates {
        if {[llength [dict get $anchors $name]]} { dict set estimates $name [spare_eco_mean [dict get $anchors $name]] }
    }
    for {set round 0} {$round < 4} {incr round} {
        foreach {name function pins} $gates {
            set points [dict get $anchors $name]
            foreach {pin net} $pins {
                if {![string match new:* $net]} continue
                foreach neighbour [dict get $new_nets [string range $net 4 end]] {
                    if {$neighbour ne $name && [dict exists $estimates $neighbour]} {
                        lappend points [dict get $estimates $neighbour]
                    }
                }
            }
            if {[llength $points]} { dict set estimates $name [spare_eco_mean $points] }
        }
    }

    # Spares
    # Each gate first takes the free spare nearest its estimate, in the order given. Then
    # each gate in turn moves to the free spare that shortens its wires to its anchors
    # and neighbours most, until no move helps.
    set chosen {}
    foreach {name function pins} $gates {
        if {![dict exists $estimates $name]} { error "spare_eco: $name has no base net and no placed neighbour" }
        set best [spare_eco_best $free [dict get $functions $function] [list [dict get $estimates $name]]]
        if {$best eq ""} { error "spare_eco: no free spare left for $name ($function)" }
        lassign $best cost master index option
        set candidate [lindex [dict get $free $master] $index]
        dict set free $master [lreplace [dict get $free $master] $index $index]
        dict set chosen $name [list {*}$candidate $master $option]
    }
    for {set round 0} {$round < 10} {incr round} {
        set moves 0
        foreach {name function pins} $gates {
            set points [dict get $anchors $name]
            foreach {pin net} $pins {
                if {![string match new:* $net]} continue
                foreach neighbour [dict get $new_nets [string range $net 4 end]] {
                    if {$neighbour ne $name} { lappend points [lrange [dict get $chosen $neighbour] 1 2] }
                }
            }
            lassign [dict get $chosen $name] inst x y master option
            set now [spare_eco_cost [list $x $y] $points]
            set best [spare_eco_best $free [dict get $functions $function] $points]
            if {$best eq "" || [lindex $best 0] >= $now} continue
            lassign $best cost new_master index new_option
            set candidate [lindex [dict get $free $new_master] $index]
            dict set free $new_master [lreplace [dict get $free $new_master] $index $index]
            dict lappend free $master [list $inst $x $y]
            dict set chosen $name [list {*}$candidate $new_master $new_option]
            incr moves
        }
        if {!$moves} break
    }
    foreach {name function pins} $gates {
        lassign [dict get $chosen $name] inst x y master option
        lassign [dict get $estimates $name] ex ey
        puts [format "spare_eco: %-15s %-6s %-28s at (%.1f, %.1f), %.1f um from its estimate" $name $function \
                  [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                  [expr {(abs($x - $ex) + abs($y - $ey)) / double($dbu)}]]
        dict set chosen $name [list $inst $option]
    }

    # New nets
    # A spare flop's output already drives its scan chain, so a new net driven there is
    # that net.
    set touched {}
    set resolved {}
    foreach {name function pins} $gates {
        lassign [dict get $chosen $name] inst option
        lassign $option master pin_map ties
        foreach {pin net} $pins {
            if {![string match new:* $net]} continue
            set iterm [$inst findITerm [dict get $pin_map $pin]]
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set existing [$iterm getNet]
            if {$existing ne "NULL"} {
                dict set resolved $net $existing
            } else {
                set created [odb::dbNet_create $block "${prefix}_[string range $net 4 end]"]
                $iterm connect $created
                dict set resolved $net $created
            }
            dict set touched [[dict get $resolved $net] getName] [dict get $resolved $net]
        }
    }

    # Connections
    spare_eco_connect $block $gates $chosen $resolved $fanout touched
    foreach rewire $rewires {
        lassign $rewire inst_name pin net
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "spare_eco: no pin $inst_name/$pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} { dict set touched [$old getName] $old }
        $iterm disconnect
        if {$net in {high low}} {
            set target [spare_eco_tie_net $block $net [spare_eco_center $inst] $fanout]
        } elseif {[dict exists $resolved $net]} {
            set target [dict get $resolved $net]
        } else {
            error "spare_eco: rewire of $inst_name/$pin to $net, which no gate drives"
        }
        $iterm connect $target
        dict set touched [$target getName] $target
        puts "spare_eco: $inst_name/$pin moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$target getName]"
    }
    return [dict values $touched]
}

# Every pin of each chosen spare that the gate names, and the ties of a substitute.
proc spare_eco_connect {block gates chosen resolved fanout touched_name} {
    upvar $touched_name touched
    foreach {name function pins} $gates {
        lassign [dict get $chosen $name] inst option
        lassign $option master pin_map ties
        set point [spare_eco_center $inst]
        foreach {pin net} [concat $pins $ties] {
            if {[dict exists $pin_map $pin]} { set spare_pin [dict get $pin_map $pin] } else { set spare_pin $pin }
            set iterm [$inst findITerm $spare_pin]
            if {$iterm eq "NULL"} { error "spare_eco: $master has no pin $spare_pin" }
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                if {[dict exists $resolved $net]} continue
                error "spare_eco: output $name/$pin drives $net, which is not new"
            }
            if {$net in {high low}} {
                set target [spare_eco_tie_net $block $net $point $fanout]
            } elseif {[dict exists $resolved $net]} {
                set target [dict get $resolved $net]
            } elseif {[string match new:* $net]} {
                error "spare_eco: $name/$pin reads $net, which no gate drives"
            } elseif {[string match near:* $net]} {
                set target [spare_eco_nearest_copy [spare_eco_find_net $block [string range $net 5 end]] $point $fanout]
            } elseif {[string match tree:* $net]} {
                set target [spare_eco_nearest_copy [spare_eco_find_net $block [string range $net 5 end]] $point $fanout]
            } else {
                set target [spare_eco_nearest_copy [spare_eco_find_net $block $net] $point $fanout]
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} { dict set touched [$old getName] $old }
            $iterm disconnect
            $iterm connect $target
            dict set touched [$target getName] $target
        }
    }
}
