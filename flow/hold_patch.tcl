set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
# NOT IN THE FLOW YET. This stage and flow/hold_route.tcl were tried on R8d's routed database as run R8e
# (runs/closure_r8.rst): the choice below found 6 endpoints under 5 ps at FF and gave each one buffer, but the
# route of the patch (flow/hold_route.tcl) ended with 16 shorts between nets it had not touched, so neither
# script is called by `make route`. To try it: swap.tcl writes 5_5_swapped.odb, and a stage after it runs this
# script and then flow/hold_route.tcl into 5_route.odb.
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/clocks.tcl

# HOLD PATCH ON THE ROUTED DATABASE
# The new detailed route of every net moves clock arrivals in the kernel buffer by up to 15 ps: in R8d the
# routed repair left hold at +12.1 ps at FF, and after the new route one scan hop (u_search.token_shift[0] to
# u_search.u_kbuf.walk_band_row[4]/SI) read -3.3 ps. The last hold misses are mended here without touching any
# other wire: each endpoint below the margin at FF, with the port budgets of sign-off's FF session, gets hold
# buffers in front of its pin, placed beside it; a buffer is kept only where setup at SS stays above the guard.
# The buffers chosen are written to 5_6_hold_buffers.txt, and flow/hold_route.tcl lays them in a session of its
# own: only the new buffers are legalised, only their nets lose their wires, and the router lays only those nets.
set hold_margin 5.0                  ;# ps at FF, which flat timing of the chip can lose
set setup_guard 10.0                 ;# ps at SS kept on an endpoint that is slowed for hold
set hold_cell BUFx2_ASAP7_75t_R
set max_buffers 4                    ;# per endpoint

set ::clock_tree_built 1
load_stage $build_dir/5_5_swapped.odb
file mkdir $report_dir
set block [ord::get_db_block]
set database [ord::get_db]
extract_for_corners $build_dir/5_5_swapped.spef

# Slacks in the SDC's unit, ps
proc endpoint_slack {pin delay corner} {
    set path [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
    if {[llength $path] == 0} {
        return ""
    }
    return [get_property [lindex $path 0] slack]
}

proc hold_endpoints {margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        lappend pins [get_property $path endpoint]
    }
    return $pins
}

# A buffer in front of a load pin, beside it; the pin's old net keeps its wire to the other loads.
proc add_hold_buffer {iterm index} {
    global block database hold_cell
    set input_net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$database findMaster $hold_cell] hold_patch_$index]
    set output_net [odb::dbNet_create $block hold_patch_net_$index]
    $iterm disconnect
    $iterm connect $output_net
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_hold_buffer {buffer iterm} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $input_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

# Buffers for hold with the FF session's port budgets, then setup checked with the SS session's
proc read_mode_constraints {corner} {
    read_constraints_at $corner
    unset_case_analysis [get_ports scan_en]
}
read_mode_constraints FF
set endpoints [hold_endpoints $hold_margin]
puts "hold patch: [llength $endpoints] endpoints under $hold_margin ps at FF"
set patches {}
foreach pin $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        puts "hold patch: [get_full_name $pin] is a port and gets no buffer"
        continue
    }
    set before [endpoint_slack $pin min FF]
    set added {}
    while {[llength $added] < $max_buffers} {
        lappend added [add_hold_buffer $iterm [llength $patches]_[llength $added]]
        set slack [endpoint_slack $pin min FF]
        if {$slack ne "" && $slack >= $hold_margin} break
    }
    lappend patches [list $pin $iterm $before $added]
}
read_mode_constraints SS
set kept {}
foreach patch $patches {
    lassign $patch pin iterm before added
    while {[llength $added] > 0} {
        set setup [endpoint_slack $pin max SS]
        if {$setup eq "" || $setup >= $setup_guard} break
        remove_hold_buffer [lindex $added end] $iterm
        set added [lrange $added 0 end-1]
    }
    lappend kept [list $pin $iterm $before $added]
}
read_mode_constraints FF
set lines {}
foreach patch $kept {
    lassign $patch pin iterm before added
    puts [format "hold patch: %s %.1f ps -> %.1f ps at FF with %d buffers" [get_full_name $pin] $before \
        [endpoint_slack $pin min FF] [llength $added]]
    foreach buffer $added {
        lassign [$buffer getLocation] x y
        set load [lindex [lmap it [[[$buffer findITerm Y] getNet] getITerms] {
            expr {[$it isInputSignal] ? $it : [continue]}}] 0]
        lappend lines [list [$buffer getName] [[$buffer getMaster] getName] $x $y \
            [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName] \
            [[$load getInst] getName] [[$load getMTerm] getName]]
    }
}
set channel [open $build_dir/5_6_hold_buffers.txt w]
puts $channel [join $lines \n]
close $channel
puts "hold patch: [llength $lines] buffers chosen"
