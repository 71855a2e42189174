# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $tech_dir/tracks.tcl

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# RESET BYPASS
# The reset synchronizers' bypass cells stay as drawn in the RTL, so that no
# repair folds a raw reset pin into the logic behind them.
foreach inst [$block getInsts] {
    if {[string match *u_bypass [$inst getName]]} { $inst setDoNotTouch 1 }
}

# MACROS
dict for {group insts} [macro_groups_find $block $macro_groups] { set $group $insts }
set lane0_state [lindex $lane0_state 0]
set lane1_state [lindex $lane1_state 0]
set loop [lindex $loop 0]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $averages 0]] average_width average_height
lassign [macro_size $loop] loop_width loop_height
lassign [macro_size $lane0_state] state_width state_height
set neighbour [expr {2 * $macro_halo}]

# North strip, pins facing south. Bank A lies west of the FFT gap, bank B east of it.
set bank_y [expr {$core_top - $bank_height}]
set gap_left [expr {$core_middle - $north_gap / 2.0}]
set gap_right [expr {$core_middle + $north_gap / 2.0}]
macro_place [lindex $banks 1] [expr {$gap_left - $bank_width}] $bank_y R0 $macro_halo
macro_place [lindex $banks 0] [expr {$gap_left - 2 * $bank_width - $neighbour}] $bank_y R0 $macro_halo
macro_place [lindex $banks 2] $gap_right $bank_y R0 $macro_halo
macro_place [lindex $banks 3] [expr {$gap_right + $bank_width + $neighbour}] $bank_y R0 $macro_halo
if {$gap_left - 2 * $bank_width - $neighbour < $core_left} {
    error "floorplan: the north strip does not fit a core $core_width um wide"
}

# South edge, mirrored so that the pins face north. One macro west of the AXI gap, two east of it.
set east_pair [expr {$core_right - 2 * $average_width - $neighbour}]
macro_place [lindex $averages 0] $core_left $core_bottom MX $macro_halo
macro_place [lindex $averages 1] $east_pair $core_bottom MX $macro_halo
macro_place [lindex $averages 2] [expr {$core_right - $average_width}] $core_bottom MX $macro_halo
set south_gap_left [expr {$core_left + $average_width}]
set south_gap_right $east_pair
if {$south_gap_right - $south_gap_left < $south_gap} {
    error "floorplan: the south gap is [expr {$south_gap_right - $south_gap_left}] um, under $south_gap"
}

# Upper south row, pins facing south onto the channel, its gap above the AXI gap.
set free_height [expr {$core_height - $bank_height - 2 * $average_height}]
set south_channel [expr {$row_height * round($south_channel_share * $free_height / $row_height)}]
set upper_y [expr {$core_bottom + $average_height + $south_channel}]
macro_place [lindex $averages 3] $core_left $upper_y R0 $macro_halo
macro_place [lindex $averages 4] $east_pair $upper_y R0 $macro_halo
macro_place $loop [expr {$core_right - $loop_width}] $upper_y R0 $macro_halo
if {$east_pair + $average_width + $neighbour > $core_right - $loop_width} {
    error "floorplan: the loop macro overlaps the upper south row"
}

# Lane bands, lane 1 below lane 0. Each state macro sits at the west head with its pins
# towards the other lane, where both context controls lie. Lane 0's macro stands a column
# off the west edge, since the chan0 pins lie below it and its input logic is often
# placed above it, and the column is the only short way between them.
set lane_band [expr {$row_height * round($lane_band_share * $free_height / $row_height)}]
set lane1_bottom [expr {$upper_y + $average_height}]
set lane1_top [expr {$lane1_bottom + $lane_band}]
set lane0_bottom $lane1_top
set lane0_top [expr {$lane0_bottom + $lane_band}]
set lane1_state_y [expr {$lane1_bottom + $neighbour}]
set lane0_state_y [expr {$lane0_top - $state_height}]
macro_place $lane1_state $core_left $lane1_state_y MX $macro_halo
macro_place $lane0_state [expr {$core_left + $lane0_column}] $lane0_state_y R0 $macro_halo
if {$lane0_top + $neighbour > $bank_y} {
    error "floorplan: the lane bands reach the north strip"
}

