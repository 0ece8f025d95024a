set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl
source flow/scan.tcl

load_stage $build_dir/2_floorplan.odb
set_routing_rules

# GLOBAL PLACEMENT
# Flops keep their size until the clock tree. Resizing one re-estimates its scan enable and scan input nets, each with a pin on every flop, which made repair take hours.
set_dont_use [get_lib_cells SDFH*]

# Timing-driven placement resizes only virtually, so that no buffer is kept on the scan input tie net that the stitch removes.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# SCAN CHAINS
file mkdir $report_dir
ste_scan_stitch $report_dir/scan_chains.rpt
global_connect

# PORT BUFFERS AND REPAIR
# scan_en is constant in both modes, so repair would leave every flop on one unbuffered net, and buffer_ports would
# skip it. Its case analysis is lifted while it is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
# Setup only: hold is repaired once the clock trees are built.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_reports place

# CHECKS
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
set unconstrained [utl::teeStringEnd]
if {[regexp -line {^(\[WARNING|Warning)} $unconstrained]} {
    utl::error FLW 10 "timing setup is incomplete"
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build_dir/3_place.odb
