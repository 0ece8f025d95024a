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

read_libraries
read_db $build_dir/6_final.odb

# ABSTRACT, NETLIST AND CONSTRAINTS
# These are the same at every corner and are written with the first.
if {$corner eq $first_corner} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    file copy -force $build_dir/6_final.v $view_dir/$design.v
    foreach sdc [glob constraints/*.sdc] {
        file copy -force $sdc $view_dir/[file tail $sdc]
    }
}

# CONSTRAINTS FOR THE TIMING MODEL
# The model is written from the functional constraints without set_driving_cell, because a driving cell on
# the clock port would be counted into every arc of the model.
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
set model_sdc $view_dir/${design}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
puts "model constraints: $removed set_driving_cell lines left out of $sdc_file"

set ::clock_tree_built 1
read_constraints $model_sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
