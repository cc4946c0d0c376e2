# Leakage at TT, for the record before and after Vt recovery
source [file dirname [info script]]/open_design.tcl

set database build/flow/results/asap7/cloister_srp/base/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
open_design leakage $database TT

sta::redirect_string_begin
report_power -format json -digits 6
set report [sta::redirect_string_end]

set leakage {}
foreach group {Macro Pad Total} {
    if {![regexp "\"$group\": \{\[^\}\]*\"leakage\": (\[-0-9.e+\]+)" $report -> watts]} {
        check_fail leakage "no leakage for $group in the power report"
    }
    dict set leakage $group [expr {$watts * 1e6}]
}
set cells [expr {[dict get $leakage Total] - [dict get $leakage Macro] - [dict get $leakage Pad]}]

puts "database $database"
puts [format "leakage at TT: %.2f uW in all, %.2f uW in standard cells, %.2f uW in the SRAMs" \
    [dict get $leakage Total] $cells [dict get $leakage Macro]]
