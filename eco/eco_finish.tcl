source flow/ste/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source eco/beam.tcl

set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
set sdc_file constraints/ste_eco_func.sdc
file mkdir $report_dir

# ROUTED ECO DATABASE
set ::clock_tree_built 1
load_stage $eco_dir/5_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# EXTRACTED PARASITICS
# The via resistances are those of the sign-off extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $eco_dir/5_route.spef
}
report_beam eco_route

proc slew_at {pin} {
    set slew [get_property [get_pins $pin] slew_max]
    expr {$slew eq "INF" ? 0 : $slew}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Swaps an RVT cell for the LVT one of the same size, and takes it back when the register behind it is left
# with too little hold slack
proc swap_to_lvt {inst register_pin} {
    global hold_margin swapped
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
        return 0
    }
    replace_cell [$inst getName] $faster
    if {$register_pin ne "" && [pin_slack $register_pin min] < $hold_margin} {
        replace_cell [$inst getName] $master
        return 0
    }
    lappend swapped [$inst getName]
    return 1
}

# THRESHOLD SWAPS
# On the bf_ paths, a cell that drives more than 300 ps of slew, or that lies on a path with under 40 ps of
# setup slack, takes the LVT flavour of the same size. Both flavours share footprint and pins, so the routed
# wires stay as they are.
set setup_margin 40                   ;# ps
set slew_margin 300                   ;# ps, against the 320 ps limit
set hold_margin 10                    ;# ps
set swapped {}

# Output inverter in the fence, ahead of the long wire to the new buffer
foreach name [port_names {bf_out_valid bf_out_data[*]}] {
    set buffer [driver_of [$block findNet $name]]
    set inverter [driver_of [[$buffer findITerm A] getNet]]
    if {[slew_at [$buffer getName]/A] > $slew_margin || [pin_slack [$buffer getName]/Y max] < $setup_margin} {
        swap_to_lvt $inverter ""
    }
}

# Hold buffers between a bf_in pin and its register, from the register back
foreach name [port_names {bf_in_data[*]}] {
    set chain {}
    set net [$block findNet $name]
    set register_pin ""
    while {$register_pin eq ""} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            utl::error ECO 10 "$name reaches no single register through buffers"
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend chain $inst
            set net [[$inst findITerm Y] getNet]
        } else {
            set register_pin [$inst getName]/[[[lindex $loads 0] getMTerm] getName]
        }
    }
    set driven [concat [lmap inst [lrange $chain 1 end] {string cat [$inst getName] /A}] [list $register_pin]]
    foreach inst [lreverse $chain] pin [lreverse $driven] {
        if {[slew_at $pin] > $slew_margin || [pin_slack $register_pin max] < $setup_margin} {
            swap_to_lvt $inst $register_pin
        }
    }
}
puts "cells swapped to LVT: [llength $swapped]"
report_beam eco_final

# SWAP LIST
# The swaps are applied to the routed database in a session of their own. Extraction reorders the wires of
# the database it runs on, and a DEF written after it lost six M2 wires on the way to the GDS.
set channel [open $eco_dir/eco_swaps.txt w]
foreach name $swapped {
    puts $channel "$name [[[$block findInst $name] getMaster] getName]"
}
close $channel
