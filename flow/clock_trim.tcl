set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl

# CLOCK SKEW TRIM BY THRESHOLD SWAPS: CHOICE
# The tree stage and the routed repair balance core_clk by branches, and what they leave is a spread over every
# sink: R9f's own skew check read 121.4 ps at SS and 90.5 ps at FF (80 allowed), with 11 of the 14 SRAM clock
# pins 53 to 68 ps ahead of the register mean at SS, the registers of one leaf (cmd_kx) 62 ps ahead, and
# kernel-buffer slices below their slice gates up to 53 ps behind. Neither end is a few odd sinks: 248 registers
# lay more than 40 ps ahead of the mean and 109 more than 40 ps behind it.
# A cell of the tree takes a slower (RVT) or a faster (SLVT) twin of the same footprint, which moves every sink
# below it and changes no wire. This stage chooses such swaps on extracted parasitics, one at a time:
#  - the corner whose spread is wider, and there the sink farthest from the mean, at either end, names the cells
#    above that sink that can still move its way;
#  - those are tried in the order of the room that the other end of their subtree leaves, and a swap is kept
#    if the wider of the two spreads shrinks, or stays and that sink moves in by 0.3 ps or more, and only if
#    setup at SS and hold over both corners stay at their floors (their value before the trim, or the
#    margins below, whichever is lower);
#  - a cell that does not help, or that timing refuses, is not tried again for that end at that corner.
# It stops at the aim or when no cell helps any more. Both corners are read in one session, and the latest
# arrival of each sink at each corner, divided by the late derate (1.05), is the nominal figure of the own skew
# check, whose limit is 80 ps. The latest arrival counts, not the earliest: at FF on R9f's trial layout the
# earliest arrivals spread 72.9 ps and the latest 78.7 ps, which the check reads (one sink, u_search.u_array.
# g_lane[9].u_lane.folded[20], has its earliest and latest 16.4 ps apart at FF; the cause was not traced). A trial on R9f that judged SS alone reached 72.2 ps
# there and left FF at 78.7 ps: an RVT twin slows a leaf more, relative to the tree, at FF. The swaps are
# written to 5_10_clock_swaps.txt and made by flow/patch_swap.tcl in a session without the router.
set aim_ps 70.0                      ;# nominal spread over every core_clk sink, at SS and at FF
set late_derate 1.05                 ;# of the functional constraints on clock cells and nets
set setup_margin 0.5                 ;# ps at SS, floor unless setup was already lower
set hold_margin 4.5                  ;# ps over SS and FF, floor unless hold was already lower
set min_room 3.0                     ;# ps that a subtree's other end must leave to the opposite end
set min_step 0.3                     ;# ps that the end sink must move in when the spread stays
set max_swaps 400
set domain core_clk

# The balanced clock flow has no trim: it writes an empty list, and the swap stage after it copies the database.
source flow/lib/variant.tcl
if {[balanced_flow]} {
    set channel [open $build_dir/5_10_clock_swaps.txt w]
    close $channel
    puts "clock trim: none in the $clock_flow clock flow"
    exit
}

set ::clock_tree_built 1
load_stage $build_dir/5_9_patch_swapped.odb
file mkdir $report_dir
set block [ord::get_db_block]
extract_for_corners $build_dir/5_9_patch_swapped.spef
read_constraints_at SS
sta::find_timing

proc flavour {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        error "$master has no threshold flavour"
    }
    return $flavour
}
proc with_flavour {master flavour} {
    return [regsub {_(SL|L|R)$} $master _$flavour]
}
# The next flavour towards a later or an earlier clock
set slower {SL L L R R R}
set faster {R L L SL SL SL}

# SINKS AND THE TREE ABOVE THEM
# Every register, latch and SRAM clock pin of the domain, and for each the cells between it and the clock port.
set sinks {}
array set below {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set chain {}
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend chain [$inst getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$port ne $domain} continue
    if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
        utl::error FLW 80 "[get_full_name $pin] has no clock arrival"
    }
    set index [llength $sinks]
    lappend sinks [list [get_full_name $pin] $pin $chain]
    foreach cell $chain {
        lappend below($cell) $index
    }
}
if {![llength $sinks]} {
    utl::error FLW 81 "no sink of $domain found"
}
puts "clock trim: [llength $sinks] sinks of $domain below [array size below] tree cells"

