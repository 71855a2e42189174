# PATHS
set block_name outhaul_sync
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set build_dir [setting_from_env BUILD_DIR $project_dir/build]
set tech_dir [setting_from_env TECH_DIR $build_dir/$block_name/tech]
set netlist [setting_from_env NETLIST $build_dir/$block_name/synth/$block_name.synth.v]
set sdc_file [setting_from_env SDC_FILE $project_dir/constraints/$block_name.func.sdc]
set sdc_shift_file [setting_from_env SDC_SHIFT $project_dir/constraints/$block_name.shift.sdc]
set results_dir [setting_from_env RESULTS_DIR $build_dir/$block_name]
source $tech_dir/tech.tcl

# FLOORPLAN
set target_utilization 0.63
set core_aspect 1.5                             ;# width over height
# A frozen outline {width height} of the core in microns replaces the computed one.
set frozen_core {2926.08 1950.48}                 ;# frozen at the RTL freeze
set core_margin_x 7.68                          ;# 16 sites
set core_margin_y 7.56                          ;# 2 rows, 18 Metal1 tracks
set row_height 3.78
set site_width 0.48
set macro_halo 25.0
set row_min_width 14.0
set soft_channel_width 100.0                    ;# narrower channels between macros get a soft blockage
set north_gap 400.0                             ;# FFT pins between the phase-reference banks
set south_gap 350.0                             ;# AXI, clock, reset and test pins
# Shares of the height left between the macro strips.
set south_channel_share 0.18                    ;# impulse logic and control, between the south rows
set lane_band_share 0.30                        ;# each lane band; the rest is the correlator channel
set lane0_column 60.0                           ;# between the west edge and lane 0's state macro

# Macros by master, by the instance that holds them and by count.
set macro_groups {
    lane0_state  RM_IHPSG13_1P_256x64_c2_bm_bist   u_lane0      1
    lane1_state  RM_IHPSG13_1P_256x64_c2_bm_bist   u_lane1      1
    banks        RM_IHPSG13_1P_1024x32_c2_bm_bist  u_phase_ref  4
    averages     RM_IHPSG13_1P_512x64_c2_bm_bist   u_impulse    5
    loop         RM_IHPSG13_1P_256x32_c2_bm_bist   u_impulse    1
}

# PINS
set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2 Metal4}
set pin_spacing_tracks 3
# Edge and strip of each interface. The strip names a stretch of the edge that floorplan.tcl works out.
set pin_groups {
    lane0_inputs  {chan0_*}                                  left   lane0
    lane1_inputs  {chan1_*}                                  left   lane1
    lane0_outputs {sym0_*}                                   right  lane0
    lane1_outputs {sym1_*}                                   right  lane1
    fft           {fft_*}                                    top    north_gap
    control       {axi_* clk rst_n test_mode scan_en scan_in* scan_out*} bottom south_gap
}

# POWER
set supply_net VDD
set ground_net VSS
set rail_width 0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6                        ;# per net pair, so no rail ends far from a strap beside a macro
set strap_m5_width 1.8
set strap_m5_pitch 98.28                        ;# 26 rows, so both nets sit midway between rails
set macro_m5_width 2.0
set macro_m5_pitch 20.0
set macro_grid_halo 5.0                         ;# inside the row halo, so the rails next to a macro keep their vias
# The chip's TopMetal2 straps feed the block where they cross its TopMetal1 straps, so
# every strap is fed at least every 100 um.
set feed_tm2_pitch 100.0

# SCAN
set scan_chains 16
set scan_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable scan_en
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_band 50.0                              ;# serpentine band height in microns
set scan_enable_buffer {sg13g2_buf_2 A X}
set scan_enable_fanout 8                        ;# the Liberty fanout limit
set scan_out_buffer {sg13g2_buf_4 A X}

# SPARE CELLS
# A cluster of logic spares, two reset scan flops and their tie cells at every grid point,
# for later changes in metal only. The flops run on the free clk tree and shift on scan_en.
set spare_mix {
    sg13g2_sdfrbp_1 2
    sg13g2_mux2_1   1
    sg13g2_xor2_1   1
    sg13g2_a21oi_1  1
    sg13g2_o21ai_1  1
    sg13g2_nand2_1  2
    sg13g2_nor2_1   2
    sg13g2_buf_2    2
    sg13g2_inv_1    2
}
set spare_pin_nets {CLK clk SCE scan_en RESET_B high}   ;# other inputs tied low, SCD until stitching
set spare_pitch 230.0
set spare_rows 2
set spare_cluster_width 40.0
set spare_tie_fanout 8                          ;# the Liberty fanout limit

# PLACEMENT
set thread_count [expr {min(8, [setting_from_env THREADS 8])}]
set place_density 0.70
set place_seed [setting_from_env PLACE_SEED 1]

# CLOCK TREE
set report_clocks {clk axi_clk}                 ;# the first clocks the macros
set port_reach 100.0                            ;# um from a pin to its farthest load before a buffer goes in
# The models read the AXI inputs' hold with clock slews up to 0.5 ns at the pins, which
# costs them up to 0.13 ns against the SDC's driver, so hold repair gives them that much
# more slack than the SDC asks for.
set input_hold_tightening {axi_clk 0.10 {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
    axi_bready axi_arvalid axi_araddr* axi_rready}}
set macro_clock_pin A_CLK
set repair_route_iterations 50                  ;# global routing rounds for the repairs after the tree

# GLOBAL ROUTE
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# EXTRACTION
set rcx_rules [setting_from_env RCX_RULES $rcx_rules]

# The floorplan check and the picture read only the settings above.
if {[info exists settings_only] && $settings_only} return

# LIBRARIES
set_thread_count $thread_count
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $stdcell_lib($corner)
    foreach lib $macro_libs($corner) { read_liberty -corner $corner $lib }
}

# DESIGN
if {[info exists from_stage]} {
    read_db $results_dir/$from_stage/$block_name.odb
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_verilog $netlist
    link_design $block_name
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
read_sdc $sdc_file
set rc_corners {slow fast}
source $tech_dir/rc.tcl
set_dont_use $dont_use

# OUTLINE
# The core holds the cells, every flop counted as its scan twin, and the macros at the
# target utilization, in a 3:2 rectangle on the row and site grid.
if {[info exists from_stage]} {
    set core [$block getCoreArea]
    set core_width [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
} else {
    lassign [design_cell_area $block $scan_map] cell_area macro_area
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    if {[llength $frozen_core]} {
        lassign $frozen_core core_width core_height
    } else {
        set core_width [expr {$site_width * round(sqrt($core_aspect * $core_area) / $site_width)}]
        set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
    }
    puts [format "outline: cells %.0f um2 (scan flops), macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
              $cell_area $macro_area $core_width $core_height \
              [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
