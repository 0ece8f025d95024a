# CLOCK FLOW
# CLOCK_FLOW selects the clock and hold flow from the tree stage on:
#   trim      the flow of release 1.2 (default): tree, branch balance on placement and global-route estimates,
#             global-route hold margin 16 ps, and the clock trim by threshold swaps of tree cells at the end;
#   balanced  the flow under trial: scan chains ordered again on the built tree, branch delays kept off inner
#             tree nets, every leaf balanced as well as every branch, global-route hold margin 8 ps, no mirror
#             optimization in the tree stage, and no clock trim.
set clock_flow [expr {[info exists ::env(CLOCK_FLOW)] ? $::env(CLOCK_FLOW) : "trim"}]
if {$clock_flow ni {trim balanced}} {
    error "CLOCK_FLOW is $clock_flow, not trim or balanced"
}
proc balanced_flow {} {
    return [expr {$::clock_flow eq "balanced"}]
}
