# Port timing of the routed block, or of its Liberty model under an empty top, in one context
source scripts/model_context.tcl

set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
set views $::env(HANDOFF_DIR)
set out $::env(MODEL_CHECK_OUT)
file mkdir $out
if {$corner ni {SS TT FF}} {
    check_fail model_check "unknown corner $corner"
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

# Port budgets and period of one speed grade
set limits signoff/cloister_srp.limits.toml
if {[info exists ::env(MODEL_CHECK_LIMITS)]} {
    set limits $::env(MODEL_CHECK_LIMITS)
}
if {[catch {list [port_entries $limits] [clock_period $limits]} found]} {
    check_fail model_check $found
}
lassign $found entries period
set blocktable $out/block_$corner.tsv
set modeltable $out/model_$corner.tsv
set means_file $out/means_$corner.txt

if {$side eq "block"} {
    set means [block_context model_check $::env(MODEL_CHECK_DATABASE) $::env(MODEL_CHECK_EXTRACTION)/$corner.spef $entries $period $corner]
    port_paths $blocktable ""
    report_ports
    set sink [open $means_file w]
    puts $sink $means
    close $sink
    puts "model_check: block at $corner, clk $period ps ($limits), mean arrival [dict get $means clk] ps (clk), [dict get $means clk_csr] ps (clk_csr)"
    exit 0
}
if {$side ne "model"} {
    check_fail model_check "unknown side $side"
}

# Tolerance
# The check fails where the model hides a violation of the block, or is optimistic by more than the
# tolerance in any of the four checks. The hand-off adds margin wherever the model's slack exceeds
# the block's in this context, so a larger difference is a fault of the writer or of the views.
# MODEL_CHECK_TOLERANCE can only tighten it.
set tolerance 5.0
if {[info exists ::env(MODEL_CHECK_TOLERANCE)]} {
    set asked $::env(MODEL_CHECK_TOLERANCE)
    if {![string is double -strict $asked] || $asked < 0 || $asked > $tolerance} {
        check_fail model_check "MODEL_CHECK_TOLERANCE $asked is not a figure from 0 to $tolerance ps"
    }
    set tolerance $asked
}

if {![file exists $means_file]} {
    check_fail model_check "$means_file does not exist"
}
set source [open $means_file]
set means [read $source]
close $source
model_context model_check $views/cloister_srp.lef $views/cloister_srp_$corner.lib $views/cloister_srp_${corner}_early.lib \
    $entries $period $means $out/model_top.v $corner
port_paths $modeltable block/
report_ports

# Differences, model minus block, in slack: a positive one means that the model is optimistic
set block [read_table model_check $blocktable]
set model [read_table model_check $modeltable]
set failures {}
dict for {kind ports} $model {
    dict for {port figures} $ports {
        if {![dict exists $block $kind $port]} {
            lappend failures "$kind $port missing from the block's table"
        }
    }
}
foreach kind {input_setup input_hold output_late output_early} {
    set high {}
    set low {}
    set compared 0
    dict for {port figures} [dict get $block $kind] {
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
puts "model_check: PASS $corner at $period ps, model within $tolerance ps of the block on every optimistic difference"
