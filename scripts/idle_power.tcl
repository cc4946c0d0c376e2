# Power of one window of the workload at one corner, from its VCD
source [file dirname [info script]]/open_design.tcl

set database $::env(CHECK_DATABASE)
set corner $::env(CHECK_CORNER)
set constraints constraints/func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set constraints $::env(CHECK_SDC)
}
open_design idle_power $database $corner
read_sdc $constraints
set source [read_parasitics $database $corner]
read_vcd -scope cloister_srp_tb/dut $::env(CHECK_VCD)

# Annotation
# Pins that the VCD misses would get the tool's default activity, which in idle is far too high.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    check_fail idle_power "unreadable annotation report: $annotation"
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]

sta::redirect_string_begin
report_power -format json -digits 6
set report [sta::redirect_string_end]
set power {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $report -> watts]} {
        check_fail idle_power "no total for $group in the power report"
    }
    dict set power $group [expr {$watts * 1e3}]
}
set cells [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]

puts [format "idle_power: %s standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), SRAMs %.4f mW, %.1f%% of pins from the VCD, %s" \
    $corner $cells [dict get $power Sequential] [dict get $power Combinational] [dict get $power Clock] [dict get $power Macro] $share $source]
