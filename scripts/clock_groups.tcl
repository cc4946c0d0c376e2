# Clock arrival of each sink, grouped by the clock gates above it, at one corner
#
# A study of skew, not a check: it prints, for clk and clk_csr, each group of sinks that share the
# same chain of clock gates from the port (the free-running branch has none), with the group's count
# and its least, mean and greatest arrival, then the earliest and latest sinks with the cells of their
# clock path. Registers on port paths (a timing path from an input port or to an output port) are
# counted apart, since sign-off's port skew judges them. Each clock's free-running branch is also summed
# up: its buffers, the capacitance that they drive and their power. It fails when a sink's path cannot
# be traced to a clock port.
source [file dirname [info script]]/open_design.tcl

set database build/flow/results/asap7/cloister_srp/base/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
open_design clock_groups $database $corner
# CHECK_TREE_ESTIMATE=1 estimates the parasitics as flow/cts.tcl does, for a database of the tree stage.
if {[info exists ::env(CHECK_TREE_ESTIMATE)] && $::env(CHECK_TREE_ESTIMATE)} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
    set source "parasitics estimated as in flow/cts.tcl"
} else {
    set source [read_parasitics $database $corner]
}

# The same clocks as scripts/clock_report.tcl, so that an arrival is the insertion delay from the port
create_clock -name clk -period 889 [get_ports clk]
create_clock -name clk_csr -period 1778 [get_ports clk_csr]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk clk_csr}]
set_propagated_clock [all_clocks]

source [file dirname [info script]]/clock_paths.tcl
set port_registers [port_registers]
puts "clock_groups: [dict size $port_registers] registers on port paths"

set groups {}
set sinks {}
foreach sink [clock_sinks clock_groups $port_registers] {
    lassign $sink clock arrival name path port
    set gates [lmap step $path {expr {[string match ICG* [lindex $step 1]] ? [lindex $step 0] : [continue]}}]
    set key [expr {[llength $gates] ? [join $gates " > "] : "(free-running)"}]
    dict lappend groups [list $clock $key] [list $arrival $name $port]
    lappend sinks [list $arrival $clock $name $path]
}

proc summary {entries} {
    set values [lsort -real [lmap entry $entries {lindex $entry 0}]]
    set count [llength $values]
    return [format "%5d  %6.1f %6.1f %6.1f" $count [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values end]]
}

puts "clock_groups: database $database, $corner, $source"
proc on_ports {entries} {
    set ports {}
    foreach entry $entries {
        if {[lindex $entry 2]} {
            lappend ports $entry
        }
    }
    return $ports
}
foreach clock {clk clk_csr} {
    puts "clock_groups: $clock: sinks  least   mean  greatest (ps), by the gates above them"
    set all {}
    foreach group [lsort [dict keys $groups]] {
        lassign $group owner key
        if {$owner ne $clock} continue
        set entries [dict get $groups $group]
        lappend all {*}$entries
        puts "clock_groups: $clock   [summary $entries]  $key"
        set ports [on_ports $entries]
        if {[llength $ports]} {
            puts "clock_groups: $clock   [summary $ports]    of them on port paths"
        }
    }
    puts "clock_groups: $clock   [summary $all]  every sink"
    puts "clock_groups: $clock   [summary [on_ports $all]]  every sink on a port path"
}

# The free-running branch of each clock
# Its buffers are those on a free-running sink's clock path that lead to no gate. The capacitance that
# they drive and their own power at this corner count the clock's rate as activity, which is what they
# draw in idle too.
set above_gates {}
set free {}
foreach sink $sinks {
    lassign $sink arrival clock name path
    set steps [lrange $path 1 end]
    set first_gate [lsearch -index 1 -glob $steps ICG*]
    if {$first_gate >= 0} {
        foreach step [lrange $steps 0 [expr {$first_gate - 1}]] {
            dict set above_gates [lindex $step 0] 1
        }
    } else {
        foreach step $steps {
            dict set free $clock [lindex $step 0] [lindex $step 1]
        }
    }
}
foreach clock {clk clk_csr} {
    set masters {}
    set capacitance 0.0
    set power 0.0
    if {[dict exists $free $clock]} {
        dict for {inst master} [dict get $free $clock] {
            if {[dict exists $above_gates $inst]} continue
            dict incr masters $master
            set output [[[ord::get_db_block] findInst $inst] findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                check_fail clock_groups "$master $inst on the $clock tree drives nothing"
            }
            set net [sta::find_net [[$output getNet] getName]]
            set capacitance [expr {$capacitance + [$net capacitance [sta::cmd_scene] max]}]
            lassign [sta::instance_power [sta::find_instance $inst] [sta::cmd_scene]] internal switching
            set power [expr {$power + $internal + $switching}]
        }
    }
    set count [tcl::mathop::+ 0 {*}[dict values $masters]]
    puts [format "clock_groups: %s free-running branch: %d buffers (%s), %.1f fF driven, %.4f mW in its buffers" \
        $clock $count [join [lmap {master number} $masters {expr {"$number $master"}}] ", "] \
        [expr {$capacitance * 1e15}] [expr {$power * 1e3}]]
}

# The earliest and latest sinks of each clock, with their clock paths and the arrival at each cell's input
foreach clock {clk clk_csr} {
    set mine {}
    foreach sink $sinks {
        if {[lindex $sink 1] eq $clock} {
            lappend mine $sink
        }
    }
    set ordered [lsort -real -index 0 $mine]
    foreach {label picked} [list earliest [lrange $ordered 0 4] latest [lrange $ordered end-4 end]] {
        foreach sink $picked {
            lassign $sink arrival - name path
            puts [format "clock_groups: %s %s %.1f ps %s" $clock $label $arrival $name]
            foreach step [lrange $path 1 end] {
                lassign $step inst master
                set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
                set at [get_property [get_pins $inst/$input] arrival_max_rise]
                puts [format "clock_groups:     %7.1f  %-28s %s" $at $master $inst]
            }
        }
    }
}
