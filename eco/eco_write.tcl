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
