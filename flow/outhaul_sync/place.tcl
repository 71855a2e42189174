# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The scan enable stays whole until its own tree is built after stitching, since the
# placer would buffer it for functional timing, where it is a constant.
set_dont_touch [get_nets $scan_enable]
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
set scan_masters [dict values $scan_map]
set chains [scan_stitch $block $scan_masters $scan_chains [expr {round($scan_band * $dbu)}] \
                [list [lindex $tie_high 0] [lindex $tie_low 0]] $scan_out_buffer \
                $scan_in_format $scan_out_format]
foreach chain $chains {
    lassign $chain index domain length
    puts "place: scan chain $index on $domain, $length flops"
}
unset_dont_touch [get_nets $scan_enable]
lassign [scan_enable_tree $block $scan_enable $scan_enable_buffer $scan_enable_fanout] buffers levels
puts "place: $scan_enable tree of $buffers buffers in $levels levels"
puts "place: [spare_keep $block 1] spare cells kept out of the repairs"

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin(place) -cap_margin $cap_margin(place)
repair_timing -setup -setup_margin $setup_margin(place)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# The scan cells and the enable tree came after the global connections were made.
global_connect
