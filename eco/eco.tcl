source flow/ste/setup.tcl
source flow/lib/design.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/reports.tcl
source eco/beam.tcl
source eco/endpoints.tcl
source eco/path_fix.tcl

set base_dir $::env(BASE_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

# BASE DATABASE
set ::clock_tree_built 1
load_stage $base_dir/6_final.odb
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
set_routing_rules
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# BASE MISSES
# Every endpoint of the base under the repair margins, at the base budgets and on the base parasitics. The
# repairs here and after routing take only endpoints that the ECO makes worse than these.
set setup_repair_margin 10            ;# ps, for the re-route
set hold_repair_margin 6              ;# ps
foreach corner $corners {
    read_spef -corner $corner $base_dir/views/ste_$corner.spef
}
write_slacks [endpoint_slacks max $setup_repair_margin] $eco_dir/base_setup.txt
write_slacks [endpoint_slacks min $hold_repair_margin] $eco_dir/base_hold.txt
set sdc_file constraints/ste_eco_func.sdc
read_constraints $sdc_file

proc bterm_y {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    micron [expr {([$box yMin] + [$box yMax]) / 2}]
}

set beam_inputs [port_names {bf_in_valid bf_in_data[*]}]
set beam_outputs [port_names {bf_out_valid bf_out_data[*]}]
set beam_ports [concat $beam_inputs $beam_outputs]
set beam_pattern {bf_(in|out)_(valid|data\[\d+\])}

# Every unchanged net keeps the base's extracted parasitics, and the nets that the ECO changes are estimated.
# The bf_ port nets are left out of the SPEF, because read_spef drops every estimate made before it.
proc read_base_parasitics {source nets} {
    global corners base_dir eco_dir beam_pattern
    foreach corner $corners {
        set spef $eco_dir/base_$corner.spef
        exec python3 eco/drop_nets.py $beam_pattern $base_dir/views/ste_$corner.spef $spef
        read_spef -corner $corner $spef
    }
    est::set_parasitics_src $source
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            utl::error ECO 3 "no single net $name to estimate"
        }
        est::estimate_parasitic_net $net
    }
}

# insert_buffer appends a number to the names it is given, so the buffer and its new net, the one without a
# port, are renamed after it.
proc add_buffer {net cell x y name} {
    set inst [sta::sta_to_db_inst [insert_buffer -net $net -buffer_cell $cell -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_inner]]
    $inst rename ${name}_buffer
    foreach pin {A Y} {
        set side [[$inst findITerm $pin] getNet]
        if {[llength [$side getBTerms]] == 0} {
            $side rename ${name}_inner
        }
    }
    return ${name}_buffer
}

# OLD PIN HEIGHTS
# The bus still runs over the search row at these heights, so the new buffers stand on them.
foreach name $beam_ports {
    set old_y($name) [bterm_y $name]
}

# FILL
# Fill and decap come out so that new and resized cells find room. They are placed again before routing.
remove_fillers

# PINS
# Each bf_out bit leaves at the height where its bf_in bit enters, as in the base, on every second M6 track
# of the northern third and centred in it.
set die [$block getDieArea]
set die_top [micron [$die yMax]]
set die_right [micron [$die xMax]]
set third [expr {$die_top / 3}]
set bus_pitch 0.128
set bus_span [expr {[llength $beam_inputs] * $bus_pitch}]
set bus_bottom [expr {2 * $third + ($third - $bus_span) / 2}]

set grid [$block findTrackGrid [$tech findLayer $bus_pin_layer]]
lassign [$grid getGridPatternY 0] origin count pitch
set first_track [expr {int(ceil(([ord::microns_to_dbu $bus_bottom] - $origin) / double($pitch)))}]

suppress_message PPL 70
set track $first_track
foreach input $beam_inputs output $beam_outputs {
    set y [micron [expr {$origin + $track * $pitch}]]
    place_pin -pin_name $input -layer $bus_pin_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $output -layer $bus_pin_layer -location [list $die_right $y] -force_to_die_boundary
    incr track 2
}
puts [format "bf_ pins: %.3f to %.3f um on both edges" [bterm_y [lindex $beam_inputs 0]] [bterm_y [lindex $beam_inputs end]]]

