set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl
source flow/lib/clocks.tcl
source flow/lib/census.tcl
source flow/lib/variant.tcl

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
proc route_all {report} {
    utl::teeStringBegin
    global_route -congestion_report_file $report -verbose {*}[global_route_args]
    set overflow [overflow_of [utl::teeStringEnd]]
    estimate_parasitics -global_routing
    read_constraints_at SS
    return $overflow
}

# Setup with the port budgets of sign-off's SS session, hold with those of its FF session (read_constraints_at)
proc worst_slacks {} {
    sta::find_timing
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    read_constraints_at FF
    sta::find_timing
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_constraints_at SS
    return [list $setup $hold]
}

proc repair_hold {margin} {
    read_constraints_at FF
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports scan_en]
    read_constraints_at SS
}

set overflow [route_all $report_dir/route.congestion.rpt]
lassign [worst_slacks] setup hold
puts [format "global route: overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup $hold]

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree stage balances on placement parasitics, and the first global route of such a tree put the core
# register mean 50 ps later and kernel-buffer branches and far leaves up to 65 ps after it. The early branches
# and the SRAM clock pins are balanced again on these routes with the tree stage's settings. A late branch keeps
# its lateness: hanging it on an earlier tap left the parasitics inconsistent for every later repair (EST-0104).
proc update_on_routes {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
foreach clock {core_clk bus_clk fab_clk} {
    lassign [register_spread $clock] mean earliest latest count
    puts [format "%s on global routes: %d registers, mean %.1f ps at SS, earliest %+.1f, latest %+.1f" $clock \
        $count $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
}
# The legaliser that insert_buffer calls needs a detailed placement in the session first.
detailed_placement
global_route -start_incremental
balance_branches core_clk 0.92 8.0 BUFx2_ASAP7_75t_L core_clk_route_balance update_on_routes
# LEAF BALANCE ON GLOBAL ROUTES
# Below one clock gate the leaves still spread: on R15's placement (4_cts of 8192fea) the kernel buffer's slice
# gates each held leaves from 30 ps ahead of the register mean to 30 ps after it, at depths 9 to 11 below the
# port, with the split leaves (one parent, half the load) among the earliest. In the balanced flow, once the
# branches are balanced, each leaf whose registers arrive on average more than the tolerance ahead of the
# target gets a delay buffer in front of its own buffer, so that only that leaf is delayed.
if {[balanced_flow]} {
    balance_branches bus_clk 0.92 8.0 BUFx2_ASAP7_75t_L bus_clk_route_balance update_on_routes
    balance_branches core_clk 0.92 8.0 BUFx2_ASAP7_75t_L core_clk_route_leaf_balance update_on_routes leaf_input
}
balance_memories 30.0 8.0 BUFx2_ASAP7_75t_L memory_clock_delay update_on_routes
global_route -end_incremental
estimate_parasitics -global_routing
lassign [worst_slacks] setup hold

# REPAIR ROUNDS
# The resizer keeps the routes of the nets that it changes up to date, but those routes are laid around the rest,
# and a full global route afterwards read up to 200 ps worse than the repair's last figure. Each round therefore
# ends with a full global route, and its figures decide whether another round is needed. Hold is repaired with
# scan_en free, so that the shift paths into the scan inputs get their buffers.
set setup_target -10.0               ;# ps at SS on a full global route
if {[ordered_flow]} {
    set hold_margin 8                ;# ps at FF on global-route estimates
    hold_census "on the first global route" $hold_margin
} else {
    set hold_margin 16               ;# ps, 6 that flat timing of the chip can lose and 10 for detailed routing
}
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    if {$overflow == 0 && $setup >= $setup_target && $hold >= 0} {
        break
    }
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -repair_tns 100 -skip_last_gasp
    repair_hold $hold_margin
    repair_timing -setup -repair_tns 100 -skip_last_gasp
    detailed_placement
    check_placement -verbose
    set overflow [route_all $report_dir/route.congestion_$round.rpt]
    lassign [worst_slacks] setup hold
    puts [format "global route after repair round %d: overflow %d, setup %.1f ps, hold %.1f ps" $round $overflow \
        $setup $hold]
}
# LAST REPAIR
# Slew, setup and hold are repaired once more on the last full global route, which is then laid again for the
# detailed router.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_hold $hold_margin
detailed_placement
check_placement -verbose
set overflow [route_all $report_dir/route.congestion_last.rpt]
lassign [worst_slacks] setup hold
puts [format "global route after the last repair: overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup $hold]

write_reports groute_repair
if {[ordered_flow]} {
    hold_census "after the last repair" $hold_margin
    cell_census "after the last repair"
    write_hold_slacks $report_dir/groute.hold_slacks.txt 40.0
    write_clock_arrivals $report_dir/groute.clock_arrivals.txt
}
if {$overflow > 0} {
    utl::error FLW 51 "global route overflow of $overflow after repair"
}
if {$setup < $setup_target || $hold < 0} {
    utl::warn FLW 54 [format "setup %.1f ps and hold %.1f ps on the last global route" $setup $hold]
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
