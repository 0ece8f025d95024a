# ARRIVALS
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

# BRANCHES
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

# The clock input of the cell that drives a register's own clock net: a leaf buffer, or a clock gate that
# drives registers directly
proc leaf_input {clock_pin} {
    set net [get_nets -of_objects $clock_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {[string match BUF* $master]} {
        return [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
    return ""
}

# Arrivals of each branch's registers, SRAMs left out; a branch starts at the pin that input_of gives
proc branch_arrivals {clock {input_of branch_input}} {
    global branch_pins
    sta::find_timing
    set branches [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set arrival [late_arrival $pin]
        set input [$input_of $pin]
        if {$arrival eq "" || $input eq ""} continue
        set name [get_full_name $input]
        dict set branch_pins $name $input
        dict lappend branches $name $arrival
    }
    return $branches
}

# Where a delay goes for an early branch: in front of its input, unless that input is a buffer whose net also
# feeds other tree cells. Registers hung directly on an inner tree net have that net's buffer as their branch
# input, and a delay in front of it would delay every leaf below as well; their own clock pins take it then.
proc branch_delay_pins {input} {
    if {![ordered_flow]} {
        return $input
    }
    set cell [get_cells -of_objects $input]
    if {![string match BUF* [get_property $cell ref_name]]} {
        return $input
    }
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set registers {}
    set inner 0
    foreach load [get_pins -quiet -of_objects $output -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|ICG|INV)} [get_property $load_cell ref_name]]} {
            incr inner
        } elseif {[get_property $load is_register_clock]} {
            lappend registers $load
        }
    }
    if {$inner == 0 || [llength $registers] == 0} {
        return $input
    }
    return $registers
}

# A late branch can't be made earlier, so the target is a high quantile of the register arrivals. Each branch
# whose mean arrives more than the tolerance ahead of it gets a delay buffer in front of its gate or leaf
# driver, one a round, and the parasitics are brought up to date by the given procedure.
proc balance_branches {clock quantile tolerance master prefix update {input_of branch_input}} {
    global branch_pins
    set arrivals [lsort -real [concat {*}[dict values [branch_arrivals $clock $input_of]]]]
    set target [lindex $arrivals [expr {int($quantile * [llength $arrivals])}]]
    set inserted 0
    for {set round 0} {$round < 8} {incr round} {
        set early {}
        dict for {input branch} [branch_arrivals $clock $input_of] {
            set mean [expr {[tcl::mathop::+ {*}$branch] / [llength $branch]}]
            if {$mean < $target - $tolerance} {
                lappend early $input
            }
        }
        if {[llength $early] == 0} break
        foreach input $early {
            insert_buffer -buffer_cell $master -load_pins [branch_delay_pins [dict get $branch_pins $input]] \
                -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
            incr inserted
        }
        $update
    }
    lassign [register_spread $clock] mean earliest latest count
    puts [format "%s balancing by %s: %d delay buffers in %d rounds, target %.1f ps at SS" $clock $input_of $inserted \
        $round $target]
    puts [format "%s after balancing: %d registers, mean %.1f ps at SS, earliest %+.1f, latest %+.1f" $clock $count \
        $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
    return $inserted
}

# SRAM CLOCK PINS
# Each SRAM pin that arrives more than the tolerance ahead of its lead on the register mean gets a delay buffer
# in front of its own clock buffer, one a round.
proc balance_memories {lead tolerance master prefix update} {
    set inserted 0
    for {set round 0} {$round < 8} {incr round} {
        set target [expr {[register_mean core_clk] - $lead}]
        set early {}
        foreach buffer [get_cells memory_clock_buffer_*] {
            set output [get_pins -of_objects $buffer -filter "direction == output"]
            set pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            set arrival [late_arrival $pin]
            if {$arrival ne "" && $arrival < $target - $tolerance} {
                lappend early [get_pins -of_objects $buffer -filter "direction == input"]
            }
        }
        if {[llength $early] == 0} break
        foreach input $early {
            insert_buffer -buffer_cell $master -load_pins $input -buffer_name ${prefix}_$inserted \
                -net_name ${prefix}_net_$inserted
            incr inserted
        }
        $update
    }
    set mean [register_mean core_clk]
    foreach buffer [get_cells memory_clock_buffer_*] {
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        puts [format "%-40s %+.1f ps from the register mean" [get_full_name $pin] [expr {[late_arrival $pin] - $mean}]]
    }
    puts "SRAM clock pins: $inserted delay buffers in $round rounds"
    return $inserted
}

# TAPS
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
