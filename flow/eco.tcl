# Closure ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set flow_dir [file dirname [file normalize [info script]]]
set func_sdc $::env(CLOISTER_SDC)
set shift_sdc [file join [file dirname $func_sdc] shift.sdc]
set block [ord::get_db_block]

# Margins
# The step from this session's extraction to sign-off's is a few ps. Hold gets a little more, because with
# both corners in one session the divided clock takes the slow latency up to its divider at the fast corner
# too.
set setup_margin 5
set hold_margin 8

# Every path has at least 1,422 ps more setup slack in shift than in func (an AXI4-Lite port: 4,000 - 1,600 ps
# against 1,778 - 800 ps). Hold buffers of the shift pass keep that much more than the setup margin on the
# pins that they load, and the functional passes after it take up any sibling branch that they slow.
set shift_setup_margin [expr {1422 + $setup_margin}]

# Parasitics
# Extraction drops the router's patches from the wires, so it runs on a written database in a session of its
# own, and the SPEF is read back for each corner.
proc extract {database} {
    set spef [file join $::env(RESULTS_DIR) 6_1_fill_eco.spef]
    set ::env(EXTRACT_DATABASE) $database
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -no_init -exit -threads $::env(NUM_CORES) \
        [file join $::flow_dir final_extract.tcl] >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

# In func, scan_en is held at 0 as sign-off holds it. Left free, its 320 ps input budget into the ICGs' SE
# pins reads as a setup miss that neither mode has (-43 ps on the routed database). In shift it stays free,
# so that scan_en and the chains are timed against the test clock.
proc constraints {mode} {
    read_sdc [set ::${mode}_sdc]
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}

proc figures {stage} {
    foreach mode {func shift} {
        constraints $mode
        set line "$stage, $mode:"
        foreach corner $::env(CORNERS) {
            append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
        }
        append line [format " setup TNS %.1f ps, slew %d, capacitance %d" \
            [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::max_slew_violation_count] \
            [sta::max_capacitance_violation_count]]
        utl::info FLW 970 $line
        if {$mode eq "func" || [sta::worst_slack_cmd min] < 0} {
            report_checks -path_delay min_max -format end -group_path_count 5 -digits 1
        }
    }
    constraints func
}

# Timing of the routed database
# Port delays count from the registers' mean clock arrival, which the constraints measure on the parasitics
# read before them.
set ::clock_tree_built 1
extract $::env(RESULTS_DIR)/5_route.odb
constraints func
figures "before the ECO"

# Cells and nets as routed
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [net_pins $net]
    }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Clock pins over the slew limit
# Global routing took a few leaves around an SRAM on M3 and M4 rather than over it on M6 and M7, and
# the worst gave two registers 97.7 ps of clock slew at TT against 60 ps. Registers whose extracted
# clock slew exceeds 50 ps at the slow corner get a leaf buffer of their own at their centre, one for
# each group within 15 um on a net.
set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 50} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend slow_clock_pins [[$iterm getNet] getName] [list $pin $x $y]
    utl::info FLW 975 [format "%s has %.1f ps of clock slew at the slow corner" [get_full_name $pin] $slew]
}
set leaf_buffers 0
dict for {net_name entries} $slow_clock_pins {
    set groups {}
    foreach entry $entries {
        lassign $entry pin x y
        set index 0
        foreach group $groups {
            lassign [lindex $group 0] first_pin first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= 15000} break
            incr index
        }
        if {$index < [llength $groups]} {
            lset groups $index end+1 $entry
        } else {
            lappend groups [list $entry]
        }
    }
    foreach group $groups {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / 1000.0}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group] / 1000.0}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap entry $group {lindex $entry 0}] \
            -location [list $centre_x $centre_y] -buffer_name clock_leaf_eco -net_name clock_leaf_eco
        incr leaf_buffers
    }
}
utl::info FLW 974 "$leaf_buffers leaf buffers for [dict size $slow_clock_pins] clock nets over 50 ps"

