set variant $::env(BREAK)
set directory $::env(FLOORPLAN_DIR)
read_db $directory/3_place.odb
set block [ord::get_db_block]

switch $variant {
    pin {
        set die [$block getDieArea]
        set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
        place_pin -pin_name {tile_tdata[0]} -layer M6 -location [list [ord::dbu_to_microns [$die xMax]] $middle] -force_to_die_boundary
    }
    macro {
        foreach inst [$block getInsts] {
            if {[string match *u_search_h0_b1* [$inst getName]]} {
                $inst setPlacementStatus PLACED
                $inst setOrient R0
                $inst setPlacementStatus FIRM
            }
        }
    }
    default {
        error "unknown variant $variant"
    }
}

write_db $directory/3_place.odb
