# Clock insertion delay, skew, mean arrival and port registers of clk and clk_csr at one corner
source [file dirname [info script]]/open_design.tcl

set database build/flow/results/asap7/cloister_srp/base/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
set constraints constraints/func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set constraints $::env(CHECK_SDC)
}
if {![file exists $constraints]} {
    check_fail clock_report "$constraints does not exist"
}
set sdc [open $constraints]
set found [regexp {create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} [read $sdc] -> period]
close $sdc
if {!$found} {
    check_fail clock_report "no period of clk in $constraints"
}

open_design clock_report $database $corner
set source [read_parasitics $database $corner]

# Clocks at the ports
# Both clocks are created here with no source latency or derate, so that a register's clock arrival
# is its insertion delay from the port. The ports are driven as the SDC drives them.
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_csr -period [expr {2 * $period}] [get_ports clk_csr]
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

# Mean arrival and port registers under the grade's constraints
# The SDC's derates and drivers replace the bare clocks. Its mean_clock_arrival takes each register's
# latency midway between early and late and leaves out the SRAMs, and we measure the port registers
# the same way. The drivers change after the first timing update, so the parasitics are read again.
foreach clock [all_clocks] {
    delete_clock $clock
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $constraints
read_parasitics $database $corner

# Release 1.1's mean arrival (sign-off's clock_arrival of its clean run), to which the chip balances
# its tree. Each later release must stay within 10 ps of it at every corner.
set reference {clk {SS 270.2 TT 209.9 FF 179.6} clk_csr {SS 287.8 TT 216.4 FF 175.9}}
set allowed_drift 10.0

# Registers on port paths must lie within 5% of the clk period of their clock's mean.
source [file dirname [info script]]/clock_paths.tcl
set on_ports [port_registers]
set allowed_offset [expr {0.05 * $period}]
set offsets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $on_ports [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict lappend offsets $clock [list $arrival [get_full_name $pin]]
}

puts "clock_report: $constraints, clk $period ps, $corner"
foreach clock {clk clk_csr} {
    set mean [mean_clock_arrival $clock]
    set drift [expr {$mean - [dict get $reference $clock $corner]}]
    puts [format "clock_report: %-7s at %s, mean arrival %.1f ps, %+.1f ps from 1.1's %.1f ps, against at most %.0f ps" \
        $clock $corner $mean $drift [dict get $reference $clock $corner] $allowed_drift]
    if {abs($drift) > $allowed_drift} {
        puts [format "clock_report: FAIL %s mean arrival at %s is %+.1f ps from 1.1's" $clock $corner $drift]
        set failed 1
    }

    if {![dict exists $offsets $clock]} {
        check_fail clock_report "no register of $clock on a port path"
    }
    set ranked {}
    foreach register [dict get $offsets $clock] {
        lassign $register arrival name
        lappend ranked [list [expr {abs($arrival - $mean)}] [expr {$arrival - $mean}] $name $arrival]
    }
    lassign [lindex [lsort -real -decreasing -index 0 $ranked] 0] - offset name arrival
    puts [format "clock_report: %-7s at %s, %4d port registers, farthest %+.1f ps from the mean at %s (%.1f ps), against at most %.2f ps" \
        $clock $corner [llength [dict get $offsets $clock]] $offset $name $arrival $allowed_offset]
    if {abs($offset) > $allowed_offset} {
        puts [format "clock_report: FAIL %s port register %s is %+.1f ps from the mean at %s, over %.2f ps" \
            $clock $name $offset $corner $allowed_offset]
        set failed 1
    }
}
exit $failed
