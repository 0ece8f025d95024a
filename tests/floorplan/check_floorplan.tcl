set directory [expr {[info exists ::env(FLOORPLAN_DIR)] ? $::env(FLOORPLAN_DIR) : "build/ste"}]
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

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan element after a net: an SI pin, a lock-up latch input or a scan output, through any buffers.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach port [$net getBTerms] {
            if {[string match {scan_out*} [$port getName]]} {
                lappend found [list port [$port getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

if {[catch {
    source flow/ste/setup.tcl
    set utilization_target $utilization

    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $directory/2_floorplan.odb
    set floorplan [[$floorplan_db getChip] getBlock]
    read_db $directory/3_place.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [$block getTech]
} message]} {
    puts "FAIL read: $message"
    exit 1
}

if {[catch {
    set die [box_of [$block getDieArea]]
    set core [box_of [$block getCoreArea]]
    lassign $die die_x0 die_y0 die_x1 die_y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]

    # UTILIZATION
    set cell_area 0.0
    foreach inst [$floorplan getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set floorplan_core [box_of [$floorplan getCoreArea]]
    lassign $floorplan_core x0 y0 x1 y1
    set utilization [expr {100.0 * $cell_area / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]
    report utilization [expr {[near $utilization 53.0 1.0] && $utilization_target == 0.53}] \
        [format "%.2f%% of the core at the floorplan, target %.0f%%" $utilization [expr {100 * $utilization_target}]]

    # OUTLINE
    set die_ratio [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    set core_ratio [expr {double($core_width) / $core_height}]
    report outline [expr {[near $die_ratio 2.0 0.01] && $core_width > $core_height}] \
        [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um (%.3f:1), long side east-west" \
            [microns [expr {$die_x1 - $die_x0}]] [microns [expr {$die_y1 - $die_y0}]] $die_ratio \
            [microns $core_width] [microns $core_height] $core_ratio]

    # MACROS
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set named 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $macro_name} continue
        if {[regexp {u_(search|kernel|point)_h([01])(?:_b([0-3]))?[./]} [$inst getName] -> group half bank]} {
            set memory($group,[expr {$bank eq "" ? 0 : $bank}],$half) $inst
            incr named
        }
    }
    set pairs {}
    foreach bank {0 1 2 3} { lappend pairs [list search $bank] }
    foreach bank {0 1} { lappend pairs [list kernel $bank] }
    lappend pairs [list point 0]
    set complete 1
    foreach pair $pairs {
        lassign $pair group bank
        foreach half {0 1} {
            if {![info exists memory($group,$bank,$half)]} { set complete 0 }
        }
    }
    report "macro count" [expr {[llength $macros] == 14 && $named == 14 && $complete}] \
        "[llength $macros] macros, $named of them named as search, kernel or point-table halves"
    if {!$complete} {
        error "the macro names are incomplete, so no macro check can run"
    }

    set problems {}
    set boxes {}
    foreach inst $macros {
        set box [box_of [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] not fixed" }
        if {![inside $box $core]} { lappend problems "[$inst getName] outside the core" }
        if {$y0 % [expr {round(0.048 * $dbu)}] || ($y0 - $core_y0) % [expr {round(0.27 * $dbu)}]} {
            lappend problems "[$inst getName] off the row and M4 track grid"
        }
        foreach other $boxes {
            if {[overlap $box [lindex $other 1]]} { lappend problems "[$inst getName] overlaps [lindex $other 0]" }
        }
        lappend boxes [list [$inst getName] $box]
    }
    report "macro legality" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "all fixed, inside the core, on grid, no overlap"}]

    # Half 0 is mirrored, so its pins (west edge of the master) face east towards half 1.
    set problems {}
    set channel [expr {round($pair_channel * $dbu)}]
    foreach pair $pairs {
        lassign $pair group bank
        set west $memory($group,$bank,0)
        set east $memory($group,$bank,1)
        lassign [box_of [$west getBBox]] wx0 wy0 wx1 wy1
        lassign [box_of [$east getBBox]] ex0 ey0 ex1 ey1
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend problems "$group $bank is [$west getOrient]/[$east getOrient]"
        }
        if {$wy0 != $ey0 || abs($ex0 - $wx1 - $channel) > 0.06 * $dbu} {
            lappend problems [format "$group $bank channel %.2f um" [microns [expr {$ex0 - $wx1}]]]
        }
    }
    report "macro orientation" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "7 facing pairs, half 0 MY west of half 1 R0, $pair_channel um channels"}]

    set problems {}
    for {set bank 0} {$bank < 3} {incr bank} {
        set gap [expr {[lindex [box_of [$memory(search,[expr {$bank + 1}],0) getBBox]] 0] - [lindex [box_of [$memory(search,$bank,1) getBBox]] 2]}]
        set wanted [expr {$bank == 1 ? round($centre_gap * $dbu) : 0}]
        if {abs($gap - $wanted) > 0.06 * $dbu} {
            lappend problems [format "gap after bank $bank is %.2f um" [microns $gap]]
        }
    }
    set row_y [lindex [box_of [$memory(search,0,0) getBBox]] 1]
    foreach bank {1 2 3} {
        if {[lindex [box_of [$memory(search,$bank,0) getBBox]] 1] != $row_y} { lappend problems "bank $bank off the row" }
    }
    report "search row" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "banks 0 to 3 west to east, pairs back to back, $centre_gap um centre gap"}]

    # BANDS
    set third [expr {$core_height / 3.0}]
    set problems {}
    foreach inst $macros {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {[string match *u_search_* [$inst getName]]} {
            if {$y0 < $core_y0 + $third || $y1 > $core_y0 + 2 * $third} { lappend problems "[$inst getName] outside the middle third" }
        } elseif {$y1 > $core_y0 + $third} {
            lappend problems "[$inst getName] outside the south third"
        }
    }
    lassign [box_of [$memory(kernel,0,0) getBBox]] x0 y0
    if {$x0 != $core_x0 || $y0 != $core_y0} { lappend problems "kernel bank 0 not in the south-west corner" }
    lassign [box_of [$memory(kernel,1,1) getBBox]] x0 y0 x1
    if {$x1 != $core_x1 || $y0 != $core_y0} { lappend problems "kernel bank 1 not in the south-east corner" }
    set point_centre [expr {([lindex [box_of [$memory(point,0,0) getBBox]] 0] + [lindex [box_of [$memory(point,0,1) getBBox]] 2]) / 2.0}]
    if {abs($point_centre - ($core_x0 + $core_x1) / 2.0) > $dbu || [lindex [box_of [$memory(point,0,0) getBBox]] 1] != $core_y0} {
        lappend problems "point table not at the south centre"
    }
    report "macro bands" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "search row in the middle third, kernel pairs in the south corners, point table at the south centre, north third free"}]

    # KEEP-OUTS
    set problems {}
    set keepouts {}
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend problems "[$inst getName] has no halo"
            continue
        }
        lassign [box_of $halo] left bottom right top
        if {min($left, $bottom, $right, $top) < $dbu} { lappend problems "[$inst getName] halo under 1 um" }
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        lappend keepouts [list [$inst getName] [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]]
    }
    foreach row [$block getRows] {
        set box [box_of [$row getBBox]]
        foreach keepout $keepouts {
            if {[overlap $box [lindex $keepout 1]]} { lappend problems "row [$row getName] enters the halo of [lindex $keepout 0]" }
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [box_of [$inst getBBox]]
        foreach keepout $keepouts {
            if {[overlap $box [lindex $keepout 1]]} { incr intruders }
        }
    }
    if {$intruders} { lappend problems "$intruders cells inside macro halos" }
    report keep-outs [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "every macro has a halo of at least 1 um with no row or cell in it"}]

    # PINS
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
    set problems {}
    set counts {}
    set order {}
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
        set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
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
        if {($side in {west east} && $layer ni {M4 M6}) || ($side in {north south} && $layer ni {M5 M7})} {
            lappend problems "$name on $layer"
        }
        if {($side in {west east} && $y > $high_third) || ($side eq "north" && ($x < $left_third || $x > $right_third))} {
            lappend problems "$name in a north corner"
        }
        dict incr counts [lindex $rule 0]
        if {[regexp {^bf_(in|out)_data\[(\d+)\]$} $name -> direction bit]} {
            dict set order $direction $bit $y
        }
    }
    foreach direction {in out} {
        if {![dict exists $order $direction] || [dict size [dict get $order $direction]] != 256} {
            lappend problems "bf_${direction}_data is incomplete"
            continue
        }
        for {set bit 1} {$bit < 256} {incr bit} {
            if {[dict get $order $direction $bit] <= [dict get $order $direction [expr {$bit - 1}]]} {
                lappend problems "bf_${direction}_data\[$bit\] out of order"
            }
        }
    }
    report pins [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "sides: [join [lmap {pattern count} $counts {format "%s %d" $pattern $count}] ", "]; bf_ bits in order; north corners free"}]

    # ROUTING LAYERS
    set problems {}
    if {$signal_layers ne "M2-M7"} { lappend problems "signals set to $signal_layers" }
    lassign [split $clock_layers -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > 7 || [[$tech findLayer $low] getRoutingLevel] < 2} { lappend problems "clock set to $clock_layers" }
    set top [$block getMaxRoutingLayer]
    if {$top > 7} { lappend problems "the database allows signals up to routing level $top" }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getSWires]]} { lappend problems "signal [$net getName] has special wires" }
    }
    if {[file exists $directory/4_groute.odb]} {
        set route_db [odb::dbDatabase_create]
        odb::read_db $route_db $directory/4_groute.odb
        set high 0
        foreach net [[[$route_db getChip] getBlock] getNets] {
            foreach guide [$net getGuides] {
                set high [expr {max($high, [[$guide getLayer] getRoutingLevel])}]
            }
        }
        if {$high > 7} { lappend problems "global routes reach routing level $high" }
    }
    set straps {}
    foreach name [list $power_net $ground_net] {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
                dict incr straps [[$wire getTechLayer] getName]
            }
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach shape [$pin getBoxes] {
                    if {[[$shape getTechLayer] getName] ne "M9"} { lappend problems "$name pin on [[$shape getTechLayer] getName]" }
                }
            }
        }
    }
    foreach layer [dict keys $straps] {
        if {$layer ni {M5 M8 M9}} { lappend problems "power straps on $layer" }
    }
    foreach layer {M5 M8 M9} {
        if {![dict exists $straps $layer]} { lappend problems "no power straps on $layer" }
    }
    report "routing layers" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "signals $signal_layers, clock $clock_layers, straps on [join [lsort [dict keys $straps]] {, }], supply pins on M9"}]

    # SCAN CHAINS
    set flops {}
    set unscanned 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set flops [$inst getName] [clock_port [$inst findITerm CLK]]
        } elseif {[regexp {^(DFF|ASYNC)} $master]} {
            incr unscanned
        }
    }
    set problems {}
    if {$unscanned} { lappend problems "$unscanned flops without scan" }
    set lengths {}
    set chained {}
    for {set chain 0} {$chain < 17} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] missing"
            continue
        }
        set net [$port getNet]
        set members {}
        set domains {}
        set last ""
        set ended ""
        for {set step 0} {$step < 100000} {incr step} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                lappend problems "chain $chain forks or breaks after [llength $members] flops"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set ended $object
                break
            }
            if {$kind eq "latch"} {
                lappend domains latch
            } else {
                set name [$object getName]
                if {[dict exists $chained $name]} {
                    lappend problems "$name in two chains"
                    break
                }
                dict set chained $name $chain
                lappend members $name
                set domain [dict get $flops $name]
                if {[llength $domains] && [lindex $domains end] ni [list $domain latch]} {
                    lappend problems "chain $chain passes from [lindex $domains end] to $domain without a lock-up latch"
                }
                lappend domains $domain
                set last $name
            }
            set net [output_net $object]
            if {$net eq "NULL"} {
                lappend problems "chain $chain stops at [$object getName]"
                break
            }
        }
        if {$ended ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at '$ended'"
        }
        if {[string match *stage1_q* $last]} {
            lappend problems "chain $chain ends on the synchronizer stage $last"
        }
        set bus [llength [lsearch -all -exact $domains bus_clk]]
        if {$chain == 16 && $bus != [llength $members]} {
            lappend problems "chain 16 holds [expr {[llength $members] - $bus}] flops outside bus_clk"
        }
        if {$chain < 16 && $bus} {
            lappend problems "chain $chain holds $bus bus_clk flops"
        }
        lappend lengths [llength $members]
    }
    set missing [expr {[dict size $flops] - [dict size $chained]}]
    if {$missing} { lappend problems "$missing scan flops in no chain" }
    if {[llength $lengths] == 17} {
        set core_lengths [lrange $lengths 0 15]
        set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
        if {$spread > 1} { lappend problems "chains 0 to 15 differ by $spread flops" }
    }
    report "scan chains" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "17 chains of [join $lengths { }] flops, every scan flop once"}]

    # PASS-THROUGH FENCE
    set problems {}
    set region [$block findRegion pass_through]
    if {$region eq "NULL"} {
        lappend problems "no pass_through region"
    } else {
        set fence [box_of [lindex [$region getBoundaries] 0]]
        set gap [list [lindex [box_of [$memory(search,1,1) getBBox]] 2] $row_y \
                      [lindex [box_of [$memory(search,2,0) getBBox]] 0] [lindex [box_of [$memory(search,2,0) getBBox]] 3]]
        if {[$region getRegionType] ne "EXCLUSIVE"} { lappend problems "region is [$region getRegionType]" }
        if {![inside $fence $gap]} { lappend problems "fence outside the centre gap" }
        set members {}
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
        }
        set count 0
        dict for {name domain} $flops {
            if {$domain ne "bus_clk"} continue
            incr count
            set inst [$block findInst $name]
            if {![dict exists $members $name]} { lappend problems "$name not in the fence group" }
            if {![inside [box_of [$inst getBBox]] $fence]} { lappend problems "$name placed outside the fence" }
        }
        if {!$count} { lappend problems "no bus_clk flops" }
    }
    report "pass-through fence" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : [format "%d bus_clk flops inside %.2f x %.2f um in the centre gap" $count [microns [expr {[lindex $fence 2] - [lindex $fence 0]}]] [microns [expr {[lindex $fence 3] - [lindex $fence 1]}]]]}]
} message]} {
    puts "FAIL check: $message"
    incr failures
}

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
