# FLOP QUERIES

proc scan_flops {block masters} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# Walks a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc scan_clock_port {inst pin} {
    set net [scan_net_of $inst $pin]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        set next NULL
        if {[llength $inputs] == 1} {
            set next [lindex $inputs 0]
        } else {
            foreach iterm $inputs {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { set next $iterm }
            }
        }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# A synchronizer's first stage takes a constant (its D net has no driver or only a tie
# cell), or the other domain's reset, in a flop named as the synchronizers name it.
proc scan_is_sync_first_stage {inst tie_masters} {
    if {[string match *first_stage* [$inst getName]]} { return 1 }
    set net [scan_net_of $inst D]
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[[[$iterm getInst] getMaster] getName] in $tie_masters}]
        }
    }
    return 1
}

# SWAP
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
proc scan_swap_flops {block scan_map enable_net} {
    set db [ord::get_db]
    set count 0
    foreach inst [scan_flops $block [dict keys $scan_map]] {
        set name [$inst getName]
        set master [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable_net
        if {$dont_touch} { $inst setDoNotTouch 1 }
        incr count
    }
    return $count
}

# STITCH
# Flops are ordered along a serpentine of horizontal bands and cut into equal runs.
proc scan_serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $ordered { lindex $item 2 }]
}

# Chains go to the domains so that the longest chain is as short as it can be.
proc scan_share_chains {sizes total} {
    set shares {}
    foreach {domain size} $sizes { dict set shares $domain 1 }
    for {set left [expr {$total - [dict size $shares]}]} {$left > 0} {incr left -1} {
        set worst ""
        set worst_length -1
        foreach {domain size} $sizes {
            set length [expr {double($size) / [dict get $shares $domain]}]
            if {$length > $worst_length} { set worst $domain; set worst_length $length }
        }
        dict incr shares $worst
    }
    return $shares
}

proc scan_output_pin {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "scan: [$inst getName] has no Q"
}

# Frees a port net from whatever the netlist tied it to. Cells left without a load go too,
# back through the nets that fed only them.
proc scan_free_port_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        $iterm disconnect
        scan_remove_if_unloaded $cell
    }
}

proc scan_remove_if_unloaded {cell} {
    set inputs {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} { return }
        lappend inputs $net
    }
    odb::dbInst_destroy $cell
    foreach net [lsort -unique $inputs] {
        if {[llength [$net getBTerms]]} continue
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set loaded 1 }
        }
        if {$loaded} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            scan_remove_if_unloaded $driver
        }
        odb::dbNet_destroy $net
    }
}

proc scan_stitch {block masters chains band tie_masters port_buffer in_format out_format} {
    lassign $port_buffer buffer_master buffer_input buffer_output
    set domains {}
    foreach inst [scan_flops $block $masters] {
        dict lappend domains [scan_clock_port $inst CLK] $inst
    }
    if {[dict exists $domains ""]} {
        error "scan: [llength [dict get $domains ""]] flops have no clock port, such as [[lindex [dict get $domains ""] 0] getName]"
    }
    set sizes {}
    dict for {domain flops} $domains { lappend sizes $domain [llength $flops] }
    set shares [scan_share_chains $sizes $chains]

    set index 0
    set report {}
    foreach domain [lsort [dict keys $domains]] {
        set order [scan_serpentine [dict get $domains $domain] $band]
        set share [dict get $shares $domain]
        set size [llength $order]
        for {set part 0} {$part < $share} {incr part} {
            set first [expr {$part * $size / $share}]
            set last [expr {($part + 1) * $size / $share - 1}]
            set chain [lrange $order $first $last]

            # End no chain on a synchronizer's first stage, which the crossing check would read as a new path into it.
            for {set tail [expr {[llength $chain] - 1}]} {$tail > 0} {incr tail -1} {
                if {![scan_is_sync_first_stage [lindex $chain $tail] $tie_masters]} break
            }
            if {$tail < [llength $chain] - 1} {
                set chain [concat [lrange $chain 0 $tail-1] [lrange $chain $tail+1 end] [list [lindex $chain $tail]]]
            }

            set in_net [[$block findBTerm [format $in_format $index]] getNet]
            set out_net [[$block findBTerm [format $out_format $index]] getNet]
            scan_free_port_net $out_net
            set previous $in_net
            foreach inst $chain {
                set scd [$inst findITerm SCD]
                if {[$scd getNet] ne "NULL"} { $scd disconnect }
                $scd connect $previous
                set q [scan_output_pin $inst]
                set previous [$q getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
                    $q connect $previous
                }
            }
            # The port takes its own buffer, so the last flop keeps its functional load.
            set last_q [scan_output_pin [lindex $chain end]]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$index"]
            [$buffer findITerm $buffer_input] connect [$last_q getNet]
            [$buffer findITerm $buffer_output] connect $out_net
            lassign [[lindex $chain end] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend report [list $index $domain [llength $chain]]
            incr index
        }
    }
    return $report
}

# ENABLE TREE
# Loads are cut across the longer side of their box into as few full groups as the fanout
# allows, and the buffers of one level become the loads of the next.
proc scan_split_groups {loads groups} {
    if {$groups <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set first_groups [expr {$groups / 2}]
    set cut [expr {round(double([llength $sorted]) * $first_groups / $groups)}]
    return [concat [scan_split_groups [lrange $sorted 0 $cut-1] $first_groups] \
                   [scan_split_groups [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc scan_enable_tree {block net_name buffer fanout} {
    lassign $buffer master_name input output
    set master [[ord::get_db] findMaster $master_name]
    set root [$block findNet $net_name]
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    set level 0
    set count 0
    while {[llength $loads] > $fanout} {
        set next {}
        foreach group [scan_split_groups $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]] {
            # Buffer and net get different names, since a netlist reader
            # refuses a cell that shares its name with a wire.
            set index "${level}_[llength $next]"
            set cell [odb::dbInst_create $block $master "${net_name}_buffer_$index"]
            set net [odb::dbNet_create $block "${net_name}_tree_$index"]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [$cell findITerm $output] connect $net
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend next [list [$cell findITerm $input] $x $y]
            incr count
        }
        set loads $next
        incr level
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        if {[$iterm getNet] ne $root} { $iterm connect $root }
    }
    return [list $count $level]
}
