set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
set_routing_rules
file mkdir $report_dir

proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set log [utl::teeStringEnd]
    if {![regexp -line {Found (\d+) net violations} $log -> count]} {
        utl::error FLW 53 "no net count in the antenna check"
    }
    return $count
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route.drc.rpt -drc_report_iter_step 10 -verbose 1
set antenna_nets [antenna_nets $report_dir/route.antenna.rpt]
separate_net_names
write_db $build_dir/5_2_droute.odb

# REPORTS
set violations 0
if {[file exists $report_dir/route.drc.rpt]} {
    set channel [open $report_dir/route.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts [format "detailed route: %d violations, %d nets breaking antenna rules" $violations $antenna_nets]

# The extraction runs after the database is written, because it drops the router's patches.
extract_for_corners $build_dir/5_2_droute.spef
write_reports route
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1 > $report_dir/route.setup.$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1 > $report_dir/route.hold.$corner.rpt
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
    report_clock_skew -setup -scenes $corner -digits 1
}

# A dirty route still goes on to fill, GDS and sign-off, whose routing and antenna checks judge it.
if {$violations > 0 || $antenna_nets > 0} {
    utl::warn FLW 52 "$violations routing violations and $antenna_nets antenna violations remain"
}
