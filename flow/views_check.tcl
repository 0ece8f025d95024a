set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set step $::env(VIEW_CHECK)
set failures 0

proc fail {label message} {
    global failures
    puts "FAIL $label: $message"
    incr failures
}

# The log of every read is kept apart, and its warnings and errors are counted by message ID. A read that stops
# without an error message counts as one error.
proc read_view {label file command} {
    if {![file readable $file]} {
        fail $label "$file cannot be read"
        return 0
    }
    utl::teeStringBegin
    set stopped [catch {uplevel #0 $command} message]
    set log [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING [A-Z]+-\d+\]} $log]
    set errors [regexp -all -line {^\[ERROR [A-Z]+-\d+\]} $log]
    if {$stopped && !$errors} {
        set errors 1
        puts "$label: $message"
    }
    set kinds {}
    foreach {line id} [regexp -all -inline -line {^\[(?:WARNING|ERROR) ([A-Z]+-\d+)\]} $log] {
        dict incr kinds $id
    }
    set counts "$errors errors, $warnings warnings"
    if {[dict size $kinds]} {
        append counts " ([join [lmap {id count} $kinds {string cat "$count $id"}] ", "])"
    }
    if {$errors} {
        fail $label $counts
        return 0
    }
    puts "INFO $label: $counts"
    return 1
}

switch $step {
    abstract {
        # ABSTRACT
        read_view "tech LEF" $tech_lef [list read_lef $tech_lef]
        set lef $view_dir/$design.lef
        set lef_pins {}
        if {[read_view "abstract $design.lef" $lef [list read_lef $lef]]} {
            set master [[ord::get_db] findMaster $design]
            if {$master eq "NULL"} {
                fail "abstract $design.lef" "no macro $design"
            } else {
                foreach mterm [$master getMTerms] {
                    lappend lef_pins [$mterm getName]
                }
                puts [format "INFO abstract: %s, %.2f by %.2f um, %d pins" $design \
                    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $lef_pins]]
            }
        }

        # TIMING MODELS
        # Each model is read as a library of its own, and its pins, buses counted by bit, must be the abstract's.
        foreach corner $corners {
            set lib $view_dir/${design}_$corner.lib
            if {![read_view "model ${design}_$corner.lib" $lib [list read_liberty $lib]]} continue
            set cell [get_lib_cells -quiet ${design}_$corner/$design]
            if {[llength $cell] != 1} {
                fail "model ${design}_$corner.lib" "no cell $design in library ${design}_$corner"
                continue
            }
            set model_pins {}
            foreach pin [get_lib_pins -of_objects $cell] {
                if {![$pin is_bus]} {
                    lappend model_pins [get_property $pin name]
                }
            }
            set missing [lmap pin $lef_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
            set extra [lmap pin $model_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
            puts "INFO model ${design}_$corner: [llength $model_pins] pins"
            if {[llength $missing] || [llength $extra]} {
                fail "model ${design}_$corner.lib" \
                    "[llength $missing] abstract pins missing ([lrange $missing 0 4]), [llength $extra] pins not in the abstract ([lrange $extra 0 4])"
            }
        }
    }
    parasitics {
        # NETLIST
        source flow/lib/design.tcl
        read_physical_libraries
        read_libraries
        set netlist $view_dir/$design.v
        if {![read_view "netlist $design.v" $netlist [list read_verilog $netlist]]
                || ![read_view "link $design" $netlist [list link_design $design]]} {
            puts "FAIL views: the netlist was not linked, so no SPEF was read"
            exit 1
        }

        # PARASITICS
        # A driver without parasitics passes only where its net has no load, as at an unread input or a dummy
        # clock load.
        set block [ord::get_db_block]
        foreach corner $corners {
            set spef $view_dir/${design}_$corner.spef
            if {![read_view "parasitics ${design}_$corner.spef" $spef [list read_spef -name $corner -corner $corner $spef]]} continue
            utl::teeStringBegin
            report_parasitic_annotation -name $corner -report_unannotated
            set report [utl::teeStringEnd]
            if {![regexp -line {^Found (\d+) unannotated drivers} $report -> unannotated]} {
                fail "parasitics ${design}_$corner.spef" "no count of unannotated drivers"
                continue
            }
            set loaded {}
            foreach line [lrange [split $report \n] 1 end] {
                set name [string trim $line]
                if {$name eq "" || [string match "Found *" $name]} continue
                set term [expr {[string first / $name] < 0 ? [$block findBTerm $name] : [$block findITerm $name]}]
                set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] eq "INPUT"} {
                        lappend loaded $name
                        break
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend loaded $name
                    }
                }
            }
            set loaded [lsort -unique $loaded]
            puts "INFO parasitics ${design}_$corner.spef: $unannotated unannotated drivers, [llength $loaded] of them loaded"
            if {[llength $loaded]} {
                fail "parasitics ${design}_$corner.spef" "loaded nets without parasitics at [lrange $loaded 0 4]"
            }
        }
    }
    default {
        utl::error FLW 80 "VIEW_CHECK is $step, not abstract or parasitics"
    }
}

if {$failures} {
    puts "FAIL views: $failures failed reads or checks in $view_dir"
    exit 1
}
puts "PASS views: $step views in $view_dir read back"
