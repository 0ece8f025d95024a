set limit_ps 80.0                    ;# every sink of one domain
set register_window_ps 25.0          ;# core registers around their mean
set memory_lead_ps 30.0              ;# SRAM clock pins ahead of the register mean
set domains {core_clk bus_clk fab_clk}

# The clock port that a sink pin hangs from, through buffers, inverters and clock gates, and the drivers of
# the nets on the way
proc clock_path {iterm} {
    set net [$iterm getNet]
    set drivers {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            lappend drivers [$port getName]
            return [list [$port getName] $drivers]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $drivers]
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# LOAD
# Parasitics come from a SPEF, from extraction in this session, or, on a database that is not yet routed,
# from placement. Only the first two can pass.
set analysis_corner $::env(SKEW_CORNER)
if {[catch {
    source flow/ste/setup.tcl
    source flow/lib/design.tcl
    source flow/lib/corners.tcl
    set database $::env(SKEW_DB)
    set parasitics $::env(SKEW_PARASITICS)
    if {$analysis_corner ni $corners} {
        error "corner $analysis_corner is not one of $corners"
    }
    set corners [list $analysis_corner]
    if {![file exists $database]} {
        error "$database does not exist"
    }
    read_libraries
    read_db $database
    set ::clock_tree_built 1
    read_constraints $sdc_file

    switch $parasitics {
        extract {
            set spef $::env(SKEW_WORK)/[file rootname [file tail $database]]_$analysis_corner.spef
            file mkdir [file dirname $spef]
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            file delete $spef
            write_spef $spef
            if {![file exists $spef]} {
                error "extraction gave no parasitics, so the database is probably not routed"
            }
            read_spef $spef
            set source "extraction"
        }
        placement {
            set_parasitics
            estimate_parasitics -placement
            set source "placement estimate"
        }
        default {
            read_spef $parasitics
            set source $parasitics
        }
    }

    # Skew is the spread of the nominal arrivals, so the derates for on-chip variation are taken off.
    unset_timing_derate
    sta::find_timing

    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::redirectStringEnd]
    set unannotated {}
    set headers 0
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            incr headers
        } elseif {[string trim $line] ne ""} {
            dict set unannotated [string map {\\ ""} [string trim $line]] 1
        }
    }
    if {$headers != 2} {
        error "the parasitic annotation report was not understood"
    }
} message]} {
    puts "FAIL read $analysis_corner: $message"
    exit 1
}

# SINKS BY DOMAIN
# Every register, latch and SRAM clock pin is a sink. Clock gate inputs are not.
set failures 0
set sinks [dict create]
set unclocked {}
set bare {}
set clock_drivers {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$iterm eq "NULL" || $path eq "NULL"} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lassign [clock_path $iterm] domain drivers
    foreach driver $drivers {
        set driver [string map {\\ ""} $driver]
        dict set clock_drivers $driver 1
        if {[dict exists $unannotated $driver]} {
            dict set bare $driver 1
        }
    }
    set macro [[[$iterm getInst] getMaster] isBlock]
    dict lappend sinks $domain [list [sta::time_sta_ui [$path arrival]] $macro [get_full_name $pin]]
}

if {$parasitics eq "placement"} {
    puts "FAIL parasitics $analysis_corner: estimated from placement, not extracted"
    incr failures
} elseif {[dict size $bare]} {
    puts "FAIL parasitics $analysis_corner: [dict size $bare] of [dict size $clock_drivers] clock nets have no parasitics\
        from $source, such as the one driven by [lindex [dict keys $bare] 0]"
    incr failures
} else {
    puts "PASS parasitics $analysis_corner: [dict size $clock_drivers] clock nets annotated from $source"
}
if {[llength $unclocked]} {
    puts "FAIL clocked $analysis_corner: [llength $unclocked] sinks have no clock arrival, such as [lindex $unclocked 0]"
    incr failures
}
foreach domain [dict keys $sinks] {
    if {$domain ni $domains} {
        set names [lmap entry [dict get $sinks $domain] {lindex $entry 2}]
        puts "FAIL clocked $analysis_corner: [llength $names] sinks hang from no clock port through the tree, such as [lindex $names 0]"
        incr failures
    }
}

# SKEW
foreach domain $domains {
    set item "$domain skew $analysis_corner"
    if {![dict exists $sinks $domain]} {
        puts "FAIL $item: no sink found"
        incr failures
        continue
    }
    set entries [lsort -real -index 0 [dict get $sinks $domain]]
    set earliest [lindex $entries 0 0]
    set first [lindex $entries 0 2]
    set latest [lindex $entries end 0]
    set last [lindex $entries end 2]
    set spread [expr {$latest - $earliest}]
    set memories [llength [lsearch -all -index 1 $entries 1]]
    set detail [format "%.1f ps over %d sinks" $spread [llength $entries]]
    if {$memories} {
        append detail " with $memories SRAM clock pins"
    }
    append detail [format " (%.1f to %.1f ps, earliest %s, latest %s), limit %.0f ps" $earliest $latest $first $last $limit_ps]
    if {$spread <= $limit_ps} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# CORE TREE SHAPE
# Register spread and SRAM lead are reported only. The skew limit alone fails.
set registers {}
set memories {}
foreach entry [expr {[dict exists $sinks core_clk] ? [dict get $sinks core_clk] : {}}] {
    lassign $entry arrival macro
    if {$macro} {
        lappend memories $arrival
    } else {
        lappend registers $arrival
    }
}
if {[llength $registers]} {
    set mean [average $registers]
    puts [format "INFO core_clk registers $analysis_corner: %d registers from %+.1f to %+.1f ps around their mean of %.1f ps, aim within %.0f ps" \
        [llength $registers] [expr {[tcl::mathfunc::min {*}$registers] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$registers] - $mean}] $mean $register_window_ps]
    if {[llength $memories]} {
        puts [format "INFO core_clk SRAM clock pins $analysis_corner: %d pins from %+.1f to %+.1f ps of the register mean, %+.1f ps on average, aim %+.0f ps" \
            [llength $memories] [expr {[tcl::mathfunc::min {*}$memories] - $mean}] \
            [expr {[tcl::mathfunc::max {*}$memories] - $mean}] [expr {[average $memories] - $mean}] -$memory_lead_ps]
    }
}

exit [expr {$failures > 0}]
