set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl
source flow/lib/clocks.tcl
source flow/lib/census.tcl
source flow/lib/variant.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_2_droute.odb
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
set_routing_rules
file mkdir $report_dir
set block [ord::get_db_block]
# A database routed before the detailed-route stage renamed them may still hold nets named like instances.
separate_net_names

proc report_stage {stage} {
    global report_dir corners
    write_reports $stage
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1 > $report_dir/$stage.setup.$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1 > $report_dir/$stage.hold.$corner.rpt
    }
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

extract_for_corners $build_dir/5_2_droute.spef
report_stage droute
if {[ordered_flow]} {
    write_hold_slacks $report_dir/droute.hold_slacks.txt 40.0
    write_clock_arrivals $report_dir/droute.clock_arrivals.txt
    hold_census "on the detailed route" 12
}

# PARASITICS OF CHANGED NETS
# Under an incremental global route, the resizer rebuilds each net that it changes from its global route, and
# that stopped R7's repair, and R8's with or without a full new global route first, on a two-pin net whose route
# reached one pin (RSZ-0074). Without any incremental global route, the first resizer change crashes in the
# router's database callback (addDirtyNet). An incremental global route that is started and ended at once
# leaves the router ready for the callbacks without taking part in the estimates: the changed nets get
# placement estimates, and every other net keeps its extracted parasitics (on R8's detailed route, slew
# repair then mended 48 nets with 50 buffers). The next stage gives the changed nets their guides.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_droute.spef
}
read_constraints_at SS

# SLEW REPAIR FIRST
# In R8b the slew repair stopped with RSZ-0074 when it followed the threshold swaps, and a trial on the same
# database ran it through as the session's first resizer command (48 nets, 50 buffers). It therefore comes
# first. Every cell that is new, resized or moved from here on loses the wires of its nets, and the next stage
# routes them again.
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# R9b's sign-off read 37 data pins over the 320 ps limit at SS (up to 389 ps), on nets that this repair had
# brought under the limit on the flow's extraction before the next stage laid them again. The repair aims 20%
# below the limit.
set slew_margin 20                   ;# percent
unset_case_analysis [get_ports scan_en]
if {[catch {repair_design -slew_margin $slew_margin} message]} {
    utl::warn FLW 58 "slew repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

# CLOCK NETS ON EXTRACTED PARASITICS
# R9b's sign-off read 5 register clock pins over the 60 ps slew limit at TT (93.0 ps, which reads 107 ps at SS
# on the same parasitics) and 15 clock buffer inputs over the 320 ps limit at SS. The worst were the root nets of
# the kernel buffer's slice gates: the registers of one slice gate span up to 150 by 60 um, and the gate's root
# buffer, a BUFx16f (the largest), drove all 13 to 18 leaf buffers of its gate across that box, with up to 454 ps
# at their inputs; the latest registers of the core tree sat below those nets. Each clock net is read here on
# extracted parasitics. A leaf net (register or SRAM clock pins) over the leaf limit, or an inner net over the
# inner limit, gets its driver upsized one step a round. An inner net whose driver is already at the largest
# size is split by place into groups of a few loads, each driven by a buffer of its own at the median of its
# loads, which adds one level to those branches and takes the long wire off the leaf inputs. On a leaf net at
# the largest size, only the register and SRAM clock pins over the limit are split off that way. Changed nets get
# placement estimates with the clock wire setting; every other net keeps its extracted parasitics.
set leaf_slew_limit 55.0             ;# ps at SS; 60 ps at TT reads about 15% higher at SS
set inner_slew_limit 120.0           ;# ps at SS
set clock_split_master BUFx12f_ASAP7_75t_L
set clock_split_loads 4              ;# loads a group
array set clock_net_sizes {
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
}

proc next_clock_size {master} {
    global clock_net_sizes
    if {![regexp {^(ICG|BUF)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} {
        return ""
    }
    set index [lsearch -exact $clock_net_sizes($kind) $kind$size]
    if {$index < 0 || $index == [llength $clock_net_sizes($kind)] - 1} {
        return ""
    }
    return [lindex $clock_net_sizes($kind) [expr {$index + 1}]]_$flavour
}

# Every net of the three trees, from the clock ports through buffers, inverters and gates
proc clock_tree_nets {} {
    set queue [get_nets {core_clk bus_clk fab_clk}]
    set seen [dict create]
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        lappend nets $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -quiet -of_objects $load]
            if {$cell eq "" || ![regexp {^(BUF|ICG|INV)} [get_property $cell ref_name]] ||
                [get_property $load lib_pin_name] ni {A CLK}} continue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend queue [get_nets -quiet -of_objects $output]
            }
        }
    }
    return $nets
}

# The worst load slew of a net at SS, and whether it drives register or SRAM clock pins
proc clock_net_slew {net} {
    set worst 0.0
    set leaf 0
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max])}]
        set cell [get_cells -quiet -of_objects $load]
        if {[get_property $load is_register_clock] || ($cell ne "" && [get_property $cell is_macro])} {
            set leaf 1
        }
    }
    return [list $worst $leaf [llength $loads]]
}

