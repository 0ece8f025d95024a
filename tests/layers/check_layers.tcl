set database $::env(LAYERS_DB)
set floorplan_database $::env(LAYERS_FLOORPLAN)
set revision [expr {[info exists ::env(LAYERS_REVISION)] ? $::env(LAYERS_REVISION) : "base"}]
set utilization_target_pct 53.0
set utilization_tolerance_pct 1.0
set top_signal_layer M7
set supply_layers {M8 M9}
set failures 0

proc report {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc microns {dbu} {
    return [expr {$dbu / double($::dbu)}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Share of the core taken by cells and macros, with fill, decap and well taps left out
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lassign [box_of [$block getCoreArea]] x0 y0 x1 y1
    return [expr {100.0 * $area / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]
}

# Layers of a net's shapes and vias, as {routed special}. A via counts on its upper layer, so a via up to M8
# is a wire above M7.
set decoder [odb::dbWireDecoder]
proc net_layers {net} {
    global decoder
    set routed {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                dict set routed [[[$decoder getTechVia] getTopLayer] getName] 1
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                dict set routed [[[$decoder getVia] getTopLayer] getName] 1
            } elseif {[$decoder getLayer] ne "NULL"} {
                dict set routed [[$decoder getLayer] getName] 1
            }
        }
    }
    set special {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                dict set special [[$via getTopLayer] getName] 1
            } else {
                dict set special [[$box getTechLayer] getName] 1
            }
        }
    }
    return [list [dict keys $routed] [dict keys $special]]
}

proc above {layers} {
    global tech top_level
    set found {}
    foreach layer $layers {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            lappend found $layer
        }
    }
    return $found
}

# A leaf net of the clock tree can be typed as a signal, so a net that reaches a clock pin counts as a clock net.
proc net_kind {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return CLOCK
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return CLOCK
        }
    }
    return SIGNAL
}

# LOAD
if {[catch {
    source flow/ste/setup.tcl
    foreach file [list $database $floorplan_database] {
        if {![file exists $file]} {
            error "$file does not exist"
        }
    }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_database
    set floorplan [[$floorplan_db getChip] getBlock]
    read_db $database
    set block [ord::get_db_block]
    set tech [$block getTech]
    set dbu [$block getDbUnitsPerMicron]
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
} message]} {
    puts "FAIL read: $message"
    exit 1
}

