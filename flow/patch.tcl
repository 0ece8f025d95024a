set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl

# PATCH ON THE ROUTED DATABASE: CHOICE
# The routed repair is followed by a new detailed route of every net, and that route moves the last hold and
# slew figures: R9c's sign-off read hold -13.2 ps at FF on six scan hops below one slice gate (a capture leaf
# 80 um from its split buffer, 19.6 ps slower routed than estimated) and -1.6 ps at SS on scan_in[16] into the
# bus reset synchroniser, and 3 pins over the 320 ps slew limit on one net that the router took round the
# north end of the search row on M2 and M3 (7.4 kohm) while the slew repair had judged it straight across.
# Laying every net once more only moves such figures again (R9d and R9e moved the bus domain by about 20 ps).
# This stage reads the routed database on extracted parasitics and chooses a patch that touches as few wires as
# it can; flow/patch_route.tcl lays it in a session of its own:
#  - hold: every endpoint under the margin at SS or FF, with the port budgets of sign-off's session at that
#    corner, gets hold buffers in front of its pin, one at a time, up to four; a buffer is kept only while setup
#    at SS keeps the guard on that endpoint;
#  - slew: every net with a pin over the aim gets a repeater halfway between its driver and the pins over the
#    aim, and those pins move to the repeater.
# Each new cell takes a free stretch of row beside its target with two free sites on each side, so no other
# cell moves and the pins of the neighbours keep their access. The patch is written to 5_6_patch.txt, one Tcl
# list per new cell, and flow/patch_route.tcl lays it.
set hold_margin 5.0                  ;# ps at SS and FF, which flat timing of the chip can lose
set setup_guard 10.0                 ;# ps at SS kept on an endpoint that is slowed for hold
set hold_cell BUFx2_ASAP7_75t_R
set max_buffers 4                    ;# per endpoint
set slew_aim 0.90                    ;# of each pin's limit
set repeater_cell BUFx12f_ASAP7_75t_R
set gap_sites 2                      ;# free sites kept on each side of a new cell

set ::clock_tree_built 1
load_stage $build_dir/5_5_swapped.odb
file mkdir $report_dir
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDefUnits]
extract_for_corners $build_dir/5_5_swapped.spef

# FREE ROW STRETCHES
# Rows are cut round the SRAMs. A row stretch is taken by every cell but fill and decap (taps included), and by
# an exclusive region for cells outside it.
set site_dbu [expr {round($site_width * $dbu)}]
set gap_dbu [expr {$gap_sites * $site_dbu}]
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [$row getName] $x $y [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
}
proc is_fill {master} {
    return [string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
}
set taken [dict create]
proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [is_fill $master]} continue
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        foreach row $rows {
            lassign $row name x0 y x1 orient
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                take $y [$box xMin] [$box xMax]
            }
        }
    }
}

