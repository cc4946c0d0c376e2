# Port margins that keep one corner's timing model at or below the routed block's slack
source scripts/model_context.tcl

set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
set limits $::env(HANDOFF_LIMITS)
if {[catch {list [port_entries $limits] [clock_period $limits]} found]} {
    check_fail handoff $found
}
lassign $found entries period
set blocktable $folder/logs/margins_block_$corner.tsv
set modeltable $folder/logs/margins_model_$corner.tsv
set means_file $folder/logs/margins_means_$corner.txt

# Block side
if {$side eq "block"} {
    set means [block_context handoff $::env(HANDOFF_DATABASE) $folder/cloister_srp_$corner.spef $entries $period $corner]
    port_paths $blocktable ""
    set sink [open $means_file w]
    puts $sink $means
    close $sink
    puts "handoff: $corner block ports timed in the model context of $limits, mean arrival [format %.1f [dict get $means clk]] ps (clk)"
    exit 0
}
if {$side ne "model"} {
    check_fail handoff "unknown side $side"
}

# Model side, on the models as handoff.tcl wrote them
if {![file exists $means_file]} {
    check_fail handoff "$means_file does not exist"
}
set source [open $means_file]
set means [read $source]
close $source
set late $folder/logs/unmargined_$corner.lib
set early $folder/logs/unmargined_${corner}_early.lib
model_context handoff $folder/cloister_srp.lef $late $early $entries $period $means $folder/logs/margins_top_$corner.v $corner
port_paths $modeltable block/

# Margins
# A single-valued check and a lumped pin capacitance cannot follow the block where the locked
# driver sees a long net (the stream control inputs) or where the clock port's driver does, so the
# model can come out optimistic there. Each port where the model's slack exceeds the block's gets
# the difference, rounded up to 0.01 ps and 0.01 ps more, on every arc of that check: the setup or
# hold constraints of an input, and the clock-to-output tables of an output (added in the late
# model, taken off in the early one). Each arc then moves the port's slack by the same amount, so
# the model's slack is the block's or less. A margin over 50 ps is not a modelling error but a
# model of another corner or database, and stops the hand-off.
set block [read_table handoff $blocktable]
set model [read_table handoff $modeltable]
set margins {}
set sink [open $folder/logs/margins_$corner.tsv w]
puts $sink "check\tport\tblock slack\tmodel slack\tdifference\tmargin"
foreach kind {input_setup input_hold output_late output_early} {
    set count 0
    set worst {0 -}
    dict for {port figures} [dict get $block $kind] {
        set slack [lindex $figures 0]
        if {![dict exists $model $kind $port]} {
            check_fail handoff "$corner $kind $port has no figure in the model"
        }
        set model_slack [lindex [dict get $model $kind $port] 0]
        if {$slack eq "none" || $model_slack eq "none"} {
            if {$slack ne $model_slack} {
                check_fail handoff "$corner $kind $port timed in one view only (block $slack, model $model_slack)"
            }
            continue
        }
        set difference [expr {$model_slack - $slack}]
        set margin 0.0
        if {$difference > 0} {
            set margin [expr {ceil($difference * 100.0) / 100.0 + 0.01}]
            if {$margin > 50.0} {
                check_fail handoff [format "%s %s %s needs a margin of %.2f ps" $corner $kind $port $margin]
            }
            dict set margins $kind $port $margin
            incr count
            if {$margin > [lindex $worst 0]} {
                set worst [list $margin $port]
            }
        }
        puts $sink [format "%s\t%s\t%.3f\t%.3f\t%+.3f\t%.2f" $kind $port $slack $model_slack $difference $margin]
    }
    puts [format "handoff: %s %-12s margin on %3d ports, largest %.2f ps at %s" $corner $kind $count {*}$worst]
}
close $sink

# Each margin goes on the tables of its pin and check, which must exist in the model.
proc add_margins {text margins model} {
    set lines {}
    set pin ""
    set type ""
    set table ""
    set applied {}
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type combinational
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
        } elseif {[regexp {^(\s*)values\((.*)$} $line -> indent rest]} {
            set kind ""
            set sign 1
            if {[string match setup_* $type] && $table in {rise_constraint fall_constraint}} {
                set kind input_setup
            } elseif {[string match hold_* $type] && $table in {rise_constraint fall_constraint}} {
                set kind input_hold
            } elseif {$type in {rising_edge falling_edge combinational} && $table in {cell_rise cell_fall}} {
                set kind [expr {$model eq "late" ? "output_late" : "output_early"}]
                set sign [expr {$model eq "late" ? 1 : -1}]
            }
            if {$kind ne "" && [dict exists $margins $kind $pin]} {
                if {![regexp {^"([^"]*)"\);\s*$} $rest -> numbers]} {
                    check_fail handoff "table of $pin over several lines: $line"
                }
                set margin [expr {$sign * [dict get $margins $kind $pin]}]
                set values [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $margin}] }]
                set line "${indent}values(\"[join $values ,]\");"
                dict incr applied "$kind $pin"
            }
        }
        lappend lines $line
    }
    return [list [join $lines \n] $applied]
}

foreach {file model suffix} [list $late late "" $early early _early] {
    set source [open $file]
    set text [read $source]
    close $source
    lassign [add_margins $text $margins $model] written applied
    dict for {kind ports} $margins {
        if {$model eq "late" && $kind eq "output_early" || $model eq "early" && $kind eq "output_late"} continue
        dict for {port margin} $ports {
            if {![dict exists $applied "$kind $port"]} {
                check_fail handoff "$corner$suffix: no $kind table at $port to take its margin of $margin ps"
            }
        }
    }
    set library $folder/cloister_srp_$corner$suffix.lib
    set sink [open $library w]
    puts -nonewline $sink $written
    close $sink
    puts "handoff: $corner$suffix model with margins on [dict size $applied] checks, $library"
}
