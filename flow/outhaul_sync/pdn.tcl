# GLOBAL CONNECTIONS
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $supply_net -pin_pattern {^VDD!$}
add_global_connection -net $supply_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
# Rails join the TopMetal1 straps directly, because Metal5 runs parallel to them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset [expr {$row_height / 2.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {$strap_tm1_pitch / 4.0}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The macros bring their supplies up on Metal4, so Metal5 straps cross every pin column.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo $macro_grid_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net $supply_net
check_power_grid -net $ground_net

# FEED POINTS
# One point on each TopMetal1 strap of a net wherever a chip strap crosses it.
set feed_points {}
foreach net_name [list $supply_net $ground_net] {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            if {[$wire getDY] < [$wire getDX]} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            for {set y [expr {$core_bottom + $feed_tm2_pitch / 2.0}]} {$y < $core_top} {set y [expr {$y + $feed_tm2_pitch}]} {
                if {$y * $dbu >= [$wire yMin] && $y * $dbu <= [$wire yMax]} {
                    lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
                }
            }
        }
    }
    lappend feed_points $net_name $points
}