puts [format "floorplan: south channel %.1f um, lane bands %.1f um, correlator channel %.1f um" \
          $south_channel $lane_band [expr {$bank_y - $lane0_top}]]

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
puts "floorplan: [macro_channel_blockages $block $macro_halo $soft_channel_width] soft channel blockages"

# LANE 1 SHADOW
# No vertical layer crosses a macro, so a net from the south channel to the lane 1 band
# must pass a gap of the upper row. Nothing is placed in the band above the upper row's
# east macro, so that logic with pins on both sides ends up beside a gap. A soft blockage
# is not enough here, since the repairs then drop their buffers in the empty rows across
# the macro from their loads.
set upper_east [[lindex $averages 4] getBBox]
set shadow [list [expr {[$upper_east xMin] / double($dbu)}] [expr {$lane1_bottom + $macro_halo}] \
                 [expr {[$upper_east xMax] / double($dbu)}] $lane1_top]
lassign [lmap value $shadow { expr {round($value * $dbu)} }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
puts [format "floorplan: lane 1 band kept clear from %.1f to %.1f um" [lindex $shadow 0] [lindex $shadow 2]]

# UNDER THE UPPER ROW
# Lane 1's logic that overflows its band was placed in the south channel right under the
# upper row's west 512x64 and under the loop macro, across a macro from the rest of the
# lane. Those stretches are kept clear of global placement, and the macros' pin logic
# lies beside them. The rows next to the west macro's pins stay open for its read
# registers, which were otherwise placed in the lane 1 band, across the macro from their
# data pins, where their scan and reset nets went round the macro.
set channel_bottom [expr {$core_bottom + $average_height + $macro_halo}]
set channel_top [expr {$upper_y - $macro_halo}]
set pin_rows 4
soft_blockage $block [list $core_left $channel_bottom [expr {$core_left + $average_width}] \
                          [expr {$channel_top - $pin_rows * $row_height}]]
soft_blockage $block [list [expr {[[$loop getBBox] xMin] / double($dbu)}] $channel_bottom $core_right $channel_top]

# LANE 0 SHADOW
# The same holds for the rows above lane 0's state macro, whose pins face the lane 0 band
# below it. Global placement is kept out of them up to the banks, and out of the corner
# west of bank A.
set lane0_box [$lane0_state getBBox]
set bank_bottom [expr {$bank_y - $macro_halo}]
set bank_west [expr {[[[lindex $banks 0] getBBox] xMin] / double($dbu) - $macro_halo}]
soft_blockage $block [list $core_left [expr {$lane0_top + $macro_halo}] [expr {[$lane0_box xMax] / double($dbu)}] $bank_bottom]
soft_blockage $block [list $core_left $bank_bottom $bank_west $core_top]
puts [format "floorplan: rows above lane 0's state macro kept clear up to %.1f um" [expr {[$lane0_box xMax] / double($dbu)}]]

# PINS
set strip(lane0) [list $lane0_bottom [expr {$lane0_state_y - $macro_halo}]]
set strip(lane1) [list [expr {$lane1_state_y + $state_height + $macro_halo}] $lane1_top]
set strip(north_gap) [list [expr {$gap_left + $macro_halo}] [expr {$gap_right - $macro_halo}]]
set strip(south_gap) [list [expr {$south_gap_left + $macro_halo}] [expr {$south_gap_right - $macro_halo}]]
set east(lane0) [list $lane0_bottom $lane0_top]
set east(lane1) [list $lane1_bottom $lane1_top]
set placed_ports {}
foreach {group patterns edge range} $pin_groups {
    set names [ports_matching $block $patterns]
    if {![llength $names]} { error "floorplan: no port for pin group $group" }
    if {$edge eq "right"} {
        lassign $east($range) low high
    } else {
        lassign $strip($range) low high
    }
    set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high]
    lappend placed_ports {*}$names
}
set loose [lmap name [ports_matching $block *] { if {$name in $placed_ports} continue; set name }]
if {[llength $loose]} { error "floorplan: ports without a pin group: $loose" }
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

# SCAN FLOPS
set enable_net [[$block findBTerm $scan_enable] getNet]
puts "floorplan: [scan_swap_flops $block $scan_map $enable_net] flops swapped for scan flops"
lassign [design_cell_area $block] cell_area macro_area
puts [format "floorplan: utilization %.2f%% (cells %.0f um2, macros %.0f um2)" \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]
