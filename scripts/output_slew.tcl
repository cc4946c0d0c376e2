# Data slew at every output port at SS, with its margin to the slew limit
source [file dirname [info script]]/open_design.tcl

set database build/flow/results/asap7/cloister_srp/base/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
set constraints constraints/func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set constraints $::env(CHECK_SDC)
}
if {![file exists $constraints]} {
    check_fail output_slew "$constraints does not exist"
}
open_design output_slew $database SS
set source [read_parasitics $database SS]
set ::clock_tree_built 1
read_sdc $constraints

# A limit in the locked limits tightens the Liberty one.
set limits_file signoff/cloister_srp.limits.toml
if {[info exists ::env(CHECK_LIMITS)]} {
    set limits_file $::env(CHECK_LIMITS)
}
if {![file exists $limits_file]} {
    check_fail output_slew "$limits_file does not exist"
}
set limits [open $limits_file]
set locked ""
regexp -line {^max_slew_ns\s*=\s*([0-9.]+)} [read $limits] -> locked
close $limits

# Slews
# The limit is the one sign-off checks on the port net, that of the pin that drives the port.
set rows {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        check_fail output_slew "no net named after the port $name"
    }
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -net $net -digits 2
    set report [sta::redirect_string_end]
    if {![regexp {Pin (\S+).*max slew\s+([0-9.]+)} $report -> driver limit]} {
        check_fail output_slew "no slew limit on the net of $name"
    }
    if {$locked ne "" && $locked * 1000 < $limit} {
        set limit [expr {$locked * 1000}]
    }
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    lappend rows [list [expr {$limit - $slew}] $name $slew $limit $driver]
}
if {$rows eq ""} {
    check_fail output_slew "no output port"
}

puts "output_slew: database $database, SS, $source, $constraints and $limits_file"
set over 0
foreach row [lsort -real -index 0 $rows] {
    lassign $row margin name slew limit driver
    puts [format "output_slew: %-14s %6.1f ps against %6.1f ps, margin %6.1f ps (driven by %s)" \
        $name $slew $limit $margin $driver]
    if {$margin < 0} {
        incr over
    }
}
if {$over} {
    puts "output_slew: FAIL $over of [llength $rows] output ports over their slew limit"
    exit 1
}
puts "output_slew: PASS [llength $rows] output ports within their slew limit"
