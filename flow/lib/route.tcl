# DETOURED NETS
# Routed signal nets whose wire is RATIO times the half-perimeter of their pin centres or
# longer, among nets spanning SHORTEST microns or more.
proc route_detoured_nets {block ratio shortest} {
    set dbu [$block getDbUnitsPerMicron]
    set detoured {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$span < $shortest} continue
        if {[$wire getLength] / double($dbu) >= $ratio * $span} { lappend detoured $net }
    }
    return $detoured
}

# GLOBAL ROUTES FOR TIMING
# Routes globally with the block's layer adjustments and times the wires on the routes.
proc route_global_estimate {min_layer max_layer layer_adjustments iterations} {
    set_routing_layers -signal $min_layer-$max_layer
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $iterations
    estimate_parasitics -global_routing
}
