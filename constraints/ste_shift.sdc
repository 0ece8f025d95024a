# CLOCKS
# The tester drives the same clock into all three ports while shifting, so paths between them are timed as synchronous.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name bus_clk -period $shift_period [get_ports bus_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]

set_clock_uncertainty -setup 300 [all_clocks]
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
# Hold scan shift on, which makes the scan flops take SI and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
# Every port faces a port buffer of a neighbouring block over a short top-level wire.
# A BUFx4 drives each input, and each output sees 4 fF (a buffer input and about 20 um of wire).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN
# The tester drives scan_in and samples scan_out at 40% of the shift period.
set core_edge [at_mean_arrival core_clk]
set bus_edge [at_mean_arrival bus_clk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$bus_edge -max [expr {0.40 * $shift_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus_edge -max [expr {0.40 * $shift_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[16]}]

# FUNCTIONAL PORTS
# Nothing is transferred while shifting. The interfaces keep the scan budget so that no path is left unconstrained.
set core_inputs [get_ports {tile_tdata[*] tile_tvalid tile_tlast res_tready}]
set core_outputs [get_ports {tile_tready res_tdata[*] res_tvalid res_tlast}]
set_input_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set beam_inputs [get_ports {bf_in_data[*] bf_in_valid}]
set beam_outputs [get_ports {bf_out_data[*] bf_out_valid}]
set_input_delay {*}$bus_edge -max [expr {0.40 * $shift_period}] $beam_inputs
set_input_delay {*}$bus_edge -min 0 $beam_inputs
set_output_delay {*}$bus_edge -max [expr {0.40 * $shift_period}] $beam_outputs
set_output_delay {*}$bus_edge -min 0 $beam_outputs

set fab_edge [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_edge -max [expr {0.40 * $shift_period}] $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max [expr {0.40 * $shift_period}] $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# DATA INPUTS WHILE SHIFTING
# The tester's clock makes the configuration and status paths between core and fabric synchronous, and the scan
# flop's hold arc on D holds even while scan_en selects SI.
foreach {from to} {fab_clk core_clk core_clk fab_clk} {
    set data_pins [get_pins -of_objects [all_registers -clock $to -edge_triggered] -filter "lib_pin_name == D"]
    # No hold check into D from the other domain, because D is never stored while shifting. SI pins, lock-up latches and paths within one clock keep every check.
    set_false_path -hold -from [get_clocks $from] -to $data_pins
}

# RESETS
# A reset port needs a clock before OpenSTA will time its bound. The zero delay sets no budget, because the bound replaces it.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$bus_edge 0 [get_ports bus_rst_n]
set_input_delay {*}$fab_edge 0 [get_ports fab_rst_n]

foreach {port period} {core_rst_n 888 bus_rst_n 1000 fab_rst_n 2000} {
    # Bound the asynchronous reset on its wire to the first synchronizer stage, to one functional period of its domain.
    set_max_delay $period -ignore_clock_latency -from [get_ports $port]
    # No hold check, because the synchronizer absorbs a release near the clock edge.
    set_false_path -hold -from [get_ports $port]
}
