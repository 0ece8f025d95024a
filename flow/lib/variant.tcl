# CLOCK FLOW
# CLOCK_FLOW selects the clock and hold flow from the tree stage on:
#   trim      the flow of release 1.2 (default): tree, branch balance on placement and global-route estimates,
#             hold repair with 6 ps at the tree stage and 16 ps at global route, and the clock trim by threshold
#             swaps of tree cells at the end;
#   ordered   release 1.2's tree and trim, with the scan chains ordered again on the built tree, branch delays
#             kept off inner tree nets, a global-route hold margin of 8 ps, and no mirror optimization in the
#             tree stage;
#   balanced  ordered, and further: clock gates copied by place, no balance on placement estimates, branches
#             and leaves balanced on global routes, no hold repair at the tree stage, and no clock trim.
# ordered and balanced are under trial (runs/recovery.rst) and have not been signed off.
set clock_flow [expr {[info exists ::env(CLOCK_FLOW)] ? $::env(CLOCK_FLOW) : "trim"}]
if {$clock_flow ni {trim ordered balanced}} {
    error "CLOCK_FLOW is $clock_flow, not trim, ordered or balanced"
}
proc balanced_flow {} {
    return [expr {$::clock_flow eq "balanced"}]
}
# The changes that ordered and balanced share
proc ordered_flow {} {
    return [expr {$::clock_flow in {ordered balanced}}]
}
