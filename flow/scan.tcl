# NETLIST
proc scan_vt {master_name} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> vt]} {
        error "scan: no threshold flavour in $master_name"
    }
    return $vt
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_input_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The clock port that reaches a register pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock of [[$iterm getInst] getName] passes through [$inst getName] ($master)"
        }
    }
    error "scan: no clock port reaches [[$iterm getInst] getName]"
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove a net that lost its loads, and the tie and buffer cells that drove only it
proc scan_remove_cone {block net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        error "scan: a scan output was driven by [$inst getName]"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        scan_remove_cone $block $input
    }
}

# CHAIN ORDER
# Serpentine over horizontal bins, with the bin height that gives the shortest path for this many flops
proc scan_serpentine {units} {
    if {[llength $units] == 0} {
        return {}
    }
    set x_values {}
    set y_values {}
    foreach unit $units {
        lassign [scan_center [lindex $unit 0]] x y
        lappend x_values $x
        lappend y_values $y
    }
    set width [expr {max(1, [tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values])}]
    set bottom [tcl::mathfunc::min {*}$y_values]
    set bin [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $units]))}]

    set keyed {}
    foreach unit $units x $x_values y $y_values {
        set row [expr {int(($y - $bottom) / $bin)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# The clock gate above a flop, or an empty name for a flop on the free tree
proc scan_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Units in serpentine order within each clock gate's branch, and the branches in serpentine order of their first
# units. A scan input fed from another branch can see the full skew between the two, so a chain changes branch
# as seldom as it can.
proc scan_by_branch {units} {
    set branches [dict create]
    foreach unit $units {
        dict lappend branches [scan_gate [lindex $unit 0]] $unit
    }
    set heads {}
    dict for {gate members} $branches {
        set members [scan_serpentine $members]
        dict set branches $gate $members
        lappend heads [list [lindex $members 0 0] $gate]
    }
    set ordered {}
    foreach head [scan_serpentine $heads] {
        lappend ordered {*}[dict get $branches [lindex $head 1]]
    }
    return $ordered
}

# The flop that a first synchronizer stage feeds, through buffers or inverters at most
proc scan_second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan: no second stage behind [$first getName]"
}

# A first synchronizer stage and its second stage form one unit, so that the first stage feeds nothing else and never ends a chain
proc scan_units {flops} {
    set seconds {}
    set firsts {}
    foreach flop $flops {
        if {[regexp {stage1_q(\\?\[[0-9]+\\?\])?$} [$flop getName]]} {
            set second [scan_second_stage $flop]
            if {[lsearch -exact $flops $second] < 0} {
                error "scan: [$flop getName] and [$second getName] sit in different domains"
            }
            dict set seconds [$second getName] 1
            dict set firsts [$flop getName] $second
        }
    }
    set units {}
    foreach flop $flops {
        set name [$flop getName]
        if {[dict exists $seconds $name]} {
            continue
        }
        if {[dict exists $firsts $name]} {
            lappend units [list $flop [dict get $firsts $name]]
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

# Cut the ordered units into chains whose lengths differ by one flop at most
proc scan_cut {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set cursor 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set need [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set flops {}
        while {$need > 0} {
            set unit [lindex $units $cursor]
            if {[llength $unit] > $need} {
                for {set index [expr {$cursor + 1}]} {$index < [llength $units]} {incr index} {
                    if {[llength [lindex $units $index]] == 1} {
                        break
                    }
                }
                if {$index >= [llength $units]} {
                    error "scan: no single flop left to balance chain $chain"
                }
                set units [linsert [lreplace $units $index $index] $cursor [lindex $units $index]]
                continue
            }
            lappend flops $unit
            incr need -[llength $unit]
            incr cursor
        }
        lappend chains $flops
    }
    return $chains
}

# A chain's ends take the domain of its ports, so a chain that starts or ends in another domain takes its
# first or last unit of the port's domain to that end.
proc scan_anchor {chain domain_of domain} {
    foreach end {last first} {
        set own {}
        set index 0
        foreach unit $chain {
            if {[dict get $domain_of [[lindex $unit 0] getName]] eq $domain} {
                lappend own $index
            }
            incr index
        }
        if {[llength $own] < 2} {
            error "scan: a chain of $domain holds fewer than two units of $domain"
        }
        if {$end eq "last"} {
            set from [lindex $own end]
            set to end
        } else {
            set from [lindex $own 0]
            set to 0
        }
        set unit [lindex $chain $from]
        set chain [linsert [lreplace $chain $from $from] $to $unit]
    }
    return $chain
}

# SWAP AFTER FLOORPLAN
proc ste_scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # SCAN ENABLE AND SERIAL INPUT
    set enable_net [scan_input_net $block scan_en]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_lo]
    set tie_net [odb::dbNet_create $block scan_tie_lo_net]
    [$tie findITerm L] connect $tie_net

    # FLOP SWAP
    # swapMaster refuses masters with more pins, so each flop is rebuilt under its own name with its nets and place.
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]

        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $tie_net
        $flop setOrient $orient
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        incr swapped
    }
    if {$swapped == 0} {
        error "scan: no DFFHQN flop to swap"
    }
    puts "scan: $swapped flops swapped to SDFH"
    return $swapped
}

# STITCH AFTER GLOBAL PLACEMENT
proc ste_scan_stitch {report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # FLOPS BY DOMAIN
    set domain_flops [dict create core_clk {} fab_clk {} bus_clk {}]
    set flop_count 0
    foreach inst [$block getInsts] {
        if {![string match SDFHx* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {![dict exists $domain_flops $root]} {
            error "scan: [$inst getName] is clocked from $root"
        }
        dict lappend domain_flops $root $inst
        dict set domain_of [$inst getName] $root
        incr flop_count
    }
    if {[llength [dict get $domain_flops bus_clk]] == 0} {
        error "scan: no flop on bus_clk for chain 16"
    }

    # CHAIN ORDER
    # The fabric flops are ordered on their own and enter the core order as one run, so chains change domain only twice.
    set core_units [scan_by_branch [scan_units [dict get $domain_flops core_clk]]]
    set fabric_units [scan_serpentine [scan_units [dict get $domain_flops fab_clk]]]
    if {[llength $fabric_units] > 0} {
        lassign [scan_center [lindex $fabric_units 0 0]] fabric_x fabric_y
        set nearest 0
        set best_distance inf
        set index 0
        foreach unit $core_units {
            lassign [scan_center [lindex $unit end]] x y
            set distance [expr {abs($x - $fabric_x) + abs($y - $fabric_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set nearest $index
            }
            incr index
        }
        set core_units [linsert $core_units [expr {$nearest + 1}] {*}$fabric_units]
    }
    set chains {}
    foreach chain [scan_cut $core_units 16] {
        lappend chains [concat {*}[scan_anchor $chain $domain_of core_clk]]
    }
    set bus_units [scan_units [dict get $domain_flops bus_clk]]
    lappend chains [concat {*}[scan_serpentine $bus_units]]

    # STITCH
    set lockups 0
    set report [open $report_file w]
    puts $report [format "%-6s %-7s %-40s %s" chain length first last]
    set index 0
    foreach flops $chains {
        set previous_net [scan_input_net $block "scan_in\[$index\]"]
        set previous ""
        foreach flop $flops {
            set name [$flop getName]

            # A lock-up latch on the launching clock holds its data over the capture edge of the other domain.
            if {$previous ne "" && [dict get $domain_of [$previous getName]] ne [dict get $domain_of $name]} {
                set vt [scan_vt [[$previous getMaster] getName]]
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_$lockups]
                set latch_net [odb::dbNet_create $block scan_lockup_q_$lockups]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm Q] connect $latch_net
                lassign [scan_center $previous] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set previous_net $latch_net
                incr lockups
            }

            set serial [$flop findITerm SI]
            $serial disconnect
            $serial connect $previous_net
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block scan_q_$name]
                $output connect $net
            }
            set previous_net [$output getNet]
            set previous $flop
        }

        # SCAN OUTPUT
        set port_name "scan_out\[$index\]"
        set bterm [$block findBTerm $port_name]
        if {$bterm eq "NULL"} {
            error "scan: port $port_name is missing"
        }
        set tied [$bterm getNet]
        if {$tied ne "NULL"} {
            $bterm disconnect
            scan_remove_cone $block $tied
        }
        set port_net [odb::dbNet_create $block $port_name]
        if {$port_net eq "NULL"} {
            error "scan: the tie net of $port_name drives other loads"
        }
        $bterm connect $port_net
        set vt [scan_vt [[$previous getMaster] getName]]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] scan_out_buffer_$index]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $port_net
        lassign [scan_center $previous] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        set first [string map {\\ ""} [[lindex $flops 0] getName]]
        set last [string map {\\ ""} [$previous getName]]
        puts $report [format "%-6d %-7d %-40s %s" $index [llength $flops] $first $last]
        incr index
    }
    close $report

    # TIE CLEAN-UP
    set tie_net [$block findNet scan_tie_lo]
    if {$tie_net ne "NULL"} {
        scan_remove_cone $block $tie_net
    }
    puts "scan: $flop_count flops in [llength $chains] chains with $lockups lock-up latches, report in $report_file"
    return $lockups
}
