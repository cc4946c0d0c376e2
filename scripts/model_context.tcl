# Port context shared by the model check and the hand-off margins, for the block or its model
source scripts/open_design.tcl

# Port budgets, drivers and loads of the functional mode, and the clock period, from the locked limits
# For each key the first entry whose name and mode match binds, as sign-off reads them.
proc limits_entries {file table} {
    if {![file exists $file]} {
        error "$file does not exist"
    }
    set source [open $file]
    set entries {}
    set inside 0
    foreach line [split [read $source] \n] {
        set line [string trim $line]
        if {[string match {\[*} $line]} {
            if {$inside} {
                lappend entries $entry
            }
            set inside [expr {$line eq "\[\[$table\]\]"}]
            set entry {}
            continue
        }
        if {$inside && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            dict set entry $key [string map {[ "" ] "" , " " \" ""} $value]
        }
    }
    close $source
    if {$inside} {
        lappend entries $entry
    }
    return $entries
}

proc port_entries {file} {
    return [limits_entries $file timing.port]
}

# Period of clk in ps; clk_csr is divided from it by two.
proc clock_period {file} {
    foreach entry [limits_entries $file timing.clock] {
        if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} continue
        if {![dict exists $entry period_ns]} continue
        foreach pattern [dict get $entry name] {
            if {[string match $pattern clk]} {
                return [expr {[dict get $entry period_ns] * 1000}]
            }
        }
    }
    error "no period of clk in $file"
}

proc port_setting {entries port key} {
    foreach entry $entries {
        if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} continue
        if {![dict exists $entry $key]} continue
        foreach pattern [dict get $entry name] {
            if {[string match $pattern $port]} {
                return [dict get $entry $key]
            }
        }
    }
    error "model_check: no $key for $port in the limits"
}

# Context
# The clocks enter at the ports, and the budgets count from the block's mean register arrival M at
# this corner, so each input delay is budget + M and each output delay budget - M. The model has no
# registers, so it takes M from the block's run.
proc apply_context {entries period means} {
    create_clock -name clk -period $period [get_ports clk]
    create_generated_clock -name clk_csr -source [get_ports clk] -divide_by 2 [get_ports clk_csr]
    set_clock_uncertainty -setup 27 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]

    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        if {$direction eq "input"} {
            set_driving_cell -lib_cell [port_setting $entries $name driver] -pin Y $port
        } else {
            set_load [port_setting $entries $name load_ff] $port
        }
        if {$name in {clk clk_csr scan_en}} continue
        set clock [expr {[string match csr_* $name] || $name eq "rst_csr_n" ? "clk_csr" : "clk"}]
        set mean [dict get $means $clock]
        if {$direction eq "input"} {
            lassign [port_setting $entries $name input_ns] early late
            set_input_delay -clock $clock -min [expr {$early * 1000 + $mean}] $port
            set_input_delay -clock $clock -max [expr {$late * 1000 + $mean}] $port
        } else {
            lassign [port_setting $entries $name output_ns] early late
            set_output_delay -clock $clock -min [expr {$early * 1000 - $mean}] $port
            set_output_delay -clock $clock -max [expr {$late * 1000 - $mean}] $port
        }
    }
}

# Routed block at one corner in the port context
# Returns the mean arrivals. OpenSTA times a load or driver set after the first timing update
# wrongly until the parasitics are read again, so the SPEF is read a second time.
proc block_context {check database spef entries period corner} {
    if {![file exists $spef]} {
        check_fail $check "$spef does not exist"
    }
    open_design $check $database $corner
    read_spef $spef

    # The block's own variation, which the model holds inside its arcs
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach macro {fakeram_256x64 fakeram_256x128} {
        set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
        set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    }

    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    create_clock -name clk -period $period [get_ports clk]
    create_generated_clock -name clk_csr -source [get_ports clk] -divide_by 2 [get_ports clk_csr]
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell [port_setting $entries clk driver] -pin Y [get_ports {clk clk_csr}]
    set means {}
    foreach clock {clk clk_csr} {
        dict set means $clock [mean_clock_arrival $clock]
    }
    foreach clock [all_clocks] {
        delete_clock $clock
    }
    apply_context $entries $period $means
    read_spef $spef
    return $means
}

