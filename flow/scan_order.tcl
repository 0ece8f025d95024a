# Needs flow/scan.tcl for scan_driver, scan_center, scan_gate, scan_second_stage and scan_remove_cone.
# ORDER AFTER THE CLOCK TREE
# The stitch after placement knows the clock gates but not the tree's leaves, so a hop between two neighbouring
# flops often joins two leaves or two gated branches, and its hold check sees the skew between them. Once the tree
# is built, each run of one domain's flops between a chain's ends and its lock-up latches is ordered again by a
# walk of the tree: depth first from the clock port, each node's children taken nearest first from where the walk
# stands. A hop then stays within one leaf wherever it can, and else goes to the nearest leaf of the same parent.
# Chain membership, lengths, ends and lock-up latches stay as they are.

# Loads of a serial net that continue the chain, through the buffers that repair may have put on it
proc scan_serial_loads {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[string match DLLx* $master] && $pin eq "D"} {
                lappend found [list latch $iterm]
            } elseif {[string match scan_out_buffer_* [$inst getName]]} {
                lappend found [list out $iterm]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

# The elements of chain i in shift order, each with the net on its serial input: {flop inst net},
# {latch inst net} and, last, {out inst net}
proc scan_trace {block index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set elements {}
    for {set step 0} {$step < 100000} {incr step} {
        set loads [scan_serial_loads $net]
        if {[llength $loads] != 1} {
            error "scan: chain $index has [llength $loads] serial loads after [llength $elements] elements"
        }
        lassign [lindex $loads 0] kind iterm
        set inst [$iterm getInst]
        lappend elements [list $kind $inst [$iterm getNet]]
        switch $kind {
            flop { set net [[$inst findITerm QN] getNet] }
            latch { set net [[$inst findITerm Q] getNet] }
            out { return $elements }
        }
        if {$net eq "NULL"} {
            error "scan: [$inst getName] in chain $index has no serial output net"
        }
    }
    error "scan: chain $index does not end"
}

# Depth-first order of the register clock pins below a clock net, children nearest first
proc scan_tree_walk {net position_var order_var} {
    upvar $position_var position
    upvar $order_var order
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend children [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend children [list net $output $inst]
            }
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                lappend children [list net $output $inst]
            }
        }
    }
    while {[llength $children]} {
        set best -1
        set best_distance 0
        set index 0
        foreach child $children {
            lassign [scan_center [lindex $child end]] x y
            set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set child [lindex $children $best]
        set children [lreplace $children $best $best]
        if {[lindex $child 0] eq "flop"} {
            set inst [lindex $child 1]
            dict set order [$inst getName] [dict size $order]
            set position [scan_center $inst]
        } else {
            scan_tree_walk [lindex $child 1] position order
        }
    }
}

# Hops of the given chains by what joins their two clock pins: one leaf net, one clock gate, or neither
proc scan_hop_kinds {chains} {
    set counts [dict create leaf 0 gate 0 other 0]
    foreach elements $chains {
        set previous ""
        foreach element $elements {
            lassign $element kind inst
            if {$kind ne "flop"} {
                set previous ""
                continue
            }
            if {$previous ne ""} {
                if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                    dict incr counts leaf
                } elseif {[scan_gate $previous] ne "" && [scan_gate $previous] eq [scan_gate $inst]} {
                    dict incr counts gate
                } else {
                    dict incr counts other
                }
            }
            set previous $inst
        }
    }
    return $counts
}

