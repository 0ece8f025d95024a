set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "ste"}]
source flow/$block_name/setup.tcl

proc env_or {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# PORT GROUPS
# Label and port patterns of each row. Every port apart from the clocks, scan_en and the supply must fall in
# exactly one.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set groups [list \
    "``tile_tdata``, ``tile_tvalid``, ``tile_tlast``" {tile_tdata[*] tile_tvalid tile_tlast} \
    "``tile_tready``" {tile_tready} \
    "``res_tdata``, ``res_tvalid``, ``res_tlast``" {res_tdata[*] res_tvalid res_tlast} \
    "``res_tready``" {res_tready} \
    "``bf_in_data``, ``bf_in_valid``" {bf_in_data[*] bf_in_valid} \
    "``bf_out_data``, ``bf_out_valid``" {bf_out_data[*] bf_out_valid} \
    "AHB-Lite inputs (``ahb_hsel`` and others)" \
        {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} \
    "AHB-Lite outputs (``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``)" {ahb_hrdata[*] ahb_hreadyout ahb_hresp} \
    "``scan_in[0]`` to ``scan_in[15]``" $core_scan_inputs \
    "``scan_in[16]``" {scan_in[16]} \
    "``scan_out[0]`` to ``scan_out[15]``" $core_scan_outputs \
    "``scan_out[16]``" {scan_out[16]} \
    "``core_rst_n``" {core_rst_n} \
    "``bus_rst_n``" {bus_rst_n} \
    "``fab_rst_n``" {fab_rst_n}]
set unbudgeted [list core_clk bus_clk fab_clk scan_en $power_net $ground_net]

proc measure {} {
    global design corners groups unbudgeted
    set revision $::env(BUDGET_REVISION)
    set database $::env(BUDGET_DB)
    set sdc $::env(BUDGET_SDC)
    set spef [env_or BUDGET_SPEF ""]
    set data_file $::env(BUDGET_DATA)
    set record [dict create revision $revision sdc $sdc measured [expr {$spef ne ""}]]
    if {$spef ne ""} {
        dict set record run $::env(BUDGET_RUN)
        dict set record commit $::env(BUDGET_COMMIT)
    }

    source flow/lib/design.tcl
    set corners [list [lindex $corners 0]]
    read_libraries
    read_db $database
    # The parasitics come first, because the mean clock arrival that the budgets count from is measured while
    # the constraints are read.
    if {$spef ne ""} {
        read_spef $spef
    }
    set ::clock_tree_built 1
    read_constraints $sdc

    # CONSTRAINTS AS READ
    # The timer writes every delay once a port, with its clock, edge and value in ps.
    set written [file rootname $data_file].sdc
    write_sdc -no_timestamp $written
    set channel [open $written]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set uncertainty {}
    set delays {}
    set bounds {}
    foreach line [split $text \n] {
        if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
            dict set uncertainty $clock $value
        } elseif {[regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports \{(\S+)\}\]$} $line -> direction value options port]} {
            if {[string match "*-min*" $options]} continue
            if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
                utl::error FLW 90 "no clock in: $line"
            }
            set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
            dict set delays $port [list $clock $edge $value]
        } elseif {[regexp {^set_max_delay .*-from \[get_ports \{(\S+)\}\]\s+(\S+)$} $line -> port value]} {
            dict set bounds $port $value
        }
    }

    # FIGURES
    # An input's required time is its budget plus the slack, the latest external delay that still meets setup.
    # An output's arrival is the period less the setup uncertainty, the budget and the slack.
    set covered {}
    set rows {}
    foreach {label patterns} $groups {
        set ports [get_ports $patterns]
        set names [lmap port $ports {get_full_name $port}]
        lappend covered {*}$names
        set budgets [lsort -unique [lmap name $names {
            if {![dict exists $delays $name]} {
                utl::error FLW 91 "$name has no external delay in $sdc"
            }
            dict get $delays $name
        }]]
        if {[llength $budgets] != 1} {
            utl::error FLW 92 "the ports of $label have different budgets: $budgets"
        }
        lassign [lindex $budgets 0] clock edge budget
        set direction [lsort -unique [lmap port $ports {get_property $port direction}]]
        set period [get_property [get_clocks $clock] period]
        set row [dict create label $label ports [llength $names] direction $direction clock $clock edge $edge \
            budget $budget percent [expr {100.0 * $budget / $period}]]
        set bound [lsort -unique [lmap name $names {expr {[dict exists $bounds $name] ? [dict get $bounds $name] : [continue]}}]]
        if {[llength $bound]} {
            dict set row bound $bound
        }
        if {$spef ne ""} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1 -sort_by_slack]
            } else {
                set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1 -sort_by_slack]
            }
            if {![llength $ends]} {
                utl::error FLW 93 "no port of $label is timed"
            }
            set path [[lindex $ends 0] path]
            set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
            if {$direction eq "input"} {
                set worst_port [get_full_name [[$path start_path] pin]]
                set figure [expr {$budget + $slack}]
            } else {
                set worst_port [get_full_name [$path pin]]
                set figure [expr {$period - [dict get $uncertainty $clock] - $budget - $slack}]
            }

            # A path through an SRAM rests on its typical-only view.
            set estimate 0
            foreach pin [$path pins] {
                set instance [$pin instance]
                if {$instance ne "" && [[$instance cell] name] eq $::macro_name} {
                    set estimate 1
                }
            }
            dict set row figure $figure
            dict set row slack $slack
            dict set row worst $worst_port
            dict set row estimate $estimate
        }
        lappend rows $row
    }

    foreach port [get_ports *] {
        set name [get_full_name $port]
        set count [llength [lsearch -all -exact $covered $name]]
        if {$name ni $unbudgeted && $count != 1} {
            utl::error FLW 94 "$name is in $count port groups"
        }
    }

    dict set record rows $rows
    set channel [open $data_file w]
    puts $channel $record
    close $channel
    puts "port budgets: [llength $rows] groups of the $revision revision written to $data_file"
}

