# SRAM CLOCK PINS OFF THE NET
# The tree builder would put the SRAMs on a macro tree of their own, clocked far from the registers, so their
# clock pins leave the net here and are hung on the register tree once it is built.
set block [ord::get_db_block]
set memory_pins {}
foreach pin [get_pins -of_objects [get_nets core_clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ne $macro_name} continue
    lappend memory_pins $pin
    $iterm disconnect
}
if {[llength $memory_pins] != 14} {
    utl::error FLW 40 "[llength $memory_pins] of the 14 SRAM clock pins are on core_clk"
}

# CLOCK GATE CLONES
# A clock gate's registers can lie far apart: each kernel-buffer slice gate clocks 64 registers over up to 150 by
# 60 um. Below one gate the tree builder makes no sink clusters, and the gate's root buffer then drives leaves up
# to 100 um away. On global routes such a root wire took 73 ps where placement estimates read 32 (R15's
# placement, 4_cts of 8192fea), and those slices were the core tree's latest registers. In the balanced flow the
# registers of a gate whose registers span more than the clone span are cut in two along the longer side of
# their box until each group is within the span or holds at most the fewest registers, and every group but the
# first gets a copy of the gate on the same clock, enable and test enable nets. Each copy is a sink of the
# main tree near its registers, which the tree builder does balance. Sign-off proves clock gates as enables.
if {[balanced_flow]} {
    set clone_span 40.0              ;# um, x plus y, of one gate's registers
    set clone_fewest 2               ;# registers, below which a group is not cut again
    proc clone_groups {points} {
        global clone_span clone_fewest
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[ord::dbu_to_microns [expr {$dx + $dy}]] <= $clone_span || [llength $points] < 2 * $clone_fewest} {
            return [list $points]
        }
        set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
        set cut [expr {[llength $sorted] / 2}]
        return [concat [clone_groups [lrange $sorted 0 [expr {$cut - 1}]]] [clone_groups [lrange $sorted $cut end]]]
    }
    set gates_cloned 0
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set points {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
        if {[llength $points] < 2} continue
        set groups [clone_groups $points]
        if {[llength $groups] < 2} continue
        incr gates_cloned
        set index 0
        foreach group [lrange $groups 1 end] {
            set name "[$inst getName]_clone$index"
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$clone findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation {*}[$inst getLocation]
            $clone setPlacementStatus PLACED
            incr index
            incr clones
        }
    }
    puts "clock gate clones: $clones copies of $gates_cloned gates, each gate's registers within $clone_span um or fewer than [expr {2 * $clone_fewest}]"
}

# CLOCK GATE PLACEMENT
# The placer does not weigh a clock gate's output net, so it pulls each gate towards its enable logic alone. That
# left the kernel buffer's slice gates in the south-west corner, up to 150 um from their registers, and their
# branches up to 97 ps after the register mean on global routes. Each gate is moved to the median of its registers.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    incr gates
}
detailed_placement
puts "clock gate placement: $gates gates at the median of their registers"

# TREES
# Leaves of about 12 registers within 25 um, and a buffer at least every 60 um of trunk. Leaves of 30 within
# 60 um gave routed leaf nets of up to 200 um and clock-pin slews of 290 ps at TT in R6. The tree builder gives
# its nets double spacing by default, which global routing had to drop again on the congested nets of the
# kernel buffer, so the tree gets no non-default rule.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 25 \
    -distance_between_buffers 60 \
    -apply_ndr none \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# LEAF REGROUPING
# Below a clock gate the tree builder makes no sink clusters: its leaves take their registers by the tree's
# topology, not by place. In R8c the leaves below the kernel buffer's slice gates each drove 5 to 13 registers
# spread over up to 80 by 45 um, interleaved with the other leaves of the same gate; their routed nets were up to
# 275 um long, mostly on M2 and M3 (the clock layer range binds the tree's inner nets only), and 40 register
# clock pins read 60 to 334 ps of slew at TT. The registers below one gate are dealt out again among that gate's
# leaves at the same depth, by place: the registers are cut in two along the longer side of their box, in
# proportion to the leaves on each side, until each group is one leaf's, and each group goes to the free leaf
# whose parent drives nearest to it. The leaves keep their depth and their parents, so the branch's insertion
# delay is kept; the leaf placement below then moves each leaf to its registers. A gate's leaves are dealt out
# again only where that makes its widest leaf narrower.
proc leaf_sinks {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} continue
        if {[regexp {^(BUF|ICG|INV)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
            return ""
        }
        lappend sinks $iterm
    }
    return $sinks
}

# The clock gate at the top of a buffer's branch and the buffer's depth below it, or "" outside gated branches
proc gate_and_depth {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list [$driver getName] $depth]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set inst $driver
    }
    return ""
}

