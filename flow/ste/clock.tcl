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

# TREES
# Leaves of about 30 registers within 60 um, and a buffer at least every 60 um of trunk. Of the settings tried
# on the placed block, these gave the narrowest spread of core register arrivals (47.6 ps at SS, against 62 to
# 104 with shorter or longer buffer distances and other cluster sizes). The tree builder gives its nets double
# spacing by default, which global routing had to drop again on the congested nets of the kernel buffer, so the
# tree gets no non-default rule.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 60 \
    -apply_ndr none \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS AT SS
proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc register_spread {clock} {
    sta::find_timing
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 42 "no register of $clock has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

proc register_mean {clock} {
    return [lindex [register_spread $clock] 0]
}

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
set clock_sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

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
# it. A late branch can't be made earlier, so the target is a high quantile of the first arrivals. Each branch
# (the registers below one clock gate, or a leaf net of free registers) whose mean arrives more than the
# tolerance ahead of it gets a delay buffer in front of its gate or leaf driver, one a round.
set balance_quantile 0.92
set balance_tolerance 8.0            ;# ps at SS
set balance_master BUFx2_ASAP7_75t_L

# The clock input that starts a register's branch: its nearest clock gate, or the driver of its own net
proc branch_input {clock_pin} {
    set net [get_nets -of_objects $clock_pin]
    set leaf ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
        if {![string match BUF* $master]} break
        set input [get_pins -of_objects $cell -filter "lib_pin_name == A"]
        if {$leaf eq ""} {
            set leaf $input
        }
        set net [get_nets -of_objects $input]
    }
    return $leaf
}

proc branch_arrivals {clock} {
    global branch_pins
    sta::find_timing
    set branches [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [late_arrival $pin]
        set input [branch_input $pin]
        if {$arrival eq "" || $input eq ""} continue
        set name [get_full_name $input]
        dict set branch_pins $name $input
        dict lappend branches $name $arrival
    }
    return $branches
}

foreach clock {core_clk bus_clk} {
    set arrivals [lsort -real [concat {*}[dict values [branch_arrivals $clock]]]]
    set balance_target [lindex $arrivals [expr {int($balance_quantile * [llength $arrivals])}]]
    set balance_buffers 0
    for {set round 0} {$round < 8} {incr round} {
        set early {}
        dict for {input branch} [branch_arrivals $clock] {
            set mean [expr {[tcl::mathop::+ {*}$branch] / [llength $branch]}]
            if {$mean < $balance_target - $balance_tolerance} {
                lappend early $input
            }
        }
        if {[llength $early] == 0} break
        foreach input $early {
            insert_buffer -buffer_cell $balance_master -load_pins [dict get $branch_pins $input] \
                -buffer_name ${clock}_balance_$balance_buffers -net_name ${clock}_balance_$balance_buffers
            incr balance_buffers
        }
        detailed_placement
        estimate_parasitics -placement
    }
    lassign [register_spread $clock] mean earliest latest count
    puts [format "%s balancing: %d delay buffers in %d rounds, target %.1f ps at SS" $clock $balance_buffers $round \
        $balance_target]
    puts [format "%s after balancing: %d registers, mean %.1f ps at SS, earliest %+.1f, latest %+.1f" $clock $count \
        $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
}

# DOMAIN LATENCY
# While shifting, the tester drives one clock into all three ports, and paths between the domains are timed
# as synchronous. The fabric and bus trees are far shorter than the core tree, which would make every such
# path miss hold by the difference. Each gets a chain of buffers at its port until its register mean is
# within the tolerance below the core mean. In functional mode the domains are asynchronous, and their port
# budgets count from their own mean.
set domain_tolerance 15.0            ;# ps at SS
set domain_master BUFx4_ASAP7_75t_L
set core_mean [register_mean core_clk]
foreach clock {bus_clk fab_clk} {
    set stages 0
    while {[register_mean $clock] < $core_mean - $domain_tolerance} {
        if {$stages == 40} {
            utl::error FLW 43 "$clock is still [format %.1f [expr {$core_mean - [register_mean $clock]}]] ps short of core_clk after $stages stages"
        }
        insert_buffer -buffer_cell $domain_master -net [get_nets $clock] -buffer_name ${clock}_delay_$stages \
            -net_name ${clock}_delay_$stages
        incr stages
        estimate_parasitics -placement
    }
    puts [format "%s: %d delay stages at the port, register mean %.1f ps against %.1f for core_clk" $clock $stages \
        [register_mean $clock] $core_mean]
}
detailed_placement
estimate_parasitics -placement

# Input pins on the ungated core tree, buffers only, as {net x y arrival}: each is a place to tap the tree
proc tap_points {} {
    sta::find_timing
    set points {}
    set queue [list [get_nets core_clk]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set db_net [sta::sta_to_db_net $net]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match memory_clock_buffer_* [get_full_name $cell]]} continue
            set box [[sta::sta_to_db_inst $cell] getBBox]
            lappend points [list $db_net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [late_arrival $load]]
            if {![string match BUF* [get_property $cell ref_name]]} continue
            # A dummy load of the tree builder drives nothing.
            set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {[llength $output] && $output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $points
}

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

for {set pass 0} {$pass < 3} {incr pass} {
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

# Each buffer then takes the size that lands its pin closest to the target.
set best_size [dict create]
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach size $sizes {
    foreach pin $memory_pins {
        [dict get $memory_buffers $pin] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    sta::find_timing
    foreach pin $memory_pins {
        set error [expr {abs([late_arrival $pin] - $target)}]
        if {![dict exists $best_size $pin] || $error < [lindex [dict get $best_size $pin] 0]} {
            dict set best_size $pin [list $error $size]
        }
    }
}
foreach pin $memory_pins {
    [dict get $memory_buffers $pin] swapMaster [[ord::get_db] findMaster [lindex [dict get $best_size $pin] 1]]
}
estimate_parasitics -placement
sta::find_timing

foreach pin $memory_pins {
    set arrival [late_arrival $pin]
    set tap [[[dict get $memory_buffers $pin] findITerm A] getNet]
    set buffer [dict get $memory_buffers $pin]
    puts [format "%-40s %6.1f ps (%+.1f from the register mean), %s from %s" [get_full_name $pin] $arrival \
        [expr {$arrival - $register_mean}] [[$buffer getMaster] getName] [$tap getName]]
}
