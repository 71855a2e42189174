# CLOCKS
create_clock -name clk -period 9.009 [get_ports clk]
# Both clocks come from one source and axi_clk rises with every other clk edge. The
# crossings between them are timed as single-cycle paths with no exception.
create_clock -name axi_clk -period 18.018 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The chip brings the two clock pins within 0.15 ns of each other, so every path between
# the clocks carries that skew on top of the uncertainty of each clock.
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 0.45
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 0.2
}

# MODE
# Functional mode holds test_mode low, which puts the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low. Every flop then takes its functional data and every
# clock gate its own enable.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
source [file join [file dirname [info script]] outhaul_sync.common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# channelizer, west edge
set_input_delay {*}$core_clock -max 4.0 $chan_inputs
set_input_delay {*}$core_clock -min 0.0 $chan_inputs
set_output_delay {*}$core_clock -max 4.0 $chan_outputs
set_output_delay {*}$core_clock -min 0.0 $chan_outputs

# symbol buffer, east edge
set_input_delay {*}$core_clock -max 3.6 $sym_inputs
set_input_delay {*}$core_clock -min 0.0 $sym_inputs
set_output_delay {*}$core_clock -max 3.6 $sym_outputs
set_output_delay {*}$core_clock -min 0.0 $sym_outputs

# FFT link, north edge
set_input_delay {*}$core_clock -max 5.85 $fft_inputs
set_input_delay {*}$core_clock -min 0.0 $fft_inputs
set_output_delay {*}$core_clock -max 5.85 $fft_outputs
set_output_delay {*}$core_clock -min 0.0 $fft_outputs

# AXI4-Lite on axi_clk, south edge (axi_aresetn included)
set_input_delay {*}$axi_clock -max 9.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 9.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# resets and test ports on clk (rst_n release is timed as recovery and removal at its synchronizer)
set_input_delay {*}$core_clock -max 5.85 $other_inputs
set_input_delay {*}$core_clock -min 0.0 $other_inputs
set_output_delay {*}$core_clock -max 5.85 $other_outputs
set_output_delay {*}$core_clock -min 0.0 $other_outputs

# EXCEPTIONS
# axi_aresetn also releases the bridge's reset synchronizer on clk. Its budget counts on
# axi_clk and would leave 9 ps before the next clk edge, but the release is asynchronous
# to clk and that synchronizer resolves it, so the paths into clk keep a bound of one clk
# period inside the block in place of the single-cycle check. The bound also covers the
# test-mode bypass of that synchronizer, which synthesis may merge into the core logic.
set_max_delay [expr {9.0 + 9.009}] -ignore_clock_latency -from [get_ports axi_aresetn] -to [get_clocks clk]
