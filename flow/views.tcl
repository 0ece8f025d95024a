set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl

# One corner a session, because with several loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner ni $corners} {
    utl::error FLW 70 "corner $corner is not one of $corners"
}
set first_corner [lindex $corners 0]
set corners [list $corner]
set view_dir $build_dir/views
file mkdir $view_dir

# CONSTRAINTS OF EACH MODE
# The ECO revision passes its own files, which source the base ones.
set mode_sdc [dict create \
    func [expr {[info exists ::env(VIEW_SDC_FUNC)] ? $::env(VIEW_SDC_FUNC) : $sdc_file}] \
    shift [expr {[info exists ::env(VIEW_SDC_SHIFT)] ? $::env(VIEW_SDC_SHIFT) : "constraints/${design}_shift.sdc"}]]

# A constraint file from constraints/ that another sources is written out in its place, so that each delivered
# SDC stands alone apart from the sign-off command's sdc.tcl, which gives the mean clock arrival.
proc constraint_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> nested]} {
            lappend lines "# from $nested" [constraint_text $nested]
        } else {
            lappend lines $line
        }
    }
    return [join $lines \n]
}

proc write_text {path text} {
    set channel [open $path w]
    puts $channel $text
    close $channel
}

read_libraries
read_db $build_dir/6_final.odb

# ABSTRACT, NETLIST, LAYOUT AND CONSTRAINTS
# These are the same at every corner and are written with the first.
if {$corner eq $first_corner} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    file copy -force $build_dir/6_final.v $view_dir/$design.v
    file copy -force $build_dir/6_final.gds $view_dir/$design.gds
    dict for {mode sdc} $mode_sdc {
        write_text $view_dir/${design}_$mode.sdc [constraint_text $sdc]
        puts "constraints: $view_dir/${design}_$mode.sdc from $sdc"
    }
}

# CONSTRAINTS FOR THE TIMING MODEL
# The model is written from the functional constraints without set_driving_cell, because a driving cell on
# the clock port would be counted into every arc of the model.
set func_sdc [dict get $mode_sdc func]
set constraints [constraint_text $func_sdc]
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
set model_sdc $view_dir/${design}_model.sdc
write_text $model_sdc $constraints
puts "model constraints: $removed set_driving_cell lines left out of $func_sdc"

set ::clock_tree_built 1
read_constraints $model_sdc

# PARASITICS
# The extraction rules carry no cut resistance, so the cuts take the platform's RC figures, as in the route
# repair and in sign-off. The platform has one set of rules, so the SPEF of every corner is the same extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
