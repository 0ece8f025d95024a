source flow/ste/setup.tcl
read_db $::env(SKEW_SOURCE)
set block [ord::get_db_block]

# The delay cell has other pin shapes than the buffer, so extraction of the broken copy loses the nets on its
# pins. The intact layout is extracted here instead, and its parasitics serve the check of the copy.
if {[info exists ::env(SKEW_SOURCE_SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SKEW_SOURCE_SPEF)
}

# The buffer in front of one SRAM clock pin becomes a delay cell, which makes that pin well over 100 ps late.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]/clk has no clock buffer of its own"
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![$buffer swapMaster $delay_cell]} {
        error "[$buffer getName] cannot take [$delay_cell getName]"
    }
    puts "[$buffer getName] before [$inst getName]/clk changed from $master to [$delay_cell getName]"
    break
}
if {![info exists buffer]} {
    error "no SRAM found"
}
write_db $::env(SKEW_BROKEN)
