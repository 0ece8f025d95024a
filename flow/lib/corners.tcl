# The platform gives M8 and M9 no resistance, which stops any drop or parasitic estimate that touches the grid.
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Clock nets will run on M5, far below the platform clock estimate of 51 ohm/um.
    set_wire_rc -clock -layer M5
}
