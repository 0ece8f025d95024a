set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
# NOT IN THE FLOW YET: see flow/hold_patch.tcl.

# ROUTE THE HOLD PATCH
# In a session of its own, without timing, as the ECO's hold buffers are laid (eco/eco_write.tcl): a detailed
# route in the session that had extracted and timed the database met over a million violations in its first pass.
# Each buffer goes in front of its load pin in the order chosen, so that a second buffer of one endpoint finds the
# net of the first.
source flow/$block_name/setup.tcl
source flow/lib/routing.tcl
file mkdir $report_dir
read_db $build_dir/5_5_swapped.odb
set_routing_rules
set block [ord::get_db_block]
set database [ord::get_db]
set channel [open $build_dir/5_6_hold_buffers.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set buffers {}
set touched {}
foreach line $lines {
    if {$line eq ""} continue
    lassign $line name master_name x y input_name output_name load_name pin_name
    set load [[$block findInst $load_name] findITerm $pin_name]
    set input_net [$load getNet]
    if {$input_net eq "NULL" || [$input_net getName] ne $input_name} {
        utl::error FLW 64 "$load_name/$pin_name is not on $input_name"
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
    lappend touched $input_net $output_net
}
if {[llength $buffers] > 0} {
    # Only the new buffers may move.
    remove_fillers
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
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::teeStringBegin
    global_route -verbose
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow] || $overflow > 0} {
        utl::error FLW 60 "global route of the hold patch nets: no overflow total, or an overflow"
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
    # The router can stop on pins of untouched nets that have no access point beside the new cells (DRT-1231).
    # Those nets lose their wires as well, and the route is run again.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_dir/hold_patch.drc.rpt -drc_report_iter_step 10 \
            -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {$attempt == 3 || [llength $pins] == 0} {
            utl::error FLW 65 "detailed route of the hold patch: $message"
        }
        set freed 0
        foreach {match pin_name} $pins {
            set pin_name [string map {\\ {}} $pin_name]
            set split [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 66 "no instance for $pin_name"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        puts "hold patch route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, $freed nets freed"
    }
    utl::teeStringBegin
    check_antennas -report_file $report_dir/hold_patch.antenna.rpt
    set log [utl::teeStringEnd]
    if {![regexp -line {Found (\d+) net violations} $log -> antenna_nets]} {
        utl::error FLW 61 "no net count in the antenna check"
    }
    set violations 0
    if {[file exists $report_dir/hold_patch.drc.rpt]} {
        set channel [open $report_dir/hold_patch.drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    puts [format "hold patch route: %d violations, %d nets breaking antenna rules" $violations $antenna_nets]
    if {$violations > 0 || $antenna_nets > 0} {
        utl::error FLW 62 "$violations routing violations and $antenna_nets antenna violations after the hold patch"
    }
}
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr open
    }
}
if {$open > 0} {
    utl::error FLW 63 "$open nets without wires after the hold patch"
}
puts "hold patch: [llength $buffers] buffers laid"
write_db $build_dir/5_route.odb
