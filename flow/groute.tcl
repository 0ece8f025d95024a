set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl

load_stage $build_dir/3_place.odb
set_routing_rules

# GLOBAL ROUTE
file mkdir $report_dir
utl::teeStringBegin
global_route -congestion_report_file $report_dir/groute.congestion.rpt -allow_congestion -verbose
set route_log [utl::teeStringEnd]

# REPORTS
estimate_parasitics -global_routing
write_reports groute
write_db $build_dir/4_groute.odb

# Overflow is allowed above so that the database and reports are written, and stops the run here.
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    utl::error FLW 20 "no overflow total in the global route report"
}
if {$overflow > 0} {
    utl::error FLW 21 "global route overflow of $overflow"
}