# Load pins cut in two along the longer side of their box until each group has at most the given count
proc clock_load_groups {pins most} {
    if {[llength $pins] <= $most} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend points [list $x $y $pin]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [clock_load_groups [lrange $sorted 0 [expr {$cut - 1}]] $most] \
        [clock_load_groups [lrange $sorted $cut end] $most]]
}

proc clock_net_census {label} {
    global leaf_slew_limit inner_slew_limit
    sta::find_timing
    set leaf_over 0
    set inner_over 0
    set leaf_worst 0.0
    set inner_worst 0.0
    foreach net [clock_tree_nets] {
        lassign [clock_net_slew $net] worst leaf
        if {$leaf} {
            set leaf_worst [expr {max($leaf_worst, $worst)}]
            if {$worst > $leaf_slew_limit} { incr leaf_over }
        } else {
            set inner_worst [expr {max($inner_worst, $worst)}]
            if {$worst > $inner_slew_limit} { incr inner_over }
        }
    }
    puts [format "clock nets %s: %d leaf nets over %.0f ps at SS (worst %.1f), %d inner nets over %.0f ps (worst %.1f)" \
        $label $leaf_over $leaf_slew_limit $leaf_worst $inner_over $inner_slew_limit $inner_worst]
}

proc clock_spreads {label} {
    foreach clock {core_clk bus_clk fab_clk} {
        lassign [register_spread $clock] mean earliest latest count
        puts [format "%s %s: %d registers, mean %.1f ps at SS, earliest %+.1f, latest %+.1f" $clock $label $count \
            $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
    }
}
clock_net_census "on the detailed routes"
clock_spreads "on the detailed routes"
set clock_upsized 0
set clock_split 0
proc split_clock_loads {group} {
    global clock_split_master clock_split
    set xs [lsort -real [lmap pin $group {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]]
    set ys [lsort -real [lmap pin $group {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]]
    set x [ord::dbu_to_microns [lindex $xs [expr {[llength $xs] / 2}]]]
    set y [ord::dbu_to_microns [lindex $ys [expr {[llength $ys] / 2}]]]
    insert_buffer -buffer_cell $clock_split_master -load_pins $group -location [list $x $y] \
        -buffer_name clock_split_$clock_split -net_name clock_split_net_$clock_split
    incr clock_split
}

for {set round 1} {$round <= 6} {incr round} {
    sta::find_timing
    set changes 0
    foreach net [clock_tree_nets] {
        lassign [clock_net_slew $net] worst leaf count
        if {$worst <= ($leaf ? $leaf_slew_limit : $inner_slew_limit)} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set larger [next_clock_size [get_property $cell ref_name]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {$larger ne ""} {
            replace_cell $cell [lindex [get_lib_cells */$larger] 0]
            incr clock_upsized
            incr changes
        } elseif {!$leaf && $count > $clock_split_loads} {
            foreach group [clock_load_groups $loads $clock_split_loads] {
                split_clock_loads $group
            }
            incr changes
        } elseif {$leaf} {
            # Registers or SRAMs on an upper tree net whose driver is at the largest size get buffers of their
            # own beside them. R17 left three register clock pins at 107 ps of slew at TT on such a net.
            set slow {}
            foreach load $loads {
                set load_cell [get_cells -quiet -of_objects $load]
                if {([get_property $load is_register_clock] || ($load_cell ne "" && [get_property $load_cell is_macro]))
                    && [get_property $load slew_max] > $leaf_slew_limit} {
                    lappend slow $load
                }
            }
            if {[llength $slow]} {
                foreach group [clock_load_groups $slow $clock_split_loads] {
                    split_clock_loads $group
                }
                incr changes
            }
        }
    }
    if {$changes == 0} break
}
puts "route repair: $clock_upsized clock drivers upsized, $clock_split split buffers added"
clock_net_census "after the repair"
clock_spreads "after the clock net repair"

# SETUP REPAIR ON EXTRACTED PARASITICS
# Threshold swaps come next. Every flavour of a cell has the same outline and pins.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_last_gasp
set swapped 0
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
puts "route repair: $swapped cells swapped to a faster threshold"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# PORT REGISTER BRANCHES
# R8's sign-off found 64 of 213 core_clk port registers more than 5% of the period from the mean arrival at SS,
# 35 of them result-stream registers about 52 ps early, and tile_tready_reg 76 ps early, which made it the one
# setup miss (-12.4 ps) against the tile input budget. The routing stage balanced branches on global routes;
# here each branch that holds port registers is balanced again on extracted parasitics. A branch starts at its
# nearest clock gate or at the driver of its registers' net (branch_input). Where its port registers arrive on
# average more than the tolerance ahead of the register mean, delay buffers go in front of the branch, as many
# as the lateness of the branch's latest register allows. A late branch keeps its lateness.
# R9b's sign-off found one bus_clk port register 56.8 ps early against 50 ps (the bus reset synchroniser's first
# stage), when only core_clk's port registers were balanced here. Every clock's port registers are now taken
# from every input but the clocks and from every output.
proc port_registers {clock} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set clocked [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
    set registers {}
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
    }
    # tile_tready and res_tvalid are gated by the core reset, so an output can have two start registers.
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 4 \
            -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
    }
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1 || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] == 1 && [dict exists $clocked [get_full_name $clock_pin]]} {
            dict set registers [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $registers]
}

# Register clock pins in the fan-out of a clock cell, through clock buffers, inverters and gates
proc downstream_clock_pins {cell} {
    set pins {}
    set cells [list $cell]
    while {[llength $cells]} {
        set cell [lindex $cells end]
        set cells [lrange $cells 0 end-1]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {[regexp {^(BUF|ICG|INV)} [get_property $load_cell ref_name]]} {
                    lappend cells $load_cell
                } elseif {[get_property $load is_register_clock]} {
                    lappend pins $load
                }
            }
        }
    }
    return $pins
}

