source flow/ste/setup.tcl

set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports

read_db $eco_dir/5_route.odb
set block [ord::get_db_block]
set database [ord::get_db]

# THRESHOLD SWAPS
set channel [open $eco_dir/eco_swaps.txt]
set swaps [split [string trim [read $channel]] \n]
close $channel
foreach line $swaps {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$database findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        utl::error ECO 20 "cannot make $name a $master_name"
    }
}
puts "threshold swaps applied: [llength $swaps]"

# PATH FIXES
# The repeaters and pin swaps that eco_finish.tcl chose after routing: new cells at their places, then every
# pin that changed net. They come before the hold buffers, whose nets eco_finish.tcl named after them.
set channel [open $eco_dir/eco_paths.txt]
set path_lines [split [string trim [read $channel]] \n]
close $channel
set channel [open $eco_dir/eco_hold.txt]
set holds [split [string trim [read $channel]] \n]
close $channel
set buffers {}
set touched_nets {}
if {[llength $path_lines] > 0 || [llength $holds] > 0} {
    source flow/lib/routing.tcl
    set_routing_rules
    remove_fillers
}
set path_pins 0
foreach line $path_lines {
    switch -- [lindex $line 0] {
        cell {
            lassign $line kind name master_name x y
            set master [$database findMaster $master_name]
            if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
                utl::error ECO 25 "cannot add $name as a $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend buffers $inst
        }
        pin {
            lassign $line kind inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
            if {$iterm eq "NULL"} {
                utl::error ECO 26 "no pin $inst_name/$pin_name"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend touched_nets $old
                $iterm disconnect
            }
            $iterm connect $net
            lappend touched_nets $net
            incr path_pins
        }
        size {
            lassign $line kind inst_name master_name
            set inst [$block findInst $inst_name]
            set master [$database findMaster $master_name]
            if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
                utl::error ECO 28 "cannot make $inst_name a $master_name"
            }
            lappend buffers $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend touched_nets [$iterm getNet]
                }
            }
        }
        default {
            utl::error ECO 27 "eco_paths.txt: cannot read '$line'"
        }
    }
}
puts "path fixes applied: [llength $buffers] new or resized cells, $path_pins pins on other nets"

# HOLD BUFFERS
# Each buffer goes in front of its load pin as eco_finish.tcl placed it, in the same order, so that a second
# buffer of one endpoint finds the net of the first.
if {[llength $path_lines] > 0 || [llength $holds] > 0} {
    foreach line $holds {
        lassign $line name master_name x y input_name output_name load_name pin_name
        set load [[$block findInst $load_name] findITerm $pin_name]
        set input_net [$load getNet]
        if {$input_net eq "NULL" || [$input_net getName] ne $input_name} {
            utl::error ECO 21 "$load_name/$pin_name is not on $input_name"
        }
        set buffer [odb::dbInst_create $block [$database findMaster $master_name] $name]
        set output_net [odb::dbNet_create $block $output_name]
        $load disconnect
        $load connect $output_net
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend touched_nets $input_net $output_net
    }
    puts "hold buffers added: [llength $holds]"

    # Only the new buffers may move.
    set status {}
    foreach inst [$block getInsts] {
        if {$inst in $buffers} continue
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }

    foreach net [lsort -unique $touched_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set reroute_file $eco_dir/eco_reroute_pins.txt
    if {[file exists $reroute_file]} {
        set channel [open $reroute_file]
        foreach pin [split [string trim [read $channel]] \n] {
            if {$pin eq ""} continue
            if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name] || [$block findInst $inst_name] eq "NULL"
                    || [[$block findInst $inst_name] findITerm $pin_name] eq "NULL"} {
                utl::error ECO 29 "eco_reroute_pins.txt: no pin $pin"
            }
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "net [$net getName] routed again for $pin"
        }
        close $channel
    }
    utl::teeStringBegin
    global_route -verbose
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow] || $overflow > 0} {
        utl::error ECO 22 "global route of the hold buffer nets: no overflow total, or an overflow"
    }

    set fill_masters {}
    foreach vt {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_masters ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill_masters
    global_connect
    check_placement -verbose

    # Only the changed nets are routed again, among the wires of every other net. Laying every net again (E9j)
    # moved slack by several ps on paths that the ECO never touched (an SRAM read path of the base from +1.1 to
    # -2.3 ps). Such a route can stop on DRT-1231 at an untouched pin that has lost its access point (R8e, the
    # base flow's first patch try, and a trial on E9k at a scan enable pin); eco/write_retry.sh then runs this
    # script again with each such pin's net in eco_reroute_pins.txt, whose wires are removed too. On E9k, one
    # such net and a second try routed clean.
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "hold buffer and path fix route: $unrouted nets to route"
    detailed_route -output_drc $report_dir/eco_hold.drc.rpt -drc_report_iter_step 10 -verbose 1
    utl::teeStringBegin
    check_antennas -report_file $report_dir/eco_hold.antenna.rpt
    set log [utl::teeStringEnd]
    if {![regexp -line {Found (\d+) net violations} $log -> antenna_nets]} {
        utl::error ECO 23 "no net count in the antenna check"
    }
    set violations 0
    if {[file exists $report_dir/eco_hold.drc.rpt]} {
        set channel [open $report_dir/eco_hold.drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    puts [format "hold buffer route: %d violations, %d nets breaking antenna rules" $violations $antenna_nets]
    if {$violations > 0 || $antenna_nets > 0} {
        utl::warn ECO 24 "$violations routing violations and $antenna_nets antenna violations remain"
    }
}

# FINAL VIEWS
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        dict set physical_masters [$master getName] 1
    }
}
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [dict keys $physical_masters] $eco_dir/6_final.v

# ROUTE LENGTHS
# Valid first, then the data bits in order
proc bus_names {prefix} {
    global block
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[string first ${prefix}_data\[ [$bterm getName]] == 0} {
            lappend bits [$bterm getName]
        }
    }
    concat ${prefix}_valid [lsort -dictionary $bits]
}
set outputs [bus_names bf_out]
set beam_nets [concat [bus_names bf_in] $outputs eco_bf_in_valid_inner \
    [lmap name $outputs {string cat eco_[string map {[ _ ] {}} $name]_inner}]]
exec python3 eco/route_lengths.py $eco_dir/6_final.def {*}$beam_nets > $report_dir/eco_final.lengths.rpt
