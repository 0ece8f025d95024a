set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
set_routing_rules
file mkdir $report_dir

proc overflow_of {log} {
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
        utl::error FLW 50 "no overflow total in the global route report"
    }
    return $overflow
}

# GLOBAL ROUTE
utl::teeStringBegin
global_route -congestion_report_file $report_dir/route.congestion.rpt -verbose
set overflow [overflow_of [utl::teeStringEnd]]

# REPAIR ON GLOBAL ROUTES
# The resizer keeps the global routes of the nets it changes up to date; only the legalisation after it needs
# the incremental mode.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_last_gasp
# Hold is repaired with scan_en free, so that the shift paths into the scan inputs get their buffers.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]
# Hold buffers can lengthen setup paths, so setup is repaired once more.
repair_timing -setup -repair_tns 100 -skip_last_gasp
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repair.rpt -verbose
set overflow [overflow_of [utl::teeStringEnd]]
check_placement -verbose

estimate_parasitics -global_routing
write_reports groute_repair
if {$overflow > 0} {
    utl::error FLW 51 "global route overflow of $overflow after repair"
}

# ANTENNAS
# Diodes go in on the global routes where the check finds a violation; the check after detailed routing decides.
proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set log [utl::teeStringEnd]
    if {![regexp -line {Found (\d+) net violations} $log -> count]} {
        utl::error FLW 53 "no net count in the antenna check"
    }
    return $count
}
if {[antenna_nets $report_dir/groute.antenna.rpt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 10
    check_placement -verbose
}

# DECAP AND FILL
# Decap cells carry M1 shapes that can break spacing to wires placed before them, so every gap is filled
# ahead of detailed routing. A gap needs fill of the threshold flavour of its neighbours, so all three are offered.
set fill_masters {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# The guides are kept in the database for detailed routing.
write_db $build_dir/5_1_grt.odb
puts [format "global route: overflow %d after repair" $overflow]
