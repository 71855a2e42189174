proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "views timing: set $name" }
    return $::env($name)
}
set view [setting VIEWS_TIMING_VIEW]
set corner_full [setting VIEWS_TIMING_CORNER]
set work_dir [setting VIEWS_TIMING_DIR]
set block_name [setting BLOCK]
source [setting TECH_DIR]/tech.tcl
set corner ""
foreach key $corners {
    if {$corner_name($key) eq $corner_full} { set corner $key }
}
if {$corner eq ""} { error "views timing: no corner $corner_full in the technology set-up" }

# LIBRARIES AND NETLISTS
read_liberty $stdcell_lib($corner)
read_liberty $work_dir/far_end.lib
if {$view eq "flat"} {
    foreach lib $macro_libs($corner) { read_liberty $lib }
    read_verilog [setting VIEWS_TIMING_NETLIST]
} elseif {$view eq "abstract"} {
    read_liberty [setting VIEWS_TIMING_LIBERTY]
} else {
    error "views timing: VIEWS_TIMING_VIEW is flat or abstract, not $view"
}
read_verilog $work_dir/views_top.v
link_design -hier views_top

# PARASITICS AND CONSTRAINTS
if {$view eq "flat"} {
    read_spef -path u_block [setting VIEWS_TIMING_SPEF]
    read_spef $work_dir/views_top.spef
    with_output_to_variable annotation report_parasitic_annotation
    puts $annotation
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
        error "views timing: the block's nets are not all joined to their drivers"
    }
}
read_sdc $work_dir/views_top_$corner_full.sdc

# SLACK PER PORT AND CLOCK
proc worst_slack {args} {
    with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -digits 4 -format end]
    if {[regexp {No paths found} $text]} { return none }
    if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
        error "views timing: no slack in the report of $args:\n$text"
    }
    return $slack
}

set output [open [setting VIEWS_TIMING_OUTPUT] w]
set count 0
set ports [open $work_dir/ports.tsv r]
while {[gets $ports line] >= 0} {
    lassign [split $line "\t"] port direction - - instance
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set slack [worst_slack -path_delay $delay -from [get_pins $instance/CK] -to [get_clocks $clock]]
            } else {
                set slack [worst_slack -path_delay $delay -from [get_clocks $clock] -to [get_pins $instance/D]]
            }
            puts $output [join [list slack $port $check $clock $slack] "\t"]
            incr count
        }
    }
}
close $ports
puts $output "end\t$count"
close $output
puts "views timing: $view $corner_full, $count checks"
