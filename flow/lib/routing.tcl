proc set_routing_rules {} {
    global signal_layers clock_layers layer_adjustment
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# A net named like an instance can't be told from that instance's pins in SPEF, where a node is written as
# net:index and a pin as instance:pin, so its parasitics are dropped on reading (STA-1652). R8's tree named
# each delay buffer and its output net alike, and 1,271 of its 3,211 clock nets read back without parasitics.
# Such nets get a name of their own before any extraction.
proc separate_net_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        set suffix 0
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            set new ${name}_net[incr suffix]
        }
        $net rename $new
        incr renamed
    }
    puts "nets renamed apart from instances: $renamed"
    return $renamed
}

# EXTRACTION
# The cuts take the platform's RC figures before extraction, as in sign-off's extraction script. On R8's routed
# database the extraction rules gave the same SPEF with and without them, so the flow's and sign-off's
# parasitics agree; the 13 to 14 ps by which the flow read R7 and R8 better than sign-off came from the port
# budget reference (flow/lib/design.tcl). The platform has one set of rules, so the same parasitics are read for
# each corner.
proc set_cut_resistance {} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

proc extract_for_corners {spef} {
    global platform_dir corners
    set_cut_resistance
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