# Early port registers are delayed in two steps. First each branch whose port registers arrive on average more
# than the tolerance ahead of the mean gets delay buffers in front of it, as many as the latest register below
# the branch's input allows. In R8c a tile input register hung directly on an inner tree net, so its branch
# input was that net's buffer, and the buffers put in front of it for that one register delayed the five leaves
# below it as well: 43 of the 45 port registers over the limit at SS were those leaves' tile input registers,
# 52 to 67 ps late. The latest register is therefore taken over the whole fan-out of the branch input. Then
# every port register still more than the tolerance early gets delay buffers of its own at its clock pin.
proc balance_port_branches {clock tolerance step master} {
    set mean [register_mean $clock]
    set branches [dict create]
    set inputs [dict create]
    set ports [port_registers $clock]
    foreach pin $ports {
        set input [branch_input $pin]
        if {$input eq ""} continue
        set arrival [late_arrival $pin]
        if {$arrival eq ""} continue
        dict set inputs [get_full_name $input] $input
        dict lappend branches [get_full_name $input] $arrival
    }
    set inserted 0
    dict for {name arrivals} $branches {
        set branch_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$mean - $branch_mean <= $tolerance} continue
        set latest_arrival $branch_mean
        foreach pin [downstream_clock_pins [get_cells -of_objects [dict get $inputs $name]]] {
            set arrival [late_arrival $pin]
            if {$arrival ne ""} {
                set latest_arrival [expr {max($latest_arrival, $arrival)}]
            }
        }
        set room [expr {min($mean - $branch_mean, $mean + $tolerance - $latest_arrival)}]
        set count [expr {int(round($room / $step))}]
        if {$count < 1} continue
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $master -load_pins [dict get $inputs $name] \
                -buffer_name ${clock}_port_delay_$inserted -net_name ${clock}_port_delay_net_$inserted
            incr inserted
        }
        puts [format "port branch %s: %d port registers %.1f ps early, %d delay buffers" $name [llength $arrivals] \
            [expr {$mean - $branch_mean}] $count]
    }
    sta::find_timing
    set own 0
    set registers 0
    foreach pin $ports {
        set arrival [late_arrival $pin]
        if {$arrival eq "" || $mean - $arrival <= $tolerance} continue
        set count [expr {int(round(($mean - $arrival) / $step))}]
        if {$count < 1} continue
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $master -load_pins $pin \
                -buffer_name ${clock}_register_delay_$own -net_name ${clock}_register_delay_net_$own
            incr own
        }
        incr registers
        puts [format "port register %s: %.1f ps early, %d delay buffers of its own" [get_full_name $pin] \
            [expr {$mean - $arrival}] $count]
    }
    puts "route repair: [llength $ports] port registers of $clock, $inserted delay buffers in front of their branches, $own in front of $registers registers"
    return [expr {$inserted + $own}]
}

# SLEW, SETUP AND HOLD REPAIR WITH CHANGED CELLS
# R8's sign-off found 99 pins over the slew limit at SS, on nets whose detailed routes came out longer than their
# global routes, where the last slew repair had judged them. Slew is
# repaired with scan_en free, as in the routing stage, then setup by threshold and size (no pin swap, which
# would leave the old wires on the wrong pins), then hold. Every cell that is new, resized or moved loses the
# wires of its nets, and the next stage routes them again.
set hold_margin 12                   ;# ps, 6 that flat timing of the chip can lose and 6 for the new routes
foreach clock {core_clk bus_clk fab_clk} {
    balance_port_branches $clock 20.0 17.0 BUFx2_ASAP7_75t_L
}
repair_timing -setup -sequence vt_swap,sizeup -repair_tns 100 -skip_last_gasp

# Hold is repaired with the port budgets counted as in sign-off's FF session (read_constraints_at).
read_constraints_at FF
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min -digits 1
read_constraints_at SS
# A detailed placement before a resizer command left the parasitics inconsistent for it (EST-0104), so the
# fill is removed and every new cell legalised only after the last one.
remove_fillers
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
puts "route repair: $changed cells new, resized or moved"

# Every net on a cell that is new or moved loses its wires, so that the next stage gives it a new guide.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route repair: [dict size $touched] nets to route again"
write_db $build_dir/5_3_repaired.odb
