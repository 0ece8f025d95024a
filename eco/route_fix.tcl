# PATH FIXES ON THE ROUTED ECO DATABASE
# Sourced by eco_finish.tcl after eco/path_fix.tcl. The pin swaps and repeaters of path_fix.tcl are chosen on
# the extracted parasitics, with estimates for the nets that they change, and written as a list of new cells
# and changed connections that eco_write.tcl makes on the routed database.

# The estimator stops the session (signal 11 in computeAverageCutResistance) until the resizer has put a buffer
# in, so one goes onto the net and comes out again: its loads return to the net, and the buffer and its new net
# are deleted. No name in the netlist changes.
proc start_estimates {net_name} {
    global block
    set net [$block findNet $net_name]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [sta::find_net $net_name] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name eco_estimate_start -net_name eco_estimate_start_net]]
    set inner ""
    foreach pin {A Y} {
        set side [[$buffer findITerm $pin] getNet]
        if {[$side getName] ne $net_name} {
            set inner $side
        }
    }
    if {$inner eq "" || [llength [$inner getBTerms]] > 0} {
        utl::error ECO 40 "start_estimates: no new net without a port beside $net_name"
    }
    foreach iterm [$inner getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    est::set_parasitics_src placement
    est::estimate_parasitic_net [sta::find_net $net_name]
}

# Every instance pin's net, by instance name, so that the changes can be listed afterwards
proc connections {block} {
    set table {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set table [$inst getName] $pins
    }
    return $table
}

# New cells (name, master, place) and every pin whose net changed (instance, pin, net), against the table
proc connection_changes {block before} {
    set cells {}
    set pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set now [[$iterm getMTerm] getName] [$net getName]
            }
        }
        if {![dict exists $before $name]} {
            lassign [$inst getLocation] x y
            lappend cells [list $name [[$inst getMaster] getName] $x $y]
            set old {}
        } else {
            set old [dict get $before $name]
        }
        dict for {pin net} $now {
            if {![dict exists $old $pin] || [dict get $old $pin] ne $net} {
                lappend pins [list $name $pin $net]
            }
        }
    }
    return [list $cells $pins]
}

# Logic cells on the worst path: each takes the larger drive of its own function and threshold flavour that
# gains the endpoint most, at least 0.1 ps, while the hold slack through it stays at the margin or where it
# was. A resized cell keeps its nets' extracted parasitics, so the gain is read on them. Returns the cells
# resized, each with its new master.
proc size_path_cells {endpoint clock_cells hold_margin} {
    global block
    set sized {}
    set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set drivers {}
    foreach pin [[$path path] pins] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            lappend drivers [get_full_name $pin]
        }
    }
    foreach pin_name $drivers {
        set inst [sta::sta_to_db_inst [[sta::find_pin $pin_name] instance]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_cells $name] || [$inst isDoNotTouch] || [is_sequential [$inst getMaster]]} continue
        if {![regexp {^(.+)x(\d+|p\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> stem drive suffix vt]} continue
        set own [string map {p 0.} $drive]
        set larger {}
        foreach lib_cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$vt] {
            set candidate [get_name $lib_cell]
            if {![regexp "^${stem}x(\\d+|p\\d+)f?_ASAP7_75t_${vt}\$" $candidate -> other]} continue
            if {[string map {p 0.} $other] > $own && [[ord::get_db] findMaster $candidate] ne "NULL"} {
                lappend larger $candidate
            }
        }
        set before [endpoint_slack_now $endpoint]
        set hold_before [worst_through $pin_name min]
        set best $master
        set best_slack $before
        foreach candidate [lsort -unique $larger] {
            replace_cell $name $candidate
            set after [endpoint_slack_now $endpoint]
            if {$after >= $best_slack + 0.1 && [worst_through $pin_name min] >= min($hold_margin, $hold_before)} {
                set best $candidate
                set best_slack $after
            }
        }
        replace_cell $name $best
        if {$best ne $master} {
            puts [format "path cell %s sized up from %s to %s for %s: %.1f -> %.1f ps" $name $master $best \
                [get_full_name $endpoint] $before $best_slack]
            lappend sized [list $name $best]
        }
    }
    return $sized
}

# Port input buffers on the worst path: the first buffer behind an input port becomes a BUFx12f in SLVT where
# it is smaller and the endpoint gains at least 0.1 ps. A resized cell keeps its nets' extracted parasitics, so
# the gain is read on them. Returns the cells resized, each with its new master.
proc size_port_buffers {endpoint clock_cells} {
    global block
    set sized {}
    set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
        return {}
    }
    set net [[$block findBTerm [get_full_name $start]] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} continue
        if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive vt] || $drive >= 12} continue
        set before [endpoint_slack_now $endpoint]
        replace_cell $name BUFx12f_ASAP7_75t_SL
        set after [endpoint_slack_now $endpoint]
        if {$after < $before + 0.1} {
            replace_cell $name $master
            continue
        }
        puts [format "port buffer %s sized up to BUFx12f for %s: %.1f -> %.1f ps" $name [get_full_name $endpoint] \
            $before $after]
        lappend sized [list $name BUFx12f_ASAP7_75t_SL]
    }
    return $sized
}
