# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Each SRAM draws about 8 mW on the workload, and its current reaches M8 only through the via stacks on its M5
# straps. M8 and M9 repeat every 10.8 um, with the other net halfway between, so that each SRAM has twelve
# stacks a net and no M5 strap runs more than 5.4 um from one.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default via arrays on M6 and M7 break the V6 spacing rule, and those between M8 and M9 break the GDS wires.
# A stack the height of an M8 strap leaves M6 pads 1.57 um tall, over the deck's 0.64 um (M6.W.2), so each
# stack has six rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORY GRID
# The core grid stays 1 um clear of an SRAM's top and bottom edges, not the full halo. With 2 um its M5 straps
# stopped short of the first rail past the halo, and that row hung on its M1 and M2 rails alone.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_name \
    -halo [list $macro_halo 1.0 $macro_halo 1.0]
# The first strap pair sits 2.3 um in from the SRAM's edge. Where two search pairs abut, a pair nearer the edge
# falls in the neighbour's halo and is dropped, which left u_search_h0_b1 and h0_b3 with two straps a net.
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.08 -max_rows 6

pdngen
