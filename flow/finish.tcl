set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl

read_db $build_dir/5_route.odb
set block [ord::get_db_block]

# FILL
# Every gap was filled with decap and filler before detailed routing. Any gap left now takes plain filler,
# which has no metal.
set fill_masters {}
foreach vt {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# NET NAMES
# A net that has the name of an instance reads as a pin of that instance in the netlist and in SPEF, which
# stopped sign-off's netlist reader on the clock-tree buffers of R6. Such nets get a suffix; port nets keep
# their names.
set renamed 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 && [$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "net names: $renamed nets renamed apart from instances"

# EVERY ROW FILLED
set site_width_dbu [ord::microns_to_dbu $site_width]
set row_sites 0
foreach row [$block getRows] {
    incr row_sites [$row getSiteCount]
}
set used_sites 0
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        dict set physical_masters [$master getName] 1
    }
    if {![$master isBlock]} {
        incr used_sites [expr {[$master getWidth] / $site_width_dbu}]
    }
}
if {$used_sites != $row_sites} {
    utl::error FLW 60 "cells cover $used_sites of $row_sites row sites"
}

# FINAL VIEWS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [dict keys $physical_masters] $build_dir/6_final.v