# Arrivals of every sink at SS and at FF, without the late derate. A sink has one latest arrival a corner, the SS
# one the later.
proc arrivals {} {
    global sinks late_derate
    sta::find_timing
    set times [dict create SS {} FF {}]
    foreach sink $sinks {
        set iterator [[lindex [[lindex $sink 1] vertices] 0] path_iterator rise max]
        set found {}
        while {[$iterator has_next]} {
            lappend found [sta::time_sta_ui [[$iterator next] arrival]]
        }
        $iterator finish
        if {[llength $found] != 2} {
            utl::error FLW 82 "[lindex $sink 0] has [llength $found] latest arrivals, not one at each corner"
        }
        dict lappend times SS [expr {[tcl::mathfunc::max {*}$found] / $late_derate}]
        dict lappend times FF [expr {[tcl::mathfunc::min {*}$found] / $late_derate}]
    }
    return $times
}
proc worst_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
proc ends {times} {
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc mean {times} {
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc spreads {times} {
    set result {}
    dict for {corner list} $times {
        lassign [ends $list] early late
        dict set result $corner [expr {$late - $early}]
    }
    return $result
}
proc describe {times} {
    set text {}
    dict for {corner list} $times {
        lassign [ends $list] early late
        lappend text [format "%s %.1f ps (%.1f to %.1f)" $corner [expr {$late - $early}] $early $late]
    }
    return [join $text ", "]
}
proc widest {times} {
    return [tcl::mathfunc::max {*}[dict values [spreads $times]]]
}

set times [arrivals]
lassign [worst_slacks] setup_before hold_before
set setup_floor [expr {min($setup_before, $setup_margin)}]
set hold_floor [expr {min($hold_before, $hold_margin)}]
puts [format "clock trim: before, spread %s; setup %.1f ps, hold %.1f ps; floors %.1f and %.1f ps" \
    [describe $times] $setup_before $hold_before $setup_floor $hold_floor]

# SWAPS
array set tried {}
set swaps {}
while {[llength $swaps] < $max_swaps} {
    set width [widest $times]
    if {$width <= $aim_ps} break
    set corner [expr {[dict get [spreads $times] SS] >= [dict get [spreads $times] FF] ? "SS" : "FF"}]
    set list [dict get $times $corner]
    lassign [ends $list] early late
    set centre [mean $list]
    set sides [expr {$late - $centre >= $centre - $early ? {late early} : {early late}}]
    set kept 0
    foreach side $sides {
        set index [lsearch -exact -real $list [expr {$side eq "late" ? $late : $early}]]
        set candidates {}
        foreach cell [lindex $sinks $index 2] {
            if {[info exists tried($cell,$side,$corner)]} continue
            set master [[[$block findInst $cell] getMaster] getName]
            set from [flavour $master]
            set to [dict get [expr {$side eq "late" ? $faster : $slower}] $from]
            if {$to eq $from} continue
            set subtree [lmap i $below($cell) {lindex $list $i}]
            if {$side eq "late"} {
                set room [expr {[tcl::mathfunc::min {*}$subtree] - $early}]
            } else {
                set room [expr {$late - [tcl::mathfunc::max {*}$subtree]}]
            }
            lappend candidates [list $room $cell $master [with_flavour $master $to]]
        }
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate room cell master new_master
            if {$room < $min_room} break
            set tried($cell,$side,$corner) 1
            replace_cell $cell $new_master
            set new_times [arrivals]
            set new_list [dict get $new_times $corner]
            set step [expr {$side eq "late" ? [lindex $list $index] - [lindex $new_list $index] \
                : [lindex $new_list $index] - [lindex $list $index]}]
            set new_width [widest $new_times]
            if {$new_width < $width - 0.05 || ($new_width <= $width + 0.01 && $step >= $min_step)} {
                lassign [worst_slacks] setup hold
                if {$setup >= $setup_floor && $hold >= $hold_floor} {
                    set times $new_times
                    lappend swaps [list $cell $new_master]
                    puts [format "clock trim: %s %s -> %s for the %s end at %s: %s; setup %.1f, hold %.1f" \
                        $cell $master $new_master $side $corner [describe $new_times] $setup $hold]
                    set kept 1
                    break
                }
                puts [format "clock trim: %s -> %s refused by timing: setup %.1f ps, hold %.1f ps" $cell $new_master $setup $hold]
            }
            replace_cell $cell $master
        }
        if {$kept} break
    }
    if {!$kept} {
        puts "clock trim: no cell moves either end any more"
        break
    }
}

# RESULT
lassign [worst_slacks] setup hold
puts [format "clock trim: after %d swaps, spread %s; setup %.1f ps, hold %.1f ps" [llength $swaps] [describe $times] $setup $hold]
foreach corner {FF SS} {
    read_constraints_at $corner
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1 > $report_dir/clock_trim.hold.$corner.rpt
    report_worst_slack -min -digits 1
}
report_checks -path_delay max -scenes SS -group_path_count 1 -digits 1 > $report_dir/clock_trim.setup.SS.rpt
report_worst_slack -max -digits 1
set channel [open $build_dir/5_10_clock_swaps.txt w]
puts $channel [join $swaps \n]
close $channel
puts "clock trim: [llength $swaps] threshold swaps chosen"