if {[catch {
    # UTILIZATION
    # The floorplan must start at the target. The final figure is reported only, since the tree and repair add to it.
    set start [utilization $floorplan]
    set final [utilization $block]
    report utilization [expr {abs($start - $utilization_target_pct) <= $utilization_tolerance_pct \
        && abs(100.0 * $utilization - $utilization_target_pct) < 0.01}] \
        [format "%.2f%% of the core at the floorplan (flow setting %.0f%%, target %.0f%%), %.2f%% in the final layout" \
            $start [expr {100.0 * $utilization}] $utilization_target_pct $final]

    # PIN SIDES
    lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set core_width [expr {$core_x1 - $core_x0}]
    set third [expr {($core_y1 - $core_y0) / 3.0}]
    set left_third [expr {$core_x0 + $core_width / 3.0}]
    set right_third [expr {$core_x0 + 2 * $core_width / 3.0}]
    set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
    set low_third [expr {$core_y0 + $third}]
    set high_third [expr {$core_y0 + 2 * $third}]
    set rules {
        {tile_* north {$x >= $left_third && $x <= $right_third}}
        {core_clk north {$x >= $left_third && $x <= $right_third}}
        {core_rst_n north {$x >= $left_third && $x <= $right_third}}
        {res_* south {$x > $centre_x && $x <= $right_third + $core_width / 12.0}}
        {ahb_* south {$x < $centre_x && $x >= $left_third - $core_width / 12.0}}
        {fab_clk south {$x < $centre_x && $x >= $left_third - $core_width / 12.0}}
        {fab_rst_n south {$x < $centre_x && $x >= $left_third - $core_width / 12.0}}
        {bf_in_* west {$y >= $low_third && $y <= $high_third}}
        {bus_clk west {$y >= $low_third && $y <= $high_third}}
        {bus_rst_n west {$y >= $low_third && $y <= $high_third}}
        {bf_out_* east {$y >= $low_third && $y <= $high_third}}
        {scan_* south 1}
    }

    # The ECO moves the pass-through data and valid pins to the northern third of both edges.
    if {$revision eq "eco"} {
        set rules [linsert $rules 0 {bf_in_* west {$y > $high_third}} {bf_out_* east {$y > $high_third}}]
    } elseif {$revision ne "base"} {
        report "pin sides" 0 "unknown revision $revision"
    }
    set problems {}
    set counts {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} continue
        set rule ""
        foreach candidate $rules {
            if {[string match [lindex $candidate 0] $name]} {
                set rule $candidate
                break
            }
        }
        if {$rule eq ""} {
            lappend problems "$name has no side"
            continue
        }
        if {[$port getFirstPinPlacementStatus] eq "NONE"} {
            lappend problems "$name not placed"
            continue
        }
        lassign [box_of [$port getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        if {$x0 <= $die_x0} {
            set side west
        } elseif {$x1 >= $die_x1} {
            set side east
        } elseif {$y0 <= $die_y0} {
            set side south
        } elseif {$y1 >= $die_y1} {
            set side north
        } else {
            set side inside
        }
        if {$side ne [lindex $rule 1] || ![expr [lindex $rule 2]]} {
            lappend problems [format "$name at %.2f %.2f on the $side edge" [microns $x] [microns $y]]
        }
        dict incr counts "[lindex $rule 0] [lindex $rule 1]"
    }
    report "pin sides" [expr {![llength $problems]}] [expr {[llength $problems] ? \
        "[llength $problems] of [llength [$block getBTerms]] ports off their side, such as [join [lrange $problems 0 4] {, }]" : \
        [join [lmap {group count} $counts {format "%s %d" $group $count}] ", "]}]

    # MACRO ORIENTATION
    # Every macro keeps the orientation and origin that the floorplan gave it. Half 0 of each ping-pong pair is
    # mirrored (MY) so that its pins face half 1 (R0).
    set problems {}
    set count 0
    foreach planned [$floorplan getInsts] {
        if {![[$planned getMaster] isBlock]} continue
        incr count
        set name [$planned getName]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "$name missing"
            continue
        }
        if {[$inst getOrient] ne [$planned getOrient] || [$inst getLocation] ne [$planned getLocation]} {
            lappend problems [format "$name %s at %.2f %.2f, in the floorplan %s at %.2f %.2f" \
                [$inst getOrient] {*}[lmap value [$inst getLocation] {microns $value}] \
                [$planned getOrient] {*}[lmap value [$planned getLocation] {microns $value}]]
        }
        if {![regexp {u_(?:search|kernel|point)_h([01])[._]} $name -> half]} {
            lappend problems "$name is no half of a pair"
        } elseif {[$inst getOrient] ne [lindex {MY R0} $half]} {
            lappend problems "$name is half $half and [$inst getOrient], not [lindex {MY R0} $half]"
        }
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr total
        }
    }
    if {$total != $count} {
        lappend problems "$total macros in the layout, $count in the floorplan"
    }
    report "macro orientation" [expr {$count == 14 && ![llength $problems]}] [expr {[llength $problems] ? \
        [join [lrange $problems 0 4] ", "] : "$count macros as placed in the floorplan, half 0 MY and half 1 R0 in every pair"}]

    # ROUTING LAYERS
    # Signal and clock nets must stay on M7 and below. Power and ground carry the grid, as special wiring, on M8
    # and M9.
    set routed [dict create SIGNAL 0 CLOCK 0]
    set offenders [dict create SIGNAL {} CLOCK {} SUPPLY {}]
    set supply_used {}
    foreach net [$block getNets] {
        lassign [net_layers $net] wires specials
        if {[$net getSigType] in {POWER GROUND}} {
            foreach layer $specials {
                if {$layer in $supply_layers} {
                    dict set supply_used $layer 1
                }
            }
            set high [above $wires]
            if {[llength $high]} {
                dict lappend offenders SUPPLY "[$net getName] ([join $high {, }])"
            }
            continue
        }
        if {![llength $wires] && ![llength $specials]} continue
        set kind [net_kind $net]
        dict incr routed $kind
        set high [above [lsort -unique [concat $wires $specials]]]
        if {[llength $high]} {
            dict lappend offenders $kind "[$net getName] ([join $high {, }])"
        }
    }
    foreach {kind item} {SIGNAL "signal wires" CLOCK "clock wires"} {
        set nets [dict get $offenders $kind]
        set count [dict get $routed $kind]
        if {$count == 0} {
            report $item 0 "$database holds no routed [string tolower $kind] net"
            continue
        }
        set detail "[llength $nets] of $count routed [string tolower $kind] nets have shapes above $top_signal_layer"
        if {[llength $nets]} {
            append detail ", such as [lindex $nets 0]"
        }
        report $item [expr {[llength $nets] == 0}] $detail
    }

    set high_pins {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[llength [above [list [[$box getTechLayer] getName]]]]} {
                    lappend high_pins [$port getName]
                }
            }
        }
    }
    report "signal pins" [expr {[llength $high_pins] == 0}] \
        "[llength [lsort -unique $high_pins]] of [llength [$block getBTerms]] ports have pin shapes above $top_signal_layer"

    set used [lsort [dict keys $supply_used]]
    set stray [dict get $offenders SUPPLY]
    if {[llength $used] == [llength $supply_layers]} {
        set detail "power and ground have special wiring on [join $used { and }]"
    } else {
        set detail "power and ground have special wiring on [llength $used] of [join $supply_layers { and }]"
    }
    if {[llength $stray]} {
        append detail ", and [llength $stray] supply nets have routed wires above $top_signal_layer, such as [lindex $stray 0]"
    }
    report "supply layers" [expr {[llength $used] == [llength $supply_layers] && ![llength $stray]}] $detail
} message]} {
    puts "FAIL check: $message"
    incr failures
}

exit [expr {$failures > 0}]
