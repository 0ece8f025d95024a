# CLOCK FLOW
# CLOCK_FLOW selects the clock and hold flow from the tree stage on:
#   trim      the flow of release 1.2 (default): tree, branch balance on placement and global-route estimates,
#             hold repair with 6 ps at the tree stage and 16 ps at global route, and the clock trim by threshold
#             swaps of tree cells at the end;
#   ordered   release 1.2's tree and trim, with the scan chains ordered again on the built tree, branch delays
#             kept off inner tree nets, a global-route hold margin of 8 ps, no mirror optimization in the tree
#             stage, and the global-route stage's full routes laid by resistance (global_route
#             -resistance_aware);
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

# Arguments of the global-route stage's full routes. The clock layer range holds only the inner tree nets, and
# the leaf nets took the signal layers: on one global route of release 1.2's tree (B in runs/recovery.rst) the
# core registers read -44.8 to +91.7 ps around the mean (1st to 99th percentile), against -23.5 to +30.1 ps on
# the placement estimates that the tree was balanced on. Laid by resistance, the same tree read -24.9 to
# +26.8 ps.
proc global_route_args {} {
    return [expr {[ordered_flow] ? {-resistance_aware} : {}}]
}
