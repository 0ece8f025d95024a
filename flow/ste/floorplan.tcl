source flow/ste/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/scan.tcl

# NETLIST
read_physical_libraries
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file
set block [ord::get_db_block]

ste_scan_swap

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is held at 2:1, so the core inside its margin is slightly longer.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(6 * $die_margin + sqrt(4 * $die_margin ** 2 + 8 * $core_area)) / 4}]
set die_height [expr {$height_step * round($die_height / $height_step)}]

set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set row_width [expr {4 * $pair_width + $centre_gap}]

# The search row needs a place on the macro grid inside the middle third, so a small netlist gets a taller core and misses the utilization target.
set core_height [expr {$die_height - 2 * $die_margin}]
while {$macro_grid_step * ceil($core_height / 3 / $macro_grid_step) + $macro_height > 2 * $core_height / 3} {
    set core_height [expr {$core_height + $height_step}]
    set short 1
}
if {[info exists short]} {
    utl::warn FLW 1 [format "core raised to %.2f um for the search row" $core_height]
}
set die_height [expr {$core_height + 2 * $die_margin}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {$die_width - 2 * $die_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_name} continue
    if {![regexp {u_(search|kernel|point)_h([01])(?:_b([0-3]))?[./]} [$inst getName] -> group half bank]} {
        utl::error FLW 2 "[$inst getName] belongs to no memory group"
    }
    set memory($group,[expr {$bank eq "" ? 0 : $bank}],$half) [$inst getName]
}
if {[array size memory] != 14} {
    utl::error FLW 3 "found [array size memory] of the 14 memories"
}

# Half 0 is mirrored so that its pins, on the west edge of the master, face those of half 1 across the channel.
proc place_pair {group bank left bottom} {
    global memory macro_width pair_channel
    place_macro -macro_name $memory($group,$bank,0) -location [list $left $bottom] -orientation MY -exact
    set right [expr {$left + $macro_width + $pair_channel}]
    place_macro -macro_name $memory($group,$bank,1) -location [list $right $bottom] -orientation R0 -exact
}

# Macro corners sit on multiples of 2.16 um from the core corner, so rows stay whole and the M4 pins stay on track.
set centre_x [expr {($core_left + $core_right) / 2}]
set row_left [expr {$core_left + $site_width * round(($centre_x - $row_width / 2 - $core_left) / $site_width)}]
set band [expr {$core_height / 3}]
set lowest [expr {$macro_grid_step * ceil($band / $macro_grid_step)}]
set highest [expr {$macro_grid_step * floor((2 * $band - $macro_height) / $macro_grid_step)}]
set centred [expr {$macro_grid_step * round(($core_height - $macro_height) / 2 / $macro_grid_step)}]
set row_bottom [expr {$core_bottom + min(max($centred, $lowest), $highest)}]

for {set bank 0} {$bank < 4} {incr bank} {
    set left [expr {$row_left + $bank * $pair_width + ($bank >= 2 ? $centre_gap : 0)}]
    place_pair search $bank $left $row_bottom
}

place_pair kernel 0 $core_left $core_bottom
place_pair kernel 1 [expr {$core_right - $pair_width}] $core_bottom

set point_left [expr {$core_left + $site_width * round(($centre_x - $pair_width / 2 - $core_left) / $site_width)}]
place_pair point 0 $point_left $core_bottom

set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# PASS-THROUGH FENCE
set row_top [expr {$row_bottom + $macro_height}]
set gap_left [expr {$row_left + 2 * $pair_width}]
set gap_right [expr {$gap_left + $centre_gap}]
set fence_left [expr {$gap_left + $macro_halo + $fence_margin}]
set fence_right [expr {$gap_right - $macro_halo - $fence_margin}]

set region [odb::dbRegion_create $block pass_through]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
    [ord::microns_to_dbu $fence_left] [ord::microns_to_dbu $row_bottom] \
    [ord::microns_to_dbu $fence_right] [ord::microns_to_dbu $row_top]
set group [odb::dbGroup_create $region pass_through]

foreach cell [all_registers -clock bus_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    $group addInst $inst
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        if {[$gate getGroup] eq "NULL"} {
            $group addInst $gate
        }
    }
}
puts "pass-through fence: [llength [$group getInsts]] instances"

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Pins go one after another along an edge, from the given coordinate towards north or east, on every second or fourth track.
proc place_pin_row {names edge layer start tracks} {
    global block
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    if {$edge in {top bottom}} {
        lassign [$grid getGridPatternX 0] origin count pitch
    } else {
        lassign [$grid getGridPatternY 0] origin count pitch
    }
    set track [expr {int(ceil(([ord::microns_to_dbu $start] - $origin) / double($pitch)))}]
    set die [$block getDieArea]
    foreach name $names {
        set along [ord::dbu_to_microns [expr {$origin + $track * $pitch}]]
        switch $edge {
            top    { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
            bottom { set location [list $along 0] }
            left   { set location [list 0 $along] }
            right  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr track $tracks
    }
}

set north [port_names {core_clk core_rst_n tile_tvalid tile_tready tile_tlast tile_tdata[*]}]
set west [port_names {bus_clk bus_rst_n bf_in_valid bf_in_data[*]}]
set east [port_names {bf_out_valid bf_out_data[*]}]
set result [port_names {res_tvalid res_tready res_tlast res_tdata[*]}]
set fabric [port_names {fab_clk fab_rst_n ahb_*}]
set scan_inputs [port_names {scan_en scan_in[*]}]
set scan_outputs [port_names {scan_out[*]}]

# Pins are moved half their length into the die, which place_pin reports for every pin.
suppress_message PPL 70
set edge_pitch 0.192                  ;# every fourth M5 track
set north_span [expr {[llength $north] * $edge_pitch}]
place_pin_row $north top $edge_pin_layer [expr {$centre_x - $north_span / 2}] 4

# Each bf_out bit leaves at the height where its bf_in bit enters, so the bus runs straight along one M6 track.
set bus_pitch 0.128                   ;# every second M6 track
set bus_span [expr {[llength $west] * $bus_pitch}]
set bus_bottom [expr {$row_bottom + ($macro_height - $bus_span) / 2}]
place_pin_row $west left $bus_pin_layer $bus_bottom 2
place_pin_row $east right $bus_pin_layer [expr {$bus_bottom + 2 * $bus_pitch}] 2

# South pins use the free edge between the kernel pairs and the point table, clear of their halos.
set west_free_left [expr {$core_left + $pair_width + 2 * $macro_halo}]
set west_free_right [expr {$point_left - 2 * $macro_halo}]
set east_free_left [expr {$point_left + $pair_width + 2 * $macro_halo}]
set east_free_right [expr {$core_right - $pair_width - 2 * $macro_halo}]
place_pin_row $scan_inputs bottom $edge_pin_layer $west_free_left 4
place_pin_row $fabric bottom $edge_pin_layer [expr {$west_free_right - [llength $fabric] * $edge_pitch}] 4
place_pin_row $result bottom $edge_pin_layer $east_free_left 4
place_pin_row $scan_outputs bottom $edge_pin_layer [expr {$east_free_right - [llength $scan_outputs] * $edge_pitch}] 4

# POWER GRID
source flow/ste/pdn.tcl

# CHECKS
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning
report_design_area

write_db $build_dir/2_floorplan.odb
