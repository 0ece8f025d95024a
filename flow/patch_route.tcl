set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl
source flow/lib/routing.tcl

# PATCH ON THE ROUTED DATABASE: ROUTE
# Lays the cells chosen by flow/patch.tcl, in a session without timing: a detailed route in the session that had
# extracted and timed the database met over a million violations in its first pass (R8e). Each new cell goes on
# the spot chosen for it; only the fill and decap under it is taken out, and the rest of their sites get
# single-site fill of the same threshold, so no other cell moves. Only the nets of the new cells get a new
# global route; every other net keeps its guide. A routing or antenna violation, or a net without wires, stops
# the stage.
file mkdir $report_dir
read_db $build_dir/5_5_swapped.odb
set_routing_rules
set block [ord::get_db_block]
set database [ord::get_db]

proc find_iterm {pin_name} {
    set block [ord::get_db_block]
    set pin_name [string map {\\ {}} $pin_name]
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 80 "no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 81 "no pin $pin_name"
    }
    return $iterm
}

proc is_fill {master} {
    return [string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
}

set channel [open $build_dir/5_6_patch.txt]
set lines {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend lines $line
}
close $channel

set cells {}
set touched {}
foreach line $lines {
    lassign $line kind name master_name x y orient input_name output_name loads
    set master [$database findMaster $master_name]
    set input_net [$block findNet $input_name]
    if {$master eq "NULL" || $input_net eq "NULL" || [$block findInst $name] ne "NULL"} {
        utl::error FLW 82 "patch line not applicable: $line"
    }
    set cell [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block $output_name]
    foreach load_name $loads {
        set load [find_iterm $load_name]
        if {[$load getNet] ne $input_net} {
            utl::error FLW 83 "$load_name is not on $input_name"
        }
        $load disconnect
        $load connect $output_net
    }
    [$cell findITerm A] connect $input_net
    [$cell findITerm Y] connect $output_net
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
    lappend touched $input_net $output_net
    puts "patch route: $kind $name ($master_name) on $input_name, [llength $loads] loads"
}

# FILL UNDER THE NEW CELLS
# A fill or decap cell under any new cell is taken out; each of its sites not under a new cell gets a single-site
# fill of the same threshold.
set removed 0
set refilled 0
if {[llength $cells] > 0} {
    set covered [dict create]
    foreach cell $cells {
        set box [$cell getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set doomed {}
    foreach inst [$block getInsts] {
        if {![is_fill [$inst getMaster]]} continue
        set box [$inst getBBox]
        set y [$box yMin]
        if {![dict exists $covered $y]} continue
        foreach span [dict get $covered $y] {
            lassign $span x0 x1
            if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                lappend doomed $inst
                break
            }
        }
    }
    set spans {}
    foreach fill $doomed {
        set box [$fill getBBox]
        set vt [lindex [split [[$fill getMaster] getName] _] end]
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] $vt [$fill getOrient]]
        odb::dbInst_destroy $fill
        incr removed
    }
    foreach span $spans {
        lassign $span x0 x1 y vt orient
        set filler [$database findMaster FILLERxp5_ASAP7_75t_$vt]
        if {$filler eq "NULL"} {
            utl::error FLW 84 "no single-site fill of threshold $vt"
        }
        set width [$filler getWidth]
        for {set x $x0} {$x < $x1} {incr x $width} {
            set free 1
            foreach cell_span [dict get $covered $y] {
                lassign $cell_span c0 c1
                if {$x >= $c0 && $x < $c1} {
                    set free 0
                }
            }
            if {!$free} continue
            set fill [odb::dbInst_create $block $filler patch_fill_[incr refilled]]
            $fill setOrient $orient
            $fill setLocation $x $y
            $fill setPlacementStatus PLACED
        }
    }
}
puts "patch route: [llength $cells] cells placed, $removed fill cells taken out, $refilled single-site fills put back"
global_connect
check_placement -verbose

if {[llength $cells] > 0} {
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set open 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr open
        }
    }
    puts "patch route: $open nets without wires before the global route"
    utl::teeStringBegin
    global_route -congestion_report_file $report_dir/patch.congestion.rpt -verbose
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
        utl::error FLW 85 "no overflow total in the global route report"
    }
    if {$overflow > 0} {
        utl::error FLW 86 "global route overflow of $overflow for the patch"
    }
    # Routed among the wires of every other net, the detailed router stopped in R9f's first try (as in R8e's) on
    # an untouched scan-enable pin 5 um from the nearest new cell that had no access point (DRT-1231), after
    # ripping up that pin's net. As in the stage before, every signal wire is removed and each net is laid again
    # along its guide, and only the nets of the new cells have new guides.
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "patch route: wires removed from $unrouted nets"
    detailed_route -output_drc $report_dir/patch.drc.rpt -drc_report_iter_step 10 -verbose 1
    utl::teeStringBegin
    check_antennas -report_file $report_dir/patch.antenna.rpt
    set log [utl::teeStringEnd]
    if {![regexp -line {Found (\d+) net violations} $log -> antenna_nets]} {
        utl::error FLW 87 "no net count in the antenna check"
    }
    set violations 0
    if {[file exists $report_dir/patch.drc.rpt]} {
        set channel [open $report_dir/patch.drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    puts [format "patch route: %d routing violations, %d nets breaking antenna rules" $violations $antenna_nets]
    if {$violations > 0 || $antenna_nets > 0} {
        utl::error FLW 88 "$violations routing violations and $antenna_nets antenna violations after the patch"
    }
}
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr open
    }
}
if {$open > 0} {
    utl::error FLW 89 "$open nets without wires after the patch"
}
write_db $build_dir/5_7_patched.odb
