# CLOCKS
set core_period 888
set bus_period 1000
set fab_period 2000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk bus_clk}]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical Liberty view only and gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# MODE
# Hold scan shift off, which makes the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
# Every port faces a port buffer of a neighbouring block over a short top-level wire.
# A BUFx4 drives each input, and each output sees 4 fF (a buffer input and about 20 um of wire).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# TILE STREAM
set core_edge [at_mean_arrival core_clk]
set tile_inputs [get_ports {tile_tdata[*] tile_tvalid tile_tlast}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $tile_inputs
set_input_delay {*}$core_edge -min 0 $tile_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports tile_tready]
set_output_delay {*}$core_edge -min 0 [get_ports tile_tready]

# RESULT STREAM
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports res_tready]
set_input_delay {*}$core_edge -min 0 [get_ports res_tready]
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# BEAMFORMER PASS-THROUGH
set bus_edge [at_mean_arrival bus_clk]
set beam_inputs [get_ports {bf_in_data[*] bf_in_valid}]
set beam_outputs [get_ports {bf_out_data[*] bf_out_valid}]
set_input_delay {*}$bus_edge -max [expr {0.45 * $bus_period}] $beam_inputs
set_input_delay {*}$bus_edge -min 0 $beam_inputs
set_output_delay {*}$bus_edge -max [expr {0.45 * $bus_period}] $beam_outputs
set_output_delay {*}$bus_edge -min 0 $beam_outputs

# AHB-LITE
set fab_edge [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_edge -max [expr {0.50 * $fab_period}] $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max [expr {0.50 * $fab_period}] $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# SCAN
# Scan ports carry no data in this mode. Chains 0 to 15 get the core stream budget and chain 16 that of the beamformer bus.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$bus_edge -max [expr {0.45 * $bus_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus_edge -max [expr {0.45 * $bus_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[16]}]

# RESETS
# A reset port needs a clock before OpenSTA will time its bound. The zero delay sets no budget, because the bound replaces it.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$bus_edge 0 [get_ports bus_rst_n]
set_input_delay {*}$fab_edge 0 [get_ports fab_rst_n]

foreach {port period} [list core_rst_n $core_period bus_rst_n $bus_period fab_rst_n $fab_period] {
    # Bound the asynchronous reset on its wire to the first synchronizer stage, to one period of its domain.
    set_max_delay $period -ignore_clock_latency -from [get_ports $port]
    # No hold check, because the synchronizer absorbs a release near the clock edge.
    set_false_path -hold -from [get_ports $port]
}

# CORE AND FABRIC CROSSINGS
foreach {from to} {fab_clk core_clk core_clk fab_clk} {
    # Bound every crossing path to one core period, so that held data settles before its synchronized request is seen.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # No hold check between asynchronous clocks, because every crossing ends in a synchronizer or in data that one qualifies.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
