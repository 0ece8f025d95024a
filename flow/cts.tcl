set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl
source flow/lib/clocks.tcl
source flow/lib/census.tcl
source flow/lib/variant.tcl

# The ordered and balanced flows run this stage as two sessions: the trees (CTS_PART=tree, written to 4_0_tree.odb), then
# the scan order and the repairs (CTS_PART=repair). Rewiring the scan chains in the session that had timed the
# trees left the timer pointing at a removed net, and repair_design stopped on signal 11 (twice).
set cts_part [expr {[ordered_flow] ? $::env(CTS_PART) : "all"}]
if {$cts_part eq "repair"} {
    set ::clock_tree_built 1
    load_stage $build_dir/4_0_tree.odb
} else {
    load_stage $build_dir/3_place.odb
}
set_routing_rules
file mkdir $report_dir

# CLOCK TREES
if {$cts_part ne "repair"} {
    source flow/$block_name/clock.tcl
}
if {$cts_part eq "tree"} {
    write_db $build_dir/4_0_tree.odb
    exit
}

# SCAN ORDER ON THE BUILT TREE
if {[ordered_flow]} {
    source flow/scan.tcl
    source flow/scan_order.tcl
    ste_scan_reorder $report_dir/scan_chains_cts.rpt 17
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean register arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# ELECTRICAL REPAIR
# scan_en is held at 0 by the functional constraints; it is freed while its net is repaired, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
# SLVT cells were kept out of placement and are offered to repair from here on.
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp

set hold_margin 6                    ;# ps at FF on placement estimates, which flat timing of the chip can lose
if {[ordered_flow]} {
    hold_census "before hold repair" $hold_margin
}

# Hold is repaired with scan_en free as well, so that the shift paths into the scan inputs get their buffers.
# The balanced flow repairs hold only once the tree is balanced on global routes (flow/route.tcl).
if {![balanced_flow]} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
# The ordered and balanced flows leave out the mirror optimization: it broke ties between equal buffers
# differently from run to run (R12, R15).
if {![ordered_flow]} {
    optimize_mirroring
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_reports cts
if {[ordered_flow]} {
    hold_census "after the tree stage" $hold_margin
    cell_census "after the tree stage"
}
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1 > $report_dir/cts.setup.$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1 > $report_dir/cts.hold.$corner.rpt
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
    report_clock_skew -setup -scenes $corner -digits 1
}
foreach clock {core_clk bus_clk fab_clk} {
    lassign [register_spread $clock] mean earliest latest count
    puts [format "after repair %s: %d registers, mean %.1f ps at SS, earliest %+.1f, latest %+.1f" $clock $count \
        $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
}

write_db $build_dir/4_cts.odb
