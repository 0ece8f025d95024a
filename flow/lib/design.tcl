proc read_libraries {} {
    global platform_dir corners libs macro_lib
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $libs($corner) [list $macro_lib]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical_libraries {} {
    global tech_lef cell_lefs macro_lef
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
}

# PORT BUDGET REFERENCE
# The SDC counts each port budget from the register whose clock arrives nearest the mean at every loaded
# corner. Sign-off loads one corner a session. With SS and FF loaded together, the register chosen for core_clk
# sat about 13 ps off the mean at SS, and the flow read R7's and R8's port paths that much better than sign-off
# (R8: tile_tdata to tile_tready_reg +0.4 ps in the flow, -12.4 ps in sign-off). The flow's sessions take the
# register nearest the mean at the first corner, SS, where setup binds, as sign-off's SS session does. The SDC
# itself is unchanged: the choice is made again each time the SDC sources the helper.
proc reference_at_first_corner {} {
    global corners
    set corner [lindex $corners 0]
    proc ::at_mean_arrival {clock} [string map [list @CORNER@ $corner] {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} {
            return [list -clock $name]
        }
        set ranked {}
        dict for {pin times} $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $name @CORNER@]} continue
            set off [expr {abs([dict get $rising $name @CORNER@] - [dict get $means @CORNER@])}]
            lappend ranked [list $off [sta::get_full_name $pin] $pin]
        }
        if {![llength $ranked]} {
            error "at_mean_arrival: $name reaches no register upright at @CORNER@"
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
        puts [format "port budgets of %s from %s, %.1f ps off the mean at @CORNER@" $name $label [expr {$off * 1e12}]]
        return [list -clock $name -reference_pin $pin]
    }]
}

proc reference_after_source {command code result op} {
    if {[string match */signoff/sdc.tcl [lindex $command end]]} {
        reference_at_first_corner
    }
}

# A constraint that matches nothing only warns in OpenSTA, so every warning while reading stops the run.
proc read_constraints {sdc} {
    utl::teeStringBegin
    trace add execution source leave reference_after_source
    set failed [catch {read_sdc $sdc} message]
    trace remove execution source leave reference_after_source
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$sdc: $message"
    }
    set warnings [regexp -all -line {^(\[WARNING|Warning)} $log]
    if {$warnings} {
        error "$sdc gave $warnings warnings"
    }
}

# Sign-off's SS session counts the port budgets from the register nearest the SS mean and its FF session from
# the one nearest the FF mean, each on the final parasitics. A stage reads the constraints before it has
# parasitics, so it reads them again once it has: at SS before setup repair, and at FF for hold repair. On R8c's
# final database the SS choice read sign-off's one hold miss at FF 6.7 ps worse than sign-off did, and the choice
# made on loading (before any parasitics) 20.9 ps better.
proc read_constraints_at {corner} {
    global corners sdc_file
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    set kept $corners
    set corners [concat [list $corner] [lsearch -all -inline -not -exact $kept $corner]]
    set failed [catch {read_constraints $sdc_file} message]
    set corners $kept
    if {$failed} {
        error $message
    }
}

proc load_stage {odb} {
    global sdc_file dont_use
    read_libraries
    read_db $odb
    read_constraints $sdc_file
    set_parasitics
    set_dont_use $dont_use
}
