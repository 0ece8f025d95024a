source flow/ste/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source eco/beam.tcl
source eco/endpoints.tcl
source eco/path_fix.tcl
source eco/route_fix.tcl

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
# The port budgets follow the register nearest the clock's mean, so they are read again on the extracted
# parasitics: at SS for setup, at FF for hold, as sign-off's sessions do. Read on loading, before any
# parasitics, they left E9h's report here with no setup endpoint missing, where sign-off read -5.2 ps on
# tile_tready_reg/D.
read_constraints_at SS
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
puts "bf_ cells swapped to LVT: [llength $swapped]"

# ECO ENDPOINTS
# An endpoint is the ECO's when it misses after routing and either met in the base, or misses by more than
# the tolerance beyond its base slack. Each goes back to its base slack, or to zero or the hold margin.
set tolerance 2                       ;# ps, re-route noise on inherited misses
set hold_repair_margin 6              ;# ps
set setup_guard 10                    ;# ps kept on a cell that is slowed for hold
set setup_goal 3                      ;# ps
set base_setup [read_slacks $eco_dir/base_setup.txt]
set base_hold [read_slacks $eco_dir/base_hold.txt]
lassign [clock_network $block] clock_cells clock_nets

proc endpoint_slack {name delay} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $delay -to [endpoint_object $name] -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

proc pin_side_slack {name side} {
    set slack [get_property [sta::find_pin $name] slack_$side]
    expr {$slack eq "INF" ? 1e9 : $slack}
}

proc is_sequential {master} {
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Cells that drive the worst path to an endpoint, each with its output pin. Registers and clock gates keep
# their masters, so that no leaf of the frozen tree sees another load.
proc path_cells {name delay} {
    global clock_cells
    set cells {}
    foreach path [find_timing_paths -path_delay $delay -to [endpoint_object $name] -group_path_count 1] {
        foreach pin [[$path path] pins] {
            if {![$pin is_driver] || [$pin is_top_level_port]} continue
            set pin_name [get_full_name $pin]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[dict exists $clock_cells [$inst getName]] || [is_sequential [$inst getMaster]]} continue
            lappend cells [list $inst $pin_name]
        }
    }
    return $cells
}

# The next threshold flavour of the same cell and size, or nothing
proc flavour {master direction} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set name $stem[lindex $order $index]
    if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $name
}

proc sorted_by_slack {slacks} {
    lsort -real -index 1 [lmap name [dict keys $slacks] {list $name [dict get $slacks $name]}]
}

proc goal {base name limit} {
    expr {[dict exists $base $name] && [dict get $base $name] < 0 ? [dict get $base $name] : $limit}
}

# SETUP SWAPS
# Cells on the worst path to each ECO setup endpoint take the next faster flavour, one at a time, while the
# endpoint gains and the hold slack through the cell stays above the hold margin or where it was. The goal
# is a few ps above zero, because the path fixes below are judged on estimates for the nets that they
# change, and sign-off read one such fix 0.9 ps below its estimate (tile_tdata[4] to tile_tready_q/D, +0.3 ps
# estimated, -0.6 ps in sign-off).
set setup_targets [eco_endpoints [endpoint_slacks max $setup_goal] $base_setup $setup_goal $tolerance]
set setup_swaps 0
foreach entry [sorted_by_slack $setup_targets] {
    lassign $entry name slack
    set target [goal $base_setup $name $setup_goal]
    for {set pass 0} {$pass < 3 && $slack < $target} {incr pass} {
        set gained 0
        foreach cell [path_cells $name max] {
            lassign $cell inst pin
            set master [[$inst getMaster] getName]
            set faster [flavour $master faster]
            if {$faster eq ""} continue
            set hold_before [pin_side_slack $pin min]
            replace_cell [$inst getName] $faster
            set after [endpoint_slack $name max]
            if {$after < $slack + 0.1 || [pin_side_slack $pin min] < min($hold_repair_margin, $hold_before)} {
                replace_cell [$inst getName] $master
                continue
            }
            lappend swapped [$inst getName]
            incr setup_swaps
            set slack $after
            set gained 1
            if {$slack >= $target} break
        }
        if {!$gained} break
    }
}
puts "setup endpoints of the ECO: [dict size $setup_targets], threshold swaps for them: $setup_swaps"

