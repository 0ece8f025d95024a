proc set_routing_rules {} {
    global signal_layers clock_layers layer_adjustment
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}
