# CLOCKS
# Scan shift runs both clock ports at 50 ns from one tester source.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name axi_clk -period 50.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The chip brings the two clock pins within 0.15 ns of each other, so every path between
# the clocks carries that skew on top of the uncertainty of each clock.
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 0.45
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 0.2
}

# MODE
# Shift mode holds test mode high, which bypasses the reset synchronizers. scan_en stays
# free and is timed as an input, so its paths to the scan flops and clock gates are checked.
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT
source [file join [file dirname [info script]] outhaul_sync.common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# AXI4-Lite ports stay on their own clock
set_input_delay {*}$axi_clock -max 20.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 20.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# every other port, scan_en and the scan chains included
set core_inputs [concat $chan_inputs $sym_inputs $fft_inputs $other_inputs]
set core_outputs [concat $chan_outputs $sym_outputs $fft_outputs $other_outputs]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
