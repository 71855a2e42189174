set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $project_dir/flow
foreach library [lsort [glob $flow_dir/lib/*.tcl]] { source $library }
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set block_name [setting BLOCK {}]
if {$block_name eq ""} { error "set BLOCK to the block's name" }
set role [setting CORRELATE_ROLE routed]
set endpoint_file [setting ENDPOINT_FILE $project_dir/build/checks/correlation/routed_endpoints.tsv]
set endpoint_count [setting ENDPOINT_COUNT 500]
set limit [setting OPTIMISM_LIMIT_NS 0.25]
set checks {setup slow max hold fast min}

proc endpoint_object {name} {
    set object [get_pins -quiet $name]
    if {[llength $object]} { return $object }
    return [get_ports -quiet $name]
}

proc endpoint_slack {object corner delay} {
    set worst {}
    foreach end [find_timing_paths -to $object -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq {} || $slack < $worst} { set worst $slack }
    }
    return $worst
}

if {$role eq "routed"} {
    # ROUTED TIMING
    set from_stage finish
    set ::clock_tree_built 1
    source $flow_dir/$block_name/setup.tcl
    set_propagated_clock [all_clocks]
    set spef(slow) [setting SPEF_SLOW $results_dir/finish/$block_name.spef]
    set spef(fast) [setting SPEF_FAST $results_dir/finish/$block_name.spef]
    foreach corner {slow fast} {
        if {![file readable $spef($corner)]} { error "no parasitics $spef($corner)" }
        read_spef -corner $corner $spef($corner)
    }

    set lines {}
    foreach {check corner delay} $checks {
        # An endpoint can head a path in more than one group: it keeps its worst slack.
        set worst {}
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count $endpoint_count \
                         -endpoint_path_count 1 -sort_by_slack] {
            set name [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
        }
        set ends {}
        dict for {name slack} $worst { lappend ends [list $name $slack] }
        set ends [lrange [lsort -real -index 1 $ends] 0 $endpoint_count-1]
        foreach item $ends {
            lappend lines [join [list $check $corner {*}$item] \t]
        }
        puts [format "routed: %d %s endpoints at the %s corner, slack %.3f to %.3f ns" [llength $ends] $check \
                  $corner [lindex $ends 0 1] [lindex $ends end 1]]
    }
    file mkdir [file dirname $endpoint_file]
    set channel [open $endpoint_file w]
    puts $channel "check\tcorner\tendpoint\tslack_ns"
    puts $channel [join $lines \n]
    close $channel
    exit 0
}

# STAGE ESTIMATE
# The stage is timed as its own step timed it: ideal clocks before the tree, then
# propagated, with wires estimated from placement before the tree and on global routes
# after it.
set stage $role
set report_file [setting REPORT_FILE $project_dir/build/checks/correlation/$stage.rpt]
set from_stage $stage
set ::clock_tree_built [expr {$stage ne "place"}]
source $flow_dir/$block_name/setup.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    route_global_estimate $min_routing_layer $max_routing_layer $layer_adjustments $repair_route_iterations
} else {
    estimate_parasitics -placement
}
set margin(setup) $setup_margin($stage)
set margin(hold) $hold_margin($stage)

if {![file readable $endpoint_file]} { error "no routed endpoints in $endpoint_file" }
set channel [open $endpoint_file]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

set table {}
set failures 0
set lines [list "stage correlation: $stage estimate, less its margin, against routed and extracted timing" \
               "an endpoint fails when the estimate is more than $limit ns optimistic" ""]
foreach {check corner delay} $checks {
    set compared 0
    set missing 0
    set over 0
    set worst {}
    set sum 0.0
    foreach row $rows {
        lassign [split $row \t] row_check row_corner endpoint routed
        if {$row_check ne $check} continue
        set object [endpoint_object $endpoint]
        set estimate [expr {[llength $object] ? [endpoint_slack $object $corner $delay] : {}}]
        if {$estimate eq {}} {
            incr missing
            lappend table [join [list $check $corner $endpoint $routed - -] \t]
            continue
        }
        set optimism [expr {$estimate - $margin($check) - $routed}]
        lappend table [join [list $check $corner $endpoint $routed [format %.4f $estimate] [format %.4f $optimism]] \t]
        incr compared
        set sum [expr {$sum + $optimism}]
        if {$optimism > $limit} { incr over }
        if {$worst eq {} || $optimism > [lindex $worst 0]} { set worst [list $optimism $endpoint $estimate $routed] }
    }
    if {!$compared} {
        lappend lines "FAIL $check at the $corner corner: no endpoint compared"
        incr failures
        continue
    }
    lassign $worst worst_optimism worst_endpoint worst_estimate worst_routed
    lappend lines [format "%s at the %s corner, margin %.2f ns: %d endpoints, %d without a path at this stage, mean optimism %+.3f ns" \
                       $check $corner $margin($check) $compared $missing [expr {$sum / $compared}]]
    lappend lines [format "  most optimistic %+.3f ns at %s (estimate %.3f ns, routed %.3f ns)" \
                       $worst_optimism $worst_endpoint $worst_estimate $worst_routed]
    set verdict [expr {$over || $missing ? "FAIL" : "PASS"}]
    lappend lines [format "%s %s: %d of %d endpoints over %.2f ns" $verdict $check $over $compared $limit]
    if {$verdict eq "FAIL"} { incr failures }
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
set channel [open [file rootname $report_file].tsv w]
puts $channel "check\tcorner\tendpoint\trouted_ns\testimate_ns\toptimism_ns"
puts $channel [join $table \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
