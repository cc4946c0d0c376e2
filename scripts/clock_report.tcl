# Clock insertion delay and skew of clk and clk_csr at one corner
source [file dirname [info script]]/open_design.tcl

set database build/flow/results/asap7/cloister_srp/base/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
open_design clock_report $database $corner
set source [read_parasitics $database $corner]

# Clocks at the ports
# Both clocks are created here with no source latency or derate, so that a register's clock arrival
# is its insertion delay from the port. The ports are driven as the SDC drives them.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name clk_csr -period 1778 [get_ports clk_csr]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk clk_csr}]
set_propagated_clock [all_clocks]

# Sinks are the clock pins of the flops and the SRAMs, which Liberty gives as registers too.
# The clock gates are left out.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        check_fail clock_report "[get_full_name $pin] has clocks [lmap clock $clocks {get_name $clock}]"
    }
    dict lappend sinks [get_name [lindex $clocks 0]] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

puts "clock_report: database $database, $corner, $source"
set failed 0
foreach clock {clk clk_csr} {
    if {![dict exists $sinks $clock]} {
        check_fail clock_report "no register is clocked by $clock"
    }
    set ordered [lsort -real -index 0 [dict get $sinks $clock]]
    set latencies [lmap sink $ordered {lindex $sink 0}]
    set count [llength $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    lassign [lindex $ordered end] longest latest
    set shortest [lindex $latencies 0]
    puts [format "clock_report: %-7s at %s, %5d sinks, insertion delay mean %.1f ps, max %.1f ps at %s, skew %.1f ps" \
        $clock $corner $count $mean $longest $latest [expr {$longest - $shortest}]]
    if {$clock eq "clk" && $corner eq "SS" && $longest > 350} {
        puts [format "clock_report: FAIL clk insertion delay %.1f ps at SS against at most 350 ps" $longest]
        set failed 1
    }
}
exit $failed
