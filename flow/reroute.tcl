set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_3_repaired.odb
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
set_routing_rules
file mkdir $report_dir
set block [ord::get_db_block]

proc open_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr count
        }
    }
    return $count
}

# GUIDES FOR THE CHANGED NETS
# In a new session the global router lays only the nets without wires, and every other net keeps its guide.
puts "reroute: [open_nets] nets without wires"
utl::teeStringBegin
global_route -congestion_report_file $report_dir/reroute.congestion.rpt -verbose
if {![regexp -line {^Total\s.*\s(\d+)\s*$} [utl::teeStringEnd] -> overflow]} {
    utl::error FLW 50 "no overflow total in the global route report"
}
if {$overflow > 0} {
    utl::error FLW 51 "global route overflow of $overflow for the changed nets"
}

# DETAILED ROUTE
# A detailed route over the old wires met a million shorts in its first pass in R7, since the router lays every
# net that has a guide. Every signal and clock wire is removed, and each net is laid again along its guide.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "reroute: wires removed from $unrouted nets"

set fill_masters {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/reroute.drc.rpt -drc_report_iter_step 10 -verbose 1
set open [open_nets]
if {$open > 0} {
    utl::error FLW 56 "$open nets left without wires after detailed routing"
}
utl::teeStringBegin
check_antennas -report_file $report_dir/reroute.antenna.rpt
if {![regexp -line {Found (\d+) net violations} [utl::teeStringEnd] -> antenna_nets]} {
    utl::error FLW 53 "no net count in the antenna check"
}

write_db $build_dir/5_4_routed.odb

# REPORTS
set violations 0
if {[file exists $report_dir/reroute.drc.rpt]} {
    set channel [open $report_dir/reroute.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts [format "reroute: %d routing violations, %d nets breaking antenna rules" $violations $antenna_nets]
if {$violations > 0 || $antenna_nets > 0} {
    utl::warn FLW 55 "$violations routing violations and $antenna_nets antenna violations remain after the repair"
}
extract_for_corners $build_dir/5_4_routed.spef
# Port budgets as in sign-off: hold read as in its FF session, then setup as in its SS session.
read_constraints_at FF
report_checks -path_delay min -scenes FF -group_path_count 1 -digits 1 > $report_dir/reroute.hold.FF.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
read_constraints_at SS
write_reports reroute
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1 > $report_dir/reroute.setup.$corner.rpt
}
report_checks -path_delay min -scenes SS -group_path_count 1 -digits 1 > $report_dir/reroute.hold.SS.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1

# LAST THRESHOLD SWAPS
# Laying the nets again moved R7's setup from +0.1 to -18.2 ps and hold by up to 7 ps, so setup is repaired once
# more on the new routes, with threshold swaps alone, which change no wire. Under the global router a swap
# removes the wires of the cell's nets, so the swaps are only chosen here and made on the database in a session
# without the router.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_last_gasp
report_worst_slack -max -digits 1
set swaps {}
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    }
}
set channel [open $build_dir/5_4_swaps.txt w]
puts $channel [join $swaps \n]
close $channel
puts "reroute: [llength $swaps] threshold swaps chosen"
