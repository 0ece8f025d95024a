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

# A constraint that matches nothing only warns in OpenSTA, so every warning while reading stops the run.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$sdc: $message"
    }
    set warnings [regexp -all -line {^(\[WARNING|Warning)} $log]
    if {$warnings} {
        error "$sdc gave $warnings warnings"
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
