# Timing and clock tree of a database at one corner, in the functional mode
set corner $::env(REPORT_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${corner_tag}_*.lib*] {
    read_liberty $library
}
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x*.lib] {
    read_liberty $library
}
read_db $::env(REPORT_DATABASE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# Parasitics
# Extraction at the routed stages, global routes or placement before.
switch -glob $::env(REPORT_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global {
        estimate_parasitics -global_routing
    }
    default {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    }
}

# Slack by clock
foreach check {max min} {
    set name [dict get {max setup min hold} $check]
    foreach clock {clk clk_csr} {
        set worst 1e30
        set total 0.0
        set failing 0
        foreach pin [sta::endpoints] {
            set slack [sta::endpoint_slack $pin $clock $check]
            if {$slack > 1e20} continue
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts [format "REPORT %s %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" \
            $corner $clock $name $worst $total $failing]
    }
}

# Clock arrival at the registers
# Macros are left out, as in the port budgets. Skew is the spread of the registers' arrivals.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk clk_csr} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "REPORT %s %s insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps, %d registers" \
        $corner $clock $mean $low $high [expr {$high - $low}] [llength $times]]
}

# SRAM clock pins against the clk mean
set clk_mean [mean_clock_arrival clk]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
        puts "REPORT $corner SRAM [get_full_name $pin] has no clock"
        continue
    }
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals clk]] 0]]
    puts [format "REPORT %s SRAM %s clock %.1f ps from the clk mean" $corner [get_full_name $pin] [expr {$arrival - $clk_mean}]]
}

# Registers on port paths against their clock's mean
# We follow each port's nets through combinational cells, forward from inputs and back from outputs.
proc port_registers {block patterns} {
    set registers {}
    set visited {}
    set queue {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend queue [list [$bterm getNet] [$bterm getIoType]]
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net direction
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend registers [$inst getName]
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [list $next $direction]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

set block [ord::get_db_block]
foreach {clock patterns} {clk {snap_* cand_* trig_* res_* rst_n} clk_csr {csr_* rst_csr_n}} {
    set mean [mean_clock_arrival $clock]
    set worst 0.0
    set worst_name none
    set count 0
    foreach name [port_registers $block $patterns] {
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin "$name/CLK"] vertices] 0] rise]
        if {![dict exists $arrivals $clock]} continue
        set offset [expr {[sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
        incr count
    }
    puts [format "REPORT %s %s port registers %d, farthest %.1f ps from the mean (%s)" $corner $clock $count $worst $worst_name]
}

# Worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# Size
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "REPORT %s %d cells (%.0f um2) without taps, fill and macros" $corner $cells $area]
report_design_area
