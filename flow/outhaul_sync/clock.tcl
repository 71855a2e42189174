# SETTINGS
set clock_cluster_size 8                        ;# the Liberty fanout limit binds the leaves too
set clock_fanout 8
set macro_clock_advance 0.9                     ;# ns at the slow corner, for the SRAMs' input hold
set macro_gate_pins {CLK GCLK}
set macro_trunk_buffers {sg13g2_buf_16 sg13g2_buf_16 A X}   ;# head, repeaters and their pins
# Trunk delay foretold at the slow corner, per millimetre and for trunk buffer and gate.
set macro_trunk_rate 0.27
set macro_trunk_fixed 0.25
set macro_trunk_span 600.0                      ;# um between trunk repeaters, for sharp edges at the gates

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic, and placement
# put in only those that its repairs needed.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# buffer_ports passes by an input that meets a kept cell, such as the reset bypass, so
# those ports get their buffer by hand. The kept cell itself stays as it is. It also
# passes by an input that already drives a buffer from placement, which can lie far
# inside, such as the head of a scan chain. A data input whose farthest load lies beyond
# port_reach gets a buffer at its pin too, so that no long wire hangs on the pin.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set kept [llength [lmap iterm [$net getITerms] { if {![[$iterm getInst] isDoNotTouch]} continue; set iterm }]]
    set box [$bterm getBBox]
    set reach 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - [$box xCenter]) + abs($y - [$box yCenter]))}]
    }
    set far [expr {[$bterm getName] ni $clock_ports && $reach > $port_reach * $dbu}]
    if {!$kept && !$far} continue
    set stem port_[string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $stem -net_name ${stem}_net
    puts "clock: port [$bterm getName] buffered by hand"
    # The repairs below would take a far port's buffer out again as one of a pair.
    if {!$far} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match $stem* [[$iterm getInst] getName]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
detailed_placement

# CLOCK TREES
# The SRAMs come off their gated nets while the trees are built, so that the builder
# balances the registers alone. Each is clocked ahead of them afterwards.
set detached [clock_detach_macros $block $macro_clock_pin]
puts "clock: [dict size $detached] macro clock pins detached"
spare_keep $block 0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size
spare_keep $block 1
report_cts

# TREE BALANCE
# axi_clk reaches far fewer registers than clk, and its tree came out about 1.7 ns
# shorter at the slow corner. Buffers strung at its root bring its mean arrival to clk's,
# so that a chip that balances its own sinks of both clocks drives the two pins together,
# as the constraints time them. Each buffer is added while it brings the slow corner's
# gap nearer zero.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_port [$block findBTerm axi_clk]
set balance_port_net [$balance_port getNet]
set balance_box [$balance_port getBBox]
set core [$block getCoreArea]
set balance_location [list [$balance_box xCenter] [expr {max([$balance_box yCenter], [$core yMin])}]]
set reference {}
foreach corner {slow fast} {
    dict set reference $corner [mean_clock_arrival clk $corner]
}
set balance_gap [expr {[dict get $reference slow] - [lindex [clock_sink_spread $balance_port_net $clock_buffers slow] 0]}]
set balance_step 0.0
set balance_count 0
while {$balance_gap > $balance_step / 2.0} {
    if {$balance_count >= 40} { error "clock: axi_clk still [format %.3f $balance_gap] ns short after $balance_count buffers" }
    set loads [clock_net_loads $balance_port_net]
    set net [clock_new_buffer $block sg13g2_buf_4 clock_balance_$balance_count $balance_port_net $balance_location {A X}]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    incr balance_count
    estimate_parasitics -placement
    set gap [expr {[dict get $reference slow] - [lindex [clock_sink_spread $balance_port_net $clock_buffers slow] 0]}]
    set balance_step [expr {$balance_gap - $gap}]
    set balance_gap $gap
}
foreach corner {slow fast} {
    puts [format "clock: %d buffers at the axi_clk root, mean arrival %s: clk %.3f ns, axi_clk %.3f ns" $balance_count $corner \
              [dict get $reference $corner] [mean_clock_arrival axi_clk $corner]]
}
detailed_placement

# Port budgets follow the tree's mean arrival from here on.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO TAPS
# A macro's own copy of its gate takes the clock from the ungated tree, so that its
# trunk does not run through the gate's register tree.
set ungated {}
foreach item [clock_subtree_nets [[$block findBTerm [lindex $report_clocks 0]] getNet] $clock_buffers] {
    lappend ungated [lindex $item 0]
}
set spread {}
set taps {}
dict for {name item} $detached {
    lassign $item macro_pin root
    set root_name [$root getName]
    if {![dict exists $spread $root_name]} {
        dict set spread $root_name [clock_sink_spread $root $clock_buffers slow]
    }
    set mean [lindex [dict get $spread $root_name] 0]
    set target [expr {$mean - $macro_clock_advance}]
    lassign [clock_tap_choose $ungated slow $target $macro_pin $clock_fanout \
                 $macro_trunk_rate $macro_trunk_fixed $dbu] net time distance foretold order
    if {$net eq ""} { error "clock: no tap with room on the clock tree for $name" }
    puts [format "clock: %s tapped at %s (%.3f ns), %.0f um away in %s first, foretold %.3f ns" \
              $name [$net getName] $time $distance $order $foretold]
    set gate [[clock_net_driver $root] getInst]
    set span [expr {round($macro_trunk_span * $dbu)}]
    dict set taps $name [clock_tap_build $block $macro_pin $gate $macro_gate_pins $net $macro_trunk_buffers $span $order]
}
puts "clock: [tcl::mathop::+ {*}[dict values $taps]] cells in the macro trunks"
detailed_placement
estimate_parasitics -placement

dict for {name item} $detached {
    lassign $item macro_pin root
    lassign [dict get $spread [$root getName]] mean
    set arrival [clock_arrival [clock_iterm_name $macro_pin] slow]
    puts [format "clock: %s at %.3f ns, registers of %s at %.3f ns, advance %.3f ns" \
              $name $arrival [$root getName] $mean [expr {$mean - $arrival}]]
}

# REPAIR
# The repairs time the wires on global routes, which see each net's layers and its way
# round the macros and through crowded rows, where placement wires do not.
route_global_estimate $min_routing_layer $max_routing_layer $layer_adjustments $repair_route_iterations
global_route -start_incremental
repair_design -slew_margin $slew_margin(cts) -cap_margin $cap_margin(cts)
repair_timing -setup -setup_margin $setup_margin(cts)
timing_tighten_input_hold $input_hold_tightening
repair_timing -hold -setup_margin $setup_margin(cts) -hold_margin $hold_margin(cts)
timing_repair_shift_hold $sdc_file $sdc_shift_file {slow fast} $setup_margin(cts) $hold_margin(cts)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
puts "clock: [timing_keep_port_buffers $block] port buffers kept out of the later repairs"
