# Clock arrival of each sink, grouped by the clock gates above it, at one corner
#
# A study of skew, not a check: it prints, for clk and clk_csr, each group of sinks that share the
# same chain of clock gates from the port (the free-running branch has none), with the group's count
# and its least, mean and greatest arrival, then the earliest and latest sinks with the cells of their
# clock path. Registers on port paths (a timing path from an input port or to an output port) are
# counted apart, since sign-off's port skew judges them. It fails when a sink's path cannot be traced
# to a clock port.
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
set source [read_parasitics $database $corner]

# The same clocks as scripts/clock_report.tcl, so that an arrival is the insertion delay from the port
create_clock -name clk -period 889 [get_ports clk]
create_clock -name clk_csr -period 1778 [get_ports clk_csr]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk clk_csr}]
set_propagated_clock [all_clocks]

# The clock path of a sink, port first: each driving cell as {instance master}
proc clock_path {iterm} {
    set path {}
    for {set steps 0} {$steps < 64} {incr steps} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            check_fail clock_groups "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] == 0} {
                check_fail clock_groups "net [$net getName] has no driver"
            }
            return [linsert $path 0 [list [[lindex [$net getBTerms] 0] getName] port]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set path [linsert $path 0 [list [$inst getName] $master]]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
            check_fail clock_groups "$master has no pin $input"
        }
    }
    check_fail clock_groups "clock path of [[$iterm getInst] getName] longer than 64 cells"
}

# Registers on port paths: a walk through the logic from each data input port forward and from each
# output port back, which stops at registers, clock gates and SRAMs
proc sequential {master} {
    return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)} $master]
}
set port_registers {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    # The clocks, and the scan ports, which sign-off's func mode holds or leaves out
    if {[$bterm getName] in {clk clk_csr scan_en} || [string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {$forward == [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[sequential [[$inst getMaster] getName]]} {
                dict set port_registers [$inst getName] 1
                continue
            }
            foreach next [$inst getITerms] {
                if {$forward != [$next isOutputSignal] || [$next getSigType] ne "SIGNAL"} continue
                set other [$next getNet]
                if {$other eq "NULL" || [dict exists $seen [$other getName]]} continue
                dict set seen [$other getName] 1
                lappend nets $other
            }
        }
    }
}
puts "clock_groups: [dict size $port_registers] registers on port paths"

set block [ord::get_db_block]
set groups {}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        check_fail clock_groups "[get_full_name $pin] has clocks [lmap clock $clocks {get_name $clock}]"
    }
    set clock [get_name [lindex $clocks 0]]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        check_fail clock_groups "no database pin $name"
    }
    set path [clock_path $iterm]
    set gates [lmap step $path {expr {[string match ICG* [lindex $step 1]] ? [lindex $step 0] : [continue]}}]
    set key [expr {[llength $gates] ? [join $gates " > "] : "(free-running)"}]
    set arrival [get_property $pin arrival_max_rise]
    set port [dict exists $port_registers [[$iterm getInst] getName]]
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
