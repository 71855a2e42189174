set block_dir [file normalize [file dirname [info script]]]
foreach library [lsort [glob $block_dir/../lib/*.tcl]] { source $library }
set settings_only 1
source $block_dir/setup.tcl

set floorplan_def [setting_from_env FLOORPLAN_DEF $results_dir/floorplan/$block_name.def]
set placed_def [setting_from_env PLACED_DEF $results_dir/place/$block_name.def]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# A check that stops with an error counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name 0 "could not run: [lindex [split $message \n] 0]"
    }
}

foreach path [list $floorplan_def $placed_def] {
    if {![file readable $path]} {
        puts "FAIL inputs                 $path is missing"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

proc um {value} { format %.1f [expr {double($value) / $::dbu}] }

# UTILIZATION
# Read from the floorplan's DEF, after the scan swap and before any repair, over the box of its rows.
check utilization {
    set channel [open $floorplan_def r]
    set cell_area 0.0
    set core {}
    set in_components 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
            set x2 [expr {$x + $count_x * $step_x}]
            set y2 [expr {$y + round($row_height * $dbu) * $count_y}]
            if {![llength $core]} { set core [list $x $y $x2 $y2] }
            lassign $core lx ly ux uy
            set core [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x2)}] [expr {max($uy, $y2)}]]
        } elseif {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            set in_components 0
        } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "unknown master $master_name" }
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    close $channel
    if {![llength $core]} { error "the floorplan has no rows" }
    lassign $core lx ly ux uy
    set utilization [expr {100.0 * $cell_area / (double($ux - $lx) * ($uy - $ly))}]
    set target [expr {100.0 * $target_utilization}]
    verdict utilization [expr {abs($utilization - $target) <= 1.0}] \
        [format "%.2f%% at the floorplan, target %.0f%% +-1" $utilization $target]
}

# MACROS
check macro_orientation {
    set wrong [lmap inst $macros { if {[$inst getOrient] in {R0 MX}} continue; list [$inst getName] [$inst getOrient] }]
    set expected [tcl::mathop::+ {*}[lmap {group master owner count} $macro_groups { set count }]]
    verdict macro_orientation [expr {[llength $macros] == $expected && ![llength $wrong]}] \
        "[llength $macros] macros, not R0 or MX: [expr {[llength $wrong] ? $wrong : "none"}]"
}

check halos {
    set missing {}
    set boxes {}
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}] < round($macro_halo * $dbu)} {
            lappend missing [$inst getName]
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach keepout $boxes {
            lassign $keepout lx ly ux uy
            if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} { incr intruders; break }
        }
    }
    verdict halos [expr {[llength $macros] && ![llength $missing] && !$intruders}] \
        "[llength $missing] macros without a halo of $macro_halo um, $intruders cells inside a halo"
}

check macro_strips {
    set core [$block getCoreArea]
    set problems {}
    set groups [macro_groups_find $block $macro_groups]
    set banks [dict get $groups banks]
    set averages [dict get $groups averages]
    set loop [dict get $groups loop]
    set lane0 [dict get $groups lane0_state]
    set lane1 [dict get $groups lane1_state]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $banks {
        set box [$inst getBBox]
        if {[$box yMax] != [$core yMax] || [$inst getOrient] ne "R0"} { lappend problems "[$inst getName] off the north strip" }
    }
    set west [lmap inst $banks { if {[[$inst getBBox] xMax] > $middle} continue; set inst }]
    set east [lmap inst $banks { if {[[$inst getBBox] xMin] < $middle} continue; set inst }]
    if {[llength $west] != 2 || [llength $east] != 2} {
        lappend problems "banks are not two on each side of the middle"
    } else {
        set gap [expr {min([[[lindex $east 0] getBBox] xMin], [[[lindex $east 1] getBBox] xMin]) -
                       max([[[lindex $west 0] getBBox] xMax], [[[lindex $west 1] getBBox] xMax])}]
        if {$gap < ($north_gap - 1.0) * $dbu} { lappend problems "north gap [um $gap] um" }
    }
    set lower [lmap inst $averages { if {[[$inst getBBox] yMin] != [$core yMin] || [$inst getOrient] ne "MX"} continue; set inst }]
    set upper [lmap inst [concat $averages $loop] { if {[$inst getOrient] ne "R0"} continue; set inst }]
    if {[llength $lower] != 3} { lappend problems "[llength $lower] of 3 average macros flush south in MX" }
    if {[llength $upper] != 3 || [llength [lsort -unique [lmap inst $upper { [$inst getBBox] yMin }]]] != 1} {
        lappend problems "upper south row is not three R0 macros on one line"
    }
    if {[llength $lower] == 3} {
        set spans [lsort -integer -index 0 [lmap inst $lower { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
        set widest 0
        for {set i 1} {$i < 3} {incr i} {
            set widest [expr {max($widest, [lindex $spans $i 0] - [lindex $spans $i-1 1])}]
        }
        if {$widest < ($south_gap - 1.0) * $dbu} { lappend problems "south gap [um $widest] um" }
    }
    set state0 [lindex $lane0 0]
    set state1 [lindex $lane1 0]
    if {[$state0 getOrient] ne "R0" || [$state1 getOrient] ne "MX"} { lappend problems "state macros do not face each other" }
    if {[[$state0 getBBox] yMin] <= [[$state1 getBBox] yMax]} { lappend problems "lane 0 is not above lane 1" }
    foreach inst [list $state0 $state1] column [list $lane0_column 0.0] {
        if {[[$inst getBBox] xMin] != [$core xMin] + round($column * $dbu)} { lappend problems "[$inst getName] is not at the west head" }
        set y [[$inst getBBox] yMin]
        if {[llength $upper] && $y <= [[[lindex $upper 0] getBBox] yMax]} { lappend problems "[$inst getName] below the upper south row" }
        if {$y >= [[[lindex $banks 0] getBBox] yMin]} { lappend problems "[$inst getName] in the north strip" }
    }
    verdict macro_strips [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "north strip, two south rows, lane bands as planned"}]
}

# PINS
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return NULL
}

check pin_sides {
    set die [$block getDieArea]
    set wrong {}
    set grouped {}
    set position {}
    foreach {group patterns edge range} $pin_groups {
        foreach name [ports_matching $block $patterns] {
            lappend grouped $name
            set box [pin_box [$block findBTerm $name]]
            if {$box eq "NULL"} { lappend wrong "$name unplaced"; continue }
            set on [dict create \
                left   [expr {[$box xMin] == [$die xMin]}] \
                right  [expr {[$box xMax] == [$die xMax]}] \
                bottom [expr {[$box yMin] == [$die yMin]}] \
                top    [expr {[$box yMax] == [$die yMax]}]]
            if {![dict get $on $edge]} { lappend wrong "$name off the $edge edge" }
            dict lappend position $group [expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        }
    }
    foreach name [ports_matching $block *] {
        if {$name ni $grouped} { lappend wrong "$name in no group" }
    }
    foreach side {inputs outputs} {
        if {[dict exists $position lane0_$side] && [dict exists $position lane1_$side] &&
            [tcl::mathfunc::min {*}[dict get $position lane0_$side]] <= [tcl::mathfunc::max {*}[dict get $position lane1_$side]]} {
            lappend wrong "lane 0 $side are not above lane 1 $side"
        }
    }
    verdict pin_sides [expr {[llength $grouped] && ![llength $wrong]}] \
        "[llength $grouped] pins, [expr {[llength $wrong] ? [join [lrange $wrong 0 5] "; "] : "each on its interface's edge and strip"}]"
}

# LAYERS
check routing_layers {
    set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set wrong {}
    if {$min_routing_layer ni $signal_layers || $max_routing_layer ni $signal_layers} {
        lappend wrong "flow routes signals on $min_routing_layer-$max_routing_layer"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set allowed [expr {[[$bterm getNet] isSpecial] ? [list TopMetal1] : $signal_layers}]
                if {$layer ni $allowed} { lappend wrong "[$bterm getName] on $layer" }
            }
        }
    }
    foreach net [$block getNets] {
        set allowed [expr {[$net isSpecial] ? [concat $signal_layers TopMetal1] : $signal_layers}]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni $allowed} { lappend wrong "[$net getName] wire on $layer" }
            }
        }
    }
    # Routed signal wires, where the DEF has any, are read from its text.
    set channel [open $placed_def r]
    set in_nets 0
    while {[gets $channel line] >= 0} {
        if {[string match "NETS *" $line]} { set in_nets 1; continue }
        if {[string match "END NETS*" $line]} break
        if {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] && $layer ni $signal_layers} {
            lappend wrong "signal wire on $layer"
        }
    }
    close $channel
    set wrong [lsort -unique $wrong]
    verdict routing_layers [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 5] "; "] : "signals on $min_routing_layer-$max_routing_layer, supply pins on TopMetal1"}]
}

# SCAN CHAINS
# Follows each chain from its scan input through buffers to the next SCD pin, and so on to its scan output.
proc chain_next {net outputs} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] in $outputs} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[llength [lmap term [$inst getITerms] { if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue; set term }]] == 1} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
                }
            }
        }
    }
    return $found
}

check scan_chains {
    set scan_masters [dict values $scan_map]
    set flop_count [llength [scan_flops $block $scan_masters]]
    set problems {}
    set lengths {}
    set domain_lengths {}
    set visited 0
    set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set outputs {}
    for {set index 0} {$index < $scan_chains} {incr index} { lappend outputs [format $scan_out_format $index] }
    for {set index 0} {$index < $scan_chains} {incr index} {
        set port [$block findBTerm [format $scan_in_format $index]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend problems "chain $index has no scan input"; continue }
        set net [$port getNet]
        set length 0
        set domains {}
        set last NULL
        set end ""
        while {$length <= $flop_count} {
            set next [chain_next $net $outputs]
            if {[llength $next] != 1} { set end "fans out to [llength $next] scan loads after $length flops"; break }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} { set end $item; break }
            incr length
            set last $item
            dict set domains [scan_clock_port $item CLK] 1
            set net [[scan_output_pin $item] getNet]
            if {$net eq "NULL"} { set end "stops at [$item getName]"; break }
        }
        if {$end ne [format $scan_out_format $index]} { lappend problems "chain $index ends at '$end'" }
        if {[dict size $domains] > 1} { lappend problems "chain $index crosses [dict keys $domains]" }
        dict lappend domain_lengths [lindex [dict keys $domains] 0] $length
        if {$last ne "NULL" && [scan_is_sync_first_stage $last $ties]} { lappend problems "chain $index ends on synchronizer [$last getName]" }
        lappend lengths $length
        incr visited $length
    }
    # Chains never cross clocks, so they are balanced within each clock's share.
    set summary {}
    dict for {domain domain_list} $domain_lengths {
        set longest [tcl::mathfunc::max {*}$domain_list]
        set shortest [tcl::mathfunc::min {*}$domain_list]
        if {$longest - $shortest > max(1, 0.02 * $longest)} { lappend problems "$domain chains of $shortest to $longest flops" }
        lappend summary "[llength $domain_list] on $domain of $shortest to $longest flops"
    }
    if {$visited != $flop_count} { lappend problems "$visited of $flop_count scan flops on chains" }
    verdict scan_chains [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "[join $summary ", "], $flop_count flops in all"}]
}

# Every scan enable, of flops and clock gates alike, hangs on scan_en through buffers of at most the fanout limit.
check scan_enable {
    set enables 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm ne "NULL"} { incr enables }
    }
    set reached 0
    set widest 0
    set buffers 0
    set queue [list [[$block findBTerm $scan_enable] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SCE"} { incr reached; continue }
            set inst [$iterm getInst]
            incr buffers
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
            }
        }
    }
    verdict scan_enable [expr {$enables && $reached == $enables && $widest <= $scan_enable_fanout}] \
        "$reached of $enables scan enables reached through $buffers buffers, at most $widest loads a net"
}

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
