yosys -import

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_lib $lib_dir/fakeram_256x64.lib
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set gate_libs {}
foreach vt {LVT RVT SLVT} {
    lappend gate_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty -lib -overwrite $flop_lib $macro_lib {*}$gate_libs

# Only DFFHQN has a scan twin (SDFH) in the library, so every other flop and the platform's small cells stay out.
set dont_use {}
foreach pattern {DFFHQx4* DFFLQ* DFFASR* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*} {
    lappend dont_use -dont_use $pattern
}

# READ
set top [setting TOP ste]
set lanes [setting LANES 16]
set rtl_files [setting RTL_FILES ""]
if {$rtl_files eq ""} {
    set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
}
read_slang --top $top -G LANES=$lanes --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# REGISTER NAMES
# A flop that drives an output port would take the port's name, and the SPEF of the port net then names
# the flop's pins where it means nodes of the net. Those flops get a suffix instead.
splitnets
yosys rename -wire -suffix _reg o:* %ci1 t:*DFF* %i
yosys rename -wire -move-to-cell t:*DFF*

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC
# ABC chooses among all three flavours. This ABC build crashes (status B) when it is given one flavour alone.
set period [setting CLOCK_PERIOD 888]
set out_dir [setting OUT_DIR build/ste]
file mkdir $out_dir
set constraints $out_dir/1_synth_abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_L"
puts $channel "set_load 4.0"
close $channel

set liberty_args {}
foreach lib [list $flop_lib {*}$gate_libs] {
    lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $period -constr $constraints {*}$liberty_args {*}$dont_use

# NETLIST
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out_dir/1_synth_stat.txt stat -liberty $macro_lib {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
