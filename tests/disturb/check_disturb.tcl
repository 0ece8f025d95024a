set touched_limit_pct 3.0
set moved_pins bf_*
set failures 0

proc report {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "FAIL disturbance: $failures checks failed"
        exit 1
    }
    puts "PASS disturbance: every check passed"
    exit 0
}

proc open_block {variable} {
    if {![info exists ::env($variable)]} {
        report "input $variable" 0 "not set"
        finish
    }
    set path $::env($variable)
    if {![file readable $path]} {
        report "input $variable" 0 "$path cannot be read"
        finish
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        report "input $variable" 0 "$path: $message"
        finish
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL" || [llength [[$chip getBlock] getInsts]] == 0} {
        report "input $variable" 0 "$path holds no placed block"
        finish
    }
    puts "INFO input $variable: $path"
    return [$chip getBlock]
}

# Fill, decap, taps and end caps are physical only and free to change
proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
        || [string match DECAP* [$master getName]]}
}

# The SRAM abstract marks its clock pin as a signal
proc is_clock_pin {mterm} {
    expr {[$mterm getSigType] eq "CLOCK" || ([[$mterm getMaster] isBlock] && [$mterm getName] eq "clk")}
}

proc is_register {master} {
    foreach mterm [$master getMTerms] {
        if {[is_clock_pin $mterm]} {
            return [expr {![string match ICG* [$master getName]]}]
        }
    }
    return 0
}

proc place_of {inst} {
    concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK TREE
# Every cell between a clock port and a sink: buffers, inverters and clock gates, found by walking up from
# each register and macro clock pin. The leaf of a sink is the cell that drives its clock pin.
proc clock_tree {block cells_name leaves_name} {
    upvar $cells_name cells $leaves_name leaves
    array set cells {}
    array set leaves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![is_clock_pin [$iterm getMTerm]] || [$iterm getNet] eq "NULL"} continue
            set driver [driver_of [$iterm getNet]]
            set leaves([$inst getName]) [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
            while {$driver ne "NULL"} {
                set cell [$driver getInst]
                set name [$cell getName]
                if {[info exists cells($name)]} break
                set cell_master [[$cell getMaster] getName]
                if {[string match ICG* $cell_master]} {
                    set input [$cell findITerm CLK]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell_master]} {
                    set input [$cell findITerm A]
                } else {
                    break
                }
                set cells($name) [list $cell_master {*}[place_of $cell]]
                set net [$input getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            }
        }
    }
}

proc first {names count} {
    set shown [lrange [lsort -dictionary $names] 0 [expr {$count - 1}]]
    if {[llength $names] > $count} {
        lappend shown "and [expr {[llength $names] - $count}] more"
    }
    join $shown ", "
}

set base [open_block DISTURB_BASE]
set eco [open_block DISTURB_ECO]

# OUTLINE
set base_die [$base getDieArea]
set eco_die [$eco getDieArea]
set same [expr {[$base_die xMin] == [$eco_die xMin] && [$base_die yMin] == [$eco_die yMin]
    && [$base_die xMax] == [$eco_die xMax] && [$base_die yMax] == [$eco_die yMax]}]
report outline $same [format "die %.3f x %.3f um" [expr {[$eco_die xMax] / 1000.0}] [expr {[$eco_die yMax] / 1000.0}]]

# STANDARD CELLS
array set before {}
set base_cells 0
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set before([$inst getName]) [list [$master getName] {*}[place_of $inst]]
    incr base_cells
}
set added {}
set resized {}
set moved {}
set moved_registers {}
set seen {}
foreach inst [$eco getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set name [$inst getName]
    dict set seen $name 1
    if {![info exists before($name)]} {
        lappend added $name
        continue
    }
    set old $before($name)
    if {[lindex $old 0] ne [$master getName]} {
        lappend resized $name
    }
    if {[lrange $old 1 3] ne [lrange [place_of $inst] 0 2]} {
        lappend moved $name
        if {[is_register $master]} {
            lappend moved_registers $name
        }
    }
}
set removed {}
foreach name [array names before] {
    if {![dict exists $seen $name]} {
        lappend removed $name
    }
}
set touched [llength [lsort -unique [concat $added $resized $moved $removed]]]
set touched_pct [expr {100.0 * $touched / $base_cells}]
puts [format "INFO standard cells: %d in the base, %d added, %d resized, %d moved, %d removed" \
    $base_cells [llength $added] [llength $resized] [llength $moved] [llength $removed]]
