# Port timing of the routed block, or of its Liberty model under an empty top, in one context
source scripts/open_design.tcl

set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
set views $::env(HANDOFF_DIR)
set out $::env(MODEL_CHECK_OUT)
file mkdir $out

# Port budgets, drivers and loads of the functional mode, from the locked limits
# For each key the first entry whose name and mode match binds, as sign-off reads them.
proc port_entries {file} {
    set source [open $file]
    set entries {}
    set inside 0
    foreach line [split [read $source] \n] {
        set line [string trim $line]
        if {[string match {\[*} $line]} {
            if {$inside} {
                lappend entries $entry
            }
            set inside [expr {$line eq {[[timing.port]]}}]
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
proc apply_context {entries means} {
    create_clock -name clk -period 889 [get_ports clk]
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
            puts $sink [format "%s\t%s\t%.2f\t%.2f\t%s" $kind $name $slack $arrival [string map [list $prefix ""] $other]]
        }
    }
    close $sink
}

# Full paths of the ports named in MODEL_CHECK_REPORT
proc report_ports {} {
    if {![info exists ::env(MODEL_CHECK_REPORT)]} return
    foreach name $::env(MODEL_CHECK_REPORT) {
        set port [get_ports $name]
        set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            report_checks $way $port -path_delay $delay -format full_clock_expanded -fields {slew cap input} -digits 2
        }
    }
}

set entries [port_entries signoff/cloister_srp.limits.toml]
set blocktable $out/block_$corner.tsv
set modeltable $out/model_$corner.tsv

if {$side eq "block"} {
    set spef $::env(MODEL_CHECK_EXTRACTION)/$corner.spef
    if {![file exists $spef]} {
        check_fail model_check "$spef does not exist"
    }
    open_design model_check $::env(MODEL_CHECK_DATABASE) $corner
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
    create_clock -name clk -period 889 [get_ports clk]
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
    apply_context $entries $means

    # OpenSTA times a load or driver set after the first timing update wrongly until the parasitics
    # are read again.
    read_spef $spef
    port_paths $blocktable ""
    report_ports
    set sink [open $out/means_$corner.txt w]
    puts $sink $means
    close $sink
    puts "model_check: block at $corner, mean arrival [dict get $means clk] ps (clk), [dict get $means clk_csr] ps (clk_csr)"
    exit 0
}

# Model under an empty top
# The LEF and the Liberty model are read as a chip would read them, and every pin of one must be
# in the other.
set means_file $out/means_$corner.txt
foreach file [list $views/cloister_srp.lef $views/cloister_srp_$corner.lib $views/cloister_srp_${corner}_early.lib $means_file] {
    if {![file exists $file]} {
        check_fail model_check "$file does not exist"
    }
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views/cloister_srp.lef
read_liberty -max $views/cloister_srp_$corner.lib
read_liberty -min $views/cloister_srp_${corner}_early.lib
# The port drivers' own library
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
set master [[ord::get_db] findMaster cloister_srp]
if {$master eq "NULL"} {
    check_fail model_check "$views/cloister_srp.lef has no cloister_srp"
}
set cell [get_lib_cells cloister_srp_$corner/cloister_srp]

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
    check_fail model_check "pins in one view only: [join $missing {, }]"
}

set topfile $out/model_top.v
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
puts "model_check: $corner LEF and Liberty loaded, [llength $lefpins] signal pins, area [get_property $cell area] um2"

set source [open $means_file]
set means [read $source]
close $source
apply_context $entries $means
port_paths $modeltable block/
report_ports

# Differences, model minus block, in slack: a positive one means that the model is optimistic
# The check fails where the model hides a violation of the block, or is optimistic by more than the
# tolerance. The default of 30 ps allows for an input pin that reaches its buffer over a long net,
# since a check taken at the locked driver's slew follows such a net only to about 28 ps at SS. A
# model of the neighbouring corner is off by 100 ps and more.
set tolerance 30.0
if {[info exists ::env(MODEL_CHECK_TOLERANCE)]} {
    set tolerance $::env(MODEL_CHECK_TOLERANCE)
}
proc read_table {file} {
    set source [open $file]
    set found {}
    foreach line [split [string trim [read $source]] \n] {
        lassign [split $line \t] kind port slack arrival other
        dict set found $kind $port [list $slack $arrival $other]
    }
    close $source
    return $found
}
set block [read_table $blocktable]
set model [read_table $modeltable]
set failures {}
foreach kind {input_setup input_hold output_late output_early} {
    if {![dict exists $block $kind] || ![dict exists $model $kind]} {
        lappend failures "no $kind figures"
    }
}
dict for {kind ports} $block {
    set high {}
    set low {}
    set compared 0
    dict for {port figures} $ports {
        lassign $figures slack arrival other
        if {![dict exists $model $kind $port]} {
            lappend failures "$kind $port missing from the model's table"
            continue
        }
        lassign [dict get $model $kind $port] model_slack model_arrival
        if {$slack eq "none" || $model_slack eq "none"} {
            if {$slack ne $model_slack} {
                puts "model_check: $corner $kind $port timed in one view only (block $slack, model $model_slack)"
                lappend failures "$kind $port timed in one view only"
            }
            continue
        }
        incr compared
        set difference [expr {$model_slack - $slack}]
        if {$difference > $tolerance} {
            lappend failures [format "%s %s model optimistic by %.2f ps" $kind $port $difference]
        }
        if {$slack < 0 && $model_slack >= 0} {
            lappend failures [format "%s %s fails in the block (%.2f ps) and passes in the model" $kind $port $slack]
        }
        if {$high eq "" || $difference > [lindex $high 0]} {
            set high [list $difference $port $slack $model_slack $other]
        }
        if {$low eq "" || $difference < [lindex $low 0]} {
            set low [list $difference $port $slack $model_slack $other]
        }
    }
    if {!$compared} {
        lappend failures "no port compared in $kind"
        continue
    }
    foreach {label worst} [list optimistic $high pessimistic $low] {
        lassign $worst difference port slack model_slack other
        puts [format "model_check: %s %-12s %3d ports, most %-11s %+7.2f ps at %s (block %.2f, model %.2f, block path %s)" \
            $corner $kind $compared $label $difference $port $slack $model_slack $other]
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "model_check: $corner $failure"
    }
    check_fail model_check "$corner [llength $failures] differences over the tolerance of $tolerance ps or unmatched"
}
puts "model_check: PASS $corner, model within $tolerance ps of the block on every optimistic difference"