# PATH FIXES
# An ECO setup endpoint still under the goal after the threshold swaps, on the extracted parasitics, first
# gets its port input buffer and then the logic cells of its worst path sized up (judged on the extracted
# parasitics, which a resized cell keeps), then the pin swaps and repeaters of eco.tcl on its worst path,
# judged with the changed nets estimated, in up to three rounds. eco_write.tcl makes the same changes from the list and routes the changed nets among the kept wires
# of all others. The fixes are made only under the goal, so that a met ECO keeps its routes.
set path_goal $setup_goal
set path_targets [eco_endpoints [endpoint_slacks max $path_goal] $base_setup $path_goal $tolerance]
set path_cells {}
set path_pins {}
set path_sizes {}
if {[dict size $path_targets] > 0} {
    set before_connections [connections $block]
    set skip_nets {}
    foreach net [$block getNets] {
        if {[string match eco_*_inner [$net getName]]} {
            lappend skip_nets [$net getName]
        }
    }
    # The estimates read a long net several ps better than its extracted parasitics (E9k: tile_tdata[1] to
    # tile_tready_reg/D -2.9 ps extracted, +3.3 ps with its 114-um port wire estimated), so each endpoint's
    # slack is kept on the extracted figure, and only the gains of the fixes, each judged on estimates before
    # and after, are added to it.
    set started 0
    set round_count 0
    foreach entry [sorted_by_slack $path_targets] {
        lassign $entry name slack
        set endpoint [endpoint_object $name]
        set extracted [endpoint_slack_now $endpoint]
        for {set round 0} {$round < 3} {incr round} {
            if {$extracted >= $path_goal} break
            # First the port's input buffer, read on the extracted parasitics
            set before [endpoint_slack_now $endpoint]
            foreach size [size_port_buffers $endpoint $clock_cells] {
                dict set path_sizes {*}$size
            }
            foreach size [size_path_cells $endpoint $clock_cells $hold_repair_margin] {
                dict set path_sizes {*}$size
            }
            set extracted [expr {$extracted + [endpoint_slack_now $endpoint] - $before}]
            if {$extracted >= $path_goal} {
                puts [format "routed ECO setup endpoint %s, round %d: %.1f ps extracted" $name $round $extracted]
                break
            }
            if {!$started} {
                set first [lindex [lindex [path_entries $endpoint {}] 0] 0]
                if {$first eq ""} {
                    utl::error ECO 42 "no cell on the path to $name to start the estimates"
                }
                set first_net ""
                foreach iterm [$first getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
                        set first_net [$net getName]
                    }
                }
                if {$first_net eq ""} {
                    utl::error ECO 41 "no net to start the estimates on the path to $name"
                }
                start_estimates $first_net
                set started 1
            }
            set start [endpoint_slack_now $endpoint]
            lassign [swap_pins_on_path $endpoint $hold_repair_margin {}] kept nets
            lassign [repeat_long_nets $endpoint {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} 50 \
                $hold_repair_margin $skip_nets eco_route_repeat$round_count] added nets
            incr round_count
            set end [endpoint_slack_now $endpoint]
            set gain [expr {$end - $start}]
            puts [format "routed ECO setup endpoint %s, round %d: %.1f -> %.1f ps extracted with the estimated gain" \
                $name $round $extracted [expr {$extracted + $gain}]]
            set extracted [expr {$extracted + $gain}]
            if {$gain < 0.1} break
        }
    }
    lassign [connection_changes $block $before_connections] path_cells path_pins
}
puts "path fixes after routing: [dict size $path_sizes] cells resized, [llength $path_cells] new cells, [llength $path_pins] pins on other nets"
set channel [open $eco_dir/eco_paths.txt w]
dict for {name master} $path_sizes {
    puts $channel [list size $name $master]
}
foreach line $path_cells {
    puts $channel [concat cell $line]
}
foreach line $path_pins {
    puts $channel [concat pin $line]
}
close $channel

