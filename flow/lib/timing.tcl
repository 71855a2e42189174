# SLACK SUMMARY

# One line a corner: setup and hold as worst and total slack.
proc timing_summary {stage corners} {
    set summary {}
    foreach corner $corners {
        set setup_wns [worst_slack -max -scene $corner]
        set setup_tns [total_negative_slack -max -scene $corner]
        set hold_wns [worst_slack -min -scene $corner]
        set hold_tns [total_negative_slack -min -scene $corner]
        puts [format "%s: %s corner, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
                  $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        dict set summary $corner [list $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    return $summary
}

# Spread of the register clock pins of one clock about their mean, cells of the masters in skip_cells left out.
proc timing_register_spread {clock corner skip_cells} {
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $skip_cells} continue
        set time [clock_arrival [get_full_name $pin] $corner]
        if {$time ne {}} { lappend times $time }
    }
    if {![llength $times]} { return {} }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] [llength $times]
}

# Register spread of each clock, and the lead of each macro's clock pin on the mean of
# the registers of the first clock, one line a clock or macro and corner.
proc timing_clock_report {stage block clocks corners skip_cells macro_pin} {
    foreach corner $corners {
        foreach clock $clocks {
            lassign [timing_register_spread $clock $corner $skip_cells] mean low high count
            puts [format "%s: %s at the %s corner, %d registers, mean arrival %.3f ns, spread %.3f to +%.3f ns" \
                      $stage $clock $corner $count $mean $low $high]
            if {$clock eq [lindex $clocks 0]} { set first_mean $mean }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set arrival [clock_arrival "[$inst getName]/$macro_pin" $corner]
            if {$arrival eq {}} continue
            puts [format "%s: %s corner, %s clock at %.3f ns, %.3f ns ahead of the registers" \
                      $stage $corner [$inst getName] $arrival [expr {$first_mean - $arrival}]]
        }
    }
}

proc timing_macro_inputs {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            lappend pins $pin
        }
    }
    return $pins
}

# MODES
# Case analysis and exceptions on the ports belong to one mode, so they are cleared
# before the constraints of the next mode are read.
proc timing_read_mode {sdc_file} {
    foreach port [all_inputs] { unset_case_analysis $port }
    unset_path_exceptions -from [all_inputs]
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Hold repair in the shift mode follows that in the functional mode. The functional
# constraints are read again first, so that both setup figures see the same port budgets.
proc timing_repair_shift_hold {func_sdc shift_sdc corners setup_margin hold_margin} {
    timing_read_mode $func_sdc
    set before [lmap corner $corners { worst_slack -max -scene $corner }]
    timing_read_mode $shift_sdc
    timing_summary shift $corners
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    timing_summary shift $corners
    timing_read_mode $func_sdc
    set after [lmap corner $corners { worst_slack -max -scene $corner }]
    foreach corner $corners old $before new $after {
        puts [format "shift hold: %s corner, functional setup WNS %.3f ns before, %.3f ns after" $corner $old $new]
    }
    # A shift cell on a path that both modes use can cost functional setup, which is repaired at once.
    if {[tcl::mathfunc::min {*}$after] < min($setup_margin, [tcl::mathfunc::min {*}$before]) - 0.001} {
        repair_timing -setup -setup_margin $setup_margin
        timing_summary func $corners
    }
}

# Lowers the minimum input delay of the given inputs from the SDC's 0 to -margin, so that
# hold repair leaves them margin more slack. Triples of clock, margin and port patterns.
# The next read of the SDC ends it.
proc timing_tighten_input_hold {tightenings} {
    foreach {clock margin patterns} $tightenings {
        set ports [get_ports $patterns]
        set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] $ports
        puts [format "input hold: %d inputs on %s held to %.3f ns more slack" [llength $ports] $clock $margin]
    }
}

# Keeps the buffers between the ports and the logic out of the repairs that follow.
# Hold repair in the shift mode shrank them to add delay, which costs functional setup
# that it does not see and that the estimate after the tree had counted on.
proc timing_keep_port_buffers {block} {
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isCore] || ![string match *buf* [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            incr count
        }
        # An output keeps the whole string of buffers behind its port buffer, such as
        # the buffer that ends a scan chain, which shift hold repair also shrank.
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set seen {}
        while {$net ne "NULL" && [$net getName] ni $seen} {
            lappend seen [$net getName]
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match *buf* [[$driver getMaster] getName]]} break
            if {![$driver isDoNotTouch]} {
                $driver setDoNotTouch 1
                incr count
            }
            set net "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
    }
    return $count
}