# Groups of points {x y item} cut in proportion to the number of groups wanted
proc bisect_points {points groups} {
    if {$groups <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set low_groups [expr {$groups / 2}]
    set cut [expr {int(round([llength $sorted] * double($low_groups) / $groups))}]
    return [concat [bisect_points [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
        [bisect_points [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

proc parent_location {leaf} {
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return [$leaf getLocation]
}

proc regroup_leaves {leaves} {
    set points {}
    foreach leaf $leaves {
        foreach iterm [leaf_sinks $leaf] {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
    }
    set clusters [bisect_points $points [llength $leaves]]
    set pairs {}
    set c 0
    foreach cluster $clusters {
        set cx [expr {[tcl::mathop::+ 0 {*}[lmap point $cluster {lindex $point 0}]] / max(1, [llength $cluster])}]
        set cy [expr {[tcl::mathop::+ 0 {*}[lmap point $cluster {lindex $point 1}]] / max(1, [llength $cluster])}]
        set l 0
        foreach leaf $leaves {
            lassign [parent_location $leaf] px py
            lappend pairs [list [expr {abs($cx - $px) + abs($cy - $py)}] $c $l]
            incr l
        }
        incr c
    }
    set leaf_of [dict create]
    set used [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance c l
        if {[dict exists $leaf_of $c] || [dict exists $used $l]} continue
        dict set leaf_of $c $l
        dict set used $l 1
    }
    set moves {}
    set c 0
    foreach cluster $clusters {
        set net [[[lindex $leaves [dict get $leaf_of $c]] findITerm Y] getNet]
        foreach point $cluster {
            lappend moves [list [lindex $point 2] $net]
        }
        incr c
    }
    return $moves
}

proc apply_moves {moves} {
    set moved 0
    foreach move $moves {
        lassign $move iterm net
        set old [$iterm getNet]
        if {$old ne $net} {
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
    }
    return $moved
}

set wide_leaf 40.0                   ;# um of x plus y span counted as a wide leaf in the log
set wide_before 0
set wide_after 0

proc leaf_span {leaves} {
    global wide_count wide_leaf
    set worst 0
    foreach leaf $leaves {
        set xs {}
        set ys {}
        foreach iterm [leaf_sinks $leaf] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
            [tcl::mathfunc::min {*}$ys]}]
        set worst [expr {max($worst, $span)}]
        if {[ord::dbu_to_microns $span] > $wide_leaf} {
            incr wide_count
        }
    }
    return [ord::dbu_to_microns $worst]
}

set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [llength [leaf_sinks $inst]] == 0} continue
    set key [gate_and_depth $inst]
    if {$key ne ""} {
        dict lappend groups $key $inst
    }
}
set regrouped 0
set moved 0
set span_before 0
set span_after 0
dict for {key leaves} $groups {
    if {[llength $leaves] < 2} continue
    set wide_count 0
    set before [leaf_span $leaves]
    set wide_old $wide_count
    incr wide_before $wide_count
    set undo {}
    foreach leaf $leaves {
        set net [[$leaf findITerm Y] getNet]
        foreach iterm [leaf_sinks $leaf] {
            lappend undo [list $iterm $net]
        }
    }
    set count [apply_moves [regroup_leaves $leaves]]
    set wide_count 0
    set after [leaf_span $leaves]
    if {$after >= $before} {
        apply_moves $undo
        set after $before
        incr wide_after $wide_old
    } else {
        incr wide_after $wide_count
        incr moved $count
        incr regrouped
    }
    set span_before [expr {max($span_before, $before)}]
    set span_after [expr {max($span_after, $after)}]
}
puts [format "leaf regrouping: %d gated leaf groups dealt out again, %d registers moved to another leaf, widest leaf %.1f um -> %.1f um (x plus y), leaves over %.0f um %d -> %d" \
    $regrouped $moved $span_before $span_after $wide_leaf $wide_before $wide_after]

# LEAF SPLITTING
# Dealing the registers out again leaves the leaf count of each gate as the tree builder chose it, and in the
# probe on R8c's placement 361 gated leaves still spanned over 40 um (x plus y). A gated leaf whose registers
# span more than that is split: a copy of its buffer, on the same parent net, takes one half of its registers,
# cut along the longer side of their box, until every leaf is within the span or drives two registers. The copy
# sits at the same depth below the same parent, so the branch's insertion delay is kept.
set split_span 40.0                  ;# um, x plus y
set split_count 0
proc sink_span {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc split_leaf {leaf} {
    global split_span split_count
    set sinks [leaf_sinks $leaf]
    if {[llength $sinks] <= 2 || [sink_span $sinks] <= $split_span} {
        return
    }
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    lassign [bisect_points $points 2] low high
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$split_count]
    set net [odb::dbNet_create $block clknet_split_$split_count]
    incr split_count
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $net
    lassign [$leaf getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach point $high {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
    split_leaf $leaf
    split_leaf $copy
}
set split_leaves {}
dict for {key leaves} $groups {
    lappend split_leaves {*}$leaves
}
foreach leaf $split_leaves {
    split_leaf $leaf
}
puts [format "leaf splitting: %d gated leaves added, every gated leaf within %.0f um or at two registers" \
    $split_count $split_span]

# LEAF PLACEMENT
# The tree builder puts a leaf buffer on its branch point, and where that falls on an SRAM or a full region the
# buffer is legalised up to 70 um from its registers. Each buffer that drives registers only, and the dummy load
# on its net, is moved to the median of its registers.
set block [ord::get_db_block]
set leaves 0
set far 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} {
            lappend dummies $load
            continue
        }
        if {[regexp {^(BUF|ICG|INV)} [[$load getMaster] getName]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || [llength $xs] == 0} continue
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [$inst getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > [ord::microns_to_dbu 10]} {
        incr far
    }
    foreach cell [list $inst {*}$dummies] {
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    }
    incr leaves
}
detailed_placement
estimate_parasitics -placement
puts "leaf placement: $leaves leaf buffers at the median of their registers, $far of them moved over 10 um"

# ARRIVALS AT SS
foreach clock {core_clk bus_clk fab_clk} {
    lassign [register_spread $clock] mean earliest latest count
    puts [format "%s: %d registers, mean %.1f ps at SS, earliest %+.1f, latest %+.1f" $clock $count $mean \
        [expr {$earliest - $mean}] [expr {$latest - $mean}]]
}

# CLOCK PIN SLEW
# The clock gates are instantiated at their smallest size, and the tree builder sizes its leaves by its own
# estimate. That left gated registers with clock-pin slews of 100 ps at SS before routing and 200 ps at TT after
# it, where 60 ps at TT is allowed. Each driver of a register or SRAM clock pin over the limit here is upsized
# one step a round. The limit leaves room for the routed wires.
set clock_slew_limit 50.0            ;# ps at SS with placement parasitics
set clock_sizes(ICG) {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12}

proc larger_master {master} {
    global clock_sizes
    if {![regexp {^(ICG|BUF)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} {
        return ""
    }
    set sizes $clock_sizes($kind)
    set index [lsearch -exact $sizes $kind$size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return [lindex $sizes [expr {$index + 1}]]_$flavour
}

set upsized 0
for {set round 0} {$round < 8} {incr round} {
    sta::find_timing
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_slew_limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1} {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    set changed 0
    dict for {name cell} $drivers {
        set larger [larger_master [get_property $cell ref_name]]
        if {$larger ne ""} {
            [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $larger]
            incr changed
        }
    }
    if {$changed == 0} break
    incr upsized $changed
    detailed_placement
    estimate_parasitics -placement
}
set over 0
sta::find_timing
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        incr over
    }
}
puts [format "clock pin slew: %d drivers upsized in %d rounds, %d clock pins still over %.0f ps at SS" $upsized $round \
    $over $clock_slew_limit]

# BRANCH BALANCING
# The tree builder balances the branches below clock gates against the free registers by its own estimate,
# which left whole gated branches up to 60 ps ahead of the core register mean and some free leaves 55 ps after
# it. A branch is the registers below one clock gate, or a leaf net of free registers. The balance is read
# again on global routes in the routing stage.
set balance_quantile 0.92
set balance_tolerance 8.0            ;# ps at SS
set balance_master BUFx2_ASAP7_75t_L

proc update_on_placement {} {
    detailed_placement
    estimate_parasitics -placement
}

# The balanced flow balances on global routes only (flow/route.tcl): on placement estimates the tree looked
# balanced within -16 to +31 ps at SS (trial T3), and its first global route read -49 to +123 ps, with delay
# buffers from the placement balance on some of the latest leaves.
if {![balanced_flow]} {
    foreach clock {core_clk bus_clk} {
        balance_branches $clock $balance_quantile $balance_tolerance $balance_master ${clock}_balance \
            update_on_placement
    }
}


# FABRIC LATENCY
# While shifting, the tester drives one clock into all three ports, and the chains cross between core_clk and
# fab_clk flops, with paths timed as synchronous. The fabric tree is far shorter than the core tree, which would
# make every such path miss hold by the difference. It gets a chain of buffers at its port until its register mean
# is within the tolerance below the core mean. In functional mode the domains are asynchronous, and the port
# budgets count from each domain's own mean. bus_clk needs no chain: its flops have no path to or from another
# domain in either mode, and chain 16 holds bus_clk flops alone.
set domain_tolerance 15.0            ;# ps at SS
set domain_master BUFx4_ASAP7_75t_L
set core_mean [register_mean core_clk]
set stages 0
while {[register_mean fab_clk] < $core_mean - $domain_tolerance} {
    if {$stages == 40} {
        utl::error FLW 43 "fab_clk is still [format %.1f [expr {$core_mean - [register_mean fab_clk]}]] ps short of core_clk after $stages stages"
    }
    insert_buffer -buffer_cell $domain_master -net [get_nets fab_clk] -buffer_name fab_clk_delay_$stages \
        -net_name fab_clk_delay_net_$stages
    incr stages
    estimate_parasitics -placement
}
puts [format "fab_clk: %d delay stages at the port, register mean %.1f ps against %.1f for core_clk" $stages \
    [register_mean fab_clk] $core_mean]
detailed_placement
estimate_parasitics -placement


# SRAM CLOCK BUFFERS
# Each SRAM gets its own buffer beside its clock pin, fed from the tree net whose arrival puts the pin about
# 30 ps ahead of the register mean. The buffer delay is first guessed and then taken from the last pass.
set memory_lead 30.0                 ;# ps before the register mean at SS
set buffer_guess 35.0                ;# ps, buffer and its wire at SS
set tap_reach 60.0                   ;# um from the SRAM pin to a tap
set register_mean [register_mean core_clk]
set target [expr {$register_mean - $memory_lead}]
puts [format "core_clk register mean %.1f ps at SS, SRAM target %.1f ps" $register_mean $target]

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach pin $memory_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    dict set memory_buffers $pin $buffer
    dict set buffer_delay $pin $buffer_guess
    incr index
}
detailed_placement

# Each buffer is hung on the tap whose arrival, with the buffer's delay from the last pass, lands its pin
# nearest the target.
proc hang_memory_buffers {passes} {
    global memory_pins memory_buffers buffer_delay tap_arrival tap_reach target
    for {set pass 0} {$pass < $passes} {incr pass} {
        set points [tap_points]
        foreach pin $memory_pins {
            set buffer [dict get $memory_buffers $pin]
            lassign [$buffer getLocation] x y
            set best ""
            foreach point $points {
                lassign $point net tap_x tap_y arrival
                set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
                if {$distance > $tap_reach || $arrival eq ""} continue
                set error [expr {abs($arrival + [dict get $buffer_delay $pin] - $target) + 0.2 * $distance}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $net $arrival]
                }
            }
            if {$best eq ""} {
                utl::error FLW 41 "no clock tree pin within $tap_reach um of [get_full_name $pin]"
            }
            set input [$buffer findITerm A]
            if {[$input getNet] ne [lindex $best 1]} {
                $input disconnect
                $input connect [lindex $best 1]
            }
            dict set tap_arrival $pin [lindex $best 2]
        }
        estimate_parasitics -placement
        sta::find_timing
        foreach pin $memory_pins {
            dict set buffer_delay $pin [expr {[late_arrival $pin] - [dict get $tap_arrival $pin]}]
        }
    }
}
hang_memory_buffers 3

# The SRAM clock pin loads its buffer with 25 fF, so each buffer then takes the smallest size that keeps the
# pin's slew within the limit, and the taps are chosen again for that size.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set chosen [dict create]
foreach size $sizes {
    foreach pin $memory_pins {
        if {![dict exists $chosen $pin]} {
            [dict get $memory_buffers $pin] swapMaster [[ord::get_db] findMaster $size]
        }
    }
    estimate_parasitics -placement
    sta::find_timing
    foreach pin $memory_pins {
        if {![dict exists $chosen $pin] && [get_property $pin slew_max] <= $clock_slew_limit} {
            dict set chosen $pin $size
        }
    }
}
foreach pin $memory_pins {
    if {![dict exists $chosen $pin]} {
        utl::warn FLW 44 "[get_full_name $pin] is over $clock_slew_limit ps of slew with the largest buffer"
    }
}
detailed_placement
hang_memory_buffers 3

foreach pin $memory_pins {
    set arrival [late_arrival $pin]
    set tap [[[dict get $memory_buffers $pin] findITerm A] getNet]
    set buffer [dict get $memory_buffers $pin]
    puts [format "%-40s %6.1f ps (%+.1f from the register mean), %s from %s" [get_full_name $pin] $arrival \
        [expr {$arrival - $register_mean}] [[$buffer getMaster] getName] [$tap getName]]
}