# HOLD SWAPS
read_constraints_at FF
# Cells on the shortest path to each ECO hold endpoint take the next slower flavour while the endpoint gains
# and the setup slack through the cell stays above the guard or where it was.
set hold_targets [eco_endpoints [endpoint_slacks min 0] $base_hold 0 $tolerance]
set hold_swaps 0
set hold_left {}
foreach entry [sorted_by_slack $hold_targets] {
    lassign $entry name slack
    set target [goal $base_hold $name $hold_repair_margin]
    foreach cell [path_cells $name min] {
        if {$slack >= $target} break
        lassign $cell inst pin
        set master [[$inst getMaster] getName]
        set slower [flavour $master slower]
        if {$slower eq ""} continue
        set setup_before [pin_side_slack $pin max]
        replace_cell [$inst getName] $slower
        set after [endpoint_slack $name min]
        if {$after < $slack + 0.1 || [pin_side_slack $pin max] < min($setup_guard, $setup_before)} {
            replace_cell [$inst getName] $master
            continue
        }
        lappend swapped [$inst getName]
        incr hold_swaps
        set slack $after
    }
    if {$slack < $target} {
        dict set hold_left $name $target
    }
}
puts "hold endpoints of the ECO: [dict size $hold_targets], threshold swaps for them: $hold_swaps"

# HOLD BUFFERS
# An endpoint still short of its goal gets up to three buffers in front of its pin, each kept only while the
# endpoint's setup slack stays at zero or better. The buffers are placed and routed by eco_write.tcl, so
# their nets are estimated here.
set hold_cell BUFx2_ASAP7_75t_R
set hold_buffers {}
if {[dict size $hold_left] > 0} {
    est::set_parasitics_src placement
}
dict for {name target} $hold_left {
    if {[string first / $name] < 0} {
        puts "hold endpoint $name is a port and gets no buffer"
        continue
    }
    for {set count 0} {$count < 3 && [endpoint_slack $name min] < $target} {incr count} {
        set load [sta::sta_to_db_pin [sta::find_pin $name]]
        set load_inst [$load getInst]
        set input_net [$load getNet]
        lassign [$load_inst getLocation] x y
        set index [llength $hold_buffers]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_cell -load_pins [sta::find_pin $name] \
            -location [list [micron $x] [micron $y]] -buffer_name eco_hold_$index -net_name eco_hold_${index}_net]]
        set output_net [[$buffer findITerm Y] getNet]
        foreach net [list $input_net $output_net] {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
        if {[endpoint_slack $name max] < 0} {
            # Taken out again: the load returns to its net, and the buffer and its net are removed.
            $load disconnect
            $load connect $input_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
            est::estimate_parasitic_net [sta::find_net [$input_net getName]]
            puts "hold endpoint $name: a buffer would cost setup, none kept"
            break
        }
        lappend hold_buffers [list [$buffer getName] $hold_cell $x $y [$input_net getName] [$output_net getName] \
            [$load_inst getName] [[$load getMTerm] getName]]
    }
}
puts "hold buffers: [llength $hold_buffers]"
report_beam eco_final

# ENDPOINT REPORT
# Every ECO endpoint of the two lists with its slack now, then the inherited misses that are left, also in the
# log. The constraints are read for each side outside the report file, since reading them captures the log.
set report {}
foreach {side targets base delay corner} [list setup $setup_targets $base_setup max SS hold $hold_targets $base_hold min FF] {
    read_constraints_at $corner
    foreach entry [sorted_by_slack $targets] {
        lassign $entry name before
        lappend report [format "%s %-50s base %8s  routed %8.1f  final %8.1f" $side $name \
            [expr {[dict exists $base $name] ? [format %.1f [dict get $base $name]] : "met"}] $before [endpoint_slack $name $delay]]
    }
    set missing [endpoint_slacks $delay 0]
    set inherited 0
    set own 0
    dict for {name slack} $missing {
        if {[dict exists $base $name] && $slack >= [dict get $base $name] - $tolerance} {
            incr inherited
        } else {
            incr own
        }
    }
    lappend report "$side: $own ECO endpoints still missing, $inherited inherited misses"
    puts [lindex $report end]
}
set channel [open $report_dir/eco_endpoints.rpt w]
puts $channel [join $report \n]
close $channel

# SWAP AND BUFFER LISTS
# The swaps and buffers are applied to the routed database in a session of their own. Extraction reorders the
# wires of the database it runs on, and a DEF written after it lost six M2 wires on the way to the GDS.
set channel [open $eco_dir/eco_swaps.txt w]
foreach name [lsort -unique $swapped] {
    puts $channel "$name [[[$block findInst $name] getMaster] getName]"
}
close $channel
set channel [open $eco_dir/eco_hold.txt w]
foreach line $hold_buffers {
    puts $channel $line
}
close $channel