# Signal pins near the slew limit
# repair_design below finds a net over the limit on the extracted wires, but it sizes its buffers on
# estimated wires, on which such a net passes, so it leaves the net as it is. A scan_en branch of 40 loads
# about 40 um from its driver had 389 ps at its far loads against the kit's 320 ps, from 103 ps at its
# driver. Input pins of standard cells whose extracted slew at the slow corner exceeds 300 ps
# (the limit less 20 ps) are grouped as for the clock pins above, and each group gets a buffer halfway
# between the driver and the group's centre, which splits the long wire and takes the group's pins off it.
set slow_signal_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || max($slew, [get_property $pin slew_max_fall]) <= 300} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend slow_signal_pins [[$iterm getNet] getName] [list $pin $x $y]
    utl::info FLW 978 [format "%s has %.1f ps of slew at the slow corner" [get_full_name $pin] \
        [expr {max($slew, [get_property $pin slew_max_fall])}]]
}
set signal_buffers 0
dict for {net_name entries} $slow_signal_pins {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} {
            utl::error FLW 979 "net $net_name has no driver"
        }
        lassign [$bterm getFirstPinLocation] found driver_x driver_y
    }
    set groups {}
    foreach entry $entries {
        lassign $entry pin x y
        set index 0
        foreach group $groups {
            lassign [lindex $group 0] first_pin first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= 15000} break
            incr index
        }
        if {$index < [llength $groups]} {
            lset groups $index end+1 $entry
        } else {
            lappend groups [list $entry]
        }
    }
    foreach group $groups {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
        set buffer_x [expr {($driver_x + $centre_x) / 2000.0}]
        set buffer_y [expr {($driver_y + $centre_y) / 2000.0}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [lmap entry $group {lindex $entry 0}] \
            -location [list $buffer_x $buffer_y] -buffer_name slew_eco -net_name slew_eco
        incr signal_buffers
    }
}
utl::info FLW 980 "$signal_buffers buffers for [dict size $slow_signal_pins] signal nets over 300 ps"

# Slew and capacitance
# Repair before routing saw estimated wires only. Here it sees the extracted ones, on which the long enable
# nets of clock gates and SRAM write-data nets broke the slew limit.
repair_design -verbose

# Setup and hold in func
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Hold in shift
constraints shift
repair_timing -hold -setup_margin $shift_setup_margin -hold_margin $hold_margin -verbose

# Setup and hold in func once more, to take up whatever the shift pass left
constraints func
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Legalization
# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Touched nets
# Every net whose pins changed, or whose cells are new, resized or moved, loses its wires and is routed
# again. So do the nets of the cells beside a changed cell, in its row and the rows above and below, since
# their pin access changes with it.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed $inst
    }
}
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $rows $row_y]} continue
        foreach entry [dict get $rows $row_y] {
            lassign $entry x_min x_max other
            if {$x_max >= [$box xMin] - 1000 && $x_min <= [$box xMax] + 1000} {
                lappend neighbours $other
            }
        }
    }
}

proc instance_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

set touched {}
foreach inst [concat $changed $neighbours] {
    foreach net [instance_nets $inst] {
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $connected [$net getName]]
        || [dict get $connected [$net getName]] ne [net_pins $net])} {
        dict set touched [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 971 "[llength $changed] cells new, resized or moved, [llength [lsort -unique $neighbours]] beside them; $destroyed nets to route again"

# Routing
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt

# The router can still stop with DRT-1231 on a pin that lost its access point. The wires of every net on
# that cell then go too, and the router starts again.
proc route_changed {report} {
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
            error $message
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error $message
        }
        foreach net [instance_nets $inst] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::warn FLW 973 "the router found no access to a pin of $name, so its nets are routed again"
    }
    error "detailed routing stopped three times with DRT-1231"
}

route_changed $drc_report
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    route_changed $drc_report
}
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
}
if {$markers > 0} {
    utl::warn FLW 972 "$markers routing markers remain after the ECO, see $drc_report"
}

# Fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing of the ECO's database
extract $::env(RESULTS_DIR)/6_1_fill.odb
figures "after the ECO"
