# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/${block_name}_routed.spef
stage_read_extraction $stage_dir/${block_name}_routed.spef {slow fast}
array set missed {setup 0 hold 0 limits 0 shift 0}
dict for {corner slacks} [timing_summary eco {slow fast}] {
    lassign $slacks setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < 0} { set missed(setup) 1 }
    if {$hold_wns < 0} { set missed(hold) 1 }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
if {[string match *VIOLATED* $limits]} {
    puts $limits
    set missed(limits) 1
}
timing_read_mode $sdc_shift_file
dict for {corner slacks} [timing_summary eco_shift {slow fast}] {
    if {[lindex $slacks 2] < 0} { set missed(shift) 1 }
}
timing_read_mode $sdc_file

# TREE BALANCE
# The tree stage balanced axi_clk's tree to clk's on placement estimates, before the
# SRAMs' clock taps loaded clk's tree and before routing. On the extracted parasitics
# the string at the axi_clk root gains or loses as many buffers as the slow corner's gap
# holds, each worth the string's mean delay per buffer, rounded to the nearest.
set balance_port_net [[$block findBTerm axi_clk] getNet]
set string {}
set net $balance_port_net
while {1} {
    set loads [clock_net_loads $net]
    if {[llength $loads] != 1 || ![string match clock_balance_* [[[lindex $loads 0] getInst] getName]]} break
    set cell [[lindex $loads 0] getInst]
    lappend string $cell
    set net [[$cell findITerm X] getNet]
}
if {![llength $string]} { error "eco: no buffer string at the axi_clk root" }
set string_delay [expr {([clock_arrival [[lindex $string end] getName]/X slow] \
                         - [clock_arrival [[lindex $string 0] getName]/A slow]) / [llength $string]}]
set balance_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set balance_trim [expr {round($balance_gap / $string_delay)}]
puts [format "eco: axi_clk %.3f ns ahead of clk at the slow corner, %d buffers of %.3f ns at its root, trim %+d" \
          $balance_gap [llength $string] $string_delay $balance_trim]

# REPAIR
# Only a routed block that misses timing in either mode, or a slew or load limit, is
# changed, and only the repair of what it misses runs. A hold repair to its margin after
# a lone slew miss had shrunk port buffers and spent a nanosecond of setup that the
# earlier stages had counted on. Fillers come out so that new cells find room, and the
# nets of every new, resized or moved cell are routed again.
if {$balance_trim != 0 || $missed(setup) || $missed(hold) || $missed(limits) || $missed(shift)} {
    puts "eco: repairing [lmap kind {setup hold limits shift} { if {!$missed($kind)} continue; set kind }]"
    puts "eco: [expr {abs($balance_trim)}] buffers [expr {$balance_trim > 0 ? {added to} : {taken from}}] the axi_clk string"
    set snapshot [eco_snapshot $block]
    remove_fillers
    global_route -start_incremental
    # The string is kept out of the repairs, so each of its buffers is freed while its
    # input moves and kept again after.
    set location [[lindex $string 0] getLocation]
    for {set index 0} {$index < $balance_trim} {incr index} {
        set head [[lindex [clock_net_loads $balance_port_net] 0] getInst]
        set net [clock_new_buffer $block sg13g2_buf_4 clock_balance_eco_$index $balance_port_net $location {A X}]
        $head setDoNotTouch 0
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        $head setDoNotTouch 1
        [[clock_net_driver $net] getInst] setDoNotTouch 1
    }
    for {set index 0} {$index < -$balance_trim} {incr index} {
        set head [[lindex [clock_net_loads $balance_port_net] 0] getInst]
        set head_net [[$head findITerm X] getNet]
        set next [[lindex [clock_net_loads $head_net] 0] getInst]
        $head setDoNotTouch 0
        $next setDoNotTouch 0
        [$next findITerm A] disconnect
        [$next findITerm A] connect $balance_port_net
        $next setDoNotTouch 1
        odb::dbInst_destroy $head
        odb::dbNet_destroy $head_net
    }
    if {$missed(limits)} {
        repair_design -slew_margin $slew_margin(route) -cap_margin $cap_margin(route)
    }
    if {$missed(setup)} {
        repair_timing -setup -setup_margin $setup_margin(route)
    }
    if {$missed(hold)} {
        repair_timing -hold -setup_margin $setup_margin(route) -hold_margin $hold_margin(route)
    }
    if {$missed(shift)} {
        timing_repair_shift_hold $sdc_file $sdc_shift_file {slow fast} $setup_margin(route) $hold_margin(route)
    }
    detailed_placement
    check_placement -verbose
    global_connect
    set touched [eco_touched_nets $block $snapshot]
    if {$balance_trim != 0} {
        lappend touched $balance_port_net
    }
    puts "eco: [eco_destroy_wires $touched] of [llength $touched] touched nets unrouted"
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
    detailed_route -output_drc $stage_dir/drc_eco.rpt -verbose 1
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
} else {
    puts "eco: timing met on extracted parasitics, nothing repaired"
}