report "standard cells touched" [expr {$touched_pct <= $touched_limit_pct}] \
    [format "%d of %d (%.2f%%, at most %.1f%%)" $touched $base_cells $touched_pct $touched_limit_pct]

# CLOCK CELLS
clock_tree $base base_clock base_leaf
clock_tree $eco eco_clock eco_leaf
set clock_changes {}
foreach name [array names base_clock] {
    if {![info exists eco_clock($name)]} {
        lappend clock_changes "$name removed"
    } elseif {[lindex $base_clock($name) 0] ne [lindex $eco_clock($name) 0]} {
        lappend clock_changes "$name resized"
    } elseif {[lrange $base_clock($name) 1 3] ne [lrange $eco_clock($name) 1 3]} {
        lappend clock_changes "$name moved"
    }
}
foreach name [array names eco_clock] {
    if {![info exists base_clock($name)]} {
        lappend clock_changes "$name added"
    }
}
report "clock cells" [expr {[llength $clock_changes] == 0}] \
    "[array size base_clock] in the base, [llength $clock_changes] changed[expr {[llength $clock_changes] ? ": [first $clock_changes 5]" : ""}]"

# CLOCK LEAVES
set new_sinks {}
set leaf_changes {}
foreach name [array names eco_leaf] {
    if {![info exists base_leaf($name)]} {
        lappend new_sinks $name
    } elseif {$base_leaf($name) ne $eco_leaf($name)} {
        lappend leaf_changes "$name from $base_leaf($name) to $eco_leaf($name)"
    }
}
report "clock sinks" [expr {[llength $new_sinks] == 0 && [array size eco_leaf] == [array size base_leaf]}] \
    "[array size base_leaf] in the base, [array size eco_leaf] in the ECO[expr {[llength $new_sinks] ? ", added: [first $new_sinks 5]" : ""}]"
set moved_off_leaf 0
foreach name $moved_registers {
    if {[info exists eco_leaf($name)] && $eco_leaf($name) ne $base_leaf($name)} {
        incr moved_off_leaf
    }
}
report "moved registers" [expr {[llength $leaf_changes] == 0}] \
    "[llength $moved_registers] moved, $moved_off_leaf of them off their leaf, [llength $leaf_changes] sinks on another leaf[expr {[llength $leaf_changes] ? ": [first $leaf_changes 5]" : ""}]"

# MACROS
set macro_changes {}
set macros 0
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set other [$eco findInst [$inst getName]]
    if {$other eq "NULL"} {
        lappend macro_changes "[$inst getName] removed"
    } elseif {[[$other getMaster] getName] ne [[$inst getMaster] getName]
              || [lrange [place_of $other] 0 2] ne [lrange [place_of $inst] 0 2]} {
        lappend macro_changes "[$inst getName] moved"
    }
}
foreach inst [$eco getInsts] {
    if {[[$inst getMaster] isBlock] && [$base findInst [$inst getName]] eq "NULL"} {
        lappend macro_changes "[$inst getName] added"
    }
}
report macros [expr {[llength $macro_changes] == 0 && $macros > 0}] \
    "$macros in the base, [llength $macro_changes] changed[expr {[llength $macro_changes] ? ": [first $macro_changes 5]" : ""}]"

# PINS
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}
set pin_changes {}
set allowed_moves 0
foreach bterm [$base getBTerms] {
    set name [$bterm getName]
    set other [$eco findBTerm $name]
    if {$other eq "NULL"} {
        lappend pin_changes "$name removed"
        continue
    }
    if {[pin_shapes $bterm] ne [pin_shapes $other]} {
        if {[string match $moved_pins $name]} {
            incr allowed_moves
        } else {
            lappend pin_changes "$name moved"
        }
    }
}
if {[llength [$eco getBTerms]] != [llength [$base getBTerms]]} {
    lappend pin_changes "[llength [$eco getBTerms]] pins against [llength [$base getBTerms]]"
}
report pins [expr {[llength $pin_changes] == 0}] \
    "[llength [$base getBTerms]] in the base, $allowed_moves $moved_pins moved, [llength $pin_changes] others changed[expr {[llength $pin_changes] ? ": [first $pin_changes 5]" : ""}]"

finish
