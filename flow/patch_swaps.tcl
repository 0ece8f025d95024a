set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl

# LAST THRESHOLD SWAPS AFTER THE PATCH
# The patch's route lays every net again along its guide, and that moves setup as the stage before does: R9f's
# sign-off read -4.9 ps at SS on 3 endpoints (str_pt_half to u_streamer.read_last/D, a path of RVT cells) after
# the patch route, where R9c's had +0.8 ps. Setup is repaired once more with threshold swaps alone, which change
# no wire, chosen here on extracted parasitics and made by flow/patch_swap.tcl in a session without the router.
# Hold is read after the choice at FF and SS with sign-off's port budgets.
set ::clock_tree_built 1
load_stage $build_dir/5_7_patched.odb
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
set_routing_rules
file mkdir $report_dir
set block [ord::get_db_block]
extract_for_corners $build_dir/5_7_patched.spef

read_constraints_at FF
report_worst_slack -min -digits 1
read_constraints_at SS
report_worst_slack -max -digits 1
report_tns -max -digits 1

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Under the global router a swap removes the wires of the cell's nets, so the swaps are only chosen here.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_last_gasp
report_worst_slack -max -digits 1
report_tns -max -digits 1
set swaps {}
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    }
}
foreach corner {FF SS} {
    read_constraints_at $corner
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1 > $report_dir/patch_swaps.hold.$corner.rpt
    report_worst_slack -min -digits 1
}
set channel [open $build_dir/5_8_swaps.txt w]
puts $channel [join $swaps \n]
close $channel
puts "patch swaps: [llength $swaps] threshold swaps chosen"