proc ste_scan_reorder {report_file chain_count} {
    set block [ord::get_db_block]

    # TREE ORDER
    set order [dict create]
    foreach clock {core_clk bus_clk fab_clk} {
        set position {0 0}
        scan_tree_walk [[$block findBTerm $clock] getNet] position order
    }

    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        lappend chains [scan_trace $block $index]
    }
    set before [scan_hop_kinds $chains]

    # RUNS
    # A run is the flops between two other elements. A first synchronizer stage keeps its second stage behind it.
    set new_chains {}
    set starts {}
    set moved 0
    foreach elements $chains {
        lappend starts [lindex $elements 0 2]
        set new_elements {}
        set run {}
        foreach element [concat $elements [list {end ""}]] {
            lassign $element kind inst
            if {$kind eq "flop"} {
                lappend run $inst
                continue
            }
            if {[llength $run]} {
                set units {}
                for {set i 0} {$i < [llength $run]} {incr i} {
                    set flop [lindex $run $i]
                    if {![dict exists $order [$flop getName]]} {
                        error "scan: [$flop getName] is not below a clock port"
                    }
                    if {[regexp {stage1_q(\\?\[[0-9]+\\?\])?$} [$flop getName]]} {
                        set next [lindex $run [expr {$i + 1}]]
                        if {$next eq "" || [$next getName] ne [[scan_second_stage $flop] getName]} {
                            error "scan: [$flop getName] is not followed by its second stage"
                        }
                        lappend units [list [dict get $order [$flop getName]] $flop $next]
                        incr i
                    } else {
                        lappend units [list [dict get $order [$flop getName]] $flop]
                    }
                }
                foreach unit [lsort -integer -index 0 $units] {
                    foreach flop [lrange $unit 1 end] {
                        lappend new_elements [list flop $flop]
                    }
                }
                set run {}
            }
            if {$kind ne "end"} {
                lappend new_elements $element
            }
        }
        lappend new_chains $new_elements
    }

    # RESTITCH
    # Every serial input is taken to the output net of the element before it, the first to the net behind the
    # chain's input port buffer. Nets and buffers that fed a serial input alone before are removed.
    set old_nets [dict create]
    set index 0
    foreach elements $new_chains start $starts {
        set previous_net $start
        foreach element $elements {
            lassign $element kind inst
            set input [$inst findITerm [expr {$kind eq "flop" ? "SI" : ($kind eq "latch" ? "D" : "A")}]]
            set old [$input getNet]
            if {$old ne $previous_net} {
                if {$old ne "NULL"} {
                    dict set old_nets [$old getName] $old
                }
                $input disconnect
                $input connect $previous_net
                if {$kind eq "flop"} {
                    incr moved
                }
            }
            switch $kind {
                flop { set previous_net [[$inst findITerm QN] getNet] }
                latch { set previous_net [[$inst findITerm Q] getNet] }
            }
        }
        incr index
    }
    # The timing graph is built by now, so cells and nets are removed through the timer's own network commands:
    # removed in the database alone, they left it pointing at a deleted net, and repair_design stopped on
    # signal 11.
    set removed 0
    set queue [dict keys $old_nets]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set driver [scan_driver $net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 0 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        set inst_name [$inst getName]
        delete_instance [get_cells $inst_name]
        delete_net [get_nets $name]
        incr removed
        if {$input ne "NULL"} {
            lappend queue [$input getName]
        }
    }

    # CHECK AND REPORT
    set traced {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set elements [scan_trace $block $index]
        if {[llength $elements] != [llength [lindex $new_chains $index]]} {
            error "scan: chain $index holds [llength $elements] elements after the new order, [llength [lindex $new_chains $index]] planned"
        }
        lappend traced $elements
    }
    set after [scan_hop_kinds $traced]
    set report [open $report_file w]
    puts $report [format "%-6s %-7s %-40s %s" chain length first last]
    set index 0
    foreach elements $traced {
        set flops [lsearch -all -inline -index 0 $elements flop]
        puts $report [format "%-6d %-7d %-40s %s" $index [llength $flops] \
            [string map {\\ ""} [[lindex $flops 0 1] getName]] [string map {\\ ""} [[lindex $flops end 1] getName]]]
        incr index
    }
    puts $report "hops before: [dict get $before leaf] within a leaf, [dict get $before gate] within a gated branch, [dict get $before other] across"
    puts $report "hops after: [dict get $after leaf] within a leaf, [dict get $after gate] within a gated branch, [dict get $after other] across"
    close $report
    puts "scan order after the tree: $moved serial inputs moved, $removed serial buffers removed"
    puts "scan hops before: [dict get $before leaf] within a leaf, [dict get $before gate] within a gated branch, [dict get $before other] across"
    puts "scan hops after: [dict get $after leaf] within a leaf, [dict get $after gate] within a gated branch, [dict get $after other] across"
    return $moved
}