# The stretch of row nearest the target (x y in dbu) where a cell of the given width fits with the gap on both
# sides; it is taken at once. Returns x y orient.
proc free_spot {tx ty width} {
    global rows taken gap_dbu site_dbu
    set best ""
    set best_cost 1e18
    foreach row $rows {
        lassign $row name x0 y x1 orient
        set dy [expr {abs($y - $ty)}]
        if {$dy >= $best_cost} continue
        set busy [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        set start $x0
        foreach interval [concat $busy [list [list $x1 $x1]]] {
            lassign $interval a b
            if {$b <= $x0 || $a >= $x1 && $start >= $x1} {
                continue
            }
            set lo [expr {$start == $x0 ? $x0 : $start + $gap_dbu}]
            set hi [expr {$a >= $x1 ? $x1 - $width : $a - $gap_dbu - $width}]
            set lo [expr {$x0 + (($lo - $x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
            set hi [expr {$x0 + (($hi - $x0) / $site_dbu) * $site_dbu}]
            if {$hi >= $lo} {
                set x [expr {min(max($tx, $lo), $hi)}]
                set x [expr {$x0 + (($x - $x0) / $site_dbu) * $site_dbu}]
                if {$x < $lo} {
                    set x $lo
                }
                set cost [expr {abs($x - $tx) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $x $y $orient]
                }
            }
            set start [expr {max($start, $b)}]
        }
    }
    if {$best eq ""} {
        utl::error FLW 70 "no free row stretch for a cell [expr {$width / $site_dbu}] sites wide"
    }
    lassign $best x y orient
    take $y $x [expr {$x + $width}]
    return $best
}

proc find_iterm {pin_name} {
    set block [ord::get_db_block]
    set pin_name [string map {\\ {}} $pin_name]
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

proc master_width {name} {
    return [[[ord::get_db] findMaster $name] getWidth]
}

# Slacks in the SDC's unit, ps
proc endpoint_slack {pin delay corner} {
    set path [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
    if {[llength $path] == 0} {
        return ""
    }
    return [get_property [lindex $path 0] slack]
}

proc read_mode_constraints {corner} {
    read_constraints_at $corner
    unset_case_analysis [get_ports scan_en]
}

# A buffer in front of a load pin; the pin's old net keeps its other loads. Placed at the pin until its spot is
# chosen: the new nets have no parasitics, so the estimate of the buffer is its cell delay alone.
set new_cells 0
proc add_buffer {iterm master_name} {
    global block database new_cells
    set index [incr new_cells]
    set input_net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$database findMaster $master_name] patch_$index]
    set output_net [odb::dbNet_create $block patch_net_$index]
    $iterm disconnect
    $iterm connect $output_net
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_buffer {buffer iterm} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $input_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

# HOLD
set endpoints [dict create]
foreach corner $corners {
    read_mode_constraints $corner
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        dict set endpoints [get_full_name $pin] $pin
    }
}
puts "patch: [dict size $endpoints] endpoints under $hold_margin ps of hold at [join $corners { or }]"

# Reading the constraints times the whole design again (about 40 s), so each corner is read once for all
# endpoints: buffers are added for hold at each corner in turn, then setup at SS takes back any buffer that
# leaves the endpoint under the guard, and the figures after the patch are read at each corner.
set patches [dict create]
foreach corner $corners {
    read_mode_constraints $corner
    dict for {name pin} $endpoints {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            utl::warn FLW 71 "$name is a port and gets no hold buffer"
            continue
        }
        if {![dict exists $patches $name]} {
            dict set patches $name [dict create iterm $iterm added {}]
        }
        set added [dict get $patches $name added]
        set slack [endpoint_slack $pin min $corner]
        dict set patches $name before $corner $slack
        while {$slack ne "" && $slack < $hold_margin && [llength $added] < $max_buffers} {
            lappend added [add_buffer $iterm $hold_cell]
            set slack [endpoint_slack $pin min $corner]
        }
        dict set patches $name added $added
    }
}
read_mode_constraints SS
dict for {name patch} $patches {
    set pin [dict get $endpoints $name]
    set iterm [dict get $patch iterm]
    set added [dict get $patch added]
    while {[llength $added] > 0} {
        set setup [endpoint_slack $pin max SS]
        if {$setup eq "" || $setup >= $setup_guard} break
        remove_buffer [lindex $added end] $iterm
        set added [lrange $added 0 end-1]
    }
    dict set patches $name added $added
    dict set patches $name setup [endpoint_slack $pin max SS]
}
foreach corner $corners {
    read_mode_constraints $corner
    dict for {name patch} $patches {
        dict set patches $name after $corner [endpoint_slack [dict get $endpoints $name] min $corner]
    }
}
proc slack_text {slack} {
    return [expr {$slack eq "" ? "unconstrained" : [format %.1f $slack]}]
}
dict for {name patch} $patches {
    set figures {}
    foreach corner $corners {
        lappend figures "$corner [slack_text [dict get $patch before $corner]] -> [slack_text [dict get $patch after $corner]]"
    }
    puts [format "patch: hold %s, %s ps with %d buffers, setup at SS %s ps" $name [join $figures ", "] \
        [llength [dict get $patch added]] [slack_text [dict get $patch setup]]]
}

# SLEW
# The limit of each pin is lowered to the aim for the search, on the SS corner where slews are largest.
read_mode_constraints SS
utl::teeStringBegin
set_max_transition [expr {$slew_aim * 320.0}] [current_design]
report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 6
set text [utl::teeStringEnd]
set over [dict create]
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)$} $line -> pin_name limit slew slack]} {
        utl::error FLW 72 "slew report line not understood: $line"
    }
    dict set over $pin_name $slew
}
puts "patch: [dict size $over] pins over [expr {$slew_aim * 100}]% of the 320 ps slew limit at SS"
if {[dict size $over] > 0} {
    # The platform's own limit is 320 ps; the report above must have read the lowered one.
    if {![regexp {288\.0|0\.288} $text]} {
        utl::error FLW 73 "the slew report did not read the lowered limit"
    }
}
# Loads are keyed by their names without escapes: the slew report names a pin as the timer does, and the nets'
# pins come from the database with escaped brackets, so one pin could otherwise be listed twice.
set nets [dict create]
dict for {pin_name slew} $over {
    set iterm [find_iterm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 74 "slew pin $pin_name not found"
    }
    if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                dict set nets [$net getName] \
                    [string map {\\ {}} [[$load getInst] getName]/[[$load getMTerm] getName]] $load
            }
        }
    } else {
        dict set nets [[$iterm getNet] getName] [string map {\\ {}} $pin_name] $iterm
    }
}
set repeaters {}
dict for {net_name loads} $nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error FLW 75 "$net_name has no cell driver for a repeater"
    }
    lassign [$driver getAvgXY] found dx dy
    set sx 0
    set sy 0
    dict for {name load} $loads {
        lassign [$load getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [dict size $loads]
    set tx [expr {round(($dx + $sx / double($count)) / 2)}]
    set ty [expr {round(($dy + $sy / double($count)) / 2)}]
    set index [incr new_cells]
    set output_name patch_net_$index
    lappend repeaters [list patch_$index $tx $ty $net_name $output_name [dict keys $loads]]
    puts [format "patch: repeater patch_%d on %s for %d pins, target %.2f %.2f um (driver %.2f %.2f)" $index \
        $net_name $count [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] \
        [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
}

# SPOTS AND THE PATCH FILE
set lines {}
dict for {name patch} $patches {
    set iterm [dict get $patch iterm]
    set added [dict get $patch added]
    set load_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    foreach buffer $added {
        lassign [$iterm getAvgXY] found tx ty
        lassign [free_spot $tx $ty [master_width $hold_cell]] x y orient
        lappend lines [list hold [$buffer getName] $hold_cell $x $y $orient \
            [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName] \
            [list $load_name/$pin_name]]
        puts [format "patch: %s at %.3f %.3f um, %.2f um from its pin" [$buffer getName] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
    }
}
foreach repeater $repeaters {
    lassign $repeater name tx ty input_name output_name loads
    lassign [free_spot $tx $ty [master_width $repeater_cell]] x y orient
    lappend lines [list repeater $name $repeater_cell $x $y $orient $input_name $output_name $loads]
    puts [format "patch: %s at %.3f %.3f um, %.2f um from its target" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
}
set channel [open $build_dir/5_6_patch.txt w]
puts $channel "# Written by flow/patch.tcl: kind name master x y orient input_net output_net loads (dbu)"
foreach line $lines {
    puts $channel $line
}
close $channel
puts "patch: [llength $lines] cells chosen"
