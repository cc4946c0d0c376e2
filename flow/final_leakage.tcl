# Grid layer resistance
source [file join [file dirname [info script]] layer_rc.tcl]

# Leakage recovery
# Timing is closed by now, with LVT and SLVT cells wherever synthesis and repair put them. We move
# every data cell with slack to spare to RVT, in batches from the most slack down, and put back each
# cell whose own slack then falls under the margin. The flavours share one footprint and pin layout,
# so no wire changes. Clock tree cells and registers keep their flavour, since the registers load the
# tree and one of them is each port budget's reference pin. The margins cover the step from this
# session's extraction to sign-off's.
set setup_margin 10.0
set hold_margin 5.0
set thresholds {250 120 60 30}

set ::recovery_dir [file dirname [file normalize [info script]]]

# Parasitics
# Extraction drops the router's patches from the wires, and this session writes the final database,
# so a session of its own extracts a copy and the result is read back for each corner. A swapped
# cell's nets lose their parasitics, so each batch is extracted again.
proc extract {} {
    set copy [file join $::env(RESULTS_DIR) 6_recovery.odb]
    set spef [file join $::env(RESULTS_DIR) 6_recovery.spef]
    write_db $copy
    set ::env(EXTRACT_DATABASE) $copy
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -no_init -exit -threads $::env(NUM_CORES) \
        [file join $::recovery_dir final_extract.tcl] >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
# The final report propagates the clocks only after this hook.
set_propagated_clock [all_clocks]
extract

# Each cell stands in the slow and the fast library, and a swap takes one of them.
proc lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}

proc pin_slacks {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $setup} { set setup $slack }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} { set hold $slack }
    }
    return [list $setup $hold]
}

proc timing_summary {} {
    return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# Candidates
set block [ord::get_db_block]
set candidates {}
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|SDFH|DFF|ICG)} $master]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    set target [get_lib_cells -quiet */${base}R]
    if {$target eq ""} continue
    lappend candidates [list [$inst getName] $master ${base}R]
    dict incr flavours $flavour
}
utl::info FLW 960 "leakage recovery: [llength $candidates] candidates ([dict get $flavours L] LVT, [dict get $flavours SL] SLVT)"
set before [timing_summary]
set setup_before [sta::worst_slack_cmd max]
set tns_before [sta::total_negative_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
utl::info FLW 961 "before recovery: $before"

# Batches by slack
set swapped {}
set kept {}
foreach threshold $thresholds {
    set batch {}
    foreach candidate $candidates {
        lassign $candidate name master target
        if {[dict exists $swapped $name] || [dict exists $kept $name]} continue
        lassign [pin_slacks [get_cells $name]] setup hold
        if {$setup >= $threshold} {
            lappend batch $candidate
        }
    }
    foreach candidate $batch {
        lassign $candidate name master target
        replace_cell [get_cells $name] [lib_cell $target]
        dict set swapped $name $master
    }
    extract

    set restored 0
    for {set round 0} {$round < 6} {incr round} {
        set back {}
        foreach candidate $batch {
            set name [lindex $candidate 0]
            if {![dict exists $swapped $name]} continue
            lassign [pin_slacks [get_cells $name]] setup hold
            if {$setup < $setup_margin || $hold < $hold_margin} {
                lappend back $name
            }
        }
        if {![llength $back]} break
        foreach name $back {
            replace_cell [get_cells $name] [lib_cell [dict get $swapped $name]]
            dict unset swapped $name
            dict set kept $name 1
        }
        extract
        incr restored [llength $back]
    }
    utl::info FLW 962 [format "threshold %d ps: %d cells to RVT, %d put back; %s" $threshold \
        [llength $batch] $restored [timing_summary]]
}

# Slew and capacitance
# A weaker driver can break a limit that the faster flavour met, or worsen one that was broken already
# without changing the count. Every swapped driver of a net that breaks a limit goes back.
for {set round 0} {$round < 6} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set back 0
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
            if {[dict exists $swapped $name]} {
                replace_cell [get_cells -of_objects $driver] [lib_cell [dict get $swapped $name]]
                dict unset swapped $name
                incr back
            }
        }
    }
    if {!$back} break
    extract
    utl::info FLW 963 "$back drivers put back for slew or capacitance"
}

# Guard
# Recovery may add no violation. Should its own rounds have left one, every swap is undone. Shift needs
# no check here: a slower data cell only adds hold slack, and shift setup has over 500 ps to spare.
proc added_violation {setup tns hold slew capacitance} {
    set tolerance 1e-13
    return [expr {([sta::worst_slack_cmd max] < min($setup, 0) - $tolerance)
        || ([sta::total_negative_slack_cmd max] < $tns - $tolerance)
        || ([sta::worst_slack_cmd min] < min($hold, 0) - $tolerance)
        || [sta::max_slew_violation_count] > $slew
        || [sta::max_capacitance_violation_count] > $capacitance}]
}
if {[added_violation $setup_before $tns_before $hold_before $slew_before $capacitance_before]} {
    utl::warn FLW 966 "recovery left a violation that was not there before ([timing_summary]), so every swap is undone"
    dict for {name master} $swapped {
        replace_cell [get_cells $name] [lib_cell $master]
    }
    set swapped {}
    extract
}

set after [timing_summary]
utl::info FLW 964 "leakage recovery moved [dict size $swapped] cells to RVT"
utl::info FLW 965 "after recovery: $after"
file delete [file join $::env(RESULTS_DIR) 6_recovery.spef] [file join $::env(RESULTS_DIR) 6_recovery.odb]