# Model under an empty top
# The LEF and the late and early Liberty are read as a chip would read them, and every pin of one
# must be in the other.
proc model_context {check lef late early entries period means topfile corner} {
    foreach file [list $lef $late $early] {
        if {![file exists $file]} {
            check_fail $check "$file does not exist"
        }
    }
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $lef
    read_liberty -max $late
    read_liberty -min $early
    # The port drivers' own library
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    set master [[ord::get_db] findMaster cloister_srp]
    if {$master eq "NULL"} {
        check_fail $check "$lef has no cloister_srp"
    }
    set cell [get_lib_cells -quiet cloister_srp_$corner/cloister_srp]
    if {$cell eq ""} {
        check_fail $check "$late has no cell cloister_srp in library cloister_srp_$corner"
    }

    set buses {}
    set lefpins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend lefpins $name
        set direction [string tolower [$mterm getIoType]]
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            set base $name
            set bit -1
        }
        set top [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
        dict set buses $base [list $direction $top]
    }
    set libpins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    set missing {}
    foreach pin $lefpins {
        if {$pin ni $libpins} {
            lappend missing "$pin (LEF only)"
        }
    }
    foreach pin $libpins {
        if {$pin ni $lefpins && ![dict exists $buses $pin]} {
            lappend missing "$pin (Liberty only)"
        }
    }
    if {[llength $missing]} {
        check_fail $check "pins in one view only: [join $missing {, }]"
    }

    set sink [open $topfile w]
    puts $sink "module model_top ([join [dict keys $buses] {, }]);"
    dict for {base setting} $buses {
        lassign $setting direction top
        puts $sink "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$base;"
    }
    puts $sink "  cloister_srp block ([join [lmap base [dict keys $buses] { string cat ".$base" "($base)" }] {, }]);"
    puts $sink "endmodule"
    close $sink
    read_verilog $topfile
    link_design model_top
    puts "$check: $corner LEF and Liberty loaded, [llength $lefpins] signal pins, area [get_property $cell area] um2"

    apply_context $entries $period $means
}

# Worst path from each input and to each output, setup and hold
proc port_paths {table prefix} {
    set sink [open $table w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {clk clk_csr scan_en} || $direction ni {input output}} continue
        foreach delay {max min} {
            if {$direction eq "input"} {
                set ends [sta::find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                set kind [expr {$delay eq "max" ? "input_setup" : "input_hold"}]
            } else {
                set ends [sta::find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                set kind [expr {$delay eq "max" ? "output_late" : "output_early"}]
            }
            if {![llength $ends]} {
                puts $sink "$kind\t$name\tnone\tnone\t-"
                continue
            }
            set end [lindex $ends 0]
            set slack [expr {[get_property $end slack]}]
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set other [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
            puts $sink [format "%s\t%s\t%.3f\t%.3f\t%s" $kind $name $slack $arrival [string map [list $prefix ""] $other]]
        }
    }
    close $sink
}

# Table of port_paths as a dictionary of check, port and figures
# Every line must have its five fields and each check the four kinds, or the caller cannot compare.
proc read_table {check file} {
    if {![file exists $file]} {
        check_fail $check "$file does not exist"
    }
    set source [open $file]
    set found {}
    foreach line [split [string trim [read $source]] \n] {
        set fields [split $line \t]
        lassign $fields kind port slack arrival other
        if {[llength $fields] != 5 || $kind ni {input_setup input_hold output_late output_early} ||
                !([string is double -strict $slack] || $slack eq "none")} {
            close $source
            check_fail $check "unparsed line in $file: $line"
        }
        dict set found $kind $port [list $slack $arrival $other]
    }
    close $source
    foreach kind {input_setup input_hold output_late output_early} {
        if {![dict exists $found $kind]} {
            check_fail $check "no $kind figures in $file"
        }
    }
    return $found
}
