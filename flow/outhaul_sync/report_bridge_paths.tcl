set block_dir [file normalize [file dirname [info script]]]
foreach library [lsort [glob $block_dir/../lib/*.tcl]] { source $library }
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set report_file [setting REPORT_FILE {}]
if {$report_file eq ""} { error "set REPORT_FILE" }

# ROUTED TIMING
set from_stage finish
set ::clock_tree_built 1
source $block_dir/setup.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} variable {SPEF_SLOW SPEF_FAST} {
    set spef [setting $variable $results_dir/finish/$block_name.spef]
    if {![file readable $spef]} { error "no parasitics $spef" }
    read_spef -corner $corner $spef
}

# CROSSING PATHS
# Each strobe and its receiving flop, the handshake resets into the strobes, the payload
# into the core's copies and the response into the AXI side, for setup and hold at both
# corners.
set axi u_control.u_axi_slave
set core u_control.u_control_regs
set paths [list \
    "$axi.bridge_request*" "$core.request_seen*" \
    "$core.bridge_ack*" "$axi.ack_seen*" \
    "$axi.handshake_rst_n*" "$axi.bridge_request*" \
    "$core.handshake_rst_n*" "$core.bridge_ack*" \
    "$core.core_irq*" "$axi.axi_irq*" \
    "$core.core_live*" "$axi.channels_open*" \
    "$axi.bridge_write*" "$core.core_write*" \
    "$axi.write_address*" "$core.core_address*" \
    "$axi.read_address*" "$core.core_address*" \
    "$axi.write_data*" "$core.core_data*" \
    "$core.bridge_response*" "$axi.axi_bresp*" \
    "$core.bridge_response*" "$axi.axi_rresp*" \
    "$core.bridge_read_data*" "$axi.axi_rdata*"]
lappend paths {*}[setting BRIDGE_EXTRA_PAIRS ""]
set channel [open $report_file w]
set missing 0
foreach {from to} $paths {
    set from_cells [get_cells -quiet $from]
    set to_cells [get_cells -quiet $to]
    if {![llength $from_cells] || ![llength $to_cells]} {
        puts $channel "MISSING $from -> $to"
        incr missing
        continue
    }
    foreach {corner delay} {slow max slow min fast max fast min} {
        set ends [find_timing_paths -from $from_cells -to $to_cells -path_delay $delay -corner $corner]
        if {![llength $ends]} {
            puts $channel "UNTIMED $from -> $to ($corner, $delay)"
            incr missing
            continue
        }
        set end [lindex $ends 0]
        puts $channel [format "%-4s %-5s %8.3f ns  %s -> %s" $corner [dict get {max setup min hold} $delay] [get_property $end slack] \
                           [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
close $channel
puts "bridge paths: [expr {[llength $paths] / 2}] pairs, $missing missing or untimed; report $report_file"
exit [expr {$missing ? 1 : 0}]
