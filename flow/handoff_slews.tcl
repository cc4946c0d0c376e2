# Input slews under the locked port drivers, for the timing model of one corner
source scripts/open_design.tcl

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
open_design handoff $::env(HANDOFF_DATABASE) $corner
read_spef $folder/cloister_srp_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set sink [open $folder/logs/slews_$corner.tcl w]
foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach delay {max min} {
            set slew [format %.2f [get_property $port slew_${delay}_$edge]]
            puts $sink "set_input_transition -$edge -$delay $slew \[get_ports {$name}\]"
        }
    }
}
close $sink
puts "handoff: $corner input slews, clk [format %.1f [get_property [get_ports clk] slew_max_rise]] ps rising"
