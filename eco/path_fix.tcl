# PIN SWAPS AND REPEATERS ON THE WORST PATH OF AN ENDPOINT
# Sourced by eco.tcl. Every net that these procedures change is estimated (est::set_parasitics_src must be
# set), and each change is kept only where it gains on the estimates.

# The input pins of a Liberty cell whose nets can trade places without changing its function, found by
# evaluating the output's function over every input assignment. A cell with a function that these rules can't
# read gets no swaps.
proc symmetric_pins {master_name pin_name} {
    global symmetric_cache
    if {[info exists symmetric_cache($master_name,$pin_name)]} {
        return $symmetric_cache($master_name,$pin_name)
    }
    set result {}
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set inputs {}
    set functions {}
    if {$lib_cell ne ""} {
        foreach port [get_lib_pins -quiet [get_full_name $lib_cell]/*] {
            set direction [get_property $port direction]
            if {$direction eq "input"} {
                lappend inputs [get_name $port]
            } elseif {$direction eq "output"} {
                lappend functions [$port function]
            }
        }
    }
    set readable [expr {[llength $functions] == 1 && [lindex $functions 0] ne "" && $pin_name in $inputs
        && [llength $inputs] <= 6}]
    if {$readable} {
        set expression [lindex $functions 0]
        if {![regexp {^[A-Za-z0-9_()!*+^ ]+$} $expression]} {
            set readable 0
        }
    }
    if {$readable} {
        # Longest names first, so that A1 is not read as A followed by 1
        set names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $inputs]
        set tcl_expression [string map {* " && " + " || " ^ " ^ "} $expression]
        foreach other $inputs {
            if {$other eq $pin_name} continue
            set same 1
            for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
                set values {}
                set swapped {}
                foreach name $inputs bit [lrange [split [format %06b $code] {}] end-[expr {[llength $inputs] - 1}] end] {
                    dict set values $name $bit
                }
                dict for {name bit} $values {
                    dict set swapped $name $bit
                }
                dict set swapped $pin_name [dict get $values $other]
                dict set swapped $other [dict get $values $pin_name]
                set a [expr_of $tcl_expression $names $values]
                set b [expr_of $tcl_expression $names $swapped]
                if {$a != $b} {
                    set same 0
                    break
                }
            }
            if {$same} {
                lappend result $other
            }
        }
    }
    set symmetric_cache($master_name,$pin_name) $result
    return $result
}

proc expr_of {expression names values} {
    set mapping {}
    foreach name $names {
        lappend mapping $name [dict get $values $name]
    }
    expr [string map $mapping $expression]
}

proc has_clock_pin {master} {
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

proc endpoint_slack_now {endpoint} {
    set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

proc worst_through {pin side} {
    set slack [get_property [get_pins $pin] slack_$side]
    expr {$slack eq "INF" ? 1e9 : $slack}
}

proc trade_nets {inst pin_a pin_b} {
    set iterm_a [$inst findITerm $pin_a]
    set iterm_b [$inst findITerm $pin_b]
    set net_a [$iterm_a getNet]
    set net_b [$iterm_b getNet]
    $iterm_a disconnect
    $iterm_b disconnect
    $iterm_a connect $net_b
    $iterm_b connect $net_a
    estimate_nets [list $net_a $net_b]
    return [list $net_a $net_b]
}

# Cells on the worst path to the endpoint with the pin by which the path enters each, from the start. Ports,
# registers, clock cells and cells in skip are left out.
proc path_entries {endpoint skip} {
    global clock_cells
    set entries {}
    set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {[dict exists $clock_cells $name] || $name in $skip || [has_clock_pin [$inst getMaster]]
                || [$inst isDoNotTouch]} continue
        lappend entries [list $inst [[sta::sta_to_db_pin $pin] getMTerm]]
    }
    return $entries
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return ""
}

# Pin swaps along the worst path to the endpoint, repeated while the worst path changes and gains. A swap is
# kept where the worst setup slack through the cell's output gains at least 0.1 ps and its hold slack stays
# above the margin or where it was. Returns the nets whose pins changed.
proc swap_pins_on_path {endpoint hold_margin skip} {
    set changed {}
    set kept 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set gained 0
        foreach entry [path_entries $endpoint $skip] {
            lassign $entry inst mterm
            set pin_name [$mterm getName]
            set master [[$inst getMaster] getName]
            set out [output_pin $inst]
            if {$out eq ""} continue
            foreach other [symmetric_pins $master $pin_name] {
                # Both nets are read on estimates before and after, so that the swap is judged alone.
                estimate_nets [list [[$inst findITerm $pin_name] getNet] [[$inst findITerm $other] getNet]]
                set setup_before [worst_through $out max]
                set hold_before [worst_through $out min]
                set nets [trade_nets $inst $pin_name $other]
                set setup_after [worst_through $out max]
                set hold_after [worst_through $out min]
                if {$setup_after >= $setup_before + 0.1 && $hold_after >= min($hold_margin, $hold_before)} {
                    puts [format "pin swap %s %s/%s: %.1f -> %.1f ps through %s, hold %.1f -> %.1f ps" \
                        [$inst getName] $pin_name $other $setup_before $setup_after $out $hold_before $hold_after]
                    lappend changed {*}$nets
                    incr kept
                    set gained 1
                    break
                }
                trade_nets $inst $pin_name $other
            }
        }
        if {!$gained} break
    }
    return [list $kept [lsort -unique $changed]]
}

# A repeater on each long net of the worst path: a buffer that takes over all the net's loads, tried at points
# from 40% to 80% of the way from the driver to the path's load, and kept where the driver's worst setup slack
# gains over 1 ps and the hold slack through the buffer stays at the margin. Nets that drive a port and nets
# in skip are left alone. Returns the new buffers and the nets that they touch.
proc add_repeater {net cell x y name} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set inner [odb::dbNet_create $block ${name}_net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    estimate_nets [list $net $inner]
    return [list $buffer $inner $loads]
}

proc take_out_repeater {net buffer inner loads} {
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    estimate_nets [list $net]
}

proc repeat_long_nets {endpoint cells min_length hold_margin skip prefix} {
    set added {}
    set nets {}
    set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
        if {![$driver is_driver] || [$load is_driver]} continue
        if {[$driver is_top_level_port] || [$load is_top_level_port]} continue
        set driver_pin [sta::sta_to_db_pin $driver]
        set load_pin [sta::sta_to_db_pin $load]
        set net [$driver_pin getNet]
        if {$net eq "NULL" || [$net getName] in $skip || [llength [$net getBTerms]] > 0} continue
        # A repeater takes over every load, and a dont_touch load (E9l: the pass-through clock gate's enable,
        # while the clock network is dont_touch for the repair) can't be moved.
        set fixed 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
                set fixed 1
            }
        }
        if {$fixed} continue
        lassign [$driver_pin getAvgXY] ok x0 y0
        lassign [$load_pin getAvgXY] ok x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
        if {$length < $min_length} continue
        # The net is read on estimates before and after, so that the repeater is judged alone.
        estimate_nets [list $net]
        set driver_name [get_full_name $driver]
        set before [worst_through $driver_name max]
        set best_slack $before
        set best {}
        foreach cell $cells {
            foreach fraction {0.4 0.5 0.6 0.7 0.8} {
                set x [expr {($x0 + $fraction * ($x1 - $x0)) / 1000.0}]
                set y [expr {($y0 + $fraction * ($y1 - $y0)) / 1000.0}]
                lassign [add_repeater $net $cell $x $y ${prefix}_try] buffer inner loads
                set slack [worst_through $driver_name max]
                set hold [worst_through ${prefix}_try/Y min]
                if {$slack > $best_slack + 1 && $hold >= $hold_margin} {
                    set best_slack $slack
                    set best [list $cell $x $y]
                }
                take_out_repeater $net $buffer $inner $loads
            }
        }
        if {$best eq ""} continue
        lassign $best cell x y
        set name ${prefix}_[llength $added]
        lassign [add_repeater $net $cell $x $y $name] buffer inner loads
        puts [format "repeater %s (%s) at %.1f %.1f on %s (%.1f um): %.1f -> %.1f ps through %s" $name $cell $x $y \
            [$net getName] $length $before [worst_through $driver_name max] $driver_name]
        lappend added $name
        lappend nets [$net getName] [$inner getName]
    }
    return [list $added $nets]
}
