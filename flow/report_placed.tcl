# Placed timing at SS in the functional mode, with estimated wires
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*] {
    read_liberty $library
}
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x*.lib] {
    read_liberty $library
}
read_db $::env(REPORT_DATABASE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Slack by clock
set endpoints [sta::endpoints]
foreach clock {clk clk_csr} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin $endpoints {
        set slack [sta::endpoint_slack $pin $clock max]
        if {$slack > 1e20} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "REPORT %s setup WNS %.1f ps TNS %.1f ps, %d failing endpoints" $clock $worst $total $failing]
}

# Worst paths
foreach clock {clk clk_csr} {
    report_checks -path_group $clock -group_path_count 3 -format end
    report_checks -path_group $clock -fields {fanout cap slew} -digits 1
}

# Size
set block [ord::get_db_block]
set cells 0
set area 0.0
set taps 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "REPORT %d placed cells (%.0f um2) and %d taps" $cells $area $taps]
report_design_area
