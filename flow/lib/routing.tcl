proc set_routing_rules {} {
    global signal_layers clock_layers layer_adjustment bus_layer bus_layer_adjustment macro_name
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment

    # Global routing can't reserve tracks for given nets, so M6 over the search row is only kept half free for the bus.
    set block [ord::get_db_block]
    set row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_name || ![string match *u_search_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {$row eq ""} {
            set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $row x0 y0 x1 y1
            set row [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    set row [lmap coordinate $row {ord::dbu_to_microns $coordinate}]
    set_global_routing_region_adjustment $row -layer $bus_layer -adjustment $bus_layer_adjustment
}
