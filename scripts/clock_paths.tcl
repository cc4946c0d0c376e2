# Clock paths and port registers, for scripts/clock_groups.tcl
# Each proc names the calling study in its failures. open_design.tcl gives check_fail.

# The clock path of a sink, port first: each driving cell as {instance master}
proc clock_path {check iterm} {
    set path {}
    for {set steps 0} {$steps < 64} {incr steps} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            check_fail $check "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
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
                check_fail $check "net [$net getName] has no driver"
            }
            return [linsert $path 0 [list [[lindex [$net getBTerms] 0] getName] port]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set path [linsert $path 0 [list [$inst getName] $master]]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
            check_fail $check "$master has no pin $input"
        }
    }
    check_fail $check "clock path of [[$iterm getInst] getName] longer than 64 cells"
}

# Registers on port paths, as a dict of instance names: a walk through the logic from each data input
# port forward and from each output port back, which stops at registers, clock gates and SRAMs
proc sequential {master} {
    return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)} $master]
}
proc port_registers {} {
    set found {}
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
                    dict set found [$inst getName] 1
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
    return $found
}

# Every register clock pin as {clock arrival name path port macro}: the late rising arrival in ps, the
# clock path from clock_path, whether the register is on a port path, and whether it is an SRAM
proc clock_sinks {check ports} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            check_fail $check "[get_full_name $pin] has clocks [lmap clock $clocks {get_name $clock}]"
        }
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            check_fail $check "no database pin $name"
        }
        set inst [$iterm getInst]
        lappend sinks [list [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise] $name \
            [clock_path $check $iterm] [dict exists $ports [$inst getName]] [[$inst getMaster] isBlock]]
    }
    return $sinks
}