# SHEET
proc format_ps {value} {
    format %.1f $value
}

proc revision_cells {record index} {
    set row [lindex [dict get $record rows] $index]
    set budget "[format %.0f [dict get $row percent]]%, [format_ps [dict get $row budget]]"
    if {[dict exists $row bound]} {
        append budget ", bound [format %.0f [dict get $row bound]]"
    }
    if {![dict get $record measured]} {
        return [list $budget pending pending]
    }
    set figure [format_ps [dict get $row figure]]
    if {[dict get $row estimate]} {
        append figure " (estimate)"
    }
    return [list $budget $figure [format_ps [dict get $row slack]]]
}

proc revision_source {record} {
    if {![dict get $record measured]} {
        return "pending, budgets from [dict get $record sdc]"
    }
    return "run [dict get $record run], commit [dict get $record commit]"
}

proc sheet {} {
    set base [read_record $::env(BUDGET_BASE_DATA)]
    set eco [read_record $::env(BUDGET_ECO_DATA)]
    set sheet $::env(BUDGET_SHEET)
    set base_source [revision_source $base]
    set eco_source [revision_source $eco]

    set lines [list \
        ".. generated by flow/port_budgets.tcl. Base: $base_source. ECO: $eco_source." \
        "" \
        "Kiwiberry-STE port budget sheet" \
        "===============================" \
        "" \
        "Both revisions of ``ste`` have the same ports. Each port has an external" \
        "delay budget against one clock edge, counted from the mean arrival of that" \
        "clock at the block's registers, and its minimum external delay is 0. The" \
        "budgets below are the delivered functional constraints as the timer reads" \
        "them, in percent of the period and in ps." \
        "" \
        "The block's own figures are from extracted parasitics at SS (0.63 V, 100 C)" \
        "with 5% OCV and the setup uncertainty, for the worst port of each group. For" \
        "an input we give the required time, the latest external delay at which that" \
        "port still meets setup. For an output we give the arrival, which is the" \
        "period less the setup uncertainty, the budget and the slack. The slack is" \
        "what is left against the budget." \
        "" \
        ".. list-table:: Port budgets at SS. Base: $base_source. ECO: $eco_source." \
        "   :header-rows: 1" \
        "" \
        "   * - Ports" \
        "     - Direction" \
        "     - Clock" \
        "     - Edge" \
        "     - Base budget (%, ps)" \
        "     - Base required (in) or arrival (out), ps" \
        "     - Base slack (ps)" \
        "     - ECO budget (%, ps)" \
        "     - ECO required (in) or arrival (out), ps" \
        "     - ECO slack (ps)"]
    set index 0
    foreach row [dict get $base rows] {
        set other [lindex [dict get $eco rows] $index]
        foreach key {label clock edge direction} {
            if {[dict get $row $key] ne [dict get $other $key]} {
                utl::error FLW 96 "row $index differs between the revisions in $key"
            }
        }
        lappend lines "   * - [dict get $row label]" \
            "     - [expr {[dict get $row direction] eq "input" ? "in" : "out"}]" \
            "     - ``[dict get $row clock]``" \
            "     - [dict get $row edge]"
        foreach cell [concat [revision_cells $base $index] [revision_cells $eco $index]] {
            lappend lines "     - $cell"
        }
        incr index
    }
    lappend lines \
        "" \
        "Each reset has an external delay of 0 and a bound of one period of its domain" \
        "from the pin to the first synchronizer stage. Its required time is what that" \
        "bound leaves. The scan ports carry no data in functional mode, and ``scan_en``" \
        "is held at 0 there and has no budget. Chains 0 to 15 take the core stream" \
        "budget and chain 16 the pass-through budget, in both revisions." \
        "" \
        "A figure marked as an estimate comes from a path through an SRAM, whose" \
        "Liberty view is typical only and is derated by 10% at SS."
    set channel [open $sheet w]
    puts $channel [join $lines \n]
    close $channel
    puts "port budgets: $sheet written"
}

proc read_record {path} {
    set channel [open $path]
    set record [read $channel]
    close $channel
    return $record
}

switch [env_or BUDGET_STEP measure] {
    measure {measure}
    sheet {sheet}
    default {utl::error FLW 95 "BUDGET_STEP is neither measure nor sheet"}
}
