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