# FREE ENDS OF THE SEARCH ROW
set row_left 1e9
set row_right 0
foreach inst [$block getInsts] {
    if {![string match u_banks.u_search_* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_left [expr {min($row_left, [micron [$box xMin]])}]
    set row_right [expr {max($row_right, [micron [$box xMax]])}]
}
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_right [micron [$core xMax]]

# BF_OUT BUFFERS
# The output inverter beside the register drives the run east over the search row, and a buffer in the
# middle of the free east end drives the climb to the moved pin.
set east_x [expr {($row_right + $macro_halo + $core_right) / 2}]
set inserted {}
foreach name $beam_outputs {
    lappend inserted [add_buffer $name BUFx4_ASAP7_75t_L $east_x $old_y($name) eco_[string map {[ _ ] {}} $name]]
}

# BF_IN_VALID BUFFER
# bf_in_valid fans out to the data clock gate and the valid register with no buffer, and the jog adds about
# 45 um to a net that already had 325 ps of slew at SS. A buffer at the west end of the search row splits it.
set west_x [expr {($core_left + $row_left - $macro_halo) / 2}]
lappend inserted [add_buffer bf_in_valid BUFx6f_ASAP7_75t_L $west_x $old_y(bf_in_valid) eco_bf_in_valid]

# ESTIMATES
set changed_nets $beam_ports
foreach name $inserted {
    lappend changed_nets [string map {_buffer _inner} $name]
}
read_base_parasitics placement $changed_nets
report_beam eco_placed

# HOLD BUFFER SIZES
# The first hold buffer of each bf_in data bit is a BUFx2 in the pair channel of bank 0. Where the bit has
# under 40 ps of setup slack on the estimate, that buffer becomes a BUFx4. The longer pin wire keeps hold.
set setup_margin 40                   ;# ps
set resized {}
foreach name $beam_inputs {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx2_ASAP7_75t_(.+)$} $master -> vt]} continue
        if {[pin_slack [$inst getName]/Y max] < $setup_margin} {
            replace_cell [$inst getName] BUFx4_ASAP7_75t_$vt
            lappend resized [$inst getName]
        }
    }
}
puts "hold buffers sized up: [llength $resized]"
report_beam eco_sized

# ECO BUDGET REPAIR
# repair_timing works on every endpoint under its margin, so the endpoints that the ECO leaves within 1 ps of
# their base slack are false paths for the repair, and the clock network is dont_touch. Both are taken off
# again afterwards.
set base_setup [read_slacks $eco_dir/base_setup.txt]
set near [endpoint_slacks max $setup_repair_margin]
set targets [eco_endpoints $near $base_setup $setup_repair_margin 1]
set masked {}
dict for {name slack} $near {
    if {![dict exists $targets $name]} {
        lappend masked [endpoint_object $name]
    }
}
dict for {name slack} $targets {
    puts [format "ECO setup endpoint %s: %.1f ps, %s in the base" $name $slack \
        [expr {[dict exists $base_setup $name] ? [format %.1f [dict get $base_setup $name]] : "met"}]]
}

lassign [clock_network $block] clock_cells clock_nets

