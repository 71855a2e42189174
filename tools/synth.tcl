if {[llength $argv] < 4} {
    error "arguments: RTL_LIST TECH_DIR SDC OUT_DIR ?TOP? ?PARAMETERS?"
}
lassign $argv rtl_list tech_dir sdc_file out_dir top parameters
if {$top eq ""} { error "name the top module" }
source $tech_dir/tech.tcl

set_thread_count 4

# LIBRARIES
# The slow cells come first, since the first Liberty file sets the units.
read_liberty -dont_use $synth_dont_use $stdcell_lib(slow)
read_liberty {*}$macro_libs(slow)
read_lef $tech_lef $cell_lef
source $tech_dir/rc.tcl

# RTL
set channel [open $rtl_list r]
set rtl_files {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lappend rtl_files $line
}
close $channel
set rtl_options {}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files

# SETTINGS
# Registers keep their RTL names and stored polarity, and constant or equal ones stay,
# so that the scan step and the sign-off register checks find every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low
set_port_buffer $port_buffer

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
set_timing_derate -late -cell_delay $synth_late_derate

# The reset pins also reach the logic through the test-mode bypass of the synchronizers.
# gatesyn's estimate times that bypass although case analysis blocks it in functional
# mode, and then misses the clock by 0.7 ns on it, so synthesis leaves the reset pins
# untimed. The constraints as written still time them everywhere else.
if {![info exists ::env(SYNTH_UNTIMED_PORTS)] || $::env(SYNTH_UNTIMED_PORTS) eq ""} {
    error "SYNTH_UNTIMED_PORTS names no reset port"
}
set_false_path -from [get_ports $::env(SYNTH_UNTIMED_PORTS)]

# Clock gates that an enable held open would let synthesis drop stay as instantiated.
set clock_gates {}
foreach cell [get_cells -hierarchical -filter "defined(liberty_cell)"] {
    if {[get_name [get_property $cell liberty_cell]] eq $clock_gate_cell} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages -removed $out_dir/$top.removed.txt

# RESULTS
write_netlist $out_dir/$top.synth.v
write_register_record $out_dir/$top.registers.tsv
report_results > $out_dir/$top.results.rpt
report_estimate > $out_dir/$top.estimate.rpt
report_cell_usage -flat > $out_dir/$top.cells.rpt
report_design_area >> $out_dir/$top.cells.rpt
report_checks -path_count 5 -format end > $out_dir/$top.timing.rpt
report_checks -path_count 5 >> $out_dir/$top.timing.rpt
report_check_types -violators > $out_dir/$top.drv.rpt
report_self_check > $out_dir/$top.proof.rpt
