set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_2_droute.odb
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
set_routing_rules
file mkdir $report_dir
set block [ord::get_db_block]
# A database routed before the detailed-route stage renamed them may still hold nets named like instances.
separate_net_names

# EXTRACTION
# The same parasitics are read for each corner, since the platform has one set of extraction rules.
define_process_corner -ext_model_index 0 X

proc extract_for_corners {spef} {
    global platform_dir corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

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

# SETUP REPAIR ON EXTRACTED PARASITICS
# Threshold swaps come first. Every flavour of a cell has the same outline and pins, so the routed wires stay as
# they are and the extracted parasitics stay true.
# The resizer's changes reach the global router through callbacks, which stop the run unless the router has
# been started, so the incremental global route begins here and lasts through every repair.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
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

# HOLD REPAIR WITH NEW CELLS
# Hold buffers are the only new cells, and only their nets get new guides. Slew and the general setup repair stay in the routing stage: here the resizer rebuilds a
# changed net from its global route, which stopped R7's repair on a net whose stored guides reached one pin of
# five (RSZ-0074).
set hold_margin 12                   ;# ps, 6 that flat timing of the chip can lose and 6 for the new routes
remove_fillers
detailed_placement
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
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