# BUFFERS OFF THE WORST ECO PATHS
# On R9c the budget repair took tile_tready_reg/D from -63.7 to -25.2 ps and stopped there (E9c). Its paths from
# tile_tdata[0..8] each pass a buffer between the port and the port's input buffer (BUFx2 to BUFx6f, put in by
# the base's hold repair and later sized for setup) and one more before the register's D pin, about 40 ps in
# all, and the repair does not remove buffers. On E9c's final parasitics every hold path through the input-side
# buffers kept 30.6 to 103 ps at FF, and the one through the D-pin buffer (from cfg_valid) 18.9 ps. So before the
# repair, each hold buffer of the base (named hold*) on the 50 worst paths of an ECO setup endpoint under 0 ps is
# taken out where every hold path through it keeps the hold margin plus the buffer's own delay on the worst of
# those paths. Repeaters of long wires stay (a first try removed them too, which leaves their wires undriven), and so do
# clock cells and the cells placed above; the surviving net is routed again.
set removal {}
dict for {name slack} $targets {
    if {$slack >= 0} continue
    foreach path [find_timing_paths -path_delay max -to [endpoint_object $name] -group_path_count 50 \
            -endpoint_path_count 50 -unique_paths_to_endpoint] {
        set arrivals {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            dict set arrivals [get_full_name $pin] [get_property $point arrival]
        }
        dict for {pin_name arrival} $arrivals {
            if {![regexp {^(.+)/Y$} $pin_name -> cell_name]} continue
            if {[dict exists $removal $cell_name] || ![dict exists $arrivals $cell_name/A]} continue
            set inst [$block findInst $cell_name]
            if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
            if {![regexp {^hold\d+$} $cell_name] || [dict exists $clock_cells $cell_name]
                    || $cell_name in $inserted || $cell_name in $resized || [$inst isDoNotTouch]} continue
            # A buffer at an input port stays unless only buffers follow it: E9f's removal of tile_tvalid's
            # (hold24233) left the port meeting logic, and sign-off wants a buffer at every port.
            if {[llength [[[$inst findITerm A] getNet] getBTerms]] > 0} {
                set port_buffer 0
                foreach load [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                        set port_buffer 1
                    }
                }
                if {$port_buffer} continue
            }
            dict set removal $cell_name [expr {$arrival - [dict get $arrivals $cell_name/A]}]
        }
    }
}
set removed_buffers {}
dict for {cell_name delay} $removal {
    # The buffer's delay at the earliest arrivals (at FF, where hold binds), read from pin properties: a search
    # with -through marks the pin as constrained for the rest of the session, and the resizer then keeps the
    # buffer (RSZ-0097).
    set hold [pin_slack $cell_name/Y min]
    set hold_delay 0
    foreach edge {rise fall} {
        set in [get_property [get_pins $cell_name/A] arrival_min_$edge]
        set out [get_property [get_pins $cell_name/Y] arrival_min_$edge]
        if {![string is double -strict $in] || ![string is double -strict $out]} {
            utl::error ECO 9 "no early arrival at $cell_name ($edge: $in, $out)"
        }
        set hold_delay [expr {max($hold_delay, $out - $in)}]
    }
    if {$hold < $hold_repair_margin + $hold_delay} {
        puts [format "buffer %s kept: %.1f ps of hold through it, %.1f ps of delay there (%.1f ps on the setup path)" \
            $cell_name $hold $hold_delay $delay]
        continue
    }
    # One at a time, so that the next buffer's hold is read without this one.
    set input_net [[[$block findInst $cell_name] findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    set port [lindex [$input_net getBTerms] 0]
    remove_buffers [get_cells $cell_name]
    if {[$block findInst $cell_name] ne "NULL"} {
        puts "buffer $cell_name kept: the resizer does not remove it"
        continue
    }
    set net [expr {$driver ne "NULL" ? [$driver getNet] : [$port getNet]}]
    lappend changed_nets [$net getName]
    est::estimate_parasitic_net [get_nets [$net getName]]
    lappend removed_buffers $cell_name
    puts [format "buffer %s removed: %.1f ps of hold through it, %.1f ps of delay there (%.1f ps on the setup path)" \
        $cell_name $hold $hold_delay $delay]
}
puts "buffers removed from the worst ECO paths: [llength $removed_buffers]"

set kept {}
foreach object [concat [dict values $clock_cells] [dict values $clock_nets]] {
    if {[$object isDoNotTouch]} {
        lappend kept $object
    }
    $object setDoNotTouch 1
}
set before [cell_masters $block]

if {[dict size $targets] > 0} {
    if {[llength $masked] > 0} {
        set_false_path -setup -to $masked
    }
    repair_timing -setup -setup_margin $setup_repair_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
    if {[llength $masked] > 0} {
        unset_path_exceptions -setup -to $masked
    }
}

# PORT INPUT BUFFERS ON THE ECO PATHS
# E9f's sign-off (on R9f) read tile_tdata[4] to tile_tready_reg/D -8.1 ps at SS, where this repair had left
# +0.2 ps on its estimates: the port's input buffer, a BUFx3, drove its three loads (26 fF) with 90 ps of slew,
# and the OR5x1 behind it took 117 ps; the repair had not resized it. On each path from an input port to an ECO
# setup endpoint still under the margin (up to 20 paths an endpoint), the first buffer behind the port becomes a
# BUFx12f in SLVT where it is smaller. (E9h to E9k made it a BUFx6f of its threshold; E9k's sign-off then read
# tile_tdata[1], whose BUFx6f drives 21.9 fF of 114-um wire, -2.9 ps into tile_tready_reg/D, and on E9k's
# parasitics a BUFx12f there read +0.6 ps, a BUFx16f -1.2 ps and a BUFx24 -5.2 ps.)
set port_sized 0
# E9g sized only the buffers on paths under the repair margin and left tile_tdata[4]'s, whose path the routed
# sign-off reads about 10 ps worse than these estimates, so every path from a port within twice the margin counts.
set port_buffer_margin [expr {2 * $setup_repair_margin}]
set data_inputs [all_inputs -no_clocks]
dict for {name slack} [endpoint_slacks max $setup_repair_margin] {
    if {![dict exists $targets $name]} continue
    foreach path [find_timing_paths -path_delay max -from $data_inputs -to [endpoint_object $name] \
            -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
        if {[get_property $path slack] >= $port_buffer_margin} continue
        # The points begin with the launch clock's network, and the port may be listed twice.
        set start [get_full_name [get_property $path startpoint]]
        set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
        set index [lsearch -exact $pins $start]
        while {$index >= 0 && [lindex $pins [expr {$index + 1}]] eq $start} {
            incr index
        }
        set first [lindex $pins [expr {$index + 1}]]
        if {$index < 0 || ![regexp {^(.+)/A$} $first -> cell_name]} {
            puts "port buffer: none found after $start on the path to $name (next point $first)"
            continue
        }
        set inst [$block findInst $cell_name]
        if {$inst ne "NULL" && [regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]
                && $drive < 12 && ![dict exists $clock_cells $cell_name]} {
            if {[replace_cell $cell_name BUFx12f_ASAP7_75t_SL]} {
                incr port_sized
                puts [format "port buffer %s sized up to BUFx12f for %s from %s (%.1f ps)" $cell_name $name $start \
                    [get_property $path slack]]
            }
        }
    }
}
puts "port input buffers sized up: $port_sized"

# PIN SWAPS AND REPEATERS ON THE ECO PATHS
# E9h (on R9f) read tile_tdata[0] to tile_tready_reg/D -5.2 ps at SS after routing, where the repair above had
# left +0.7 ps on its estimates and could do no more: every cell on the path was SLVT, and each larger size
# read slower. The port's input buffer drives 114 um to the OR4x1 (108 ps of slew there), and the path enters
# each OR and AND gate by a slower pin than its other inputs. Tried on E9h's routed database with its sign-off
# parasitics, swaps of like pins (the Liberty function unchanged) and a BUFx6f at 60% of the port wire took the
# endpoint from -5.2 to +5.8 ps. On each ECO setup endpoint still under twice the margin, the worst path gets
# swaps of like pins and a repeater on each net over 50 um, each kept only where it gains on the estimates, in
# up to six rounds while a round gains. (E9i's three rounds to the margin left +6.9 ps on the estimates, and its
# route read -2.9 ps: the estimates leave out the coupling of the routed wires.)
set path_fix_margin [expr {2 * $setup_repair_margin}]
set swap_count 0
set repeaters {}
set skip_nets [lmap name $inserted {string map {_buffer _inner} $name}]
dict for {name slack} [endpoint_slacks max $path_fix_margin] {
    if {![dict exists $targets $name]} continue
    set endpoint [endpoint_object $name]
    for {set round 0} {$round < 6} {incr round} {
        set start [endpoint_slack_now $endpoint]
        if {$start >= $path_fix_margin} break
        lassign [swap_pins_on_path $endpoint $hold_repair_margin $inserted] kept nets
        incr swap_count $kept
        lappend changed_nets {*}[lmap net $nets {$net getName}]
        lassign [repeat_long_nets $endpoint {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} 50 \
            $hold_repair_margin $skip_nets eco_repeat[llength $repeaters]] added nets
        lappend repeaters {*}$added
        lappend changed_nets {*}$nets
        set end [endpoint_slack_now $endpoint]
        puts [format "ECO setup endpoint %s, round %d: %.1f -> %.1f ps" $name $round $start $end]
        if {$end < $start + 0.1} break
    }
}
puts "pin swaps on the ECO paths: $swap_count, repeaters: [llength $repeaters]"

foreach object [concat [dict values $clock_cells] [dict values $clock_nets]] {
    if {$object ni $kept} {
        $object setDoNotTouch 0
    }
}

set repaired {}
set repair_added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr repair_added
    } elseif {[dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    if {[dict exists $clock_cells $name]} {
        utl::error ECO 6 "the budget repair changed clock cell $name"
    }
    lappend repaired $name
}
puts "budget repair: $repair_added cells added, [expr {[llength $repaired] - $repair_added}] resized"

set after [endpoint_slacks max $setup_repair_margin]
dict for {name slack} $targets {
    puts [format "ECO setup endpoint %s: %.1f ps after the repair" $name \
        [expr {[dict exists $after $name] ? [dict get $after $name] : $setup_repair_margin}]]
}
set worsened 0
dict for {name slack} $near {
    if {$slack < 0 && ![dict exists $targets $name] && ![dict exists $after $name]} {
        utl::error ECO 7 "$name is still a false path after the budget repair"
    }
}
dict for {name slack} $after {
    if {![dict exists $targets $name] && (![dict exists $near $name] || $slack < [dict get $near $name] - 1)} {
        incr worsened
    }
}
puts "endpoints that the budget repair made worse by over 1 ps: $worsened"

# LEGALISATION
# Only new and resized cells may move, so every other instance is locked for the placer.
set movable [concat $inserted $resized $repaired]
set status {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $movable} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement -verbose

# STALE WIRES
# The port nets lost their pins' old places, and every net of a new or moved cell is routed again. The global
# router routes only nets without wires, and takes the other guides from the base.
foreach name $movable {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend changed_nets [$net getName]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route again: [llength $changed_nets]"

# GLOBAL ROUTE
utl::teeStringBegin
global_route -congestion_report_file $report_dir/eco.congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
    utl::error ECO 4 "no overflow total in the global route report"
}
if {$overflow > 0} {
    utl::error ECO 5 "global route overflow of $overflow"
}
read_base_parasitics global_routing $changed_nets
report_beam eco_groute

# A detailed route over the base wires ended its first pass with 214,282 violations, mostly shorts on M6 and M7.
# Every signal wire is therefore removed, and each net is routed again along its guide, as in the base flow.
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "wires removed from $destroyed nets"

# DECAP AND FILL
set fill_masters {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $report_dir/eco.drc.rpt -drc_report_iter_step 10 -verbose 1

utl::teeStringBegin
check_antennas -report_file $report_dir/eco.antenna.rpt
set log [utl::teeStringEnd]
if {![regexp -line {Found (\d+) net violations} $log -> antenna_nets]} {
    utl::error ECO 1 "no net count in the antenna check"
}
set violations 0
if {[file exists $report_dir/eco.drc.rpt]} {
    set channel [open $report_dir/eco.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts [format "detailed route: %d violations, %d nets breaking antenna rules" $violations $antenna_nets]

write_db $eco_dir/5_route.odb

if {$violations > 0 || $antenna_nets > 0} {
    utl::warn ECO 2 "$violations routing violations and $antenna_nets antenna violations remain"
}
